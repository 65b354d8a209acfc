{
  "top": "fmw_top",
  "files": [
    "rtl/fmw_pkg.sv",
    "rtl/fmw_clock_gate.sv",
    "rtl/fmw_sync2.sv",
    "rtl/fmw_reset_sync.sv",
    "rtl/fmw_crc32.sv",
    "rtl/fmw_async_fifo.sv",
    "rtl/fmw_port_reset.sv",
    "rtl/fmw_link_rx.sv",
    "rtl/fmw_framer.sv",
    "rtl/fmw_ack_parser.sv",
    "rtl/fmw_link_ack.sv",
    "rtl/fmw_port.sv",
    "rtl/fmw_sram_64x64.sv",
    "rtl/fmw_sram_128x64.sv",
    "rtl/fmw_intake.sv",
    "rtl/fmw_window_match.sv",
    "rtl/fmw_directory.sv",
    "rtl/fmw_line_store.sv",
    "rtl/fmw_fence_walk.sv",
    "rtl/fmw_pipe.sv",
    "rtl/fmw_apb_slave.sv",
    "rtl/fmw_regs.sv",
    "rtl/fmw_victim_pool.sv",
    "rtl/fmw_link_tx.sv",
    "rtl/fmw_put_counts.sv",
    "rtl/fmw_fence_ctrl.sv",
    "rtl/fmw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "port_clk0", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "port_clk1", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "port_clk2", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "port_clk3", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "port_rst_n0", "active": "low", "sync": false},
    {"port": "port_rst_n1", "active": "low", "sync": false},
    {"port": "port_rst_n2", "active": "low", "sync": false},
    {"port": "port_rst_n3", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fmw_tb",
    "files": ["tb/fmw_tb_pkg.sv", "tb/fmw_tb_host.sv", "tb/fmw_tb_apb.sv", "tb/fmw_tb_rail.sv", "tb/fmw_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/vectors"],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": ["+test=basic,rail_masks +seed=1,13", "+test=vectors,workload_rail +seed=1,17",
                 "+test=set_collide,rail_zero,window_overlap +seed=3,15,24",
                 "+test=fence,rail_resets,fence_port_reset +seed=4,16,23",
                 "+test=random,rail_node_zero +seed=5,18", "+test=crc,rail_midtraffic +seed=6,14",
                 "+test=reset_core,rail_write_reset +seed=7,19", "+test=reset_port,rail_out +seed=8,20",
                 "+test=reset_all,rail_first_access +seed=9,21", "+test=apb,rail_write_cut +seed=10,22", "+test=workload +seed=11", "+test=cycling +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmw_ref.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fmw_port"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/fmw_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
