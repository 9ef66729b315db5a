module sbst_fit (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               snapshot_ready,
    input  logic [31:0]        snapshot_last_pair,
    input  logic signed [40:0] snapshot_cross_real,
    input  logic signed [40:0] snapshot_cross_imag,
    input  logic signed [40:0] snapshot_power,
    output logic               snapshot_next,
    input  logic               fit_cancel,
    input  logic [31:0]        power_threshold,
    input  logic [31:0]        cross_threshold,
    input  logic               swap_pending,
    output logic               tap_write,
    output logic [5:0]         tap_write_bin,
    output logic [27:0]        tap_write_data,
    output logic               fit_done,
    output logic               fit_accepted,
    output logic [31:0]        fit_target_pair,
    output logic [15:0]        fit_accepted_count,
    output logic [15:0]        fit_rejected_count,
    output logic               fit_rejected,
    output logic [31:0]        fit_alpha,
    output logic [31:0]        fit_beta,
    output logic [31:0]        fit_gain_intercept,
    output logic [31:0]        fit_gain_slope
);

    localparam logic [31:0] LINE_WEIGHT = 32'd199729;
    localparam logic [15:0] GAIN_SCALE = 16'd24167;
    localparam logic [31:0] SWAP_DELAY = 32'd17;
    localparam int MEASURE_SLOT = 40;
    localparam int TAP_SLOT = 35;
    localparam int RESULT_DELAY = 33;

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        MEASURE,
        SUMS,
        LINE,
        TAPS,
        FINISH
    } state_t;

    state_t state;
    logic   gate_enable;

    // The registers below stop while no fit is pending. The condition is the enable of every
    // register of the unit, cordic and divider included, so that synthesis gives each register
    // group one clock gate straight from clk: a gate of the unit's own in front of the groups'
    // gates put a second gate level and its buffers on the clock path, which set the
    // tree's insertion delay.
    assign gate_enable = (state != IDLE) || snapshot_ready || tap_write || snapshot_next || fit_done || !rst_n;

    // sequencing: bins and taps go through the cordic two at a time
    logic [5:0] cycle;
    logic [5:0] index;
    logic [5:0] step;
    logic       cancelled;
    logic       accepted;
    logic       measure_last;
    logic       sums_last;
    logic       line_last;
    logic       taps_last;

    assign measure_last = (state == MEASURE) && (index == 6'd4) && (cycle == 6'(RESULT_DELAY));
    assign sums_last = (state == SUMS) && (step == 6'd9);
    assign line_last = (state == LINE) && (step == 6'd41);
    assign taps_last = (state == TAPS) && (index == 6'd32) && (cycle == 6'(RESULT_DELAY + 1));

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (!rst_n) begin
                state <= IDLE;
                cycle <= 6'd0;
                index <= 6'd0;
                step <= 6'd0;
                cancelled <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (snapshot_ready) begin
                            state <= WAIT;
                            cancelled <= 1'b0;
                        end
                    end
                    WAIT: begin
                        if (!swap_pending) begin
                            state <= MEASURE;
                            cycle <= 6'd0;
                            index <= 6'd0;
                        end
                    end
                    MEASURE: begin
                        if (measure_last && accepted) begin
                            state <= SUMS;
                            step <= 6'd0;
                        end else if (measure_last) begin
                            state <= FINISH;
                        end else if (cycle == 6'(MEASURE_SLOT - 1)) begin
                            cycle <= 6'd0;
                            index <= index + 6'd1;
                        end else begin
                            cycle <= cycle + 6'd1;
                        end
                    end
                    SUMS: begin
                        if (sums_last) begin
                            state <= LINE;
                            step <= 6'd0;
                        end else begin
                            step <= step + 6'd1;
                        end
                    end
                    LINE: begin
                        if (line_last && (cancelled || fit_cancel)) begin
                            state <= FINISH;
                        end else if (line_last) begin
                            state <= TAPS;
                            cycle <= 6'd0;
                            index <= 6'd0;
                        end else begin
                            step <= step + 6'd1;
                        end
                    end
                    TAPS: begin
                        if (fit_cancel) begin
                            state <= IDLE;
                        end else if (taps_last) begin
                            state <= FINISH;
                        end else if ((index == 6'd0) && (cycle == 6'd5)) begin
                            cycle <= 6'd0;
                            index <= 6'd1;
                        end else if (cycle == 6'(TAP_SLOT - 1)) begin
                            cycle <= 6'd0;
                            index <= index + 6'd1;
                        end else begin
                            cycle <= cycle + 6'd1;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
                if ((state != IDLE) && fit_cancel) begin
                    cancelled <= 1'b1;
                end
            end
        end
    end

    // period and thresholds of the snapshot
    logic [31:0] last_pair;
    logic [31:0] power_limit;
    logic [31:0] cross_limit;

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if ((state == IDLE) && snapshot_ready) begin
                last_pair <= snapshot_last_pair;
                power_limit <= power_threshold;
                cross_limit <= cross_threshold;
            end
        end
    end

    // cordic and divider
    logic               cordic_start;
    logic               cordic_vectoring;
    logic signed [42:0] cordic_x_in;
    logic signed [42:0] cordic_y_in;
    logic signed [19:0] cordic_z_in;
    logic signed [42:0] cordic_x;
    logic signed [42:0] cordic_y;
    logic signed [19:0] cordic_z;
    logic               divider_start;
    logic [41:0]        divider_dividend;
    logic signed [40:0] divider_divisor;
    logic [17:0]        quotient;
    logic               tap_start_even;
    logic               tap_start_odd;
    logic signed [19:0] tap_angle [2];
    logic [1:0]         tap_flip;
    logic [16:0]        tap_magnitude [2];
    logic               cordic_flip;

    logic               tap_select_odd;

    sbst_cordic u_cordic (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (gate_enable),
        .start    (cordic_start),
        .vectoring(cordic_vectoring),
        .x_in     (cordic_x_in),
        .y_in     (cordic_y_in),
        .z_in     (cordic_z_in),
        .rotation_flip(cordic_flip),
        .x_out    (cordic_x),
        .y_out    (cordic_y),
        .z_out    (cordic_z)
    );

    sbst_divider u_divider (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (gate_enable),
        .start   (divider_start),
        .dividend(divider_dividend),
        .divisor (divider_divisor),
        .quotient(quotient)
    );

    // measurement slot s: vectoring of the bins at positions 2s and 2s + 1 (cycles 0 and 1, results
    // at 33 and 34), division of position 2s from cycle 33 to cycle 13 of the next slot, then of
    // position 2s + 1 until cycle 33 of the next slot, where the next division starts
    logic               measure_even;
    logic               measure_odd;
    logic               result_even;
    logic               result_odd;
    logic               divide_odd;
    logic               quotient_even;
    logic               quotient_odd;
    logic [2:0]         position_even;
    logic [2:0]         position_odd;
    logic [1:0]         slot_previous;
    logic [2:0]         bin_even;
    logic [2:0]         bin_odd;
    logic [2:0]         bin_previous_even;
    logic [2:0]         bin_previous_odd;
    logic signed [40:0] power_even;
    logic signed [40:0] power_odd;
    logic signed [40:0] power_divided;
    logic [41:0]        magnitude_odd;

    assign measure_even = (state == MEASURE) && (cycle == 6'd0) && (index <= 6'd3);
    assign measure_odd = (state == MEASURE) && (cycle == 6'd1) && (index <= 6'd3);
    assign result_even = (state == MEASURE) && (cycle == 6'(RESULT_DELAY)) && (index <= 6'd3);
    assign result_odd = (state == MEASURE) && (cycle == 6'(RESULT_DELAY + 1)) && (index <= 6'd3);
    assign divide_odd = (state == MEASURE) && (cycle == 6'(RESULT_DELAY - 20)) && (index != 6'd0);
    assign quotient_even = divide_odd;
    assign quotient_odd = (state == MEASURE) && (cycle == 6'(RESULT_DELAY)) && (index != 6'd0);
    assign position_even = {index[1:0], 1'b0};
    assign position_odd = {index[1:0], 1'b1};
    assign slot_previous = 2'(index - 6'd1);

    // the snapshot presents the bins in bit-reversed order
    assign bin_even = {position_even[0], position_even[1], position_even[2]};
    assign bin_odd = {position_odd[0], position_odd[1], position_odd[2]};
    assign bin_previous_even = {1'b0, slot_previous[0], slot_previous[1]};
    assign bin_previous_odd = {1'b1, slot_previous[0], slot_previous[1]};
    assign snapshot_next = measure_even || measure_odd;

    assign cordic_start = measure_even || measure_odd || tap_start_even || tap_start_odd;
    assign cordic_vectoring = (state == MEASURE);
    assign divider_start = result_even || divide_odd;
    assign divider_dividend = divide_odd ? magnitude_odd : cordic_x[41:0];
    assign divider_divisor = divide_odd ? power_divided : power_even;

    always_comb begin
        if (state == MEASURE) begin
            cordic_x_in = 43'(snapshot_cross_real);
            cordic_y_in = 43'(snapshot_cross_imag);
            cordic_z_in = 20'sd0;
            cordic_flip = 1'b0;
        end else begin
            cordic_x_in = {26'd0, tap_select_odd ? tap_magnitude[1] : tap_magnitude[0]};
            cordic_y_in = 43'sd0;
            cordic_z_in = tap_select_odd ? tap_angle[1] : tap_angle[0];
            cordic_flip = tap_select_odd ? tap_flip[1] : tap_flip[0];
        end
    end

    // registered so that the operand select does not wait for the cycle decode
    always_ff @(posedge clk) begin
        if (gate_enable) begin
            tap_select_odd <= tap_start_even;
        end
    end

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (measure_even) begin
                power_even <= snapshot_power;
            end
            if (measure_odd) begin
                power_odd <= snapshot_power;
            end
            if (result_odd) begin
                magnitude_odd <= cordic_x[41:0];
                power_divided <= power_odd;
            end
        end
    end

    // acceptance
    logic [31:0]        power_result;
    logic               power_enough;
    logic               cross_enough;

    assign power_result = result_odd ? power_odd[40:9] : power_even[40:9];
    assign power_enough = power_result > power_limit;
    assign cross_enough = cordic_x[41:9] > {1'b0, cross_limit};

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if ((state == WAIT) && !swap_pending) begin
                accepted <= 1'b1;
            end else if ((result_even || result_odd) && !(power_enough && cross_enough)) begin
                accepted <= 1'b0;
            end
        end
    end

    // angle and quotient of every bin
    logic signed [19:0] theta [8];
    logic [17:0]        gain [8];

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            for (int j = 0; j < 8; j++) begin
                if ((result_even && (bin_even == 3'(j))) || (result_odd && (bin_odd == 3'(j)))) begin
                    theta[j] <= cordic_z;
                end
                if ((quotient_even && (bin_previous_even == 3'(j))) || (quotient_odd && (bin_previous_odd == 3'(j)))) begin
                    gain[j] <= quotient;
                end
            end
        end
    end

    // unwrap and running sums, skewed over four stages
    logic signed [19:0] theta_previous;
    logic signed [19:0] delta;
    logic signed [23:0] unwrapped;
    logic [17:0]        gain_a;
    logic [17:0]        gain_b;
    logic signed [23:0] lane_value [2];
    logic signed [27:0] total [2];
    logic signed [30:0] weighted [2];
    logic [2:0]         sum_bin;
    logic               sums_start;

    assign sum_bin = step[2:0];
    assign sums_start = measure_last;
    assign lane_value[0] = unwrapped;
    assign lane_value[1] = 24'(gain_b);

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (sums_start) begin
                theta_previous <= 20'sd0;
                unwrapped <= 24'sd0;
                for (int lane = 0; lane < 2; lane++) begin
                    total[lane] <= 28'sd0;
                    weighted[lane] <= 31'sd0;
                end
            end else if (state == SUMS) begin
                if (step <= 6'd7) begin
                    delta <= theta[sum_bin] - theta_previous;
                    theta_previous <= theta[sum_bin];
                    gain_a <= gain[sum_bin];
                end
                if ((step >= 6'd1) && (step <= 6'd8)) begin
                    unwrapped <= unwrapped + 24'(delta);
                    gain_b <= gain_a;
                end
                for (int lane = 0; lane < 2; lane++) begin
                    if (step >= 6'd2) begin
                        total[lane] <= total[lane] + 28'(lane_value[lane]);
                    end
                    if (step >= 6'd3) begin
                        weighted[lane] <= weighted[lane] + 31'(total[lane]);
                    end
                end
            end
        end
    end

    // line fit per lane (0 phase, 1 gain): slope = rhe(S * WB, 16), intercept = 32 T - rhe(7 slope, 1);
    // products by shift and add, most significant multiplier bit first, with the addend of every
    // step gated one step ahead so that only the add remains in the product's cycle
    logic signed [32:0] difference [2];
    logic signed [51:0] product [2];
    logic signed [35:0] addend_phase;
    logic signed [39:0] addend_gain;
    logic signed [51:0] addend [2];
    logic signed [35:0] slope [2];
    logic signed [38:0] seven [2];
    logic signed [39:0] intercept [2];
    logic signed [35:0] slope_rounded [2];
    logic signed [38:0] seven_rounded [2];
    logic [1:0]         slope_up;
    logic [1:0]         seven_up;
    logic               weight_bit;
    logic               scale_bit;
    logic               weight_prepare;
    logic               scale_prepare;
    logic               weight_add;
    logic               scale_add;

    assign weight_prepare = (state == LINE) && (step >= 6'd2) && (step <= 6'd19);
    assign scale_prepare = (state == LINE) && (step >= 6'd25) && (step <= 6'd39);
    assign weight_add = (state == LINE) && (step >= 6'd3) && (step <= 6'd20);
    assign scale_add = (state == LINE) && (step >= 6'd26) && (step <= 6'd40);
    assign weight_bit = LINE_WEIGHT[5'(19 - step)];
    assign scale_bit = GAIN_SCALE[4'(39 - step)];

    // The addends are held at the widest operand of their lane (the phase lane's slope has 36
    // bits, the gain lane's intercept 40) and sign-extended in the add.
    assign addend[0] = 52'(addend_phase);
    assign addend[1] = 52'(addend_gain);

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (weight_prepare) begin
                addend_phase <= weight_bit ? 36'(difference[0]) : 36'sd0;
                addend_gain <= weight_bit ? 40'(difference[1]) : 40'sd0;
            end
            if (scale_prepare) begin
                addend_phase <= scale_bit ? 36'(slope[1]) : 36'sd0;
                addend_gain <= scale_bit ? intercept[1] : 40'sd0;
            end
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        assign slope_up[lane] = product[lane][15] && ((product[lane][14:0] != 15'd0) || product[lane][16]);
        assign seven_up[lane] = seven[lane][0] && seven[lane][1];
        assign slope_rounded[lane] = 36'(product[lane] >>> 16) + $signed({35'd0, slope_up[lane]});
        assign seven_rounded[lane] = (seven[lane] >>> 1) + $signed({38'd0, seven_up[lane]});
    end

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            for (int lane = 0; lane < 2; lane++) begin
                if (weight_add || scale_add) begin
                    product[lane] <= (product[lane] <<< 1) + addend[lane];
                end
                if ((state == LINE) && ((step == 6'd1) || (step == 6'd24))) begin
                    product[lane] <= 52'sd0;
                end
                if ((state == LINE) && (step == 6'd0)) begin
                    difference[lane] <= (33'(total[lane]) <<< 3) - 33'(total[lane]);
                end
                if ((state == LINE) && (step == 6'd1)) begin
                    difference[lane] <= difference[lane] - (33'(weighted[lane]) <<< 1);
                end
                if ((state == LINE) && (step == 6'd21)) begin
                    slope[lane] <= slope_rounded[lane];
                end
                if ((state == LINE) && (step == 6'd22)) begin
                    seven[lane] <= (39'(slope[lane]) <<< 3) - 39'(slope[lane]);
                end
                if ((state == LINE) && (step == 6'd23)) begin
                    seven[lane] <= seven_rounded[lane];
                end
                if ((state == LINE) && (step == 6'd24)) begin
                    intercept[lane] <= (40'(total[lane]) <<< 5) - 40'(seven[lane]);
                end
            end
        end
    end

    // tap phase and magnitude: phi = alpha + m beta (mod 2^28), G = (ga + m gb) * 24167,
    // prepared two taps ahead while the cordic works on the previous two
    logic               prepare_round;
    logic               prepare_limit;
    logic               prepare_set;
    logic [27:0]        phase;
    logic signed [46:0] magnitude_scaled;
    logic signed [24:0] magnitude_rounded;
    logic [19:0]        phase_rounded;
    logic               phase_up;
    logic               magnitude_up;

    assign tap_start_even = (state == TAPS) && (cycle == 6'd0) && (index != 6'd0);
    assign tap_start_odd = (state == TAPS) && (cycle == 6'd1) && (index != 6'd0);
    assign prepare_round = (state == TAPS) && (index <= 6'd31) && ((cycle == 6'd2) || (cycle == 6'd4));
    assign prepare_limit = (state == TAPS) && (index <= 6'd31) && ((cycle == 6'd3) || (cycle == 6'd5));
    assign prepare_set = (cycle == 6'd4) || (cycle == 6'd5);
    assign phase_up = phase[7] && ((phase[6:0] != 7'd0) || phase[8]);
    assign magnitude_up = magnitude_scaled[21] && ((magnitude_scaled[20:0] != 21'd0) || magnitude_scaled[22]);
    assign phase_rounded = phase[27:8] + {19'd0, phase_up};

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (line_last) begin
                phase <= intercept[0][27:0];
                magnitude_scaled <= product[1][46:0];
            end else if (prepare_limit) begin
                phase <= phase + slope[0][27:0];
                magnitude_scaled <= magnitude_scaled + product[0][46:0];
            end
            if (prepare_round) begin
                tap_angle[prepare_set] <= phase_rounded;
                tap_flip[prepare_set] <= ($signed(phase_rounded) > 20'sd262144) || ($signed(phase_rounded) < -20'sd262144);
                magnitude_rounded <= 25'(magnitude_scaled >>> 22) + $signed({24'd0, magnitude_up});
            end
            if (prepare_limit) begin
                if (magnitude_rounded < 25'sd0) begin
                    tap_magnitude[prepare_set] <= 17'd0;
                end else if (magnitude_rounded > 25'sd131071) begin
                    tap_magnitude[prepare_set] <= 17'd131071;
                end else begin
                    tap_magnitude[prepare_set] <= magnitude_rounded[16:0];
                end
            end
        end
    end

    // tap rounding and write
    logic signed [38:0] real_rounded;
    logic signed [38:0] imag_rounded;
    logic signed [13:0] real_limited;
    logic signed [13:0] imag_limited;
    logic               real_up;
    logic               imag_up;
    logic               tap_ready;

    assign real_up = cordic_x[3] && ((cordic_x[2:0] != 3'd0) || cordic_x[4]);
    assign imag_up = cordic_y[3] && ((cordic_y[2:0] != 3'd0) || cordic_y[4]);
    assign real_rounded = 39'(cordic_x >>> 4) + $signed({38'd0, real_up});
    assign imag_rounded = 39'(cordic_y >>> 4) + $signed({38'd0, imag_up});
    assign tap_ready = (state == TAPS) && ((cycle == 6'(RESULT_DELAY)) || (cycle == 6'(RESULT_DELAY + 1))) && (index != 6'd0) && !fit_cancel;

    always_comb begin
        if (real_rounded > 39'sd8191) begin
            real_limited = 14'sd8191;
        end else if (real_rounded < -39'sd8192) begin
            real_limited = -14'sd8192;
        end else begin
            real_limited = real_rounded[13:0];
        end
        if (imag_rounded > 39'sd8191) begin
            imag_limited = 14'sd8191;
        end else if (imag_rounded < -39'sd8192) begin
            imag_limited = -14'sd8192;
        end else begin
            imag_limited = imag_rounded[13:0];
        end
    end

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (!rst_n) begin
                tap_write <= 1'b0;
            end else begin
                tap_write <= tap_ready;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (tap_ready) begin
                tap_write_bin <= {index[4:0] - 5'd1, cycle[0] ^ 1'b1};
                tap_write_data <= {imag_limited, real_limited};
            end
        end
    end

    // completion and status
    logic finish_entry;

    assign finish_entry = (measure_last && !accepted) || (line_last && (cancelled || fit_cancel)) || (taps_last && !fit_cancel);

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (!rst_n) begin
                fit_done <= 1'b0;
                fit_accepted <= 1'b0;
                fit_accepted_count <= 16'd0;
                fit_rejected_count <= 16'd0;
                fit_rejected <= 1'b0;
                fit_alpha <= 32'd0;
                fit_beta <= 32'd0;
                fit_gain_intercept <= 32'd0;
                fit_gain_slope <= 32'd0;
            end else begin
                fit_done <= finish_entry;
                fit_accepted <= taps_last && !fit_cancel;
                if (measure_last && !accepted) begin
                    fit_rejected_count <= fit_rejected_count + 16'd1;
                    fit_rejected <= 1'b1;
                end
                if (line_last) begin
                    fit_accepted_count <= fit_accepted_count + 16'd1;
                    fit_rejected <= 1'b0;
                    fit_alpha <= intercept[0][31:0];
                    fit_beta <= slope[0][31:0];
                    fit_gain_intercept <= intercept[1][31:0];
                    fit_gain_slope <= slope[1][31:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (gate_enable) begin
            if (line_last) begin
                fit_target_pair <= last_pair + SWAP_DELAY;
            end
        end
    end

endmodule
