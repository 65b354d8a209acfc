// Credit link transmitter of one rail. The put at the head of the rail's queue goes out as three beats
// (data bytes 0 to 31, data bytes 32 to 63, header), one beat per credit. The pool registers each
// selected beat beside its storage and the link register here takes it a cycle later by the
// partition. While the partition's port side is in reset nothing is sent, the credits are refilled
// and a put cut short starts again from its first beat.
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
  input  logic         link_crc_error,
  output logic         link_put_valid,
  output logic [255:0] link_put_data,
  output logic         port_reset,
  output logic         crc_error
);

  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_used;
  logic                   credit_returned;
  logic                   port_reset_arrived;
  logic                   beat_valid;
  logic                   send;

  // link inputs
  // The port reset passes a register by the partition and one by the select, the same two cycles
  // that the acknowledgments take to the counts, so the counts are cleared only after every
  // acknowledgment that the partition returned before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      port_reset_arrived <= 1'b1;
      port_reset <= 1'b1;
      crc_error <= 1'b0;
    end else begin
      credit_returned <= link_put_credit;
      port_reset_arrived <= link_port_reset;
      port_reset <= port_reset_arrived;
      crc_error <= link_crc_error;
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
      beat_valid <= 1'b0;
      link_put_valid <= 1'b0;
    end else begin
      beat_valid <= send;
      link_put_valid <= beat_valid;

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
