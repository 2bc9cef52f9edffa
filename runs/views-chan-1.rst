The partition's hand-off views, run views-chan-1
================================================

``make views-chan`` on the database of run chan-route-9 (commit 4d3f48f, whole sign-off run
SIGNOFF PASS) with the working tree at commit 3ba95c8, then the three checks of
``make views-check`` that need the partition alone (``scripts/views_check.sh`` ``lef``,
``read`` and ``sdc``). The top's views and the check of the top's abstract-based timing against
flat timing need a routed top and were not run.

``scripts/views.sh`` wrote 13 files: GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF,
and the SDC of ``full``, ``half`` and ``shift``, with a manifest and the provenance of each
(database, layout and parasitics of the sign-off run that ended SIGNOFF PASS).

::

  ports: 1332 in the netlist, 1332 LEF signal pins, 0 with another direction
  LEF CHECK PASS
  FF: build/views/wtb_chan/wtb_chan_FF.lib, 1332 pins, 4416 arc sets, 1170 pins with arcs
  VIEWS READ PASS

The hand-off SDC, read in a fresh session on the views' netlist and SPEF, gives the sign-off
run's worst slacks within the check's 2 ps at every mode and corner, for example::

  mode   corner check       views    signoff difference
  full   SS     setup        3.46       3.46    -0.00
  full   FF     hold         1.41       1.41    -0.00
  half   FF     hold         0.84       0.84    -0.00
  shift  FF     hold         1.38       0.58     0.80
  VIEWS CHECK PASS: sdc of wtb_chan
