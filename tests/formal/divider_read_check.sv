module divider_read_check (
  input logic clk,
  input logic gate_enable,
  input logic divider_start,
  input logic quotient_even,
  input logic quotient_odd
);

  // enabled edges since the last divider start, while the enable has stayed high
  logic [5:0] since;
  logic counting;

  always_ff @(posedge clk) begin
    if (gate_enable && divider_start) begin
      since <= 6'd0;
      counting <= 1'b1;
    end else if (!gate_enable) begin
      counting <= 1'b0;
    end else if (since != 6'd63) begin
      since <= since + 6'd1;
    end
  end

  // every gain load takes the quotient of the division started 20 enabled edges before
  always_comb begin
    if (gate_enable && (quotient_even || quotient_odd)) begin
      assert (counting && since == 6'd19);
    end
  end

endmodule

bind sbst_fit divider_read_check u_divider_read_check (
  .clk(clk),
  .gate_enable(gate_enable),
  .divider_start(divider_start),
  .quotient_even(quotient_even),
  .quotient_odd(quotient_odd)
);
