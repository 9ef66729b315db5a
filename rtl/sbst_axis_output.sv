module sbst_axis_output #(
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2,
  /* verilator lint_on UNUSEDPARAM */
  localparam int DEPTH = 36
) (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic [31:0] in_data,
  input logic in_first,
  input logic in_valid,
  output logic [31:0] m_axis_tdata,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input logic m_axis_tready,
  output logic [5:0] fifo_free,
  output logic first_kept_written
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [6:0] FIRST_KEPT = 7'd32;
  localparam logic [6:0] LAST_KEPT = 7'd95;

  // position of the inverse FFT sample at the input
  logic [6:0] position;
  logic [6:0] current_position;
  logic block_valid;
  logic valid_now;

  assign current_position = in_first ? 7'd0 : position;
  assign valid_now = in_first ? in_valid : block_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      block_valid <= 1'b0;
    end else if (advance) begin
      position <= in_first ? 7'd1 : position + 7'd1;
      block_valid <= valid_now;
    end
  end

  // Gain restore by 2^7 with saturation to 16 bits. A restored lane is {value[8:0], 7'd0},
  // 16'h7fff or 16'h8000, so its low seven bits are all equal: a lane is held as its nine high
  // bits and one low bit, and widened only at the port.
  function automatic logic [9:0] restore(input logic [15:0] value);
    if ($signed(value) > 16'sd255) begin
      return {9'h0ff, 1'b1};
    end else if ($signed(value) < -16'sd256) begin
      return {9'h100, 1'b0};
    end else begin
      return {value[8:0], 1'b0};
    end
  endfunction

  function automatic logic [15:0] widen(input logic [9:0] lane);
    return {lane[9:1], {7{lane[0]}}};
  endfunction

  logic [19:0] kept_data;
  logic kept_write;
  logic kept_last;
  logic kept_first;

  always_ff @(posedge clk) begin
    if (advance) begin
      kept_data <= {restore(in_data[31:16]), restore(in_data[15:0])};
      kept_last <= (current_position == LAST_KEPT);
      kept_first <= (current_position == FIRST_KEPT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_write <= 1'b0;
    end else if (advance) begin
      kept_write <= valid_now && (current_position >= FIRST_KEPT) && (current_position <= LAST_KEPT);
    end
  end

  // fifo storage; m_axis_tready goes straight to the read side because the handshake cannot wait a cycle
  logic [20:0] storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] count;
  logic [POINTER_WIDTH:0] count_next;
  logic push;
  logic pop;
  logic [5:1] free_high;

  // 36 less the count is even exactly when the count is, so bit 0 of the free count is the
  // count's own bit 0
  assign fifo_free = {free_high, count[0]};

  assign push = advance && kept_write;
  assign pop = (count != '0) && (!m_axis_tvalid || m_axis_tready);
  assign count_next = count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= {kept_last, kept_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      free_high <= 5'(DEPTH / 2);
      first_kept_written <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      free_high <= 5'((6'(DEPTH) - 6'(count_next)) >> 1);
      first_kept_written <= push && kept_first;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      m_axis_tlast <= storage[read_pointer][20];
    end
  end

  logic [19:0] data_lanes;

  always_ff @(posedge clk) begin
    if (pop) begin
      data_lanes <= storage[read_pointer][19:0];
    end
  end

  assign m_axis_tdata = {widen(data_lanes[19:10]), widen(data_lanes[9:0])};

endmodule
