module sbst_apb_registers (
    input  logic         pclk,
    input  logic         early_rst_n,
    input  logic         rst_n,
    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic [84:0]  config_fields,
    input  logic [265:0] status_bundle,
    input  logic         status_update
);

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
    localparam logic [11:0] ADDRESS_OFFSET_LOWER = 12'h008;
    localparam logic [11:0] ADDRESS_OFFSET_UPPER = 12'h00C;
    localparam logic [11:0] ADDRESS_ACCUM_LENGTH = 12'h010;
    localparam logic [11:0] ADDRESS_POWER_THRESHOLD = 12'h014;
    localparam logic [11:0] ADDRESS_CROSS_THRESHOLD = 12'h018;
    localparam logic [11:0] ADDRESS_STATUS = 12'h020;
    localparam logic [11:0] ADDRESS_FIT_COUNT = 12'h024;
    localparam logic [11:0] ADDRESS_LATENCY = 12'h028;
    localparam logic [11:0] ADDRESS_PAIR_COUNT = 12'h02C;
    localparam logic [11:0] ADDRESS_BUBBLE_COUNT = 12'h030;
    localparam logic [11:0] ADDRESS_ACTIVE_CONFIG = 12'h034;
    localparam logic [11:0] ADDRESS_FIT_PHASE_INTERCEPT = 12'h040;
    localparam logic [11:0] ADDRESS_FIT_PHASE_SLOPE = 12'h044;
    localparam logic [11:0] ADDRESS_FIT_GAIN_INTERCEPT = 12'h048;
    localparam logic [11:0] ADDRESS_FIT_GAIN_SLOPE = 12'h04C;
    localparam logic [31:0] IDENTIFIER = 32'h5342_5354;

    typedef enum logic [1:0] {
        RECORD_IDLE,
        RECORD_WAIT_CLEAR,
        RECORD_REQUEST
    } record_state_t;

    logic          fit_enable;
    logic [4:0]    offset_lower;
    logic [4:0]    offset_upper;
    logic [8:0]    accum_length;
    logic [31:0]   power_threshold;
    logic [31:0]   cross_threshold;
    record_state_t record_state;
    logic          status_seen;

    logic [11:0]   address_pin;
    logic [31:0]   write_data_pin;
    logic          write_commit;
    logic          write_error;
    logic          record_start_write;
    logic [31:0]   read_value;

    logic [31:0]   status_pair_count;
    logic [31:0]   status_bubble_count;
    logic [15:0]   status_latency;
    logic [31:0]   status_fit_count;
    logic [31:0]   status_phase_intercept;
    logic [31:0]   status_phase_slope;
    logic [31:0]   status_gain_intercept;
    logic [31:0]   status_gain_slope;
    logic [31:0]   status_active_config;
    logic          status_taps_valid;
    logic          status_fit_rejected;
    logic          status_latency_valid;
    logic          status_record_done;
    logic          status_record_busy;
    logic          status_stopped;

    assign status_pair_count = status_bundle[31:0];
    assign status_bubble_count = status_bundle[63:32];
    assign status_latency = status_bundle[79:64];
    assign status_fit_count = status_bundle[111:80];
    assign status_phase_intercept = status_bundle[143:112];
    assign status_phase_slope = status_bundle[175:144];
    assign status_gain_intercept = status_bundle[207:176];
    assign status_gain_slope = status_bundle[239:208];
    assign status_active_config = {3'd0, status_bundle[259], 3'd0, status_bundle[258:250], 3'd0, status_bundle[249:245], 3'd0, status_bundle[244:240]};
    assign status_taps_valid = status_bundle[260];
    assign status_fit_rejected = status_bundle[261];
    assign status_latency_valid = status_bundle[262];
    assign status_record_done = status_bundle[263];
    assign status_record_busy = status_bundle[264];
    assign status_stopped = status_bundle[265];

    // error and read data are decided in the setup phase, so that both leave registers
    // in the access phase without a wait state
    always_comb begin
        case (apb_paddr)
            ADDRESS_CONTROL: write_error = 1'b0;
            ADDRESS_OFFSET_LOWER: write_error = apb_pwdata > 32'd31;
            ADDRESS_OFFSET_UPPER: write_error = apb_pwdata > 32'd31;
            ADDRESS_ACCUM_LENGTH: write_error = (apb_pwdata < 32'd16) | (apb_pwdata > 32'd256);
            ADDRESS_POWER_THRESHOLD: write_error = 1'b0;
            ADDRESS_CROSS_THRESHOLD: write_error = 1'b0;
            default: write_error = 1'b1;
        endcase
    end

    always_comb begin
        case (apb_paddr)
            ADDRESS_ID: read_value = IDENTIFIER;
            ADDRESS_CONTROL: read_value = {31'd0, fit_enable};
            ADDRESS_OFFSET_LOWER: read_value = {27'd0, offset_lower};
            ADDRESS_OFFSET_UPPER: read_value = {27'd0, offset_upper};
            ADDRESS_ACCUM_LENGTH: read_value = {23'd0, accum_length};
            ADDRESS_POWER_THRESHOLD: read_value = power_threshold;
            ADDRESS_CROSS_THRESHOLD: read_value = cross_threshold;
            ADDRESS_STATUS: read_value = {27'd0, status_stopped, status_latency_valid, record_state != RECORD_IDLE, status_fit_rejected, status_taps_valid};
            ADDRESS_FIT_COUNT: read_value = status_fit_count;
            ADDRESS_LATENCY: read_value = {16'd0, status_latency};
            ADDRESS_PAIR_COUNT: read_value = status_pair_count;
            ADDRESS_BUBBLE_COUNT: read_value = status_bubble_count;
            ADDRESS_ACTIVE_CONFIG: read_value = status_active_config;
            ADDRESS_FIT_PHASE_INTERCEPT: read_value = status_phase_intercept;
            ADDRESS_FIT_PHASE_SLOPE: read_value = status_phase_slope;
            ADDRESS_FIT_GAIN_INTERCEPT: read_value = status_gain_intercept;
            ADDRESS_FIT_GAIN_SLOPE: read_value = status_gain_slope;
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge pclk) begin
        apb_prdata <= (apb_psel & ~apb_pwrite) ? read_value : 32'd0;
        apb_pslverr <= apb_psel & apb_pwrite & write_error;
        address_pin <= apb_paddr;
        write_data_pin <= apb_pwdata;
    end

    // no transfer completes while the pclk side is in reset or about to enter it: the
    // synchronized reset lands a cycle after early_rst_n, and an access that completed in
    // that cycle would be lost
    always_ff @(posedge pclk) begin
        apb_pready <= early_rst_n & rst_n;
    end

    // writes commit at the end of the access phase
    assign write_commit = apb_psel & apb_penable & apb_pwrite & apb_pready & ~apb_pslverr;
    assign record_start_write = write_commit & (address_pin == ADDRESS_CONTROL) & write_data_pin[1];

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            fit_enable <= 1'b1;
            offset_lower <= 5'd0;
            offset_upper <= 5'd0;
            accum_length <= 9'd16;
            power_threshold <= 32'd0;
            cross_threshold <= 32'd0;
        end else if (write_commit) begin
            case (address_pin)
                ADDRESS_CONTROL: fit_enable <= write_data_pin[0];
                ADDRESS_OFFSET_LOWER: offset_lower <= write_data_pin[4:0];
                ADDRESS_OFFSET_UPPER: offset_upper <= write_data_pin[4:0];
                ADDRESS_ACCUM_LENGTH: accum_length <= write_data_pin[8:0];
                ADDRESS_POWER_THRESHOLD: power_threshold <= write_data_pin;
                ADDRESS_CROSS_THRESHOLD: cross_threshold <= write_data_pin;
                default: ;
            endcase
        end
    end

    // record start request, raised only while the core shows no earlier request in flight
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            status_seen <= 1'b0;
        end else if (status_update) begin
            status_seen <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            record_state <= RECORD_IDLE;
        end else begin
            case (record_state)
                RECORD_IDLE: begin
                    if (record_start_write) begin
                        record_state <= RECORD_WAIT_CLEAR;
                    end
                end
                RECORD_WAIT_CLEAR: begin
                    if (status_seen & ~status_record_done & ~status_record_busy) begin
                        record_state <= RECORD_REQUEST;
                    end
                end
                RECORD_REQUEST: begin
                    if (status_record_done) begin
                        record_state <= RECORD_IDLE;
                    end
                end
                default: record_state <= RECORD_IDLE;
            endcase
        end
    end

    assign config_fields = {record_state == RECORD_REQUEST, cross_threshold, power_threshold, fit_enable, accum_length, offset_upper, offset_lower};

endmodule
