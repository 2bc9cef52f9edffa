Sign-off checks on the router's first pass, run top-final-3
===========================================================

The finish stage and GDS (``do-finish do-gds``, 2 threads) on run top-route-12's database after
the router's first pass alone (49,635 violations left, commit 1550554), then ``signoff run
signoff/wtb_top.toml --only placement,macros,grid,power,ir,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,levels -j 1``, beside a detailed route at 13 threads. It
reads the current flow's timing on a layout whose wires are those of the first pass, shorts
among them. The run was stopped after 2 h 45 min, in its SDC audits, once the full route of run
top-route-14 had ended; ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``levels`` did not
report.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, corners, macros
     - pass
   * - power, ir
     - stopped in yosys: the final netlist held a wire and an instance named
       ``port_logic_phy_link_req_0`` (three more alike), which no Verilog reader takes. The flow
       names the nets apart since commit 4c52b60.
   * - parasitics
     - fail on the same four nets, whose SPEF names the netlist could not match
   * - slack, ``full`` and ``half`` at SS
     - setup -124.8 ps, 687 of 53,726 endpoints, from ``u_ret.ack_valid`` to the clock gate copy
       ``_103256__copy11/ENA``; its last net (``rebuffer24849``, 37.7 fF) has 272 ps of slew at the
       gate and 90 ps of wire delay
   * - slack, hold at FF
     - -13.7 ps, 56 endpoints, ``u_ret.g_buffer[2].slot[2][28]`` into a stream-list scan input
   * - slack, ``shift``
     - hold -27.2 ps at SS from ``scan_in[3]`` into ``u_chan0`` (18 endpoints, the straight ports
       ``scan_in[0]`` to ``scan_in[3]`` first), output hold -21.6 ps at TT at ``phy_rate_ack[3]``
   * - electrical
     - slew: 2,186 pins over at SS, the worst ``place22939/A`` at 619 ps against 320 ps and the
       clock gate copy ``_103250__copy4/SE`` at 593 ps; 2,220 ports without a buffer (the link
       ports and ``scan_in``, by design)

Against run top-final-2 (setup -502.3 ps, hold -133.1 ps at FF, 3,218 slew pins), the planned
tree and the global-route repairs show here. The first pass's shorts and detours weigh on these
figures; run top-final-4 has the full route.
