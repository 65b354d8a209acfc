// Fandango-FMW store engine top level
module fmw_top
  import fmw_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk0,
  input  logic         port_clk1,
  input  logic         port_clk2,
  input  logic         port_clk3,
  input  logic         port_rst_n0,
  input  logic         port_rst_n1,
  input  logic         port_rst_n2,
  input  logic         port_rst_n3,
  input  logic         pclk,
  input  logic         presetn,

  // host store port
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [47:0]  host_addr,
  input  logic [127:0] host_data,
  input  logic [15:0]  host_be,
  input  logic         host_fence,
  output logic         host_fence_done,
  output logic         host_fence_error,
  output logic [3:0]   host_fence_window,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // rails
  output logic         rail0_tx_valid,
  output logic [255:0] rail0_tx_flit,
  input  logic         rail0_rx_valid,
  input  logic [255:0] rail0_rx_flit,
  output logic         rail1_tx_valid,
  output logic [255:0] rail1_tx_flit,
  input  logic         rail1_rx_valid,
  input  logic [255:0] rail1_rx_flit,
  output logic         rail2_tx_valid,
  output logic [255:0] rail2_tx_flit,
  input  logic         rail2_rx_valid,
  input  logic [255:0] rail2_rx_flit,
  output logic         rail3_tx_valid,
  output logic [255:0] rail3_tx_flit,
  input  logic         rail3_rx_valid,
  input  logic [255:0] rail3_rx_flit,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains enter here only once the flow has stitched them.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst_n;
  logic apb_rst_n;
  logic core_up_apb;

  fmw_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  fmw_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // The APB side learns of a core reset through its own synchronizer. The APB state machine takes
  // the level as data, so it changes only at pclk edges, and the core reset's minimum low time
  // keeps it low over enough edges that a pending request is always dropped and answered.
  fmw_reset_sync #(.ASSERT_AT_EDGE(1'b1)) u_core_reset_apb (
    .clk       (pclk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_up_apb)
  );

  // APB and registers
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        rail_access;
  logic        irq_core;

  logic [NUM_WINDOWS-1:0]       win_enable;
  logic [NUM_WINDOWS-1:0][41:0] win_base;
  logic [NUM_WINDOWS-1:0][41:0] win_limit;
  logic [NUM_WINDOWS-1:0][31:0] win_seed;
  logic [NUM_WINDOWS-1:0][15:0] win_node_base;
  logic [NUM_WINDOWS-1:0][15:0] win_node_count;
  logic [RAILS-1:0]             rail_enable;
  logic [31:0]                  fence_timeout;
  logic [WINDOW_BITS-1:0]       status_window;
  logic [15:0]                  status_outstanding;

  fmw_apb_slave u_apb (
    .pclk         (pclk),
    .pclk_rst_n   (apb_rst_n),
    .core_up_pclk (core_up_apb),
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .reg_access   (reg_access),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .rail_access  (rail_access),
    .rail_enable  (rail_enable),
    .irq_core     (irq_core)
  );

  logic                   no_window;
  logic                   fence_timed_out;
  logic                   ack_underflow;
  logic [NUM_WINDOWS-1:0] puts_lost;
  logic [RAILS-1:0]       crc_error;

  fmw_regs u_regs (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .rail_access        (rail_access),
    .win_enable         (win_enable),
    .win_base           (win_base),
    .win_limit          (win_limit),
    .win_seed           (win_seed),
    .win_node_base      (win_node_base),
    .win_node_count     (win_node_count),
    .rail_enable        (rail_enable),
    .fence_timeout      (fence_timeout),
    .status_window      (status_window),
    .status_outstanding (status_outstanding),
    .no_window          (no_window),
    .fence_timed_out    (fence_timed_out),
    .ack_underflow      (ack_underflow),
    .puts_lost          (puts_lost),
    .crc_error          (crc_error),
    .irq                (irq_core)
  );

  // store pipeline
  logic [POOL_INDEX_BITS:0]  pool_free;
  logic                      vic_valid;
  logic [511:0]              vic_data;
  logic [63:0]               vic_mask;
  logic [LINE_ADDR_BITS-1:0] vic_line_addr;
  logic [NODE_BITS-1:0]      vic_node;
  logic [WINDOW_BITS-1:0]    vic_window;
  logic [1:0]                vic_rail;
  logic                      fence_walk_done;
  logic [WINDOW_BITS-1:0]    fence_walk_window;

  fmw_pipe u_pipe (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .host_valid        (host_valid),
    .host_ready        (host_ready),
    .host_addr         (host_addr),
    .host_data         (host_data),
    .host_be           (host_be),
    .host_fence        (host_fence),
    .win_enable        (win_enable),
    .win_base          (win_base),
    .win_limit         (win_limit),
    .win_seed          (win_seed),
    .win_node_base     (win_node_base),
    .win_node_count    (win_node_count),
    .rail_enable       (rail_enable),
    .pool_free         (pool_free),
    .vic_valid         (vic_valid),
    .vic_data          (vic_data),
    .vic_mask          (vic_mask),
    .vic_line_addr     (vic_line_addr),
    .vic_node          (vic_node),
    .vic_window        (vic_window),
    .vic_rail          (vic_rail),
    .fence_walk_done   (fence_walk_done),
    .fence_walk_window (fence_walk_window),
    .fence_complete    (host_fence_done),
    .no_window         (no_window)
  );

  // victim pool and links
  logic [RAILS-1:0]                  head_valid;
  logic [RAILS-1:0][WINDOW_BITS-1:0] head_window;
  logic [RAILS-1:0][1:0]             head_beat;
  logic [RAILS-1:0][255:0]           beat_data;
  logic [RAILS-1:0]                  put_done;

  logic [RAILS-1:0]                  link_put_valid;
  logic [RAILS-1:0][255:0]           link_put_data;
  logic [RAILS-1:0]                  link_put_credit;
  logic [RAILS-1:0]                  link_ack_valid;
  logic [RAILS-1:0][WINDOW_BITS-1:0] link_ack_window;
  logic [RAILS-1:0]                  link_crc_error;
  logic [RAILS-1:0]                  link_port_reset;
  logic [RAILS-1:0]                  port_reset;

  fmw_victim_pool u_pool (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .vic_valid     (vic_valid),
    .vic_data      (vic_data),
    .vic_mask      (vic_mask),
    .vic_line_addr (vic_line_addr),
    .vic_node      (vic_node),
    .vic_window    (vic_window),
    .vic_rail      (vic_rail),
    .pool_free     (pool_free),
    .head_valid    (head_valid),
    .head_window   (head_window),
    .head_beat     (head_beat),
    .beat_data     (beat_data),
    .put_done      (put_done)
  );

  for (genvar r = 0; r < RAILS; r++) begin : g_link
    fmw_link_tx u_link_tx (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .head_valid      (head_valid[r]),
      .beat_data       (beat_data[r]),
      .beat            (head_beat[r]),
      .put_done        (put_done[r]),
      .link_put_credit (link_put_credit[r]),
      .link_port_reset (link_port_reset[r]),
      .link_crc_error  (link_crc_error[r]),
      .link_put_valid  (link_put_valid[r]),
      .link_put_data   (link_put_data[r]),
      .port_reset      (port_reset[r]),
      .crc_error       (crc_error[r])
    );
  end

  // counts and fences
  logic [NUM_WINDOWS-1:0] pool_empty;
  logic [NUM_WINDOWS-1:0] sent_empty;

  fmw_put_counts u_counts (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .enter_valid        (vic_valid),
    .enter_window       (vic_window),
    .enter_rail         (vic_rail),
    .leave_valid        (put_done),
    .leave_window       (head_window),
    .ack_valid          (link_ack_valid),
    .ack_window         (link_ack_window),
    .port_reset         (port_reset),
    .clear_valid        (fence_timed_out),
    .clear_window       (host_fence_window),
    .status_window      (status_window),
    .status_outstanding (status_outstanding),
    .pool_empty         (pool_empty),
    .sent_empty         (sent_empty),
    .puts_lost          (puts_lost),
    .ack_underflow      (ack_underflow)
  );

  fmw_fence_ctrl u_fence (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .walk_done      (fence_walk_done),
    .walk_window    (fence_walk_window),
    .pool_empty     (pool_empty),
    .sent_empty     (sent_empty),
    .timeout_cycles (fence_timeout),
    .fence_done     (host_fence_done),
    .fence_error    (host_fence_error),
    .fence_window   (host_fence_window),
    .timed_out      (fence_timed_out)
  );

  // rail partitions
  logic [RAILS-1:0][PORT_SCAN_CHAINS-1:0] port_scan_out;

  fmw_port u_port0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk0),
    .port_rst_n      (port_rst_n0),
    .link_put_valid  (link_put_valid[0]),
    .link_put_data   (link_put_data[0]),
    .link_put_credit (link_put_credit[0]),
    .link_ack_valid  (link_ack_valid[0]),
    .link_ack_window (link_ack_window[0]),
    .link_crc_error  (link_crc_error[0]),
    .link_port_reset (link_port_reset[0]),
    .rail_tx_valid   (rail0_tx_valid),
    .rail_tx_flit    (rail0_tx_flit),
    .rail_rx_valid   (rail0_rx_valid),
    .rail_rx_flit    (rail0_rx_flit),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_OWN_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[0])
  );

  fmw_port u_port1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk1),
    .port_rst_n      (port_rst_n1),
    .link_put_valid  (link_put_valid[1]),
    .link_put_data   (link_put_data[1]),
    .link_put_credit (link_put_credit[1]),
    .link_ack_valid  (link_ack_valid[1]),
    .link_ack_window (link_ack_window[1]),
    .link_crc_error  (link_crc_error[1]),
    .link_port_reset (link_port_reset[1]),
    .rail_tx_valid   (rail1_tx_valid),
    .rail_tx_flit    (rail1_tx_flit),
    .rail_rx_valid   (rail1_rx_valid),
    .rail_rx_flit    (rail1_rx_flit),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_OWN_SCAN_CHAINS + PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[1])
  );

  fmw_port u_port2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk2),
    .port_rst_n      (port_rst_n2),
    .link_put_valid  (link_put_valid[2]),
    .link_put_data   (link_put_data[2]),
    .link_put_credit (link_put_credit[2]),
    .link_ack_valid  (link_ack_valid[2]),
    .link_ack_window (link_ack_window[2]),
    .link_crc_error  (link_crc_error[2]),
    .link_port_reset (link_port_reset[2]),
    .rail_tx_valid   (rail2_tx_valid),
    .rail_tx_flit    (rail2_tx_flit),
    .rail_rx_valid   (rail2_rx_valid),
    .rail_rx_flit    (rail2_rx_flit),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_OWN_SCAN_CHAINS + 2 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[2])
  );

  fmw_port u_port3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk3),
    .port_rst_n      (port_rst_n3),
    .link_put_valid  (link_put_valid[3]),
    .link_put_data   (link_put_data[3]),
    .link_put_credit (link_put_credit[3]),
    .link_ack_valid  (link_ack_valid[3]),
    .link_ack_window (link_ack_window[3]),
    .link_crc_error  (link_crc_error[3]),
    .link_port_reset (link_port_reset[3]),
    .rail_tx_valid   (rail3_tx_valid),
    .rail_tx_flit    (rail3_tx_flit),
    .rail_rx_valid   (rail3_rx_valid),
    .rail_rx_flit    (rail3_rx_flit),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[TOP_OWN_SCAN_CHAINS + 3 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[3])
  );

  // The top's own chains are stitched by the flow after placement, so they read 0 here.
  assign scan_out = {port_scan_out, TOP_OWN_SCAN_CHAINS'(0)};

endmodule
