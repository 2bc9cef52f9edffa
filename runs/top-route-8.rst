B channel pin stage moved to its pins, run top-route-8
======================================================

A probe on the flow of run top-route-7 (commit 4d3f48f) with one change in
``flow/wtb_top/global_place.tcl``: after global placement, the 24 registers of the B channel's
pin stage (``u_ret.s_axi_bid``, ``s_axi_bresp``, ``s_axi_bvalid``, ``skid_*``,
``writes_done``, ``faults``) were moved under their pins at the die's north-east corner, and
legalized there by the flow. In run top-route-7 placement had put them at about (153, 113) um,
350 um from the pins, and the tree stage left its worst setup on their clock gate's enable
(-76.7 ps). Everything else ran as in top-route-7, from synthesis at 6 threads, with the
flow's global routing settings. The change is not adopted.

Result
------

Global routing has no overflow, but setup is worse than in run top-route-7 with the same
settings: -370.3 ps against -281.1 ps, hold -87.9 ps against -73.7 ps, and TNS -71.4 ns
against -123.7 ns. The worst paths now end at the pin stage itself::

  PATH -370.27 u_ret.s_axi_bid[5]$_DFFE_PP_/D
  PATH -370.00 _103216_/ENA (500,231)
  PATH -342.64 u_ret.skid_valid$_SDFF_PN0_/D (529,231)

The path from ``s_axi_bready`` still runs through the steering logic that the response
queue shares, which placement keeps in the band beside the queue, and back to the pins::

  425.0  989.0 v input external delay
   86.2 1128.3 v wire25195/Y (BUFx16f_ASAP7_75t_SL)
  103.6 1232.0 v wire39809/Y (BUFx16f_ASAP7_75t_R)
   ...
  122.4 1715.6 ^ u_ret.s_axi_bid[5]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)

Moving the registers alone lengthens the wires of that loop. The queue's read data and the
steering of the pin stage have to be placed, or registered, beside the pins together. That
is a change in ``u_ret``'s structure or in its placement as a group, and it was not tried.
