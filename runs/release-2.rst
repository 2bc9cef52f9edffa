The release run, release-2
==========================

``make signoff FLOW_CORES=10`` in a clean clone of the repository with a build folder of its own,
started at commit 5e65e5e, the first commit of the RTL with the mends of the tracker's fault and
response rules, the link reset handshake, the resend after a link reset, the ack after a rewind
and the register port's fab reset. Run release-1 was stopped for good, since its RTL is the one
before those mends. Each step leaves a stamp, and later commits were taken into the clone
between steps; the table gives the commit of each step. Commits 266e5ff to 63d1854 change the
bench, the documents and the project's timing scripts, none of the partition's flow inputs.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - steps
     - commit
     - result
   * - ``chan-synth`` to ``chan-final``
     - 5e65e5e
     - ended; detailed routing 41 min, the router's last pass with no violation, no antenna
       violation
   * - ``chan-check-floorplan``
     - 63d1854
     - pass: 57.1% utilization, SLVT 4.2% of cells
   * - ``chan-abstract``, ``chan-signoff``
     - 63d1854
     - the partition's whole ``signoff run``, stopped in its last checks (gatesim, mutants and
       the record not run); failed: ``slack``, ``crossings``, ``clocks`` (below)

.. image:: wtb_chan_release_2.png
   :width: 600
   :alt: The routed partition of run release-2

The partition's first whole run
-------------------------------

The run was stopped after its DRC deck, so its gate-level simulation, mutants, fault and record
checks did not run there (CI runs the mutants on every landing). The tool's lines::

  FAIL  crossings    7 of 10 items passed
        fail unlisted/full: 1 crossings with no [[crossing]] entry: link_hold (fab_clk) to
        u_hold_sync.sync_q1 (lclk_f)
        fail synchroniser/u_ring.written_gray*: u_ret_fifo.*_pointer[3]: matches no crossing
  FAIL  slack        49 of 54 items passed
        fail hold/full/FF: -0.00307 ns, u_ring.stage_flit[216]$_DFFE_PP_/QN to
        u_ring.g_macro[3].u_ram.u_macro/wdata_in[24]; 1 of 12713 endpoints miss
        fail setup/half/SS: -0.25945 ns, scan_in[7] to
        u_clk_switch.u_enable_sync_f.data_out$_DFF_P_/SI; 1 of 12725 endpoints miss
        fail hold/shift/FF: -0.006466 ns, dsc_data[14] to dsc_data_q[14]$_DFF_P_/D; 31 of
        12722 endpoints miss, by 0.08265 ns in all
  FAIL  clocks       19 of 21 items passed
        fail port_skew/full/SS/lclk_f: 0.080077 ns (at most 0.05),
        u_clk_switch.u_enable_sync_f.data_out$_DFF_P_/CLK at 0.3641, mean 0.284

These passed: placement, size, structure, design, lvs, equiv, grid, routing, parasitics,
electrical, corners, macros, bench (18 of 18), power, ir (worst drop 2.19 mV), rtl, coverage,
constrained, exceptions, sdc and drc.

Causes and fixes:

- The link hold (``link_hold``), new with the reset handshake's mend, crosses into a two-flop
  synchronizer and now has its entry. This netlist does not merge the return FIFO pointer's top
  bit with its Gray code's, so that pattern was dropped (commit 726c9cb).
- Chain 7 starts at the clock switch's registers, which run on ``lclk_f`` ahead of the
  glitch-free mux. At half rate ``scan_in[7]`` was timed from ``lclk_h`` and so became a crossing
  under the 943 ps bound, which its two shift hold cells (250 ps) overran; it now counts from
  ``lclk_f`` (commits 726c9cb, aca02a2). In ``full`` the same register is the port register of
  ``scan_in[7]`` and lies 80.1 ps at SS (59.2 ps at TT) from the mean of the 398 flit port
  registers, against 50 ps. The cure is a stitch that keeps the clock switch's registers inside
  a chain (commit 967c337, which also times ``scan_in[7]`` from ``lclk_h`` again), and needs the
  partition placed again; it is not in this run, whose later steps keep commit 83b2fef.
- The hold misses of 3.1 and 6.5 ps are left to the ECO step.

The ECO step
------------

``make chan-eco`` on sign-off's parasitics of the first whole run, by hand in the clone ahead of
the step that ``make signoff`` now runs (it gives the step its parasitics by a run of
``signoff --only parasitics``, the same extraction). The three mode sessions listed 82 hold
misses within their setup slack, padded with ``HB1xp67`` delay cells. The first two tries
stopped: a macro's bus pin was escaped into a name that matched nothing (commit a6d8a9b), and
the router then stopped on two untouched pins beside the new cells without an access point
(DRT-1231, ``u_dsc_queue.entry_data[225]/SI`` and ``dsc_kind_q[0]/SE``). The script now reroutes
every signal net of the cells within two sites of a moving cell, in place of a list of nets of
an earlier layout. The third try stopped on the same two pins in the router's third pass (first
pass 2,710 violations, then 1,348), so the pins' access, not their wires, is what the new cells
take away; most of the 82 cells stand among the ``dsc_data`` pin registers along the north edge.
(Run chan-eco-2 later found no new cell within 0.3 um of either register, so that reading
does not hold; the cause of the stop is not known.)
The step was then stamped as failed, the finish stage's database kept, and the run resumed
with the partition's whole ``signoff run`` on it, now with the mended crossing entries and
``half.sdc``. The ECO step now routes the whole partition again along its guides (commit
ada6518, run release-3).

The partition's second whole run
--------------------------------

The whole ``signoff run`` again on the finish stage's database, at commit 83b2fef
(``build/signoff/wtb_chan/report.json``)::

  FAIL  slack        51 of 54 items passed
        fail hold/full/FF: -0.00307 ns, u_ring.stage_flit[216]$_DFFE_PP_/QN to
        u_ring.g_macro[3].u_ram.u_macro/wdata_in[24]; 1 of 12713 endpoints miss
        fail hold/shift/FF: -0.006466 ns, dsc_data[14] to dsc_data_q[14]$_DFF_P_/D; 31 of
        12722 endpoints miss, by 0.08265 ns in all
  FAIL  clocks       19 of 21 items passed
        fail port_skew/full/SS/lclk_f: 0.080077 ns (at most 0.05),
        u_clk_switch.u_enable_sync_f.data_out$_DFF_P_/CLK at 0.3641, mean 0.284
  FAIL  record       27 of 36 items passed
        fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
        bench_ack_to_skipped_flit_cycles_worst, bench_copied_requests
  SIGNOFF FAIL wtb_chan (not signed off): 25 passed; failed: slack, clocks, record

Crossings and the half-rate setup now pass. The gate-level simulation passed 24 of 24.

.. list-table::
   :header-rows: 1

   * - figure
     - release-2
     - release-1 (RTL before the mends)
   * - setup at SS, ``full``, ``half``, ``shift``
     - +3.6, +24.2, +495.9 ps
     - +3.8, +30.5, +481.1 ps
   * - hold at FF, ``full``, ``half``, ``shift``
     - -3.1, -3.1, -6.5 ps
     - +1.6, +1.0, +0.7 ps
   * - IR drop, worst rail
     - 0.55%
     - 0.58%
   * - power at the sustained workload
     - 38.9 mW (26.8 mW in the ring macros, an estimate)
     - 38.9 mW
   * - cells placed, utilization routed
     - 21,800, 69.6%
     - 21,312, 68.4%

The project's checks on the same database (``chan-clocks``, ``chan-scan``, ``chan-xsim``) pass:
in ``full`` the registers behind the mux at 290.9 to 318.6 ps (27.7 ps skew), in ``half`` at
288.5 to 316.2 ps, ``fab_clk`` at 253.9 to 286.5 ps, the clock switch's own registers ahead of
the mux at 387.5 ps (``lclk_f``) and 159.4 ps (``lclk_h``), SLVT 3.6% of cells; all eight chains
shift; the four-state power-up gave 3,467 samples, none unknown or wrong.

The top's steps followed from ``top-synth`` on; they are of this partition, whose stitching
commit 967c337 changes, so the run will be taken up again from the partition's placement.
