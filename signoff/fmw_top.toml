include = "signoff/fmw_top.limits.toml"
design = "designs/fmw_top.json"

[files]
synth = "build/fmw_top/synth/fmw_top.v"
def = "build/fmw_top/final.def"
gds = "build/fmw_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmw_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fmw_port"
lef = "build/fmw_port/fmw_port.lef"
gds = "build/fmw_port/final.gds"
lib = { slow = "build/fmw_port/fmw_port_ss.lib", typical = "build/fmw_port/fmw_port_tt.lib", fast = "build/fmw_port/fmw_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
