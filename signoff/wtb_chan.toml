include = "signoff/wtb_chan.limits.toml"
design = "designs/wtb_chan.json"

[files]
synth = "build/flow/wtb_chan/results/asap7/wtb_chan/base/1_2_yosys.v"
odb = "build/flow/wtb_chan/results/asap7/wtb_chan/base/6_final.odb"
gds = "build/flow/wtb_chan/results/asap7/wtb_chan/base/6_final.gds"

[[mode]]
name = "full"
sdc = ["constraints/wtb_chan/full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/wtb_chan/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wtb_chan/shift.sdc"]

# fabric side, registered at both ends; the top's side takes 60% of the fab_clk period
[[timing.port]]
name = ["dsc_*", "ret_*", "fab_rst", "set_window*"]
modes = ["full", "half"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

# flit ports, as the top's own, against the lclk pin edge
# scan ports in the functional modes, where only shift uses them, held to the fabric's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["full", "half"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = ["lnk*"]
modes = ["full"]
input_ns = [0.230, 0.800]
output_ns = [-0.200, 0.500]
against = "pin"

[[timing.port]]
name = ["lnk*"]
modes = ["half"]
input_ns = [0.230, 1.450]
output_ns = [-0.200, 1.150]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the top's write buffer, simulated by the bench around the partition
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and chained on the placed database"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["lrst_n"]
reason = "the raw link reset, taken by the reset synchronizer of the link clock"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rate_half"]
reason = "the PHY's rate request, taken by a synchronizer on each link clock in the clock switch"

# clock switch
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_switch.enable_f", "u_clk_switch.enable_h"]
reason = "each gate enable of the glitch-free mux is seen by the other link clock through a synchronizer"

# replay ring and return fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.written_gray*", "u_ring.free_gray*", "u_ret_fifo.write_gray*", "u_ret_fifo.read_gray*"]
gated_by = ["u_ring.fab_ring_reset", "u_ring.link_ring_reset", "u_ret_fifo.fab_ring_reset", "u_ret_fifo.link_ring_reset"]
reason = "Gray pointers that move one place per source cycle, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ret_fifo.storage*"]
reason = "return fifo words, read on fab_clk only after the synchronized write pointer has passed them"

# reset handshake between the fab and link sides
[[crossing]]
scheme = "synchroniser"
from = ["link_request", "link_ring_reset", "link_in_reset"]
reason = "levels of the reset handshake, each into a two-flop synchronizer"
