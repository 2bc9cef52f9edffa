# Chilkat-WTB

Chilkat-WTB is the write translation bridge of the accelerator chiplet, in ASAP7 at 1.06 GHz
`fab_clk`. It takes AXI4 writes from the NoC, translates their pages through a 16-entry
tracker that the host IOMMU fills, and sends each write as three 256-bit flits over one of four
die-to-die channels. The top level `wtb_top` holds the ingress, the write buffer of ten SRAMs,
the stream lists, the tracker, the distributor, the return merge and the registers. The channel
partition `wtb_chan` is hardened once and placed four times along the top's south edge, each
copy with a 64-flit replay ring of four `fakeregfile_64x64` macros.

<img src="runs/wtb_top_final_2.png" width="560" alt="The top at GDS after one detailed-route pass, run top-final-2">

## Targets and results

The figures are those of the run records in `runs/` at commit 8324e05. Each row names its run
and the commit that the run was built from ([runs/index.rst](runs/index.rst)). Figures that
pass through the SRAM and register file macros rest on their typical view alone, with a 10%
derate, and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, partition, every mode | slack >= 0 | +3.5 ps in `full`, +30.6 ps in `half`, +480.0 ps in `shift` | chan-route-9 | 4d3f48f |
| hold at SS and FF, partition, every mode | slack >= 0 | +1.4 ps in `full`, +0.8 ps in `half` and +0.6 ps in `shift`, at FF | chan-route-9 | 4d3f48f |
| setup at SS, top | slack >= 0 | after one detailed-route pass -502.3 ps in `full` and `half` (stream lists), flit outputs -155.0 ps, -260.0 ps in `shift`; at global routing (flow constraints) -92.2 ps after the flow's two repairs, -32.1 ps after its last step that sizes cells in the router's incremental mode (probe grs); on the router's first pass of that route, extracted by OpenRCX, +5.8 ps (flow constraints) | top-final-2, top-route-12 | b08d9c3, 3ba95c8, 1550554 |
| hold at SS and FF, top | slack >= 0 | after one detailed-route pass -133.1 ps at FF in `full` and `half`, -138.5 ps in `shift`; at global routing -1.6 ps, on the router's first pass -45.3 ps with 1,228 endpoints (flow constraints); in `shift` after the hold stage -51.2 ps, 449 endpoints, most of them the partitions' straight ports | top-final-2, top-route-12 | b08d9c3, 3ba95c8 |
| timing across the hierarchy | slack >= 0 | setup -502.3 ps at SS, hold -133.1 ps at FF, partition flit hold 5.1 to 6.1 ps short at FF | top-final-2 (`make flat-timing`) | b08d9c3 |
| `fab_clk` insertion and skew, top pin to any flop | <= 595 ps, <= 100 ps | 351.8 to 690.4 ps, 338.6 ps skew, flat after routing (missed) | top-final-2 | b08d9c3 |
| the same, planned tree before routing | <= 595 ps, <= 100 ps | 515.2 to 577.0 ps, 61.7 ps skew, flat at `4_cts`; top registers 521.1 to 562.0 ps at `4_cts` of run top-route-7 | top-cts-8, top-route-7 | 393958b, 4d3f48f |
| `lclk` insertion and skew, partition pin through the mux | <= 350 ps, <= 80 ps | registers behind the mux at 264.0 to 284.0 ps (20.0 ps skew) in `full` and 264.5 to 284.5 ps in `half` | chan-route-9 (`make chan-clocks`) | 4d3f48f |
| SLVT share of cells | <= 32% | partition 4.4%, top 5.2%, both levels 4.7% | chan-route-9, top-final-2 | 4d3f48f, b08d9c3 |
| partition outline | 2:1, 54% utilization, signals on M1 to M6 | 123.66 by 61.83 um, 55.6% placed and 68.4% routed, floorplan check passes | chan-route-9 | 4d3f48f |
| top outline | partitions in a row, channels <= 12 um, signals on M1 to M7 | 533.52 by 233.28 um, 50.0% utilization, floorplan check passes | top-final-1, top-final-2 | 9794555, b08d9c3 |
| size | about 101,000 instances, 26 macros | top 66,354 cells at synthesis and 96,054 placed, partition 21,310 placed in each of four copies, 26 macros | top-final-2, chan-route-7 | b08d9c3, 199f1f2 |
| full-rate throughput | >= 800 writes per 1,000 `fab_clk` cycles | 1,000 | top-final-2 (bench, `runs/signoff.csv`) | b08d9c3 |
| half-rate throughput | >= 500 writes per 1,000 `fab_clk` cycles | 629 | top-final-2 (bench) | b08d9c3 |
| nak to first replayed flit | <= 6 `lclk` cycles | 6 | top-final-2 (bench) | b08d9c3 |
| rate switch | clock stopped <= 8 `lclk_h` cycles, 20 switches lose, repeat or reorder no write | bench run `rate_switch` passes with 20 switches, stop of 3.24 cycles on the final netlists | top-final-2 (bench), gate-level bench on the netlists of chan-route-6 and top-final-2 | b08d9c3, ff0e640 |
| static IR drop, partition | <= 1% a rail (its share of 3%) | 0.58% on the worst rail | chan-route-9 | 4d3f48f |
| static IR drop, top | <= 2% a rail (its share of 3%) | sign-off VSS 12.34% and VDD 10.33%, `scripts/top_ir.sh` VSS 1.24% and VDD 1.26% on the placement of top-final-2 with the current grid | top-final-2, top-route-6 | b08d9c3, 51ff05b |
| power at the sustained workload | none set | partition 38.9 mW (26.8 mW of it in the ring macros, an estimate), top 262.9 mW (the SRAMs on their typical view, an estimate), each from its level's whole sign-off run | chan-route-9, top-final-2 | 4d3f48f, b08d9c3 |

## Status

The design is not signed off. The top's whole `signoff run` has not ended in SIGNOFF PASS, and
`make signoff` has not been run from a clean checkout; a stopped run is continued with
`make signoff-resume`.

The partition is signed off. Run chan-route-9 rebuilt it from an empty build folder with the
committed flow (commit 4d3f48f) and its whole `signoff run` gave SIGNOFF PASS with 28 checks
passing. The project's floorplan, clock, scan shift and four-state checks pass on the same
database. Its flit outputs meet hold at FF by +0.8 ps, less than the 4 to 6 ps by which flat
timing read partition hold worse in run top-final-2, so flat timing may still show them short.

The top's latest whole run, top-final-2, on the partition of run chan-route-6, ended SIGNOFF
FAIL with 18 checks passing. The current top flow was built on the signed-off partition to
global routing (runs top-route-7 to top-route-12). Global routing has no overflow. The stage
repairs setup and hold on the routed wires and routes again twice; each new route undid part
of the repair before it (-92.2 ps after a repair that estimated +0.4 ps), so its last step now
sizes cells only in the router's incremental mode, which left -32.1 ps (top-route-12, probe
grs, commit 1550554). In shift the partitions' `scan_clk` pins
are set by a shift session of their own, and the register file's `cfg_clk` mux takes
`scan_clk` from a point of the port's net chosen by its shift hold; the hold stage's misses
in shift went from 1,213 (worst -221.9 ps) to 449 (worst -51.2 ps, top-route-12). The detailed router converges on this placement but slowly: 50,125, 11,159 and 8,870
violations after its first three passes (3 h 12 min at 12 threads), most of them in the
distributor band and a quarter against the supply's via stacks under the 2.7 um M5 straps
(top-route-13, stopped in its fourth pass). The top has not been routed to the end since
top-final-2. Besides the
misses marked above, these rows of `signoff/pending` are open.

| row | figure | run |
|---|---|---|
| `wtb_top:routing`, `drc`, `lvs` | 10,169 shorts after one detailed-route pass, DRC markers in 22 of 25 deck items, LVS 2,092 shorts; the full route of a current global route had 8,870 violations after its third pass when stopped | top-final-2, top-route-13 |
| `wtb_top:clocks`, `top-clock-tree` | clock slew 367.8 ps at TT against 60 ps on 371 pins, `fab_clk` port registers 122.0 ps from the mean against 47.2 ps, `scan_clk` registers up to 1,116.8 ps in `shift` against the script's 1,000 ps | top-final-2 |
| `wtb_top:electrical` | slew 1.343 ns on the descriptor broadcast (3,218 pins over at SS), 2,187 ports without a buffer, by design for the link ports and `scan_in` | top-final-2 |
| `wtb_top:levels` | the partition's run chan-route-6 ended FAIL; the top has not been judged on chan-route-9 | top-final-2 |
| `wtb_top:slack`, `flat-timing`, `top-shift-hold` | setup and hold as above; shift hold after the hold stage -51.2 ps with 449 endpoints short (top-route-12), shift output hold -61.3 ps (`cfg_ack`), flat shift hold -146.0 ps at FF and shift setup -81.6 ps at SS (top-final-2) | top-final-2, top-route-12 |
| `mutant-19` | one surviving mutant (`rtl/wtb_sync.sv:14`), and no legal input was found that shows it | top-final-1 |

The `wtb_top:ir` row is a `tool:` row. The sign-off command's ir check feeds each partition's
whole current (55.5 mA) in at one node in the middle of each of its eleven M6 supply straps, and
no grid that leaves M7 to the signals over the partitions meets 2% that way.
`scripts/top_ir.sh` stands in for the top's share, with each partition's current spread over
its supply pins. It is run by hand, `make signoff` does not run it, and it has not been run on a
routed database with the current grid. The top's scan shift was not run on the database of
top-final-2; its four-state power-up passes on the current synthesized netlist (top-route-12). The remaining rows of `signoff/pending` state limits of use
(`WINDOW` from 8 to 512, power-up resets of at least 16 cycles), the locked cell limits, and a
branch of the clock report that has not been seen to fail. [runs/notes.rst](runs/notes.rst)
gives the course of the runs, the probes that were not adopted, the flow's stage targets and
what was not run.

## Build and test

CI runs `make ci` through `.ci/run` on every landing, in about 20 minutes (47 min on a clean
clone of commit 8f8305e with an empty `HOME`, beside a detailed route at 12 threads). It takes the bench,
coverage and mutants of both levels under `signoff`, the partition through global placement
and the top through synthesis, each with `signoff run --early` and the project's checks (the
partition's also on damaged inputs, which must fail), and the clock switch's own bench.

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
