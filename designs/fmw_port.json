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
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "port_clk", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "port_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/fmw_port.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
