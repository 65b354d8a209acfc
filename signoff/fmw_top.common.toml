# fmw_top: the parts of its sign-off that both grades share, read by fmw_top.toml and fmw_top-fast.toml

[files]
synth = "build/fmw_top/layout/synth.v"
def = "build/fmw_top/final.def"
gds = "build/fmw_top/final.gds"

# Power takes the four-rail scattered workload, the activity run that the requirements name.
[power]
workload = "test=workload,seed=11"

# The port_clk scan chains of the partitions keep the rail budget in the functional mode.
[[timing.port]]
name = "scan_*[15]"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "scan_*[20]"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "scan_*[25]"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "scan_*[30]"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# The pclk scan chain keeps the APB budget in the functional mode.
[[timing.port]]
name = "scan_*[10]"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The other scan ports are timed like the host port in the functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.420]

# In the shift mode every port is timed against the 10 ns test clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every input is driven by a BUFx4 of the surrounding chip, and every output loads one buffer
# input and a short wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
reason = "the partition's reset pins lead only to its own reset synchronizers, which the partition's sign-off run checks"
modes = ["func"]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.request", "u_regs.irq"]
reason = "the APB handshake's request and acknowledge levels and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_apb.reg_addr"]
to = ["u_counts.status_select", "u_regs.access_addr"]
reason = "the core-side copy of the held APB address and its window decode are loaded in every core cycle; the APB side changes the address no later than it raises the request, so by the time the request has passed its two-flop synchronizer the copy has been loaded again from a settled address, and a value caught while the address changed is never used"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_wdata", "u_apb.reg_write"]
reason = "the APB side holds the write data and direction stable from before it raises the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_data", "u_apb.answer_error"]
reason = "the core side holds its answer stable from before it raises the acknowledge until the request falls"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
reason = "each reset asserts at once and is released through a reset synchronizer in each domain it reaches"
modes = ["func"]
