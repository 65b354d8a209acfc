// Host store port: input register I0, ready credit check and the intake's fence closing
module fmw_intake
  import fmw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // host store port
  input  logic                     host_valid,
  output logic                     host_ready,
  input  logic [47:0]              host_addr,
  input  logic [127:0]             host_data,
  input  logic [15:0]              host_be,
  input  logic                     host_fence,

  // pool credit and fence end
  input  logic [POOL_INDEX_BITS:0] pool_free,
  input  logic [2:0]               reserved,
  input  logic                     fence_complete,
  output logic                     pool_room,

  // I0
  output logic                     i0_valid,
  output logic                     i0_fence,
  output logic [47:0]              i0_addr,
  output logic [127:0]             i0_data,
  output logic [15:0]              i0_be
);

  logic                     ready_q;
  logic                     closed;
  logic                     accept;
  logic [POOL_INDEX_BITS:0] reserved_wide;
  logic                     room_for_two;

  assign host_ready = ready_q & rst_n;
  assign accept = host_valid & host_ready;

  // pool credit
  assign reserved_wide = (POOL_INDEX_BITS + 1)'(reserved);
  assign pool_room = pool_free > reserved_wide;
  assign room_for_two = pool_free > reserved_wide + 1'b1;

  // Only the final mux waits for host_valid and host_fence, which arrive late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      closed <= 1'b0;
      i0_valid <= 1'b0;
      i0_fence <= 1'b0;
    end else begin
      if (accept)
        ready_q <= !host_fence && room_for_two;
      else
        ready_q <= pool_room && (!closed || fence_complete);
      closed <= (accept && host_fence) || (closed && !fence_complete);
      i0_valid <= accept && !host_fence;
      i0_fence <= accept && host_fence;
    end
  end

  // I0 payload
  always_ff @(posedge clk) begin
    i0_addr <= host_addr;
    i0_data <= host_data;
    i0_be <= host_be;
  end

endmodule
