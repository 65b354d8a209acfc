// Four-state reset harness of fmw_port: X on every input but clocks and resets
`timescale 1ps/1ps
module fmw_port_reset_tb;

  localparam time RELEASE = 100_000;
  localparam time CHECK_FROM = 50_000;
  localparam time CHECK_UNTIL = RELEASE + 300_000;

  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  logic link_put_valid = 1'bx;
  logic [255:0] link_put_data = 'x;
  logic rail_rx_valid = 1'bx;
  logic [255:0] rail_rx_flit = 'x;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = 'x;
  logic link_put_credit;
  logic link_ack_valid;
  logic [3:0] link_ack_window;
  logic link_crc_error;
  logic link_port_reset;
  logic rail_tx_valid;
  logic [255:0] rail_tx_flit;
  logic [4:0] scan_out;

  fmw_port dut (.*);

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  always #640 port_clk = ~port_clk;

  // Valid inputs go idle when the resets end and data stays X, so that any X seen later
  // comes from the reset and not from a transfer of unknown data.
  initial begin
    #RELEASE;
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    link_put_valid = 1'b0;
    rail_rx_valid = 1'b0;
  end

  int unknown [string];

  task automatic sample(string name, logic value);
    if ($isunknown(value) && !unknown.exists(name)) begin
      unknown[name] = 1;
      $display("unknown %s at %0t ps", name, $time);
    end
  endtask

  initial begin
    #CHECK_FROM;
    while ($time < CHECK_UNTIL) begin
      @(negedge core_clk);
      sample("link_put_credit", link_put_credit);
      sample("link_ack_valid", link_ack_valid);
      sample("link_crc_error", link_crc_error);
      sample("link_port_reset", link_port_reset);
      sample("rail_tx_valid", rail_tx_valid);
    end
    $display("reset check: %0d of 5 control outputs unknown", unknown.size());
    if (unknown.size() != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
