# fmw_port at the fast grade: core_clk at 1.1875 GHz (842.1 ps), on the same layout as fmw_port
name = "fmw_port-fast"
include = ["signoff/fmw_port.limits.toml", "signoff/fmw_port.common.toml"]
design = "designs/fmw_port-fast.json"

[[mode]]
name = "func"
sdc = ["constraints/fmw_port.func.sdc"]
vars = { CORE_PERIOD_PS = "842.1" }

[[mode]]
name = "shift"
sdc = ["constraints/fmw_port.shift.sdc"]
