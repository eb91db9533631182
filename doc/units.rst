Unit interfaces
===============

This document gives the interfaces between the units inside the two levels, so
that each unit can be built and tested against them. Port and word formats at
the level boundaries are in the interface document. All signals here are in the
``core_clk`` domain unless a clock is named, all are active high, and a
valid/ready pair moves one item at a rising edge where both are 1.

Common modules
--------------

=========================  ==============================================================================
Module                     Function
=========================  ==============================================================================
``ssa_pkg``                sizes, codes and the ``WORD_FIFO_DEPTH`` parameter (6 to 26, set to 26)
``ssa_reset_sync``         asserts asynchronously, releases after two edges (DFFASRHQNx1 cells)
``ssa_sync``               two-stage synchronizer for a level or a Gray-coded bus
``ssa_clock_gate``         ICG wrapper, test enable tied to ``scan_en``
``ssa_clock_mux``          selects ``scan_clk`` when ``test_mode`` is 1
``ssa_reset_handshake``    four-phase reset request and acknowledge between two domains
``ssa_async_fifo``         dual-clock FIFO, flop storage, cyclic Gray pointers over 2 x depth states,
                           both sides reset through ``ssa_reset_handshake``, "far side was reset" flags
``ssa_sram_256x64``        wrapper of ``fakeram_256x64``
``ssa_sram_128x64``        wrapper of ``fakeram7_128x64``
=========================  ==============================================================================

The SRAM wrappers have ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``. Read data is valid after the edge that follows the access. It is
undefined after a cycle without an access, so a reader registers it in the
cycle that it arrives.

==========================  ================================================================================
Module                      Ports
==========================  ================================================================================
``ssa_reset_sync``          ``clk``, ``reset_n`` (asynchronous, active low) to ``reset``
``ssa_sync``                ``clk``, ``reset``, ``data_in[WIDTH-1:0]`` to ``data_out``
``ssa_clock_gate``          ``clk``, ``enable``, ``scan_en`` to ``gated_clk``
``ssa_clock_mux``           ``clk``, ``scan_clk``, ``test_mode`` to ``clk_out``
``ssa_reset_handshake``     ``clk_a``, ``reset_a`` to ``hold_a``, ``closed_a``, ``far_reset_a``,
                            ``far_request_a``, and the same for side b
``ssa_async_fifo``          ``scan_en``; each side (``write_``, ``read_``) has ``clk``, ``reset``, ``valid``,
                            ``ready``, ``data``, ``level``, ``hold``, ``far_reset`` and ``far_request``
==========================  ================================================================================

``hold`` keeps a domain's own logic in reset until the far side has closed its
ports, for 16 cycles at most. ``far_request`` is the far side's reset request
after two synchronizing stages, and ``closed`` includes it. ``far_reset``
pulses for one cycle when the far side was reset. A FIFO's read data comes from
a head register, so it holds ``DEPTH`` + 1 words.

Lane units
----------

``ssa_lane`` contains, in data flow order: ``ssa_phy_rx`` (input registers,
rx_clk), ``ssa_elastic_buffer`` (rx_clk to tx_clk, 16 words), ``ssa_rx_decode``
(primitive decode and frame delineation), ``ssa_crc_check`` (two pipeline
stages), the receive ``ssa_async_fifo`` (tx_clk to core_clk) with
``ssa_output_buffer`` (two registered entries, so that ``rxq_ready`` drives only
a pointer and two flags),
``ssa_link_layer``, the transmit ``ssa_async_fifo`` (core_clk to tx_clk),
``ssa_framer`` with ``ssa_crc_gen``, and ``ssa_phy_tx`` (output registers). The
three counts and ``close_ack`` cross in ``ssa_count_sync``.

Top units
---------

``ssa_top`` contains the eight lanes, eight ``ssa_lane_agent``, ``ssa_xbar``
with 16 ``ssa_bank`` (arbiter and SRAM), two ``ssa_block_pool`` (receive blocks
0 to 63, transmit blocks 64 to 127), two ``ssa_desc_queue``, ``ssa_tag_table``
with its lane picker, and ``ssa_dut_port`` (the two DUT FIFOs, ingress,
egress, registers).

Staging addresses
~~~~~~~~~~~~~~~~~

A staging word address is 12 bits: a block is 32 words, so word ``o`` of block
``b`` is address ``{b[6:0], o[4:0]}``. The bank is ``A[3:0]`` and the row is
``A[11:4]``. A frame of ``n`` words (header and payload) fills blocks in the
order that the frame's block list gives, 32 words each.

Crossbar client ports
~~~~~~~~~~~~~~~~~~~~~

Clients 0 to 7 are the lane agents and client 8 is the DUT port. Each client
has a write port and a read port.

=====================  =====  ===========================================================
Signal                 Dir    Function
=====================  =====  ===========================================================
``wr_valid``           in     a write request
``wr_addr[11:0]``      in     word address
``wr_data[63:0]``      in     data
``wr_ready``           out    the request is taken
``rd_valid``           in     a read request
``rd_addr[11:0]``      in     word address
``rd_ready``           out    the request is taken
``rsp_valid``          out    read data returns
``rsp_data[63:0]``     out    read data
=====================  =====  ===========================================================

Each port takes at most one request every two cycles and holds it until its
bank grants it. Read data returns in request order, at least six cycles after
the request is taken, because each bank registers its arbitration result and
then the request beside the SRAM before the SRAM captures it. A write is visible to every read taken after its
``wr_ready``. At every bank, writes from clients 0 to 7 win over all other
requests, round robin among themselves. The DUT port's write comes next, and
the reads last, round robin among themselves. A read that is taken after a
write of the same word therefore meets that write at the bank and loses to it.

Block pools
~~~~~~~~~~~

Each pool holds 64 block numbers and keeps, for each lane, the count of blocks
that the lane holds (reserved or in use) against a cap from ``RX_CAP`` or
``TX_CAP``.

==============================  =====  ====================================================================
Signal                          Dir    Function
==============================  =====  ====================================================================
``reserve_valid[l]``            in     reserve ``reserve_count[l]`` blocks (1 to 5) for lane l
``reserve_count[l][2:0]``       in
``reserve_ready[l]``            out    granted: the lane's count stays within its cap and blocks are free
``take_valid[l]``               in     take one reserved block
``take_block[l][6:0]``          out    the block number, valid with ``take_valid``
``release_valid[l]``            in     return ``release_count[l]`` reserved blocks that were not taken
``release_count[l][2:0]``       in
``free_valid``, ``free_block``  in     return one taken block (one a cycle)
``free_lane[2:0]``              in     the lane that held it
``held[l][6:0]``                out    blocks held by lane l (the transmit occupancy)
==============================  =====  ====================================================================

In the receive pool, lane l's requester is lane agent l and the freer is the
egress. In the transmit pool, every lane's reserve and take come from the
ingress, and lane agent l frees a frame's blocks after ``ACKED``. The pool
serves one reserve a cycle, round robin, and ``take_block`` is combinational
from a ready free list.

Descriptor queues
~~~~~~~~~~~~~~~~~

Each queue is one ``fakeram7_128x64`` holding eight circular queues of 16
entries, address ``{lane, slot}``, with the pointers in flops. An entry is:

=========  ==================  ===================================================
Bits       Field               Meaning
=========  ==================  ===================================================
[34:0]     ``blocks``          five block numbers, 7 bits each, first in [6:0]
[42:35]    ``words``           frame words, 3 to 131, minus 1
[50:43]    ``tag``
[58:51]    ``initiator``
[61:59]    ``lane``
[63:62]    ``status``          receive: 2'b01 good; transmit: 2'b10 void, else 2'b00
=========  ==================  ===================================================

The receive queue is written by the lane agents (one slot each time a good frame
ends) and read by the egress. The transmit queue is written by the ingress and
read by the agents, which may read a slot again until its frame is
acknowledged. Each queue port is a valid/ready request with the lane and slot;
reads return data two cycles after they are taken, and the queue serves one
access a cycle, writes first.

Queue pointers are exported to the units that need them: for each lane, the
receive queue's count of complete frames (egress) and the transmit queue's
write pointer (agents). A slot is free again when its reader advances past it.

Tag table
~~~~~~~~~

The tag table holds, for each of 256 tags, {``initiator[7:0]``,
``connection[7:0]``, ``lane[2:0]``, ``first_block[6:0]``} in its SRAM, and a
valid bit and a pending count (0 to 16) in flops.

Lookup (from the ingress):

============================  =====  =============================================================
Signal                        Dir    Function
============================  =====  =============================================================
``lookup_valid``              in     look up ``lookup_tag``; always taken, at least two cycles apart
``lookup_tag[7:0]``           in
``decision_valid``            out    two cycles after ``lookup_valid``
``decision_drop``             out    the tag is not valid
``decision_lane[2:0]``        out
``decision_initiator[7:0]``   out
``decision_open``             out    the lane is not connected to the initiator now
============================  =====  =============================================================

The decision register holds the result of the SRAM read, the compare of the
entry's lane and connection number with that lane's state, and the picker's
lane, in one cycle. A tag with frames pending keeps its lane. A tag with none
keeps its lane if that lane still holds the entry's connection, and otherwise
goes to the lane that the picker prepared a cycle earlier: an enabled lane
with no connection and the fewest queued frames, else the enabled lane with
the fewest queued frames, the lower lane number on a tie. The lookup increments the pending count and writes
the chosen lane back.

From lane agent l: ``lane_connected[l]``, ``lane_initiator[l]``,
``lane_connection[l]`` (its state from the events), ``lane_queued[l][4:0]``,
``update_valid[l]`` with ``update_tag[l]`` when a host frame's header arrives
(the table records that lane, initiator and connection for the tag and marks
it valid; while the tag has frames pending it keeps the tag's lane and takes
only the initiator and connection), and ``done_valid[l]`` with
``done_tag[l]`` when a transmit frame is acknowledged or abandoned (pending
count decrements). A core reset clears every valid bit and pending count in
one cycle.

Header bus
~~~~~~~~~~

When the chosen lane's transmit queue is empty, the ingress sends the frame's
request fields and three header words to that lane's agent on the header bus:
``hdr_valid[l]``, ``hdr_word[63:0]``, ``hdr_index[1:0]`` (0 for the request,
1 to 3 for H0 to H2), ``hdr_slot[3:0]``, ``hdr_initiator[7:0]``, one word a
cycle from the edge after the decision. The agent pushes them into the
transmit FIFO in the next cycle, ahead of anything else, and then reads the
rest of the frame from staging. The ingress also publishes, for each lane,
the count of words of the frame at that lane's queue tail that are committed
in staging (``tx_commit_words``), and the agent never reads a word of that
frame at or past the count. The count is cleared only when that frame's
descriptor is written, so a frame that is whole stays whole while the next one
waits for blocks.

Receive path in the agent
~~~~~~~~~~~~~~~~~~~~~~~~~

The agent pops the receive FIFO into a 4-word skid buffer, grants one receive
credit each time the receive pool grants it 5 blocks, takes a block for every
32 words of a frame, writes the words through its crossbar write port, and on
the last word either pushes a receive descriptor (good frame) or frees the
blocks (bad frame). It releases the unused reserved blocks of a frame at its
end, and of every unused credit at ``CLOSED`` or ``LINK_RESET``.

Transmit path in the agent
~~~~~~~~~~~~~~~~~~~~~~~~~~

The agent keeps three pointers into its lane's transmit queue: the oldest
unanswered slot, the next slot to send, and the ingress's write pointer. It
reads each frame's descriptor, pushes a request word, reads the frame's words
through its crossbar read port into a read-ahead buffer of 8 words, and
pushes them into the transmit FIFO. It increments ``tx_complete_count`` when a
frame that it has pushed is whole in staging, in push order. On ``ACKED`` it
frees the frame's blocks and reports the tag done. On ``NAKED``, ``REFUSED`` or
``REJECTED`` it moves the next slot back to the oldest unanswered, pushes a
restart word, and sends again. On ``LINK_RESET`` and after a core reset it
does the same once the lane is back.

A void transmit descriptor (status 2'b10) holds in ``words`` the count of words
that the ingress committed before the DUT reset, less one, and
``tx_commit_words`` takes the same count. The agent sends those words and then
the void word. At the frame's ``NAKED`` it frees the blocks, reports the tag
done and pushes a restart word, and does not resend the frame. After
``REFUSED``, ``REJECTED`` or ``LINK_RESET`` it sends the frame again as void.
