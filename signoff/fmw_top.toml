# fmw_top at the base grade: core_clk at 1.0625 GHz (941 ps), on the layout that is built at the fast grade
include = ["signoff/fmw_top.limits.toml", "signoff/fmw_top.common.toml"]
design = "designs/fmw_top.json"

[[mode]]
name = "func"
sdc = ["constraints/fmw_top.func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/fmw_top.shift.sdc"]

[[macro]]
name = "fmw_port"
lef = "build/fmw_port/fmw_port.lef"
gds = "build/fmw_port/final.gds"
lib = { slow = "build/fmw_port/fmw_port_ss.lib", typical = "build/fmw_port/fmw_port_tt.lib", fast = "build/fmw_port/fmw_port_ff.lib" }

# power on the four-rail workload: the specification's aim (section "Power")
[[goal]]
figure = "power_mw"
max = 175
