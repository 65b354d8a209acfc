+incdir+tb/unit
rtl/fmw_pkg.sv
rtl/fmw_clock_gate.sv
rtl/fmw_sync2.sv
rtl/fmw_reset_sync.sv
rtl/fmw_crc32.sv
rtl/fmw_async_fifo.sv
rtl/fmw_port_reset.sv
rtl/fmw_link_rx.sv
rtl/fmw_framer.sv
rtl/fmw_ack_parser.sv
rtl/fmw_link_ack.sv
rtl/fmw_port.sv
rtl/fmw_link_tx.sv
rtl/fmw_put_counts.sv
tb/fmw_tb_pkg.sv
tb/unit/ack_port_reset_tb.sv
