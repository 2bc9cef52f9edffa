Partition ECO, run chan-eco-2
=============================

``make chan-eco`` (5 threads) on the routed partition of run chan-stitch-1 and the sign-off
parasitics of that run's ``signoff --only clocks,slack``, with the script of commit 6952a48
changed in two ways (not committed as such): the cells beside the moving ones kept their wires,
and a detailed route that stopped on pins without an access point (DRT-1231) was to take up
the wires of the nets on the named pins and run again, four times at most.

- Hold list at a 3 ps margin: 40 delay cells (``HB1xp67``), three on ring macro 3's
  ``wdata_in`` pins (the worst -0.6 ps in ``full``), the rest on ``dsc_data_q`` registers'
  ``D`` pins in ``shift`` (the worst -5.3 ps at ``dsc_data_q[528]``); every pin had at least
  150 ps of setup slack.
- The router's first try: 1,411 violations after its first pass (17 min), 1,273 after its
  second (15 min), then in its third pass::

    [ERROR DRT-1231] Pin u_dsc_queue.entry_data\[671\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_link_tx.lnk_tx_data\[116\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_dsc_queue.entry_data\[74\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_dsc_queue.entry_data\[1284\]$_DFFE_PP_/D does not have access point

  None of the four nets had been changed by the ECO, and none is the pin that stopped any of
  release-2's three tries (``u_dsc_queue.entry_data[225]`` ``SI``, ``dsc_kind_q[0]`` ``SE``).
  A placement of release-2's ECO written for this purpose (``probe_placed.odb``, not routed)
  shows no new cell within 0.3 um of either register in its own row or the rows above and below.
- The second try, with the four nets' wires taken up, started (2,695 violations after its
  first pass) and was stopped there: at about 35 minutes a try with no sign that the next one
  would name the same pins, a route of the whole partition along its guides, which the route
  stage runs without this stop, costs about the same.

Commit ada6518 therefore takes up every wire after the incremental global route and routes the
partition again along its guides, with the hold margin raised from 3 to 8 ps (the hold stage's
margin) for the few ps that a new route moves slacks by. It runs first in run release-3.
