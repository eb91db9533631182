Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each fault below was
shown with a failing case and is fixed in the specification, the interface
specification and Unit interfaces. Rows R1 to R19 come from the first reading.
Rows S1 to S6 come from a second reading of the fixed plan. Rows M1 to M3 are
faults of the plan that the protocol models found. The models' other findings
filled rules that the plan had left open, and the specification lists them
under Model checking.

Each row names the bench run, depth run, model check or flow run that covers
it. A bare name is a run of the top bench (``+test=NAME``). Runs of the lane
bench are written as lane NAME, and that bench has the runs frames,
elastic_slow, elastic_fast, connection, credit_timeout, reset_core, reset_tx,
reset_rx and scan_clock.
Flow runs carry their names from the run table (lane-1 to lane-4 and top-1
to top-3).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On the fast path the agent reads header words 3 to 5 from staging at
       edges 4 to 6, but DUT beats arrive 6 core cycles apart, so word 4 is
       written at edge 8 at the earliest. Stale staging data leaves under a
       valid CRC. A gap in ``dut_in_valid`` inside a frame does the same.
     - serious
     - The ingress publishes its committed write pointer and no reader passes
       it. The framer starts ``SOF`` only once the whole frame is in staging.
     - dut_gaps, every frame compared word by word
   * - R2
     - A fixed 256-word receive region per lane holds one maximum frame, so a
       lane has one frame of credit. One lane then reaches 10.9 Gb/s at the
       egress and two lanes 21.8 Gb/s.
     - serious
     - The receive half is pooled as 64 blocks of 32 words with a cap per
       lane. One RRDY is granted per 5 reserved blocks, and blocks are freed
       as the egress reads them.
     - one_lane and two_lanes, which print their rates
   * - R3
     - The transmit ring is freed in order. When lane 0's host withholds RRDY
       up to its 1 ms credit timeout, the 16 KB ring fills in 5.1 us and the
       ingress falls to about 0.13 Gb/s while lanes 1 to 7 idle.
     - serious
     - Transmit space is allocated in blocks from a free list with a cap per
       lane and freed once the lane has sent the frame. Each lane's occupancy
       is reported in status replies.
     - credit_withheld
   * - R4
     - Frame F1 of tag T waits on lane 3 for credit when the connection closes
       (a timeout, or lane 3 loses an ``OPEN`` collision). F3 of T no longer
       matches, the picker opens lane 5, and F3 leaves before F1. A lookup
       one or two cycles after the picker's write also reads the stale entry.
     - serious
     - A pending-frame count per tag, in flops, keeps the tag on its lane
       while it is nonzero, and that lane reopens to the tag's initiator. The
       lane holds ``DONE`` and ``CLOSE`` while frames for the connected
       initiator are pending (see S2). Refused frames are replayed from staging. The pending update is
       bypassed to the next lookup.
     - ``make model`` (both models), close_collision with per-tag order
       checked
   * - R5
     - Receive credit grants travel in the transmit word FIFO, behind a header
       that waits for the host's RRDY, so the host's write data stops for as
       long.
     - moderate
     - Receive credit crosses to ``tx_clk`` as a Gray-coded count of its own.
     - credit_withheld, receive rate printed
   * - R6
     - At depth 6 a receive FIFO slot is seen free 12 to 18 cycles after the
       pop, the pop waits for the bank, and the lane's own transmit read can
       add 8 cycles to the write's 8. The loop takes 28 to 34 cycles against
       24, and a host word is lost.
     - moderate
     - Lane writes win at every bank and wait at most 8 cycles. The agent pops
       into a 4-word skid buffer. The specification derives the budget.
     - ``make bench-depths`` at depth 6 under full bank contention, lane frames
       with receive FIFO stalls near its depth
   * - R7
     - A 2 ns ``core_rst_n`` pulse clears the core side of a receive FIFO that
       holds 10 words. The ``tx_clk`` side misses it about a quarter of the
       time, and the first read after reset returns 10 stale words. The DUT
       FIFOs miss a 2.5 ns pulse about half the time.
     - serious
     - Each dual-clock FIFO resets both sides through a four-phase
       handshake.
     - reset_core, reset_tx, reset_rx and reset_dut, one-cycle pulses in
       mid-traffic with an access in the first cycle after each, and lane
       reset_core, reset_tx and reset_rx
   * - R8
     - A core reset while the host holds an unused credit lets the agent grant
       again, and the host sends 262 words into 256. A tx reset alone sends no
       closed event to the core, so the fast path sends into an idle lane and
       the frame is lost.
     - serious
     - Each FIFO flags that its far side was reset. A core reset closes each
       lane's connection and voids its credit. A tx or rx reset is a lost
       connection for every tag on the lane, with replay from staging.
     - reset_core, reset_tx and reset_rx at both levels, with the scoreboard
       checking the stated outcome
   * - R9
     - The tag table's valid bits in the SRAM read unknown after power-on and
       stay stale after a core reset.
     - moderate
     - Valid bits and pending counts are flops beside the SRAM.
     - four-state simulation after reset, lookup of an unused tag in
       reset_core
   * - R10
     - The emulator stops ``dut_clk`` and asserts ``dut_rst_n``. A synchronizer
       with a synchronous reset acts only at the third edge, so
       ``dut_out_valid`` offers a stale beat.
     - moderate
     - Reset synchronizers assert asynchronously, release synchronously and
       gate the port handshakes.
     - reset_dut with ``dut_clk`` stopped
   * - R11
     - After ``core_rst_n`` alone the DUT side learns of it 5 to 10 ns later,
       and ``dut_in_ready`` accepts one or two beats that are then cleared.
     - moderate
     - A reset behind a port closes it at the second edge of the port's clock
       (row S1), and the interface specification counts a beat taken at or
       before that edge as lost with the reset.
     - reset_core, no port change between ``dut_clk`` edges and
       ``dut_in_ready`` at 0 from the second edge after the reset asserts
   * - R12
     - One request port per client with one request outstanding gives 0.5
       accesses a cycle, and the DUT port needs 0.67 (0.33 each way).
     - serious
     - Each client has a write port and a read port, and lane writes win at
       the banks.
     - workload, ``dut_egress_gbps`` and ``dut_ingress_gbps``
   * - R13
     - Request, arbitration and grant in one cycle from the east DUT port to a
       west bank, 500 um each way, take about 830 ps of 833 at SS on M6 and
       970 ps on M4. No offset helps a loop.
     - moderate
     - The grant is registered at the bank and returns a cycle later. The
       banks sit in a cluster in the middle of the die. The request is also
       registered beside the SRAM before the SRAM captures it, because top-1
       showed the bank request stage among its worst paths.
     - top-1 (-67.8 ps at global route, before the split), top-2 (+43.7 ps
       at SS in sign-off, after the split)
   * - R14
     - The usual response comes after the initiator has closed its
       connection. A fast path that needs an open connection waits for the
       ``OPEN`` handshake, far beyond 8 cycles.
     - serious
     - The lane is picked in the decision cycle, the open request rides in the
       request word ahead of the header, and the link layer holds the frame
       until ``OPEN_ACCEPT``. On a reject the frame is sent again from
       staging.
     - header-latency assertion in every run, with closed connections in
       close_collision and open ones in workload
   * - R15
     - About 2,100 crossbar wires cross the die's middle against about 1,860
       usable M4 and M6 tracks in a 98 um band, and the request loop misses by
       84 ps on M4.
     - serious
     - The bank cluster sits in the middle so that buses run at most half the
       width, channels of about 2 um give a taller band, and track demand is
       checked at global route before RTL freeze.
     - top-1 (no global-route overflow, the crossbar channel at 124% of what
       detailed routing can fill), top-2 (routed with no violation)
   * - R16
     - ``tx_clk`` from the top's port to receive FIFO storage at the lane's
       south edge takes 25 + 89 + 45 + 40 + 30 + 150 = 379 ps, 398 ps derated
       and about 440 ps with RVT buffers, against 380 ps.
     - serious
     - Clock buffers are LVT, and the insertion is measured from the top's
       port. The storage band at mid-height could not be routed (lane-2) and
       was dropped, so the lane takes 256 ps and the top's tree must fit in
       124 ps.
     - lane-3 for the lane's share, top-2 (tx_clk 363.8 ps from the top's
       port, own flat clock check)
   * - R17
     - A Gray count wrapped in binary fails at depth 24, where 23 to 0 is
       11100 to 00000, and odd depths are in the accepted range.
     - moderate
     - The word FIFOs use a cyclic Gray code over 2 x depth states.
     - ``make bench-depths`` at depths 6, 7, 24 and 26
   * - R18
     - Hold buffers are estimated at 6 to 7% of the top's cell area against
       7%, from 1,404 SRAM inputs with 50 ps hold, scan, the partition
       boundary and the late offsets.
     - moderate
     - The SRAM clock pins form an early offset group, and hold-buffer area
       is tracked per level from the first routed run.
     - lane-3 (3.76% of the lane's cell area), top-2 (6.85%, own cell-mix
       check); no early SRAM group was needed
   * - R19
     - With RVT clock buffers the ``core_clk`` tree reaches about 620 ps
       against 650 ps, which leaves no room for the partitions' trees to grow.
       LVT gives about 503 ps (528 ps derated).
     - moderate
     - LVT clock buffers and a designed trunk on M6 and M7.
     - lane-3 (198 ps in the lane), top-2 (573.2 ps from the southwest
       port, own flat clock check)
   * - S1
     - A reset of another domain drops a port's valid and ready
       asynchronously while the port's own clock runs.
     - serious
     - The foreign reset is synchronized on both edges before it gates a port,
       and the resetting side is held in reset until the far side's ports
       close, with a 16-cycle timeout.
     - reset_core, reset_tx, reset_rx and reset_dut, and the lane's reset
       runs
   * - S2
     - Holding ``DONE`` and ``CLOSE`` while any frame is pending deadlocks a
       lane whose pending frames are for another initiator.
     - serious
     - Only frames for the connected initiator hold them, and the credit
       timeout ends the hold.
     - close_collision, lane connection and lane credit_timeout
   * - S3
     - A frame that enters the transmit FIFO as its connection closes blocks
       the reopen.
     - serious
     - The link layer opens for a frame when idle, refuses a frame for another
       initiator with an event, and discards up to a restart word.
     - close_collision, lane connection
   * - S4
     - Credit and frame counts survive a lane reset or a close, so the lane
       sends RRDY for a connection that has ended.
     - serious
     - The counts restart in the reset handshake, and the credit is rebased at
       each ``close_ack``.
     - reset_tx at both levels, close_collision
   * - S5
     - At depth 6 the transmit FIFO runs empty mid-frame, because its refill
       through the crossbar takes up to 29 cycles against 24.
     - moderate
     - The agent reads ahead into an 8-word buffer.
     - ``make bench-depths`` at depth 6
   * - S6
     - Transmit blocks freed at ``EOF`` are reused before the ``ACK``, so a
       replay after ``NAK`` sends another frame's words.
     - serious
     - Blocks, descriptor and pending count are kept until ``ACKED``.
     - nak_replay
   * - M1
     - The agent grants a credit while the lane is idle. A connection opens
       and closes without using it, and after ``CLOSED`` the agent returns it,
       toggles ``close_ack`` and grants again. The lane sees the new count
       before the toggle, so it counts two credits or loses the new one, and
       five blocks stay reserved.
     - serious
     - The agent grants receive credit only between ``OPENED`` and
       ``CLOSED``.
     - ``make model``, close_collision and reset_core
   * - M2
     - With a lookup in every cycle, the lane write-back of a moved tag waits
       for the tag SRAM's one port, which every cycle gives to a lookup. The
       write-back of the next moved tag then overruns it, and the table
       keeps a stale lane.
     - serious
     - The ingress leaves a cycle free after each lookup. A frame takes at
       least 12 core cycles, so no rate is lost.
     - ``make model``, the tag table's write-back assertion in every top run,
       workload
   * - M3
     - Initiator 1's command on tag 0 has its last frame sent but not
       acknowledged when initiator 0 reuses tag 0. The receive update is
       ignored while the frame is pending, and the next frame of tag 0 goes
       to initiator 1.
     - serious
     - An update while frames are pending keeps the tag's lane and takes the
       new initiator and connection.
     - ``make model`` and the reference model's tag-reuse case, no bench run
       yet
