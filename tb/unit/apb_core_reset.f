+incdir+tb/unit
rtl/fmw_pkg.sv
rtl/fmw_sync2.sv
rtl/fmw_reset_sync.sv
rtl/fmw_apb_slave.sv
rtl/fmw_regs.sv
tb/unit/apb_core_reset_tb.sv
