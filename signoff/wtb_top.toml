include = "signoff/wtb_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/wtb_top/results/asap7/wtb_top/base/1_2_yosys.v"
odb = "build/flow/wtb_top/results/asap7/wtb_top/base/6_final.odb"
gds = "build/flow/wtb_top/results/asap7/wtb_top/base/6_final.gds"

[[mode]]
name = "full"
sdc = ["constraints/wtb_top/full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/wtb_top/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wtb_top/shift.sdc"]

# scan inputs in the functional modes, where only shift takes them, held to the fabric's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["full", "half"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# the channel partition, hardened once and placed four times
[[macro]]
name = "wtb_chan"
lef = "build/flow/wtb_chan/abstract/wtb_chan.lef"
gds = "build/flow/wtb_chan/results/asap7/wtb_chan/base/6_final.gds"
lib = { slow = "build/flow/wtb_chan/abstract/wtb_chan_slow.lib", typical = "build/flow/wtb_chan/abstract/wtb_chan_typical.lib", fast = "build/flow/wtb_chan/abstract/wtb_chan_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts at each hop between clock trees, transparent while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and chained on the placed database"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "cfg_rst_n"]
reason = "raw resets, each taken by the reset synchronizer of its clock"

[[crossing]]
scheme = "synchroniser"
from = ["lrst_n*", "u_chan*.rate_ack", "u_chan*.link_req"]
reason = "link resets and partition status levels, taken by the register file's status synchronizer"

[[crossing]]
scheme = "other"
from = ["phy_rate_half"]
reason = "taken only by the synchronizers inside each partition, which the partition's own run judges"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level", "u_fab_rst_sync.sync_q2"]
reason = "four-phase request and acknowledge and the fab_clk reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.we_pin", "u_regs.addr_pin*", "u_regs.wdata_pin*", "u_regs.read_hold*"]
reason = "address, data and read data held while the request or acknowledge is open, sampled only after its synchronizer"
