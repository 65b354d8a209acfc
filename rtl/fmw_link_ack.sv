// Acknowledgment return: drains the port-to-core FIFO onto the link, one entry a cycle.
// A port reset clears the valid bit at a core_clk edge that it need not meet, and the top takes
// the link's outputs in registers that the port reset does not clear. So only the valid register
// samples the reset: the window follows the FIFO's read side, which is stable at that edge, and the
// valid bit alone decides whether the acknowledgment is passed on or dropped.
module fmw_link_ack
  import fmw_pkg::*;
#(
  parameter int LEVEL_BITS = 4
) (
  input  logic                   core_clk,
  input  logic                   core_link_rst_n,

  input  logic [LEVEL_BITS-1:0]  ack_level,
  input  logic [WINDOW_BITS:0]   ack_entry,
  output logic                   ack_read,

  output logic                   link_ack_valid,
  output logic [WINDOW_BITS-1:0] link_ack_window,
  output logic                   link_crc_error
);

  logic                   crc_ok;
  logic [WINDOW_BITS-1:0] window;

  assign crc_ok = ack_entry[WINDOW_BITS];
  assign window = ack_entry[WINDOW_BITS-1:0];
  assign ack_read = ack_level != '0;

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      link_ack_valid <= 1'b0;
      link_crc_error <= 1'b0;
    end else begin
      link_ack_valid <= ack_read && crc_ok;
      link_crc_error <= ack_read && !crc_ok;
    end
  end

  always_ff @(posedge core_clk)
    link_ack_window <= window & {WINDOW_BITS{ack_read}};

endmodule
