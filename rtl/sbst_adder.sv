// Synthesis maps this module on its own and flattens it afterwards, so that the adder's
// depth follows from its width alone and not from the mapping of the rest of the design.
(* keep_hierarchy *)
module sbst_adder #(
    parameter int WIDTH = 41
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    assign sum = a + b + WIDTH'(carry_in);

endmodule
