# Chilkat-WTB

Chilkat-WTB is the write translation bridge of the accelerator chiplet, in ASAP7 at 1.06 GHz
`fab_clk`. It takes AXI4 writes from the NoC, translates their pages through a 16-entry
tracker that the host IOMMU fills, and sends each write as three 256-bit flits over one of four
die-to-die channels. The top level `wtb_top` holds the ingress, the write buffer of ten SRAMs,
the stream lists, the tracker, the distributor, the return merge and the registers. The channel
partition `wtb_chan` is hardened once and placed four times along the top's south edge, each
copy with a 64-flit replay ring of four `fakeregfile_64x64` macros.

<img src="runs/wtb_top_release_4_eco.png" width="560" alt="The routed top at GDS after its ECO, run release-4">

## Targets and results

The RTL was mended at commit 5e65e5e (the tracker's fault and response rules, the link reset
handshake, the resend after a link reset, the ack after a rewind and the register port's fab
reset) and at commit ecea926 (a write at the tracker's port that takes no entry no longer waits
for an allocatable one). The partition, which holds none of the tracker, is built and signed
off in run release-3 (`make signoff` from a clean checkout, started at commit 6952a48, its ECO
and later steps at ada6518). The top of the mended RTL is laid out again in run release-4
(`make signoff-resume` in a clean clone of ecea926 with the partition's steps taken from
release-3), which is under way. So every row of the top below comes from runs of the RTL
before the mends (commit 4c52b60 and earlier) and describes that design; the throughput,
replay and rate-switch rows give both the partition's routed netlist of run release-3 inside
the top's mended RTL (run release-4) and both routed netlists before the mends.
Each row names its run and the commit that the run was built from
([runs/index.rst](runs/index.rst)). Figures that pass through the SRAM and register file
macros rest on their typical view alone, with a 10% derate, and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, partition, every mode | slack >= 0 | +32.4 ps in `full`, +33.7 ps in `half`, +873.2 ps in `shift`; flit output setup +1.3 ps in `full` (met) | release-3 | ada6518 |
| hold at SS and FF, partition, every mode | slack >= 0 | +8.2 ps at FF in `full` and `half`, +5.1 ps in `shift`; flit output hold +4.6 ps at FF in `half` (met) | release-3 | ada6518 |
| setup at SS, top | slack >= 0 | -100.0 ps in `full` and `half` (610 endpoints, clock gate copy enables), met in `shift` | top-final-4 | 4c52b60 |
| hold at SS and FF, top | slack >= 0 | -12.7 ps at FF in `full` and `half` (54 endpoints); in `shift` -29.1 ps at SS (`scan_in[3]` straight into `u_chan0`), -15.2 ps at FF, and output hold -54.7 ps at FF (`phy_rate_ack[0]`) | top-final-4 | 4c52b60 |
| timing across the hierarchy | slack >= 0 | setup -162.6 ps at SS, hold -12.7 ps at FF, partition flit hold +2.0 ps at FF, `shift` hold -51.9 ps at FF; all of TT passes | top-final-4 (`make flat-timing`) | 4c52b60 |
| `fab_clk` insertion and skew, top pin to any flop | <= 595 ps, <= 100 ps | mended RTL: the top's registers 504.1 to 633.3 ps, 129.2 ps skew at SS (missed, the flops of line table row 352 latest); before the mends 479.0 to 571.4 ps, 92.4 ps skew at SS, flat over 39,080 flops of both levels (met) | release-4 (`make top-clocks`, after the ECO); top-final-4 (`make flat-timing`) | e732b6f; 4c52b60 |
| `lclk` insertion and skew, partition pin through the mux | <= 350 ps, <= 80 ps | registers behind the mux at 299.7 to 323.6 ps (23.8 ps skew) in `full` and 297.3 to 321.1 ps in `half` (met) | release-3 (`make chan-clocks`) | ada6518 |
| SLVT share of cells | <= 32% | partition 3.8%, top 7.1% | release-3, top-final-4 | ada6518, 4c52b60 |
| partition outline | 2:1, 54% utilization, signals on M1 to M6 | 123.66 by 61.83 um, 57.1% placed and 69.6% routed, floorplan check passes | release-3 | 6952a48, ada6518 |
| top outline | partitions in a row, channels <= 12 um, signals on M1 to M7 | 533.52 by 233.28 um, 49% utilization, floorplan check passes; routed with no router violation, open or short | top-final-4 | 4c52b60 |
| size | about 101,000 instances, 26 macros | top 66,354 cells at synthesis and 96,054 placed (before the mends), partition 21,945 in its final database in each of four copies, 26 macros | top-final-2, release-3 | b08d9c3, ada6518 |
| full-rate throughput | >= 800 writes per 1,000 `fab_clk` cycles | 1,000 with the partition's routed netlist in the top's RTL, and 1,000 there with every write a hit on 16 and on 15 pages in use (`hit_rate`); 1,000 on both routed netlists before the mends | release-4 (`make gate-bench-chan`); top-final-5 | e732b6f; b67aaa3 |
| half-rate throughput | >= 500 writes per 1,000 `fab_clk` cycles | 630 with the partition's routed netlist in the top's RTL; 629 on both routed netlists before the mends | release-4 (`make gate-bench-chan`); top-final-5 | e732b6f; b67aaa3 |
| nak to first replayed flit | <= 6 `lclk` cycles | 6 with the partition's routed netlist in the top's RTL; 6 on both routed netlists before the mends | release-4 (`make gate-bench-chan`); top-final-5 | e732b6f; b67aaa3 |
| rate switch | clock stopped <= 8 `lclk_h` cycles, 20 switches lose, repeat or reorder no write | run `rate_switch` passes with 20 switches and a stop of 3.24 cycles with the partition's routed netlist in the top's RTL, and on both routed netlists before the mends | release-4 (`make gate-bench-chan`); top-final-5 | e732b6f; b67aaa3 |
| static IR drop, partition | <= 1% a rail (its share of 3%) | 0.55% on the worst rail (met) | release-3 | ada6518 |
| static IR drop, top | <= 2% a rail (its share of 3%) | `scripts/top_ir.sh` VDD 1.308% and VSS 1.260% with each partition's current over its supply pins, 280.1 mW in all; sign-off, which feeds each partition's current at one node a strap, VSS 5.72% and VDD 4.78% (`tool:` row) | release-3 (finish stage, before the top's ECO) | ada6518 |
| power at the sustained workload | none set | partition 38.9 mW (26.8 mW of it in the ring macros, an estimate); top 274.4 mW with each partition at an earlier run's 38.88 mW and the SRAMs on their typical view (an estimate) | release-3, top-final-4 | ada6518, 4c52b60 |

## Status

The partition is signed off; the top is not.

The partition of the mended RTL was rebuilt from the sources in run release-3 (`make signoff`
from a clean checkout; [runs/release-3.rst](runs/release-3.rst)). Its routing ended with no
violation; the ECO step padded every endpoint within 8 ps of hold at FF with 215 delay cells on
sign-off's parasitics and routed the whole partition again along its guides, with no
violation. Its whole `signoff run` on that database gave **SIGNOFF PASS** (27 checks, among them
slack in every mode and corner, clocks, crossings, DRC, LVS, equivalence, IR drop, the bench,
coverage, mutants and the gate-level simulation), once the pending rows of its earlier misses
were taken out (commit b383230), since nothing failed under them any more. The project's clock
report, scan shift and four-state checks pass on the same database, and so do the LEF,
read-back and SDC checks of its hand-off views. The earlier tries of the
ECO, whose router stopped on pins without an access point when it routed among the old wires,
are in runs release-2 and chan-eco-2.

In `shift`, OpenSTA takes no rising edge through an ASAP7 clock gate with its test enable held
at 1, so on the platform's libraries every register behind a gate is untimed (4,812 of the
partition's 6,073 flops). The flow's hold and ECO stages, the stage timing reports, the clock
report, flat timing and the views read copies of the sequential libraries without that
condition, and flat timing fails a register whose clock has no active edge (`make
flat-timing-bad`, seen to fail on both of its damaged inputs in run flat-bad-1). The sign-off
command writes copies of its own and timed 12,722 endpoints in `shift` against 12,713 in
`full` on release-2, so its shift figures include those registers.

The top is laid out again in run release-4 with the tracker's mend of commit ecea926
([runs/release-4.rst](runs/release-4.rst)), through its ECO: the detailed route and the ECO's
route of the whole top again each ended with no violation (1,531,349 um of wire after the
ECO). Its tree stage left setup -130.3 ps at SS (clock gate copy enables fed from the return
merge, as in release-3). The mend puts the port's page compare in front of the lookup take,
which loads the W pin registers and writes the buffer's SRAMs, so after the tree stage that
path also misses, by up to 104.6 ps at SS at the clock gate copies of the W pin registers and
by 95.6 ps at an SRAM enable (+6.4 ps at placement with ideal clocks). On sign-off's parasitics
of the finish stage's database the ECO's repair read setup -113.9 ps at SS and left -15.1 ps
before its route, with 135 hold delay cells; 47 endpoints at the partitions' straight ports
take none (`u_chan0/scan_in[3]` -47.7 ps in `shift`). The top's whole sign-off run, flat
timing on the whole run's outputs, gate-level bench and views are still to run on the ECO's
database, and it is not fit for them: flat timing on its sign-off parasitics (run by hand) reads
setup -553.4 ps at SS, since the ECO's slew repair put 713 delay cells (`HB1xp67`) in as
repeaters on long wires, which its repair session timed without wires (-15.1 ps). Commit c2a350a keeps
the repair from the delay cells; the ECO is to run again with it from the finish stage. The
top's rows in the table stay those of top-final-4. On the same database the gate-level bench
passes all 12 runs on both routed netlists (1,000 and 630 writes per 1,000 cycles, 1,000 with
every write a hit on 16 and 15 pages) and the scan shift passes (8 chains). The project's clock report fails on it: `fab_clk` registers 504.1
to 633.3 ps at SS with 129.2 ps skew, against 595 and 100 ps (top-final-4: 486.6 to 571.4 ps),
the latest the flops of line table row 352 (before the ECO, the pad buffer after that tap's tree
node took 130.7 ps with its input wire, against 26 to 29 ps at other taps). Its floorplan check and four-state power-up pass.

Run release-3's top, of the RTL before that mend, was routed
through its finish stage, and its ECO was stopped in its detailed route; on sign-off's
parasitics of its finish stage's database (`signoff run --only timing`) setup was -113.8 ps at
SS (1,172 endpoints, clock gate copy enables), hold -14.0 ps at FF in `full` and -53.6 ps at SS
in `shift` (the partitions' straight `scan_in` ports first), and slew over its limit at 2,403
pins, and the ECO's repair on the same parasitics estimated setup +1.8 ps with 290 delay cells
([runs/release-3.rst](runs/release-3.rst)). The ECO takes up every signal wire after its
repair and routes the whole top again from a new global route (commit e390440), in two steps
of `make signoff` (`top-eco`, `top-eco-route`). The top's figures in the table are still those
of run top-final-4 (commit 4c52b60, the RTL before the mends), the last whole sign-off run of a
routed top: setup -100.0 ps at SS, with the causes given in `signoff/pending`. The top's earlier
ECO run (run top-eco-1, commit 298ee97 and later) and the partition's (run chan-eco-1 at commit
acb8208, run chan-eco-2 on 6952a48) are recorded in `runs/`.

These rows of `signoff/pending` are open:

| row | figure | run |
|---|---|---|
| `wtb_top:slack`, `top-shift-hold`, `flat-timing` | setup -100.0 ps at SS (clock gate copy enables), hold -12.7 ps at FF; in `shift` the straight `scan_in` ports into `u_chan0` -29.1 ps at SS, the `phy_rate_ack` output hold -54.7 ps at FF; flat setup -162.6 ps, flat `shift` hold -51.9 ps at FF (before the mends, and without the gated registers in flat `shift`) | top-final-4 |
| `wtb_top:electrical` | slew 588.9 ps against 320 ps, 2,029 pins over at SS; 2,220 ports without a buffer, by design for the link ports and `scan_in` | top-final-4 |
| `wtb_top:clocks` | last figures those of top-final-2 (clock slew 367.8 ps at TT on 371 pins, port register skew 122.0 ps); the project's clock report fails on release-4 after its ECO (`fab_clk` registers up to 633.3 ps, 129.2 ps skew) | top-final-2, top-final-5, release-4 |
| `mutant-31`, `chan-mutant-*` | seven surviving mutants, each argued in its row to be shown by no legal input | CI mutant runs of fb2620f |

The `wtb_top:ir` row is a `tool:` row. The sign-off command's ir check feeds each partition's
whole current (55.5 mA) in at one node in the middle of each of its eleven M6 supply straps; no
grid that leaves M7 to the signals over the partitions meets 2% that way. Tried again with
signoff 1.6d (`signoff run --only ir`, its own output folder) on run release-3's routed top at
its finish stage, before the top's ECO, it read VSS 5.72% and VDD 4.78%, as on run top-final-4.
`scripts/top_ir.sh` stands in for the top's share, with each partition's current spread over
its supply pins, and read VDD 1.308% and VSS 1.260% on the same database, with the power of
that ir run (the partitions at release-3's 38.9 mW each). It is run by hand; `make signoff` does
not run it. The
remaining rows of `signoff/pending` state limits of use (`WINDOW` from 8 to 512, power-up
resets of at least 16 cycles), the locked cell limits, and a branch of the clock report that
has not been seen to fail. [runs/notes.rst](runs/notes.rst) gives the course of the runs, the
probes that were not adopted, the flow's stage targets and what was not run.

## Build and test

CI runs `make ci` through `.ci/run` on every landing, in about 20 minutes (23 min 41 s on a
clean clone of commit 1900150 with an empty `HOME` and no other environment, beside the
release run's global route). It takes the bench, coverage and mutants of both levels under `signoff`, the partition
through global placement and the top through synthesis, each with `signoff run --early` and the
project's checks (the partition's also on damaged inputs, which must fail), and the clock
switch's own bench.

| command | what it does |
|---|---|
| `make bench` | the bench of both levels under `signoff` |
| `make gate-bench` | the bench's twelve runs on the final netlists of both levels (`tests/gate/run.sh`), and its failure on damaged logs and a stopped clock switch |
| `make signoff` | both levels rebuilt from an empty build folder to GDS with each level's ECO on its own sign-off parasitics, each level's whole `signoff run`, the project's floorplan, clock, scan and four-state checks, flat timing, the gate-level bench and the views, then every miss listed (hours, outside CI) |
| `make signoff-resume` | a stopped `make signoff` continued from its first unfinished step (each step leaves a stamp in `build/signoff/steps`) |
| `make views` | the hand-off views of both levels in `build/views`, read back and checked (`doc/integration.rst`) |
| `make model` | the Murphi models of the link messages and the tracker pipeline, outside CI |

The project's own checks cover what the sign-off command does not measure:
`scripts/check_floorplan.tcl` (`make check-floorplan`, `check-floorplan-top`),
`scripts/clock_report.tcl` (`chan-clocks`, `top-clocks`), the scan shift `tests/scan/run.sh`
(`chan-scan`, `top-scan`), the four-state power-up `tests/xsim/run.sh` (`chan-xsim`,
`top-xsim`), `scripts/flat_timing.sh` (`flat-timing`), the clock switch bench
`tests/clk_switch/run.sh` (`clk-switch`) and `scripts/top_ir.sh` (no target). `build/` holds
every product and may be a link to a folder elsewhere.

## Tools

- `signoff` 1.6d, the project's sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with Yosys, OpenROAD and its
  ASAP7 platform, and OpenSTA (`sta`) for flat timing and the view checks.
- Verilator for the bench, Icarus Verilog for the four-state, scan and clock switch simulations,
  KLayout with its Python module for the views' LEF check, and `rumur` for `make model`.

## Documents

`doc/specification.rst` is the plan, with its floorplan, clocking, sizes and margins.
`doc/interface.rst` specifies what is seen at the ports, `doc/integration.rst` the hand-off,
and `doc/design_review.rst` holds the review's findings with their covering tests.
`runs/index.rst` is the runs table, with a record of each run beside it, `runs/signoff.csv`
holds the figures of the last whole runs, and `signoff/pending` every open miss. The sources
are in `rtl/`, `tb/`, `model/`, `constraints/` and `flow/`, and the project's checks with their
test inputs in `scripts/` and `tests/`.
