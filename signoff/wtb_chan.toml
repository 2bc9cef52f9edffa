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
name = ["scan_in*"]
modes = ["full", "half"]
input_ns = [0.0, 0.566]

[[timing.port]]
name = ["scan_out*"]
modes = ["full", "half"]
output_ns = [0.0, 0.1]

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
from = ["lrst_n"]
reason = "the raw link reset, taken by the reset synchronizer of the link clock"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rate_half"]
reason = "the PHY's rate request, taken by a synchronizer on each link clock in the clock switch"

# The clock switch's enables cross between lclk_f and lclk_h, which the constraints time
# together with a bound of one period (crossings.sdc), so they need no entry here.

# replay ring and return fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.written_gray*", "u_ring.free_gray*", "u_ret_fifo.write_gray*", "u_ret_fifo.read_gray*"]
gated_by = ["fab_ring_reset", "link_ring_reset", "link_request", "u_ring_reset_sync.data_out"]
reason = "Gray pointers that move one place per source cycle, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ret_fifo.storage*"]
reason = "return fifo words, read on fab_clk only after the synchronized write pointer has passed them"

# reset handshake between the fab and link sides
[[crossing]]
scheme = "synchroniser"
from = ["link_request", "link_ring_reset", "link_in_reset", "link_hold"]
reason = "levels of the reset handshake and the hold of the link layer after a fab reset, each into a two-flop synchronizer"

# scan chain ends in the functional modes
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["full", "half"]
reason = "a chain's last flop or lockup latch reaches scan_out from its own clock; the next chain's scan input takes it only in shift, where every flop runs on scan_clk"

# RX flit bits above the record
[[allow]]
what = "unread_input"
names = ["lnk_rx_data[102]", "lnk_rx_data[103]", "lnk_rx_data[104]", "lnk_rx_data[105]", "lnk_rx_data[106]", "lnk_rx_data[107]", "lnk_rx_data[108]", "lnk_rx_data[109]", "lnk_rx_data[110]", "lnk_rx_data[111]", "lnk_rx_data[112]", "lnk_rx_data[113]", "lnk_rx_data[114]", "lnk_rx_data[115]", "lnk_rx_data[116]", "lnk_rx_data[117]", "lnk_rx_data[118]", "lnk_rx_data[119]", "lnk_rx_data[120]", "lnk_rx_data[121]", "lnk_rx_data[122]", "lnk_rx_data[123]", "lnk_rx_data[124]", "lnk_rx_data[125]", "lnk_rx_data[126]", "lnk_rx_data[127]", "lnk_rx_data[128]", "lnk_rx_data[129]", "lnk_rx_data[130]", "lnk_rx_data[131]", "lnk_rx_data[132]", "lnk_rx_data[133]", "lnk_rx_data[134]", "lnk_rx_data[135]", "lnk_rx_data[136]", "lnk_rx_data[137]", "lnk_rx_data[138]", "lnk_rx_data[139]", "lnk_rx_data[140]", "lnk_rx_data[141]", "lnk_rx_data[142]", "lnk_rx_data[143]", "lnk_rx_data[144]", "lnk_rx_data[145]", "lnk_rx_data[146]", "lnk_rx_data[147]", "lnk_rx_data[148]", "lnk_rx_data[149]", "lnk_rx_data[150]", "lnk_rx_data[151]", "lnk_rx_data[152]", "lnk_rx_data[153]", "lnk_rx_data[154]", "lnk_rx_data[155]", "lnk_rx_data[156]", "lnk_rx_data[157]", "lnk_rx_data[158]", "lnk_rx_data[159]", "lnk_rx_data[160]", "lnk_rx_data[161]", "lnk_rx_data[162]", "lnk_rx_data[163]", "lnk_rx_data[164]", "lnk_rx_data[165]", "lnk_rx_data[166]", "lnk_rx_data[167]", "lnk_rx_data[168]", "lnk_rx_data[169]", "lnk_rx_data[170]", "lnk_rx_data[171]", "lnk_rx_data[172]", "lnk_rx_data[173]", "lnk_rx_data[174]", "lnk_rx_data[175]", "lnk_rx_data[176]", "lnk_rx_data[177]", "lnk_rx_data[178]", "lnk_rx_data[179]", "lnk_rx_data[180]", "lnk_rx_data[181]", "lnk_rx_data[182]", "lnk_rx_data[183]", "lnk_rx_data[184]", "lnk_rx_data[185]", "lnk_rx_data[186]", "lnk_rx_data[187]", "lnk_rx_data[188]", "lnk_rx_data[189]", "lnk_rx_data[190]", "lnk_rx_data[191]", "lnk_rx_data[192]", "lnk_rx_data[193]", "lnk_rx_data[194]", "lnk_rx_data[195]", "lnk_rx_data[196]", "lnk_rx_data[197]", "lnk_rx_data[198]", "lnk_rx_data[199]", "lnk_rx_data[200]", "lnk_rx_data[201]", "lnk_rx_data[202]", "lnk_rx_data[203]", "lnk_rx_data[204]", "lnk_rx_data[205]", "lnk_rx_data[206]", "lnk_rx_data[207]", "lnk_rx_data[208]", "lnk_rx_data[209]", "lnk_rx_data[210]", "lnk_rx_data[211]", "lnk_rx_data[212]", "lnk_rx_data[213]", "lnk_rx_data[214]", "lnk_rx_data[215]", "lnk_rx_data[216]", "lnk_rx_data[217]", "lnk_rx_data[218]", "lnk_rx_data[219]", "lnk_rx_data[220]", "lnk_rx_data[221]", "lnk_rx_data[222]", "lnk_rx_data[223]", "lnk_rx_data[224]", "lnk_rx_data[225]", "lnk_rx_data[226]", "lnk_rx_data[227]", "lnk_rx_data[228]", "lnk_rx_data[229]", "lnk_rx_data[230]", "lnk_rx_data[231]", "lnk_rx_data[232]", "lnk_rx_data[233]", "lnk_rx_data[234]", "lnk_rx_data[235]", "lnk_rx_data[236]", "lnk_rx_data[237]", "lnk_rx_data[238]", "lnk_rx_data[239]", "lnk_rx_data[240]", "lnk_rx_data[241]", "lnk_rx_data[242]", "lnk_rx_data[243]", "lnk_rx_data[244]", "lnk_rx_data[245]", "lnk_rx_data[246]", "lnk_rx_data[247]", "lnk_rx_data[248]", "lnk_rx_data[249]", "lnk_rx_data[250]", "lnk_rx_data[251]", "lnk_rx_data[252]", "lnk_rx_data[253]", "lnk_rx_data[254]", "lnk_rx_data[255]"]
reason = "an RX flit carries one record in bits [101:0]; the bits above it are reserved and not read"
