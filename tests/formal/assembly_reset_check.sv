module assembly_reset_check #(
  parameter int FIRST_LIMIT = 100
) (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic scan_en,
  input logic [31:0] in_data,
  input logic in_first,
  input logic in_valid
);

  // the assembly and its variant on the same inputs
  logic [31:0] design_data;
  logic design_first;
  logic design_valid;
  logic design_next_first;
  logic design_next_valid;
  logic [31:0] variant_data;
  logic variant_first;
  logic variant_valid;
  logic variant_next_first;
  logic variant_next_valid;

  sbst_assembly u_assembly (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_first(in_first),
    .in_valid(in_valid),
    .out_data(design_data),
    .out_first(design_first),
    .out_valid(design_valid),
    .next_first(design_next_first),
    .next_valid(design_next_valid)
  );

  sbst_assembly_variant u_variant (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_first(in_first),
    .in_valid(in_valid),
    .out_data(variant_data),
    .out_first(variant_first),
    .out_valid(variant_valid),
    .next_first(variant_next_first),
    .next_valid(variant_next_valid)
  );

  // environment: after a core reset the first flag arrives within FIRST_LIMIT advancing edges
  // (first_flag_check proves this for the control and the forward FFT)
  logic waiting;
  logic [7:0] advances;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      advances <= 8'd0;
    end else if (advance) begin
      if (in_first) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        advances <= advances + 8'd1;
      end
    end
  end

  always_comb begin
    if (rst_n && advance && waiting && !in_first) begin
      assume (advances < 8'(FIRST_LIMIT - 1));
    end
  end

  // out_data is left out: the script checks that no register the variant changes reaches it
  always_comb begin
    assert (variant_first == design_first);
    assert (variant_valid == design_valid);
    assert (variant_next_first == design_next_first);
    assert (variant_next_valid == design_next_valid);
  end

endmodule
