Sukkur-SSA interface
====================

Sukkur-SSA connects eight SAS host lanes to one emulator (DUT) port. This
document gives what you see at the ports of the two hardened levels, the word
and packet formats, the registers, and the outcome wherever two requests can
meet on one bank, tag, lane or register. Every number that a testbench needs is
given here once.

Levels and clocks
-----------------

======================  =========================  ==========================================
Level                   Module                     Instances
======================  =========================  ==========================================
Lane partition          ``ssa_lane``               ``u_lane0`` to ``u_lane7`` in the top
Top                     ``ssa_top``                one
======================  =========================  ==========================================

==============  =========  ==================================================
Clock           Period     Domain
==============  =========  ==================================================
``core_clk``    833 ps     core logic at both levels
``rx_clk``      3333 ps    one per lane, PHY input registers and elastic buffer write side
``tx_clk``      3333 ps    shared, the lane's link layer and framer
``dut_clk``     5000 ps    DUT side of the two DUT FIFOs
``scan_clk``    10000 ps   every scanned register in shift mode
==============  =========  ==================================================

The functional clocks are asynchronous to each other. The lane clocks run at
300 MHz without spread-spectrum clocking, and each ``rx_clk_<k>`` may differ
from ``tx_clk`` by up to 200 ppm, so the elastic buffer inserts and deletes
idle words.

Top ports
---------

==================================  =====  =========  ==============================================
Port                                Dir    Clock      Function
==================================  =====  =========  ==============================================
``core_clk``, ``core_rst_n``        in                core clock and its reset (active low)
``tx_clk``, ``tx_rst_n``            in                transmit clock, shared by all lanes
``rx_clk_<k>``, ``rx_rst_n_<k>``    in                receive clock of lane k (k = 0 to 7)
``dut_clk``, ``dut_rst_n``          in                DUT port clock
``phy<k>_rx_data[63:0]``            in     rx_clk_k   received word, data
``phy<k>_rx_ctrl[7:0]``             in     rx_clk_k   received word, control
``phy<k>_tx_data[63:0]``            out    tx_clk     transmitted word, data
``phy<k>_tx_ctrl[7:0]``             out    tx_clk     transmitted word, control
``dut_in_data[127:0]``              in     dut_clk    ingress beat
``dut_in_valid``                    in     dut_clk    ingress beat valid
``dut_in_ready``                    out    dut_clk    ingress beat accepted
``dut_out_data[127:0]``             out    dut_clk    egress beat
``dut_out_valid``                   out    dut_clk    egress beat valid
``dut_out_ready``                   in     dut_clk    egress beat accepted
``scan_clk``                        in                scan shift clock
``scan_en``, ``test_mode``          in                scan controls, both 0 in functional mode
``scan_in[39:0]``                   in     scan_clk   chain inputs (lane k on bits 4k to 4k+3)
``scan_out[39:0]``                  out    scan_clk   chain outputs
==================================  =====  =========  ==============================================

A beat moves on a DUT stream at a rising ``dut_clk`` edge where valid and ready
are both 1. The sender holds data and valid until the beat moves.

Lane ports
----------

PHY pins are on the north edge, the others on the south edge. Every south-edge
port except the clocks, resets and scan pins is in the ``core_clk`` domain.

==============================  =====  ===========================================================
Port                            Dir    Function
==============================  =====  ===========================================================
``rx_clk``, ``rx_rst_n``        in     receive clock and reset
``tx_clk``, ``tx_rst_n``        in     transmit clock and reset
``phy_rx_data[63:0]``           in     received word, data (rx_clk)
``phy_rx_ctrl[7:0]``            in     received word, control (rx_clk)
``phy_tx_data[63:0]``           out    transmitted word, data (tx_clk)
``phy_tx_ctrl[7:0]``            out    transmitted word, control (tx_clk)
``core_clk``, ``core_rst_n``    in     core clock and reset
``rxq_data[71:0]``              out    receive word FIFO head (see Word FIFO words)
``rxq_valid``                   out    the head is valid
``rxq_ready``                   in     pop the head
``txq_data[71:0]``              in     transmit word FIFO input
``txq_valid``                   in     push
``txq_ready``                   out    the FIFO has room
``rx_credit_count[5:0]``        in     receive credits granted, counted modulo 64
``tx_complete_count[5:0]``      in     transmit frames complete in staging, modulo 64
``tx_pending_count[4:0]``       in     frames queued for the connected initiator
``close_ack``                   in     toggles once for each ``CLOSED`` event taken
``cfg_enable``                  in     lane enabled
``cfg_credit_timeout[15:0]``    in     credit timeout in units of 16 tx_clk cycles
``sts_crc_errors[7:0]``         out    frames received with a bad CRC, modulo 256
``scan_clk``                    in     scan shift clock
``scan_en``, ``test_mode``      in     scan controls
``scan_in[3:0]``                in     chain inputs
``scan_out[3:0]``               out    chain outputs
==============================  =====  ===========================================================

A word moves on ``rxq`` or ``txq`` at a rising ``core_clk`` edge where valid
and ready are both 1. ``rxq_valid`` may fall only after a pop or a reset, and
``txq_ready`` never falls without a push or a reset.

``rx_credit_count`` and ``tx_complete_count`` only count up, by at most one a
core cycle. ``tx_pending_count`` moves by at most one a core cycle, up or down.
The lane carries each of the three into ``tx_clk`` as a cyclic Gray code, so a
sample taken during a change is the old or the new value.

PHY words and primitives
------------------------

A PHY word is 64 data bits and 8 control bits. ``ctrl`` = 8'h00 marks a data
word. ``ctrl`` = 8'h01 marks a primitive, whose code is in ``data[7:0]``. A word
with any other control value is a coding error, which ends a frame in progress
as bad and is otherwise ignored.

======  ===============  ===============================================================
Code    Primitive        Fields
======  ===============  ===============================================================
8'h00   ``IDLE``
8'h01   ``ALIGN``
8'h02   ``SOF``
8'h03   ``EOF``
8'h04   ``RRDY``         one frame credit
8'h05   ``ACK``          the oldest unanswered frame was received
8'h06   ``NAK``          the oldest unanswered frame was bad
8'h08   ``OPEN``         ``data[15:8]`` initiator
8'h09   ``OPEN_ACCEPT``
8'h0A   ``OPEN_REJECT``
8'h0B   ``DONE``
8'h0C   ``CLOSE``
======  ===============  ===============================================================

Other codes end a frame in progress as bad and are otherwise ignored. The
lane sends ``ALIGN``
once every 256 words and ``IDLE`` when it has nothing else to send. The
elastic buffer deletes or inserts ``IDLE`` and ``ALIGN`` words outside frames
to absorb the clock tolerance, so you must not rely on their count.

Frames on the link
------------------

A frame on the link is ``SOF``, then 3 to 131 data words (3 header words and 0
to 128 payload words), then a CRC word, then ``EOF``. The CRC word holds the
CRC-32 (IEEE 802.3 polynomial, initial value 32'hFFFFFFFF, final inversion,
each 64-bit word taken least significant byte first, bits of each byte least
significant first) of the frame's data words in ``data[31:0]``, and zero in
``data[63:32]``. Inside a frame only ``ALIGN`` and ``IDLE`` may appear; they are
skipped. Any other primitive, or more than 131 data words, ends the frame as
bad.

The first header word H0 holds:

==========  ================  =========================================================
Bits        Field             Meaning
==========  ================  =========================================================
[7:0]       ``type``          8'h01 to 8'hBF frame types; 8'hC0 and above are port packets
[15:8]      ``tag``           command tag, 0 to 255
[23:16]     ``initiator``     initiator number (written by the adapter on egress)
[26:24]     ``lane``          lane number (written by the adapter on egress)
[39:32]     ``length``        payload words, 0 to 128
others                        carried unchanged
==========  ================  =========================================================

H1 and H2 are carried unchanged.

Link protocol
-------------

Each lane holds at most one connection, to one initiator.

Normal operation:

1. The host opens a connection with ``OPEN(I)``. The lane answers
   ``OPEN_ACCEPT`` when it is idle and enabled, and ``OPEN_REJECT`` when it
   is disabled or already connected. An ``OPEN`` that arrives before the lane's last close or
   reset has been acknowledged by ``close_ack`` is answered once it is, within
   24 tx_clk cycles of the toggle, so the host must wait for the answer.
2. While connected, the lane sends one ``RRDY`` for each receive credit
   granted by the top. The host sends a frame only against an unused
   ``RRDY``. The lane answers every received frame with ``ACK`` (good CRC,
   length and type) or ``NAK``, in order. A frame on credit of which no word
   reaches the receive FIFO, because it ended before its third data word or
   was dropped whole (Word FIFO words), is never charged by the top, so the
   lane sends its ``RRDY`` again after the frame's end.
3. The host sends frames to the lane against ``RRDY`` the same way. The lane
   keeps at most one frame unanswered. It may take the next request word
   while a frame is unanswered, but starts no frame before that answer, and it
   writes the answer's event before any refusal of the held request. Every
   event that names a slot therefore names the oldest unanswered frame.
4. Either side ends with ``DONE``. The lane sends ``DONE`` after the host's
   ``DONE``, or, on a connection that the lane opened, once no frame is
   unanswered and ``tx_pending_count`` is 0. In both cases it holds ``DONE``
   while ``tx_pending_count`` is nonzero or a frame for the initiator waits in
   the lane, until the credit timeout expires. ``DONE`` and ``CLOSE`` each wait
   until every frame received so far has been answered.
   The lane sends ``DONE`` at most once on a connection, also when it answers
   an ``OPEN`` with ``OPEN_REJECT`` after its ``DONE``. After both ``DONE``
   the lane sends ``CLOSE``, and the connection ends when ``CLOSE`` has been
   both sent and received.

To send a frame while idle, the lane opens a connection itself with
``OPEN(I)`` for the frame's initiator, and sends the frame after
``OPEN_ACCEPT``. A disabled lane does so too, so the frames already queued
on it leave as they would from an enabled lane, and the ingress never waits
for a lane only because it is disabled.

Special cases:

- Collision. If the host's ``OPEN`` arrives while the lane's own ``OPEN`` is
  unanswered, the host wins: the lane takes its own request as refused and
  answers the host's ``OPEN`` as in step 1. The host drops the lane's ``OPEN``
  without an answer.
- Reject. On ``OPEN_REJECT`` the lane refuses the frame (``REJECTED`` event).
- Credit timeout. The lane counts tx_clk cycles without progress. Progress is
  an ``RRDY`` in either direction, a frame word sent or received, an ``ACK`` or
  ``NAK``, a ``DONE`` or an ``OPEN`` exchange. While a frame waits for credit,
  only the host's ``RRDY`` is progress. After (``cfg_credit_timeout`` + 1) x
  16 cycles without progress the lane sends ``DONE`` and then ``CLOSE``,
  whether or not ``DONE`` was held, and the connection ends at the host's
  ``CLOSE`` or after a second timeout. A new ``CREDIT_TIMEOUT`` value applies
  to a count already running. The lane
  also gives up an ``OPEN`` that has no answer after two timeouts, with
  ``REJECTED``.
- The lane sends ``RRDY`` while connected, until the host's ``DONE`` or until
  it closes on a timeout.
- Lost primitives. Words that arrive at the PHY while the lane's receive path
  is held by a reset, up to 16 rx_clk cycles plus 40 ns after the reset ends,
  are lost. A host that gets no answer to an ``OPEN`` within 1 us sends it
  again. An ``OPEN`` that the lane sends during a reset or its lost window may
  have its answer lost. The lane then sends ``OPEN`` again, and a host that
  accepted the first must take the second as a new ``OPEN``.
- Lost window after a receive or transmit reset. With both clocks running,
  you can find the exact end of the window from the clock pins, as the table
  below gives. Every word that the lane samples up to and including the last
  lost edge is lost, and words sampled after it are taken. Edge S is the
  fifth edge of the reset's own clock after the release or, if later, the
  third edge of that clock after the third edge of the other clock after the
  assertion. The later one applies only to a pulse shorter than three
  cycles of the other clock less two of its own, so at most about one cycle
  when both clocks run at the same frequency. With both clocks at the same
  frequency, the window of an rx reset ends at the eleventh or a later rx_clk
  edge.

  ==============  ===================================================  ====================
  Reset           Edge R                                               Last lost rx_clk edge
  ==============  ===================================================  ====================
  ``rx_rst_n``    first rx_clk edge after the third tx_clk edge that   R + 3
                  follows rx_clk edge S
  ``tx_rst_n``    second rx_clk edge after tx_clk edge S               R + 2
  ==============  ===================================================  ====================

- End of a connection with a frame in the lane. A frame that the lane has sent
  but that is unanswered when the connection ends is returned with ``NAKED``,
  and a frame that it has taken but not started is returned with ``REFUSED``.
- The adapter does not limit how long a host keeps a connection on which
  frames move. Frames for other initiators that are queued on that lane wait.
- Every close voids the receive credit of that connection. The lane sends no
  ``RRDY`` for any grant that it counted before the close was acknowledged.

Word FIFO words
---------------

The 72-bit word FIFOs carry ``{ctrl[7:0], data[63:0]}``. ``ctrl[7:6]`` gives
the kind.

Receive FIFO (lane to top):

===========  ==========  =======================================================
``ctrl``     Kind        Meaning
===========  ==========  =======================================================
2'b00, 6'd0  data        a frame word (header or payload), not the last
2'b01, 6'bx  last        the last data word; ``ctrl[0]`` = 1 for a good frame
2'b10, code  event       an event from the link layer, with fields in ``data``
===========  ==========  =======================================================

The CRC word is checked and not delivered. A frame that the lane cannot take
whole, because the receive FIFO is full or the frame ended early on a coding
error, a wrong primitive or its length, is answered ``NAK``. Any first part of
it may have been delivered, ending with a last word marked bad.
``sts_crc_errors`` counts only frames that reach ``EOF`` with a CRC mismatch. A frame's words arrive without gaps
of other kinds, except a frame cut by a tx reset, which ends at the ``LINK_RESET``
event without a last word. The top then drops it as a bad frame. A frame cut
by an rx reset ends with a last word marked bad, before ``LINK_RESET``.

When the full receive FIFO cuts a frame after some of its words went in, the
lane writes the last word marked bad as soon as there is room, ahead of any
later word or event. Its data field is undefined. A frame that arrives while
that word still waits is dropped whole. A frame that a core reset cuts, or
that arrives on a connection that a core reset closed, ends without a last
word, because the core reset clears the receive FIFO and with it any part of
the frame that was delivered. Events in the receive FIFO:

=====  ================  ===============================================================
Code   Event             Fields in ``data``
=====  ================  ===============================================================
1      ``OPENED``        [7:0] initiator, [15:8] connection number
2      ``CLOSED``        none; the connection has ended and its credit is void
3      ``ACKED``         [3:0] slot of the frame answered
4      ``NAKED``         [3:0] slot of the frame answered
5      ``REFUSED``       [3:0] slot of the frame discarded: another initiator holds the lane
6      ``REJECTED``      [3:0] slot of the frame discarded: ``OPEN_REJECT`` or a lost collision
7      ``LINK_RESET``    the lane's tx or rx side was reset; all its frames are void
=====  ================  ===============================================================

The connection number counts connections on the lane, modulo 256, from 0 after
a transmit or receive reset.

Transmit FIFO (top to lane):

===========  ==========  =======================================================
``ctrl``     Kind        Meaning
===========  ==========  =======================================================
2'b00, 6'd0  data        a frame word, not the last
2'b01, 6'd0  last        the last frame word
2'b01, 6'd1  void        the last word of a void frame (see below)
2'b10, 6'd1  request     a frame follows: ``data[7:0]`` initiator, ``data[11:8]`` slot
2'b10, 6'd2  restart     end of discard after a refusal
===========  ==========  =======================================================

Each frame in the transmit FIFO is a request word followed by its 3 to 131
words. The lane takes a request only when its count of requests taken is below
``tx_complete_count``, so a frame is started only when it is whole in staging.
When the lane is connected to the request's initiator it sends the frame. When
it is idle it opens a connection first. When another initiator holds the lane,
or the open fails, it discards the frame, returns ``REFUSED`` or ``REJECTED``
with the slot, and then discards every word up to the next restart word. It
also discards up to the next restart word after it returns ``NAKED``. After it
returns ``LINK_RESET`` it discards every word until ``close_ack`` toggles, and
then up to the next restart word. A restart word that arrives while the lane
is not discarding is ignored. Every request word that the lane removes, sent or
discarded, counts as taken, except those discarded before the ``close_ack``
toggle that follows ``LINK_RESET``, since the counts restart then. Those are
the words that the top pushed before its toggle, and the top pushes its restart
word no earlier than the cycle after the toggle. The lane
computes the CRC-32 as it sends.

A void frame is one that the top cannot complete, because a DUT reset cut it
after its header went to the lane. Its last word is the void word, whose data is
ignored. The lane sends it like any frame but with the CRC inverted, so the host
answers ``NAK``, and the top then frees the frame without resending it.

The top keeps a frame's blocks, descriptor and the tag's pending count until
``ACKED``. After ``NAKED``, ``REFUSED`` or ``REJECTED`` it sends a restart word
and then the frames again, oldest unanswered first, so one tag's frames leave in
order. After ``REJECTED`` it waits ``RETRY_DELAY`` before it resends, and after
``REFUSED`` it waits until the lane has no connection (``CLOSED``).

``tx_pending_count`` is the number of unanswered frames for the connected
initiator, counted from the oldest unanswered frame up to the first frame for
another initiator. Frames that wait behind a frame for another initiator do
not hold ``DONE``, so the lane closes and then opens to the other initiator.

After ``CLOSED`` the top returns every receive credit of the lane that no frame
has used, then toggles ``close_ack`` no sooner than 12 core cycles after its last
change of ``rx_credit_count``. The lane takes the credit count as a new base at
that toggle.

``LINK_RESET`` also ends the connection. The top then sets its three counts to
0, returns the lane's unused receive credit, moves its next slot back to the
oldest unanswered frame, and toggles ``close_ack`` 12 core cycles later; it
grants, pushes and counts nothing in between. From the reset handshake until
that toggle the lane takes all three counts as 0. A core reset clears the
counts and ``close_ack`` on both sides, and the lane takes it as a close that is
already acknowledged.

DUT port
--------

Ingress (``dut_in``) carries frames for the hosts and configuration packets.
Egress (``dut_out``) carries frames from the hosts and status replies. Word
``w`` of a packet sits in beat ``w/2``, in bits [63:0] for even ``w`` and
[127:64] for odd ``w``.

A frame packet is the frame's header and payload words (3 + ``length`` words,
without CRC), in ceil((3 + ``length``)/2) beats. The unused half of a last
beat is ignored on ingress and zero on egress. On ingress the adapter takes the
tag from H0 and ignores ``initiator`` and ``lane``. A frame from the emulator
reaches the host with H0 as sent. On egress the adapter writes the
connection's initiator and the lane number into H0.

A configuration write is one beat with word 0 = {``value[31:0]``, 16'h0,
``address[7:0]``, 8'hC0}. A status request is one beat with word 0 =
{32'h0, 16'h0, ``address[7:0]``, 8'hC1}. The reply on egress is one beat:
word 0 = {``value[31:0]``, 16'h0, ``address[7:0]``, 8'hC1}, word 1 = the eight
lanes' transmit occupancy in blocks, lane k in bits [8k+7:8k].

A frame for a lane that holds ``TX_CAP`` blocks, or whose 16-slot transmit
queue is full, waits at the ingress, and with it every later beat. You should
therefore hold back frames for a lane whose occupancy in the last status reply
leaves less than a maximum frame (5 blocks) below ``TX_CAP``. A packet of type
8'h00, or of another type of 8'hC0 and above, is dropped with its one beat. A
frame whose ``length`` is above 128 is dropped with the
ceil((3 + ``length``)/2) beats that the field gives. Each is counted once. A
frame for a tag that no host frame has set up is dropped and counted.

Frames and replies leave on egress in the order in which the top takes them:
round robin over lanes with complete receive frames, and a status reply as soon
as the frame in progress has ended.

Registers
---------

========  ==================  ======  ============  =================================================
Address   Name                Access  Reset         Function
========  ==================  ======  ============  =================================================
8'h00     ``ID``              RO      32'h53534108  design identity, eight lanes
8'h01     ``LANE_ENABLE``     RW      8'hFF         [7:0] lane enables
8'h02     ``CREDIT_TIMEOUT``  RW      18750         [15:0] units of 16 tx_clk cycles (1 ms)
8'h03     ``RX_CAP``          RW      20            [6:0] receive blocks a lane may hold, 5 to 64
8'h04     ``TX_CAP``          RW      20            [6:0] transmit blocks a lane may hold, 5 to 64
8'h05     ``RETRY_DELAY``     RW      16            [7:0] units of 16 core cycles
8'h06     ``DROPPED``         RO      0             [15:0] ingress frames and packets dropped, modulo 65536
8'h08+k   ``LANE_STATUS_k``   RO      0             [0] connected, [15:8] initiator, [23:16] frames with a bad CRC since
                                                    the last tx reset, modulo 256, which rx and core resets do not clear,
                                                    [30:24] transmit occupancy
========  ==================  ======  ============  =================================================

A write to a read-only or unused address is ignored, and a read of an unused
address returns 0. Bits outside a field read as 0, and writes ignore them
except at ``RX_CAP`` and ``TX_CAP``. A value written to either of these is
compared as a whole 32-bit word, and one outside 5 to 64 is stored and read
back as the nearer bound.

Where requests meet
-------------------

- One bank. Lane writes win over every other request and go round robin among
  themselves. The DUT port's write comes next and the reads last, round robin
  among themselves. A block is read only after its words are committed, and a
  read that meets a write of the same word at a bank loses to it, so a read
  never returns a word older than a committed write.
- One tag. A tag names one command across all initiators of the port, so a
  host must not start a command on a tag whose previous command still has
  frames pending. Lookups are at least two cycles apart, and a lookup sees the
  pending count and lane that the previous lookup of the same tag left. A
  receive update of a tag waits for any lookup in the same cycle. While the tag
  has frames pending, the update keeps the tag's lane, because its frames must
  stay on it, but takes the new initiator and connection.
- One lane. The host's ``OPEN`` wins over the lane's own (see Link protocol).
  Two frames for one lane leave in the order of their ingress.
- One register. Configuration writes and status requests take effect in the
  order of their packets on ``dut_in``.
- Order is free only between frames of different tags on different lanes, and
  between egress frames of different lanes.

Header latency
--------------

Take edge 0 as the ``core_clk`` edge at which the ingress registers the beat
that completes a frame's header. When the chosen lane has no frame queued and
no bank is busy, the frame's request word and its three header words are in
that lane's transmit FIFO by edge 8, with the connection open or closed.

Reset of one domain alone
-------------------------

Each reset is active low and asynchronous at its pin. A domain's own reset
closes that domain's own ports at once, without a clock edge, even with its
clock stopped. The PHY ports have no handshake: the lane sends ``IDLE`` from
the first tx_clk edge of a tx reset. A one-cycle pulse acts in full. A reset of
another domain reaches a port of a domain that still runs after two
synchronizing stages, so the port's valid and ready change only at edges of its
own clock, and the port closes at the second edge after the reset asserts
(``rxq`` once the lane has given the up to two words that its output buffer
holds). A word that the port takes at or before that edge is lost with the
reset, and a word that it offers then was written before the reset. A port
opens again only once the logic on both of its sides is out of reset.

=================  ===================================================================================
Reset              Outcome
=================  ===================================================================================
``core_rst_n``     All core state is cleared: staging contents are void, tag table entries invalid,
                   registers at reset values except the CRC error counts in ``LANE_STATUS_k``.
                   Each lane ends its connection on the link with ``DONE`` and ``CLOSE``, as after
                   a credit timeout, and voids its credit. Without the host's ``CLOSE`` the
                   connection ends after two timeout periods without progress. An ``OPEN`` that a
                   lane has already sent waits for its answer, and a connection that the host
                   accepts on it is ended the same way. The reset reaches each link layer after
                   two tx_clk stages, and a lane frame that has not reached its CRC word then ends
                   with an inverted CRC, so the host answers ``NAK``.
                   ``dut_in_ready`` and ``dut_out_valid`` fall at the second ``dut_clk`` edge after the
                   assertion and stay 0 until the core side is out of reset.
                   After a core reset the ingress takes the next beat as the start of a packet, so
                   you must assert ``core_rst_n`` only between packets on ``dut_in``, or assert
                   ``dut_rst_n`` with it.
``tx_rst_n``       Every lane's link layer and framer restart. The top sees ``LINK_RESET`` on every
                   lane: all connections are lost, and unanswered transmit frames are sent again
                   from staging. The three counts restart at 0 on both sides. A lane frame on the
                   link stops at the first tx_clk edge of the reset, without ``EOF``.
``rx_rst_n_<k>``   Lane k's input registers and elastic buffer restart. Lane k's connection is lost
                   (``LINK_RESET``), and its unanswered transmit frames are sent again. The receive
                   and transmit word FIFOs stay open, since no logic behind them is reset. A lane
                   frame on the link goes on until the third tx_clk edge after rx_clk edge S, as
                   given for the lost window in the link protocol. If it has not reached its CRC
                   word by then, it ends there with an inverted CRC, so the host answers ``NAK``.
``dut_rst_n``      Both DUT FIFOs are cleared. An ingress frame in progress is dropped, and egress
                   beats in the FIFO are lost. Egress resumes with the next whole frame.
                   If the dropped frame's header has already gone to a lane by the fast path,
                   the top ends it with a void word, the lane sends it with an inverted CRC, and
                   the top drops the frame at the host's ``NAK``.
=================  ===================================================================================

A reset ends at the release of its pin or, at a port that it closes on a clock
edge, at that edge, whichever comes later. After a reset ends, the first access
in the first cycle is served normally: a beat or word offered then is taken as
soon as the logic behind the port is out of reset, and an ``OPEN`` is answered
as in the link protocol.

Host frames in flight around a tx, rx or core reset may be answered ``NAK``,
and so is a host frame that arrives on credit that a reset voided. A tx or
core reset ends the link, so a host frame that the lane has answered ``ACK``
but the top has not yet taken from the receive FIFO is lost, and the host
recovers it as after any link reset. A host may also receive again every
frame whose ``ACKED`` the top had not taken when the reset came: the one whose
``ACK`` was on the link, and every frame whose ``ACKED`` was still in the receive
FIFO, which a tx or core reset clears. The top resends each of them, oldest
first, so one command's frames can arrive twice in order. An ingress frame that the core side had
begun to take when a DUT reset came is counted in ``DROPPED``. Beats that were
still wholly in the DUT FIFO are lost with it and not counted.
