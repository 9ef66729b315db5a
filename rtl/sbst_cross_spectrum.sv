module sbst_cross_spectrum (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               advance,
    input  logic [31:0]        fft_data,
    input  logic               fft_first,
    input  logic               fft_valid,
    input  logic               fft_restart,
    input  logic               fit_enable,
    input  logic [8:0]         accum_length,
    output logic               fit_cancel,
    output logic               snapshot_ready,
    output logic [31:0]        snapshot_last_pair,
    output logic signed [40:0] snapshot_cross_real,
    output logic signed [40:0] snapshot_cross_imag,
    output logic signed [40:0] snapshot_power,
    input  logic               snapshot_next
);

    localparam int FIELDS = 3;
    localparam int CROSS_REAL = 0;
    localparam int CROSS_IMAG = 1;
    localparam int POWER = 2;

    // pair position
    logic [6:0] position_count;
    logic [6:0] position;
    logic       lower_crossover;
    logic       upper_crossover;
    logic       pair_end;

    assign position = fft_first ? 7'd0 : position_count;
    assign lower_crossover = !position[6] && (position[2:0] == 3'd6);
    assign upper_crossover = position[6] && (position[2:0] == 3'd1);
    assign pair_end = (position == 7'd127);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position_count <= 7'd0;
        end else if (advance) begin
            position_count <= position + 7'd1;
        end
    end

    // lower crossover bins wait here for their upper partners, which leave in the same order
    logic [31:0] lower_held [8];

    always_ff @(posedge clk) begin
        if (advance && (lower_crossover || upper_crossover)) begin
            for (int i = 0; i < 7; i++) begin
                lower_held[i] <= lower_held[i + 1];
            end
            lower_held[7] <= fft_data;
        end
    end

    // multiplier operands: the cross product, then the upper power one cycle later
    logic [15:0] lower_real;
    logic [15:0] lower_imag;
    logic [15:0] upper_real;
    logic [15:0] upper_imag;
    logic [2:0]  cross_tag;
    logic        power_step;
    logic [32:0] product_real;
    logic [32:0] product_imag;

    always_ff @(posedge clk) begin
        if (advance) begin
            if (upper_crossover) begin
                lower_real <= lower_held[0][15:0];
                lower_imag <= lower_held[0][31:16];
                upper_real <= fft_data[15:0];
                upper_imag <= fft_data[31:16];
            end else begin
                lower_real <= upper_real;
                lower_imag <= upper_imag;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cross_tag <= 3'd0;
            power_step <= 1'b0;
        end else if (advance) begin
            // the power add comes one advancing cycle after the cross add
            cross_tag <= {cross_tag[1:0], upper_crossover};
            power_step <= cross_tag[2];
        end
    end

    sbst_conjugate_multiplier u_multiplier (
        .clk         (clk),
        .advance     (advance),
        .a_real      (lower_real),
        .a_imag      (lower_imag),
        .b_real      (upper_real),
        .b_imag      (upper_imag),
        .product_real(product_real),
        .product_imag(product_imag)
    );

    // period bookkeeping, sampled with the first position of every pair
    logic [31:0] pair_count;
    logic [31:0] pair_index;
    logic [8:0]  period_count;
    logic [8:0]  period_start;
    logic        pair_add;
    logic        pair_last;
    logic        pair_taken;
    logic        swap_banks;

    assign pair_taken = advance && fft_first;
    assign swap_banks = advance && pair_end && pair_last;
    assign period_start = (fft_restart || !fit_enable) ? 9'd0 : period_count;

    logic        pair_fresh;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_count <= 32'd0;
            pair_index <= 32'd0;
            period_count <= 9'd0;
            pair_add <= 1'b0;
            pair_last <= 1'b0;
            pair_fresh <= 1'b0;
        end else if (swap_banks) begin
            pair_last <= 1'b0;
        end else if (pair_taken) begin
            pair_add <= fft_valid && fit_enable;
            pair_last <= 1'b0;
            period_count <= period_start;
            if (fft_valid) begin
                pair_count <= pair_count + 32'd1;
                pair_index <= pair_count;
            end
            if (fft_valid && fit_enable) begin
                pair_fresh <= period_start == 9'd0;
                if (period_start + 9'd1 == accum_length) begin
                    pair_last <= 1'b1;
                    period_count <= 9'd0;
                end else begin
                    period_count <= period_start + 9'd1;
                end
            end
        end
    end

    // two banks of sums: one accumulates, the other is the snapshot the fit reads
    logic role_accumulate;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            role_accumulate <= 1'b0;
        end else if (swap_banks) begin
            role_accumulate <= ~role_accumulate;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fit_cancel <= 1'b0;
            snapshot_ready <= 1'b0;
        end else begin
            fit_cancel <= pair_taken && fft_restart;
            snapshot_ready <= swap_banks;
        end
    end

    always_ff @(posedge clk) begin
        if (swap_banks) begin
            snapshot_last_pair <= pair_index;
        end
    end

    // each bank is a ring of eight bins per field; the head is the next bin to add to or read
    logic signed [40:0] ring [2][FIELDS][8];
    logic signed [40:0] head_accumulate [FIELDS];
    logic signed [40:0] head_snapshot [FIELDS];
    logic signed [32:0] addend [FIELDS];
    logic signed [40:0] base [FIELDS];
    logic signed [40:0] base_held [FIELDS];
    logic signed [32:0] addend_held [FIELDS];
    logic signed [40:0] total [FIELDS];

    // the products are held at their own width and sign-extended in the add
    assign addend[CROSS_REAL] = $signed(product_real);
    assign addend[CROSS_IMAG] = $signed(product_imag);
    assign addend[POWER] = $signed(product_real);

    for (genvar field = 0; field < FIELDS; field++) begin : g_field
        assign head_accumulate[field] = role_accumulate ? ring[1][field][0] : ring[0][field][0];
        assign head_snapshot[field] = role_accumulate ? ring[0][field][0] : ring[1][field][0];
        assign base[field] = pair_fresh ? 41'sd0 : head_accumulate[field];

        sbst_adder #(.WIDTH(41)) u_adder (
            .a       (base_held[field]),
            .b       (41'(addend_held[field])),
            .carry_in(1'b0),
            .sum     (total[field])
        );
    end

    assign snapshot_cross_real = head_snapshot[CROSS_REAL];
    assign snapshot_cross_imag = head_snapshot[CROSS_IMAG];
    assign snapshot_power = head_snapshot[POWER];

    // rotation: by the accumulation while the bank accumulates, by the fit while it is the snapshot
    logic [FIELDS-1:0] add_step;

    assign add_step[CROSS_REAL] = advance && pair_add && cross_tag[2];
    assign add_step[CROSS_IMAG] = advance && pair_add && cross_tag[2];
    assign add_step[POWER] = advance && pair_add && power_step;

    // The 41-bit add takes a cycle of its own: the operands are held here and the ring turns
    // one cycle later. Adds of one field come eight advancing cycles apart, so the head is
    // never read again before that turn.
    logic [FIELDS-1:0] add_step_held;

    always_ff @(posedge clk) begin
        for (int field = 0; field < FIELDS; field++) begin
            if (add_step[field]) begin
                base_held[field] <= base[field];
                addend_held[field] <= addend[field];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_step_held <= '0;
        end else begin
            add_step_held <= add_step;
        end
    end

    // From a random start the add steps can meet before the reset has reached this unit, and
    // rst_n itself is arbitrary until the synchronizer has filled. The check is armed by eight
    // edges in a row with rst_n low, and nothing disarms it.
    /* verilator lint_off PROCASSINIT */
    logic       check_armed = 1'b0;
    logic [2:0] reset_edges = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (rst_n) begin
            reset_edges <= 3'd0;
        end else begin
            reset_edges <= reset_edges + 3'd1;
            if (reset_edges == 3'd7) begin
                check_armed <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        assert (!check_armed || !rst_n || (add_step & add_step_held) == '0);
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        for (genvar field = 0; field < FIELDS; field++) begin : g_ring
            logic               accumulating;
            logic               rotate;
            logic signed [40:0] tail;

            assign accumulating = role_accumulate == 1'(bank);
            assign rotate = accumulating ? add_step_held[field] : snapshot_next;
            assign tail = accumulating ? total[field] : ring[bank][field][0];

            always_ff @(posedge clk) begin
                if (rotate) begin
                    for (int i = 0; i < 7; i++) begin
                        ring[bank][field][i] <= ring[bank][field][i + 1];
                    end
                    ring[bank][field][7] <= tail;
                end
            end
        end
    end

endmodule
