Notes on the runs
=================

Partition
---------

Run chan-route-6 rebuilt the partition from an empty build folder on the frozen RTL and its
one change, with the steps of ``make signoff`` run one after another. It ended SIGNOFF FAIL with
24 checks passing. Electrical failed on one repeater net of 107 loads (326.9 ps of slew at FF
against 320 ps), and ir and slack stayed open with a VSS drop of 1.16%, flit output hold of
-5.7 ps (``full``) and -6.6 ps (``half``) at FF, and shift hold of -28.3 ps at TT from
``scan_in[6]``. The top's run top-final-2 was built on this partition.

Run chan-route-7 rebuilt the partition with repair splitting every net above 64 loads, M5
straps at a third of the ring macros' pitch, the link-domain scan inputs budgeted against the
link clock, and the flit outputs padded ahead of the hold stage. The worst slew fell to
292.6 ps, the VSS drop to 0.59% and shift hold rose to +1.2 ps at FF. Flit output hold stayed
at -6.1 ps at FF, because every estimate before routing read it 6 to 15 ps better than
extraction. The hold stage had also released the taps, and 61 cells ended over 30 um from a
tap.

Run chan-route-8 took chan-route-7's routed database on by hand with the steps that commits
995c2b9 and dac645b add to the flow. ``flow/wtb_chan/tap_repair.tcl`` added 32 taps, and
threshold swaps on the extracted routed database (288 swaps, 29 taken back for setup) brought
flit output hold to +1.5 ps (``full``) and +0.9 ps (``half``) at FF, with +3.0 ps of setup. Flat
timing reads partition flit hold 4 to 6 ps worse than the partition's own run, so these margins
are short of what the top needs. Delay cells on the routed database could give every output
+6 ps at FF with 22 ps of setup left, but they need an ECO route. The committed flow locks the
taps again ahead of global routing, and that path has not been built yet. Run chan-route-9
rebuilds the partition from the committed flow.

The ECO stage (``make chan-eco``, ``flow/wtb_chan/eco.tcl``) puts delay cells from sign-off's
parasitics within every mode's setup slack and moves the ring macros' clock buffers onto a
supply strap. On the partition of run chan-route-5 it routed clean once the two nets whose pins
had lost their access point were rerouted too (run chan-eco-1). It closed the flit output hold
at FF but left -3.3 ps of output setup at SS on four flit outputs, brought shift hold from
``scan_in[6]`` to -12.3 ps, and left the VSS drop at 1.037%. It is not adopted, and its bench,
equivalence and LVS were not run. Routed among the old wires, later tries stopped again on such
pins, other ones each time (runs release-2 and chan-eco-2), so the stage now takes up every wire
and routes the whole partition again along its guides, with a hold margin of 8 ps; so it
closed the partition's hold in run release-3, as a step of ``make signoff``.

Top
---

Run top-final-2 rebuilt the top from an empty build folder on the partition of run
chan-route-6 and took it to GDS from one detailed-route pass, which left 65,806 router
violations. Global routing at the layer adjustment of run top-route-5 left an overflow of 320,
312 of it on M3, at the die's west and east ends and on five nets that climbed over the
partitions.

Runs top-route-3 to top-route-5 looked for the cause of the router's violations. In
top-route-3, 90% lay in the distributor band and 57.5% named a repeater net of the placement
repair, most of them among the descriptor broadcast's 2,180 repeaters. Run top-route-4
(placement density 0.45, clock gate copies driving their registers) lowered the band's M2 to M4
guide bins above 60% from 320 to 107, but its first pass had 58,534 violations at 60% of the
die against 36,763, and 806 of 1,535 clock gates drove their registers with more than 60 ps of
slew at SS. It is not adopted. Run top-route-5, a probe outside the flow, held M2 and M3 back
harder and ended the first pass with 58,877 violations against 70,542. Its adjustment went into
the flow.

Run top-route-6 placed each port in line with its partition pins and the descriptor repeaters
by script, which brought the global-route overflow from 320 to 2. The worst descriptor slew at
global routing is 1,060.7 ps, on one branch that the router detoured to 410 um. It was not
detail-routed. On top-final-2's placement, ``scripts/top_ir.sh`` read VSS 3.82% and VDD 3.26% on
the old grid and 1.24% and 1.26% on the adopted one (M7 every 5.4 um, M8 every 12.5 um, M9
every 25 um for each rail).

Runs top-cts-4 to top-cts-8 planned the ``fab_clk`` tree from a budget on top-final-2's
placement. At ``4_cts``, top-cts-8 put the top's registers at 515.2 to 556.2 ps and the flat
registers at 515.2 to 577.0 ps (61.7 ps skew) at SS, against 373.0 to 684.7 ps (311.7 ps) in
top-final-2. Setup after the flow's repair, -85.6 ps, is close to top-final-2's -86.4 ps. The
hold repair inserted 2,734 more buffers than in top-final-2, and the cause was not traced. The
partitions' pins come at 287 to 288 ps by their own branch, so the flat latest cannot fall below
about 576 ps with this trunk.

Runs top-route-7 to top-route-12 took the top with those pins, repeaters, grid and tree to
global routing with no overflow. The stage repairs on the routed estimate and routes again
twice, and its last step sizes cells only inside the router's incremental mode (-32.1 ps at
global routing, run top-route-12). The router's first pass still left about 50,000 violations,
most in the distributor band and a quarter of the later ones against the supply's via stacks
(runs top-route-12 and top-route-13). With every second M5 strap pair of the band's grid taken
out ahead of detailed routing (commit 4c52b60), the full route ended with no violation after
six passes in 3 h 03 min at 13 threads (run top-route-14). Run top-final-4 took that route to
GDS: routing, LVS and the DRC deck pass at sign-off, and setup (-100.0 ps), hold (-12.7 ps at
FF) and slew (2,029 pins) stay open; flat ``fab_clk`` is 479.0 to 571.4 ps with 92.4 ps of skew.

The ECO stage (``make top-eco``, run top-eco-1) times the routed top on sign-off's own SPEF,
which read sign-off's -100.0 ps and 2,029 slew pins exactly. Slew repair, setup repair and 113
delay cells brought setup to -45.5 ps by placement estimates (-54.0 ps read again), the rest
being clock gate copy enables and the stream lists' loads from ``load_group_select``. Its
detailed route takes up the whole design again, about three hours, and has not been run to
its end.

Size
----

At the first synthesis the bridge counts about 124,000 cells, 1.23 times the specification's
101,000 instances, and the top's own logic 66,549 cells against an estimate of 17,000. The
line table alone holds 11,800 flops and the tracker about 2,600 (specification, Size). The
top's planned size in the locked limits was corrected to 133,000 cells. The partition's locked
limit of 42,000 cells is twice its estimate, which ``chan-cells-limit`` in ``signoff/pending``
records.

RTL freeze
----------

The RTL is frozen at commit 942f19a. The last changes before it were a packed array in
``wtb_windows`` (the RTL comparison's naming, run chan-route-3) and the assertions' arming by
reset (the gate-level bench, runs chan-route-2 and chan-route-3). The bench's idle check
changed after the freeze (commit 49b1302), since it asked more of the power-up reset than the
interface does. One RTL change has been made since, in commit ed8d000. It connects the
partitions' ``fab_clk`` pins to the top's clock after its test mux, as the clock plan has it and
as the tree stage already built it, after the top's run top-final-1 found the pins differing
from the synthesized netlist. Equivalence passes on the next synthesis (run top-final-2).
The RTL was mended since in commit 5e65e5e (six defects of the tracker, the link layer, the
reset handshake and the register port) and in commit ecea926 (a write at the tracker's port
that takes no entry no longer waits for an allocatable one); runs release-3 and release-4 lay
them out.

Not run or not checked
----------------------

- ``make signoff`` has not yet run to its end from a clean checkout. Run release-1 is that run,
  continued across stops with ``make signoff-resume``; its record gives the steps it has taken.
- The clock report was last run on the routed partition of run chan-route-9 and on the routed
  top of run top-final-4, and again on both with commit 6b6976d, which fails a register left
  without any clock (every mode passes on both).
- ``scripts/top_ir.sh`` is not part of ``make signoff``. It was run by hand on run
  top-final-4's routed database with that run's workload power.
- ``make signoff`` runs the top's ECO after the finish stage in two steps, ``make top-eco``
  (repair, and a new global route of the whole top with every signal wire taken up) and ``make
  top-eco-route`` (its detailed route). No run has taken the ECO to its end: run top-eco-1
  stopped it in its detailed route, and run release-3's detailed route among the old wires
  stopped on pins without an access point, which led to the two steps of commit e390440.
  Should either fail, ``make signoff`` keeps the finish stage's database, lists the miss and
  goes on. The older
  route repair stage (``make top-route-repair``) is not part of ``make signoff``, and no run has
  taken it to its end.
- The bench's twelve runs take 49 s together, over the 40 s that the sign-off command asks for,
  which lengthens its gate-level and mutant runs (CI 23 min 41 s on commit 1900150).
- The bridge relies on the host's rule that an entry's requests are answered in order: an
  answer that overtakes an older one is dropped as a copy and the entry stays pending for good.
  The bench's host broke that rule until commit e732b6f, which showed as a hang of
  ``reset_cfg`` in the partition's gate-level runs of run release-4.
- The DRC deck ran on run top-final-4's GDS only, in a run of its own; no other database of the
  top has been through it.
- In ``shift``, OpenSTA leaves every register behind an ASAP7 clock gate untimed on the
  platform's libraries: with SE held at 1 it disables the gate's CLK to GCLK arcs without a
  condition and keeps only the one under ``(ENA) + (!ENA * SE)``, so no rising edge reaches
  GCLK. On the partition of 57a8e25 after its hold stage, none of the 9,624 D and SI pins of the
  4,812 flops behind its 258 gates had a check. The flow's hold and ECO stages, the views, the
  stage timing reports (``make chan-timing``), the clock report and flat timing read copies of
  the sequential libraries without that condition, and flat timing fails a register whose
  clock has no active edge. ``signoff`` 1.6d writes copies of its own with the condition taken
  off the gate's clock arc (one of each gate's four, ten a library) and timed 12,722 endpoints
  in ``shift`` against 12,713 in ``full`` on the partition of run release-2, so its shift
  figures include those registers.
- The flat timing script states the partition's own crossings again for each copy, so it must
  follow ``constraints/wtb_chan/crossings.sdc``.

Flow targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make chan-place``, ``make top-place``
     - each level through placement, in ``build/flow``
   * - ``make chan-cts``, ``make top-cts``
     - the clock tree stage
   * - ``make chan-hold``, ``make top-hold``
     - delay cells after the tree for the hold misses that repair left, each mode in a tool
       session of its own
   * - ``make chan-route``, ``make chan-final``
     - the partition through routing, the hold swaps on the routed database, and GDS
   * - ``make top-route``
     - the top's own global route stage with its slew and load repair (``make top-grt``), then
       the flow's detailed routing (``make top-drt``, ``TOP_DRT_END_ITERATION=0`` for the first
       pass alone)
   * - ``make top-route-repair``
     - after the top's detailed route: timing repair on its extracted wires (cell sizing for
       setup, delay cells for hold), then the full detailed route again; not yet part of
       ``make signoff``, and stopped in its hold repair on the one run that started it
       (top-route-12)
   * - ``make top-final``
     - the top's final stage and GDS
   * - ``make top-eco-input``, ``make top-eco``, ``make top-eco-route``
     - the sign-off parasitics of the routed top, then slew and setup repair and hold delay
       cells on them and a new global route of the whole top with every signal wire taken up,
       then its detailed route along those guides, and the finish stage and GDS again
   * - ``make chan-eco``
     - delay cells and clock buffer moves on the routed partition from its sign-off
       parasitics, then the whole partition routed again along its guides, in the flow
       variant ``eco``
   * - ``make chan-abstract``, ``make top-abstract``
     - each level's LEF and Liberty views for the flow, one tool session a corner
   * - ``make chan-timing``, ``make top-timing``
     - every mode at both corners on the placed database
   * - ``make chan-clocks``, ``make top-clocks``
     - the clock report on a built tree (``chan-clocks-bad`` must fail)
   * - ``make check-floorplan``, ``make check-floorplan-top``
     - the floorplan and scan targets on the placed database (``check-floorplan-bad`` must fail)
   * - ``make chan-scan``, ``make top-scan``
     - the scan shift simulation through every chain
   * - ``make chan-xsim``, ``make top-xsim``
     - the four-state power-up simulation
   * - ``make flat-timing``
     - every mode and corner across the hierarchy in ``sta`` (``flat-timing-bad`` must fail)
   * - ``make views-check``, ``make views-check-bad``
     - the view checks alone, and their failure on damaged inputs
   * - ``make chan-image``, ``make top-image``
     - layout pictures of the placed levels
