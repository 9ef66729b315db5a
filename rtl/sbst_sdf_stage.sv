module sbst_sdf_stage #(
  parameter int DELAY = 16,
  parameter int ROTATION = 0,
  parameter int ROTATION_BIT = 5,
  parameter logic [127:0] MEMORY = "flops",
  parameter int TAG_WIDTH = 1,
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = DELAY + 1
  /* verilator lint_on UNUSEDPARAM */
) (
  input logic clk,
  input logic rst_n,
  input logic advance,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [31:0] in_data,
  input logic in_first,
  input logic [TAG_WIDTH-1:0] in_tag,
  input logic swap_output,
  output logic swap_request,
  output logic [31:0] out_data,
  output logic out_first,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ROTATION: 0 none, 1 multiply c by -j, 2 multiply c by +j (when the position's ROTATION_BIT is 1)
  localparam int PAIR_BIT = $clog2(DELAY);
  localparam logic ROTATE_REAL = (ROTATION == 2);
  localparam logic ROTATE_IMAG = (ROTATION == 1);

  // position of the sample at the input
  logic [6:0] position;
  logic [6:0] next_position;
  logic aligned;

  assign next_position = in_first ? 7'd1 : position + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (advance) begin
      position <= next_position;
    end
  end

  // selects
  logic pair_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic rotate_next;
  logic select_pair_plain;
  logic select_pair_rotated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic select_pair;
  logic real_output_plus;
  logic real_output_minus;
  logic imag_output_plus;
  logic imag_output_minus;
  logic real_feedback_plus;
  logic real_feedback_minus;
  logic imag_feedback_plus;
  logic imag_feedback_minus;

  // selects stay at their position-0 values until the first pair arrives, so that pair is exact
  assign pair_next = (aligned || in_first) && next_position[PAIR_BIT];
  assign rotate_next = (aligned || in_first) && next_position[ROTATION_BIT];

  always_ff @(posedge clk) begin
    if (advance) begin
      select_pair <= pair_next;
    end
  end

  // The stage before exchanges the halves of a sample that this stage rotates, in its output
  // register, so that no swap select stands in front of the adders here. Only pairing samples
  // are exchanged, because a sample that goes into the feedback must stay as it came.
  if (ROTATION != 0) begin : g_rotation
    always_ff @(posedge clk) begin
      if (advance) begin
        select_pair_plain <= pair_next && !rotate_next;
        select_pair_rotated <= pair_next && rotate_next;
      end
    end

    assign swap_request = pair_next && rotate_next;
  end else begin : g_no_rotation
    assign select_pair_plain = 1'b0;
    assign select_pair_rotated = 1'b0;
    assign swap_request = 1'b0;
  end

  // selects per half
  if (ROTATE_REAL) begin : g_real_rotating
    assign real_output_plus = select_pair_plain;
    assign real_output_minus = select_pair_rotated;
    assign real_feedback_plus = select_pair_rotated;
    assign real_feedback_minus = select_pair_plain;
  end else begin : g_real_plain
    assign real_output_plus = select_pair;
    assign real_output_minus = 1'b0;
    assign real_feedback_plus = 1'b0;
    assign real_feedback_minus = select_pair;
  end

  if (ROTATE_IMAG) begin : g_imag_rotating
    assign imag_output_plus = select_pair_plain;
    assign imag_output_minus = select_pair_rotated;
    assign imag_feedback_plus = select_pair_rotated;
    assign imag_feedback_minus = select_pair_plain;
  end else begin : g_imag_plain
    assign imag_output_plus = select_pair;
    assign imag_output_minus = 1'b0;
    assign imag_feedback_plus = 1'b0;
    assign imag_feedback_minus = select_pair;
  end

  // butterfly: a is the delayed sample, c the current one
  logic [31:0] delayed;
  logic [15:0] a_real;
  logic [15:0] a_imag;
  logic [15:0] c_real;
  logic [15:0] c_imag;
  logic [16:0] real_plus;
  logic [16:0] real_minus;
  logic [16:0] imag_plus;
  logic [16:0] imag_minus;
  logic [15:0] real_plus_rounded;
  logic [15:0] real_minus_rounded;
  logic [15:0] imag_plus_rounded;
  logic [15:0] imag_minus_rounded;
  logic [31:0] output_next;
  logic [31:0] feedback;

  assign a_real = delayed[15:0];
  assign a_imag = delayed[31:16];
  assign c_real = in_data[15:0];
  assign c_imag = in_data[31:16];

  // a trivial rotation exchanges the operands, done before this stage, and the roles of sum
  // and difference
  assign real_plus = {a_real[15], a_real} + {c_real[15], c_real};
  assign real_minus = {a_real[15], a_real} - {c_real[15], c_real};
  assign imag_plus = {a_imag[15], a_imag} + {c_imag[15], c_imag};
  assign imag_minus = {a_imag[15], a_imag} - {c_imag[15], c_imag};

  // halve with round half to even
  assign real_plus_rounded = real_plus[16:1] + {15'd0, real_plus[1] & real_plus[0]};
  assign real_minus_rounded = real_minus[16:1] + {15'd0, real_minus[1] & real_minus[0]};
  assign imag_plus_rounded = imag_plus[16:1] + {15'd0, imag_plus[1] & imag_plus[0]};
  assign imag_minus_rounded = imag_minus[16:1] + {15'd0, imag_minus[1] & imag_minus[0]};

  always_comb begin
    output_next[15:0] = a_real;
    if (real_output_plus) begin
      output_next[15:0] = real_plus_rounded;
    end else if (real_output_minus) begin
      output_next[15:0] = real_minus_rounded;
    end

    output_next[31:16] = a_imag;
    if (imag_output_plus) begin
      output_next[31:16] = imag_plus_rounded;
    end else if (imag_output_minus) begin
      output_next[31:16] = imag_minus_rounded;
    end

    feedback[15:0] = c_real;
    if (real_feedback_plus) begin
      feedback[15:0] = real_plus_rounded;
    end else if (real_feedback_minus) begin
      feedback[15:0] = real_minus_rounded;
    end

    feedback[31:16] = c_imag;
    if (imag_feedback_plus) begin
      feedback[31:16] = imag_plus_rounded;
    end else if (imag_feedback_minus) begin
      feedback[31:16] = imag_minus_rounded;
    end
  end

  // The delay line delivers zero until sample 0 of the first block after reset reaches its
  // end, so that no start value and no sample from ahead of that block reaches a butterfly.
  // The zero enters the line's last register, off the adder paths except at DELAY 1.
  logic filled;

  if (DELAY == 1) begin : g_fill_now
    assign filled = aligned || in_first;
  end else begin : g_fill_flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled <= 1'b0;
      end else if (advance && (aligned || in_first) && next_position == 7'(DELAY - 1)) begin
        filled <= 1'b1;
      end
    end
  end

  // delay line
  if (MEMORY == "flops") begin : g_flops
    logic [31:0] line [DELAY];

    // The last register takes a select on filled, not an override after the shift, because
    // synthesis maps the override with the reset over the enable and leaves it off the clock gate.
    if (DELAY == 1) begin : g_single
      always_ff @(posedge clk) begin
        if (advance) begin
          line[0] <= filled ? feedback : '0;
        end
      end
    end else begin : g_shift
      always_ff @(posedge clk) begin
        if (advance) begin
          line[0] <= feedback;
          for (int index = 1; index < DELAY - 1; index++) begin
            line[index] <= line[index-1];
          end
          line[DELAY-1] <= filled ? line[DELAY-2] : '0;
        end
      end
    end

    assign delayed = line[DELAY-1];
  end else begin : g_memory
    localparam int ADDRESS_WIDTH = $clog2(DELAY);

    logic [31:0] write_data;
    logic [ADDRESS_WIDTH-1:0] write_address;
    logic [ADDRESS_WIDTH-1:0] read_address;
    logic [31:0] read_data;
    logic [31:0] read_data_q;

    // the write register, the macro and the read register take three of the DELAY cycles,
    // so the read runs three addresses ahead of the write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_address <= '0;
        read_address <= ADDRESS_WIDTH'(3);
      end else if (advance) begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        write_data <= feedback;
        read_data_q <= filled ? read_data : '0;
      end
    end

    sbst_sram_1r1w #(
      .ROLE(MEMORY),
      .USED_BITS(32)
    ) u_delay (
      .clk(clk),
      .advance(advance),
      .scan_en(scan_en),
      .read_enable(1'b1),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(1'b1),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask('1)
    );

    assign delayed = read_data_q;
  end

  // output and stream flags, quiet until the first pair has entered
  logic [TAG_WIDTH-1:0] tag_hold;

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= swap_output ? {output_next[15:0], output_next[31:16]} : output_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      tag_hold <= '0;
      out_tag <= '0;
      aligned <= 1'b0;
    end else if (advance) begin
      out_first <= aligned && (position == 7'(DELAY));
      if (in_first) begin
        tag_hold <= in_tag;
        aligned <= 1'b1;
      end
      if (position == 7'(DELAY)) begin
        out_tag <= tag_hold;
      end
    end
  end

endmodule
