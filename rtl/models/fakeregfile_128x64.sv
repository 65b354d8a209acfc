// Behavioral model of the PDK's fakeregfile_128x64 macro, with its LEF pin names
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // The macro gives no defined data for a word read at the edge that writes it, so the model
  // returns X there and checks wen_in at the read edge. This holds only while both clock pins
  // take their edges from one clock. Our wrappers gate each pin on its own, but both gates pass
  // the same core clock edge, so a read and a write of one cycle still meet at one edge.
  always_ff @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];
    end

endmodule
