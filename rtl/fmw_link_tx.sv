// Credit link transmitter of one rail. The put at the head of the rail's queue goes out as three beats
// (data bytes 0 to 31, data bytes 32 to 63, header), one beat per credit. While the partition's port
// side is in reset nothing is sent, the credits are refilled and a put cut short starts again from
// its first beat. The partition's credit and reset are registered here, so the link is flop to flop.
module fmw_link_tx
  import fmw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // head of the rail's queue
  input  logic         head_valid,
  input  logic [255:0] beat_data,
  output logic [1:0]   beat,
  output logic         put_done,

  // credit link
  input  logic         link_put_credit,
  input  logic         link_port_reset,
  output logic         link_put_valid,
  output logic [255:0] link_put_data,
  output logic         port_reset
);

  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_used;
  logic                   credit_returned;
  logic                   send;

  // link inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      port_reset <= 1'b1;
    end else begin
      credit_returned <= link_put_credit;
      port_reset <= link_port_reset;
    end
  end

  assign send = head_valid & (credits != '0) & ~port_reset;
  assign put_done = send & (beat == 2'd2);

  // head_valid crosses from the pool, so send only picks the credit count.
  assign credits_kept = credit_returned ? credits + 1'b1 : credits;
  assign credits_used = credit_returned ? credits : credits - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(LINK_CREDITS);
      beat <= 2'd0;
      link_put_valid <= 1'b0;
    end else begin
      link_put_valid <= send;

      if (port_reset) begin
        credits <= CREDIT_BITS'(LINK_CREDITS);
        beat <= 2'd0;
      end else begin
        credits <= send ? credits_used : credits_kept;
        if (put_done)
          beat <= 2'd0;
        else if (send)
          beat <= beat + 2'd1;
      end
    end
  end

  // Loaded every cycle; the pool drives zero while the queue is empty.
  always_ff @(posedge clk)
    link_put_data <= beat_data;

endmodule
