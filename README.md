# Chilkat-WTB

Chilkat-WTB is the write translation bridge of the accelerator chiplet, in ASAP7 at 1.06 GHz
`fab_clk`. It takes AXI4 writes from the NoC, translates their pages through a 16-entry
tracker that the host IOMMU fills, and sends each write over one of four die-to-die channels
as three 256-bit flits, with a replay ring per channel. The top level `wtb_top` holds the
ingress, the 10-SRAM write buffer, the stream lists, the translation tracker, the distributor,
the return merge and the register file. The channel partition `wtb_chan` is hardened once and
placed four times along the top's south edge, each copy with a replay ring of four
`fakeregfile_64x64` macros.

![The top after placement](runs/wtb_top_place.png)

The design is **not signed off**. Both levels are synthesized at full size and placed, with
their setup at SS within 1% of the period (milestone 1). The partition has gone on through
scan stitching, its clock trees and routing to GDS and a whole `signoff run`, which ends
SIGNOFF OPEN: 21 checks pass, and gatesim, rtl, ir and slack are open in `signoff/pending`. The
top has a first clock tree. RTL freeze is not declared. The figures
below come from the runs named in the last column, recorded in `runs/` with their commits
(c162805 to 99dfa05).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, every mode, `fab_clk` 0.943 ns | slack >= 0 after routing | placed, ideal clocks: partition +102.1 ps, top -8.1 ps; routed partition -34.9 ps full, +2.1 ps half | chan-place-1, top-place-2, chan-route-2 |
| hold at SS and FF, every mode | slack >= 0 | routed partition: full +6.9 ps, half -75.8 ps, shift -45.6 ps; top not repaired | chan-route-2 |
| `fab_clk` insertion and skew, top pin to any flop | <= 595 ps, <= 100 ps | top own registers 834 to 1,073 ps (missed); partition alone 323 to 391 ps | top-cts-1, chan-cts-3 |
| `lclk` insertion and skew, partition pin through the mux | <= 350 ps, <= 80 ps | 331 to 414 ps, 83 ps skew (missed) | chan-cts-3 |
| SLVT share of cells | <= 32% | partition 5.8%, top 6.6% | chan-cts-3, top-place-2 |
| partition outline | 2:1, 54% utilization | 123.66 x 61.83 um, 54.9% | chan-place-1 |
| top outline | partitions in a row, channels <= 12 um | 533.52 x 211.68 um, 12 um channels | top-place-2 |
| size | about 101,000 instances, 26 macros | 124,001 cells at synthesis (66,549 top, 4 x 14,363), 26 macros | first synthesis |
| full-rate throughput | >= 800 writes per 1,000 `fab_clk` cycles | 1,000 | bench `workload_full` |
| half-rate throughput | >= 500 | 629 | bench `workload_half` |
| nak to first replayed flit | <= 6 `lclk` cycles | 6 | bench `nak_replay` |
| rate switch | clock stopped <= 8 `lclk_h` cycles, 20 switches lose nothing | 3.24 cycles; 20 switches, no write lost, duplicated or reordered | clock switch bench, bench `rate_switch` |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7% and 100%; partition 90% and 90% | `make ci`, chan-route-2 |
| static IR drop | <= 3% per rail (2% top, 1% partition) | partition 1.36% VDD, 1.22% VSS (missed); top not run | chan-route-2 |
| DRC and LVS | clean | partition: 0 DRC violations, LVS passes; top not routed | chan-route-2 |
| coverage | 90% of lines and branches | partition run: 100% and 100% | chan-route-2 |

## Closed and open

Closed:
- The specification, interface, integration notes and the design review (R1 to R9 and C1 to C6),
  each finding with its covering bench run or flow run (`doc/`).
- Murphi models of the link messages (19,054,353 states) and of the tracker pipeline (1,180,823
  states), no error (`make model`).
- RTL of both levels at full size, `STREAMS` = 8, and the self-checking bench: 12 runs, all
  passing under `signoff`, with the throughput and rate-switch figures above.
- Constraints of both levels in `full`, `half` and `shift`, held by `signoff run --early` in CI.
- Both levels placed on their floorplans, with scan flops and clock gates, within 5% of the
  period at SS (milestone 1).
- Eight balanced scan chains per level, stitched by location with lockup latches, traced by the
  floorplan check, and shifted through by `tests/scan/run.sh` (partition in CI; the top with
  its partitions passed 8 of 8 chains outside CI).
- The four-state power-up simulation of both netlists (`tests/xsim/run.sh`), in CI.
- The partition routed to GDS with no DRC violation and LVS passing.

Open (each miss with its figure also stands in `signoff/pending`):
- Clock trees: the partition's trees are about 60 ps over the `lclk` limit; the top's first tree
  is far too long and is not yet balanced against the partitions.
- The partition's whole run: full-mode setup at the flit outputs (-34.9 ps), half-mode and shift
  hold, IR drop 0.36 points over its share, the gate-level bench's start, the RTL comparison of
  one register array.
- The top: routing, GDS, its whole `signoff run`, flat timing across the hierarchy and IR drop.
- The bridge is 1.23 times the specification's 101,000 instances at synthesis, and the top's own
  logic is 66,549 cells against an estimate of 17,000; the line table and the tracker are most
  of it. The locked cell counts (42,000 and 34,000) are twice the specification's estimates.
- `WINDOW` below 8 is not supported, and power-up resets must last 16 cycles.
- `make signoff` (every level from a clean checkout through GDS and sign-off) and `make views`
  (the hand-off views) are not written yet; the steps exist as the targets below.
- RTL freeze is not declared, so coverage is not yet in CI.

## Use

The test command is `make ci`. CI runs it from `.ci/run` on a clean checkout, in about
25 minutes on 8 cores:

- `signoff run --only lock,design,bench,mutants` on both levels (the top-level bench, 12 runs),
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
| `make chan-route`, `make chan-final` | the partition through routing to GDS |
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
