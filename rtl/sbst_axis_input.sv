module sbst_axis_input (
    input  logic        clk,
    input  logic        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] s_axis_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axis_tdest,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        accept_enable,
    input  logic        advance_next,
    input  logic [7:0]  lower_free_count,
    input  logic [7:0]  upper_free_count,
    output logic        lower_write_valid,
    output logic [23:0] lower_write_data,
    output logic        upper_write_valid,
    output logic [23:0] upper_write_data
);

    logic [23:0] sample_pin;
    logic        band_pin;
    logic        valid_pin;
    logic        ready_pin;
    logic        ready;
    logic        beat;
    logic        lower_room;
    logic        upper_room;

    // pin registers
    always_ff @(posedge clk) begin
        sample_pin <= {s_axis_tdata[27:16], s_axis_tdata[11:0]};
        band_pin <= s_axis_tdest;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pin <= 1'b0;
            ready_pin <= 1'b0;
        end else begin
            valid_pin <= s_axis_tvalid;
            ready_pin <= ready;
        end
    end

    // band demultiplexer
    assign beat = valid_pin & ready_pin;
    assign lower_write_valid = beat & ~band_pin;
    assign upper_write_valid = beat & band_pin;
    assign lower_write_data = sample_pin;
    assign upper_write_data = sample_pin;

    // two free entries after the beat still in the pin register: one for a beat
    // offered while this decision is made, one for the beat it admits
    assign lower_room = (lower_free_count >= 8'd3) | ((lower_free_count == 8'd2) & ~lower_write_valid);
    assign upper_room = (upper_free_count >= 8'd3) | ((upper_free_count == 8'd2) & ~upper_write_valid);

    // no beat is admitted in a cycle without advance, so a finished word never waits
    // on the memory while the next one is formed
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= accept_enable & advance_next & lower_room & upper_room;
        end
    end

    assign s_axis_tready = ready;

endmodule
