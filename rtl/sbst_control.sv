module sbst_control #(
    parameter int ADVANCE_FREE_MIN = 2
) (
    input  logic                         clk,
    input  logic                         rst_n,

    input  logic [84:0]                  config_bundle,
    input  logic                         config_update,

    input  logic [5:0]                   fifo_free,
    input  logic                         first_kept_written,
    output logic                         advance_next,
    output logic                         advance,

    output logic                         accept_enable,
    input  logic                         lower_window_ready,
    input  logic                         upper_window_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]                   lower_free_count,
    input  logic [7:0]                   upper_free_count,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [4:0]                   lower_offset,
    output logic [4:0]                   upper_offset,
    output logic                         lower_read_start,
    output logic                         upper_read_start,
    output logic                         read_valid,
    output logic                         record_clear,

    output logic                         overlap_first,
    output logic                         overlap_valid,
    output logic                         overlap_restart,

    output logic [8:0]                   config_accum_length,
    output logic                         config_fit_enable,
    output logic [31:0]                  config_power_threshold,
    output logic [31:0]                  config_cross_threshold,

    output logic [31:0]                  pair_count,
    output logic [31:0]                  bubble_count,
    output logic [15:0]                  latency,
    output logic                         latency_valid,
    output logic [19:0]                  active_config,
    output logic                         record_pending,
    output logic                         record_done,
    output logic                         stream_stopped
);

    localparam logic [6:0] SLOT_LAST = 7'd127;
    localparam logic [6:0] STAGE_POSITION = 7'd119;
    localparam logic [6:0] UPPER_START_POSITION = 7'd63;
    localparam logic [6:0] STREAM_POSITION = 7'd2;

    logic [6:0]  slot_position;
    logic        slot_last;
    logic        both_ready;
    logic        empty_now;
    logic        config_changed;
    logic        first_slot;
    logic        pair_valid;
    logic        pair_restart;

    logic        config_received;
    logic        config_applied;
    logic        staged_valid;
    logic [4:0]  staged_offset_lower;
    logic [4:0]  staged_offset_upper;
    logic [8:0]  staged_accum_length;
    logic        staged_fit_enable;
    logic [31:0] staged_power_threshold;
    logic [31:0] staged_cross_threshold;
    logic [4:0]  active_offset_lower;
    logic [4:0]  active_offset_upper;

    logic        record_request;
    logic [2:0]  record_age;
    logic        record_armed;

    logic        buffer_full;
    logic        stop_now;
    logic        stop_seen;

    logic        latency_counting;
    logic [15:0] latency_count;

    // advance, one cycle ahead of the datapath
    assign advance_next = fifo_free >= 6'(ADVANCE_FREE_MIN);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            advance <= 1'b0;
        end else begin
            advance <= advance_next;
        end
    end

    // configuration from the handshake
    assign record_request = config_received & config_bundle[84];
    assign record_armed = record_age == 3'd7;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_received <= 1'b0;
        end else if (config_update) begin
            config_received <= 1'b1;
        end
    end

    // record start: the input is closed first, and the buffers are emptied only once the
    // last admitted beat has been written and counted by the window checks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_pending <= 1'b0;
            record_done <= 1'b0;
            record_age <= 3'd0;
        end else begin
            if (advance & slot_last & empty_now) begin
                record_pending <= 1'b0;
                record_done <= 1'b1;
            end else begin
                if (record_request & ~record_done) begin
                    record_pending <= 1'b1;
                end
                if (config_received & ~config_bundle[84]) begin
                    record_done <= 1'b0;
                end
            end
            if (!record_pending) begin
                record_age <= 3'd0;
            end else if (!record_armed) begin
                record_age <= record_age + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_enable <= 1'b0;
        end else begin
            accept_enable <= config_applied & ~record_pending & ~(record_request & ~record_done);
        end
    end

    // slot sequencer
    assign slot_last = slot_position == SLOT_LAST;
    assign both_ready = lower_window_ready & upper_window_ready;
    assign empty_now = record_armed & ~both_ready;
    assign config_changed = (staged_offset_lower != active_offset_lower)
                          | (staged_offset_upper != active_offset_upper)
                          | (staged_accum_length != config_accum_length)
                          | (staged_fit_enable != config_fit_enable);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_position <= SLOT_LAST;
        end else if (advance) begin
            slot_position <= slot_position + 7'd1;
        end
    end

    // the buffers check their next windows against the staged offsets, so staging
    // comes a few cycles ahead of the slot start that applies it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
            staged_offset_lower <= 5'd0;
            staged_offset_upper <= 5'd0;
            staged_accum_length <= 9'd16;
            staged_fit_enable <= 1'b1;
            staged_power_threshold <= 32'd0;
            staged_cross_threshold <= 32'd0;
        end else if (advance && slot_position == STAGE_POSITION && config_received) begin
            staged_valid <= 1'b1;
            staged_offset_lower <= config_bundle[4:0];
            staged_offset_upper <= config_bundle[9:5];
            staged_accum_length <= config_bundle[18:10];
            staged_fit_enable <= config_bundle[19];
            staged_power_threshold <= config_bundle[51:20];
            staged_cross_threshold <= config_bundle[83:52];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_applied <= 1'b0;
            active_offset_lower <= 5'd0;
            active_offset_upper <= 5'd0;
            config_accum_length <= 9'd16;
            config_fit_enable <= 1'b1;
            config_power_threshold <= 32'd0;
            config_cross_threshold <= 32'd0;
        end else if (advance & slot_last) begin
            config_applied <= staged_valid;
            active_offset_lower <= staged_offset_lower;
            active_offset_upper <= staged_offset_upper;
            config_accum_length <= staged_accum_length;
            config_fit_enable <= staged_fit_enable;
            config_power_threshold <= staged_power_threshold;
            config_cross_threshold <= staged_cross_threshold;
        end
    end

    assign lower_offset = staged_offset_lower;
    assign upper_offset = staged_offset_upper;

    // valid or bubble pair at each slot start; a restart goes on the pair of the slot that
    // applies it, valid or bubble, and the first slot after a core reset restarts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_restart <= 1'b0;
            first_slot <= 1'b1;
            record_clear <= 1'b0;
            pair_count <= 32'd0;
            bubble_count <= 32'd0;
        end else if (advance & slot_last) begin
            pair_valid <= both_ready;
            pair_restart <= first_slot | config_changed | empty_now;
            first_slot <= 1'b0;
            record_clear <= empty_now;
            if (both_ready) begin
                pair_count <= pair_count + 32'd1;
            end else begin
                bubble_count <= bubble_count + 32'd1;
            end
        end else if (advance) begin
            record_clear <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lower_read_start <= 1'b0;
            upper_read_start <= 1'b0;
        end else if (advance) begin
            lower_read_start <= slot_last;
            upper_read_start <= slot_position == UPPER_START_POSITION;
        end
    end

    assign read_valid = pair_valid;

    // overlap stream flags, aligned with the buffers' read latency
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            overlap_first <= 1'b0;
            overlap_valid <= 1'b0;
            overlap_restart <= 1'b0;
        end else if (advance) begin
            overlap_first <= slot_position == STREAM_POSITION;
            if (slot_position == STREAM_POSITION) begin
                overlap_valid <= pair_valid;
                overlap_restart <= pair_restart;
            end
        end
    end

    // latency, counted once per core reset in advancing cycles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            latency_counting <= 1'b0;
            latency_count <= 16'd0;
            latency <= 16'd0;
            latency_valid <= 1'b0;
        end else begin
            if (latency_counting & first_kept_written) begin
                latency_counting <= 1'b0;
                latency <= latency_count + 16'd1;
                latency_valid <= 1'b1;
            end else if (advance & overlap_first & overlap_valid & ~latency_valid & ~latency_counting) begin
                latency_counting <= 1'b1;
                latency_count <= 16'd1;
            end else if (advance & latency_counting) begin
                latency_count <= latency_count + 16'd1;
            end
        end
    end

    // stream stopped by a lead beyond the source rule
    // a bubble next to a full buffer must be seen at two slot starts in a row, because a
    // beat still in flight at the first can complete the lagging window.
    assign buffer_full = (lower_free_count[7:1] == 7'd0) | (upper_free_count[7:1] == 7'd0);
    assign stop_now = ~both_ready & ~empty_now & buffer_full;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stop_seen <= 1'b0;
            stream_stopped <= 1'b0;
        end else if (advance & slot_last) begin
            stop_seen <= stop_now;
            stream_stopped <= stop_seen & stop_now;
        end
    end

    // zero until the first configuration is applied
    assign active_config = config_applied ? {config_fit_enable, config_accum_length, active_offset_upper, active_offset_lower} : 20'd0;

endmodule
