`timescale 1ns/1ps
// Fabric model of one rail: put receiver and acknowledgment sender
module fmw_tb_rail #(
  parameter int RAIL = 0
) (
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         tx_valid,
  input  logic [255:0] tx_flit,
  output logic         rx_valid,
  output logic [255:0] rx_flit
);
  import fmw_tb_pkg::*;

  // A registered output may still show the flit of the edge at which the reset asserted.
  localparam int RESET_GRACE_CYCLES = 3;
  localparam int CUT_PUT_CYCLES = 8;

  logic [255:0] flits[3];
  int count;
  bit previous_valid;
  bit in_reset;
  bit released;
  int quiet_left;
  int grace_left;
  int since_reset;
  longint cycle;
  fmw_tb_ack scheduled[$];
  fmw_tb_ack held[$];
  fmw_tb_ack stale[$];

  initial begin
    rx_valid = 0;
    rx_flit = 0;
    count = 0;
    previous_valid = 0;
    in_reset = 1;
    released = 0;
    quiet_left = ACK_QUIET_CYCLES;
    grace_left = 0;
    since_reset = 0;
    cycle = 0;
  end

  function void schedule(fmw_tb_ack ack);
    int index;
    index = scheduled.size();
    while (index > 0 && scheduled[index - 1].due > ack.due)
      index--;
    scheduled.insert(index, ack);
  endfunction

  function void receive();
    fmw_tb_put put;
    fmw_tb_ack ack;
    bit [31:0] crc;
    if ($isunknown({flits[2], flits[1], flits[0]})) begin
      scoreboard.fail($sformatf("put on rail %0d has unknown bits", RAIL));
      return;
    end
    crc = put_crc(flits[0], flits[1], flits[2]);
    if (flits[2][255:224] != crc)
      scoreboard.fail($sformatf("put of line 0x%011h on rail %0d carries CRC 0x%08h, expected 0x%08h",
                                flits[2][105:64], RAIL, flits[2][255:224], crc));
    put = scoreboard.receive_put(RAIL, flits[0], flits[1], flits[2]);

    // every put is acknowledged, as the fabric would
    ack = new;
    ack.put = put;
    ack.window = flits[2][125:122];
    if (ack_hold[RAIL]) begin
      held.push_back(ack);
    end else begin
      ack.due = cycle + random.range(ack_delay_min[RAIL], ack_delay_max[RAIL]);
      schedule(ack);
    end
  endfunction

  function bit [255:0] ack_flit(bit [3:0] window, bit bad);
    bit [255:0] flit;
    int position;
    for (int i = 0; i < 8; i++)
      flit[32 * i +: 32] = random.next();
    flit[3:0] = window;
    flit[255:224] = ack_crc(flit);
    position = 224 + random.range(0, 31);
    if (bad)
      flit[position] = !flit[position];
    return flit;
  endfunction

  always @(posedge port_clk) begin
    fmw_tb_ack ack;
    bit send;
    bit bad;
    bit quiet;
    bit [3:0] window;
    cycle++;

    // reset and quiet period
    if (port_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      if (!in_reset)
        grace_left = RESET_GRACE_CYCLES;
      else if (grace_left > 0)
        grace_left--;
      in_reset = 1;
      quiet_left = ACK_QUIET_CYCLES;
      since_reset = 0;
      while (scheduled.size() != 0)
        stale.push_back(scheduled.pop_front());
      while (held.size() != 0)
        stale.push_back(held.pop_front());
      ack_inject[RAIL].delete();
    end else begin
      if (in_reset)
        released = 1;
      in_reset = 0;
      grace_left = 0;
      if (quiet_left > 0)
        quiet_left--;
      since_reset++;
    end

    // flits in threes
    if (released) begin
      if (tx_valid === 1'b1) begin
        if (quiet_left > 0 && grace_left == 0)
          scoreboard.fail($sformatf("rail %0d sent a flit in reset or in the quiet period after it", RAIL));
        if (!previous_valid)
          count = 0;
        flits[count] = tx_flit;
        count++;
        if (!$isunknown(tx_flit))
          scoreboard.flit_seen(RAIL, tx_flit);
        if (count == 3) begin
          receive();
          count = 0;
        end
      end else begin
        if (tx_valid !== 1'b0 && !in_reset)
          scoreboard.fail($sformatf("rail%0d_tx_valid is unknown", RAIL));
        if (count != 0) begin
          if (!in_reset && since_reset > CUT_PUT_CYCLES)
            scoreboard.fail($sformatf("put on rail %0d was cut short after %0d flits with no reset", RAIL, count));
          count = 0;
        end
      end
      previous_valid = tx_valid === 1'b1;
    end

    // release held acknowledgments
    if (!ack_hold[RAIL]) begin
      while (held.size() != 0) begin
        ack = held.pop_front();
        ack.due = cycle + random.range(ack_delay_min[RAIL], ack_delay_max[RAIL]);
        schedule(ack);
      end
    end

    // One acknowledgment a cycle: stale ones first, in the first cycle after a reset, then
    // injected ones, then those that are due.
    send = 0;
    bad = 0;
    quiet = 0;
    ack = null;
    window = 0;
    if (!in_reset) begin
      if (stale.size() != 0) begin
        ack = stale.pop_front();
        send = 1;
        window = ack.window;
        if (ack.put != null)
          scoreboard.ack_driven(RAIL, ack.put, 1'b1);
      end else if (ack_inject[RAIL].size() != 0) begin
        {quiet, bad, window} = ack_inject[RAIL].pop_front();
        send = 1;
        if (!quiet)
          scoreboard.extra_ack_driven(RAIL, window, !bad);
      end else if (scheduled.size() != 0 && scheduled[0].due <= cycle) begin
        ack = scheduled.pop_front();
        send = 1;
        window = ack.window;
        if (ack_bad_next[RAIL] > 0) begin
          ack_bad_next[RAIL]--;
          bad = 1;
        end
        if (ack.put != null)
          scoreboard.ack_driven(RAIL, ack.put, !bad);
      end
    end
    rx_valid <= send;
    rx_flit <= send ? ack_flit(window, bad) : {random.next64(), random.next64(), random.next64(), random.next64()};
  end

endmodule
