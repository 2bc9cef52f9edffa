The release run, release-3
==========================

``make signoff FLOW_CORES=10 SIGNOFF_FLAGS=--record`` in a clean clone of the repository with a
build folder of its own, started at commit 6952a48: the mended RTL of commit 5e65e5e, the
stitching of commit 967c337 (the clock switch's registers inside a chain) and the partition
ECO as a step of its own. It replaces run release-2, whose partition was stitched before that
commit. Each step leaves a stamp; the table gives the commit of each step.

The run was stopped on purpose once the partition's finish stage and floorplan check were
stamped, so that the ECO step would run with the script of commit ada6518 (every wire taken
up and routed again along its guides, hold margin 8 ps; run chan-eco-2 gives why), and resumed
with ``make signoff-resume`` at that commit. Commit 86afa9a, which changes only a comment of
that script, was taken into the clone while the step's parasitics were extracted, before the
script was first read.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - steps
     - commit
     - result
   * - ``chan-synth`` to ``chan-final``
     - 6952a48
     - ended in 52 min; detailed routing and the flit output threshold swaps 42 min, the
       router's last pass with no violation
   * - ``chan-check-floorplan``
     - 6952a48
     - pass: 57.1% utilization, SLVT 4.2% of cells
   * - ``chan-eco``
     - ada6518 (86afa9a)
     - ended in 45 min: 215 delay cells (below), the whole partition routed again along its
       guides in 35 min at 10 threads (7,050, 834, 483, 18, 4, 4 and 0 violations after the
       router's seven passes); ``chan-eco-adopt`` made it the base variant's final database
   * - ``chan-abstract``
     - ada6518
     - SS, TT and FF views, each in a session of its own, and the LEF
   * - ``chan-signoff``
     - ada6518, then b383230
     - the first whole run failed only on the pending rows ``wtb_chan:slack``, ``wtb_chan:clocks``
       and ``wtb_chan:record``, under which nothing failed any more; with the rows taken out
       (commit b383230) the whole run again, by hand in the clone into the same folder:
       **SIGNOFF PASS**, 27 checks passed (below); its verdict file replaced the first one and
       the first run's line was taken out of the run's list of misses
   * - ``chan-clocks``, ``chan-scan``, ``chan-xsim``
     - ada6518
     - pass (below)
   * - ``top-synth``, ``top-floorplan``, ``top-place``
     - ada6518
     - ended in 15 min: 72,071 cells placed (22,821 flops, 1,252 clock gates, 14 macros), 46.3%
       of the core
   * - ``top-cts``, ``top-hold``
     - ada6518
     - ended in 29 min: the tree stage's setup repair left -139.4 ps at SS (620 endpoints, clock
       gate copy enables, as in run top-cts-9) and its hold repair put in 12,888 buffers; the
       hold stage's delay cells left 3 endpoints in ``full`` and ``half`` (-17.2 ps,
       ``u_ingress.wr_data[85]``) and 183 in ``shift``, the partitions' straight link and scan
       ports among them
   * - ``top-grt``
     - ada6518
     - started 10:59 and stopped with the working session; run again from its start by ``make
       signoff-resume FLOW_CORES=10 SIGNOFF_FLAGS=--record`` in the clone (at b383230, the same
       flow inputs) at 12:24, ended at 13:54. No overflow after any of its four routes. Setup at
       SS on the global route's wires: -204.1 ps before the repair rounds, -62.0 ps estimated
       after the first repair and -214.2 ps on the route after it, -15.0 ps estimated after the
       second and -177.5 ps on its route, -29.7 ps estimated after the last repair (sizing
       only) and -46.7 ps on its incremental route; hold -2.4 ps at FF (90 and 49 hold buffers
       in the two rounds); worst slew at the descriptor pins 581.5 ps
       (``u_chan3/dsc_data[103]``)
   * - ``top-drt``
     - ada6518
     - ended in 2 h 09 min at 10 threads: 43,866, 8,007, 6,787, 157, 3, 1 and 0 violations
       after the router's seven passes; 1,543,916 um of wire, 1,414,623 vias
   * - ``top-final``
     - ada6518
     - ended in 4 min (fill, report, GDS): 93,454 cells without fill and taps (22,822 flops,
       4,568 clock gates and copies, 14 macros), 119,325 um2 with fill
   * - ``top-eco``
     - ada6518, then e390440
     - sign-off's parasitics of the finish stage's database (``signoff run --only parasitics``,
       762 s), then the three mode sessions and the repair session (below); under way when the
       working session ended. Run again by hand with the Makefile's command from 18:27, without
       ``top-eco-input``, whose output came from the same, byte-identical database: the same
       repair; the incremental global route of the 3,052 changed nets, 18:38 to about 20:10
       (overflow 38); the detailed route among the old wires stopped at 60% of its first pass on
       ``u_lists.g_row[110].fields[0]$_DFF_P_/D`` without an access point (DRT-1231), ran again
       with that net's wires taken up, stopped in its third pass on two more pins
       (``u_regs.counter[2][17]$_DFFE_PP_/D``, ``u_dist.read_slot[53]$_SDFFCE_PN0P_/SI``), and
       the retry then failed on its own list of pins (FLW-0988) at 22:32. The finish stage's
       database was not changed. With commit e390440's ECO files taken into the clone
       (``flow/wtb_top/eco.tcl``, ``flow/wtb_top/eco_route.tcl``, ``flow/flow.mk``,
       ``Makefile``; no earlier step reads them again), ``make top-eco`` by hand without
       ``top-eco-input``, 22:37 to 23:09: the same repair, every signal wire taken up, and the
       whole top routed globally in 20 min with no overflow (1,805,072 um, 98,974 nets); stamped
   * - ``top-eco-route``
     - e390440
     - the detailed route along those guides, started at 23:10 by ``make signoff-resume
       FLOW_CORES=14 SIGNOFF_FLAGS=--record``; its first pass ended with 31,943 violations and
       no pin without an access point (29,701 in the route stage's first pass), and its second
       pass was under way when the working session ended. Not resumed: the tracker's mend of
       commit ecea926 changes the top's RTL, so the top is laid out again in run release-4
   * - ``top-check-floorplan``, ``top-xsim``
     - ada6518
     - run by hand beside the ECO with the Makefile's commands, as they read only the placed
       database and the synthesized netlist: floorplan check pass (46.7% utilization, SLVT 6.4%
       of cells); four-state power-up pass (10,272 samples, none unknown or wrong; each
       ``phy_link_req`` bit fell only after two link resets)

.. image:: wtb_chan_release_3.png
   :width: 600
   :alt: The routed partition of run release-3 after its ECO

The top's ECO
-------------

.. image:: wtb_top_release_3.png
   :width: 600
   :alt: The routed top of run release-3 at its finish stage, before its ECO

On sign-off's parasitics of the finish stage's database, with the flow's constraints and the
condition-free sequential copies, the repair session read setup -113.8 ps at SS (TNS
-30,415.5 ps), hold -10.9 ps at FF and 2,411 slew violations. Its slew repair (the 1,294
descriptor drops given back to it) left 169 slew violations, and its setup repair, with new
nets timed without wires, +1.8 ps (TNS 0). The mode sessions listed 290 hold endpoints within
its margin that take a delay cell (the worst ``u_ingress.w_skid_data[47]`` at -29.2 ps in
``shift``, the write buffer's data SRAM inputs at up to -10.9 ps in ``full``) and 3 whose setup
slack was too small for one (``u_ingress.aw_skid_supported`` at -7.5 ps in ``shift``, setup
slack 32.7 ps). 218 endpoints at the partitions' straight link and scan ports and the
``phy_rate_ack`` outputs have no pin to take a delay cell; 163 of them miss hold in
``shift``, the worst ``u_chan0/scan_in[3]`` at -55.2 ps and ``phy_rate_ack[0]`` at -22.4 ps,
and the rest are the link inputs of ``u_chan0`` to ``u_chan2`` (``lnk_rx_data``,
``lnk_txack_seq``, up to -19.5 ps). 1,650 cells were placed (154 of them resized) and 3,052
nets routed again by the global router before the detailed route, which was under way when
the working session ended.

Run again, with the same figures up to that point, the detailed route among the old wires
stopped twice on pins without an access point (the steps table gives the pins), and the retry
failed. Commit e390440 therefore takes up every signal wire after the repair and routes the whole
top again from a new global route, as the partition's ECO does: the global route took 20 min
(the incremental one 85 min) and left no overflow, with 1,805,072 um of guides against
1,771,471 um in the global route stage; the detailed route is a step of its own
(``top-eco-route``).

The top's IR drop on its finish stage's database
------------------------------------------------

Beside the ECO, on the finish stage's database (before the ECO changes it), in the clone:
``signoff run signoff/wtb_top.toml --only ir -j 4`` into a folder of its own (21 min; signoff
1.6d) and ``scripts/top_ir.sh`` with that run's instance power (8 min).

.. list-table::
   :header-rows: 1

   * - check
     - VDD
     - VSS
   * - sign-off ir (each partition's current at one node a strap; ``tool:`` row
       ``wtb_top:ir``)
     - 4.78%, 33.4 mV at ``u_chan0`` (63.1 um, 31.1 um)
     - 5.72%, 40.1 mV at ``u_chan2`` (334.4 um, 30.8 um)
   * - ``scripts/top_ir.sh`` (each partition's 38.9 mW over its supply pins, 280.1 mW in all)
     - 1.308%, 9.16 mV at a ``fab_clk`` tree net (198.6 um, 85.6 um)
     - 1.260%, 8.82 mV (188.7 um, 72.9 um)

The sign-off check reads as it did on run top-final-4 (4.77% and 5.72%); the project's check
passes within the top's 2% share (TOP IR PASS).

The top's sign-off timing on its finish stage's database
--------------------------------------------------------

Beside the ECO, before the ECO changed the database, in the clone: ``signoff run
signoff/wtb_top.toml --only timing -j 4`` into a folder of its own (signoff 1.6d). Extraction
took 892 s. It was stopped after 2 h, while the SDC audit of ``shift`` ran, to leave memory to
the ECO's detailed route (43 of 47 GB in use); the audits of ``full`` and ``half`` had taken 66
min each side by side, and that of ``shift`` starts only when both have ended. So ``sdc``,
``constrained``, ``exceptions`` and ``clocks`` did not end.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - parasitics, corners
     - pass
   * - slack
     - open: setup -113.8 ps at SS in ``full`` and ``half``
       (``u_ret.g_buffer[3].read_slot[1]`` to the clock gate copy ``_107934__copy10/ENA``; 1,172
       of 54,587 endpoints, 30.42 ns in all); hold -14.0 ps at FF in ``full`` and ``half``
       (``s_axi_wdata[47]`` to ``u_ingress.w_skid_data[47]``, 52 endpoints), -8.9 ps at SS (7),
       -3.7 ps at TT (11); in ``shift`` hold -53.6 ps at SS (``scan_in[3]`` straight into
       ``u_chan0``, 151 of 54,597 endpoints), -19.5 ps at TT (53), -28.4 ps at FF (243), and
       output hold -23.2 ps at FF (``phy_rate_ack[0]``, 3 of 1,182)
   * - electrical
     - open: slew over 320 ps at 2,403 pins at SS (the worst ``u_chan3/dsc_data[103]``, 687 ps,
       and clock gate copy enables such as ``_107825__copy4/SE``), 1,230 at TT, 1,092 at FF;
       2,220 ports without a buffer (the link ports and ``scan_in``, by design)

``shift`` timed 54,597 endpoints against 54,509 in ``full``: the registers behind clock gates
are timed in ``shift`` by the sign-off command's own copies of the sequential libraries, as at
the partition.

The partition's ECO
-------------------

The three mode sessions on sign-off's parasitics of the finish stage's database (a run of
``signoff --only parasitics``) listed every endpoint within 8 ps of hold at FF. The worst was
``dsc_data_q[528]`` in ``shift`` at -6.1 ps; ring macro 3's ``wdata_in[23]`` was at +1.4 ps in
``full``. 215 delay cells went in (214 ``HB1xp67``, one ``HB2xp67``): 193 for ``shift`` (the
``dsc_data_q`` registers' ``D`` pins and a few scan inputs), 11 for ``full`` (ring macro 3's
``wdata_in`` pins and one ring stage scan input) and 11 for ``half`` (flit outputs). 85 flit
outputs within 8 ps of hold in ``half`` (the least at +4.7 ps, ``lnk_tx_seq[2]``) took no cell,
as their setup slack (13 to 37 ps) is below a cell's delay at SS and 10 ps.

The partition's whole run
-------------------------

The run that the steps above name, on the ECO's final database
(``build/signoff/wtb_chan/report.json`` in the clone)::

  SIGNOFF PASS wtb_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record

``lock`` is not applicable in the clone, which has no lock folder beside it; ``signoff lock``
in the repository passes. ``record`` is not applicable to a run with ``--record``, which
writes the figures into ``runs/signoff.csv``; in the first whole run its one item was the
pending row, under which nothing failed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - +32.4 ps in ``full`` (``u_link_tx.release_index[0]`` to a clock gate's enable), +33.7 ps
       in ``half``, +873.2 ps in ``shift``; flit output setup +1.3 ps in ``full``
       (``lnk_tx_data[130]``)
   * - hold at FF
     - +8.2 ps in ``full`` and ``half``, +5.1 ps in ``shift`` (``dsc_data[496]``); flit output hold
       +6.1 ps in ``full`` and +4.6 ps in ``half`` (``lnk_tx_seq[2]``)
   * - port register skew at SS, ``full``
     - ``lclk_f`` 10.9 ps against 50 ps, ``fab_clk`` 35.7 ps against 47.2 ps
   * - IR drop
     - VSS 0.55%, VDD 0.50% (3.87 mV at a ``fab_clk`` leaf buffer)
   * - power
     - 38.9 mW at the sustained workload (26.8 mW of it in the ring macros, an estimate)
   * - cells, area
     - 21,945 cells (15,278 at synthesis), 4,063.8 um2 of cells, 69.6% of the core, DRC clean,
       wire 132,854 um
   * - bench, coverage, mutants
     - 18 of 18 runs; 100% of lines, 99.3% of branches; 86.7% of mutants killed (90.0% of the
       control mutants), the survivors those argued in ``signoff/pending``
   * - gate-level simulation
     - 24 of 24

The project's checks
--------------------

``make chan-clocks`` on ``6_final`` (slow corner), every mode CLOCK CHECK PASS::

  full   fab_clk  registers  4170  255.4  288.3  33.0
         lclk_f   registers  1902  299.7  323.6  23.8   (ahead of the mux: 5 at 386.8)
         link port registers  396  299.7  321.3  21.6
  half   lclk_h   registers  1902  297.3  321.1  23.8
  shift  scan_clk registers  6083  170.9  354.3  183.4
  cells 21945  LVT 9465  RVT 11648  SLVT 832 (3.8%)

``make gate-bench-chan`` (the partition's final netlist in each place of the top's RTL, three
jobs, by hand in the clone beside the top's steps; ``make signoff`` runs it again at its end):
12 of 12 runs pass; 1,000 writes per 1,000 ``fab_clk`` cycles at full rate, 630 at half rate,
20 rate switches with a clock stop of 3.24 ``lclk_h`` cycles, nak to replay at most 6 cycles.

The top's netlist of ``4_cts`` (written by ``write_verilog`` without the tap cells: scan, clock
gate copies, tree and hold buffers) with the partition's final netlist in each place, through
``tests/gate/run.sh --level wtb_top`` (three jobs, by hand beside the top's global route):
12 of 12 runs pass, with the same figures as above.

``make chan-scan``: all eight chains shift their 759 or 760 flops, PASS, and the broken chain
fails. ``make chan-xsim``: 3,467 samples, none unknown or wrong.

The partition's hand-off views
------------------------------

``make views-chan`` in the clone into a folder of its own (``VIEWS_DIR``), ahead of the views
step that ``make signoff`` runs at its end, then ``scripts/views_check.sh`` ``lef``, ``read``
and ``sdc`` on them: 13 files, parasitics from the run that ended SIGNOFF PASS; LEF CHECK PASS;
VIEWS READ PASS (1,338 pins and 4,465 arc sets in each of SS, TT and FF); the hand-off SDC gives
the sign-off run's worst slacks within 1.03 ps in every mode and corner (shift setup at SS),
VIEWS CHECK PASS. The top's views and the timing check, which compares the two levels, wait for
the top.
