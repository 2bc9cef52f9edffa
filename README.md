# Chilkat-WTB

Chilkat-WTB is the write translation bridge of the accelerator chiplet, in ASAP7 at 1.06 GHz
`fab_clk`. It takes AXI4 writes from the NoC, translates their pages through a 16-entry
tracker that the host IOMMU fills, and sends each write over one of four die-to-die channels
as three 256-bit flits, with a replay ring per channel. The top level `wtb_top` holds the
ingress, the 10-SRAM write buffer, the stream lists, the translation tracker, the distributor,
the return merge and the register file. The channel partition `wtb_chan` is hardened once and
placed four times along the top's south edge, each copy with a replay ring of four
`fakeregfile_64x64` macros.

The design is **not signed off**. Both levels are synthesized at full size and placed.
The partition has been taken to GDS six times with a whole `signoff run`; the
last one, run chan-route-6 (commit 8e53418), rebuilt it from an empty build folder on the
current RTL: 24 checks pass, electrical fails (one repeater net's slew, 326.9 ps against 320 ps
at FF), and ir and slack stay open in `signoff/pending`. The top was rebuilt from an empty build folder on the same RTL and reached GDS from a single
detailed-route pass (65,806 router violations left) with its whole `signoff run` in every mode
(run top-final-2): 18 checks pass; routing, LVS, DRC, IR, slack, clocks and electrical are open,
and equivalence, exceptions and the record fail only on pending rows that this run cleared. The
same run gave flat timing across the hierarchy. RTL freeze is declared at
commit 942f19a, with one change since (below). The figures come from the runs named in the last
column, recorded in `runs/` with their commits; this README states them as of commit 4f5fc12
and the runs chan-route-6 and top-final-2 recorded after it.

![The top at GDS, from one detailed-route pass (run top-final-2)](runs/wtb_top_final_2.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, every mode, `fab_clk` 0.943 ns | slack >= 0 after routing | routed partition: full +19.8 ps, half +22.7 ps, shift +503.9 ps; top (one route pass) -502.3 ps in full and half (`u_lists` group select to a head offset), flit output -155.0 ps, -260.0 ps in shift (`link_req` across the die); flat across the hierarchy -502.3 ps | chan-route-6, top-final-2 |
| hold at SS and FF, every mode | slack >= 0 | routed partition: shift -28.3 ps at TT (from `scan_in[6]`, 2 endpoints), flit outputs -5.7 ps (full) and -6.6 ps (half) at FF; full and half otherwise met; top (one route pass) -133.1 ps at FF in full and half (2,587 endpoints), -138.5 ps in shift | chan-route-6, top-final-2 |
| `fab_clk` insertion and skew, top pin to any flop | <= 595 ps, <= 100 ps | flat 351.8 to 690.4 ps, 338.6 ps skew (missed) on the top's final database; partition alone 253.5 to 288.6 ps, 35.1 ps skew | top-final-2 (`make top-clocks`, `make flat-timing`), chan-route-6 |
| `lclk` insertion and skew, partition pin through the mux | <= 350 ps, <= 80 ps | full: 271.2 to 343.6 ps, 72.4 ps skew; half: 142.9 to 293.1 ps, 150.2 ps skew (missed: the clock switch's own synchronizers on the pin nets are not balanced with the tree); flit-port registers within 17.8 ps | chan-route-6 |
| SLVT share of cells | <= 32% | partition 4.1%, top 5.2%, both levels flat 4.7% | chan-route-6, top-final-2 |
| partition outline | 2:1, 54% utilization | 123.66 x 61.83 um (7,645.9 um2), 54.9% placed, 67.8% routed | chan-place-1, chan-route-6 |
| top outline | partitions in a row, channels <= 12 um | 533.52 x 233.28 um (124,459.5 um2), 12 um channels, 50.0% utilization | top-final-1 |
| size | about 101,000 instances, 26 macros | 124,001 cells at synthesis (66,549 top, 4 x 14,363), 26 macros | first synthesis |
| full-rate throughput | >= 800 writes per 1,000 `fab_clk` cycles | 1,000 | bench `workload_full`, chan-route-6 |
| half-rate throughput | >= 500 | 629 | bench `workload_half`, chan-route-6 |
| nak to first replayed flit | <= 6 `lclk` cycles | 6 | bench `nak_replay`, chan-route-6 |
| rate switch | clock stopped <= 8 `lclk_h` cycles, 20 switches lose nothing | 3.24 cycles; 20 switches, no write lost, duplicated or reordered | clock switch bench, bench `rate_switch`, chan-route-6 |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7% and 100% (one survivor that no legal input shows); partition 90% and 90% | top-final-1, chan-route-6 |
| static IR drop | <= 3% per rail (2% top, 1% partition) | partition VSS 1.16% (missed), VDD under 1%; top VSS 12.34%, VDD 10.33% at the node where each partition's current enters (top-final-2), 4.91% and 4.44% elsewhere (top-final-1) (missed) | chan-route-6, top-final-2 |
| DRC and LVS | clean | partition: 0 DRC violations, LVS passes; top from one route pass: 10,169 shorts, 22 deck rules with markers, LVS 2,092 shorts | chan-route-6, top-final-2 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | chan-route-6, `make ci` |
| power | | partition 38.8 mW; top 262.9 mW with its four partitions and SRAMs | chan-route-6, top-final-2 |

## Closed and open

Closed:
- The specification, interface, integration notes and the design review (R1 to R9 and C1 to C6),
  each finding with its covering bench run or flow run (`doc/`).
- Murphi models of the link messages (19,054,353 states) and of the tracker pipeline (1,180,823
  states), no error (`make model`).
- RTL of both levels at full size, `STREAMS` = 8, and the self-checking bench: 12 runs, all
  passing under `signoff`, with the throughput and rate-switch figures above.
- Constraints of both levels in `full`, `half` and `shift`, held by `signoff run --early` in CI.
- Eight balanced scan chains per level, stitched by location with lockup latches, traced by the
  floorplan check, and shifted through by `tests/scan/run.sh` (partition in CI).
- The four-state power-up simulation of both netlists (`tests/xsim/run.sh`), in CI.
- The partition to GDS from an empty build folder with no DRC violation, LVS, equivalence, RTL
  comparison, crossings and the `lclk` insertion limit passing, and setup met in every mode
  (run chan-route-6).
- The gate-level bench on the partition's final netlist from random, all-ones and zero starts
  (run chan-route-6).
- Coverage in CI at both levels.
- The top to GDS (from one detailed-route pass) with its whole `signoff run` in `full`, `half`
  and `shift`, IR drop and flat timing across the hierarchy in every mode and corner, from an
  empty build folder (run top-final-2); there the bench, coverage, mutants,
  gate-level bench, equivalence, RTL comparison, structure, crossings, constraints and the
  constraint audit pass, and every exception matches paths.

Open (each miss with its figure also stands in `signoff/pending`):
- The partition: shift hold from `scan_in[6]` and flit output hold at FF, VSS drop 0.16 points
  over its share (1.16%), `lclk_h` skew 70.2 ps over in half (the switch's synchronizers),
  `fab_clk` over the plan's 250 ps share (288.6 ps), and one repeater net with 107 loads at
  326.9 ps of slew at FF against 320 ps (run chan-route-6).
- The top, run top-final-2 (GDS from one detailed-route pass): routing 10,169 shorts, LVS
  2,092 shorts, 22 DRC deck rules with markers; IR drop VSS 12.34% and VDD 10.33% against 2% at
  the node where each partition's current enters the top's grid (run top-final-1 read up to
  4.91% and 4.44% elsewhere, in and just north of the partition row); setup -502.3 ps in full
  and half in the stream lists, flit output setup -155.0 ps, -260.0 ps in shift on `link_req`;
  hold -133.1 ps at FF (2,587 endpoints) and -138.5 ps in shift; clock slew 367.8 ps at TT on
  371 pins; port register skew 122.0 ps; slew 1.343 ns on the descriptor broadcast
  (`u_chan2/dsc_data[397]`, 3,218 pins at SS); the partition's whole run fails (levels). The
  tree spans 373.0 to 608.6 ps (235.6 ps skew) at `4_cts` and 351.8 to 690.4 ps (338.6 ps
  skew) flat after routing. The top's scan shift and four-state simulations were not run on this
  database (they passed on run top-final-1's).
- Global routing at the adjustment of run top-route-5 left an overflow of 320 (312 on M3) on
  this placement, at the die's west and east ends and on nets that climb over the partitions,
  and the router's first pass 65,806 violations (run top-final-2).
- The top's routing: the router's violations of run top-route-3 lie 90% in the band; 57.5%
  name a repeater net of the placement repair (the descriptor broadcast's 2,180 repeaters
  most), 28.9% a clock net, four fifths of them below the line table's row gates. Run
  top-route-4 (density 0.45, clock gate copies driving their registers) lowered the band's M2
  to M4 guide bins above 60% from 320 to 107 and setup TNS at global routing from -129.7 to
  -52.3 ns, but the router's first pass had 58,534 violations at 60% of the die against 36,763,
  hold at global routing fell to -124.7 ps, and 806 of 1,535 clock gates drove their registers
  with more than 60 ps of slew at SS; it is not adopted, and the cause of the router's
  violations is still open.
- Global routing with M2 and M3 held back harder (adjustment 0.45 and 0.35) moves wires to
  M5 to M7 and ends the router's first pass with 58,877 violations against 70,542 (run
  top-route-5, a probe outside the flow); the whole detailed route is still to be run. The top's database
  of the current commit (new RTL, density 0.60) stands at global routing, without overflow.
- The partition's ECO stage (`make chan-eco`, `flow/wtb_chan/eco.tcl`: delay cells from
  sign-off's parasitics within every mode's setup slack, and the ring macros' clock buffers
  moved onto a supply strap) routes clean once the two nets whose pins lost their access point
  (DRT-1231) are rerouted too (run chan-eco-1). It closes the flit output hold at FF but leaves
  3.3 ps of output setup at SS on four flit outputs, brings the shift hold from `scan_in[6]` to
  -12.3 ps, and leaves the VSS drop at 1.037%, whose worst point is a clock buffer that it did
  not move. It is not adopted; its bench, equivalence and LVS were not run. Its sessions found
  that the two chains which start in the link domain (`scan_in[6]` and `scan_in[7]`) cannot be
  closed by a delay cell: the same scan inputs keep 42.3 and 38.2 ps of setup at SS in `full`
  and `half`, and a cell that gains 23 ps at FF costs about 55 ps at SS.
- In `shift`, OpenSTA leaves every register behind an ASAP7 clock gate untimed, since the
  gate's arc holds only when `(ENA) + (!ENA * SE)`, which it never takes as met with SE held
  at 1. The flow's hold stage and the ECO stage now read copies of the sequential libraries
  without that condition. `signoff` reads the platform's libraries, and whether its shift
  hold figures include those registers has not been checked. The partition's run chan-route-6
  is the first built with the change.
- The bridge is 1.23 times the specification's 101,000 instances at synthesis, and the top's own
  logic is 66,549 cells against an estimate of 17,000; the line table and the tracker are most
  of it. The locked cell counts (42,000 and 34,000) are twice the specification's estimates.
- `WINDOW` below 8 is not supported, and power-up resets must last 16 cycles.
- `make signoff` has not been run as one command from a clean checkout. Its partition steps
  ran one after another from an empty build folder (run chan-route-6); the top's followed with
  a single detailed-route pass.
- The hand-off SDC keeps `source /opt/signoff/sdc.tcl` for its port budget procedure.
- The flat timing script states the partition's own crossings again for each copy, so it must
  follow `constraints/wtb_chan/crossings.sdc`.

## RTL freeze

The RTL is frozen at commit 942f19a: the last changes were a packed array in `wtb_windows`
(the RTL comparison's naming, run chan-route-3) and the assertions' arming by reset (the
gate-level bench, runs chan-route-2 and chan-route-3). The bench's idle check changed after
that (commit 49b1302), since it asked more of the power-up reset than the interface does. From here the RTL changes only for a
reason from a report, a review or a failing test, named in the commit.

Since the freeze: commit ed8d000 connects the partitions' `fab_clk` pins to the top's clock
after its test mux, as the clock plan has it and as the tree stage already built it; the top's
whole run (top-final-1) found the pins differing from the synthesized netlist (equiv); on the
next synthesis equivalence passes (run top-final-2).

## Use

The test command is `make ci`. CI runs it from `.ci/run` on a clean checkout; it passed on
a clean clone of 4f5fc12 with an empty `HOME` in 14 min 43 s on this machine (later commits
change only records, `signoff/pending` and this file):

- `signoff run --only lock,design,bench,coverage,mutants` on both levels (the top-level bench, 12 runs),
- the partition through global placement, `signoff run --early` on it, the project's floorplan
  and scan chain check, the scan shift simulation and the four-state power-up simulation, each
  also run on a damaged input that must fail,
- the partition's timing views, the top's synthesis, its four-state simulation and
  `signoff run --early` on its netlist,
- the clock switch's own bench, which must also fail on a broken switch.

Other targets:

| command | what it does |
|---|---|
| `make bench` | the bench of both levels under `signoff` |
| `make model` | the Murphi models of the link messages and the tracker pipeline |
| `make chan-place`, `make top-place` | each level through placement, in `build/flow` |
| `make chan-abstract` | the partition's LEF and its Liberty views, one session a corner |
| `make chan-timing`, `make top-timing` | every mode at both corners on the placed database |
| `make chan-hold`, `make top-hold` | delay cells after the tree for the hold misses that repair left, each mode in a session of its own |
| `make chan-route`, `make chan-final` | the partition through routing to GDS |
| `make chan-eco` | delay cells and clock buffer moves on the routed partition from its sign-off parasitics, in the flow variant `eco` |
| `make top-route` | the top's own global route stage with its slew and load repair (`make top-grt`), then the flow's detailed routing (`make top-drt`, `TOP_DRT_END_ITERATION=0` for the first pass alone) |
| `make top-abstract` | the top's LEF and Liberty views, one session a corner |
| `make flat-timing` | every mode and corner across the hierarchy in `sta`, from both levels' whole runs (`flat-timing-bad` must fail) |
| `make views` | the hand-off views of both levels in `build/views`: GDS, LEF, netlist, Liberty and SPEF of each corner, one SDC per mode, a MANIFEST |
| `make signoff` | every level from a clean build to GDS, its whole `signoff run` and the project's scripts, flat timing and the views (hours, outside CI) |
| `make chan-clocks`, `make top-clocks` | the project's clock insertion, skew and Vt report on a built tree |
| `make chan-scan`, `make top-scan` | the scan shift simulation through every chain |
| `make chan-xsim`, `make top-xsim` | the four-state power-up simulation |
| `make chan-image`, `make top-image` | the layout pictures of the placed levels |

`build/` holds every product. It can be a link to a folder elsewhere.

## Tools

- `signoff` 1.6d, the project's sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with OpenROAD and Yosys, and
  the ASAP7 platform that it carries.
- Icarus Verilog and Verilator, KLayout.
- `rumur` (apt package `rumur`) and a C compiler for `make model`, which CI does not run.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | the top-level bench, its PHY and host models, the reference model and the Murphi models |
| `constraints/` | SDC of each level and mode (`full`, `half`, `shift`), in ps |
| `flow/` | ORFS configurations and hooks of each level, and `flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the runs table, run records, layout pictures and report excerpts |
| `tests/` | the clock switch's bench and the project's test inputs |
