module sbst_status_sync #(
    parameter int WIDTH = 266,
    parameter int HOLD_CYCLES = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] status_fields,
    input  logic             pclk,
    input  logic             pclk_rst_n,
    output logic [WIDTH-1:0] status_bundle,
    output logic             status_update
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

    // core side: the hold after reset lets the pclk side see the request low before the
    // next rise, even when the reset cut a transfer short
    always_ff @(posedge clk) begin
        if (!rst_n) begin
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

    // not reset: a core reset must not change the bundle while the pclk side takes it
    always_ff @(posedge clk) begin
        if (send_state == SEND_LOAD) begin
            send_bundle <= status_fields;
        end
    end

    sbst_synchronizer #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk(clk),
        .data_in(request_seen),
        .data_out(acknowledge_sync)
    );

    // pclk side: the shadow reads zero after presetn until the next bundle arrives; the
    // request must be seen low after a reset first, because one still high may belong to a
    // bundle being reloaded
    sbst_synchronizer #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(pclk),
        .data_in(request),
        .data_out(request_sync)
    );

    assign take = request_sync & ~request_seen;

    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            request_seen <= 1'b1;
            status_update <= 1'b0;
            status_bundle <= '0;
        end else begin
            request_seen <= request_sync;
            status_update <= take;
            if (take) begin
                status_bundle <= send_bundle;
            end
        end
    end

endmodule
