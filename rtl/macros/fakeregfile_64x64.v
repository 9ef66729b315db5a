module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input [5:0] raddr_in,
  input ren_in,
  input [63:0] wdata_in,
  input [5:0] waddr_in,
  input wen_in,
  input [63:0] wmask_in,
  input rclk,
  input wclk
);

  reg [63:0] memory [0:63];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the design never reads and writes one address in one cycle
  always @(posedge rclk) begin
    if (ren_in && wen_in) begin
      assert (raddr_in != waddr_in);
    end
  end

endmodule
