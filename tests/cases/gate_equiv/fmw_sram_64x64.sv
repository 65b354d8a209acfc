// Bad input of the wrapper proof: the read clock gated by the write enable
module fmw_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;

  // The macro draws its clock energy at every edge of a clock pin, enabled or not, so each pin
  // only gets the edges of its own enable. The enables still drive ren_in and wen_in as well.
  fmw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fmw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
