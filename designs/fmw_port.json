{
  "top": "fmw_port",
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
    "rtl/fmw_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "port_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmw_tb",
    "files": [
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
      "rtl/fmw_top.sv",
      "tb/fmw_tb_pkg.sv",
      "tb/fmw_tb_host.sv",
      "tb/fmw_tb_apb.sv",
      "tb/fmw_tb_rail.sv",
      "tb/fmw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=basic",
      "+test=vectors",
      "+test=set_collide,window_overlap +seed=3,24",
      "+test=fence,fence_port_reset +seed=4,23",
      "+test=random +seed=5",
      "+test=crc +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_port +seed=8",
      "+test=reset_all +seed=9",
      "+test=apb +seed=10",
      "+test=workload +seed=11",
      "+test=cycling +seed=12"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/fmw_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fmw_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
