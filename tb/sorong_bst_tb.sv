`timescale 1ns / 1ps

module sorong_bst_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_OFFSET_LOWER = 12'h008;
  localparam logic [11:0] ADDR_OFFSET_UPPER = 12'h00C;
  localparam logic [11:0] ADDR_ACCUM_LENGTH = 12'h010;
  localparam logic [11:0] ADDR_POWER_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_CROSS_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_FIT_COUNT = 12'h024;
  localparam logic [11:0] ADDR_LATENCY = 12'h028;
  localparam logic [11:0] ADDR_PAIR_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_BUBBLE_COUNT = 12'h030;
  localparam logic [11:0] ADDR_ACTIVE_CONFIG = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h5342_5354;
  localparam int STATUS_RECORD_PENDING = 2;
  localparam int STATUS_LATENCY_VALID = 3;

  localparam int LATENCY_LIMIT = 448;
  localparam real BLOCK_CYCLES_LIMIT = 128.0;
  localparam int BLOCK_LENGTH = 64;
  localparam int SLOT_CYCLES = 128;
  localparam int WINDOW_LENGTH = 64;
  localparam int SOURCE_LEAD_LIMIT = 31;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 2;
  localparam int RESET_SETTLE_CYCLES = 5;
  localparam int FIRST_TRANSFER_PCLK = 3 + 16;
  localparam int STALL_LIMIT_CYCLES = 50000;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_START_NS = 3.217;
  localparam real CORE_START_NS = 0.541;

  localparam int SAMPLE_DEPTH = 16384;
  localparam int OUTPUT_DEPTH = 16384;
  localparam int EVENT_DEPTH = 256;
  localparam int STATUS_DEPTH = 256;
  localparam int META_DEPTH = 16;
  localparam int TLAST_DEPTH = 1024;
  localparam int MESSAGE_LIMIT = 20;

  typedef enum int {SINK_ALWAYS, SINK_HALF, SINK_RANDOM} sink_mode_t;
  typedef enum int {RESET_NONE, RESET_CORE, RESET_APB} reset_mode_t;

  // ports
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tdest = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [23:0] lower_samples [0:SAMPLE_DEPTH-1];
  logic [23:0] upper_samples [0:SAMPLE_DEPTH-1];
  logic [95:0] event_list [0:EVENT_DEPTH-1];
  logic [31:0] expected_samples [0:OUTPUT_DEPTH-1];
  logic [47:0] status_list [0:STATUS_DEPTH-1];
  logic [31:0] meta [0:META_DEPTH-1];

  string test_name = "";
  string case_folder = "";
  real core_period_ns = 0.889;
  real core_high_ns = 0.444;
  real core_low_ns = 0.445;
  int seed = 0;

  int lower_total = 0;
  int upper_total = 0;
  int output_total = 0;
  int record_a_lower = 0;
  int record_a_upper = 0;
  int record_a_outputs = 0;
  int event_total = 0;
  int status_total = 0;

  // run choreography
  int burst_min = 1;
  int burst_max = 1;
  int gap_percent = 0;
  int gap_max = 0;
  int pause_percent = 0;
  int pause_max = 0;
  sink_mode_t sink_mode = SINK_ALWAYS;
  int sink_ready_percent = 100;
  int sink_slow_percent = 100;
  int sink_phase_cycles = 0;
  reset_mode_t reset_mode = RESET_NONE;
  bit measure_throughput = 1'b0;
  bit print_figures = 1'b0;

  // bookkeeping
  bit setup_done = 1'b0;
  bit run_finished = 1'b0;
  bit checks_armed = 1'b0;
  int error_count = 0;
  int message_count = 0;
  longint core_cycle = 0;
  realtime last_core_edge = 0.0;
  realtime last_pclk_edge = 0.0;
  int stall_cycles = 0;
  int player_step = 0;

  // source state
  int limit_lower = 0;
  int limit_upper = 0;
  int sent_lower = 0;
  int sent_upper = 0;
  int base_lower = 0;
  int base_upper = 0;
  bit beat_pending = 1'b0;
  bit beat_band = 1'b0;
  logic [31:0] beat_data = '0;
  int gap_left = 0;
  int burst_left = 0;
  bit burst_band = 1'b0;
  bit last_burst_band = 1'b1;
  bit source_blocked = 1'b0;
  logic [31:0] source_random = 32'h1;
  logic [31:0] sink_random = 32'h1;

  // sink state
  int sink_index = 0;
  int sink_base = 0;
  int sink_limit = 0;
  int sink_beats = 0;
  int mismatch_count = 0;
  int extra_count = 0;
  bit hold_pending = 1'b0;
  logic [32:0] hold_beat = '0;
  int core_low_cycles = 0;
  bit core_reset_taken = 1'b0;
  longint tready_low_cycles = 0;
  int cycles_since_core_reset = 0;
  longint tlast_cycle [0:TLAST_DEPTH-1];
  int tlast_count = 0;
  longint release_cycle = 0;
  longint first_valid_cycle = -1;
  longint first_output_cycle = -1;
  realtime presetn_rise_ns = -1.0;
  realtime first_ready_ns = -1.0;

  // reset choreography
  bit core_reset_request = 1'b0;
  bit core_reset_started = 1'b0;
  bit core_reset_released = 1'b0;
  int core_reset_count = 0;

  // register shadow
  logic [31:0] shadow_control = 32'h1;
  logic [31:0] shadow_offset_lower = 32'h0;
  logic [31:0] shadow_offset_upper = 32'h0;
  logic [31:0] shadow_accum_length = 32'd16;
  logic [31:0] shadow_power_threshold = 32'h0;
  logic [31:0] shadow_cross_threshold = 32'h0;
  int latency_seen = -1;

  // interface cases
  localparam int KIND_WRITE = 0;
  localparam int KIND_STREAM_WRITE = 1;
  localparam int KIND_STREAM_NEXT = 2;
  localparam int KIND_CHECKPOINT = 3;
  localparam int KIND_RECORD_TWICE = 4;
  localparam int KIND_RECORD_WRITE = 5;
  localparam int KIND_RECORD_APB_RESET_EARLY = 6;
  localparam int KIND_RECORD_APB_RESET_LATE = 7;
  localparam int KIND_RECORD_CORE_RESET = 8;
  localparam int KIND_REJECTED_WRITE = 9;
  localparam int KIND_LEAD_RECORD = 10;
  localparam int KIND_LEAD_CORE_RESET = 11;
  localparam int CHOICE_DEPTH = 32768;
  localparam int CHOICE_LIMIT = 128;
  localparam int SLOT_LIMIT = 4;
  localparam int TAP_LAG_PAIRS = 17;
  localparam int THRESHOLD_MARGIN_PAIRS = 5;

  bit interface_run = 1'b0;
  bit source_hold = 1'b0;
  logic [31:0] choices [0:CHOICE_DEPTH-1];
  int block_words = 0;
  int choice_total = 0;
  int choice_blocks = 0;
  int choice_slots = 0;
  int choice_entries = 0;
  int choice_stride = 0;
  bit choice_alive [CHOICE_LIMIT];
  bit choice_status [CHOICE_LIMIT];
  int choice_diverged [CHOICE_LIMIT];
  logic [31:0] choice_wanted [CHOICE_LIMIT];
  bit choices_exhausted = 1'b0;
  int slot_count = 0;
  int slot_before [SLOT_LIMIT];
  int slot_low [SLOT_LIMIT];
  int slot_high [SLOT_LIMIT];
  bit slot_done [SLOT_LIMIT];
  logic [11:0] slot_address [SLOT_LIMIT];
  logic [31:0] slot_value [SLOT_LIMIT];
  int checkpoint_count = 0;
  int compare_limit = OUTPUT_DEPTH;
  int unchecked_beats = 0;

  // swap_stall holds
  // The sink takes this many beats of a block and then holds. The output register keeps one more
  // and the FIFO the other 35, which leaves less free space than advance needs, so the datapath
  // stops just after the last sample of the block has entered.
  localparam int HOLD_BEATS = 28;
  localparam int HOLD_SETTLE_PCLK = 40;
  localparam int HOLD_LEAD_PAIRS = 2;
  localparam int HOLD_PIPELINE_SLOTS = 4;
  localparam int HOLD_RUSH_BLOCKS = 8;
  localparam int HOLD_LIMIT = 8;
  bit hold_run = 1'b0;
  int hold_blocks [HOLD_LIMIT];
  int hold_total = 0;
  int hold_next = 0;
  bit hold_active = 1'b0;
  bit hold_release = 1'b0;
  bit hold_frozen = 1'b0;
  longint hold_ready_cycles = 0;

  // fit_pause cancel after a core reset
  localparam int CANCEL_LEAD_PAIRS = 2;
  bit cancel_run = 1'b0;

  // lead_beyond stops
  // Two status reads can differ in age by about 200 ns, under two slots, and each end of the
  // interval can cut one slot short.
  localparam int LEAD_WATCH_PCLK = 1000;
  localparam int LEAD_BUBBLE_MARGIN = 3;
  int source_lead = SOURCE_LEAD_LIMIT;
  longint last_beat_cycle = -1;
  longint ready_high_cycle = -1;
  bit lead_watch = 1'b0;
  longint lead_ready_cycles = 0;
  longint lead_valid_cycles = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int pick(input logic [31:0] value, input int low, input int high);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic int sink_percent();
    if (sink_phase_cycles > 0 && (core_cycle / sink_phase_cycles) % 2 == 1)
      return sink_slow_percent;
    return sink_ready_percent;
  endfunction

  // the source runs without gaps ahead of a hold, so no bubble falls between the held block and
  // the swap pair
  function automatic bit hold_near();
    return hold_next < hold_total && sink_index >= (hold_blocks[hold_next] - HOLD_RUSH_BLOCKS) * BLOCK_LENGTH;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns (cycle %0d)", $realtime, core_cycle);
  endfunction

  task automatic report_error(input string message);
    error_count++;
    if (message_count < MESSAGE_LIMIT)
      $display("ERROR %s: %s", now(), message);
    else if (message_count == MESSAGE_LIMIT)
      $display("ERROR further messages suppressed");
    message_count++;
  endtask

  task automatic finish_run();
    if (!run_finished) begin
      run_finished = 1'b1;
      $display("%s: %0d beats taken, stream at %0d of %0d, lower %0d of %0d and upper %0d of %0d sent, %0d errors",
               test_name, sink_beats, sink_index, output_total, sent_lower, lower_total, sent_upper, upper_total,
               error_count);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // run selection and case files
  task automatic choose_run();
    case (test_name)
      "workload": begin
        measure_throughput = 1'b1;
        print_figures = 1'b1;
      end
      "sink_half": begin
        sink_mode = SINK_HALF;
        measure_throughput = 1'b1;
      end
      "backpressure": begin
        gap_percent = 30;
        gap_max = 8;
        sink_mode = SINK_RANDOM;
        // every other phase the sink is slower than the output, so the FIFO fills and advance
        // falls in mid-block. A steady sink at 60 % never fills it.
        sink_ready_percent = 90;
        sink_slow_percent = 30;
        sink_phase_cycles = 512;
      end
      "gaps": begin
        burst_max = 8;
        pause_percent = 50;
        pause_max = 300;
      end
      "offset31": begin
        burst_min = 31;
        burst_max = 31;
      end
      "core_reset": begin
        gap_percent = 12;
        gap_max = 6;
        sink_mode = SINK_RANDOM;
        sink_ready_percent = 75;
        reset_mode = RESET_CORE;
      end
      "apb_reset": begin
        sink_mode = SINK_HALF;
        reset_mode = RESET_APB;
      end
      "fit_swap": begin
        burst_max = 4;
        gap_percent = 12;
        gap_max = 6;
      end
      "clipped": begin
        sink_mode = SINK_RANDOM;
        sink_ready_percent = 75;
      end
      "record": begin
        burst_max = 2;
        gap_percent = 12;
        gap_max = 6;
      end
      "offset_change": begin
        sink_mode = SINK_HALF;
      end
      "cross_zero": begin
        burst_max = 4;
        gap_percent = 12;
        gap_max = 6;
        sink_mode = SINK_RANDOM;
        sink_ready_percent = 75;
      end
      "offset_stream", "length_change", "offset_pair", "threshold_edge", "record_twice", "record_offset",
      "restart_fit", "record_apb_reset", "record_core_reset", "offset_range", "lead_beyond": begin
        interface_run = 1'b1;
      end
      "fit_pause": begin
        interface_run = 1'b1;
        cancel_run = 1'b1;
      end
      "swap_stall": begin
        interface_run = 1'b1;
        hold_run = 1'b1;
        gap_percent = 30;
        gap_max = 8;
        sink_mode = SINK_RANDOM;
        sink_ready_percent = 90;
        sink_slow_percent = 30;
        sink_phase_cycles = 512;
      end
      default: begin
        report_error($sformatf("unknown run '%s'", test_name));
      end
    endcase
  endtask

  task automatic load_case();
    string names [6];
    names = '{"lower.hex", "upper.hex", "events.hex", "expected.hex", "status.hex", "meta.hex"};
    case_folder = {"tests/cases/", test_name, "/"};
    foreach (names[i]) begin
      if (!file_exists({case_folder, names[i]})) begin
        report_error({"missing case file ", case_folder, names[i]});
        return;
      end
    end

    foreach (meta[i])
      meta[i] = '0;
    foreach (event_list[i])
      event_list[i] = '1;
    foreach (status_list[i])
      status_list[i] = '1;
    $readmemh({case_folder, "meta.hex"}, meta);
    $readmemh({case_folder, "lower.hex"}, lower_samples);
    $readmemh({case_folder, "upper.hex"}, upper_samples);
    $readmemh({case_folder, "events.hex"}, event_list);
    $readmemh({case_folder, "expected.hex"}, expected_samples);
    $readmemh({case_folder, "status.hex"}, status_list);

    lower_total = int'(meta[0]);
    upper_total = int'(meta[1]);
    output_total = int'(meta[2]);
    record_a_lower = int'(meta[3]);
    record_a_upper = int'(meta[4]);
    record_a_outputs = int'(meta[5]);
    seed = seed ^ int'(meta[6]);
    while (event_total < EVENT_DEPTH && event_list[event_total] != '1)
      event_total++;
    while (status_total < STATUS_DEPTH && status_list[status_total] != '1)
      status_total++;

    if (lower_total <= 0 || lower_total > SAMPLE_DEPTH || upper_total <= 0 || upper_total > SAMPLE_DEPTH)
      report_error($sformatf("sample counts %0d and %0d out of range", lower_total, upper_total));
    if (output_total <= 0 || output_total > OUTPUT_DEPTH || output_total % BLOCK_LENGTH != 0)
      report_error($sformatf("output count %0d out of range", output_total));
    if (reset_mode == RESET_CORE &&
        (record_a_lower <= 0 || record_a_lower >= lower_total || record_a_upper <= 0 ||
         record_a_upper >= upper_total || record_a_outputs <= 0 || record_a_outputs >= output_total ||
         record_a_outputs % BLOCK_LENGTH != 0))
      report_error("record A counts missing or out of range in meta.hex");
    for (int k = 0; k < event_total; k++) begin
      if (int'(event_list[k][79:64]) > lower_total || int'(event_list[k][63:48]) > upper_total)
        report_error($sformatf("event %0d stop point beyond the samples", k));
      if (k > 0 && (event_list[k][79:64] < event_list[k-1][79:64] || event_list[k][63:48] < event_list[k-1][63:48]))
        report_error($sformatf("event %0d stop point before the previous one", k));
      if (reset_mode == RESET_CORE && (event_list[k][79:64] != 0 || event_list[k][63:48] != 0))
        report_error($sformatf("event %0d: the core reset run takes events only before record A", k));
    end
    $display("%s: %0d lower, %0d upper samples, %0d outputs, %0d events, %0d status registers",
             test_name, lower_total, upper_total, output_total, event_total, status_total);
  endtask

  // clocks
  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.889;
    period_ps = int'(core_period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    #(CORE_START_NS);
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin : apb_clock
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // absolute watchdog
  initial begin : watchdog
    real limit_ns;
    wait (setup_done);
    limit_ns = 200000.0 + 250.0 * (lower_total + upper_total) + 20.0 * output_total;
    #(limit_ns);
    report_error($sformatf("watchdog: run exceeded %0.0f ns (sink at beat %0d, lower %0d, upper %0d sent, step %0d)",
                           limit_ns, sink_index, sent_lower, sent_upper, player_step));
    finish_run();
  end

  // outputs are registered, so they move only on a clk_core edge
  always @(posedge clk_core)
    last_core_edge = $realtime;

  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or m_axis_tdata) begin
    if (checks_armed && $realtime != last_core_edge)
      report_error("s_axis_tready or m_axis output changed between clk_core edges");
  end

  // core domain monitor
  always @(posedge clk_core) begin
    core_cycle++;

    if (!core_rst_n) begin
      core_low_cycles++;
      cycles_since_core_reset = 0;
    end else begin
      core_low_cycles = 0;
      cycles_since_core_reset++;
    end
    if (core_low_cycles > RESET_SETTLE_CYCLES) begin
      core_reset_taken = 1'b1;
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid not low in core reset");
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready not low in core reset");
    end

    if (core_rst_n && s_axis_tready !== 1'b1)
      tready_low_cycles++;
    if (core_reset_taken && core_rst_n && s_axis_tready === 1'b1 && first_ready_ns < 0)
      first_ready_ns = $realtime;
    if (s_axis_tready === 1'b1)
      ready_high_cycle = core_cycle;
    if (lead_watch) begin
      if (s_axis_tready !== 1'b0)
        lead_ready_cycles++;
      if (m_axis_tvalid !== 1'b0)
        lead_valid_cycles++;
    end

    // source handshake
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (!beat_pending)
        report_error("source bookkeeping lost a beat");
      beat_pending = 1'b0;
      last_beat_cycle = core_cycle;
      if (beat_band)
        sent_upper++;
      else
        sent_lower++;
      stall_cycles = 0;
      if (first_valid_cycle < 0 && sent_lower - base_lower >= WINDOW_LENGTH - int'(shadow_offset_lower) &&
          sent_upper - base_upper >= WINDOW_LENGTH - int'(shadow_offset_upper))
        first_valid_cycle = core_cycle;
      if (burst_left == 0 && pause_percent > 0) begin
        source_random = next_random(source_random);
        gap_left = (pick(source_random, 1, 100) <= pause_percent) ? pick(next_random(source_random), 0, pause_max) : 0;
      end else if (gap_percent > 0 && !hold_near()) begin
        source_random = next_random(source_random);
        gap_left = (pick(source_random, 1, 100) <= gap_percent) ? pick(next_random(source_random), 1, gap_max) : 0;
      end
    end

    // sink hold rule
    if (hold_pending && cycles_since_core_reset > RESET_SETTLE_CYCLES + 4) begin
      if (m_axis_tvalid !== 1'b1)
        report_error("m_axis_tvalid dropped before the beat was taken");
      else if ({m_axis_tlast, m_axis_tdata} !== hold_beat)
        report_error($sformatf("m_axis beat changed while held: %09x became %09x", hold_beat,
                               {m_axis_tlast, m_axis_tdata}));
    end
    hold_pending = core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    hold_beat = {m_axis_tlast, m_axis_tdata};

    // sink compare
    // The domain enters reset two to three cycles after the pin, so until the first reset has
    // taken effect the outputs hold whatever the flip-flops powered up with.
    if (core_reset_taken && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      stall_cycles = 0;
      sink_beats++;
      if (first_output_cycle < 0)
        first_output_cycle = core_cycle;
      if (sink_index >= sink_limit) begin
        extra_count++;
        report_error($sformatf("extra beat after index %0d: got %08x tlast %b", sink_limit - 1, m_axis_tdata,
                               m_axis_tlast));
      end else begin
        logic expected_last;
        expected_last = ((sink_index - sink_base) % BLOCK_LENGTH) == BLOCK_LENGTH - 1;
        if (interface_run && sink_index >= compare_limit) begin
          unchecked_beats++;
          if (m_axis_tlast !== expected_last)
            report_error($sformatf("beat %0d (block %0d sample %0d): tlast %b, expected %b", sink_index,
                                   (sink_index - sink_base) / BLOCK_LENGTH, (sink_index - sink_base) % BLOCK_LENGTH,
                                   m_axis_tlast, expected_last));
        end else if (interface_run) begin
          compare_outcomes(expected_last);
        end else if (m_axis_tdata !== expected_samples[sink_index] || m_axis_tlast !== expected_last) begin
          mismatch_count++;
          report_error($sformatf("beat %0d (block %0d sample %0d): expected %08x tlast %b, got %08x tlast %b",
                                 sink_index, (sink_index - sink_base) / BLOCK_LENGTH,
                                 (sink_index - sink_base) % BLOCK_LENGTH, expected_samples[sink_index],
                                 expected_last, m_axis_tdata, m_axis_tlast));
        end
        sink_index++;
      end
      if (m_axis_tlast === 1'b1 && tlast_count < TLAST_DEPTH) begin
        tlast_cycle[tlast_count] = core_cycle;
        tlast_count++;
      end
    end

    if (hold_frozen && s_axis_tready === 1'b1)
      hold_ready_cycles++;

    stall_cycles++;
    if (setup_done && !run_finished && stall_cycles > STALL_LIMIT_CYCLES) begin
      report_error($sformatf("no stream progress for %0d cycles (sink at beat %0d, lower %0d/%0d, upper %0d/%0d sent, limits %0d/%0d, step %0d)",
                             STALL_LIMIT_CYCLES, sink_index, sent_lower, lower_total, sent_upper, upper_total,
                             limit_lower, limit_upper, player_step));
      finish_run();
    end
  end

  // source band choice
  function automatic bit band_open(input bit band);
    int own;
    int other;
    if (band) begin
      own = sent_upper - base_upper;
      other = sent_lower - base_lower;
      return sent_upper < limit_upper && own + 1 - other <= source_lead;
    end
    own = sent_lower - base_lower;
    other = sent_upper - base_upper;
    return sent_lower < limit_lower && own + 1 - other <= source_lead;
  endfunction

  task automatic choose_beat();
    bit found;
    bit band;
    bit preferred;
    int relative_lower;
    int relative_upper;
    logic [23:0] sample;
    found = 1'b0;
    band = 1'b0;
    if (burst_left > 0 && band_open(burst_band)) begin
      found = 1'b1;
      band = burst_band;
    end else begin
      relative_lower = sent_lower - base_lower;
      relative_upper = sent_upper - base_upper;
      if (relative_lower != relative_upper)
        preferred = relative_upper < relative_lower;
      else
        preferred = !last_burst_band;
      if (band_open(preferred)) begin
        found = 1'b1;
        band = preferred;
      end else if (band_open(!preferred)) begin
        found = 1'b1;
        band = !preferred;
      end
      if (found) begin
        source_random = next_random(source_random);
        burst_band = band;
        last_burst_band = band;
        burst_left = pick(source_random, burst_min, burst_max);
      end
    end

    source_blocked = !found && (sent_lower < limit_lower || sent_upper < limit_upper);
    if (found) begin
      burst_left--;
      sample = band ? upper_samples[sent_upper] : lower_samples[sent_lower];
      source_random = next_random(source_random);
      beat_pending = 1'b1;
      beat_band = band;
      // bits 15:12 and 31:28 carry noise because the core ignores them
      beat_data = {source_random[3:0], sample[23:12], source_random[7:4], sample[11:0]};
    end
  endtask

  // core domain drivers
  always @(negedge clk_core) begin
    if (setup_done) begin
      if (core_reset_request && !core_reset_started) begin
        core_rst_n <= 1'b0;
        core_reset_started = 1'b1;
        core_reset_count = 0;
        beat_pending = 1'b0;
        $display("%s: core_rst_n low at %s, sink at beat %0d, lower %0d, upper %0d sent", test_name, now(),
                 sink_index, sent_lower, sent_upper);
      end else if (core_reset_started && !core_reset_released) begin
        core_reset_count++;
        if (core_reset_count == CORE_RESET_CYCLES) begin
          core_rst_n <= 1'b1;
          core_reset_released = 1'b1;
          release_cycle = core_cycle;
          $display("%s: core_rst_n high at %s, lower beat %0d offered", test_name, now(), record_a_lower);
          sent_lower = record_a_lower;
          sent_upper = record_a_upper;
          base_lower = record_a_lower;
          base_upper = record_a_upper;
          limit_lower = lower_total;
          limit_upper = upper_total;
          burst_left = 0;
          gap_left = 0;
          last_burst_band = 1'b1;
          sink_index = record_a_outputs;
          sink_base = record_a_outputs;
          sink_limit = output_total;
          hold_pending = 1'b0;
        end
      end

      // a hold takes every beat of the block before, so the FIFO is empty when the held block
      // starts to enter it
      if (hold_active) begin
        m_axis_tready <= 1'b0;
        if (hold_release) begin
          hold_active = 1'b0;
          hold_release = 1'b0;
          hold_next++;
        end
      end else if (hold_next < hold_total && sink_index >= (hold_blocks[hold_next] - 1) * BLOCK_LENGTH) begin
        hold_active = sink_index >= hold_blocks[hold_next] * BLOCK_LENGTH + HOLD_BEATS;
        m_axis_tready <= !hold_active;
      end else begin
        case (sink_mode)
          SINK_ALWAYS: m_axis_tready <= 1'b1;
          SINK_HALF: m_axis_tready <= !m_axis_tready;
          default: begin
            sink_random = next_random(sink_random);
            m_axis_tready <= pick(sink_random, 1, 100) <= sink_percent();
          end
        endcase
      end

      // AXI4-Stream: no valid beat while the reset is low, the power-up reset included
      if ((core_reset_started && !core_reset_released) || !core_rst_n || source_hold) begin
        s_axis_tvalid <= 1'b0;
      end else begin
        if (!beat_pending) begin
          if (gap_left > 0)
            gap_left--;
          else
            choose_beat();
        end
        if (beat_pending) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= beat_data;
          s_axis_tdest <= beat_band;
        end else begin
          source_random = next_random(source_random);
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= source_random;
          s_axis_tdest <= source_random[31];
        end
      end
    end
  end

  // apb master
  always @(posedge pclk)
    last_pclk_edge = $realtime;

  // inputs change away from the sampling edge: Verilator lets the design see a value that the
  // bench assigns in the same time step as the edge, even with a nonblocking assignment
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    if (!($realtime > last_pclk_edge + 0.5 && $realtime < last_pclk_edge + PCLK_PERIOD_NS - 0.5))
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    waited = 1;
    while (apb_pready !== 1'b1 && waited < 16) begin
      @(posedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1)
      report_error($sformatf("apb_pready stayed low for %0d cycles at address %03x", waited, address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== expect_error)
      report_error($sformatf("write %08x to %03x: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  function automatic bit is_mapped(input logic [11:0] address);
    return address <= ADDR_CROSS_THRESHOLD || (address >= ADDR_STATUS && address <= ADDR_ACTIVE_CONFIG) ||
           (address >= 12'h040 && address <= 12'h04C);
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0 && is_mapped(address))
      report_error($sformatf("read of %03x: pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: register %03x reads %08x, expected %08x (mask %08x)", what, address, data,
                             expected, mask));
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // register model
  function automatic bit write_is_error(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDR_CONTROL, ADDR_OFFSET_LOWER, ADDR_OFFSET_UPPER, ADDR_POWER_THRESHOLD, ADDR_CROSS_THRESHOLD:
        return 1'b0;
      ADDR_ACCUM_LENGTH:
        return data < 16 || data > 256;
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    if (write_is_error(address, data))
      return;
    case (address)
      ADDR_CONTROL: shadow_control = data & 32'h1;
      ADDR_OFFSET_LOWER: shadow_offset_lower = data & 32'h1F;
      ADDR_OFFSET_UPPER: shadow_offset_upper = data & 32'h1F;
      ADDR_ACCUM_LENGTH: shadow_accum_length = data & 32'h1FF;
      ADDR_POWER_THRESHOLD: shadow_power_threshold = data;
      ADDR_CROSS_THRESHOLD: shadow_cross_threshold = data;
      default: ;
    endcase
  endtask

  task automatic shadow_defaults();
    shadow_control = 32'h1;
    shadow_offset_lower = 32'h0;
    shadow_offset_upper = 32'h0;
    shadow_accum_length = 32'd16;
    shadow_power_threshold = 32'h0;
    shadow_cross_threshold = 32'h0;
  endtask

  // a read that follows a write returns the register as written, unlisted bits 0
  task automatic expect_written(input logic [11:0] address, input string what);
    case (address)
      ADDR_CONTROL: apb_expect(ADDR_CONTROL, 32'hFFFF_FFFF, shadow_control, what);
      ADDR_OFFSET_LOWER: apb_expect(ADDR_OFFSET_LOWER, 32'hFFFF_FFFF, shadow_offset_lower, what);
      ADDR_OFFSET_UPPER: apb_expect(ADDR_OFFSET_UPPER, 32'hFFFF_FFFF, shadow_offset_upper, what);
      ADDR_ACCUM_LENGTH: apb_expect(ADDR_ACCUM_LENGTH, 32'hFFFF_FFFF, shadow_accum_length, what);
      ADDR_POWER_THRESHOLD: apb_expect(ADDR_POWER_THRESHOLD, 32'hFFFF_FFFF, shadow_power_threshold, what);
      ADDR_CROSS_THRESHOLD: apb_expect(ADDR_CROSS_THRESHOLD, 32'hFFFF_FFFF, shadow_cross_threshold, what);
      default: ;
    endcase
  endtask

  function automatic logic [31:0] shadow_active_config();
    return {3'b000, shadow_control[0], 3'b000, shadow_accum_length[8:0], 3'b000, shadow_offset_upper[4:0],
            3'b000, shadow_offset_lower[4:0]};
  endfunction

  task automatic check_configuration(input string what);
    apb_expect(ADDR_CONTROL, 32'h3, shadow_control, what);
    apb_expect(ADDR_OFFSET_LOWER, 32'h1F, shadow_offset_lower, what);
    apb_expect(ADDR_OFFSET_UPPER, 32'h1F, shadow_offset_upper, what);
    apb_expect(ADDR_ACCUM_LENGTH, 32'h1FF, shadow_accum_length, what);
    apb_expect(ADDR_POWER_THRESHOLD, 32'hFFFF_FFFF, shadow_power_threshold, what);
    apb_expect(ADDR_CROSS_THRESHOLD, 32'hFFFF_FFFF, shadow_cross_threshold, what);
  endtask

  // waits for the core to apply the shadow configuration; a status of zeros is never live
  task automatic wait_active_config(input string what, input int limit_cycles);
    logic [31:0] data;
    int waited;
    waited = 0;
    forever begin
      apb_read(ADDR_ACTIVE_CONFIG, data);
      if ((data & 32'h11FF_1F1F) == shadow_active_config())
        break;
      waited += 2;
      if (waited > limit_cycles) begin
        report_error($sformatf("%s: ACTIVE_CONFIG reads %08x, expected %08x after %0d pclk cycles", what, data,
                               shadow_active_config(), waited));
        break;
      end
    end
  endtask

  // After both resets the core applies only what the register file sends after its hold, so
  // until then ACTIVE_CONFIG reads 0, never a configuration that was not written.
  task automatic wait_first_config(input int limit_cycles);
    logic [31:0] data;
    int waited;
    waited = 0;
    forever begin
      apb_read(ADDR_ACTIVE_CONFIG, data);
      if (data == shadow_active_config())
        break;
      if (data != 32'h0) begin
        report_error($sformatf("after reset: ACTIVE_CONFIG reads %08x, expected 0 or %08x", data,
                               shadow_active_config()));
        break;
      end
      waited += 2;
      if (waited > limit_cycles) begin
        report_error($sformatf("after reset: ACTIVE_CONFIG still 0 after %0d pclk cycles", waited));
        break;
      end
    end
  endtask

  // The pclk domain works from the fourth edge after presetn rises, three periods later at the
  // earliest, and holds its first transfer for 16 cycles more. The core accepts no beat before
  // it has applied a transfer.
  task automatic first_ready_check();
    realtime earliest;
    earliest = presetn_rise_ns + FIRST_TRANSFER_PCLK * PCLK_PERIOD_NS;
    while (first_ready_ns < 0)
      @(posedge pclk);
    $display("%s: s_axis_tready first high %0.1f ns after presetn rose", test_name, first_ready_ns - presetn_rise_ns);
    if (first_ready_ns < earliest)
      report_error($sformatf("s_axis_tready high %0.1f ns after presetn rose, before any configuration could arrive",
                             first_ready_ns - presetn_rise_ns));
  endtask

  // Reset values, then every threshold bit set and cleared. No accumulation period can end
  // this early, so no fit uses the patterns.
  task automatic register_patterns();
    logic [11:0] addresses [2];
    check_configuration("reset values");
    addresses = '{ADDR_POWER_THRESHOLD, ADDR_CROSS_THRESHOLD};
    foreach (addresses[i]) begin
      apb_write(addresses[i], 32'hFFFF_FFFF, 1'b0);
      apb_expect(addresses[i], 32'hFFFF_FFFF, 32'hFFFF_FFFF, "all ones written");
      apb_write(addresses[i], 32'h0, 1'b0);
      apb_expect(addresses[i], 32'hFFFF_FFFF, 32'h0, "zero written");
    end
  endtask

  task automatic read_latency(input string what, input bit required);
    logic [31:0] status;
    logic [31:0] latency;
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_LATENCY, latency);
    if (status[STATUS_LATENCY_VALID] !== 1'b1) begin
      if (required)
        report_error($sformatf("%s: STATUS %08x has LATENCY_VALID low", what, status));
      return;
    end
    if (latency[15:0] == 0 || latency[15:0] > LATENCY_LIMIT)
      report_error($sformatf("%s: LATENCY %0d outside 1 to %0d", what, latency[15:0], LATENCY_LIMIT));
    if (latency_seen < 0) begin
      latency_seen = int'(latency[15:0]);
      $display("%s: LATENCY %0d cycles at %s", test_name, latency_seen, now());
    end else if (int'(latency[15:0]) != latency_seen) begin
      report_error($sformatf("%s: LATENCY %0d, earlier %0d", what, latency[15:0], latency_seen));
    end
  endtask

  task automatic poll_latency(input string what, input int limit_cycles);
    int waited;
    logic [31:0] status;
    waited = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_LATENCY_VALID] === 1'b1)
        break;
      waited += 2;
      if (waited > limit_cycles) begin
        report_error($sformatf("%s: LATENCY_VALID still low after %0d pclk cycles", what, waited));
        return;
      end
    end
    read_latency(what, 1'b1);
  endtask

  task automatic wait_source_idle(input int index);
    while (beat_pending || sent_lower < limit_lower || sent_upper < limit_upper) begin
      if (source_blocked) begin
        report_error($sformatf("event %0d: stop point %0d/%0d breaks the source rule at %0d/%0d", index,
                               limit_lower, limit_upper, sent_lower, sent_upper));
        finish_run();
      end
      @(posedge pclk);
    end
  endtask

  // event player
  task automatic play_event(input int index);
    logic [95:0] item;
    int pairs;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    int waited;
    bit pending_seen;
    longint refused_before;
    item = event_list[index];
    pairs = int'(item[95:80]);
    address = item[43:32];
    data = item[31:0];
    limit_lower = int'(item[79:64]);
    limit_upper = int'(item[63:48]);
    wait_source_idle(index);

    waited = 0;
    forever begin
      apb_read(ADDR_PAIR_COUNT, value);
      if (value[15:0] == pairs[15:0])
        break;
      if (value > pairs) begin
        report_error($sformatf("event %0d: PAIR_COUNT %0d passed the expected %0d", index, value, pairs));
        break;
      end
      waited += 2;
      if (waited > 4000) begin
        report_error($sformatf("event %0d: PAIR_COUNT %0d, expected %0d", index, value, pairs));
        break;
      end
    end

    refused_before = tready_low_cycles;
    apb_write(address, data, write_is_error(address, data));
    shadow_write(address, data);
    expect_written(address, $sformatf("event %0d", index));
    if (address == ADDR_CONTROL && data[1]) begin
      base_lower = limit_lower;
      base_upper = limit_upper;
      burst_left = 0;
      last_burst_band = 1'b1;
      // the pending flag may come and go between two status transfers, so a silent flag is
      // trusted only after the request has had time to cross and the record to restart
      waited = 0;
      pending_seen = 1'b0;
      forever begin
        apb_read(ADDR_STATUS, value);
        if (value[STATUS_RECORD_PENDING])
          pending_seen = 1'b1;
        else if (pending_seen || waited >= 200)
          break;
        waited += 2;
        if (waited > 4000) begin
          report_error($sformatf("event %0d: RECORD_PENDING still high after %0d pclk cycles", index, waited));
          break;
        end
      end
      $display("%s: record start took %0d pclk cycles, RECORD_PENDING %0s", test_name, waited,
               pending_seen ? "seen" : "not seen");
      if (tready_low_cycles == refused_before)
        report_error($sformatf("event %0d: s_axis_tready stayed high through the record start", index));
    end
    if (address == ADDR_POWER_THRESHOLD || address == ADDR_CROSS_THRESHOLD)
      wait_pclk(200);
    else
      wait_active_config($sformatf("event %0d", index), 4000);
    player_step++;
  endtask

  task automatic core_reset_sequence();
    int trigger;
    logic [31:0] pairs_before;
    logic [31:0] value;
    int waited;
    trigger = record_a_outputs / 2 + 21;
    while (sink_index < trigger)
      @(posedge pclk);
    poll_latency("before core reset", 4000);
    apb_read(ADDR_PAIR_COUNT, pairs_before);
    core_reset_request = 1'b1;
    wait (core_reset_released);
    apb_write(ADDR_POWER_THRESHOLD, shadow_power_threshold, 1'b0);
    $display("%s: APB write after core reset done at %s", test_name, now());
    apb_expect(ADDR_POWER_THRESHOLD, 32'hFFFF_FFFF, shadow_power_threshold, "after core reset");
    check_configuration("after core reset");

    waited = 0;
    forever begin
      apb_read(ADDR_PAIR_COUNT, value);
      if (value < pairs_before)
        break;
      waited += 2;
      if (waited > 1000) begin
        report_error($sformatf("PAIR_COUNT %0d did not restart after core reset (%0d before)", value, pairs_before));
        break;
      end
    end
    wait_active_config("after core reset", 4000);
    player_step++;
  endtask

  task automatic apb_reset_sequence();
    int trigger;
    logic [31:0] pairs_before;
    logic [31:0] kept_threshold;
    logic [31:0] value;
    trigger = output_total / 3 + 17;
    while (sink_index < trigger)
      @(posedge pclk);
    poll_latency("before apb reset", 4000);
    apb_read(ADDR_PAIR_COUNT, pairs_before);

    @(negedge pclk);
    presetn = 1'b0;
    $display("%s: presetn low at %s, sink at beat %0d", test_name, now(), sink_index);
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    kept_threshold = shadow_power_threshold;
    shadow_defaults();
    shadow_write(ADDR_POWER_THRESHOLD, kept_threshold);
    apb_write(ADDR_POWER_THRESHOLD, kept_threshold, 1'b0);
    apb_expect(ADDR_POWER_THRESHOLD, 32'hFFFF_FFFF, kept_threshold, "first write after apb reset");
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "after apb reset");
    check_configuration("defaults after apb reset");

    // register map rules
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_UNMAPPED, 32'hA5A5_A5A5, 1'b1);
    apb_write(ADDR_ACCUM_LENGTH, 32'd15, 1'b1);
    apb_write(ADDR_ACCUM_LENGTH, 32'd257, 1'b1);
    apb_write(ADDR_STATUS, 32'hF, 1'b1);
    apb_write(ADDR_LATENCY, 32'h0, 1'b1);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "after a write to ID");
    apb_expect(ADDR_UNMAPPED, 32'hFFFF_FFFF, 32'h0, "unmapped read");
    apb_expect(12'h03C, 32'hFFFF_FFFF, 32'h0, "unmapped read");
    apb_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped read");
    check_configuration("after rejected writes");

    poll_latency("after apb reset", 4000);
    apb_read(ADDR_PAIR_COUNT, value);
    if (value < pairs_before)
      report_error($sformatf("PAIR_COUNT %0d after apb reset, %0d before", value, pairs_before));
    wait_active_config("after apb reset", 4000);
    player_step++;
  endtask

  task automatic final_checks();
    logic [31:0] value;
    real cycles_per_block;
    int first_block;
    logic [31:0] pairs;
    logic [31:0] bubbles;
    longint elapsed_slots;
    if (sent_lower != lower_total || sent_upper != upper_total)
      report_error($sformatf("source sent %0d lower and %0d upper of %0d and %0d", sent_lower, sent_upper,
                             lower_total, upper_total));
    if (sink_index != output_total)
      report_error($sformatf("lost beats: %0d of %0d received", sink_index, output_total));

    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "end of run");
    check_configuration("end of run");
    wait_active_config("end of run", 100);
    read_latency("end of run", 1'b1);
    for (int k = 0; k < status_total; k++) begin
      apb_read(status_list[k][43:32], value);
      if (value !== status_list[k][31:0])
        report_error($sformatf("status register %03x reads %08x, expected %08x", status_list[k][43:32], value,
                               status_list[k][31:0]));
    end

    // every slot holds a valid or a bubble pair, and only output backpressure stops the slots
    apb_read(ADDR_PAIR_COUNT, pairs);
    apb_read(ADDR_BUBBLE_COUNT, bubbles);
    elapsed_slots = (core_cycle - release_cycle) / SLOT_CYCLES;
    $display("%s: %0d valid and %0d bubble pairs in %0d slot times since core reset", test_name, pairs, bubbles,
             elapsed_slots);
    if (longint'(pairs) + longint'(bubbles) > elapsed_slots + 2)
      report_error($sformatf("%0d valid and %0d bubble pairs in %0d slot times", pairs, bubbles, elapsed_slots));
    if (sink_mode == SINK_ALWAYS && longint'(pairs) + longint'(bubbles) + 12 < elapsed_slots)
      report_error($sformatf("%0d valid and %0d bubble pairs in %0d slot times with the sink always ready", pairs,
                             bubbles, elapsed_slots));

    // first output against the first complete window, with the sink always ready
    if (sink_mode == SINK_ALWAYS && latency_seen > 0 && first_valid_cycle >= 0) begin
      longint distance;
      distance = first_output_cycle - first_valid_cycle;
      $display("%s: first window complete at cycle %0d, first output at cycle %0d", test_name, first_valid_cycle,
               first_output_cycle);
      if (distance < latency_seen - 8 || distance > latency_seen + SLOT_CYCLES + 12)
        report_error($sformatf("first output %0d cycles after the first complete window, LATENCY %0d", distance,
                               latency_seen));
    end

    if (measure_throughput) begin
      first_block = 2;
      if (tlast_count < first_block + 2) begin
        report_error($sformatf("only %0d blocks seen, too few to measure throughput", tlast_count));
      end else begin
        cycles_per_block = real'(tlast_cycle[tlast_count - 1] - tlast_cycle[first_block]) /
                           real'(tlast_count - 1 - first_block);
        if (print_figures)
          $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
        else
          $display("%s: %0.2f cycles per block", test_name, cycles_per_block);
        if (cycles_per_block > BLOCK_CYCLES_LIMIT)
          report_error($sformatf("%0.2f cycles per block, limit %0.0f", cycles_per_block, BLOCK_CYCLES_LIMIT));
      end
    end
    if (print_figures && latency_seen >= 0)
      $display("FIGURE latency_cycles %0d", latency_seen);
  endtask

  // outcome table
  task automatic load_choices();
    string path;
    path = {case_folder, "choices.hex"};
    if (!file_exists(path)) begin
      report_error({"missing case file ", path});
      return;
    end
    foreach (choices[i])
      choices[i] = '0;
    $readmemh(path, choices);
    block_words = output_total;
    choice_total = int'(choices[0]);
    choice_blocks = int'(choices[1]);
    choice_slots = int'(choices[2]);
    choice_entries = int'(choices[3]);
    choice_stride = 2 * choice_slots + choice_blocks + 2 * choice_entries;
    if (choice_total < 1 || choice_total > CHOICE_LIMIT || choice_slots > SLOT_LIMIT || choice_blocks < 1 ||
        choice_blocks * BLOCK_LENGTH > OUTPUT_DEPTH || 4 + choice_total * choice_stride > CHOICE_DEPTH) begin
      report_error($sformatf("outcome table of %0d outcomes, %0d blocks, %0d boundaries out of range",
                             choice_total, choice_blocks, choice_slots));
      return;
    end
    for (int a = 0; a < choice_total; a++) begin
      for (int k = 0; k < choice_blocks; k++) begin
        if ((choice_word(a, 2 * choice_slots + k) + 1) * BLOCK_LENGTH > block_words)
          report_error($sformatf("outcome %0d names block %0d beyond the %0d expected words", a,
                                 choice_word(a, 2 * choice_slots + k), block_words));
      end
      choice_alive[a] = 1'b1;
      choice_status[a] = 1'b1;
      choice_diverged[a] = -1;
    end
    output_total = choice_blocks * BLOCK_LENGTH;
    $display("%s: %0d allowed outcomes of %0d outputs, %0d observed boundaries", test_name, choice_total,
             output_total, choice_slots);
  endtask

  function automatic int choice_word(input int choice, input int offset);
    return int'(choices[4 + choice * choice_stride + offset]);
  endfunction

  function automatic logic [31:0] entry_key(input int choice, input int entry);
    return choices[4 + choice * choice_stride + 2 * choice_slots + choice_blocks + 2 * entry];
  endfunction

  function automatic logic [31:0] entry_value(input int choice, input int entry);
    return choices[4 + choice * choice_stride + 2 * choice_slots + choice_blocks + 2 * entry + 1];
  endfunction

  // every outcome still alive is compared, and the beat fails only when none is left
  task automatic compare_outcomes(input logic expected_last);
    int alive;
    int block;
    int latest;
    logic [31:0] wanted;
    alive = 0;
    latest = -1;
    block = sink_index / BLOCK_LENGTH;
    for (int a = 0; a < choice_total; a++) begin
      if (!choice_alive[a])
        continue;
      wanted = expected_samples[choice_word(a, 2 * choice_slots + block) * BLOCK_LENGTH +
                                sink_index % BLOCK_LENGTH];
      if (m_axis_tdata !== wanted) begin
        choice_alive[a] = 1'b0;
        choice_diverged[a] = sink_index;
        choice_wanted[a] = wanted;
        latest = a;
      end else begin
        alive++;
      end
    end
    if (m_axis_tlast !== expected_last) begin
      mismatch_count++;
      report_error($sformatf("beat %0d (block %0d sample %0d): tlast %b, expected %b", sink_index,
                             (sink_index - sink_base) / BLOCK_LENGTH, (sink_index - sink_base) % BLOCK_LENGTH,
                             m_axis_tlast, expected_last));
    end
    if (alive == 0 && !choices_exhausted) begin
      choices_exhausted = 1'b1;
      mismatch_count++;
      report_error($sformatf("beat %0d (block %0d sample %0d): got %08x, and no outcome gives it (%0d expects %08x)",
                             sink_index, (sink_index - sink_base) / BLOCK_LENGTH,
                             (sink_index - sink_base) % BLOCK_LENGTH, m_axis_tdata, latest, choice_wanted[latest]));
    end
  endtask

  // Reads the registers of one checkpoint (0 for the end of the run) and drops the outcomes that
  // disagree. Once none is left, every register is still compared with all of them, so each miss shows.
  task automatic check_readings(input int tag, input string what);
    logic [31:0] key;
    logic [31:0] value;
    int agreeing;
    int first;
    bit any_left;
    for (int j = 0; j < choice_entries; j++) begin
      key = entry_key(0, j);
      if (int'(key[31:16]) != tag)
        continue;
      apb_read(key[11:0], value);
      any_left = 1'b0;
      for (int a = 0; a < choice_total; a++)
        any_left |= choice_status[a];
      agreeing = 0;
      first = -1;
      for (int a = 0; a < choice_total; a++) begin
        if (any_left && !choice_status[a])
          continue;
        if (first < 0)
          first = a;
        if (entry_value(a, j) === value)
          agreeing++;
        else
          choice_status[a] = 1'b0;
      end
      if (agreeing == 0)
        report_error($sformatf("%s: register %03x reads %08x, expected %08x (outcome %0d)", what, key[11:0],
                               value, entry_value(first, j), first));
    end
  endtask

  function automatic bit slot_allows(input int choice);
    for (int s = 0; s < choice_slots; s++) begin
      if (choice_word(choice, 2 * s + 1) < slot_low[s] || choice_word(choice, 2 * s) > slot_high[s])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic outcome_checks();
    int matched;
    int shown;
    bit covered;
    check_readings(0, "end of run");

    // a boundary seen outside the generated outcomes cannot be judged, so it fails
    for (int s = 0; s < choice_slots; s++) begin
      if (!slot_done[s]) begin
        report_error($sformatf("boundary %0d was never observed", s));
        continue;
      end
      $display("%s: boundary %0d (%03x <= %0d) lies in pairs %0d to %0d", test_name, s, slot_address[s],
               slot_value[s], slot_low[s], slot_high[s]);
      for (int p = slot_low[s]; p <= slot_high[s]; p++) begin
        covered = 1'b0;
        for (int a = 0; a < choice_total; a++)
          covered |= choice_word(a, 2 * s) <= p && p <= choice_word(a, 2 * s + 1);
        if (!covered) begin
          report_error($sformatf("boundary %0d at pair %0d lies outside the generated outcomes", s, p));
          break;
        end
      end
    end

    matched = -1;
    for (int a = 0; a < choice_total && matched < 0; a++) begin
      if (slot_allows(a) && choice_alive[a] && choice_status[a])
        matched = a;
    end
    if (matched >= 0) begin
      $display("%s: output and status match outcome %0d of %0d", test_name, matched, choice_total);
    end else begin
      report_error("no outcome that the observed boundaries allow matches the output and the status");
      shown = 0;
      for (int a = 0; a < choice_total && shown < 4; a++) begin
        if (!slot_allows(a))
          continue;
        shown++;
        $display("%s: outcome %0d: %s, %s", test_name, a, choice_alive[a] ? "output matches" :
                 $sformatf("output differs from beat %0d", choice_diverged[a]),
                 choice_status[a] ? "status matches" : "status differs");
      end
    end
  endtask

  // interface case events
  task automatic set_stop(input int index);
    limit_lower = int'(event_list[index][79:64]);
    limit_upper = int'(event_list[index][63:48]);
  endtask

  task automatic wait_pair_count(input int index, input int pairs);
    logic [31:0] value;
    int waited;
    waited = 0;
    forever begin
      apb_read(ADDR_PAIR_COUNT, value);
      if (value == pairs)
        break;
      waited += 2;
      if (value > pairs || waited > 4000) begin
        report_error($sformatf("event %0d: PAIR_COUNT %0d, expected %0d", index, value, pairs));
        break;
      end
    end
  endtask

  task automatic expect_pending(input bit expected, input string what);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (status[STATUS_RECORD_PENDING] !== expected)
      report_error($sformatf("%s: RECORD_PENDING reads %b, expected %b", what, status[STATUS_RECORD_PENDING],
                             expected));
  endtask

  task automatic wait_pending_clear(input int index, input int limit_cycles);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_RECORD_PENDING])
        break;
      waited += 2;
      if (waited > limit_cycles) begin
        report_error($sformatf("event %0d: RECORD_PENDING still high after %0d pclk cycles", index, waited));
        break;
      end
    end
  endtask

  task automatic record_bookkeeping();
    base_lower = limit_lower;
    base_upper = limit_upper;
    burst_left = 0;
    last_burst_band = 1'b1;
  endtask

  function automatic logic [31:0] record_control();
    return (shadow_control & 32'h1) | 32'h2;
  endfunction

  task automatic pulse_presetn();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    shadow_defaults();
  endtask

  // With the source idle and no full buffer, only the core taking a record start lowers
  // s_axis_tready while the sink is always ready.
  task automatic wait_tready(input int index, input logic level);
    int waited;
    waited = 0;
    while (s_axis_tready !== level) begin
      @(posedge clk_core);
      waited++;
      if (waited > 5000) begin
        report_error($sformatf("event %0d: s_axis_tready did not go to %b", index, level));
        break;
      end
    end
  endtask

  function automatic bit config_shows(input logic [11:0] address, input logic [31:0] value,
                                      input logic [31:0] active);
    case (address)
      ADDR_CONTROL: return active[28] == value[0];
      ADDR_OFFSET_LOWER: return active[4:0] == value[4:0];
      ADDR_OFFSET_UPPER: return active[12:8] == value[4:0];
      ADDR_ACCUM_LENGTH: return active[24:16] == value[8:0];
      default: return 1'b0;
    endcase
  endfunction

  // A value shown in ACTIVE_CONFIG was applied before the pair count read after it, and a pair
  // counted before the write used the old value. A threshold is not shown, so its window runs
  // from 17 pairs before the count read before the write (a fit samples its thresholds up to
  // pair e + 17) to a margin after the count read after it that covers the status age, one
  // transfer and one slot.
  task automatic confirm_slots(input int index);
    logic [31:0] active;
    logic [31:0] count;
    logic [31:0] written;
    bit open;
    int waited;
    apb_read(ADDR_PAIR_COUNT, written);
    waited = 0;
    forever begin
      open = 1'b0;
      apb_read(ADDR_ACTIVE_CONFIG, active);
      apb_read(ADDR_PAIR_COUNT, count);
      for (int s = 0; s < slot_count; s++) begin
        if (slot_done[s])
          continue;
        if (slot_address[s] == ADDR_POWER_THRESHOLD || slot_address[s] == ADDR_CROSS_THRESHOLD) begin
          slot_low[s] = slot_before[s] - TAP_LAG_PAIRS;
          slot_high[s] = int'(written) + THRESHOLD_MARGIN_PAIRS;
          slot_done[s] = 1'b1;
        end else if (config_shows(slot_address[s], slot_value[s], active)) begin
          slot_low[s] = slot_before[s];
          slot_high[s] = int'(count);
          slot_done[s] = 1'b1;
        end else begin
          open = 1'b1;
        end
      end
      if (!open)
        break;
      waited += 6;
      if (waited > 4000) begin
        report_error($sformatf("event %0d: ACTIVE_CONFIG %08x never showed the value written", index,
                               active));
        break;
      end
    end
  endtask

  task automatic stream_write(input int index, input int kind);
    logic [95:0] item;
    logic [31:0] value;
    int waited;
    int slot;
    item = event_list[index];
    set_stop(index);
    if (slot_count >= SLOT_LIMIT) begin
      report_error($sformatf("event %0d: more than %0d observed boundaries", index, SLOT_LIMIT));
      return;
    end
    slot = slot_count;
    if (kind == KIND_STREAM_WRITE) begin
      waited = 0;
      forever begin
        apb_read(ADDR_PAIR_COUNT, value);
        if (value >= item[95:80])
          break;
        waited += 2;
        if (waited > 8000) begin
          report_error($sformatf("event %0d: PAIR_COUNT %0d never reached %0d", index, value, item[95:80]));
          break;
        end
      end
      slot_before[slot] = int'(value);
    end else begin
      slot_before[slot] = slot > 0 ? slot_before[slot - 1] : 0;
    end
    slot_address[slot] = item[43:32];
    slot_value[slot] = item[31:0];
    slot_done[slot] = 1'b0;
    slot_count++;
    apb_write(item[43:32], item[31:0], 1'b0);
    shadow_write(item[43:32], item[31:0]);
    $display("%s: %03x <= %0d written in mid-stream after PAIR_COUNT read %0d", test_name, item[43:32],
             item[31:0], slot_before[slot]);
    if (index + 1 >= event_total || int'(event_list[index + 1][47:44]) != KIND_STREAM_NEXT)
      confirm_slots(index);
  endtask

  task automatic checkpoint(input int index);
    logic [95:0] item;
    item = event_list[index];
    set_stop(index);
    wait_source_idle(index);
    wait_pair_count(index, int'(item[95:80]));
    wait_pclk(int'(item[31:0]));
    checkpoint_count++;
    check_readings(checkpoint_count, $sformatf("checkpoint %0d at pair %0d", checkpoint_count, item[95:80]));
  endtask

  task automatic record_twice(input int index);
    logic [31:0] value;
    longint refused_before;
    set_stop(index);
    wait_source_idle(index);
    refused_before = tready_low_cycles;
    apb_write(ADDR_CONTROL, record_control(), 1'b0);
    expect_pending(1'b1, "after the first RECORD_START");
    apb_write(ADDR_CONTROL, record_control(), 1'b0);
    expect_pending(1'b1, "after the second RECORD_START");
    record_bookkeeping();
    wait_pending_clear(index, 4000);
    apb_read(ADDR_PAIR_COUNT, value);
    if (value != event_list[index][95:80])
      report_error($sformatf("event %0d: PAIR_COUNT %0d after the record start, expected %0d", index, value,
                             event_list[index][95:80]));
    if (tready_low_cycles == refused_before)
      report_error($sformatf("event %0d: s_axis_tready stayed high through the record start", index));
    wait_active_config($sformatf("event %0d", index), 4000);
  endtask

  task automatic record_write(input int index);
    logic [95:0] item;
    logic [31:0] value;
    int slot;
    item = event_list[index];
    set_stop(index);
    wait_source_idle(index);
    apb_write(ADDR_CONTROL, record_control(), 1'b0);
    apb_read(ADDR_PAIR_COUNT, value);
    slot = slot_count;
    slot_before[slot] = int'(value);
    slot_address[slot] = item[43:32];
    slot_value[slot] = item[31:0];
    slot_done[slot] = 1'b0;
    slot_count++;
    apb_write(item[43:32], item[31:0], 1'b0);
    shadow_write(item[43:32], item[31:0]);
    expect_pending(1'b1, "after RECORD_START and the offset");
    record_bookkeeping();
    wait_pending_clear(index, 4000);
    confirm_slots(index);
  endtask

  task automatic record_apb_reset_early(input int index);
    longint refused_before;
    set_stop(index);
    wait_source_idle(index);
    wait_pair_count(index, int'(event_list[index][95:80]));
    refused_before = tready_low_cycles;
    apb_write(ADDR_CONTROL, record_control(), 1'b0);
    pulse_presetn();
    expect_pending(1'b0, "first read after presetn");
    wait_pclk(100);
    expect_pending(1'b0, "1 us after presetn");
    if (tready_low_cycles != refused_before)
      report_error($sformatf("event %0d: s_axis_tready fell, so the core took the record start before presetn",
                             index));
    wait_active_config($sformatf("event %0d", index), 4000);
  endtask

  // presetn reaches the register file at the fourth or fifth pclk edge after the pin falls, and
  // s_axis_tready is sampled there to show that the record start was still running
  task automatic record_apb_reset_late(input int index);
    logic [31:0] status;
    logic running;
    set_stop(index);
    wait_source_idle(index);
    wait_tready(index, 1'b1);
    apb_write(ADDR_CONTROL, record_control(), 1'b0);
    wait_tready(index, 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    running = !s_axis_tready;
    @(negedge pclk);
    presetn = 1'b1;
    shadow_defaults();
    apb_read(ADDR_STATUS, status);
    if (status[STATUS_RECORD_PENDING] !== 1'b0)
      report_error("first read after presetn: RECORD_PENDING reads 1");
    if (running !== 1'b1)
      report_error($sformatf("event %0d: the record start had finished before presetn reached the register file",
                             index));
    record_bookkeeping();
    wait_active_config($sformatf("event %0d", index), 4000);
  endtask

  task automatic record_core_reset(input int index);
    set_stop(index);
    wait_source_idle(index);
    apb_write(ADDR_CONTROL, record_control(), 1'b0);
    expect_pending(1'b1, "after RECORD_START");
    sink_limit = record_a_outputs;
    source_hold = 1'b1;
    core_reset_request = 1'b1;
    wait (core_reset_released);
    wait_pending_clear(index, 4000);
    source_hold = 1'b0;
    wait_active_config($sformatf("event %0d", index), 4000);
  endtask

  task automatic rejected_write(input int index);
    logic [95:0] item;
    logic [31:0] active;
    logic [31:0] held;
    item = event_list[index];
    set_stop(index);
    wait_source_idle(index);
    wait_pair_count(index, int'(item[95:80]));
    held = item[43:32] == ADDR_OFFSET_LOWER ? shadow_offset_lower : shadow_offset_upper;
    apb_write(item[43:32], item[31:0], 1'b1);
    apb_expect(item[43:32], 32'hFFFF_FFFF, held, $sformatf("read-back after writing %08x", item[31:0]));
    wait_pclk(100);
    apb_read(ADDR_ACTIVE_CONFIG, active);
    if ((active & 32'h11FF_1F1F) != shadow_active_config())
      report_error($sformatf("ACTIVE_CONFIG %08x after writing %08x to %03x, expected %08x", active,
                             item[31:0], item[43:32], shadow_active_config()));
  endtask

  // The source runs one band ahead to a stop point at which that band holds 127 samples and the
  // other lacks one sample of the next window, then offers the other band's next beat. The
  // stream must stand still, with the blocks of the pairs started before it out, until the
  // record start or the core reset of the event.
  task automatic lead_stall(input int index, input int kind);
    logic [95:0] item;
    int lead;
    int pairs;
    int beats;
    string leading;
    logic [31:0] bubbles [2];
    longint read_cycle [2];
    longint slots;
    int waited;
    int errors_before;
    item = event_list[index];
    errors_before = error_count;
    pairs = int'(item[95:80]);
    beats = int'(item[31:0]);
    set_stop(index);
    lead = (limit_lower - base_lower) - (limit_upper - base_upper);
    leading = lead > 0 ? "lower" : "upper";
    source_lead = lead > 0 ? lead : -lead;
    wait_source_idle(index);
    source_lead = SOURCE_LEAD_LIMIT;
    wait_pair_count(index, pairs);
    waited = 0;
    while (sink_index < beats && waited < 4000) begin
      @(posedge pclk);
      waited++;
    end

    // the beat that fills the leading band is followed by one more cycle of tready
    if (ready_high_cycle != last_beat_cycle + 1)
      report_error($sformatf("event %0d: s_axis_tready last high at cycle %0d, the last beat at cycle %0d", index,
                             ready_high_cycle, last_beat_cycle));

    if (lead > 0)
      limit_upper++;
    else
      limit_lower++;
    wait (beat_pending);
    lead_ready_cycles = 0;
    lead_valid_cycles = 0;
    lead_watch = 1'b1;
    apb_read(ADDR_BUBBLE_COUNT, bubbles[0]);
    read_cycle[0] = core_cycle;
    wait_pclk(LEAD_WATCH_PCLK);
    apb_read(ADDR_BUBBLE_COUNT, bubbles[1]);
    read_cycle[1] = core_cycle;
    lead_watch = 1'b0;

    if (lead_ready_cycles != 0 || !beat_pending)
      report_error($sformatf("event %0d: s_axis_tready high in %0d cycles after the stop", index, lead_ready_cycles));
    if (lead_valid_cycles != 0)
      report_error($sformatf("event %0d: m_axis_tvalid high in %0d cycles after the stop", index, lead_valid_cycles));
    if (sink_index != beats)
      report_error($sformatf("event %0d: %0d output beats at the stop, expected %0d", index, sink_index, beats));
    slots = (read_cycle[1] - read_cycle[0]) / SLOT_CYCLES;
    if (longint'(bubbles[1] - bubbles[0]) < slots - LEAD_BUBBLE_MARGIN ||
        longint'(bubbles[1] - bubbles[0]) > slots + LEAD_BUBBLE_MARGIN)
      report_error($sformatf("event %0d: BUBBLE_COUNT rose by %0d in %0d slot times", index, bubbles[1] - bubbles[0],
                             slots));
    checkpoint_count++;
    check_readings(checkpoint_count, $sformatf("stop at pair %0d", pairs));
    read_latency($sformatf("stop at pair %0d", pairs), 1'b1);
    if (error_count == errors_before)
      $display("%s: %s band %0d samples ahead stopped the stream at PAIR_COUNT %0d after %0d beats out, s_axis_tready low from the second edge after the last beat, BUBBLE_COUNT up %0d in %0d slot times, then a %0s",
               test_name, leading, lead > 0 ? lead : -lead, pairs, beats, bubbles[1] - bubbles[0], slots,
               kind == KIND_LEAD_RECORD ? "record start" : "core reset");

    // the waiting beat becomes sample 0 of its band in the new record
    if (kind == KIND_LEAD_RECORD) begin
      set_stop(index);
      apb_write(ADDR_CONTROL, record_control(), 1'b0);
      record_bookkeeping();
      wait_pending_clear(index, 4000);
      wait_active_config($sformatf("event %0d", index), 4000);
    end else begin
      sink_limit = record_a_outputs;
      source_hold = 1'b1;
      core_reset_request = 1'b1;
      wait (core_reset_released);
      source_hold = 1'b0;
      wait_active_config($sformatf("event %0d", index), 4000);
    end
  endtask

  task automatic play_interface_event(input int index);
    int kind;
    kind = int'(event_list[index][47:44]);
    case (kind)
      KIND_WRITE: play_event(index);
      KIND_STREAM_WRITE, KIND_STREAM_NEXT: stream_write(index, kind);
      KIND_CHECKPOINT: checkpoint(index);
      KIND_RECORD_TWICE: record_twice(index);
      KIND_RECORD_WRITE: record_write(index);
      KIND_RECORD_APB_RESET_EARLY: record_apb_reset_early(index);
      KIND_RECORD_APB_RESET_LATE: record_apb_reset_late(index);
      KIND_RECORD_CORE_RESET: record_core_reset(index);
      KIND_REJECTED_WRITE: rejected_write(index);
      KIND_LEAD_RECORD, KIND_LEAD_CORE_RESET: lead_stall(index, kind);
      default: report_error($sformatf("event %0d: unknown kind %0d", index, kind));
    endcase
    if (kind != KIND_WRITE)
      player_step++;
  endtask

  // swap_stall: one hold on the block of pair e + 15 for each swap that falls inside the run.
  // A valid pair must still follow the held slot, since a datapath that went on past the block
  // shows only by that pair's count.
  task automatic plan_holds();
    int length;
    int pairs;
    length = int'(meta[7]);
    pairs = output_total / BLOCK_LENGTH;
    for (int last = length - 1;
         length > 0 && last + TAP_LAG_PAIRS - HOLD_LEAD_PAIRS + HOLD_PIPELINE_SLOTS < pairs && hold_total < HOLD_LIMIT;
         last += length) begin
      hold_blocks[hold_total] = last + TAP_LAG_PAIRS - HOLD_LEAD_PAIRS;
      hold_total++;
    end
    if (hold_total == 0)
      report_error($sformatf("case not exercised: no swap falls inside %0d pairs with K = %0d", pairs, length));
  endtask

  // Block n enters the FIFO in the fourth slot after pair n starts, and pair n + 2 reaches the
  // correction later in that slot. A frozen datapath shows as a pair count that stays at n + 4
  // while the slots would otherwise move on.
  task automatic hold_checks();
    logic [31:0] pairs [2];
    logic [31:0] bubbles [2];
    int block;
    longint ready_before;
    for (int h = 0; h < hold_total; h++) begin
      block = hold_blocks[h];
      while (!hold_active || hold_next != h)
        @(posedge pclk);
      wait_pclk(HOLD_SETTLE_PCLK);
      ready_before = hold_ready_cycles;
      hold_frozen = 1'b1;
      for (int k = 0; k < 2; k++) begin
        if (k > 0)
          wait_pclk(HOLD_SETTLE_PCLK);
        apb_read(ADDR_PAIR_COUNT, pairs[k]);
        apb_read(ADDR_BUBBLE_COUNT, bubbles[k]);
      end
      hold_frozen = 1'b0;
      hold_release = 1'b1;
      if (hold_ready_cycles != ready_before)
        report_error($sformatf("s_axis_tready high in %0d cycles while block %0d was held", hold_ready_cycles - ready_before,
                               block));
      if (pairs[0] != pairs[1] || bubbles[0] != bubbles[1])
        report_error($sformatf("case not exercised: PAIR_COUNT %0d then %0d, BUBBLE_COUNT %0d then %0d while block %0d was held, so the datapath did not stop",
                               pairs[0], pairs[1], bubbles[0], bubbles[1], block));
      else if (int'(pairs[0]) != block + HOLD_PIPELINE_SLOTS)
        report_error($sformatf("case not exercised: PAIR_COUNT %0d while block %0d was held, so pair %0d does not reach the correction in the held slot",
                               pairs[0], block, block + HOLD_LEAD_PAIRS));
      else
        $display("%s: block %0d held at beat %0d with PAIR_COUNT %0d and BUBBLE_COUNT %0d in both reads, so the datapath stood in the slot in which pair %0d reaches the correction",
                 test_name, block, HOLD_BEATS, pairs[0], bubbles[0], block + HOLD_LEAD_PAIRS);
    end
  endtask

  // fit_pause: after a core reset FIT_ENABLE falls two pairs before the first swap is due, and
  // the restart must cancel that swap, which TAPS_VALID shows. The pairs before the swap repeat
  // the first blocks of the case, and the block of the swap pair is not compared, because the
  // case holds it only with the fitted taps.
  task automatic cancel_check();
    int swap_pair;
    int cancel_pair;
    int case_beats;
    logic [31:0] status;
    logic [31:0] fits;
    swap_pair = int'(meta[7]) - 1 + TAP_LAG_PAIRS;
    cancel_pair = swap_pair - CANCEL_LEAD_PAIRS;
    if (meta[7] == 0 || (swap_pair + 1) * BLOCK_LENGTH > output_total) begin
      report_error($sformatf("case not exercised: K = %0d puts the first swap beyond the case's %0d blocks", meta[7],
                             output_total / BLOCK_LENGTH));
      return;
    end

    case_beats = sink_index;
    source_hold = 1'b1;
    core_reset_request = 1'b1;
    wait (core_reset_released);
    limit_lower = WINDOW_LENGTH + (cancel_pair - 1) * WINDOW_LENGTH / 2;
    limit_upper = limit_lower;
    sink_limit = (swap_pair + 1) * BLOCK_LENGTH;
    compare_limit = swap_pair * BLOCK_LENGTH;
    output_total = sink_limit;
    source_hold = 1'b0;
    wait_active_config("after the core reset", 4000);
    wait_source_idle(event_total);
    wait_pair_count(event_total, cancel_pair);

    apb_write(ADDR_CONTROL, 32'h0, 1'b0);
    shadow_write(ADDR_CONTROL, 32'h0);
    wait_active_config("FIT_ENABLE low", 4000);
    limit_lower = WINDOW_LENGTH + swap_pair * WINDOW_LENGTH / 2;
    limit_upper = limit_lower;
    wait_source_idle(event_total);
    wait_pair_count(event_total, swap_pair + 1);
    while (sink_index < sink_limit)
      @(posedge pclk);
    wait_pclk(500);

    read_latency("after the core reset", 1'b1);
    apb_read(ADDR_FIT_COUNT, fits);
    apb_read(ADDR_STATUS, status);
    if (fits !== 32'h1)
      report_error($sformatf("case not exercised: FIT_COUNT %08x after pair %0d, expected one accepted fit", fits,
                             swap_pair));
    else if (status[0] !== 1'b0)
      report_error($sformatf("STATUS %08x after pair %0d: TAPS_VALID is 1, so the swap of the fit of pair %0d was made although FIT_ENABLE fell at pair %0d",
                             status, swap_pair, swap_pair - TAP_LAG_PAIRS, cancel_pair));
    else
      $display("%s: FIT_ENABLE low from pair %0d after the case's %0d beats and a core reset, FIT_COUNT %08x and TAPS_VALID 0 after pair %0d, so the swap of the fit of pair %0d was cancelled (%0d beats of block %0d not compared)",
               test_name, cancel_pair, case_beats, fits, swap_pair, swap_pair - TAP_LAG_PAIRS, unchecked_beats,
               swap_pair);
  endtask

  initial begin : player
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name))
      report_error("no +test=NAME");
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    $timeformat(-9, 3, " ns", 12);
    choose_run();
    if (error_count == 0)
      load_case();
    if (error_count == 0 && interface_run)
      load_choices();
    if (error_count == 0 && hold_run)
      plan_holds();
    if (error_count != 0)
      finish_run();
    source_random = 32'h9E37_79B9 ^ seed;
    sink_random = 32'h7F4A_7C15 ^ (seed * 3);
    if (source_random == 0)
      source_random = 32'h1;
    if (sink_random == 0)
      sink_random = 32'h1;
    sink_limit = reset_mode == RESET_CORE ? record_a_outputs : output_total;
    if (event_total > 0) begin
      limit_lower = int'(event_list[0][79:64]);
      limit_upper = int'(event_list[0][63:48]);
    end else if (reset_mode == RESET_CORE) begin
      limit_lower = record_a_lower;
      limit_upper = record_a_upper;
    end else begin
      limit_lower = lower_total;
      limit_upper = upper_total;
    end
    setup_done = 1'b1;

    // reset release, pclk first, then clk_core
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    presetn_rise_ns = $realtime;
    repeat (40) @(negedge clk_core);
    core_rst_n <= 1'b1;
    release_cycle = core_cycle;
    @(posedge clk_core);
    checks_armed = 1'b1;
    @(posedge pclk);

    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    wait_first_config(4000);
    first_ready_check();
    register_patterns();

    for (int k = 0; k < event_total; k++) begin
      if (interface_run)
        play_interface_event(k);
      else
        play_event(k);
    end
    if (reset_mode == RESET_CORE) begin
      limit_lower = record_a_lower;
      limit_upper = record_a_upper;
      core_reset_sequence();
    end else begin
      limit_lower = lower_total;
      limit_upper = upper_total;
    end
    if (reset_mode == RESET_APB)
      apb_reset_sequence();

    while (sink_index < 1)
      @(posedge pclk);
    if (latency_seen < 0)
      poll_latency("first output", 4000);
    if (hold_run)
      hold_checks();
    wait_source_idle(event_total);
    while (sink_index < sink_limit)
      @(posedge pclk);

    // drain, so extra beats show and the last fit settles
    wait_pclk(500);
    final_checks();
    if (interface_run)
      outcome_checks();
    if (cancel_run)
      cancel_check();
    finish_run();
  end

endmodule
