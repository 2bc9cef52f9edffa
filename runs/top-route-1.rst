Top route, run top-route-1
==========================

The top's tree of run top-cts-3 with the hold stage (``make top-hold``: 600 delay cells in
``full``, 22 in ``half``, 218 in ``shift``), then ORFS's route stage (8 threads). Commit
942f19a's flow, on the partition's views of run chan-route-3.

- First try, with the flow's port buffers on the link ports: global routing overflowed over the
  partitions' south half (14,489 places at round 10), where the 2,200 port buffers stood beside
  the partitions and their nets ran sideways on M7. The buffers are now taken out after global
  placement (``flow/wtb_top/global_place.tcl``).
- Second try, with the shift-mode hold stage padding the partition link pins that top ports
  drive: the delay cells stood beside the partitions again. Those pins are no longer padded
  (``top-shift-hold`` in ``signoff/pending``).
- Third try: the overflow fell from 7,442 places at round 5 to 594 at round 15, 33 at round 25
  and 1 at round 30, all at the descriptor and return buses' drop into the partitions at the
  band's centre (x 240 to 300 um, y 40 to 100 um), and global routing then stopped with
  GRT-0116. The partition's 645-bit descriptor bus goes to all four partitions from the band's
  centre, about 2,600 horizontal wires where the band has about 1,800 free tracks.
- Fourth try, with ``-allow_congestion``: 9 places left after 30 rounds, then the flow's repair
  on global-route parasitics. This run was still in repair when the work was landed; detailed
  routing, GDS and the top's whole sign-off run have not been run.

Next: a taller band or a second broadcast register per pair of partitions, to take the bus's
drop below the band's track count.
