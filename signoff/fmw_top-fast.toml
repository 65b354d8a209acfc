# fmw_top at the fast grade: core_clk at 1.1875 GHz (842.1 ps), on the same layout as fmw_top
name = "fmw_top-fast"
include = ["signoff/fmw_top.limits.toml", "signoff/fmw_top.common.toml"]
design = "designs/fmw_top-fast.json"

[[mode]]
name = "func"
sdc = ["constraints/fmw_top.func.sdc"]
vars = { CORE_PERIOD_PS = "842.1" }

[[mode]]
name = "shift"
sdc = ["constraints/fmw_top.shift.sdc"]

[[macro]]
name = "fmw_port"
lef = "build/fmw_port/fmw_port.lef"
gds = "build/fmw_port/final.gds"
lib = { slow = "build/fmw_port/fmw_port_ss.lib", typical = "build/fmw_port/fmw_port_tt.lib", fast = "build/fmw_port/fmw_port_ff.lib" }
report = "build/signoff/fmw_port-fast/report.json"

# power on the four-rail workload at the fast grade: the specification's aim (section "Fast grade")
[[goal]]
figure = "power_mw"
max = 185
