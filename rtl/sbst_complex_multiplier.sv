module sbst_complex_multiplier #(
  parameter int DATA_WIDTH = 16,
  parameter int COEF_WIDTH = 14,
  parameter int SHIFT = 12,
  parameter bit REGISTERED_OUTPUT = 1'b1,
  localparam int OUT_WIDTH = DATA_WIDTH + COEF_WIDTH + 1 - SHIFT,
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = REGISTERED_OUTPUT ? 3 : 2
  /* verilator lint_on UNUSEDPARAM */
) (
  input logic clk,
  input logic advance,
  input logic [DATA_WIDTH-1:0] data_real,
  input logic [DATA_WIDTH-1:0] data_imag,
  input logic [COEF_WIDTH-1:0] next_coef_real,
  input logic [COEF_WIDTH-1:0] next_coef_imag,
  output logic [OUT_WIDTH-1:0] product_real,
  output logic [OUT_WIDTH-1:0] product_imag
);

  localparam int SUM_WIDTH = DATA_WIDTH + COEF_WIDTH + 1;
  localparam int DIGITS = (COEF_WIDTH + 1) / 2;
  localparam int PARTIAL_WIDTH = DATA_WIDTH + 1;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LAST = 2 * (DIGITS - 1);

  // every partial product is stored with its sign bit inverted, which adds
  // 2^16 per row; the constant row takes those offsets back. It also adds half
  // an output step, so rounding only has to clear the result bit 0 on a tie.
  function automatic logic [SUM_WIDTH-1:0] offset_constant();
    logic [SUM_WIDTH-1:0] total;
    total = SUM_WIDTH'(1) << (SHIFT - 1);
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (SUM_WIDTH'(2) << (PARTIAL_WIDTH - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [SUM_WIDTH-1:0] OFFSET = offset_constant();

  // Bits of the carry-save tree's sum and carry that are the same for every input, found at
  // elaboration by running the tree below on known and unknown bits: the partial products and
  // negation bits are unknown, the zero fill and the constant row are known. Returns the sum's
  // known mask and values, then the carry's. Stage 2 takes these bits as constants, so no
  // register of stage 2 copies a stage-1 register that holds a constant.
  function automatic logic [4*SUM_WIDTH-1:0] tree_constants();
    logic [ROWS*SUM_WIDTH-1:0] known;
    logic [ROWS*SUM_WIDTH-1:0] value;
    logic [ROWS*SUM_WIDTH-1:0] next_known;
    logic [ROWS*SUM_WIDTH-1:0] next_value;
    logic [SUM_WIDTH-1:0] row_known;
    logic [SUM_WIDTH-1:0] a_known;
    logic [SUM_WIDTH-1:0] b_known;
    logic [SUM_WIDTH-1:0] c_known;
    logic [SUM_WIDTH-1:0] a_value;
    logic [SUM_WIDTH-1:0] b_value;
    logic [SUM_WIDTH-1:0] c_value;
    logic [SUM_WIDTH-1:0] known_one;
    logic [SUM_WIDTH-1:0] known_zero;
    int count;
    int groups;
    known = '0;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row_known = '1;
      for (int bit_index = 0; bit_index < PARTIAL_WIDTH; bit_index++) begin
        if (2 * digit + bit_index < SUM_WIDTH) begin
          row_known[2 * digit + bit_index] = 1'b0;
        end
      end
      if (digit > 0) begin
        row_known[2 * digit - 2] = 1'b0;
      end
      known[(2 * digit) * SUM_WIDTH +: SUM_WIDTH] = row_known;
      known[(2 * digit + 1) * SUM_WIDTH +: SUM_WIDTH] = row_known;
    end
    known[(ROWS - 1) * SUM_WIDTH +: SUM_WIDTH] = ~(SUM_WIDTH'(3) << LAST) | OFFSET;
    value[(ROWS - 1) * SUM_WIDTH +: SUM_WIDTH] = OFFSET;
    count = ROWS;
    while (count > 2) begin
      groups = count / 3;
      next_known = '0;
      next_value = '0;
      for (int group = 0; group < groups; group++) begin
        a_known = known[(3 * group) * SUM_WIDTH +: SUM_WIDTH];
        b_known = known[(3 * group + 1) * SUM_WIDTH +: SUM_WIDTH];
        c_known = known[(3 * group + 2) * SUM_WIDTH +: SUM_WIDTH];
        a_value = value[(3 * group) * SUM_WIDTH +: SUM_WIDTH];
        b_value = value[(3 * group + 1) * SUM_WIDTH +: SUM_WIDTH];
        c_value = value[(3 * group + 2) * SUM_WIDTH +: SUM_WIDTH];
        known_one = (a_known & a_value & b_known & b_value) | (a_known & a_value & c_known & c_value) |
                    (b_known & b_value & c_known & c_value);
        known_zero = (a_known & ~a_value & b_known & ~b_value) | (a_known & ~a_value & c_known & ~c_value) |
                     (b_known & ~b_value & c_known & ~c_value);
        next_known[(2 * group) * SUM_WIDTH +: SUM_WIDTH] = a_known & b_known & c_known;
        next_value[(2 * group) * SUM_WIDTH +: SUM_WIDTH] = a_value ^ b_value ^ c_value;
        next_known[(2 * group + 1) * SUM_WIDTH +: SUM_WIDTH] = {known_one[SUM_WIDTH-2:0] | known_zero[SUM_WIDTH-2:0], 1'b1};
        next_value[(2 * group + 1) * SUM_WIDTH +: SUM_WIDTH] = {known_one[SUM_WIDTH-2:0], 1'b0};
      end
      for (int extra = 0; extra < count % 3; extra++) begin
        next_known[(2 * groups + extra) * SUM_WIDTH +: SUM_WIDTH] = known[(3 * groups + extra) * SUM_WIDTH +: SUM_WIDTH];
        next_value[(2 * groups + extra) * SUM_WIDTH +: SUM_WIDTH] = value[(3 * groups + extra) * SUM_WIDTH +: SUM_WIDTH];
      end
      count = groups * 2 + count % 3;
      known = next_known;
      value = next_value;
    end
    return {known[SUM_WIDTH-1:0], value[SUM_WIDTH-1:0] & known[SUM_WIDTH-1:0],
            known[2*SUM_WIDTH-1:SUM_WIDTH], value[2*SUM_WIDTH-1:SUM_WIDTH] & known[2*SUM_WIDTH-1:SUM_WIDTH]};
  endfunction

  localparam logic [4*SUM_WIDTH-1:0] TREE_CONSTANTS = tree_constants();
  localparam logic [SUM_WIDTH-1:0] SUM_KNOWN = TREE_CONSTANTS[4*SUM_WIDTH-1:3*SUM_WIDTH];
  localparam logic [SUM_WIDTH-1:0] SUM_VALUE = TREE_CONSTANTS[3*SUM_WIDTH-1:2*SUM_WIDTH];
  localparam logic [SUM_WIDTH-1:0] CARRY_KNOWN = TREE_CONSTANTS[2*SUM_WIDTH-1:SUM_WIDTH];
  localparam logic [SUM_WIDTH-1:0] CARRY_VALUE = TREE_CONSTANTS[SUM_WIDTH-1:0];

  logic [2*DIGITS-1:0] real_bits;
  logic [2*DIGITS-1:0] imag_bits;
  logic [DIGITS-1:0] real_one;
  logic [DIGITS-1:0] real_two;
  logic [DIGITS-1:0] real_negative;
  logic [DIGITS-1:0] imag_one;
  logic [DIGITS-1:0] imag_two;
  logic [DIGITS-1:0] imag_negative;
  logic [PARTIAL_WIDTH-1:0] a_extended;
  logic [PARTIAL_WIDTH-1:0] b_extended;
  logic [DIGITS-1:0][PARTIAL_WIDTH-1:0] ac_partial;
  logic [DIGITS-1:0][PARTIAL_WIDTH-1:0] bd_partial;
  logic [DIGITS-1:0][PARTIAL_WIDTH-1:0] ad_partial;
  logic [DIGITS-1:0][PARTIAL_WIDTH-1:0] bc_partial;
  logic [ROWS-1:0][SUM_WIDTH-1:0] real_rows;
  logic [ROWS-1:0][SUM_WIDTH-1:0] imag_rows;
  logic [SUM_WIDTH-1:0] real_sum;
  logic [SUM_WIDTH-1:0] real_carry;
  logic [SUM_WIDTH-1:0] imag_sum;
  logic [SUM_WIDTH-1:0] imag_carry;

  // radix-4 booth digits of the next coefficient
  assign real_bits = (2*DIGITS)'($signed(next_coef_real));
  assign imag_bits = (2*DIGITS)'($signed(next_coef_imag));

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
    logic real_low;
    logic imag_low;

    if (digit == 0) begin : g_first
      assign real_low = 1'b0;
      assign imag_low = 1'b0;
    end else begin : g_next
      assign real_low = real_bits[2*digit-1];
      assign imag_low = imag_bits[2*digit-1];
    end

    assign real_one[digit] = real_bits[2*digit] ^ real_low;
    assign real_two[digit] = (real_bits[2*digit+1] & ~real_bits[2*digit] & ~real_low) | (~real_bits[2*digit+1] & real_bits[2*digit] & real_low);
    assign real_negative[digit] = real_bits[2*digit+1];
    assign imag_one[digit] = imag_bits[2*digit] ^ imag_low;
    assign imag_two[digit] = (imag_bits[2*digit+1] & ~imag_bits[2*digit] & ~imag_low) | (~imag_bits[2*digit+1] & imag_bits[2*digit] & imag_low);
    assign imag_negative[digit] = imag_bits[2*digit+1];
  end

  // encoded coefficient: ac and bc take the real digits, ad and bd the imaginary ones
  logic [DIGITS-1:0] ac_one;
  logic [DIGITS-1:0] ac_two;
  logic [DIGITS-1:0] ac_negative;
  logic [DIGITS-1:0] ad_one;
  logic [DIGITS-1:0] ad_two;
  logic [DIGITS-1:0] ad_negative;
  logic [DIGITS-1:0] bc_one;
  logic [DIGITS-1:0] bc_two;
  logic [DIGITS-1:0] bc_negative;
  logic [DIGITS-1:0] bd_one;
  logic [DIGITS-1:0] bd_two;
  logic [DIGITS-1:0] bd_negative;

  always_ff @(posedge clk) begin
    if (advance) begin
      ac_one <= real_one;
      ac_two <= real_two;
      ac_negative <= real_negative;
      ad_one <= imag_one;
      ad_two <= imag_two;
      ad_negative <= imag_negative;
    end
  end

  assign bc_one = ac_one;
  assign bc_two = ac_two;
  assign bc_negative = ac_negative;
  assign bd_one = ad_one;
  assign bd_two = ad_two;
  assign bd_negative = ~ad_negative;

  // partial products, bd with negated digits
  assign a_extended = PARTIAL_WIDTH'($signed(data_real));
  assign b_extended = PARTIAL_WIDTH'($signed(data_imag));

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_partial
    assign ac_partial[digit] = (({PARTIAL_WIDTH{ac_one[digit]}} & a_extended) | ({PARTIAL_WIDTH{ac_two[digit]}} & {a_extended[PARTIAL_WIDTH-2:0], 1'b0})) ^ {PARTIAL_WIDTH{ac_negative[digit]}};
    assign bd_partial[digit] = (({PARTIAL_WIDTH{bd_one[digit]}} & b_extended) | ({PARTIAL_WIDTH{bd_two[digit]}} & {b_extended[PARTIAL_WIDTH-2:0], 1'b0})) ^ {PARTIAL_WIDTH{bd_negative[digit]}};
    assign ad_partial[digit] = (({PARTIAL_WIDTH{ad_one[digit]}} & a_extended) | ({PARTIAL_WIDTH{ad_two[digit]}} & {a_extended[PARTIAL_WIDTH-2:0], 1'b0})) ^ {PARTIAL_WIDTH{ad_negative[digit]}};
    assign bc_partial[digit] = (({PARTIAL_WIDTH{bc_one[digit]}} & b_extended) | ({PARTIAL_WIDTH{bc_two[digit]}} & {b_extended[PARTIAL_WIDTH-2:0], 1'b0})) ^ {PARTIAL_WIDTH{bc_negative[digit]}};
  end

  // rows: sign-inverted partial products, each with the previous digit's negation bit below it
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_rows
    logic [SUM_WIDTH-1:0] ac_row;
    logic [SUM_WIDTH-1:0] bd_row;
    logic [SUM_WIDTH-1:0] ad_row;
    logic [SUM_WIDTH-1:0] bc_row;

    assign ac_row[2*digit+PARTIAL_WIDTH-1:2*digit] = {~ac_partial[digit][PARTIAL_WIDTH-1], ac_partial[digit][PARTIAL_WIDTH-2:0]};
    assign bd_row[2*digit+PARTIAL_WIDTH-1:2*digit] = {~bd_partial[digit][PARTIAL_WIDTH-1], bd_partial[digit][PARTIAL_WIDTH-2:0]};
    assign ad_row[2*digit+PARTIAL_WIDTH-1:2*digit] = {~ad_partial[digit][PARTIAL_WIDTH-1], ad_partial[digit][PARTIAL_WIDTH-2:0]};
    assign bc_row[2*digit+PARTIAL_WIDTH-1:2*digit] = {~bc_partial[digit][PARTIAL_WIDTH-1], bc_partial[digit][PARTIAL_WIDTH-2:0]};

    if (2*digit+PARTIAL_WIDTH < SUM_WIDTH) begin : g_high
      assign ac_row[SUM_WIDTH-1:2*digit+PARTIAL_WIDTH] = '0;
      assign bd_row[SUM_WIDTH-1:2*digit+PARTIAL_WIDTH] = '0;
      assign ad_row[SUM_WIDTH-1:2*digit+PARTIAL_WIDTH] = '0;
      assign bc_row[SUM_WIDTH-1:2*digit+PARTIAL_WIDTH] = '0;
    end

    if (digit == 1) begin : g_low_second
      assign ac_row[1:0] = {1'b0, ac_negative[0]};
      assign bd_row[1:0] = {1'b0, bd_negative[0]};
      assign ad_row[1:0] = {1'b0, ad_negative[0]};
      assign bc_row[1:0] = {1'b0, bc_negative[0]};
    end else if (digit > 1) begin : g_low
      assign ac_row[2*digit-1:0] = {{(2*digit-1){1'b0}}, ac_negative[digit-1]} << (2*digit-2);
      assign bd_row[2*digit-1:0] = {{(2*digit-1){1'b0}}, bd_negative[digit-1]} << (2*digit-2);
      assign ad_row[2*digit-1:0] = {{(2*digit-1){1'b0}}, ad_negative[digit-1]} << (2*digit-2);
      assign bc_row[2*digit-1:0] = {{(2*digit-1){1'b0}}, bc_negative[digit-1]} << (2*digit-2);
    end

    assign real_rows[2*digit] = ac_row;
    assign real_rows[2*digit+1] = bd_row;
    assign imag_rows[2*digit] = ad_row;
    assign imag_rows[2*digit+1] = bc_row;
  end

  // the two last negation bits share one weight, so they enter the constant row as a two-bit sum
  assign real_rows[ROWS-1] = OFFSET | (SUM_WIDTH'({ac_negative[DIGITS-1] & bd_negative[DIGITS-1], ac_negative[DIGITS-1] ^ bd_negative[DIGITS-1]}) << LAST);
  assign imag_rows[ROWS-1] = OFFSET | (SUM_WIDTH'({ad_negative[DIGITS-1] & bc_negative[DIGITS-1], ad_negative[DIGITS-1] ^ bc_negative[DIGITS-1]}) << LAST);

  sbst_carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(SUM_WIDTH)
  ) u_real_tree (
    .rows(real_rows),
    .sum(real_sum),
    .carry(real_carry)
  );

  sbst_carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(SUM_WIDTH)
  ) u_imag_tree (
    .rows(imag_rows),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  // stage 1: booth selection and carry-save
  logic [SUM_WIDTH-1:0] real_sum_q;
  logic [SUM_WIDTH-1:0] real_carry_q;
  logic [SUM_WIDTH-1:0] imag_sum_q;
  logic [SUM_WIDTH-1:0] imag_carry_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      real_sum_q <= real_sum;
      real_carry_q <= real_carry;
      imag_sum_q <= imag_sum;
      imag_carry_q <= imag_carry;
    end
  end

  // stage 2: low carry-propagate add and tie
  localparam int LOW_WIDTH = SHIFT + 4;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;

  // The high sum is held only up to its highest bit that the tree leaves open. A known bit
  // above it (sum bit 30 at these widths) would make a register with a constant next state,
  // which synthesis removes and the RTL comparison then cannot pair.
  function automatic int high_held();
    int held;
    held = 0;
    for (int index = 0; index < HIGH_WIDTH; index++) begin
      if (!SUM_KNOWN[LOW_WIDTH + index]) begin
        held = index + 1;
      end
    end
    return held;
  endfunction

  localparam int HIGH_HELD = high_held();
  localparam logic [HIGH_WIDTH-1:0] HIGH_TOP = SUM_VALUE[SUM_WIDTH-1:LOW_WIDTH] & ~((HIGH_WIDTH'(1) << HIGH_HELD) - HIGH_WIDTH'(1));

  // stage 1 as stage 2 reads it, with the tree's constant bits as constants
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] real_sum_read;
  logic [SUM_WIDTH-1:0] imag_sum_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] real_carry_read;
  logic [SUM_WIDTH-1:0] imag_carry_read;

  assign real_sum_read = (real_sum_q & ~SUM_KNOWN) | SUM_VALUE;
  assign real_carry_read = (real_carry_q & ~CARRY_KNOWN) | CARRY_VALUE;
  assign imag_sum_read = (imag_sum_q & ~SUM_KNOWN) | SUM_VALUE;
  assign imag_carry_read = (imag_carry_q & ~CARRY_KNOWN) | CARRY_VALUE;

  logic [LOW_WIDTH:0] real_low;
  logic [LOW_WIDTH:0] imag_low;
  logic [LOW_WIDTH-SHIFT-1:0] real_low_q;
  logic [LOW_WIDTH-SHIFT-1:0] imag_low_q;
  logic real_low_carry_q;
  logic imag_low_carry_q;
  logic real_tie_q;
  logic imag_tie_q;
  logic [HIGH_HELD-1:0] real_high_sum_q;
  logic [HIGH_WIDTH-1:0] real_high_carry_q;
  logic [HIGH_HELD-1:0] imag_high_sum_q;
  logic [HIGH_WIDTH-1:0] imag_high_carry_q;

  assign real_low = {1'b0, real_sum_read[LOW_WIDTH-1:0]} + {1'b0, real_carry_read[LOW_WIDTH-1:0]};
  assign imag_low = {1'b0, imag_sum_read[LOW_WIDTH-1:0]} + {1'b0, imag_carry_read[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (advance) begin
      real_low_q <= real_low[LOW_WIDTH-1:SHIFT];
      imag_low_q <= imag_low[LOW_WIDTH-1:SHIFT];
      real_low_carry_q <= real_low[LOW_WIDTH];
      imag_low_carry_q <= imag_low[LOW_WIDTH];
      real_tie_q <= real_low[SHIFT-1:0] == '0;
      imag_tie_q <= imag_low[SHIFT-1:0] == '0;
      real_high_sum_q <= real_sum_read[LOW_WIDTH+HIGH_HELD-1:LOW_WIDTH];
      real_high_carry_q <= real_carry_read[SUM_WIDTH-1:LOW_WIDTH];
      imag_high_sum_q <= imag_sum_read[LOW_WIDTH+HIGH_HELD-1:LOW_WIDTH];
      imag_high_carry_q <= imag_carry_read[SUM_WIDTH-1:LOW_WIDTH];
    end
  end

  // stage 3: high add, half to even
  logic [HIGH_WIDTH-1:0] real_high;
  logic [HIGH_WIDTH-1:0] imag_high;
  logic [OUT_WIDTH-1:0] real_rounded;
  logic [OUT_WIDTH-1:0] imag_rounded;

  assign real_high = (HIGH_TOP | HIGH_WIDTH'(real_high_sum_q)) + real_high_carry_q + HIGH_WIDTH'(real_low_carry_q);
  assign imag_high = (HIGH_TOP | HIGH_WIDTH'(imag_high_sum_q)) + imag_high_carry_q + HIGH_WIDTH'(imag_low_carry_q);
  assign real_rounded = {real_high, real_low_q[LOW_WIDTH-SHIFT-1:1], real_low_q[0] & ~real_tie_q};
  assign imag_rounded = {imag_high, imag_low_q[LOW_WIDTH-SHIFT-1:1], imag_low_q[0] & ~imag_tie_q};

  // without the output register the user closes stage 3 with its own register
  if (REGISTERED_OUTPUT) begin : g_output_register
    always_ff @(posedge clk) begin
      if (advance) begin
        product_real <= real_rounded;
        product_imag <= imag_rounded;
      end
    end
  end else begin : g_output_open
    assign product_real = real_rounded;
    assign product_imag = imag_rounded;
  end

endmodule
