module sbst_config_sync #(
    parameter int WIDTH = 85,
    parameter int HOLD_CYCLES = 16
) (
    input  logic             pclk,
    input  logic             pclk_rst_n,
    input  logic [WIDTH-1:0] config_fields,
    input  logic             clk,
    input  logic             rst_n,
    output logic [WIDTH-1:0] config_bundle,
    output logic             config_update
);

    typedef enum logic [1:0] {
        SEND_HOLD,
        SEND_LOAD,
        SEND_REQUEST,
        SEND_RELEASE
    } send_state_t;

    send_state_t                      send_state;
    logic [$clog2(HOLD_CYCLES+1)-1:0] hold_count;
    logic [WIDTH-1:0]                 send_bundle;
    logic                             request;
    logic                             acknowledge_sync;
    logic                             request_sync;
    logic                             request_seen;
    logic                             take;

    // pclk side: transfers repeat for as long as the domain is out of reset
    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            send_state <= SEND_HOLD;
            hold_count <= '0;
            request <= 1'b0;
        end else begin
            case (send_state)
                SEND_HOLD: begin
                    if (hold_count != HOLD_CYCLES[$bits(hold_count)-1:0]) begin
                        hold_count <= hold_count + 1'b1;
                    end else if (!acknowledge_sync) begin
                        send_state <= SEND_LOAD;
                    end
                end
                SEND_LOAD: begin
                    send_state <= SEND_REQUEST;
                end
                SEND_REQUEST: begin
                    if (acknowledge_sync) begin
                        send_state <= SEND_RELEASE;
                    end
                end
                SEND_RELEASE: begin
                    if (!acknowledge_sync) begin
                        send_state <= SEND_LOAD;
                    end
                end
                default: send_state <= SEND_HOLD;
            endcase
            request <= (send_state == SEND_REQUEST) & ~acknowledge_sync;
        end
    end

    // the bundle is not reset, so a reset of either side never changes it under a transfer
    always_ff @(posedge pclk) begin
        if (send_state == SEND_LOAD) begin
            send_bundle <= config_fields;
        end
    end

    sbst_synchronizer #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk(pclk),
        .data_in(request_seen),
        .data_out(acknowledge_sync)
    );

    // core side: a bundle is taken only on a rising request; the request must be seen low
    // after a reset first, because one still high may belong to a bundle being reloaded
    sbst_synchronizer #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk),
        .data_in(request),
        .data_out(request_sync)
    );

    assign take = request_sync & ~request_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_seen <= 1'b1;
            config_update <= 1'b0;
        end else begin
            request_seen <= request_sync;
            config_update <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            config_bundle <= send_bundle;
        end
    end

endmodule
