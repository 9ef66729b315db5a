module stage_reset (input logic clk, rst_n, advance, input logic [3:0] position, input logic [31:0] data, output logic [31:0] out);
  logic filled;
  logic [31:0] line [4];
  always_ff @(posedge clk) begin
    if (!rst_n) filled <= 1'b0;
    else if (advance && position == 4'd3) filled <= 1'b1;
  end
  always_ff @(posedge clk) begin
    if (advance) begin
      line[0] <= data;
      for (int index = 1; index < 4; index++) line[index] <= line[index-1];
      if (!filled) line[3] <= '0;
    end
  end
  assign out = line[3];
endmodule

module stage_plain (input logic clk, rst_n, advance, input logic [3:0] position, input logic [31:0] data, output logic [31:0] out);
  logic [31:0] line [4];
  always_ff @(posedge clk) begin
    if (advance) begin
      line[0] <= data;
      for (int index = 1; index < 4; index++) line[index] <= line[index-1];
    end
  end
  assign out = line[3];
endmodule

module stage_mask (input logic clk, rst_n, advance, input logic [3:0] position, input logic [31:0] data, output logic [31:0] out);
  logic filled;
  logic [31:0] line [4];
  always_ff @(posedge clk) begin
    if (!rst_n) filled <= 1'b0;
    else if (advance && position == 4'd3) filled <= 1'b1;
  end
  always_ff @(posedge clk) begin
    if (advance) begin
      line[0] <= data;
      for (int index = 1; index < 3; index++) line[index] <= line[index-1];
      line[3] <= line[2] & {32{filled}};
    end
  end
  assign out = line[3];
endmodule

module stage_select (input logic clk, rst_n, advance, input logic [3:0] position, input logic [31:0] data, output logic [31:0] out);
  logic filled;
  logic [31:0] line [4];
  always_ff @(posedge clk) begin
    if (!rst_n) filled <= 1'b0;
    else if (advance && position == 4'd3) filled <= 1'b1;
  end
  always_ff @(posedge clk) begin
    if (advance) begin
      line[0] <= data;
      for (int index = 1; index < 3; index++) line[index] <= line[index-1];
      line[3] <= filled ? line[2] : '0;
    end
  end
  assign out = line[3];
endmodule
