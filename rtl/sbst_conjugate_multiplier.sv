module sbst_conjugate_multiplier #(
    /* verilator lint_off UNUSEDPARAM */
    localparam int LATENCY = 2
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic        clk,
    input  logic        advance,
    input  logic [15:0] a_real,
    input  logic [15:0] a_imag,
    input  logic [15:0] b_real,
    input  logic [15:0] b_imag,
    output logic [32:0] product_real,
    output logic [32:0] product_imag
);

    // product = a * conj(b), full precision:
    // real = a_real b_real + a_imag b_imag, imag = a_imag b_real - a_real b_imag
    localparam int SUM_WIDTH = 33;
    localparam int DIGITS = 8;
    localparam int PARTIAL_WIDTH = 17;
    localparam int ROWS = 2 * DIGITS + 1;

    logic [DIGITS-1:0] real_one;
    logic [DIGITS-1:0] real_two;
    logic [DIGITS-1:0] real_negative;
    logic [DIGITS-1:0] imag_one;
    logic [DIGITS-1:0] imag_two;
    logic [DIGITS-1:0] imag_negative;

    // radix-4 booth digits of b
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
        logic real_low;
        logic imag_low;

        if (digit == 0) begin : g_first
            assign real_low = 1'b0;
            assign imag_low = 1'b0;
        end else begin : g_next
            assign real_low = b_real[2*digit-1];
            assign imag_low = b_imag[2*digit-1];
        end

        assign real_one[digit] = b_real[2*digit] ^ real_low;
        assign real_two[digit] = (b_real[2*digit+1] & ~b_real[2*digit] & ~real_low) | (~b_real[2*digit+1] & b_real[2*digit] & real_low);
        assign real_negative[digit] = b_real[2*digit+1];
        assign imag_one[digit] = b_imag[2*digit] ^ imag_low;
        assign imag_two[digit] = (b_imag[2*digit+1] & ~b_imag[2*digit] & ~imag_low) | (~b_imag[2*digit+1] & b_imag[2*digit] & imag_low);
        assign imag_negative[digit] = b_imag[2*digit+1];
    end

    // rows: each partial product sign-extended, its negation bit in the last row
    logic [PARTIAL_WIDTH-1:0] ar_extended;
    logic [PARTIAL_WIDTH-1:0] ai_extended;
    logic [ROWS-1:0][SUM_WIDTH-1:0] real_rows;
    logic [ROWS-1:0][SUM_WIDTH-1:0] imag_rows;
    logic [SUM_WIDTH-1:0] real_negations;
    logic [SUM_WIDTH-1:0] imag_negations;

    assign ar_extended = PARTIAL_WIDTH'($signed(a_real));
    assign ai_extended = PARTIAL_WIDTH'($signed(a_imag));

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_rows
        logic [PARTIAL_WIDTH-1:0] ar_br;
        logic [PARTIAL_WIDTH-1:0] ai_bi;
        logic [PARTIAL_WIDTH-1:0] ai_br;
        logic [PARTIAL_WIDTH-1:0] ar_bi;
        logic                     ar_bi_negative;

        // the subtracted product takes the opposite sign of every digit, zero digits included
        assign ar_bi_negative = ~imag_negative[digit];
        assign ar_br = (({PARTIAL_WIDTH{real_one[digit]}} & ar_extended) | ({PARTIAL_WIDTH{real_two[digit]}} & {ar_extended[PARTIAL_WIDTH-2:0], 1'b0})) ^ {PARTIAL_WIDTH{real_negative[digit]}};
        assign ai_bi = (({PARTIAL_WIDTH{imag_one[digit]}} & ai_extended) | ({PARTIAL_WIDTH{imag_two[digit]}} & {ai_extended[PARTIAL_WIDTH-2:0], 1'b0})) ^ {PARTIAL_WIDTH{imag_negative[digit]}};
        assign ai_br = (({PARTIAL_WIDTH{real_one[digit]}} & ai_extended) | ({PARTIAL_WIDTH{real_two[digit]}} & {ai_extended[PARTIAL_WIDTH-2:0], 1'b0})) ^ {PARTIAL_WIDTH{real_negative[digit]}};
        assign ar_bi = (({PARTIAL_WIDTH{imag_one[digit]}} & ar_extended) | ({PARTIAL_WIDTH{imag_two[digit]}} & {ar_extended[PARTIAL_WIDTH-2:0], 1'b0})) ^ {PARTIAL_WIDTH{ar_bi_negative}};

        assign real_rows[2*digit] = SUM_WIDTH'($signed(ar_br)) << (2 * digit);
        assign real_rows[2*digit+1] = SUM_WIDTH'($signed(ai_bi)) << (2 * digit);
        assign imag_rows[2*digit] = SUM_WIDTH'($signed(ai_br)) << (2 * digit);
        assign imag_rows[2*digit+1] = SUM_WIDTH'($signed(ar_bi)) << (2 * digit);

        // two negation bits of one weight enter as a two-bit sum
        assign real_negations[2*digit+1:2*digit] = {real_negative[digit] & imag_negative[digit], real_negative[digit] ^ imag_negative[digit]};
        assign imag_negations[2*digit+1:2*digit] = {real_negative[digit] & ar_bi_negative, real_negative[digit] ^ ar_bi_negative};
    end

    assign real_negations[SUM_WIDTH-1:2*DIGITS] = '0;
    assign imag_negations[SUM_WIDTH-1:2*DIGITS] = '0;
    assign real_rows[ROWS-1] = real_negations;
    assign imag_rows[ROWS-1] = imag_negations;

    logic [SUM_WIDTH-1:0] real_sum;
    logic [SUM_WIDTH-1:0] real_carry;
    logic [SUM_WIDTH-1:0] imag_sum;
    logic [SUM_WIDTH-1:0] imag_carry;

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

    // stage 1: carry-save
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

    // stage 2: carry-propagate add
    always_ff @(posedge clk) begin
        if (advance) begin
            product_real <= real_sum_q + real_carry_q;
            product_imag <= imag_sum_q + imag_carry_q;
        end
    end

endmodule
