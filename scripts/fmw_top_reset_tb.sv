// Four-state reset harness of fmw_top: X on every input but clocks and resets
`timescale 1ps/1ps
module fmw_top_reset_tb;

  localparam time RELEASE = 100_000;
  localparam time CHECK_FROM = 50_000;
  localparam time CHECK_UNTIL = RELEASE + 300_000;

  logic core_clk = 1'b0;
  logic port_clk0 = 1'b0;
  logic port_clk1 = 1'b0;
  logic port_clk2 = 1'b0;
  logic port_clk3 = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_rst_n0 = 1'b0;
  logic port_rst_n1 = 1'b0;
  logic port_rst_n2 = 1'b0;
  logic port_rst_n3 = 1'b0;
  logic presetn = 1'b0;

  logic host_valid = 1'bx;
  logic [47:0] host_addr = 'x;
  logic [127:0] host_data = 'x;
  logic [15:0] host_be = 'x;
  logic host_fence = 1'bx;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic rail0_rx_valid = 1'bx;
  logic rail1_rx_valid = 1'bx;
  logic rail2_rx_valid = 1'bx;
  logic rail3_rx_valid = 1'bx;
  logic [255:0] rail0_rx_flit = 'x;
  logic [255:0] rail1_rx_flit = 'x;
  logic [255:0] rail2_rx_flit = 'x;
  logic [255:0] rail3_rx_flit = 'x;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [30:0] scan_in = 'x;

  logic host_ready;
  logic host_fence_done;
  logic host_fence_error;
  logic [3:0] host_fence_window;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic rail0_tx_valid;
  logic rail1_tx_valid;
  logic rail2_tx_valid;
  logic rail3_tx_valid;
  logic [255:0] rail0_tx_flit;
  logic [255:0] rail1_tx_flit;
  logic [255:0] rail2_tx_flit;
  logic [255:0] rail3_tx_flit;
  logic [30:0] scan_out;

  fmw_top dut (.*);

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  always begin
    #640 port_clk0 = ~port_clk0;
    port_clk1 = port_clk0;
    port_clk2 = port_clk0;
    port_clk3 = port_clk0;
  end

  always #5000 pclk = ~pclk;

  // Valid inputs go idle when the resets end and data stays X, so that any X seen later
  // comes from the reset and not from a transfer of unknown data.
  initial begin
    #RELEASE;
    core_rst_n = 1'b1;
    port_rst_n0 = 1'b1;
    port_rst_n1 = 1'b1;
    port_rst_n2 = 1'b1;
    port_rst_n3 = 1'b1;
    presetn = 1'b1;
    host_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    rail0_rx_valid = 1'b0;
    rail1_rx_valid = 1'b0;
    rail2_rx_valid = 1'b0;
    rail3_rx_valid = 1'b0;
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
      sample("host_ready", host_ready);
      sample("host_fence_done", host_fence_done);
      sample("apb_pready", apb_pready);
      sample("apb_irq", apb_irq);
      sample("rail0_tx_valid", rail0_tx_valid);
      sample("rail1_tx_valid", rail1_tx_valid);
      sample("rail2_tx_valid", rail2_tx_valid);
      sample("rail3_tx_valid", rail3_tx_valid);
    end
    $display("reset check: %0d of 8 control outputs unknown", unknown.size());
    if (unknown.size() != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
