# fmw_port at the base grade: core_clk at 1.0625 GHz (941 ps), on the layout that is built at the fast grade
include = ["signoff/fmw_port.limits.toml", "signoff/fmw_port.common.toml"]
design = "designs/fmw_port.json"

[[mode]]
name = "func"
sdc = ["constraints/fmw_port.func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/fmw_port.shift.sdc"]
