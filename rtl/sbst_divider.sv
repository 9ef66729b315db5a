module sbst_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        start,
    input  logic [41:0] dividend,
    input  logic [40:0] divisor,
    output logic [17:0] quotient
);

    // Computes floor(dividend * 2^14 / divisor), or 2^18 - 1 when dividend >= 16 * divisor.
    // One restoring step per cycle over 19 quotient bits; a set top bit means saturation.
    localparam int STEPS = 19;

    logic [41:0] remainder;
    logic [18:0] feed;
    logic [40:0] divisor_held;
    logic [18:0] bits;
    logic        active;
    logic [4:0]  count;

    logic [42:0] trial;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits;

    assign trial = {remainder, feed[18]};
    assign difference = {1'b0, trial} - {3'd0, divisor_held};
    assign fits = ~difference[43];

    always_ff @(posedge clk) begin
        if (enable) begin
            if (start) begin
                remainder <= {5'd0, dividend[41:5]};
                feed <= {dividend[4:0], 14'd0};
                divisor_held <= divisor;
                bits <= 19'd0;
            end else if (active) begin
                remainder <= fits ? difference[41:0] : trial[41:0];
                feed <= {feed[17:0], 1'b0};
                bits <= {bits[17:0], fits};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            if (!rst_n) begin
                active <= 1'b0;
                count <= 5'd0;
            end else begin
                if (start) begin
                    active <= 1'b1;
                    count <= 5'd0;
                end else if (active) begin
                    count <= count + 5'd1;
                    if (count == 5'(STEPS - 1)) begin
                        active <= 1'b0;
                    end
                end
            end
        end
    end

    assign quotient = bits[18] ? 18'h3FFFF : bits[17:0];

endmodule
