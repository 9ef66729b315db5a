module sorong_bst (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tdest,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    logic                   core_reset_n;
    logic                   pclk_reset_n;
    logic                   pclk_early_reset_n;

    // control
    logic         advance_next;
    logic         advance;
    logic         accept_enable;
    logic [4:0]   lower_offset;
    logic [4:0]   upper_offset;
    logic         lower_read_start;
    logic         upper_read_start;
    logic         read_valid;
    logic         record_clear;
    logic [8:0]   config_accum_length;
    logic         config_fit_enable;
    logic [31:0]  config_power_threshold;
    logic [31:0]  config_cross_threshold;

    // input and overlap buffers
    logic         lower_write_valid;
    logic [23:0]  lower_write_data;
    logic         upper_write_valid;
    logic [23:0]  upper_write_data;
    logic [7:0]   lower_free_count;
    logic [7:0]   upper_free_count;
    logic         lower_window_ready;
    logic         upper_window_ready;
    logic [31:0]  lower_read_data;
    logic [31:0]  upper_read_data;

    // streams
    logic [31:0]  overlap_data;
    logic         overlap_first;
    logic         overlap_valid;
    logic         overlap_restart;
    logic [31:0]  fft_data;
    logic         fft_first;
    logic         fft_valid;
    logic         fft_restart;
    logic [31:0]  assembly_data;
    logic         assembly_first;
    logic         assembly_valid;
    logic         assembly_next_first;
    logic         assembly_next_valid;
    logic [31:0]  correction_data;
    logic         correction_first;
    logic         correction_valid;
    logic [31:0]  ifft_data;
    logic         ifft_first;
    logic         ifft_valid;
    logic [5:0]   fifo_free;
    logic         first_kept_written;

    // taps and fit
    logic         tap_pair_start;
    logic         tap_pair_valid;
    logic         tap_read;
    logic [5:0]   tap_bin;
    logic [27:0]  tap_data;
    logic         tap_unity;
    logic         tap_write;
    logic [5:0]   tap_write_bin;
    logic [27:0]  tap_write_data;
    logic         fit_cancel;
    logic         snapshot_ready;
    logic [31:0]  snapshot_last_pair;
    logic [40:0]  snapshot_cross_real;
    logic [40:0]  snapshot_cross_imag;
    logic [40:0]  snapshot_power;
    logic         snapshot_next;
    logic         swap_pending;
    logic         fit_done;
    logic         fit_accepted;
    logic [31:0]  fit_target_pair;

    // status
    logic [15:0]  fit_accepted_count;
    logic [15:0]  fit_rejected_count;
    logic         fit_rejected;
    logic         taps_valid;
    logic [31:0]  fit_alpha;
    logic [31:0]  fit_beta;
    logic [31:0]  fit_gain_intercept;
    logic [31:0]  fit_gain_slope;
    logic [31:0]  pair_count;
    logic [31:0]  bubble_count;
    logic [15:0]  latency;
    logic         latency_valid;
    logic [19:0]  active_config;
    logic         record_pending;
    logic         record_done;
    logic         stream_stopped;

    // bundles
    logic [84:0]  config_fields;
    logic [84:0]  config_bundle;
    logic         config_update;
    logic [265:0] status_fields;
    logic [265:0] status_bundle;
    logic         status_update;

    // scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // resets
    sbst_reset_sync #(
        .LEVELS(2)
    ) u_core_reset_sync (
        .clk(clk_core),
        .raw_rst_n(core_rst_n),
        /* verilator lint_off PINCONNECTEMPTY */
        .early_rst_n(),
        /* verilator lint_on PINCONNECTEMPTY */
        .rst_n(core_reset_n)
    );

    sbst_reset_sync u_pclk_reset_sync (
        .clk(pclk),
        .raw_rst_n(presetn),
        .early_rst_n(pclk_early_reset_n),
        .rst_n(pclk_reset_n)
    );

    // input side
    sbst_axis_input u_axis_input (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tdest(s_axis_tdest),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .accept_enable(accept_enable),
        .advance_next(advance_next),
        .lower_free_count(lower_free_count),
        .upper_free_count(upper_free_count),
        .lower_write_valid(lower_write_valid),
        .lower_write_data(lower_write_data),
        .upper_write_valid(upper_write_valid),
        .upper_write_data(upper_write_data)
    );

    sbst_overlap_buffer #(
        .ROLE("overlap_lower")
    ) u_lower_buffer (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .scan_en(scan_en),
        .write_valid(lower_write_valid),
        .write_data(lower_write_data),
        .free_count(lower_free_count),
        .offset(lower_offset),
        .window_ready(lower_window_ready),
        .read_start(lower_read_start),
        .read_valid(read_valid),
        .record_clear(record_clear),
        .read_data(lower_read_data)
    );

    sbst_overlap_buffer #(
        .ROLE("overlap_upper")
    ) u_upper_buffer (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .scan_en(scan_en),
        .write_valid(upper_write_valid),
        .write_data(upper_write_data),
        .free_count(upper_free_count),
        .offset(upper_offset),
        .window_ready(upper_window_ready),
        .read_start(upper_read_start),
        .read_valid(read_valid),
        .record_clear(record_clear),
        .read_data(upper_read_data)
    );

    // each buffer holds zero outside its own half of the pair
    assign overlap_data = lower_read_data | upper_read_data;

    sbst_control u_control (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .config_bundle(config_bundle),
        .config_update(config_update),
        .fifo_free(fifo_free),
        .first_kept_written(first_kept_written),
        .advance_next(advance_next),
        .advance(advance),
        .accept_enable(accept_enable),
        .lower_window_ready(lower_window_ready),
        .upper_window_ready(upper_window_ready),
        .lower_free_count(lower_free_count),
        .upper_free_count(upper_free_count),
        .lower_offset(lower_offset),
        .upper_offset(upper_offset),
        .lower_read_start(lower_read_start),
        .upper_read_start(upper_read_start),
        .read_valid(read_valid),
        .record_clear(record_clear),
        .overlap_first(overlap_first),
        .overlap_valid(overlap_valid),
        .overlap_restart(overlap_restart),
        .config_accum_length(config_accum_length),
        .config_fit_enable(config_fit_enable),
        .config_power_threshold(config_power_threshold),
        .config_cross_threshold(config_cross_threshold),
        .pair_count(pair_count),
        .bubble_count(bubble_count),
        .latency(latency),
        .latency_valid(latency_valid),
        .active_config(active_config),
        .record_pending(record_pending),
        .record_done(record_done),
        .stream_stopped(stream_stopped)
    );

    // datapath
    sbst_forward_fft u_forward_fft (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .scan_en(scan_en),
        .in_data(overlap_data),
        .in_first(overlap_first),
        .in_valid(overlap_valid),
        .in_restart(overlap_restart),
        .out_data(fft_data),
        .out_first(fft_first),
        .out_valid(fft_valid),
        .out_restart(fft_restart)
    );

    sbst_assembly u_assembly (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .scan_en(scan_en),
        .in_data(fft_data),
        .in_first(fft_first),
        .in_valid(fft_valid),
        .out_data(assembly_data),
        .out_first(assembly_first),
        .out_valid(assembly_valid),
        .next_first(assembly_next_first),
        .next_valid(assembly_next_valid)
    );

    sbst_correction u_correction (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .in_data(assembly_data),
        .in_first(assembly_first),
        .in_valid(assembly_valid),
        .next_first(assembly_next_first),
        .next_valid(assembly_next_valid),
        .tap_pair_start(tap_pair_start),
        .tap_pair_valid(tap_pair_valid),
        .tap_read(tap_read),
        .tap_bin(tap_bin),
        .tap_data(tap_data),
        .tap_unity(tap_unity),
        .out_data(correction_data),
        .out_first(correction_first),
        .out_valid(correction_valid)
    );

    sbst_inverse_fft u_inverse_fft (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .scan_en(scan_en),
        .in_data(correction_data),
        .in_first(correction_first),
        .in_valid(correction_valid),
        .out_data(ifft_data),
        .out_first(ifft_first),
        .out_valid(ifft_valid)
    );

    sbst_axis_output u_axis_output (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .in_data(ifft_data),
        .in_first(ifft_first),
        .in_valid(ifft_valid),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .fifo_free(fifo_free),
        .first_kept_written(first_kept_written)
    );

    // measurement
    sbst_cross_spectrum u_cross_spectrum (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .fft_data(fft_data),
        .fft_first(fft_first),
        .fft_valid(fft_valid),
        .fft_restart(fft_restart),
        .fit_enable(config_fit_enable),
        .accum_length(config_accum_length),
        .fit_cancel(fit_cancel),
        .snapshot_ready(snapshot_ready),
        .snapshot_last_pair(snapshot_last_pair),
        .snapshot_cross_real(snapshot_cross_real),
        .snapshot_cross_imag(snapshot_cross_imag),
        .snapshot_power(snapshot_power),
        .snapshot_next(snapshot_next)
    );

    sbst_fit u_fit (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .snapshot_ready(snapshot_ready),
        .snapshot_last_pair(snapshot_last_pair),
        .snapshot_cross_real(snapshot_cross_real),
        .snapshot_cross_imag(snapshot_cross_imag),
        .snapshot_power(snapshot_power),
        .snapshot_next(snapshot_next),
        .fit_cancel(fit_cancel),
        .power_threshold(config_power_threshold),
        .cross_threshold(config_cross_threshold),
        .swap_pending(swap_pending),
        .tap_write(tap_write),
        .tap_write_bin(tap_write_bin),
        .tap_write_data(tap_write_data),
        .fit_done(fit_done),
        .fit_accepted(fit_accepted),
        .fit_target_pair(fit_target_pair),
        .fit_accepted_count(fit_accepted_count),
        .fit_rejected_count(fit_rejected_count),
        .fit_rejected(fit_rejected),
        .fit_alpha(fit_alpha),
        .fit_beta(fit_beta),
        .fit_gain_intercept(fit_gain_intercept),
        .fit_gain_slope(fit_gain_slope)
    );

    sbst_tap_table u_tap_table (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .advance(advance),
        .scan_en(scan_en),
        .tap_pair_start(tap_pair_start),
        .tap_pair_valid(tap_pair_valid),
        .tap_read(tap_read),
        .tap_bin(tap_bin),
        .tap_data(tap_data),
        .tap_unity(tap_unity),
        .tap_write(tap_write),
        .tap_write_bin(tap_write_bin),
        .tap_write_data(tap_write_data),
        .fit_done(fit_done),
        .fit_accepted(fit_accepted),
        .fit_target_pair(fit_target_pair),
        .fit_cancel(fit_cancel),
        .swap_pending(swap_pending),
        .taps_valid(taps_valid)
    );

    // configuration and status
    sbst_apb_registers u_apb_registers (
        .pclk(pclk),
        .early_rst_n(pclk_early_reset_n),
        .rst_n(pclk_reset_n),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .config_fields(config_fields),
        .status_bundle(status_bundle),
        .status_update(status_update)
    );

    sbst_config_sync #(
        .WIDTH(85),
        .HOLD_CYCLES(16)
    ) u_config_sync (
        .pclk(pclk),
        .pclk_rst_n(pclk_reset_n),
        .config_fields(config_fields),
        .clk(clk_core),
        .rst_n(core_reset_n),
        .config_bundle(config_bundle),
        .config_update(config_update)
    );

    assign status_fields = {stream_stopped, record_pending, record_done, latency_valid, fit_rejected, taps_valid, active_config, fit_gain_slope, fit_gain_intercept, fit_beta, fit_alpha, fit_rejected_count, fit_accepted_count, latency, bubble_count, pair_count};

    sbst_status_sync #(
        .WIDTH(266),
        .HOLD_CYCLES(64)
    ) u_status_sync (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .status_fields(status_fields),
        .pclk(pclk),
        .pclk_rst_n(pclk_reset_n),
        .status_bundle(status_bundle),
        .status_update(status_update)
    );

endmodule
