module first_flag_check #(
  parameter int FIRST_LIMIT = 100
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [84:0] config_bundle,
  input logic config_update,
  input logic [5:0] fifo_free,
  input logic first_kept_written,
  input logic lower_window_ready,
  input logic upper_window_ready,
  input logic [31:0] overlap_data
);

  // control and forward FFT as in sorong_bst
  logic advance;
  logic overlap_first;
  logic overlap_valid;
  logic overlap_restart;
  logic fft_first;

  /* verilator lint_off PINCONNECTEMPTY */
  sbst_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .config_bundle(config_bundle),
    .config_update(config_update),
    .fifo_free(fifo_free),
    .first_kept_written(first_kept_written),
    .advance_next(),
    .advance(advance),
    .accept_enable(),
    .lower_window_ready(lower_window_ready),
    .upper_window_ready(upper_window_ready),
    .lower_offset(),
    .upper_offset(),
    .lower_read_start(),
    .upper_read_start(),
    .read_valid(),
    .record_clear(),
    .overlap_first(overlap_first),
    .overlap_valid(overlap_valid),
    .overlap_restart(overlap_restart),
    .config_accum_length(),
    .config_fit_enable(),
    .config_power_threshold(),
    .config_cross_threshold(),
    .pair_count(),
    .bubble_count(),
    .latency(),
    .latency_valid(),
    .active_config(),
    .record_pending(),
    .record_done()
  );

  sbst_forward_fft u_forward_fft (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .in_data(overlap_data),
    .in_first(overlap_first),
    .in_valid(overlap_valid),
    .in_restart(overlap_restart),
    .out_data(),
    .out_first(fft_first),
    .out_valid(),
    .out_restart()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the first flag after a core reset reaches the assembly within FIRST_LIMIT advancing edges
  logic waiting;
  logic [7:0] advances;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      advances <= 8'd0;
    end else if (advance) begin
      if (fft_first) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        advances <= advances + 8'd1;
      end
    end
  end

  always_comb begin
    if (rst_n && advance && waiting && !fft_first) begin
      assert (advances < 8'(FIRST_LIMIT - 1));
    end
  end

endmodule
