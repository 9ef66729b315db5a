module sbst_reset_sync #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              raw_rst_n,
    output logic              early_rst_n,
    output logic [COPIES-1:0] rst_n
);

    logic synchronized_rst_n;

    // the raw level is plain synchronous data here: no kit scan flop has an asynchronous reset
    sbst_synchronizer #(
        .WIDTH(1)
    ) u_synchronizer (
        .clk(clk),
        .data_in(raw_rst_n),
        .data_out(synchronized_rst_n)
    );

    // one cycle ahead of the copies, for logic that must stop a transfer before the reset lands
    assign early_rst_n = synchronized_rst_n;

    // one register per destination unit, so that no reset flop drives the whole die
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        (* keep *) logic reset_copy;

        (* keep *) always_ff @(posedge clk) begin
            reset_copy <= synchronized_rst_n;
        end

        assign rst_n[copy] = reset_copy;
    end

endmodule
