`timescale 1ns / 1ps

module sorong_bst_scan_hold_tb;

  localparam int BLOCK_LENGTH = 64;
  localparam int SLOT_CYCLES = 128;
  localparam int HOP = 32;
  localparam int EXTRA_BLOCKS = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int SOURCE_PAUSE_MARGIN = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MESSAGE_LIMIT = 20;
  localparam real PCLK_PERIOD_NS = 10.0;

  // Pair n reaches the assembly write port at bin position 0 about 76 cycles after its first
  // lower sample is read, and its first kept sample reaches m_axis 386 cycles after that read
  // (latency table of the specification), so the first output beat of block 0 places the write
  // of every later pair. scan_en covers the whole write of the target pair and falls before the
  // read of its one nonzero bin (read position 28). In simulation, with the rise and the fall
  // moved one at a time, the design passes and a bank written through scan_en fails for a rise
  // from 108 cycles before to 60 cycles after the write start and a fall from 128 to 154 cycles
  // after it. The values below sit inside both ranges.
  localparam int WRITE_START = 76 - 386;
  localparam int HOLD_FROM = WRITE_START - 20;
  localparam int HOLD_UNTIL = WRITE_START + SLOT_CYCLES + 8;

  // upper band constant from sample 32 * target on, so the target pair holds a single nonzero bin;
  // banks alternate per pair, so the two runs (pairs 6 and 7) cover one bank each
  localparam logic signed [11:0] LEVEL_I = 12'sd1000;
  localparam logic signed [11:0] LEVEL_Q = -12'sd600;

  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tdest = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  sorong_bst dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(12'h000),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  int target = 6;
  int sample_total = 0;
  int block_total = 0;
  real core_period_ns = 0.889;

  longint core_cycle = 0;
  longint first_output_cycle = -1;
  longint hold_start = -1;
  longint hold_end = -1;
  int sent_lower = 0;
  int sent_upper = 0;
  bit beat_band = 1'b0;
  bit hold_seen = 1'b0;
  int beat_count = 0;
  int error_count = 0;
  int message_count = 0;
  bit run_finished = 1'b0;
  logic [31:0] received [];

  task automatic report_error(input string message);
    error_count++;
    if (message_count < MESSAGE_LIMIT)
      $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, core_cycle, message);
    message_count++;
  endtask

  function automatic logic [31:0] upper_sample(input int index);
    if (index < HOP * target)
      return 32'h0;
    return {4'h0, 12'(LEVEL_Q), 4'h0, 12'(LEVEL_I)};
  endfunction

  // clocks
  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.889;
    period_ps = int'(core_period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin : apb_clock
    #3.217;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // resets
  initial begin : resets
    if (!$value$plusargs("pair=%d", target))
      target = 6;
    block_total = target + EXTRA_BLOCKS;
    sample_total = HOP * block_total + BLOCK_LENGTH;
    received = new[block_total * BLOCK_LENGTH];
    $display("scan hold: target pair %0d, %0d samples per band, %0d blocks", target, sample_total, block_total);
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    presetn = 1'b1;
    core_rst_n = 1'b1;
  end

  always @(posedge clk_core)
    core_cycle++;

  // source: both bands alternate, one beat per cycle while ready; paused around the hold so
  // that no overlap buffer write is lost
  always @(negedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (beat_band)
        sent_upper++;
      else
        sent_lower++;
      beat_band = !beat_band;
    end
    if (core_rst_n && sent_upper < sample_total &&
        !(hold_start >= 0 && core_cycle >= hold_start - SOURCE_PAUSE_MARGIN && core_cycle < hold_end + SOURCE_PAUSE_MARGIN)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdest <= beat_band;
      s_axis_tdata <= beat_band ? upper_sample(sent_upper) : 32'h0;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // scan_en over the target pair's write
  always @(negedge clk_core) begin
    if (hold_start >= 0 && core_cycle >= hold_start && core_cycle < hold_end) begin
      scan_en <= 1'b1;
      hold_seen = 1'b1;
    end else begin
      scan_en <= 1'b0;
    end
  end

  // sink
  always @(posedge clk_core) begin
    if (core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (first_output_cycle < 0) begin
        first_output_cycle = core_cycle;
        hold_start = first_output_cycle + longint'(SLOT_CYCLES * target + HOLD_FROM);
        hold_end = first_output_cycle + longint'(SLOT_CYCLES * target + HOLD_UNTIL);
        if (hold_start <= core_cycle + 2)
          report_error($sformatf("target pair %0d is too early for its hold", target));
      end
      if (beat_count < block_total * BLOCK_LENGTH) begin
        received[beat_count] = m_axis_tdata;
        if (m_axis_tlast !== (beat_count % BLOCK_LENGTH == BLOCK_LENGTH - 1))
          report_error($sformatf("beat %0d: tlast %b", beat_count, m_axis_tlast));
      end else begin
        report_error($sformatf("extra beat %0d: %08x", beat_count, m_axis_tdata));
      end
      beat_count++;
      if (beat_count == block_total * BLOCK_LENGTH)
        check_blocks();
    end
  end

  function automatic bit block_zero(input int block);
    for (int i = 0; i < BLOCK_LENGTH; i++)
      if (received[block * BLOCK_LENGTH + i] !== 32'h0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit blocks_equal(input int first, input int second);
    for (int i = 0; i < BLOCK_LENGTH; i++)
      if (received[first * BLOCK_LENGTH + i] !== received[second * BLOCK_LENGTH + i])
        return 1'b0;
    return 1'b1;
  endfunction

  // The input is zero up to the target pair, so the bank that the target pair would have
  // written still holds a zero spectrum, and its block must come out zero. Blocks from three
  // pairs after the hold carry the constant again and must all be the same nonzero block.
  task automatic check_blocks();
    int nonzero;
    if (!hold_seen)
      report_error("scan_en was never raised");
    for (int block = 0; block < target - 1; block++)
      if (!block_zero(block))
        report_error($sformatf("block %0d before the constant is not zero", block));
    nonzero = 0;
    for (int i = 0; i < BLOCK_LENGTH; i++)
      if (received[target * BLOCK_LENGTH + i] !== 32'h0) begin
        if (nonzero < 4)
          report_error($sformatf("block %0d sample %0d: %08x, expected 0 from the held bank", target, i,
                                 received[target * BLOCK_LENGTH + i]));
        nonzero++;
      end
    if (nonzero > 0)
      report_error($sformatf("block %0d: %0d of %0d samples nonzero, so the bank was written while scan_en was high",
                             target, nonzero, BLOCK_LENGTH));
    if (block_zero(target + 3))
      report_error($sformatf("block %0d after the hold is zero", target + 3));
    for (int block = target + 4; block < block_total; block++)
      if (!blocks_equal(block, target + 3))
        report_error($sformatf("block %0d differs from block %0d", block, target + 3));
    $display("scan hold: target pair %0d, scan_en high in cycles %0d to %0d, block %0d has %0d nonzero samples, %0d errors",
             target, hold_start, hold_end - 1, target, nonzero, error_count);
    finish_run();
  endtask

  task automatic finish_run();
    if (!run_finished) begin
      run_finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // watchdog
  always @(posedge clk_core) begin
    if (core_cycle > WATCHDOG_CYCLES) begin
      report_error($sformatf("watchdog: %0d of %0d beats after %0d cycles", beat_count, block_total * BLOCK_LENGTH,
                             WATCHDOG_CYCLES));
      finish_run();
    end
  end

endmodule
