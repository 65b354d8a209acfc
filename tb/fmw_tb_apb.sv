`timescale 1ns/1ps
// APB3 requester
module fmw_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import fmw_tb_pkg::*;

  localparam int MIN_WAIT_STATES = 2;
  localparam int MAX_WAIT_STATES = 8;
  localparam realtime DRIVE_DELAY = 1.0;

  // Transfers run one at a time from a queue, so that the callers stay small.
  apb_transfer_t requests[$];
  apb_transfer_t results[int];
  int submitted;
  int completed;
  int wait_states;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    submitted = 0;
    completed = 0;
  end

  // A read with a nonzero compare_mask is compared with the scoreboard's register mirror, and
  // a write that ends well updates the mirror.
  function int submit(bit write, bit [11:0] address, bit [31:0] data, apb_outcome_t outcome, bit [31:0] compare_mask);
    apb_transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.outcome = outcome;
    transfer.compare_mask = compare_mask;
    transfer.error = 0;
    transfer.dropped = 0;
    transfer.started = 0;
    transfer.finished = 0;
    requests.push_back(transfer);
    submitted++;
    return submitted;
  endfunction

  function void judge(apb_transfer_t transfer);
    string kind;
    bit [31:0] expected;
    kind = "read";
    if (transfer.write)
      kind = "write";
    if (transfer.outcome == APB_OKAY && transfer.dropped)
      scoreboard.fail($sformatf("%s of 0x%03h got no response", kind, transfer.address));
    if (transfer.outcome == APB_OKAY && transfer.error)
      scoreboard.fail($sformatf("%s of 0x%03h ended with apb_pslverr", kind, transfer.address));
    if (transfer.outcome == APB_SLVERR && (transfer.dropped || !transfer.error))
      scoreboard.fail($sformatf("%s of 0x%03h ended without apb_pslverr", kind, transfer.address));
    if (transfer.dropped || transfer.error)
      return;
    if (transfer.write) begin
      scoreboard.register_written(transfer.address, transfer.data);
    end else if (transfer.compare_mask != 0) begin
      expected = scoreboard.register_value(transfer.address);
      if (((transfer.data ^ expected) & transfer.compare_mask) != 0)
        scoreboard.fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", transfer.address, transfer.data,
                                  expected));
    end
  endfunction

  function apb_transfer_t result(int ticket);
    apb_transfer_t transfer;
    transfer = results[ticket];
    results.delete(ticket);
    return transfer;
  endfunction

  // Signals change 1 ns after an edge, well away from the edges at which they are sampled.
  initial begin
    apb_transfer_t transfer;
    forever begin
      while (requests.size() == 0)
        @(posedge pclk);
      transfer = requests.pop_front();
      while (presetn !== 1'b1)
        @(posedge pclk);
      #(DRIVE_DELAY);

      // setup phase
      transfer.started = $realtime;
      if (transfer.write)
        scoreboard.write_started(transfer.address, transfer.data);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = transfer.write;
      apb_paddr = transfer.address;
      apb_pwdata = transfer.data;
      @(posedge pclk);
      #(DRIVE_DELAY);

      // access phase
      apb_penable = 1'b1;
      wait_states = 0;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          transfer.dropped = 1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        if (apb_pready !== 1'b0)
          scoreboard.fail("apb_pready is unknown");
        wait_states++;
        if (wait_states > MAX_WAIT_STATES) begin
          scoreboard.fail($sformatf("apb_pready did not rise within %0d cycles of the access to 0x%03h", MAX_WAIT_STATES,
                                    transfer.address));
          transfer.dropped = 1;
          break;
        end
      end
      transfer.finished = $realtime;
      if (!transfer.dropped) begin
        if (wait_states < MIN_WAIT_STATES)
          scoreboard.fail($sformatf("apb_pready rose after %0d wait states on the access to 0x%03h", wait_states,
                                    transfer.address));
        if ($isunknown(apb_pslverr) || (!transfer.write && $isunknown(apb_prdata)))
          scoreboard.fail($sformatf("apb_pslverr or apb_prdata is unknown on the access to 0x%03h", transfer.address));
        transfer.error = apb_pslverr === 1'b1;
        if (!transfer.write)
          transfer.data = apb_prdata;
        if (transfer.error && !transfer.write && apb_prdata !== 0)
          scoreboard.fail($sformatf("read of 0x%03h with apb_pslverr returned 0x%08h, not 0", transfer.address, apb_prdata));
      end
      if (transfer.write)
        scoreboard.write_ended(transfer.address, transfer.data, transfer.error, transfer.dropped);
      #(DRIVE_DELAY);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      judge(transfer);
      completed++;
      results[completed] = transfer;
    end
  end

  // A reset of the requester ends its transfer at once.
  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

endmodule
