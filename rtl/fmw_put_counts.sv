// Outstanding puts per window and rail. A put is counted in the pool from the cycle its victim enters
// until its last beat leaves, and as sent from then until its acknowledgment arrives on that rail.
// A port reset clears the rail's sent counts and reports the windows that lost puts; an
// acknowledgment with nothing sent to match it is dropped and reported.
module fmw_put_counts
  import fmw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // victim into the pool
  input  logic                          enter_valid,
  input  logic [WINDOW_BITS-1:0]        enter_window,
  input  logic [1:0]                    enter_rail,

  // last beat of a put on each link
  input  logic [RAILS-1:0]              leave_valid,
  input  logic [RAILS-1:0][WINDOW_BITS-1:0] leave_window,

  // from the partitions
  input  logic [RAILS-1:0]              ack_valid,
  input  logic [RAILS-1:0][WINDOW_BITS-1:0] ack_window,
  input  logic [RAILS-1:0]              port_reset,

  // fence timeout
  input  logic                          clear_valid,
  input  logic [WINDOW_BITS-1:0]        clear_window,

  input  logic [WINDOW_BITS-1:0]        status_window,
  output logic [15:0]                   status_outstanding,
  output logic [NUM_WINDOWS-1:0]        pool_empty,
  output logic [NUM_WINDOWS-1:0]        sent_empty,
  output logic [NUM_WINDOWS-1:0]        puts_lost,
  output logic                          ack_underflow
);

  // Within the 1,024-cycle acknowledgment limit a rail carries about 350 unacknowledged puts, so
  // 10 bits never wrap, and the sum over all rails never reaches the 16 bits of WIN_STATUS.
  localparam int SENT_BITS = 10;
  localparam int SUM_BITS = SENT_BITS + 3;

  logic [NUM_WINDOWS-1:0][RAILS-1:0][POOL_INDEX_BITS-1:0] pool_count;
  logic [NUM_WINDOWS-1:0][RAILS-1:0][SENT_BITS-1:0]       sent_count;
  logic [RAILS-1:0]                                       ack_arrived;
  logic [NUM_WINDOWS-1:0][RAILS-1:0]                      ack_arrived_window;
  logic [RAILS-1:0]                                       ack_seen;
  logic [NUM_WINDOWS-1:0][RAILS-1:0]                      ack_seen_window;
  logic [NUM_WINDOWS-1:0][RAILS-1:0]                      ack_taken;
  logic [NUM_WINDOWS-1:0][RAILS-1:0]                      lost;
  logic [NUM_WINDOWS-1:0]                                 status_select;

  // acknowledgments from the partitions
  // The first register sits by the partition and decodes the window, the second sits by the
  // counts, so the long haul between them carries no logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_arrived <= '0;
      ack_arrived_window <= '0;
      ack_seen <= '0;
      ack_seen_window <= '0;
    end else begin
      ack_arrived <= ack_valid;
      for (int w = 0; w < NUM_WINDOWS; w++)
        for (int r = 0; r < RAILS; r++)
          ack_arrived_window[w][r] <= ack_valid[r] && ack_window[r] == WINDOW_BITS'(w);
      ack_seen <= ack_arrived;
      ack_seen_window <= ack_arrived_window;
    end
  end

  for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
    for (genvar r = 0; r < RAILS; r++) begin : g_rail
      logic                       enter;
      logic                       leave;
      logic                       clear;
      logic [POOL_INDEX_BITS-1:0] pool_up;
      logic [POOL_INDEX_BITS-1:0] pool_down;
      logic [SENT_BITS-1:0]       sent_up;
      logic [SENT_BITS-1:0]       sent_down;

      assign enter = enter_valid && enter_window == WINDOW_BITS'(w) && enter_rail == 2'(r);
      assign leave = leave_valid[r] && leave_window[r] == WINDOW_BITS'(w);
      assign ack_taken[w][r] = ack_seen_window[w][r] && sent_count[w][r] != '0;
      assign clear = port_reset[r] || (clear_valid && clear_window == WINDOW_BITS'(w));
      assign lost[w][r] = port_reset[r] && sent_count[w][r] != '0;
      assign pool_up = pool_count[w][r] + 1'b1;
      assign pool_down = pool_count[w][r] - 1'b1;
      assign sent_up = sent_count[w][r] + 1'b1;
      assign sent_down = sent_count[w][r] - 1'b1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pool_count[w][r] <= '0;
          sent_count[w][r] <= '0;
        end else begin
          // The leave of a put arrives late from the link, so it only picks between two values
          // that are ready without it.
          if (leave)
            pool_count[w][r] <= enter ? pool_count[w][r] : pool_down;
          else
            pool_count[w][r] <= enter ? pool_up : pool_count[w][r];

          if (clear)
            sent_count[w][r] <= '0;
          else if (leave)
            sent_count[w][r] <= ack_taken[w][r] ? sent_count[w][r] : sent_up;
          else
            sent_count[w][r] <= ack_taken[w][r] ? sent_down : sent_count[w][r];
        end
      end
    end

    assign pool_empty[w] = pool_count[w] == '0;
    assign sent_empty[w] = sent_count[w] == '0;
    assign puts_lost[w] = |lost[w];
  end

  // dropped acknowledgments
  always_comb begin
    logic [RAILS-1:0] taken;

    taken = '0;
    for (int w = 0; w < NUM_WINDOWS; w++)
      taken = taken | ack_taken[w];
    ack_underflow = |(ack_seen & ~taken);
  end

  // status sum
  // The window comes from the APB slave's held address, which settles two core cycles before
  // the sum is read, so it is decoded into a register first.
  always_ff @(posedge clk)
    for (int w = 0; w < NUM_WINDOWS; w++)
      status_select[w] <= status_window == WINDOW_BITS'(w);

  always_ff @(posedge clk) begin
    logic [RAILS-1:0][POOL_INDEX_BITS-1:0] pool_selected;
    logic [RAILS-1:0][SENT_BITS-1:0]       sent_selected;
    logic [SUM_BITS-1:0]                   sum;

    pool_selected = '0;
    sent_selected = '0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (status_select[w]) begin
        pool_selected = pool_selected | pool_count[w];
        sent_selected = sent_selected | sent_count[w];
      end
    end

    sum = '0;
    for (int r = 0; r < RAILS; r++)
      sum = sum + SUM_BITS'(pool_selected[r]) + SUM_BITS'(sent_selected[r]);
    status_outstanding <= 16'(sum);
  end

endmodule
