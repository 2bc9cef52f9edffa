include = "signoff/wtb_top.limits.toml"
design = "design.json"
# The SDC audits of the flat top (about 160,000 cells with the partitions) took over an hour
# a mode at SS on a loaded machine (run top-final-4), past the time-out at the default patience.
patience = 6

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

# byte offset within a line
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]", "s_axi_awaddr[4]", "s_axi_awaddr[5]"]
reason = "a write covers one 64 B line and selects its bytes by s_axi_wstrb, so the byte offset within the line is not read"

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
scheme = "other"
from = ["lrst_n*"]
to = ["u_chan*.lrst_n"]
reason = "each link reset into its partition, whose own reset synchronizer takes it; the partition's own run judges that synchronizer"

# scan chain hops between clock trees
# A partition's scan pins reach only the scan input of its first scan flop, or come from its
# last; the partition's timing view shows them as data pins of its link clocks. In the
# functional modes scan_en is 0 and no scan input is selected; in shift the hops are timed.
[[crossing]]
scheme = "other"
from = ["scan_in*", "u_chan*.scan_out*"]
to = ["u_chan*.scan_in*"]
reason = "scan chain hop into a partition: the pin feeds the scan input of the partition's first scan flop, which scan_en = 0 leaves unselected in the functional modes"

[[crossing]]
scheme = "other"
from = ["u_regs.wdata_pin*"]
to = ["scan_out*"]
reason = "the last scan flop of a chain drives its scan_out port, which carries nothing in the functional modes"

[[crossing]]
scheme = "other"
from = ["u_chan*.rate_ack"]
to = ["phy_rate_ack*"]
reason = "each partition's rate acknowledge leaves as a level to the PHY, which samples it at any phase"

[[crossing]]
scheme = "synchroniser"
from = ["lrst_n*", "u_chan*.rate_ack"]
reason = "link resets and the partitions' rate acknowledges, taken by the register file's status synchronizer; the link request leaves the partition's timing view on fab_clk and is no crossing here"

[[crossing]]
scheme = "other"
from = ["phy_rate_half"]
reason = "taken only by the synchronizers inside each partition, which the partition's own run judges"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level", "u_regs.fab_reset_level", "u_regs.fab_reset_seen"]
reason = "four-phase request and acknowledge, the fab_clk reset level held until the cfg_clk side has seen it, and its return, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.we_pin", "u_regs.addr_pin*", "u_regs.wdata_pin*", "u_regs.read_hold*"]
reason = "address, data and read data held while the request or acknowledge is open, sampled only after its synchronizer"

# supplies from the microbumps, 50 um apart for each rail: VDD bumps over the M9 VDD straps
# (x = 31.08 + 50k um) at y = 25, 75, 125, 175 and 225 um, VSS bumps over the VSS straps
# (x = 6.08 + 50k um) at y = 50, 100, 150 and 200 um, each bump's 16 um pad taken as three
# points along its strap
[power]
sources.VDD = [
  ["M9", 31.08, 18], ["M9", 31.08, 25], ["M9", 31.08, 32], ["M9", 31.08, 68], ["M9", 31.08, 75], ["M9", 31.08, 82],
  ["M9", 31.08, 118], ["M9", 31.08, 125], ["M9", 31.08, 132], ["M9", 31.08, 168], ["M9", 31.08, 175], ["M9", 31.08, 182],
  ["M9", 31.08, 218], ["M9", 31.08, 225], ["M9", 31.08, 232],
  ["M9", 81.08, 18], ["M9", 81.08, 25], ["M9", 81.08, 32], ["M9", 81.08, 68], ["M9", 81.08, 75], ["M9", 81.08, 82],
  ["M9", 81.08, 118], ["M9", 81.08, 125], ["M9", 81.08, 132], ["M9", 81.08, 168], ["M9", 81.08, 175], ["M9", 81.08, 182],
  ["M9", 81.08, 218], ["M9", 81.08, 225], ["M9", 81.08, 232],
  ["M9", 131.08, 18], ["M9", 131.08, 25], ["M9", 131.08, 32], ["M9", 131.08, 68], ["M9", 131.08, 75], ["M9", 131.08, 82],
  ["M9", 131.08, 118], ["M9", 131.08, 125], ["M9", 131.08, 132], ["M9", 131.08, 168], ["M9", 131.08, 175], ["M9", 131.08, 182],
  ["M9", 131.08, 218], ["M9", 131.08, 225], ["M9", 131.08, 232],
  ["M9", 181.08, 18], ["M9", 181.08, 25], ["M9", 181.08, 32], ["M9", 181.08, 68], ["M9", 181.08, 75], ["M9", 181.08, 82],
  ["M9", 181.08, 118], ["M9", 181.08, 125], ["M9", 181.08, 132], ["M9", 181.08, 168], ["M9", 181.08, 175], ["M9", 181.08, 182],
  ["M9", 181.08, 218], ["M9", 181.08, 225], ["M9", 181.08, 232],
  ["M9", 231.08, 18], ["M9", 231.08, 25], ["M9", 231.08, 32], ["M9", 231.08, 68], ["M9", 231.08, 75], ["M9", 231.08, 82],
  ["M9", 231.08, 118], ["M9", 231.08, 125], ["M9", 231.08, 132], ["M9", 231.08, 168], ["M9", 231.08, 175], ["M9", 231.08, 182],
  ["M9", 231.08, 218], ["M9", 231.08, 225], ["M9", 231.08, 232],
  ["M9", 281.08, 18], ["M9", 281.08, 25], ["M9", 281.08, 32], ["M9", 281.08, 68], ["M9", 281.08, 75], ["M9", 281.08, 82],
  ["M9", 281.08, 118], ["M9", 281.08, 125], ["M9", 281.08, 132], ["M9", 281.08, 168], ["M9", 281.08, 175], ["M9", 281.08, 182],
  ["M9", 281.08, 218], ["M9", 281.08, 225], ["M9", 281.08, 232],
  ["M9", 331.08, 18], ["M9", 331.08, 25], ["M9", 331.08, 32], ["M9", 331.08, 68], ["M9", 331.08, 75], ["M9", 331.08, 82],
  ["M9", 331.08, 118], ["M9", 331.08, 125], ["M9", 331.08, 132], ["M9", 331.08, 168], ["M9", 331.08, 175], ["M9", 331.08, 182],
  ["M9", 331.08, 218], ["M9", 331.08, 225], ["M9", 331.08, 232],
  ["M9", 381.08, 18], ["M9", 381.08, 25], ["M9", 381.08, 32], ["M9", 381.08, 68], ["M9", 381.08, 75], ["M9", 381.08, 82],
  ["M9", 381.08, 118], ["M9", 381.08, 125], ["M9", 381.08, 132], ["M9", 381.08, 168], ["M9", 381.08, 175], ["M9", 381.08, 182],
  ["M9", 381.08, 218], ["M9", 381.08, 225], ["M9", 381.08, 232],
  ["M9", 431.08, 18], ["M9", 431.08, 25], ["M9", 431.08, 32], ["M9", 431.08, 68], ["M9", 431.08, 75], ["M9", 431.08, 82],
  ["M9", 431.08, 118], ["M9", 431.08, 125], ["M9", 431.08, 132], ["M9", 431.08, 168], ["M9", 431.08, 175], ["M9", 431.08, 182],
  ["M9", 431.08, 218], ["M9", 431.08, 225], ["M9", 431.08, 232],
  ["M9", 481.08, 18], ["M9", 481.08, 25], ["M9", 481.08, 32], ["M9", 481.08, 68], ["M9", 481.08, 75], ["M9", 481.08, 82],
  ["M9", 481.08, 118], ["M9", 481.08, 125], ["M9", 481.08, 132], ["M9", 481.08, 168], ["M9", 481.08, 175], ["M9", 481.08, 182],
  ["M9", 481.08, 218], ["M9", 481.08, 225], ["M9", 481.08, 232],
  ["M9", 531.08, 18], ["M9", 531.08, 25], ["M9", 531.08, 32], ["M9", 531.08, 68], ["M9", 531.08, 75], ["M9", 531.08, 82],
  ["M9", 531.08, 118], ["M9", 531.08, 125], ["M9", 531.08, 132], ["M9", 531.08, 168], ["M9", 531.08, 175], ["M9", 531.08, 182],
  ["M9", 531.08, 218], ["M9", 531.08, 225], ["M9", 531.08, 232],
]
sources.VSS = [
  ["M9", 6.08, 43], ["M9", 6.08, 50], ["M9", 6.08, 57], ["M9", 6.08, 93], ["M9", 6.08, 100], ["M9", 6.08, 107],
  ["M9", 6.08, 143], ["M9", 6.08, 150], ["M9", 6.08, 157], ["M9", 6.08, 193], ["M9", 6.08, 200], ["M9", 6.08, 207],
  ["M9", 56.08, 43], ["M9", 56.08, 50], ["M9", 56.08, 57], ["M9", 56.08, 93], ["M9", 56.08, 100], ["M9", 56.08, 107],
  ["M9", 56.08, 143], ["M9", 56.08, 150], ["M9", 56.08, 157], ["M9", 56.08, 193], ["M9", 56.08, 200], ["M9", 56.08, 207],
  ["M9", 106.08, 43], ["M9", 106.08, 50], ["M9", 106.08, 57], ["M9", 106.08, 93], ["M9", 106.08, 100], ["M9", 106.08, 107],
  ["M9", 106.08, 143], ["M9", 106.08, 150], ["M9", 106.08, 157], ["M9", 106.08, 193], ["M9", 106.08, 200], ["M9", 106.08, 207],
  ["M9", 156.08, 43], ["M9", 156.08, 50], ["M9", 156.08, 57], ["M9", 156.08, 93], ["M9", 156.08, 100], ["M9", 156.08, 107],
  ["M9", 156.08, 143], ["M9", 156.08, 150], ["M9", 156.08, 157], ["M9", 156.08, 193], ["M9", 156.08, 200], ["M9", 156.08, 207],
  ["M9", 206.08, 43], ["M9", 206.08, 50], ["M9", 206.08, 57], ["M9", 206.08, 93], ["M9", 206.08, 100], ["M9", 206.08, 107],
  ["M9", 206.08, 143], ["M9", 206.08, 150], ["M9", 206.08, 157], ["M9", 206.08, 193], ["M9", 206.08, 200], ["M9", 206.08, 207],
  ["M9", 256.08, 43], ["M9", 256.08, 50], ["M9", 256.08, 57], ["M9", 256.08, 93], ["M9", 256.08, 100], ["M9", 256.08, 107],
  ["M9", 256.08, 143], ["M9", 256.08, 150], ["M9", 256.08, 157], ["M9", 256.08, 193], ["M9", 256.08, 200], ["M9", 256.08, 207],
  ["M9", 306.08, 43], ["M9", 306.08, 50], ["M9", 306.08, 57], ["M9", 306.08, 93], ["M9", 306.08, 100], ["M9", 306.08, 107],
  ["M9", 306.08, 143], ["M9", 306.08, 150], ["M9", 306.08, 157], ["M9", 306.08, 193], ["M9", 306.08, 200], ["M9", 306.08, 207],
  ["M9", 356.08, 43], ["M9", 356.08, 50], ["M9", 356.08, 57], ["M9", 356.08, 93], ["M9", 356.08, 100], ["M9", 356.08, 107],
  ["M9", 356.08, 143], ["M9", 356.08, 150], ["M9", 356.08, 157], ["M9", 356.08, 193], ["M9", 356.08, 200], ["M9", 356.08, 207],
  ["M9", 406.08, 43], ["M9", 406.08, 50], ["M9", 406.08, 57], ["M9", 406.08, 93], ["M9", 406.08, 100], ["M9", 406.08, 107],
  ["M9", 406.08, 143], ["M9", 406.08, 150], ["M9", 406.08, 157], ["M9", 406.08, 193], ["M9", 406.08, 200], ["M9", 406.08, 207],
  ["M9", 456.08, 43], ["M9", 456.08, 50], ["M9", 456.08, 57], ["M9", 456.08, 93], ["M9", 456.08, 100], ["M9", 456.08, 107],
  ["M9", 456.08, 143], ["M9", 456.08, 150], ["M9", 456.08, 157], ["M9", 456.08, 193], ["M9", 456.08, 200], ["M9", 456.08, 207],
  ["M9", 506.08, 43], ["M9", 506.08, 50], ["M9", 506.08, 57], ["M9", 506.08, 93], ["M9", 506.08, 100], ["M9", 506.08, 107],
  ["M9", 506.08, 143], ["M9", 506.08, 150], ["M9", 506.08, 157], ["M9", 506.08, 193], ["M9", 506.08, 200], ["M9", 506.08, 207],
]
