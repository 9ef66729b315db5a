`timescale 1ps/1ps
module handshake_tb;
    logic clk = 0;
    logic pclk = 0;
    always #444 clk = ~clk;
    always #5000 pclk = ~pclk;

    logic core_raw_rst_n = 0;
    logic pclk_raw_rst_n = 0;
    logic [0:0] rst_n, pclk_rst_n;
    sbst_reset_sync #(.COPIES(1)) u_core_reset (.clk(clk), .raw_rst_n(core_raw_rst_n), .early_rst_n(), .rst_n(rst_n));
    sbst_reset_sync #(.COPIES(1)) u_pclk_reset (.clk(pclk), .raw_rst_n(pclk_raw_rst_n), .early_rst_n(), .rst_n(pclk_rst_n));

    // each bundle is one counter value repeated, so a torn transfer shows
    logic [16:0] config_counter = 1;
    logic [16:0] status_counter = 1;
    logic [84:0] config_fields, config_bundle;
    logic [264:0] status_fields, status_bundle;
    logic config_update, status_update;
    assign config_fields = {config_counter[0], 16'd0, {4{config_counter}}};
    assign status_fields = {{15{config_counter}}, status_counter[9:0]};

    always @(posedge pclk) config_counter <= config_counter + 1;
    always @(posedge clk) status_counter <= status_counter + 1;

    sbst_config_sync #(.WIDTH(85), .HOLD_CYCLES(16)) u_config_sync (.pclk(pclk), .pclk_rst_n(pclk_rst_n[0]),
        .config_fields(config_fields), .clk(clk), .rst_n(rst_n[0]), .config_bundle(config_bundle), .config_update(config_update));
    sbst_status_sync #(.WIDTH(265), .HOLD_CYCLES(64)) u_status_sync (.clk(clk), .rst_n(rst_n[0]),
        .status_fields({status_counter[0], {15{status_counter}}, 9'd0}), .pclk(pclk), .pclk_rst_n(pclk_rst_n[0]),
        .status_bundle(status_bundle), .status_update(status_update));

    int errors = 0;
    int config_updates = 0;
    int status_updates = 0;
    logic [16:0] last_config = 0;
    logic [16:0] last_status = 0;

    function automatic logic consistent_config(input logic [84:0] b);
        return b[67:51] == b[16:0] && b[50:34] == b[16:0] && b[33:17] == b[16:0] && b[84] == b[0];
    endfunction
    function automatic logic consistent_status(input logic [264:0] b);
        logic ok = 1;
        for (int k = 1; k < 15; k++) if (b[9 + 17*k +: 17] != b[9 +: 17]) ok = 0;
        if (b[264] != b[9]) ok = 0;
        return ok;
    endfunction

    always @(posedge clk) begin
        if (config_update) begin
            config_updates++;
            if (!consistent_config(config_bundle)) begin
                $display("ERROR %0t torn configuration bundle %h", $time, config_bundle);
                errors++;
            end
            if (config_bundle[16:0] <= last_config || config_bundle[16:0] > config_counter) begin
                $display("ERROR %0t configuration value %0d out of order (last %0d, now %0d)", $time, config_bundle[16:0], last_config, config_counter);
                errors++;
            end
            last_config = config_bundle[16:0];
        end
    end

    logic pclk_rst_seen = 0;
    always @(posedge pclk) begin
        pclk_rst_seen <= !pclk_rst_n[0];
        if (!pclk_rst_n[0]) begin
            if (pclk_rst_seen && status_bundle !== '0) begin
                $display("ERROR %0t status shadow not zero in reset", $time);
                errors++;
            end
            last_status = 0;
        end
        if (status_update) begin
            status_updates++;
            if (!consistent_status(status_bundle)) begin
                $display("ERROR %0t torn status bundle", $time);
                errors++;
            end
            if (status_bundle[25:9] <= last_status || status_bundle[25:9] > status_counter) begin
                $display("ERROR %0t status value %0d out of order (last %0d)", $time, status_bundle[25:9], last_status);
                errors++;
            end
            last_status = status_bundle[25:9];
        end
    end

    // a bundle must be settled for a receiver period before it is taken
    realtime config_changed_at = 0;
    realtime status_changed_at = 0;
    always @(u_config_sync.send_bundle) config_changed_at = $realtime;
    always @(u_status_sync.send_bundle) status_changed_at = $realtime;
    always @(posedge clk) begin
        if (rst_n[0] && u_config_sync.take && $realtime - config_changed_at < 1700) begin
            $display("ERROR %0t configuration bundle taken %0t ps after it changed", $time, $realtime - config_changed_at);
            errors++;
        end
    end
    always @(posedge pclk) begin
        if (pclk_rst_n[0] && u_status_sync.take && $realtime - status_changed_at < 10000) begin
            $display("ERROR %0t status bundle taken %0t ps after it changed", $time, $realtime - status_changed_at);
            errors++;
        end
    end

    // liveness: a transfer each way within a bounded time after every reset
    task automatic expect_traffic(input string what);
        int c0 = config_updates;
        int s0 = status_updates;
        repeat (200) @(posedge pclk);
        if (config_updates < c0 + 2 || status_updates < s0 + 2) begin
            $display("ERROR no traffic after %s: config %0d status %0d", what, config_updates - c0, status_updates - s0);
            errors++;
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        repeat (5) @(posedge pclk);
        core_raw_rst_n = 1;
        pclk_raw_rst_n = 1;
        expect_traffic("start");
        for (int k = 0; k < 200; k++) begin
            int which;
            which = $urandom_range(2);
            #($urandom_range(40000));
            if (which == 0) begin
                core_raw_rst_n = 0;
                #($urandom_range(1, 40) * 889);
                core_raw_rst_n = 1;
            end else if (which == 1) begin
                pclk_raw_rst_n = 0;
                #($urandom_range(1, 6) * 10000 + $urandom_range(9999));
                pclk_raw_rst_n = 1;
            end else begin
                core_raw_rst_n = 0;
                pclk_raw_rst_n = 0;
                #($urandom_range(1, 6) * 10000);
                core_raw_rst_n = 1;
                #($urandom_range(20000));
                pclk_raw_rst_n = 1;
            end
            if (k % 20 == 0) expect_traffic("reset");
        end
        expect_traffic("end");
        $display("configuration transfers %0d, status transfers %0d", config_updates, status_updates);
        if (errors == 0) $display("PASS handshake");
        else $display("FAIL handshake: %0d errors", errors);
        $finish;
    end
endmodule
