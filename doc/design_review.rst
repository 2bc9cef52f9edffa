Chilkat-WTB design review
=========================

The plan was reviewed against the requirements before design work. Each finding below was
shown with a failing case worked through the plan, and the plan was then fixed. Findings R1
to R9 come from the first review of the plan, C1 to C6 from a second review, and D1 to D6
from a review of the mends of six defects that the testbench had missed. The fixes are
part of the specification and the interface. The last column names the testbench run
(``+test=NAME``), model or flow run planned to show each finding. The runs are described in
the bench plan below.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Two writes to a new page back to back. The second compares in stage 1 before the
       first's allocation is written, misses and allocates a second entry for the page. An
       invalidation then blocks one entry while writes leave on the other with the revoked
       page. Likewise a write that matched entry E in stage 1 can lose E to a victim choice
       in stage 2 and leave with another page's address.
     - critical
     - Stage 2's hit or allocation is forwarded to stage 1. An entry matched in either stage
       is never chosen as a victim or freed by an invalidation.
     - ``+test=tracker_cases``, tracker model
   * - R2
     - One channel with a pickable head in every cycle. Eight picks reach the partition
       before the full queue is seen at the pick, and three descriptors meet a full queue.
       A lost descriptor has freed its line and raised its sent count, so its B response
       never comes.
     - critical
     - Four descriptor credits per channel, spent at the pick and returned by the registered
       ``dsc_pop`` pulse.
     - ``+test=saturate_channel``
   * - R3
     - At full rate two or more channels present an ack in about 18% of cycles while one B
       response leaves per cycle. With ``s_axi_bready`` low for 50 cycles about 40 acks have
       nowhere to go.
     - critical
     - ``ret_*`` runs under credits from the top, one record per cycle into class queues. A
       stalled B channel stops the channel's credits, its return FIFO fills and
       ``lnk_rx_ready`` falls.
     - ``+test=bready_stall``
   * - R4
     - A miss needs a one-flit translation request, but the partition input carried only
       write descriptors and the packer wrote only three-flit writes, so no translation
       could complete.
     - critical
     - ``dsc_kind`` carries writes, translation requests and invalidation dones. Tracker
       messages go first, and the packer writes one-flit messages.
     - ``+test=workload_full``, ``+test=tracker_cases``
   * - R5
     - Sixteen writes to unmapped pages leave sixteen fault entries with zero counts, which
       the allocation rule never takes, so ``s_axi_awready`` stays low until reset.
     - major
     - A fault entry with no queued writes can be allocated. An invalidation of a fault
       entry frees it once its queued writes are answered.
     - ``+test=fault_pages``
   * - R6
     - A link reset between the flits of a write resends from its second data flit, which
       the host cannot frame. After a link reset a repeated translation response computed
       before an invalidation installs a revoked page. After a fab reset alone the host keeps
       its sequences and the channel never recovers, and the two sides of the ring reset
       cycles apart.
     - critical
     - Ring slots are freed only at message boundaries and the resend starts at the oldest
       message header. Requests and responses carry a request number, and invalidation tags
       are checked for repeats. A fab reset becomes a link reset at both ends through
       ``phy_link_req``, and both sides of each crossing reset together by a handshake.
     - ``+test=reset_link``, ``+test=reset_fab``, message model
   * - R7
     - A cumulative ack moves the free pointer from 0 to 2 (Gray 000 0000 to 000 0011). A
       sample taken mid-change reads Gray 3, the packer believes three slots free, writes
       over an unacknowledged flit, and a later replay sends the wrong data.
     - critical
     - The Gray free pointer steps one place per ``lclk`` cycle toward the freed position,
       and the fab side reads only that pointer.
     - RTL assertion on every Gray pointer, run in ``+test=nak_replay`` and
       ``+test=workload_full``
   * - R8
     - With 250 ps of ``lclk`` insertion at SS, input hold at SS is about 23 ps short, and
       output hold at FF needs at least 291 ps of SS insertion. The two ranges are 63 ps
       apart, and 5% OCV also cuts the output setup room to about 448 ps.
     - critical
     - Port registers planned at about 300 ps at SS within 30 ps of each other, each input
       padded by about 150 ps at SS and each output by about 35 ps, repaired at SS and FF
       (about 1,360 cells per partition).
     - the partition's whole sign-off run at SS and FF in ``full`` and ``half`` on the flit
       ports (``runs/chan-route-4``), the hold stage after the tree
       (``flow/common/hold_pad.tcl``), and the project's insertion and skew script
       (``scripts/clock_report.tcl``)
   * - R9
     - The line table (512 rows, then 27 bits) is about 13,800 flops because the SRAMs are
       full. With the pin registers, the tracker, the stream state and about five hold
       buffers on each of the 1,252 SRAM inputs, the top comes to 40,000 to 45,000 cells,
       and the strip planned for it was too small.
     - major
     - An invertible ID hash, so that a row keeps only the residual ID bits, a clock gate per
       row, stream head registers, the table beside the SRAM row, and SRAM clocks about
       40 ps early to cut hold buffers. The first synthesis counts both levels and the plan
       is corrected from it.
     - first synthesis cell count against the plan (runs record), placed density map of the
       top
   * - C1
     - The host naks flit 20 while flits 21 to 40 are already in flight, so they arrive
       before the replayed 20. With implicit numbering and a rewind of variable length that
       ``lnk_tx_ready`` can stretch, neither the adapter nor the host can tell how many flits
       to discard. Taking flit 21 as flit 20 misaligns headers and data and writes wrong
       data.
     - critical
     - Every TX flit carries its 10-bit sequence on a registered ``lnk_tx_seq``. After a nak
       the host discards flits until the sequence it asked for arrives.
     - ``+test=nak_replay``, ``+test=reset_link`` (adapter model with flits in flight)
   * - C2
     - Flit B is on the pins in cycle 1 and the adapter lowers ``lnk_tx_ready`` in that cycle.
       The partition's registered ready still reads 1, so flit C replaces B. Under the usual
       valid and ready rule B was not taken and is lost. Waiting for the registered ready
       after each flit allows only 0.5 flits per cycle, below the 0.64 needed.
     - critical
     - ``lnk_tx_ready`` is advance permission. Every valid flit is a transfer, and the
       adapter takes flits in the cycle in which ready falls and in the next. The same rule
       holds for ``lnk_rx_ready``.
     - ``+test=saturate_channel``, ``+test=rate_switch``
   * - C3
     - A page has three unacknowledged writes on channel 1. Invalidation tag 9 arrives on
       channel 0 and blocks the entry. Channel 0 is reset before the host sees the flit's ack,
       and the host resends tag 9. A repeated tag answered at once would send the done while
       the sent count is 3, and the host would reuse the page under the three writes. A new
       tag for a page already blocked had no rule.
     - critical
     - The host numbers tags consecutively per channel and keeps one unanswered. The tracker
       takes only the expected tag and drops every copy, whose done is already in the ring
       and is resent until acknowledged. A new tag for a blocked page is recorded for its
       channel and answered when the sent count reaches zero.
     - ``+test=tracker_cases``, ``+test=reset_link``, message model
   * - C4
     - Entry 3 is pending for page P with generation 0, and the response (physical page X)
       is delayed by a replay. Two invalidations of P flip the generation to 1 and back to 0
       with a third request. The first response then matches, and the queued writes go to a
       page invalidated twice. After a long link reset a resent request can match a reused
       entry in the same way, because the response carried no page.
     - critical
     - A 4-bit request number per entry with a count of outstanding requests. A new request
       is held back while 15 are outstanding. A response is taken only if the entry is
       pending with no request waiting and its page and number match.
     - ``+test=tracker_cases``, ``+test=reset_link``, message model
   * - C5
     - During a rate switch the muxed ``lclk`` has no edges for up to 16 ns. Only
       ``lnk_tx_ready`` was held low, so the adapter hands over write acks 50 and 51 against a
       frozen ``lnk_rx_ready`` of 1. Neither is captured, and if 51 was the last record no
       gap is ever seen and the AXI responses never come. A one-cycle nak is lost in the same
       way.
     - critical
     - The PHY holds ``lnk_rx_valid``, ``lnk_txack_valid`` and ``lnk_tx_ready`` low from 4
       ``lclk_f`` cycles before ``phy_rate_half`` changes until ``phy_rate_ack`` follows. The
       partition's valid outputs are 0 when the clock stops.
     - ``+test=rate_switch``, the clock switch unit bench
   * - C6
     - The window register is set to a host buffer depth of 4. With the stream idle the
       window has 4 free places, and the credit rule asks for more free places than the 4
       descriptor credits, so the stream is never picked and its writes wait forever.
     - major
     - The window is supported from 8 to 512, and the host must hold at least ``WINDOW``
       writes per stream. A smaller depth would need a second credit rule for little gain,
       since the credit margin needs at least 7 places.
     - ``+test=saturate_channel`` with ``WINDOW`` at 8
   * - D1
     - A fault entry whose writes wait behind an unacknowledged write of their stream is
       invalidated on another channel and answered at once, but stays in state fault. A write
       of the page taken after the done is on the pins is answered DECERR, and no request for
       the page follows. In a second case 16 invalidations of a pending page leave 15 requests
       outstanding, and after a link reset the host answers every request twice. The copies
       are counted off too, a 16th request is sent while 15 are unanswered, the 4-bit numbers
       come round, and a response fixed before an earlier invalidation is taken, so the write
       leaves with a revoked physical page.
     - critical
     - An invalidation of a fault entry ends the fault in the cycle in which it is applied. The
       entry becomes pending with a new request if writes are queued or matched in a lookup
       stage, and is freed otherwise. Only writes already picked for their DECERR answer keep
       it. A response is counted off only when it answers the oldest outstanding request, and
       taken only when it also answers the newest. The request number has 10 bits, every
       request of entry e goes on channel e mod 4, and the host keeps at most 512 flits
       unacknowledged on a channel. When the host answers a copy of request n it has answered
       at most 63 newer requests of the entry, all in one ring, and at most 511 records follow
       the copy, so the oldest outstanding number lies between n + 1 and n + 575 and never
       matches.
     - ``+test=fault_pages`` and ``+test=model_cases`` (the cases also run alone as
       ``+test=fault_inval`` and ``+test=response_copies``), tracker model with a fault entry
       invalidated and a response copy
   * - D2
     - Every ``lrst_nN`` is released before ``fab_rst_n`` at power-up, or a few ns after it.
       ``phy_link_req`` falls about 10 ns after the fab reset with no link reset after it, and
       the PHY's link resets later fall into a running link. On channel 1 a link reset 6 to 18
       ``lclk`` cycles after an ack of every flit taken resends up to 13 messages that were
       acknowledged. With the ring full and ``lnk_tx_ready`` low, a nak of the oldest flit and
       then an ack of every flit make the partition send three freed slots again under
       sequences 1189 to 1191, one of them a data flit of a later write.
     - critical
     - After a fab reset the request to the link side is low for at least 27 cycles, and the
       link side counts only a link reset that it sees released and then asserted while it
       sees the request. A hold keeps the link outputs idle until the handshake ends. The
       release of acknowledged slots goes on through a link reset, and the resend starts at
       the header of the message that holds the first flit not acknowledged. An ack that passes
       the send point moves the send point and its sequence on to the first flit not
       acknowledged.
     - ``+test=reset_fab``, ``+test=reset_link`` and ``+test=nak_replay`` (the cases also run
       alone as ``+test=link_req_powerup``, ``+test=reset_acked_resend`` and
       ``+test=rewind_ack``)
   * - D3
     - Entry 0 sends its first request, number 1, for page P, and the host is still walking
       its tables for it when ``fab_rst_n`` pulses. The tracker starts its request numbers
       again from 0. The host takes every translation of the bridge as void after the
       requested link reset, remaps P without an invalidation, and then sends the old walk's
       answer (physical page X) on channel 0, since the host rules discard only the records
       unacknowledged at the reset. The first miss after the reset allocates entry 0 for P and
       sends request 1 on channel 0. The old answer arrives first with the expected number
       and page and is taken, the new answer is dropped, and writes of P go to X.
     - major
     - A host rule that after a link reset requested by ``phy_link_req`` the host answers no
       translation request that it received before the reset (interface, The host). The
       specification's bound on copies then covers link resets alone, as the request numbers
       start again at a fab reset.
     - none: a host rule, which the bench's host model keeps
   * - D4
     - After a fab reset the PHY of channel 0 answers ``phy_link_req`` at once, and its link
       reset falls 10 cycles after ``fab_rst_n`` rises, so it does not count and the PHY
       resets the link again later. Channel 1's reset counts, and entry 1 takes page P with
       physical page X. A host that took channel 0's first reset as the requested one, as its
       rules allow, remaps P and sends the invalidation on channel 0, where it waits because
       ``lnk0_rx_ready`` is 0. At the second reset the host discards its unacknowledged
       records and takes every invalidation as answered, so it reuses X while writes of P
       still leave with it. The integration notes' power-up steps still accept any link reset
       after the fab reset ends.
     - major
     - Host rules stating that the actions of a requested link reset are taken at every link
       reset while ``phy_link_req`` is 1, that an invalidation is sent on a channel only after
       its ``phy_link_req`` has fallen, and that only invalidations sent before
       ``phy_link_req`` rose are taken as answered. The integration notes follow the
       interface, under which a link reset asserted when ``fab_rst_n`` rises never counts, so
       every power-up needs a second link reset. Both are written so (interface, The host;
       integration notes, power-up step 3).
     - none: host rules, which the bench's host model keeps
   * - D5
     - The PHY holds ``lrst_n0`` low for 10 us to retrain channel 0. A write on channel 1
       misses page P, which takes entry 0, the lowest free entry, and its request waits in
       channel 0's ring. The write and every later write of its stream wait for the retrain,
       where a request on the missing write's own channel would wait only for that channel.
       No loop forms, because responses and write acks never wait for a request, so
       the stall ends with the retrain.
     - minor
     - Stated in the specification (Requests): a channel held in reset delays the misses of
       the four entries that it carries.
     - none: a stated cost
   * - D6
     - A replay after a nak runs with ``lnk_tx_ready`` at 1 when the host acknowledges every
       flit sent (sequence 150, on the pins in cycle n). Flits 149 and 150, already read from
       the ring, still leave in cycles n+2 and n+3, and the new flit 151 follows in n+4. Up to
       three covered flits can leave in cycles n+1 to n+3 in this way. The interface says that
       a covered flit that has not yet left is not sent, and that the next flit after an ack
       of every flit sent is a new one.
     - minor
     - Stated in the interface (Acks and naks): up to three flits already read from the ring
       may still leave, and the host drops them by sequence.
     - ``+test=nak_replay`` (its case ``+test=skip_ack``: an ack past the send point with
       ``lnk_tx_ready`` at 1, whose first flit not acknowledged must follow within 6 cycles,
       every flit carrying the contents of its sequence)

Bench plan
----------

The self-checking testbench drives the AXI port, the register port and, per channel, a PHY
model and a host model. The adapter is modelled as a pipeline with a few flits in flight in
each direction, so that the host must discard by ``lnk_tx_seq`` after a nak. Every run checks
that each write reaches the host exactly once, in order per stream, with the right physical
line address, data and strobes, that B responses of each ID come in order with the right
code, that no write leaves with a page after the host has received the invalidation done
for it, the bound of 6 ``lclk`` cycles from a nak to the replayed flit, and that no port
accepts a transfer in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - stimulus
   * - ``+test=workload_full``
     - sustained full-rate workload over all streams, ``FIGURE full_rate_writes_per_kcycle``
       (at least 800), and the activity for power
   * - ``+test=workload_half``
     - the same at half rate, ``FIGURE half_rate_writes_per_kcycle`` (at least 500)
   * - ``+test=rate_switch``
     - twenty rate switches under the sustained workload, with a last record and a nak just
       before a switch
   * - ``+test=nak_replay``
     - naks, dropped RX flits, a nak during a replay, and a nak with the ring full
   * - ``+test=nak_replay``
     - RX copies resent behind the expected flit while the partition's acks are slow
   * - ``+test=reset_link``
     - ``lrst_n`` alone at random points inside writes, between an invalidation and a stale
       translation response, and before the ack of an invalidation
   * - ``+test=reset_fab``
     - ``fab_rst_n`` alone in mid-traffic, and an AXI access in the first cycle after it ends
   * - ``+test=reset_fab``
     - power-on in scan capture (``scan_mode`` 1, ``scan_en`` 0): a rate switch, link bring-up
       and a register read on ``scan_clk``, with no output changing while ``scan_clk`` is low
   * - ``+test=reset_cfg``
     - ``cfg_rst_n`` alone in mid-access, and an access in the first cycle after it ends
   * - ``+test=tracker_cases``
     - back-to-back writes to a new page, the victim case with the tracker full, an
       invalidation in the same cycle as a hit, a resent invalidation before the drain, and
       two invalidations with a stale response
   * - ``+test=saturate_channel``
     - one channel saturated, the descriptor queue full while the ring is stalled by
       ``lnk_tx_ready`` low, a replay or a rate-switch gap, and ``WINDOW`` at 8
   * - ``+test=bready_stall``
     - ``s_axi_bready`` low for several hundred cycles at full load with all four channels
       returning at once
   * - ``+test=fault_pages``
     - seventeen faulting pages followed by a write to a mapped page, and unsupported bursts
   * - ``+test=fault_pages``
     - fault entries invalidated while their writes wait behind slow acks, then written again
   * - ``+test=fault_pages``
     - all 512 lines taken by writes that wait for one held translation response
   * - ``+test=model_cases``
     - one entry freed and taken by a new page while ``TRACKER`` is read, over eight offsets

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the protocol models (M1 to M6 of the specification) is a case in the
run named. M4 to M6 need two events in one cycle of the tracker, which the top-level
testbench can only aim at through the timing of the host model, so each is also a directed
unit test of ``wtb_xlate``.

.. list-table::
   :header-rows: 1
   :widths: 6 16 42 36

   * - id
     - run
     - stimulus
     - expected outcome
   * - M1
     - ``+test=tracker_cases``
     - A write misses on page P and request N is sent. The host holds the response to N,
       sends an invalidation of P, and then releases the response to N with the old
       physical page. In a variant the response has left the host but not reached the
       tracker when the invalidation is taken.
     - The done is sent at once and the response to N is dropped. A request for P with
       number N+1 follows the done on the link, and the write leaves with the new physical
       page.
   * - M2
     - ``+test=reset_link``
     - Invalidation tag T of an unmapped page is answered. ``lrst_n`` is asserted before the
       host's link ack of the invalidation flit, and the host resends tag T after the reset,
       while the ring is full and the host holds ``lnk_tx_ready`` low with its own transmit
       buffer full.
     - Exactly one done for T reaches the host (the first, resent from the ring), the copy
       is dropped, and all traffic completes.
   * - M3
     - ``+test=tracker_cases``
     - A second invalidation of a page is sent after the done of the first, while writes of
       the page are in flight. The host model asserts that it never has two invalidations
       unanswered on a channel.
     - The second is taken as a new tag and answered once the writes sent with the new
       translation have drained.
   * - M4
     - ``+test=tracker_cases``
     - Page P is valid with one write at a stream head, its credit and window open. The
       invalidation of P reaches the tracker in the cycle in which the distributor picks
       that write.
     - The write is sent with the old physical page, and the done is sent only after its
       write ack.
   * - M5
     - ``+test=tracker_cases``
     - A response and the invalidation of the same pending entry reach the tracker in one
       cycle.
     - The done is sent at once, the response is dropped, a request with the next number
       follows, and the write leaves only with the translation from that request.
   * - M6
     - ``+test=tracker_cases``
     - The tracker is full except entry E (page A, valid, both counts zero). A write to a
       new page B reaches stage 2 in the cycle of the invalidation of page A.
     - The invalidation of A is answered, B is allocated only in a later cycle, and exactly
       one done is sent, for page A with its tag.

The longest stop of the muxed clock is measured by a unit bench of ``wtb_clk_switch`` in
``tests/clk_switch/``, which switches many times at random phases and checks for glitches.
The message and tracker models are run by ``make model``.

Gate-level bench
~~~~~~~~~~~~~~~~

``make gate-bench`` runs all twelve runs of the bench on the final netlists
(``tests/gate/run.sh``), with cell models that Yosys writes from the typical Liberty of each
threshold flavor, without delays, from a random start (``--seed N``, and ``--no-build`` to
run again on the same build). Level ``wtb_top`` is the top's netlist
with the partition's netlist in each of the four places, and level ``wtb_chan`` is the
partition's netlist in the four places inside the top's RTL. A wrapper around the bench
watches each partition's muxed link clock (``switched_clock``) from the first rate change
outside scan mode, and prints its longest interval between rising edges in ``lclk_h`` cycles
and its shortest phase. A run fails unless it ends with ``BENCH PASS`` and exit status 0,
and also on a missing figure or one out of its bound:

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - bound
   * - ``full_rate_writes_per_kcycle``
     - ``+test=workload_full``
     - at least 800
   * - ``half_rate_writes_per_kcycle``
     - ``+test=workload_half``
     - at least 500
   * - ``rate_switches``, ``clock_switches``
     - ``+test=rate_switch``
     - at least 20
   * - ``clock_stop_lclk_h_cycles``
     - ``+test=rate_switch``, and every run that switches
     - at most 8
   * - ``clock_shortest_phase_ns``
     - every run that switches
     - at least 0.499
   * - ``nak_to_replay_cycles_worst``
     - ``+test=nak_replay``
     - at most 6

The reset cases are ``+test=reset_fab`` (``fab_rst_n`` alone in mid-traffic, with an AXI
write and a register read from the first cycle after it), ``+test=reset_cfg`` (``cfg_rst_n``
alone in mid-access, with an access in the first cycle after it) and ``+test=reset_link``
(``lrst_nN`` alone inside writes, after which the host's resent flit waits from the first
cycle for ``lnk_rx_ready``, as the interface asks).
``make gate-bench-bad`` must see the script fail on the damaged logs in
``tests/cases/gate_logs_bad/`` and on a partition netlist whose half-rate clock never reaches
the link side (``tests/cases/gate_switch_stopped.sed``). On the netlists of runs chan-route-9
and top-final-4 (run top-final-5), as on those of runs chan-route-6 and top-final-2 before,
every run passes at both levels with the RTL's figures: 1,000 and 629 writes
per 1,000 ``fab_clk`` cycles, a stop of 3.24 ``lclk_h`` cycles over twenty switches, and 6
``lclk`` cycles from a nak to the replayed flit. Two further starts at level ``wtb_top`` pass
too on those of top-final-2, with stops of 3.23 and 3.09 cycles. A build at level ``wtb_top``
took about 9 minutes on top-final-2's netlist, with its twelve runs in about 4.5 minutes on two
processes; on top-final-4's the build took 23 minutes and the whole target 42.
