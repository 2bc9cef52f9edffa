# Chilkat-WTB

Chilkat-WTB is the write translation bridge of the accelerator chiplet, in ASAP7 at 1.06 GHz
`fab_clk`. It takes AXI4 writes from the NoC, translates their pages through a 16-entry
tracker that the host IOMMU fills, and sends each write as three 256-bit flits over one of four
die-to-die channels. The top level `wtb_top` holds the ingress, the write buffer of ten SRAMs,
the stream lists, the tracker, the distributor, the return merge and the registers. The channel
partition `wtb_chan` is hardened once and placed four times along the top's south edge, each
copy with a 64-flit replay ring of four `fakeregfile_64x64` macros.

<img src="runs/wtb_top_final_4.png" width="560" alt="The routed top at GDS, run top-final-4">

## Targets and results

The figures are those of the run records in `runs/` at commit 23a5eef. Each row names its run
and the commit that the run was built from ([runs/index.rst](runs/index.rst)). Figures that
pass through the SRAM and register file macros rest on their typical view alone, with a 10%
derate, and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, partition, every mode | slack >= 0 | +3.8 ps in `full`, +30.5 ps in `half`, +481.1 ps in `shift` | release-1 | dbb78dc |
| hold at SS and FF, partition, every mode | slack >= 0 | +1.6 ps in `full`, +1.0 ps in `half` and +0.7 ps in `shift`, at FF | release-1 | dbb78dc |
| setup at SS, top | slack >= 0 | -100.0 ps in `full` and `half` (610 endpoints, clock gate copy enables), met in `shift` | top-final-4 | 4c52b60 |
| hold at SS and FF, top | slack >= 0 | -12.7 ps at FF in `full` and `half` (54 endpoints); in `shift` -29.1 ps at SS (`scan_in[3]` straight into `u_chan0`), -15.2 ps at FF, and output hold -54.7 ps at FF (`phy_rate_ack[0]`) | top-final-4 | 4c52b60 |
| timing across the hierarchy | slack >= 0 | setup -162.6 ps at SS, hold -12.7 ps at FF, partition flit hold +2.0 ps at FF, `shift` hold -51.9 ps at FF; all of TT passes | top-final-4 (`make flat-timing`) | 4c52b60 |
| `fab_clk` insertion and skew, top pin to any flop | <= 595 ps, <= 100 ps | 479.0 to 571.4 ps, 92.4 ps skew at SS, flat over 39,080 flops of both levels (met) | top-final-4 (`make flat-timing`) | 4c52b60 |
| `lclk` insertion and skew, partition pin through the mux | <= 350 ps, <= 80 ps | registers behind the mux at 264.1 to 284.3 ps (20.2 ps skew) in `full` and 264.4 to 284.6 ps in `half` | release-1 (`make chan-clocks`) | dbb78dc |
| SLVT share of cells | <= 32% | partition 4.4%, top 7.1%, both levels 5.8% | chan-route-9, top-final-4 | 4d3f48f, 4c52b60 |
| partition outline | 2:1, 54% utilization, signals on M1 to M6 | 123.66 by 61.83 um, 55.6% placed and 68.4% routed, floorplan check passes | chan-route-9 | 4d3f48f |
| top outline | partitions in a row, channels <= 12 um, signals on M1 to M7 | 533.52 by 233.28 um, 49% utilization, floorplan check passes; routed with no router violation, open or short | top-final-4 | 4c52b60 |
| size | about 101,000 instances, 26 macros | top 66,354 cells at synthesis and 96,054 placed, partition 21,310 placed in each of four copies, 26 macros | top-final-2, chan-route-7 | b08d9c3, 199f1f2 |
| full-rate throughput | >= 800 writes per 1,000 `fab_clk` cycles | 1,000 on the routed netlists | top-final-5 (gate-level bench on the netlists of top-final-4 and chan-route-9) | b67aaa3 |
| half-rate throughput | >= 500 writes per 1,000 `fab_clk` cycles | 629 on the routed netlists | top-final-5 (gate-level bench) | b67aaa3 |
| nak to first replayed flit | <= 6 `lclk` cycles | 6 on the routed netlists | top-final-5 (gate-level bench) | b67aaa3 |
| rate switch | clock stopped <= 8 `lclk_h` cycles, 20 switches lose, repeat or reorder no write | run `rate_switch` passes with 20 switches and a stop of 3.24 cycles on the routed netlists of both levels | top-final-5 (`make gate-bench-top`, `make gate-bench-chan`) | b67aaa3 |
| static IR drop, partition | <= 1% a rail (its share of 3%) | 0.58% on the worst rail | release-1 | dbb78dc |
| static IR drop, top | <= 2% a rail (its share of 3%) | `scripts/top_ir.sh` VDD 1.179% and VSS 1.110% with each partition's current over its supply pins; sign-off, which feeds each partition's current at one node a strap, VSS 5.72% and VDD 4.77% (`tool:` row) | top-final-4 | 4c52b60 |
| power at the sustained workload | none set | partition 38.9 mW (26.8 mW of it in the ring macros, an estimate); top 274.4 mW with each partition at its own run's 38.88 mW and the SRAMs on their typical view (an estimate) | chan-route-9, top-final-4 | 4d3f48f, 4c52b60 |

## Status

The design is not signed off. The release run, `make signoff` from a clean checkout (run
release-1, commit dbb78dc), is under way and is continued with `make signoff-resume`: its
partition steps have ended, and its top steps have ended through the hold stage; the top's
global route step was stopped and runs again from its start.

The partition is signed off. In run release-1 it was rebuilt from the sources and its whole
`signoff run` gave SIGNOFF PASS with 28 checks passing; the project's floorplan, clock, scan
shift and four-state checks pass on the same database. Its figures differ from those of run
chan-route-9, the database that the top's figures below were built on, by at most 1.1 ps.

The top is routed to GDS (run top-final-4). Its build is that of run top-route-12 (tree and
hold stages of commit 3ba95c8, global route of commit 1550554), detail-routed with the
distributor band's thinned M5 grid of commit 4c52b60: the router ended with no violation after
six passes in 3 h 03 min at 13 threads (run top-route-14). The figures of the table come from
that database. Its sign-off checks were run in parts and not as one whole run (runs top-final-4
and top-final-5); `bench`, `coverage`, `mutants` and `faults` were left out there and run on
every landing in CI. These pass: lock, design, size, placement, structure, crossings, equiv,
rtl, gatesim, power, grid, macros, parasitics, corners, levels, routing, LVS and the DRC deck
(whose markers lie only in rules that stock blocks break too). `clocks`, `sdc`, `constrained`
and `exceptions` did not end: their SDC audits take about 100 minutes each (the audit of `full`
at SS ended after 100 min in run top-final-5), and the run was stopped before the checks that
read them ended. The project's clock report, scan shift through all eight chains and floorplan
check pass on it, and the gate-level bench passes all its runs on its netlist and the
partition's.

The ECO stage (`make top-eco`, run top-eco-1) repairs the routed top on sign-off's own
parasitics. It brought setup from -100.0 ps to -45.5 ps and the slew violations from 2,029 to
19 before routing, and padded hold with 113 delay cells. Its detailed route takes up the whole
design again (about three hours at 13 threads) and has not been run to its end, so no database
of it is adopted. `make signoff` runs it after the finish stage, and should it fail, goes on with
the finish stage's database and lists the miss. These rows of `signoff/pending` are open:

| row | figure | run |
|---|---|---|
| `wtb_top:slack`, `top-shift-hold`, `flat-timing` | setup -100.0 ps at SS (clock gate copy enables), hold -12.7 ps at FF; in `shift` the straight `scan_in` ports into `u_chan0` -29.1 ps at SS, the `phy_rate_ack` output hold -54.7 ps at FF; flat setup -162.6 ps, flat `shift` hold -51.9 ps at FF | top-final-4 |
| `wtb_top:electrical` | slew 588.9 ps against 320 ps, 2,029 pins over at SS; 2,220 ports without a buffer, by design for the link ports and `scan_in` | top-final-4 |
| `wtb_top:clocks` | last figures those of top-final-2 (clock slew 367.8 ps at TT on 371 pins, port register skew 122.0 ps); on this database the check did not end in two runs, as its SDC audit runs over 100 minutes | top-final-2, top-final-5 |
| `mutant-19` | one surviving mutant (`rtl/wtb_sync.sv:14`), and no legal input was found that shows it | top-final-1 |

The `wtb_top:ir` row is a `tool:` row. The sign-off command's ir check feeds each partition's
whole current (55.5 mA) in at one node in the middle of each of its eleven M6 supply straps,
and read VSS 5.72% and VDD 4.77% on run top-final-4; no grid that leaves M7 to the signals over
the partitions meets 2% that way. `scripts/top_ir.sh` stands in for the top's share, with each
partition's current spread over its supply pins, and read VDD 1.179% and VSS 1.110% on the
same database with its workload power. It is run by hand; `make signoff` does not run it. The
remaining rows of `signoff/pending` state limits of use (`WINDOW` from 8 to 512, power-up
resets of at least 16 cycles), the locked cell limits, and a branch of the clock report that
has not been seen to fail. The throughput, replay and rate-switch figures come from the
gate-level bench on the netlists of runs top-final-4 and chan-route-9 (run top-final-5).
[runs/notes.rst](runs/notes.rst) gives the course of the runs, the probes that were not
adopted, the flow's stage targets and what was not run.

## Build and test

CI runs `make ci` through `.ci/run` on every landing, in about 20 minutes (30 min on a clean
clone of commit 5f677de with an empty `HOME` and no other environment, beside the release
run). It takes the bench, coverage and mutants of both levels under `signoff`, the partition
through global placement and the top through synthesis, each with `signoff run --early` and the
project's checks (the partition's also on damaged inputs, which must fail), and the clock
switch's own bench.

| command | what it does |
|---|---|
| `make bench` | the bench of both levels under `signoff` |
| `make gate-bench` | the bench's twelve runs on the final netlists of both levels (`tests/gate/run.sh`), and its failure on damaged logs and a stopped clock switch |
| `make signoff` | both levels rebuilt from an empty build folder to GDS, each level's whole `signoff run`, the project's floorplan, clock, scan and four-state checks, flat timing, the gate-level bench and the views, then every miss listed (hours, outside CI) |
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
