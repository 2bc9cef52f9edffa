Chilkat-WTB interface
=====================

The bridge has an AXI4 write slave toward the NoC, a register port, and per channel a flit
port, a pair of link clocks and a link reset toward the PHY. The channel partition
``wtb_chan`` has the same flit port and a fabric-side port toward the top. Every data port
is registered at the pin, with no logic between pin and flop. Message and record formats,
the register map and the tracker rules are given in the specification.

Ports of wtb_top
----------------

N is the channel, 0 to 3. Inputs marked asynchronous are synchronized inside.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 16 38

   * - port
     - dir
     - width
     - clock
     - function
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 0.943 ns
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - fabric reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 8 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is 1 after a read
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``fab_clk``
     - AW handshake
   * - ``s_axi_awid``
     - in
     - 8
     - ``fab_clk``
     - write ID
   * - ``s_axi_awaddr``
     - in
     - 48
     - ``fab_clk``
     - virtual address, bits [5:0] unused
   * - ``s_axi_awlen``, ``s_axi_awsize``, ``s_axi_awburst``
     - in
     - 8, 3, 2
     - ``fab_clk``
     - burst, carried only for 0, 6 and INCR (1)
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``fab_clk``
     - W handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wlast``
     - in
     - 512, 64, 1
     - ``fab_clk``
     - write beat
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``fab_clk``
     - B handshake
   * - ``s_axi_bid``, ``s_axi_bresp``
     - out
     - 8, 2
     - ``fab_clk``
     - response ID and code
   * - ``lclk_fN``, ``lclk_hN``
     - in
     - 1, 1
     -
     - link clocks, 1.0 and 2.0 ns
   * - ``lrst_nN``
     - in
     - 1
     - asynchronous
     - link reset, active low
   * - ``lnkN_tx_data``, ``lnkN_tx_seq``, ``lnkN_tx_valid``
     - out
     - 256, 10, 1
     - ``lclk``
     - TX flit with its sequence
   * - ``lnkN_tx_ready``
     - in
     - 1
     - ``lclk``
     - permission to send TX flits
   * - ``lnkN_rx_data``, ``lnkN_rx_valid``
     - in
     - 256, 1
     - ``lclk``
     - RX flit
   * - ``lnkN_rx_ready``
     - out
     - 1
     - ``lclk``
     - permission to send RX flits
   * - ``lnkN_txack_valid``, ``lnkN_txack_nak``, ``lnkN_txack_seq``
     - in
     - 1, 1, 10
     - ``lclk``
     - ack or nak of TX flits
   * - ``lnkN_rxack_valid``, ``lnkN_rxack_nak``, ``lnkN_rxack_seq``
     - out
     - 1, 1, 10
     - ``lclk``
     - ack or nak of RX flits
   * - ``phy_rate_half``
     - in
     - 1
     - asynchronous
     - 1 requests half rate on every channel
   * - ``phy_rate_ack``
     - out
     - 4
     - asynchronous
     - bit N is 1 while channel N runs on ``lclk_hN``
   * - ``phy_link_req``
     - out
     - 4
     - asynchronous
     - bit N requests a link reset of channel N
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1, 1, 1
     -
     - test clock, test clock mux select, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - scan chains (``scan_out`` is driven by the stitched chains)

``lclk`` is the channel's link clock in use, ``lclk_fN`` at full rate and ``lclk_hN`` at half
rate.

Ports of wtb_chan
-----------------

The flit port, the link clocks and the scan ports are those of the top without the channel
number (``lnk_tx_data``, ``lclk_f``). The other ports follow.

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 14 42

   * - port
     - dir
     - width
     - clock
     - function
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock
   * - ``fab_rst``
     - in
     - 1
     - ``fab_clk``
     - fabric reset, active high, already synchronized by the top
   * - ``lrst_n``
     - in
     - 1
     - asynchronous
     - link reset, active low
   * - ``phy_rate_half``
     - in
     - 1
     - asynchronous
     - rate request
   * - ``rate_ack``
     - out
     - 1
     - asynchronous
     - 1 while ``lclk_h`` is in use (top ``phy_rate_ack[N]``)
   * - ``link_req``
     - out
     - 1
     - asynchronous
     - link reset request (top ``phy_link_req[N]``)
   * - ``dsc_valid``
     - in
     - 1
     - ``fab_clk``
     - a descriptor for this channel is on the bus
   * - ``dsc_kind``
     - in
     - 2
     - ``fab_clk``
     - message kind
   * - ``dsc_data``
     - in
     - 645
     - ``fab_clk``
     - header and line
   * - ``dsc_credit``
     - out
     - ``STREAMS``
     - ``fab_clk``
     - bit s is 1 while stream s has more than 6 free window places
   * - ``dsc_pop``
     - out
     - 1
     - ``fab_clk``
     - one-cycle pulse for each descriptor taken from the queue
   * - ``ret_valid``, ``ret_data``
     - out
     - 1, 92
     - ``fab_clk``
     - return record
   * - ``ret_credit``
     - in
     - 1
     - ``fab_clk``
     - one-cycle pulse for each record the top has taken
   * - ``set_window``
     - in
     - 10
     - ``fab_clk``
     - the WINDOW register, static while writes are outstanding

``fab_clk`` ports are registered at both ends. The fabric-side ports give the top's side 60%
of the period (566 ps) and the partition's side the rest.

AXI write port
--------------

The port is an AXI4 write slave. AW, W and B follow the AXI4 rules for valid and ready. The
bridge accepts one write per cycle back to back on each of AW and W. W beats are paired with
AWs in order, and a beat may come before or after its AW. The port has no AWLOCK, AWCACHE,
AWPROT, AWQOS or user signals.

A write with ``s_axi_awlen`` 0, ``s_axi_awsize`` 6 and ``s_axi_awburst`` INCR is carried to the
host. Any other AW is answered SLVERR after all its ``s_axi_awlen`` + 1 beats have been
taken, and nothing of it is written to the buffer or the link. A write whose translation is
a fault is answered DECERR and not sent. A write that the host acknowledges gets the status
of its write ack as ``s_axi_bresp``, and ``s_axi_bid`` is the ID that the ack carries. A
write with all strobes 0 is carried like any other.

Responses of one ID come in the order of their AWs. Responses of different IDs may come in
any order.

AW and W each have two places at the pins. Once the readies have risen after a reset,
``s_axi_awready`` is 1 while an AW place is free and ``s_axi_wready`` while a W place is free.
A write leaves them once its AW and last beat are both there, a line is free in the bank to
be written and the tracker can take a lookup (an unsupported write needs no lookup).

Register port
-------------

The register port is a four-phase request and acknowledge on ``cfg_clk``.

1. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and
   holds them until ``cfg_ack`` is 1.
2. The bridge performs the access and raises ``cfg_ack``. After a read, ``cfg_rdata`` holds
   the value while ``cfg_ack`` is 1.
3. The master lowers ``cfg_req``.
4. The bridge lowers ``cfg_ack``. The next request may rise once ``cfg_ack`` is 0.

While neither domain is in reset, ``cfg_ack`` rises at most 16 ``cfg_clk`` cycles after
``cfg_req``. ``cfg_ack`` is 0 while either the ``cfg_clk`` side or the ``fab_clk`` side is in
reset. The value of ``cfg_rdata`` is not defined while ``cfg_ack`` is 0 or after a write.

From the fourth ``cfg_clk`` rising edge after ``fab_rst_n`` falls, ``cfg_ack`` is 0 until it
answers a request performed after the fab reset. A request that ``cfg_ack`` answers before
that edge was performed before the reset, and is not performed again while ``cfg_req`` is
held. Any other request held on the port is performed after the reset, on the reset values,
and ``cfg_ack`` rises at most 16 ``cfg_clk`` cycles after ``fab_rst_n`` rises.

Flit port
---------

TX flits
~~~~~~~~

``lnk_tx_ready`` is advance permission. The partition registers it at the pin and puts a new
flit on the pins in a cycle only if the registered copy was 1. Every cycle in which
``lnk_tx_valid`` is 1 transfers one flit, so the adapter must take every valid flit,
including those in the cycle in which ready falls and in the next cycle. ``lnk_tx_seq`` gives
each flit's sequence. A message's flits are sent in order, and a write's three flits carry
consecutive sequences.

RX flits
~~~~~~~~

``lnk_rx_ready`` is advance permission in the other direction. It is a registered output,
and the host may send a flit only in a cycle in which it is 1 at the pins. The partition
takes every valid RX flit. Ready is 0 while fewer than 3 places are free in the return FIFO,
and in reset.

Acks and naks
~~~~~~~~~~~~~

``lnk_txack_*`` carries at most one ack or nak per cycle for TX flits and has no ready. An
ack with sequence s acknowledges every flit up to and including s. A nak with sequence s asks
for every flit from s again and acknowledges every flit before s. The first replayed flit
is on the pins no later than 6 ``lclk`` cycles after the nak, while ``lnk_tx_ready`` stays 1,
unless an ack that covers it arrives first. A nak that arrives before the replayed flit of an
earlier nak rewinds again, and the bound counts from the later nak.
Flits that follow the old order may leave between the nak and the replayed flit, and the
host discards flits until the sequence it asked for arrives. A nak during a replay rewinds
again, and repeated naks of one sequence are harmless. The host names only sequences between
the oldest unacknowledged flit and the last flit sent.

An ack that covers the flit to be sent next, after a nak, moves the partition on to the first
flit not acknowledged, because the slots of acknowledged messages may already hold new flits.
A covered flit still in the ring is then not sent. Up to three flits already read from the
ring may still leave, and the host drops them by sequence. After an ack of every flit sent,
the flits that follow them carry new sequences. A sequence always names the same
contents until the next link reset. When ``lrst_nN`` falls, an ack or nak that the partition
samples at its pins no later than the second ``lclk`` edge after the fall is honoured, so
every one on the pins before the fall is. One sampled at the third edge may be honoured, and
later ones are ignored.

``lnk_rxack_*`` carries the partition's acks and naks for RX flits in the same form, and the
adapter takes every one. Every good flit is covered by an ack no later than 4 ``lclk`` cycles
after it was on the pins, and one ack may cover several flits. On a gap the partition naks the
expected sequence once, no later than 4 ``lclk`` cycles after the flit that shows the gap was
on the pins, and drops flits until it arrives.

The host
~~~~~~~~

The host must keep these rules for the bridge to deliver every write exactly once.

- It echoes the stream, tag, ID and entry of a write's header in the write's ack, and sends
  the acks of each stream in tag order.
- It gives a write ack the status that is to be the write's ``s_axi_bresp``.
- It answers a translation request with the request's entry, request number and page, on
  the channel that carried the request and in the order of the requests on that channel, and
  keeps at most 512 flits unacknowledged on a channel. The bridge sends every request of
  entry e on channel e mod 4 and counts a response off only when it answers the entry's
  oldest outstanding request, so that no copy resent after a link reset is counted twice or
  taken (specification, Responses). An answer that overtakes an older one of its entry is
  dropped as a copy, and the entry then stays pending with its writes.
- It numbers the invalidation tags of each channel consecutively (8 bits, wrapping), keeps at
  most one invalidation unanswered on each channel, and drops a repeated invalidation done.
- It sends an invalidation only after its tables no longer hold the old translation, so that
  a request that it answers afterwards gets the new one. A request and the done of the same
  page may travel on different channels, so their order of arrival at the host is not
  fixed.
- It holds at least ``WINDOW`` writes per stream.
- It naks every TX flit that it finds bad, and not only the first of a gap.
- It resends a flit that has been neither acknowledged nor naked after a time longer than
  the round trip, because the partition naks only on a gap and cannot see a lost last flit.
- After a link reset it drops a partial message and every write whose tag is below its next
  expected tag for the stream, and resends its own unacknowledged flits from sequence 0. A
  write whose tag is above the expected one would mean a lost write and does not occur.
- A link reset of channel N is requested while ``phy_link_req[N]`` is 1. At every link reset
  of the channel while the bit is 1, the host discards its unacknowledged records and its
  per-stream tag state of the channel, expects tags from 0, starts the channel's invalidation
  tags from 0, and answers no translation request that it received before the reset. It
  sends an invalidation on a channel only while the channel's ``phy_link_req`` bit is 0, and
  once every channel's requested reset has ended it takes as answered the invalidations that
  it sent before ``phy_link_req`` rose.

Where requests meet
-------------------

The outcome is given below wherever two requests can meet on one address or resource in one
cycle, or the order is stated to be free.

Tracker entry hit, picked, acknowledged and invalidated in one cycle
   Entry E is valid with q queued and s sent writes. In one cycle a lookup result names E, a
   write of E is picked, a write ack names E and an invalidation of E's page with a new tag
   is taken. All changes count, so E is blocked with the tag recorded, and its counts
   become q queued and s sent once the pick has reached the tracker a cycle later. The
   picked write leaves with E's translation and counts toward the drain. The invalidation
   done is sent on the invalidation's channel once the sent count is zero and no pick of E
   is on its way. E then becomes pending with a new request, because the write named by the
   lookup is queued, and that write leaves with the new translation.

AW and an invalidation of one page
   If the page's entry is valid, pending or fault when the invalidation is taken, the write
   takes the entry, waits, and leaves only with a translation from a request sent after the
   invalidation. Only a write of a fault entry that the bridge had already picked for its
   DECERR answer when the invalidation was applied keeps DECERR. Which of the writes queued
   at the invalidation these are is free, and every write taken after the invalidation's
   done is on the pins leaves with the new translation. If the write's lookup allocates a new
   entry in the cycle in which the invalidation is taken, the order is free. The invalidation
   either finds no entry, or finds the new pending entry. It is answered at once in both
   cases, and the entry's request is sent after the done, so the write leaves with a
   translation that the host gave after it sent the invalidation. An entry matched by a write
   in either lookup stage is never freed by the invalidation.

Two writes to one page back to back
   The second write takes the entry of the first by forwarding from stage 2, so a page never
   holds two entries.

Translation response and invalidation of its entry in one cycle
   The invalidation is applied first. The response is dropped, the done is sent at once, and
   a new request follows it, so the entry's writes leave only with the translation from that
   request.

Allocation and invalidation of one entry in one cycle
   An entry that the invalidation of the same cycle matches is not chosen as a victim. The
   write that needs an entry takes another one or waits.

Copy of an invalidation after a link reset
   A copy carries a tag other than the channel's expected one and is dropped. The first
   done is resent from the ring until the host acknowledges it, so the host sees one done,
   or a copy of it that it drops.

Register write and counter update in one cycle
   The written value is kept and the event is not counted.

B stall with acks from four channels
   While ``s_axi_bready`` is 0, the B queue fills and each channel whose head record is an
   ack stops. Its return FIFO fills and ``lnk_rx_ready`` falls. Records behind the ack on the
   same channel wait. No record is dropped. When ``s_axi_bready`` returns, records are taken
   round-robin over the channels, so the order of responses across channels is free while
   the order within an ID is kept.

Bridge answer and acks of the same stream
   A SLVERR or DECERR answer waits until every earlier write of its stream is acknowledged,
   and enters the B queue after their acks.

Nak during a replay
   The send pointer is rewound again to the new sequence. Flits of the first replay that are
   already in the output register or skid may leave first, and the host discards them by
   sequence.

Nak with the ring full
   The send pointer is rewound and the replay runs as usual. No slot is freed by the replay,
   so the packer stays stopped, the descriptor queue fills and the top's credits for the
   channel run out, until an ack frees a message.

Pick and credit return in one cycle
   A credit spent and a credit returned in one cycle leave the count unchanged.

Line freed and reused
   A line is freed only after its read, and the ingress may take it in the next cycle.

Resets
------

Each reset input may fall and rise at any time and is held low for at least 4 cycles of its
domain's clock (the link clock in use for ``lrst_nN``). The table gives what is seen while
one reset is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - while asserted
   * - ``fab_rst_n``
     - Within 5 ``fab_clk`` cycles of the reset's fall, ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_bvalid`` are 0. From the fourth ``cfg_clk`` rising edge after the fall,
       ``cfg_ack`` is 0.
       Within 10 ``lclk`` cycles of the reset's fall, every channel's ``lnk_tx_valid``,
       ``lnk_rx_ready`` and ``lnk_rxack_valid`` are 0, and ``phy_link_req`` is 1. Writes in
       flight, records, tracker state, counters and registers are lost.
   * - ``cfg_rst_n``
     - From the fourth ``cfg_clk`` rising edge after the reset's fall, ``cfg_ack`` is 0 and
       ``cfg_req`` is ignored. The registers keep their values. A write that had reached the
       ``fab_clk`` side may or may not take effect.
   * - ``lrst_nN``
     - Within 6 ``lclk`` cycles of the reset's fall, channel N's ``lnk_tx_valid``,
       ``lnk_rx_ready`` and ``lnk_rxack_valid`` are 0 and its link inputs are ignored. A flit or
       ack on the pins before then may still be taken.
       Other channels and the AXI port go on, except that a write whose page misses onto an
       entry that channel N carries (entries N, N + 4, N + 8 and N + 12) waits until the link is
       up again, and with it the later writes of its stream. The writes that wait keep their
       entries, so once they hold all 16, the next miss and every write after it wait too.
       Channel N's writes collect in its ring and queue until they fill.

After the reset ends:

``fab_rst_n``
   ``s_axi_awready`` and ``s_axi_wready`` rise no later than 16 ``fab_clk`` cycles after
   ``fab_rst_n`` rises. An AW or W presented in the first cycle after the reset waits until
   ready is 1. Accepted writes wait in the bridge until the links have been reset. Every
   ``phy_link_req`` bit stays 1, and the channel's link outputs stay idle, until the PHY has
   asserted and released ``lrst_nN`` after the fab reset ended and the partition has seen
   both edges. A link reset counts if ``lrst_nN`` falls at least 30 ``fab_clk`` cycles and 4
   ``lclk`` cycles after ``fab_rst_n`` rises, having been high for the 4 ``lclk`` cycles before
   its fall. One that is asserted when ``fab_rst_n`` rises, or that falls before, never counts.
   If a link reset does not count, the bit stays 1 and the PHY resets the link again. The
   link then starts with sequence 0 in both directions and tags from 0 on every stream.

``cfg_rst_n``
   A request held on the port in the first cycle after the reset is performed once the
   front end has left reset and the ``fab_clk`` side has finished any access of the old
   handshake, and is acknowledged as usual.

``lrst_nN``
   The link side leaves reset two or three ``lclk`` edges after ``lrst_nN`` rises. A flit
   offered in the first cycle after the reset waits, because ``lnk_rx_ready`` is 0 until the
   link side has left reset. The partition then expects RX sequence 0 and resends from the
   header of the oldest message not wholly acknowledged with TX sequence 0, as
   ``lnk_tx_ready`` permits. An ack or nak refers to the new numbering, so the host sends none
   before it has received a flit after the reset.

The partition leaves its fab reset three cycles after the top (two stages in the top and its
pin register). The top sends no descriptor in those cycles, because its earliest message
after reset needs more cycles than that from an AW.

Rate switch
-----------

Every channel switches together when the PHY changes ``phy_rate_half``. The PHY must keep
these rules.

1. Both ``lclk_fN`` and ``lclk_hN`` run from before ``phy_rate_half`` changes until
   ``phy_rate_ack[N]`` has followed it. Afterwards the clock not in use may stop, and
   ``lclk_fN`` runs again before ``phy_rate_half`` falls.
2. From 4 ``lclk_f`` cycles before ``phy_rate_half`` changes until ``phy_rate_ack[N]`` has
   followed it, ``lnkN_tx_ready``, ``lnkN_rx_valid`` and ``lnkN_txack_valid`` are held at 0,
   and ``lrst_nN`` does not fall, since a link reset inside the clock's stop can go unseen.
3. ``phy_rate_half`` changes again only after every bit of ``phy_rate_ack`` has followed it.
   ``phy_rate_ack[N]`` follows ``phy_rate_half`` within 10 ``lclk_h`` cycles.
4. At power-up every clock runs, with ``phy_rate_half`` stable, while ``fab_rst_n`` is held low
   for at least 16 ``fab_clk`` cycles and each ``lrst_nN`` for at least 16 ``lclk_fN`` and 8
   ``lclk_hN`` cycles. The switch has no reset and settles within 6 cycles of ``lclk_h``, and
   the link side must see its reset on the muxed clock before the fab side leaves its reset.
   With shorter power-up resets ``phy_link_req`` and ``phy_rate_ack`` can stay unknown. A link
   reset does not change the rate.

The muxed clock then stops for at most 8 ``lclk_h`` cycles. While it is stopped every output
of the link side holds its value, and ``lnk_tx_valid`` and ``lnk_rxack_valid`` are 0, so no
transfer is made in either direction. The link layer keeps its state, and traffic resumes on
the new clock once the PHY releases its holds. No write is lost, repeated or reordered by a
switch.
