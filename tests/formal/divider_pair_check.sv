module divider_pair_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic start,
  input logic [41:0] dividend,
  input logic [40:0] divisor
);

  logic [17:0] design_quotient;
  logic [17:0] variant_quotient;

  sbst_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .start(start),
    .dividend(dividend),
    .divisor(divisor),
    .quotient(design_quotient)
  );

  sbst_divider_variant u_variant (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .start(start),
    .dividend(dividend),
    .divisor(divisor),
    .quotient(variant_quotient)
  );

  // the same count of enabled edges as divider_read_check
  logic [5:0] since;
  logic counting;

  always_ff @(posedge clk) begin
    if (enable && start) begin
      since <= 6'd0;
      counting <= 1'b1;
    end else if (!enable) begin
      counting <= 1'b0;
    end else if (since != 6'd63) begin
      since <= since + 6'd1;
    end
  end

  // both quotients agree where the fit reads them
  always_comb begin
    if (counting && since == 6'd19) begin
      assert (variant_quotient == design_quotient);
    end
  end

  // induction helpers: both step on the same edges, so their data stay equal up to the read
  always_comb begin
    if (counting && since <= 6'd18) begin
      assert (u_variant.active == u_divider.active);
    end
    if (counting && since <= 6'd19) begin
      assert (u_variant.remainder == u_divider.remainder);
      assert (u_variant.feed == u_divider.feed);
      assert (u_variant.divisor_held == u_divider.divisor_held);
      assert (u_variant.bits == u_divider.bits);
    end
  end

endmodule
