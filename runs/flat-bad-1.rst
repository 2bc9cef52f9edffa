The flat timing check on damaged inputs, run flat-bad-1
=======================================================

``make flat-timing-bad`` at commit 1dbac84, 4 threads, 3 minutes, on inputs of run release-3:
the partition's netlist and SS parasitics from its whole sign-off run (``layout/final.v``,
``parasitics/SS.spef``), and as the top netlist the top's database after its tree and hold
stages (``4_cts.odb``, written out with ``write_verilog``), with ``FLAT_TOP_SPEF=none``, since
the top had no routed database yet. It was run to see both of the target's damaged inputs
rejected; the slack figures below are of a top without wires and judge nothing.

.. list-table::
   :header-rows: 1

   * - damage
     - session
     - what the check reported
   * - ``u_chan3`` deleted from the top netlist (``tests/cases/flat_missing_copy.sed``)
     - ``full`` at SS
     - ``FLAT FAIL: the top netlist has no u_chan3``, with six more failures
   * - the platform's sequential libraries as they are (``FLAT_LIB_COPIES=none``)
     - ``shift`` at SS
     - ``FLAT FAIL: 39860 registers carry a clock without its active edge``, with three more
       failures

Both sessions ended with ``FLAT TIMING FAIL`` and the target printed "flat timing rejects a top
netlist without u_chan3, and shift on the platform's sequential libraries".

The other failures come from the probe's inputs: the missing top parasitics (reported as such),
13,608 tap cells that ``write_verilog`` keeps and that have no Liberty view, and the slack and
skew of a top timed without wires. The check on undamaged inputs (``make flat-timing``) has not
been run on the mended RTL; it needs the top's sign-off netlist and parasitics.
