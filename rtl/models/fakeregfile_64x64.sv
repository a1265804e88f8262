// Simulation model of the kit's fakeregfile_64x64, pins as in its Liberty and LEF
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the row being written on the same edge is undefined in the
  // macro, so it returns X here to expose any design that relies on it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
