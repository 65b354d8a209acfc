# fmw_port: the parts of its sign-off that both grades share, read by fmw_port.toml and fmw_port-fast.toml

[files]
synth = "build/fmw_port/synth/fmw_port.v"
def = "build/fmw_port/final.def"
gds = "build/fmw_port/final.gds"

# Partition budgets; the top keeps the other 450 ps of each link path. Every port is driven
# by a BUFx4 of the top and loads one buffer input and a channel wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In shift mode the port_clk scan chain and the rail inputs keep 100 ps of hold inside the
# partition, since the test clock reaches their registers through the port_clk tree.
[[timing.port]]
name = "scan_in[4]"
modes = ["shift"]
input_ns = [-0.100, 4.0]

[[timing.port]]
name = "rail_rx*"
modes = ["shift"]
input_ns = [-0.100, 4.0]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# The transmit flits go straight to the top's rail ports, which the PHY times against port_clk at
# the top's pin, so they are timed from this partition's clock pin.
[[timing.port]]
name = "rail_tx_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
against = "pin"

[[timing.port]]
name = "rail_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_put_fifo.write_gray", "u_put_fifo.read_gray", "u_ack_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.port_ready"]
reason = "the end of the quiet period after a port reset, a level that rises once per reset, into core_clk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_put_fifo.g_entry*", "u_ack_fifo.g_entry*"]
reason = "FIFO words are read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n", "u_reset.u_core_link_sync.stage2", "u_reset.u_port_link_sync.stage2"]
reason = "each reset asserts at once and is released through the synchronizer of the next domain"
modes = ["func"]

# The partition is tested where it stands, in the top's testbench, so the top's SRAM models are needed too.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
