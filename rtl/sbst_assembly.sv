module sbst_assembly #(
  localparam int LATENCY = 130,
  localparam int NEXT_LEAD = 5
) (
  input logic clk,
  input logic rst_n,
  input logic advance,
  input logic scan_en,
  input logic [31:0] in_data,
  input logic in_first,
  input logic in_valid,
  output logic [31:0] out_data,
  output logic out_first,
  output logic out_valid,
  output logic next_first,
  output logic next_valid
);

  // position of the sample at the input; the read of the previous pair runs at the same position
  logic [6:0] position;
  logic [6:0] next_position;
  logic aligned;

  assign next_position = in_first ? 7'd1 : position + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      aligned <= 1'b0;
    end else if (advance) begin
      position <= next_position;
      if (in_first) begin
        aligned <= 1'b1;
      end
    end
  end

  // banks alternate per pair
  logic write_bank;
  logic write_bank_now;
  logic read_bank_next;
  logic [1:0] bank_valid;

  assign write_bank_now = in_first ? ~write_bank : write_bank;
  assign read_bank_next = (next_position == 7'd0) ? write_bank_now : ~write_bank_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_valid <= '0;
    end else if (advance) begin
      write_bank <= write_bank_now;
      if (in_first) begin
        bank_valid[write_bank_now] <= in_valid;
      end
    end
  end

  // combined bin of the input position: lower centered m to m + 4, upper centered m to m + 60
  logic [6:0] current_position;
  logic [5:0] natural_bin;
  logic [5:0] centered_bin;
  logic upper;
  logic [6:0] combined_bin;
  logic stored;

  assign current_position = in_first ? 7'd0 : position;
  assign natural_bin = {current_position[0], current_position[1], current_position[2], current_position[3], current_position[4], current_position[5]};
  assign centered_bin = natural_bin ^ 6'd32;
  assign upper = current_position[6];
  assign combined_bin = upper ? 7'(centered_bin) + 7'd60 : 7'(centered_bin) + 7'd4;
  assign stored = upper ? (centered_bin >= 6'd4) : (centered_bin < 6'd60);

  // write registers
  logic [31:0] write_data;
  logic [6:0] write_address;
  logic write_enable_a;
  logic write_enable_b;

  always_ff @(posedge clk) begin
    if (advance) begin
      write_data <= in_data;
      write_address <= combined_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_a <= 1'b0;
      write_enable_b <= 1'b0;
    end else if (advance) begin
      write_enable_a <= stored && !write_bank_now;
      write_enable_b <= stored && write_bank_now;
    end
  end

  // read registers: 128-point bit-reversed order, combined bin = bitrev7(q) ^ 64
  logic [6:0] read_address;
  logic read_enable_a;
  logic read_enable_b;
  logic read_first;
  logic read_valid;

  always_ff @(posedge clk) begin
    if (advance) begin
      read_address <= {~next_position[0], next_position[1], next_position[2], next_position[3], next_position[4], next_position[5], next_position[6]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_a <= 1'b0;
      read_enable_b <= 1'b0;
      read_first <= 1'b0;
      read_valid <= 1'b0;
    end else if (advance) begin
      read_enable_a <= !read_bank_next;
      read_enable_b <= read_bank_next;
      read_first <= aligned && (next_position == 7'd0);
      read_valid <= bank_valid[read_bank_next];
    end
  end

  // spectrum buffers
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  sbst_sram_1r1w #(
    .ROLE("assembly_a"),
    .USED_BITS(32)
  ) u_buffer_a (
    .clk(clk),
    .advance(advance),
    .scan_en(scan_en),
    .read_enable(read_enable_a),
    .read_address(read_address),
    .read_data(read_data_a),
    .write_enable(write_enable_a),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask('1)
  );

  sbst_sram_1r1w #(
    .ROLE("assembly_b"),
    .USED_BITS(32)
  ) u_buffer_b (
    .clk(clk),
    .advance(advance),
    .scan_en(scan_en),
    .read_enable(read_enable_b),
    .read_address(read_address),
    .read_data(read_data_b),
    .write_enable(write_enable_b),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask('1)
  );

  // read data select; the 2:1 select is the only gate between the macro pins and the output register
  logic select_bank;
  logic data_first;
  logic data_valid;

  always_ff @(posedge clk) begin
    if (advance) begin
      select_bank <= read_enable_b;  // the bank that was read
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= select_bank ? read_data_b : read_data_a;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_first <= 1'b0;
      data_valid <= 1'b0;
      out_first <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      data_first <= read_first;
      data_valid <= read_valid;
      out_first <= data_first;
      if (data_first) begin
        out_valid <= data_valid;
      end
    end
  end

  // announcement for the tap reads of the correction
  localparam logic [6:0] NEXT_POSITION = 7'(LATENCY - NEXT_LEAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_first <= 1'b0;
      next_valid <= 1'b0;
    end else if (advance) begin
      next_first <= aligned && (next_position == NEXT_POSITION);
      if (aligned && (next_position == NEXT_POSITION)) begin
        next_valid <= bank_valid[write_bank_now];
      end
    end
  end

endmodule
