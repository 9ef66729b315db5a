module sbst_twiddle_stage #(
  parameter int TAG_WIDTH = 1,
  localparam int LATENCY = 3
) (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic [31:0] in_data,
  input logic in_first,
  input logic [TAG_WIDTH-1:0] in_tag,
  input logic [13:0] next_real,
  input logic [13:0] next_imag,
  output logic [31:0] out_data,
  output logic out_first,
  output logic [TAG_WIDTH-1:0] out_tag
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] product_real;
  logic [18:0] product_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  sbst_complex_multiplier #(
    .DATA_WIDTH(16),
    .COEF_WIDTH(14),
    .SHIFT(12)
  ) u_multiplier (
    .clk(clk),
    .advance(advance),
    .data_real(in_data[15:0]),
    .data_imag(in_data[31:16]),
    .next_coef_real(next_real),
    .next_coef_imag(next_imag),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  // a rotated value stays below sqrt(2) * 2^14, so the upper product bits are sign copies
  assign out_data = {product_imag[15:0], product_real[15:0]};

  // stream flags follow the multiplier
  logic [LATENCY-1:0] first_pipe;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pipe <= '0;
      tag_pipe <= '0;
    end else if (advance) begin
      first_pipe <= {first_pipe[LATENCY-2:0], in_first};
      tag_pipe <= {tag_pipe[LATENCY-2:0], in_tag};
    end
  end

  assign out_first = first_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

endmodule
