Sukkur-SSA specification
========================

Sukkur-SSA is an eight-lane SAS-4 wide-port speed adapter in ASAP7. It keeps
eight host lanes linked at line rate, one 64-bit word per 300 MHz lane clock,
and moves their frames through a shared 32 KB staging memory to a 128-bit
emulator (DUT) port at 200 MHz. The core runs at 1.2 GHz (``core_clk``,
833 ps). The chip carries two adapters, one per host wide port, and each lets
a real SAS host run at full rate against a drive model that runs in the
emulator at a fraction of that speed.

This document is the plan that the RTL, the constraints and the layout
follow. You find the ports, word and packet formats, registers and the outcome
of colliding requests in the interface specification, and the signals between
units in Unit interfaces. Neither is repeated here.

Levels
------

The design is hardened at two levels.

================  ==============  ===================================  ==========================
Level             Module          Placement                            Instances
================  ==============  ===================================  ==========================
Lane partition    ``ssa_lane``    hardened once, placed 8 times        ``u_lane0`` to ``u_lane7``
Top               ``ssa_top``     holds the lanes and 19 SRAM macros   one
================  ==============  ===================================  ==========================

The only size parameter is ``WORD_FIFO_DEPTH`` in the package ``ssa_pkg``. It
sets the depth of both word FIFOs in each lane, is set to 26 and accepts any
integer from 6 to 26. The top instantiates the lane with no parameter
override, and you change the depth in the package only. The depth sets how long
a lane rides out bank contention, and the rates below hold at any depth.

The sizes below were counted at depth 24 in the first synthesis and placement
of both levels (runs lane-1 and top-1) and in the routed lane (run lane-3), and
at depth 26 in the routed levels of release 1.0, run release-2 (``make
instance-count``), which equal those of runs release-1 and whole-2.
Logic counts every placed cell but fill, decap and tap cells.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Item
     - Size
     - Run
   * - Lane, depth 24
     - 13,330 cells after synthesis (6,350 flops), 15,549 placed instances
     - lane-1
   * - Lane, depth 24, routed
     - 17,281 instances, 3,575 um\ :sup:`2` of cells
     - lane-3
   * - Lane, depth 6
     - 9,319 cells after synthesis
     - first synthesis, not placed
   * - Top, own logic, depth 24
     - 90,373 cells after synthesis (22,761 flops), 120,477 placed instances
     - top-1
   * - Lane, depth 26, routed
     - 18,722 logic instances, 34,916 placed with fill, decap and taps
     - release-2
   * - Top, own logic, depth 26, routed
     - 141,931 logic instances and 19 SRAMs, 353,062 placed with fill, decap
       and taps
     - release-2
   * - Adapter, depth 26, routed
     - 291,707 logic instances and 19 SRAMs (eight lanes and the top),
       632,390 placed with fill, decap and taps
     - release-2

The plan estimated about 300,000 placed instances, and about 263,000 at depth
26 from the placed counts. The routed adapter has 291,707 logic instances,
2.8% under the estimate of 300,000. The difference from the placed estimate
is what the clock trees, hold repair, timing repair and the scan chains' lockup
latches and buffers add between placement and routing: the top's own logic
grew from 120,477 placed instances at depth 24 to 141,931 routed at depth 26,
and each lane from 15,549 to 18,722. Most of the top's own logic is the
crossbar (about 21,000 cells) and the eight lane agents (about 5,400 cells
each). Depth 26 is the top of the accepted range. No logic is added or removed
to meet the estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 34 32

   * - Clock (SDC name and port)
     - Period
     - Source and entry
     - Domain
   * - ``core_clk``
     - 833 ps
     - chip clock generator, top's southwest corner
     - all core logic at both levels
   * - ``rx_clk`` (lane), ``rx_clk_0`` to ``rx_clk_7`` (top)
     - 3333 ps
     - recovered by each PHY, north edge above its lane
     - PHY input registers and the elastic buffer's write side
   * - ``tx_clk``
     - 3333 ps
     - PHY transmit PLL, north edge centre, shared
     - link layer and framer, after the elastic buffer
   * - ``dut_clk``
     - 5000 ps
     - emulator cable, east edge
     - DUT side of the two DUT FIFOs
   * - ``scan_clk``
     - 10000 ps
     - south edge
     - every scanned register in shift mode

The functional clocks are asynchronous to each other. Each crossing goes
through a two-stage synchronizer wrapper or a dual-clock FIFO with Gray-coded
pointers. A pointer or count therefore reaches the other side after two cycles
of the receiving clock, plus up to one cycle of phase. From ``tx_clk`` to
``core_clk`` that is at most 3 core cycles. From ``core_clk`` to ``tx_clk`` it
is at most 3 lane cycles, which is 12 core cycles because a lane cycle is
four core cycles.

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. Setup
uncertainty is 25 ps on ``core_clk`` and 3% of the period on the other clocks,
and hold uncertainty is 8 ps. SLVT cells may make up at most 25% of the cells
of each level, and LVT use is open.

The design has two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, and a clock mux wrapper at the root of each domain
selects ``scan_clk``. All registers except the reset synchronizers are scanned.
Clock gates are ICG wrappers whose test enable is ``scan_en``.

The clock mux wrapper instantiates an inverter and an AO22 (``clk`` AND NOT
``test_mode``, OR ``scan_clk`` AND ``test_mode``), and synthesis keeps both
cells. With ``test_mode`` at 1 the ``clk`` term's select input is a constant
0, so timing disables the arc from ``clk`` in shift, at either level, flat,
and in your own timing of the block. A behavioural select had been mapped to
an OA222 in consensus form, in which no input is constant in shift. Timing
then kept the arc from ``clk``, and ``scan_clk`` that reached a partition's
``core_clk`` pin through the top's core tree clocked the lane's registers a
second time, late. Flat shift timing failed hold by 58.9 ps at SS and 56.9 ps
at FF from that alone.

The lane has 4 scan chains. The top has 8 for its own logic and brings out the lanes'
32 on 40-bit scan ports, with lane k on bits 4k to 4k+3. A chain
stays within one clock tree where it can, gets a lockup latch where it crosses
trees, and does not end on the first stage of a synchronizer.

Resets
------

Each domain has an active-low reset, asynchronous at its pin:
``core_rst_n``, ``tx_rst_n``, ``rx_rst_n`` (``rx_rst_n_<k>`` at the top) and
``dut_rst_n``. A reset synchronizer wrapper in each domain asserts at once and
releases after two clock edges. Its DFFASRHQNx1 cells are the only registers
without scan. All other registers have a synchronous reset, because ASAP7 has
no scan flop with an asynchronous reset.

A reset of one domain alone is contained by three rules at each crossing.

1. The reset of a port's domain closes it (valid and ready at 0) as soon as the reset
   asserts, even with the clock stopped.
2. A reset of another domain behind the port is brought into the port's
   domain through two synchronizing stages, both when it asserts and when it
   releases, so valid and ready change only at edges of a running domain's
   clock (interface specification, Reset of one domain alone). The resetting
   domain's side of each crossing is reset at once, and the lane holds the
   resetting domain's logic in reset until the running side has closed its
   ports, or for 16 of its clock cycles if no answer comes.
3. Each dual-clock FIFO resets both of its sides through a four-phase
   handshake (``ssa_reset_handshake``). A pulse of any width, one cycle
   included, therefore reaches both sides. Neither side accepts until both are released, and both then flag
   that the far side was reset.

The outcome of each reset alone, as you see it at the ports, is given in the
interface specification, section Reset of one domain alone. The tag table's
valid bits and pending counts sit in flops beside its SRAM. A core reset
clears them in one cycle, and no lookup after power-on reads an unknown valid
bit.

Lane partition
--------------

The receive path runs from the PHY input registers (``rx_clk``) through the
elastic buffer into ``tx_clk``. The elastic buffer holds 16 words of 72 bits
with Gray pointers and deletes or inserts whole ``IDLE`` or ``ALIGN`` words at
its fill thresholds to absorb the clock tolerance. Primitive decode, frame
delineation and a two-stage CRC-32 check follow, and good and bad frames then
enter the receive word FIFO into ``core_clk``. A two-entry output buffer
behind the FIFO drives ``rxq``.

The link layer runs on ``tx_clk``. It keeps the connection state (open,
accept, reject, collision, ``DONE`` and ``CLOSE``), the RRDY credit both ways
for the lane's one connection, and ``ACK`` and ``NAK``. The transmit path runs
from the transmit word FIFO into the framer, which adds ``SOF``, ``EOF``, the
CRC-32 and the primitives (``RRDY``, ``ACK``, ``ALIGN``, ``IDLE``), and on to
the PHY output registers.

Both word FIFOs are ``WORD_FIFO_DEPTH`` deep, with flop storage and clock
gating per entry. Their pointers use a cyclic Gray code over 2 x
``WORD_FIFO_DEPTH`` states, which exists for any depth, odd ones included. A
plain Gray count wrapped in binary would fail at depth 24, where 23 to 0 is
11100 to 00000.

Three counts cross from ``core_clk`` to ``tx_clk`` beside the FIFOs, as
cyclic Gray codes: receive credit granted, transmit frames complete in staging,
and transmit frames pending for the connected initiator. ``close_ack`` crosses
with them. None of them waits behind frame words. The link layer holds ``DONE`` and ``CLOSE`` while
frames for the connected initiator are pending, and the credit timeout ends
that hold. Both also wait for the answer of every frame received.

Top units
---------

======================  ==============================================================================
Unit                    Contents
======================  ==============================================================================
Lane agent (8)          One under each partition. Pops the receive FIFO into a 4-word skid buffer,
                        handles event words, writes receive frames into staging, pushes receive
                        descriptors and grants receive credit. Reads the lane's transmit descriptors
                        and frames through an 8-word read-ahead buffer into the transmit FIFO.
Staging                 16 banks of ``fakeram_256x64`` in 128 blocks of 32 words, with a free list
                        for each half.
Crossbar and arbiters   Nine clients (eight lane agents and the DUT port), each with a write port
                        and a read port, to the 16 banks.
Descriptor queues       One ``fakeram7_128x64`` for each direction, eight circular queues of 16
                        entries, one per lane.
Tag table               One ``fakeram_256x64`` indexed by tag, valid bits and pending counts in
                        flops, and the lane picker.
DUT port                The two DUT FIFOs (128 bits, 8 deep, ``dut_clk`` to ``core_clk`` and back),
                        the ingress parser, the egress scheduler, and the registers.
======================  ==============================================================================

Staging and block allocation
----------------------------

Staging holds 16 banks of 256 words of 64 bits, 4,096 words or 32 KB. A word
address A[11:0] selects the bank with A[3:0] and the row with A[11:4], so the
words of a frame fall in consecutive banks. The memory is cut into 128 blocks
of 32 words. Blocks 0 to 63 hold receive frames and blocks 64 to 127 hold
transmit frames, and each half has a separate free list.

A maximum frame has 3 header words and 128 payload words, 131 words in all, so
it takes 5 blocks (160 words, of which 29 stay unused). ``RX_CAP`` and
``TX_CAP`` limit the blocks that one lane may hold in each half. At their reset
value of 20, a lane holds at most four maximum frames each way. A lane whose
host stalls then keeps 20 of the 64 blocks, and the other lanes share the
remaining 44. The caps of all eight lanes add up to 160 blocks, more than a
half holds, because they bound one lane's share and do not divide the pool.

Transmit blocks are reserved by the DUT ingress for each frame, within the
lane's cap, and are freed only when the lane reports ``ACKED``. The frame's
descriptor and its tag's pending count are kept as long, because the frame
may have to be sent again after ``NAKED``, ``REFUSED`` or ``REJECTED``. Status replies carry
each lane's transmit occupancy, which lets the emulator see a full lane.

Receive credit
--------------

A lane agent grants one receive credit, which the lane sends as one ``RRDY``,
each time the receive pool reserves 5 blocks for it within its cap. A frame
takes blocks as its words arrive and gives the unused reserved ones back at its
end. Its blocks are freed as the egress reads them. At the default cap a lane
therefore has at most four credits outstanding. A frame of which no word
reaches the agent leaves its credit's blocks reserved, and the lane sends that
credit's ``RRDY`` again. A connected lane holds at most two unused credits.
Hosts that keep connections open without sending can together hold the
receive pool, and the other lanes then wait for those credits or for the
credit timeout, which you set with ``CREDIT_TIMEOUT``.

The rate that a lane reaches follows from this loop. A maximum frame takes 134
link words (``SOF``, 131 data words, the CRC word and ``EOF``), which is 447 ns
at 300 MHz, or 448 ns with one ``ALIGN`` in 256 words. The egress then moves it
in 66 beats, 330 ns at 200 MHz. From one ``RRDY`` to the next for the same
blocks takes about 0.8 us, plus the host's turnaround.

=====================================  ==============================  ==============================
Credit per lane                        One lane                        Two lanes
=====================================  ==============================  ==============================
One frame (fixed 256-word region)      10.9 Gb/s                       21.8 Gb/s
Four frames (``RX_CAP`` = 20)          about 18.8 Gb/s, line rate      25.6 Gb/s, the DUT port's rate
=====================================  ==============================  ==============================

Rates are counted as the workload figures count them, in 128-bit beats at the
egress. One frame of credit makes every frame wait for the previous one to
leave, which gives 66 x 128 bits every 777 ns. With four credits one lane
sends at line rate, 8,448 bits every 448 ns, because four frames cover 1.8 us,
more than twice the loop. Two credits (``RX_CAP`` = 10) would just cover it.
Two lanes at line rate offer 37.7 Gb/s, more than the DUT port's 25.6 Gb/s, so
credit holds them to the egress rate. With all eight lanes active, credit holds
frame traffic to the DUT port's rate in the same way.

A close voids the credit of the connection. The top returns the lane's
unused credit and toggles ``close_ack`` no sooner than 12 core cycles after
its last change of ``rx_credit_count``. Twelve core cycles are the three lane
cycles that a count needs to settle through the lane's synchronizer, so the
base that the lane takes at the toggle is the final count. A ``LINK_RESET``
restarts all three counts in the same way.

Crossbar pipeline
-----------------

Each client port holds one request until its bank grants it. Each bank
registers its arbitration result, then takes the granted request from the port
into registers beside the SRAM, and the SRAM captures from those registers a
cycle later. The request buses, which cross the bank cluster, and the early
SRAM clock (see Clock schedule) therefore never share one cycle.

=====  ===========================  ===================================================================
Stage  Where                        Action
=====  ===========================  ===================================================================
R0     client port                  The request is registered.
R1     request bus and bank         Arbitration. The grant and a one-hot select are registered at the
                                    bank.
R2     request bus and bank         The grant returns to the port. The select takes the port's held
                                    row and data into the registers beside the SRAM.
R3     bank                         The SRAM captures.
R4     bank                         For a read, the SRAM output (218 ps, 240 ps with the 10% derate of
                                    its typical-only view) is registered at the bank.
R5     read bus                     Read select, registered.
R6     client port                  Read data is registered.
=====  ===========================  ===================================================================

Read data is therefore in the client's register six cycles after the request
is taken at the end of R0, and returns in request order.

Because the grant returns in R2, a port takes at most one request every two
cycles, 0.5 a cycle. A lane needs one word per lane cycle each way, which is
0.25 a core cycle. The DUT port needs 128 bits per 5 ns each way, two words in
six core cycles or 0.33 a cycle. A port therefore has twice a lane's rate and
1.5 times the DUT port's. At full rate, all clients together need 4.67
accesses a cycle from 16 banks that each take one, which keeps the banks 29%
busy.

Each bank serves three classes in order of priority:

1. Lane writes, round robin among the eight lanes. They cannot be held back,
   because the host sends at line rate once it has credit.
2. The DUT port's write, so that it reaches the SRAM before any read taken
   after it.
3. Reads from all nine clients, round robin.

A lane write waits at most for the seven other lane writes and is granted
within 8 cycles. Because the grant is registered at the bank, R1 is a one-way
trip, and the bank cluster in the middle of the die keeps that trip to half the
die's width.

Tag lookup and header fast path
-------------------------------

The DUT ingress looks up the tag of each frame in the tag table. The SRAM read,
the compare of the entry's lane and connection number against that lane's
current state, and the pick of a lane complete in one cycle into the decision
register. The picker prepares its lane a cycle ahead and does not wait on the
SRAM. Of the 808 ps left after the 25 ps setup uncertainty, the SRAM takes
240 ps derated, which leaves about 570 ps for the compare, the select and the
register's setup. An early clock at the SRAM and a late one at the decision
register can add up to 150 ps each (see Clock schedule).

A tag with frames pending stays on its lane. Its next frames queue there, and
the lane reopens to the tag's initiator if its connection has gone. Only a tag
with no frames pending moves to a newly picked lane, so one command's frames
leave in order on one lane.

The SRAM has one port, and a lookup that moves a tag writes the new lane back.
The ingress leaves at least one cycle free after each lookup, so that a
write-back waits at most one cycle for the port (see Model checking). A frame
takes at least two DUT beats, 12 core cycles, so the spacing costs no rate. A
lookup of a tag whose write-back is still waiting reads the waiting entry in
place of the SRAM word, and every lookup sees the pending count that the
previous one left.

The DUT ingress writes each frame, header included, into transmit blocks and
publishes its committed write pointer, which no reader passes. When the chosen
lane's transmit queue is empty, the ingress also sends the request word and the
three header words to that lane's agent on the header bus. The request word
carries the frame's initiator, and when the lane is idle the link layer opens a
connection to it and holds the frame until ``OPEN_ACCEPT``. The framer starts
``SOF`` only once the whole frame is in staging, as ``tx_complete_count``
reports. A frame therefore cannot go out with words that the ingress has not
yet written.

The header latency is measured as the interface specification, section Header
latency, defines it, from edge 0 to edge 8. The pipeline places the words as
follows.

=========  ===========================================================
Edge       Step
=========  ===========================================================
0          The ingress registers the beat that completes the header.
1          The tag table's address is registered.
2          The decision register is loaded.
3 to 6     The request word and H0 to H2 are on the header bus.
4 to 7     They are registered in the lane agent.
5 to 8     They are written into the transmit FIFO.
=========  ===========================================================

H2 is written at edge 8, which meets the limit of 8 with no cycle to spare, so
no stage can be added to this path. An SVA assertion in the RTL checks the
latency in every bench run.

Word FIFO budgets
-----------------

A lane moves one word every lane cycle, which is every 4 core cycles, and a
FIFO of depth D covers 4D core cycles. At depth 6 that is 24 core cycles. Each
budget below is a loop from one use of a FIFO slot to the next, and must fit
in that time. The crossing latencies are those given under Clocks and modes.

Receive FIFO. A slot is freed when its word moves into the FIFO's head
register, not when the agent pops it. Behind the head register the lane
places a two-entry output buffer, so that ``rxq_ready`` drives only a pointer
and two flags, and the agent pops into its 4-word skid buffer. The head
register and the output buffer take the next word whenever they have room.
``rxq_valid`` therefore follows the head load by one core cycle, and the
output buffer stays out of the slot loop.

==================================================  ===========
Step                                                Core cycles
==================================================  ===========
Write pointer to the core, and the head load        3
Read pointer to the lane, and the next write        12
Loop                                                15
Depth 6                                             24
Margin                                              9
==================================================  ===========

The bank wait does not enter this loop. A lane write waits at most 8 cycles,
in which two more words arrive. The skid buffer holds the waiting word, those
two and one spare, and the output buffer and head register hold three more
before the FIFO's read side stalls. The port then catches up at one request
every two cycles, twice the lane's need. The budget takes one full wait at a
time. A second full wait before the port has caught up would need the seven
other lanes to meet this lane again at the next bank, and the depth runs check
that the skid buffer never fills. The 9 cycles of margin also cover a first
synchronizer stage that resolves late and costs one more lane cycle (4 core
cycles). Without the skid buffer the pop waited for the bank, and the loop took
28 to 34 cycles (Design review, R6).

Transmit FIFO. When the framer pops a word, the slot is refilled only after
the read pointer reaches the core, the agent fetches a word and writes it, and
the write pointer reaches the framer. Without a buffer in the agent the loop
runs through the crossbar and does not fit.

=======================================================  ===================  =====================
Step                                                     Read from staging    From the read-ahead
                                                         (core cycles)        buffer (core cycles)
=======================================================  ===================  =====================
Read pointer to the core                                 3                    3
R0                                                       1
R1 to R6                                                 6
FIFO write                                               1                    1
Write pointer to the framer, until it can use the word   12                   12
Loop                                                     23                   16
Bank waits behind lane writes                            up to 8
Worst loop                                               31                   16
Depth 6                                                  24                   24
Margin                                                   minus 7              8
=======================================================  ===================  =====================

The agent therefore reads ahead into an 8-word buffer and fills the FIFO from
it. The buffer is refilled in a second loop, against the 32 core cycles in
which the framer takes 8 words. An entry freed at a FIFO write is refilled
after R0 to R6 (7 cycles) and up to 8 cycles behind lane writes, 15 cycles,
which leaves 17. If the read also waits at one bank behind the DUT write and
the eight other reads of its class, the refill takes 24 cycles and 8 are left.

At depth 24 the same loops have 96 core cycles, and at depth 26 they have
104, which is how the deeper FIFO rides out longer contention. The depth runs
cover depths 6, 7, 24 and 26.

Floorplan
---------

Lane partition. The outline is tall at 1:2 with 68% utilization, counted with
every flop at the area of its scan twin. PHY pins are on the north edge and
core pins on the south edge. The placer spreads the storage of both word FIFOs
freely. An earlier floorplan held it in a band at mid-height beside the
``tx_clk`` logic to keep the ``tx_clk`` tree short, but the band crowded its
edges to 245% of the routing capacity and global routing failed (run lane-2,
record Lane routing). Without the band, detailed routing ends with no
violation, and the lane's share of the ``tx_clk`` insertion grows (see Clock
trees). The lane routes on M1 to M6.

Top. The eight partitions sit in a row along the north edge, with channels of
2.16 um between them, as narrow as the tap and halo rules allow (the limit
is 10 um). Above them a strip of rows holds the PHY port buffers and the
``tx_clk`` spine. Nothing crosses the partitions horizontally, because only M7
is free above them. Each lane agent sits directly under its partition, next to
the partition's south pins. The 16 staging banks form a cluster in the middle
of the band below. They sit in two rows of eight, in facing pairs (MY and R0)
whose pins face a shared logic column that holds the bank ports, with the
crossbar logic between the rows. The tag table, both descriptor SRAMs and the
DUT logic sit at the east end, next to the DUT port. Macros are placed in R0 or
MY only. The top routes on M1 to M7 at 62% utilization, partitions and macros
included.

The main sizes follow from these rules. The outlines were measured at depth
24 in runs lane-1 and top-1.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Size
     - Derivation
   * - Lane core, 48.4 x 96.4 um
     - the lane's cells with scan flops at 68%, at 1:2, with a margin of 1.08 um on each side
   * - Top die, 421.6 um wide
     - 8 lanes of 50.5 um with their margins, 7 channels of 2.16 um and the top's margins
   * - Top die, 263.0 um high
     - the lanes, 12,660 um\ :sup:`2` of macros and the top's own cells at 62%, over the width
   * - Band under the partitions, about 154 um
     - 263.0 um less about 98.6 um of lanes, a north strip of 8.1 um and the margins
   * - Bank cluster, 180.2 x 98.0 um
     - four facing pairs of 16.72 x 42 um macros, each pair around a 10 um logic column, with
       1.08 um halos, and two rows around a 14.04 um crossbar row

Run top-1 placed the top at 63.9% utilization. With the cluster in the middle,
no agent's bus runs more than half the die's width, about 211 um. Global
routing of top-1 ended with no overflow, but the crossbar channel between the
bank rows needs 124% of what detailed routing can fill (record First synthesis
and placement at both levels). If detailed routing of the top fails there, the
cluster is reshaped, not the utilization.

The pins fit their edges easily. The lane's south edge has 204 pins on 48.4 um,
about one every 0.24 um against an M4 pitch of 0.048 um, and the north edge has
148. The top's north edge has 1,170 pins on 421.6 um and its east edge 262 on
263.0 um.

Port budgets
------------

The top's port budgets apply in ``func`` and count from the clock at its
pin, because each of these clocks arrives beside its data.

==============================================  ================  ==========================================
Ports                                           Clock             Budget
==============================================  ================  ==========================================
``phy<k>_rx_data[63:0]``, ``phy<k>_rx_ctrl``    ``rx_clk_<k>``    input 0.2 ns min, 1.5 ns max
``phy<k>_tx_data[63:0]``, ``phy<k>_tx_ctrl``    ``tx_clk``        output 1.6 ns
``dut_in_*``, ``dut_out_*``                     ``dut_clk``       input 0.3 ns min, 2.5 ns max, output 2.5 ns
==============================================  ================  ==========================================

The lane's budgets, at its PHY pins and at its south edge, are kept in the
lane's SDC. Each takes the top's budget, adds the top's wire and buffer delay
on the data, and subtracts the top's share of the clock insertion. Scan ports
have their real budget in ``shift`` and a nominal one in ``func``, so that no
endpoint is left unconstrained. The reset gating of port handshakes and the
reset handshakes are bounded with ``set_max_delay``, each with its reason in
the SDC.

Clock trees
-----------

``core_clk`` enters at the southwest corner, far from the lanes on the north
edge and the DUT port on the east edge. A designed trunk on M6 and M7 carries
it to the centre of the band, and a balanced H-tree takes it from there to the
partitions' ``core_clk`` pins and to the bank cluster. The tree builder makes
the leaf clusters. Clock buffers are LVT at both levels.

``tx_clk`` runs as an H-tree along the north strip to each partition.
``rx_clk_<k>`` runs a short way from its port straight down into lane k.

Insertion is measured at SS, without derates, from the top's clock port to
each register of that clock, the partitions' trees included, before scheduled
offsets. Each budget is split between the top, from its port to the
partitions' clock pins, and the lane, from its pin to its registers. The split
below is derived from the routed trees of run whole-2 (the lane at 138 ps mean
``core_clk`` insertion, the top from its ports measured flat). Each share
keeps a margin over its measured figure, and you match the second adapter's
tree to the whole figure. The lane alone is held to its share by its own
clock check, and the top to the whole budget.

==================  =========  ==========================  ==========================  ==============
Clock               Budget     Top share, measured         Lane share, measured        Whole, margin
==================  =========  ==========================  ==========================  ==============
``core_clk``        650 ps     470 ps, 364.7 ps to pins    180 ps, 141.7 ps            573.7 ps, 76.3
``tx_clk``          380 ps     150 ps, 97.9 ps to pins     230 ps, 189.8 ps            293.4 ps, 86.6
``rx_clk_<k>``      380 ps     150 ps, 25.6 ps to pins     230 ps, 129.0 ps            158.1 ps, 222
==================  =========  ==========================  ==========================  ==============

Skew is held to 120 ps on ``core_clk`` and to 60 ps on each lane clock, taken
across all eight lanes. The latest ``core_clk`` register is a top register of
the DUT port. The partitions' registers end with the top's, because the flow
delays the partitions' branch until the lane's 138 ps of insertion lands them
on the taps' arrival.

Clock schedule
--------------

``core_clk`` skew stays within 120 ps apart from listed offsets of at most
150 ps each. Two SRAM groups are offset early, and the clock schedule record
lists them with their pins, the paths they serve, and their routed slack at SS
and FF. The flow builds each group as a subtree of its own, fed from the point
of the core_clk tree whose arrival lands it on its offset, and the own clock
check holds the routed top to the record.

==================  ========  =====================================================================
Group               Offset    Reason
==================  ========  =====================================================================
Staging banks       -90 ps    eases the banks' 50 ps input hold at FF; the banks' inputs keep over
                              100 ps of setup at SS, and their read data gains the same
Tag table           -45 ps    balances the tag SRAM's input setup against its read into the
                              one-cycle decision registers
==================  ========  =====================================================================

The descriptor SRAMs arrive with the registers, because their write data has
the least setup slack of any SRAM input at SS. Two late
groups were planned: one on the tag-table decision registers, to give the
lookup time beyond the period, and one on the far lanes' capture of staging
reads through the crossbar. Neither is built. With the tag table 45 ps early,
the decision path has more setup slack than the block's worst path, so a late
capture would not raise the worst setup slack of the block. The staging reads
leave the banks into registers beside them, and the crossbar's path on to the
far lanes is a register-to-register path with setup slack well above the worst
path. The clock schedule record gives the routed slack of both.

Each early offset moves hold from the SRAM's inputs to its read data, and the
read data leaves the SRAM with its clock-to-output delay of the fast corner,
which covers the offset. Hold buffers may take at most 7% of the cell area at
each level. The top's 19 SRAMs have 1,404 inputs that need 50 ps of hold, and
the early banks are the main means of keeping their hold buffers few.

1,300 MHz grade
---------------

The 1,300 MHz grade is release 1.1's function laid out again with
``core_clk`` at 769.2 ps, in the 1,200 MHz grade's outline, pins and partition
row, so that it drops into the same chip floorplan. Every other target stays
as it is above. ``constraints/ssa_grade.tcl`` gives each grade's period, and
from it the one-cycle bound of the crossings and asynchronous inputs and the
partitions' core port budget. The period is 64.1 ps shorter, so every
``core_clk`` path loses that much setup slack. The lane clocks and
``dut_clk`` keep their periods, and so do the PHY and DUT port budgets.

Budget
~~~~~~

The table takes the worst setup slack at SS of each class of paths in
release 1.1's routed levels (run eco1-release-1, ``make path-classes-top``
and ``make path-classes-lane`` with that run's sign-off parasitics, and the
flat rows from its own flat timing check), and subtracts 64.1 ps. A class
that then falls below 5% of the period (38.5 ps) gets a fix at its cause.

==================================================  ===========  ==========  ============================================
Class                                               Release 1.1  At 769.2    Fix
==================================================  ===========  ==========  ============================================
Flat, configuration into the partitions             +47.8 ps     -16.3 ps    repair at the top against the flat bound
Flat, top register to register (block pool)         +52.3 ps     -11.8 ps    repair at placement, sizing and Vt
Top, partition outputs into the lane agents         +59.3 ps     -4.8 ps     partitions' registers early, repair
Top, tag-table decision                             +74.2 ps     +10.1 ps    tag table's offset from -45 to -80 ps
Top, staging read through the crossbar              +98.3 ps     +34.2 ps    sizing and Vt
Top, partition inputs from the lane agents          +105.0 ps    +40.9 ps    gives the partition outputs up to 20 ps
Top, descriptor SRAM inputs                         +124.8 ps    +60.7 ps    none
Top, staging bank inputs                            +142.2 ps    +78.1 ps    none
Top, tag-table inputs                               +159.4 ps    +95.3 ps    gives the decision 35 ps
Top, staging read into the bank's register          +173.4 ps    +109.3 ps   none
Lane, core inputs (budget 400 to 369 ps)            +108.6 ps    +75.5 ps    none
Lane, core outputs (budget 400 to 369 ps)           +112.7 ps    +79.6 ps    none
Lane, ``core_clk`` register to register             +110.7 ps    +46.6 ps    none
==================================================  ===========  ==========  ============================================

The configuration registers (``credit_timeout``, ``lane_enable``) sit by the
DUT port on the east edge, and their path to lane 0's ``tx_clk``
synchronizer on the west edge crosses the die in 15 small buffers and about
650 ps. Its bound is one core cycle, ``core_bound``. The top's layout times
it through the lane's timing view, which hides the lane's ``tx_clk``
insertion behind the partition pin, so the flow timed lane 0's path at
+233.5 ps against +47.8 ps flat and left it alone. At the grade the top's
layout times the crossing into the partitions 190 ps tighter than the SDC,
which makes repair size and rebuffer the long wire.

The partition outputs are the lanes' ``txq_ready`` and ``rxq_data`` into the
agents' skid and transmit registers, where ``txq_ready`` feeds the enable of
the 72-bit transmit word register over a buffer tree. The agents' side of
that path takes 402 ps from the lane's pin, more than its 400 ps share at
1,200 MHz, while the lane's side keeps +79.6 ps against its budget. Moving the
partitions' ``core_clk`` registers 20 ps ahead of the band's registers moves
20 ps from the partition inputs, which have it, to the outputs. This lead
stays inside the 120 ps skew limit and is no scheduled offset. Repair at
placement then sees the rest.

The tag table's read into the one-cycle decision registers gains what its
clock leads by. An offset of -80 ps gives the decision +45 ps at 769.2 ps,
leaves its inputs +60 ps of setup, and costs their 21 ps of hold at FF
about 35 ps, which hold repair makes up with a few delay cells an input.
The staging banks keep -90 ps.

The crossbar's read path and the block pool's register paths have no clock
to trade. They are closed by placement and repair, with SLVT cells within
the 25% limit.

Partition budgets
~~~~~~~~~~~~~~~~~

The partitions' core port budget is 48% of the period (``core_budget``),
369 ps for the agent's side of each port and about as much for the lane's,
as 400 ps was at 1,200 MHz. The lane's hold budget at its core outputs stays
-30 ps. The PHY port budgets of the lane follow the lane clocks and do not
change.

Power grid
----------

The lane has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. The
top has the same, M7 straps over everything joined to the partitions' M6 pins,
its supply pins on M7, and M5 straps over each SRAM's M4 power pins.

Static IR drop may reach 2.5% on each rail, from the top's pins to any cell. A
lane's cells draw their current through the top's grid to the lane's pins and
then through the lane's grid, so the two drops add, and the limit is shared
between the levels.

=========  ==========  ======================================================================
Level      IR share    Why
=========  ==========  ======================================================================
Lane       1.0%        short M5 and M6 straps over one partition's logic
Top        1.5%        carries the current of all eight lanes, the top's logic and 72 mW of
                       macros from its M7 pins
=========  ==========  ======================================================================

For the drop, each ``fakeram_256x64`` counts 4 mW and each ``fakeram7_128x64``
2 mW. The tag table uses the staging macro and is counted at 4 mW, which is
conservative. That gives 17 x 4 + 2 x 2 = 72 mW of macros.

Throughput
----------

Each lane takes and sends one 64-bit word per lane cycle, 19.2 Gb/s, on all
lanes at once. The DUT port moves 128 bits per ``dut_clk`` cycle, 25.6 Gb/s
each way, and RRDY credit holds frame traffic to that rate. The workload run
measures it and prints two figures, each 128 bits times the beats moved over
the measuring window in ns.

===========================  ================  =======================================
Figure                       Limit             Counts
===========================  ================  =======================================
``dut_egress_gbps``          at least 24.3     beats on ``dut_out``
``dut_ingress_gbps``         at least 24.3     beats on ``dut_in``
===========================  ================  =======================================

The limit is 95% of 25.6 Gb/s. A run at depth 6 must show the same rates.

Verification
------------

The top bench and the lane bench are written from this document and the
interface specification, and check themselves against a reference model. The
top bench selects its test with ``+test=NAME``, or takes a comma-separated list
of tests and runs each in turn from a fresh power-on reset, with one verdict
for the whole run. The sign-off set runs each reset test first in a list, with
bad_frame_credit after reset_core, lane_open_done after reset_tx,
short_frame_runs and disabled_lane_queue after reset_rx, and legal_assertions
and core_reset_port after reset_dut, and runs every other test alone.

===================  ====================================================================
Top bench test       What it does
===================  ====================================================================
workload             all eight lanes at line rate and the DUT port at full rate, prints
                     the throughput figures and gives the activity for power; host 7
                     also sends ``OPEN`` on its own connection after both ``DONE``
dut_gaps             gaps in ``dut_in_valid`` inside frames, every frame compared word
                     by word
one_lane             one active lane, prints its rate
two_lanes            two active lanes, prints their rate
credit_withheld      one host withholds credit while the others run at rate, and sends
                     write data meanwhile
close_collision      a close and an ``OPEN`` collision in mid-command, per-tag order
                     checked
nak_replay           ``NAK`` answers and the replay from staging
reset_core           ``core_rst_n`` alone in mid-traffic, an access in the first cycle
                     after it
reset_tx             ``tx_rst_n`` alone, likewise
reset_rx             ``rx_rst_n_<k>`` alone, likewise
reset_dut            ``dut_rst_n`` alone, likewise, also with ``dut_clk`` stopped
credit               all eight hosts send maximum frames into a full-rate and then a 20%
                     egress, every frame must come on credit and none may be NAKed
bad_frame_credit     with ``RX_CAP`` at 5, bad host frames that end before their third
                     data word, each followed by a new ``RRDY`` and a good frame
lane_open_done       the host sends ``DONE`` right after accepting the lane's ``OPEN`` and
                     its first ``RRDY`` later, and the frame must go out before the lane's
                     ``DONE``
short_frame_runs     runs of 4 to 14 DUT frames of 3 or 4 words on two connected lanes,
                     every frame whole with its CRC
disabled_lane_queue  a disabled lane holds a tag's frames, and the write that enables it
                     and a register read must be taken behind 8 more maximum frames
legal_assertions     17 and 40 frames for one tag on a lane without credit, and DUT
                     frames whose header meets the agent's ``LINK_RESET``
core_reset_port      ``core_rst_n`` while the DUT port is open both ways, which must
                     close at the second ``dut_clk`` edge and never between edges
===================  ====================================================================

The lane bench drives one lane from a host model on the PHY side and an agent
model on the core side, and selects its run the same way. Only its directed
link tests can be listed in one run, and the bench resets every domain and the
host model between them.

===================================================  ============================================================
Lane bench run                                       What it does
===================================================  ============================================================
frames                                               frames both ways for 11 us, with bad CRCs, coding errors,
                                                     ``NAK`` answers, void frames and receive FIFO stalls near
                                                     its depth
elastic_slow                                         line rate with ``rx_clk`` 200 ppm slower than ``tx_clk``,
                                                     prints the receive rate
elastic_fast                                         the same at 200 ppm faster
connection                                           open, reject, collision, refusal and discard, ``DONE`` held
                                                     while frames are pending, an ``OPEN`` during the close
                                                     acknowledgement, and more than 32 connections
credit_timeout                                       the timeout on an idle connection, a frame longer than the
                                                     timeout, a frame waiting for credit, an ``OPEN`` without
                                                     answer and a host that never sends ``CLOSE``
reset_core                                           ``core_rst_n`` alone in mid-traffic, also with the clock
                                                     stopped
reset_tx                                             ``tx_rst_n`` alone, likewise, also with ``core_clk``
                                                     stopped, and with ``rxq`` stalled so that the output buffer
                                                     is full at the close
reset_rx                                             ``rx_rst_n`` alone, likewise
scan_clock                                           frames both ways for 10 us in functional mode, with
                                                     ``scan_clk`` running at 10 ns from before the power-on reset
credit_overrun                                       two credits granted and ``rxq`` stalled past the receive
                                                     FIFO's depth in rounds, so that the full FIFO cuts frames on
                                                     credit and drops later ones whole (ECO 1 benches)
answer_before_done, open_after_close, open_at_align  the host's last frame answered before the lane's ``DONE``,
                                                     also on connections that the lane opens, an ``OPEN`` sent
                                                     right after the ``CLOSE`` exchange held until ``close_ack``
                                                     and then accepted, and a host ``OPEN`` accepted in the word
                                                     in which an ``ALIGN`` holds back the lane's own ``OPEN``
frame_after_core_reset, core_reset_opening           a core reset that ends at a host frame's last word, after
                                                     which the next connection's frames must be answered ``ACK``
                                                     and their credit granted again, and a core reset while the
                                                     lane's ``OPEN`` awaits its answer, after which a host that
                                                     accepts must be closed with ``DONE`` and ``CLOSE`` or served
rrdy_at_frame_start                                  the host's credit used up with three frames of 4 to 20 data
                                                     words waiting, then exactly two ``RRDY`` with 0 to 13 words
                                                     between them, so that one case decodes the second in the
                                                     cycle of the lane's frame start. Two frames must go, and the
                                                     third only after a further ``RRDY``. It runs after
                                                     core_reset_opening in the same run
===================================================  ============================================================

The header latency is an SVA assertion in the RTL and is active in all runs.
The reset runs use one-cycle pulses and check the outcome given in the
interface specification. ``make bench-depths`` runs both benches at depths 6,
7, 24 and 26, because the sign-off bench does not override parameters. The depth
6 run keeps all banks under full contention and checks that no word is lost
and that no transmit frame runs short.

Receive credit check
~~~~~~~~~~~~~~~~~~~~

Every run of both benches carries one receive credit monitor for each lane
(``ssa_tb_credit_monitor``), and the monitor watches that lane's ports only. It
counts each ``RRDY`` that the lane sends on ``phy_tx`` and charges one credit
at each ``SOF`` that the host sends on ``phy_rx``. A frame that starts while a
credit is unused is on credit, and every data word of it must then leave in
order and end with its last word. The monitor delineates and judges frames by
the rules of the interface specification, section Frames on the link. A
connection starts with no credit at ``OPEN_ACCEPT`` in either direction, and
what is left is void once ``CLOSE`` has passed both ways.

In the lane bench the monitor follows the words on ``rxq``. The top bench
cannot see a lane's ``rxq``, because a bench must not reach inside the design,
so there each monitor follows its lane's frames to ``dut_out``. A frame packet
on the egress carries its lane number in H0, and frames of one lane leave in
the order in which they arrived (interface specification, section DUT port).
The monitor compares H0 without the initiator and lane fields that the egress
writes. The top check therefore covers the lane, its agent, staging and the
egress together, and a word dropped at a full receive FIFO shows there as a
frame on credit that is missing or cut on ``dut_out``.

The monitor allows exactly the losses below, each as the interface
specification describes it. Any other loss, reordering or cut of a frame on
credit fails the run. A frame on credit that ended on the link more than 5 us
before the run ends and has not left by then fails the run at its end.

=================  ========================================  ================================================
Case               Allowed                                   Reason
=================  ========================================  ================================================
No credit          missing, or cut at any word               the lane may drop a frame sent without credit
Ended early        a first part that ends with a last word   a coding error, another primitive, more than 131
                   marked bad, or nothing                    or fewer than 3 data words (Word FIFO words)
tx or core reset   every frame not yet delivered, missing    the receive FIFO is flushed, and at the top the
                   or cut, and the credit is void            ports do not show which frames the agent had taken
rx reset           frames that had not ended 200 ns before   only the receive path is lost (about 100 ns of
                   the reset, and the credit is void         words), and the FIFOs stay open
Lost window        a frame that starts during a tx or rx     words in that window are lost (Link protocol,
                   reset or in the lost window after it      Lost primitives)
DUT reset (top)    the lane's oldest frames up to 9 egress   the DUT FIFO's 8 beats and its head register are
                   beats, and the frame after them           cleared, and the frame entering it is dropped
Bad frame (top)    missing                                   the top drops a frame with a bad CRC, length or
                                                             type
=================  ========================================  ================================================

The check was seen to fail on bad input, on release 1.0's RTL. The lane runs
below used the bench binary of the earlier sign-off run credit-lane-2, for
example ``build/credit-lane-2/bench/obj/bench +verilator+seed+1
+test=credit_overrun +period_ns=0.8333``, and the top run that of
credit-top-3. In that bench's ``credit_overrun`` the lane's agent model granted
credit as usual but stopped popping ``rxq`` for 40 lane cycles more than the
FIFO's depth. The ``+credit_fault`` plusarg makes the monitor keep its credit
through resets and closes, so that frames which a reset voided are held to the
strict rule.

=============================================  =====================================================================
Fault run                                      First message from the monitor
=============================================  =====================================================================
lane, ``+test=credit_overrun``                 ``credit: lane 0 frame 8 (131 words, on credit) was cut after 1 words;
                                               646e7c8081358899 came in place of word 1``
lane, ``+test=reset_core +credit_fault``       ``credit: lane 0 frame 6 (131 words, on credit) never left the lane``
top, ``+test=reset_core +credit_fault``        ``credit: lane 5 frame 1 (131 words, on credit) never left the lane``
=============================================  =====================================================================

Release 1.0's lane wrote no last word for a frame that the full receive FIFO
cut, so in the first of these runs the agent model joined the first word of
frame 8 to the next frame and received one 132-word frame marked good.

ECO 1 benches
~~~~~~~~~~~~~

ECO 1 makes the full receive FIFO end a cut frame with a last word marked bad
(interface specification, section Word FIFO words). The checks below hold the
lane and the top to that rule while the receive FIFO is full.

- The lane run ``credit_overrun`` grants two credits and stops popping ``rxq``
  for longer than the receive FIFO lasts, from a set time after a ``SOF``:
  once in mid-frame, three times across the next ``SOF``, once from just
  before an ``EOF``, in a sweep that moves the stall's start by 3 ns until a
  frame starts on the full FIFO behind a whole one, and once past an ``EOF``
  while the host waits, so that the owed last word meets a waiting event. Each
  round requires that the cut frame ends with a last word marked bad, whatever
  its data, that it and every frame dropped whole are answered ``NAK``, and
  that the next frame arrives whole, marked good and answered ``ACK``. The
  host then holds new frames until every frame is answered and taken, and
  must hold both ``RRDY`` of the window again, so the lane must send the
  ``RRDY`` of each frame dropped whole again. The run needs at least four cut
  frames, three frames dropped behind an owed last word and one dropped on the
  full FIFO, all on one connection. Outside the sweep the lane sends short
  frames to the host throughout, so that events keep coming.
- The top run ``one_lane`` stops ``core_clk`` for 300 ns, 100 ns into a maximum
  frame from host 0, so that lane 0's receive FIFO fills and cuts that frame.
  The top must drop the cut frame, the lane must answer ``NAK``, and the host's
  resend and every later frame must reach ``dut_out`` whole and in order. A
  host that sends without credit against a held egress does not fill the FIFO
  at the top, because the agent discards a frame without credit at the core
  rate (a trial held the fill at 2 of 26 words for 3 us). The stopped clock
  stands for a top that stops reading the receive FIFO, which the interface
  specification does not describe otherwise.
- The credit monitor has one allowance, in force only for frames that start
  while the host model's ``fifo_overrun`` option is set, which only these two
  runs set. Such a frame on credit may be missing, or end with a last word
  marked bad, only if the lane answers it ``NAK``. A frame cut or dropped but
  answered ``ACK`` fails, and so does one that left whole and good but was
  answered ``NAK``. Every other run keeps the strict rule.

Each of the two runs failed on release 1.0's RTL with the benches of ECO 1's
patch:

=============================================  =====================================================================
Run on release 1.0's RTL                       First message
=============================================  =====================================================================
lane, ``+test=credit_overrun``                 ``credit: an event cut lane 0 frame 4 (131 words, on credit) after 29
                                               words``
top, ``+test=one_lane``                        the RTL's assertion ``agent rx: frame longer than 131 words``; with
                                               assertions left out of the build, ``credit: lane 0 frame 18 (131
                                               words, on credit) was cut short after 90 words``
=============================================  =====================================================================

Two weaknesses remain. A hand-made fault that takes ``last_owed`` out of the
lane's drop condition survives both benches, since it differs only when a new
frame's first word reaches the lane in the cycle in which room appears, which
neither bench can place. ``one_lane`` starts ``core_clk`` again before the cut
frame's ``EOF``, so no top run drops a frame whole at a full receive FIFO.

The top bench run ``credit`` is the directed credit run. Every host sends
maximum frames on one connection for 2 us against a full-rate egress and then
for 3 us against an egress that is ready 20% of the time, after which the
traffic drains. The sign-off bench does not override parameters, so the
sign-off run uses the package's depth of 26. ``make bench-depths`` runs it at
depths 6, 7, 24 and 26 with the other top runs, and again at depths 6 and 26
inside a probe bench (``ssa_top_credit_tb``) that reads the receive FIFO fill
from inside the design, which only a bench outside the sign-off set may do.
The probe also counts the cycles in which a lane agent's write waited at its
crossbar port.

=============================================  ================  ================  ================
Figure                                         credit-top-3      bench-depths, 6   bench-depths, 26
=============================================  ================  ================  ================
Receive FIFO depth (words)                     26                6                 26
Host frames, all on credit                     35                35                35
Host frames without credit                     0                 0                 0
Host frames NAKed                              0                 0                 0
Egress beats                                   2,347             2,347             2,347
Worst receive FIFO fill (words)                not at the ports  2                 2
tx_clk cycles with a receive FIFO full         not at the ports  0                 0
Core cycles a lane write waited at its port    not at the ports  0                 0
=============================================  ================  ================  ================

Credit held the eight hosts to 35 maximum frames in the 5.3 us of traffic,
where line rate would have carried about 95. The worst fill is 2 words at both
ends of the depth range, so the run loads the credit loop through staging
rather than the receive FIFO, and the depth does not change its outcome. The
bench-depths figures come from the depth script that ``make bench-depths``
runs, with two build threads, which passed every run at every depth. The credit run took 1.8 s of simulator
time in credit-top-3. All twelve top runs took between 30.6 s and 38.8 s
together in the runs credit-top-2 to credit-top-4, on a machine shared with
other jobs, against the 40 s budget. The eleven runs before the credit run
and the monitors took 33.3 s in one such run, so the load moves the total more
than the credit check does, and the margin is small on a loaded machine. The lane runs took 0.5 s together in credit-lane-2. With
the monitor in place, the mutant check caught 28 of 30 mutants and 20 of 20
in control logic at the lane (credit-lane-mut), and 26 of 30 and 14 of 20 at
the top (credit-top-mut), both above their bars. Gate-level simulation and
coverage were not run with the monitor.

Reset runs
~~~~~~~~~~

Each reset is tested alone in mid-traffic, once as a one-cycle pulse and once
with its own clock stopped, and each run offers an access in the first cycle
after the reset ends at that port (interface specification, Reset of one
domain alone). The table gives the runs and the access.

==============  ==================  ===========================================================================
Reset           Runs                First access
==============  ==================  ===========================================================================
``core_rst_n``  lane reset_core,    The lane's agent offers a transmit word and ``rxq_ready`` from the first
                top reset_core      ``core_clk`` edge, and the top's DUT model offers a status request and
                                    ``dut_out_ready`` from the first ``dut_clk`` edge.
``tx_rst_n``    lane reset_tx,      Every host sends ``OPEN`` from the first rx_clk edge, and again at the end
                top reset_tx        of the lost window. That ``OPEN`` must be lost in the pulse round and
                                    answered without a resend in the clock-stopped round.
``rx_rst_n``    lane reset_rx,      The same as for ``tx_rst_n``, on lane 3 at the top, with the window of an
                top reset_rx        rx reset.
``dut_rst_n``   top reset_dut       The DUT model offers a status request and ``dut_out_ready`` from the first
                                    ``dut_clk`` edge.
==============  ==================  ===========================================================================

Each run fails if its access is missing. In every run, a port check fails
when ``rxq_valid``, ``txq_ready``, ``dut_in_ready`` or ``dut_out_valid``
changes between edges of its own clock other than at its own domain's reset,
or is 1 from the second edge of its clock after a reset behind its port
asserts (for ``rxq_valid``, once the lane's output buffer is empty) until the
second edge of that domain's clock after the release. A DUT packet or beat
that moves before that second edge counts as lost with the reset. The level
check runs at each edge of the port's clock, so it also holds with a clock
stopped. Every ``phy_tx`` port must send ``IDLE`` from the first tx_clk edge
of a tx reset. Each of these checks was
seen to fail once, with its window stretched, its probe moved by one edge or
its access taken out.

Mutant runs
~~~~~~~~~~~

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic from a fixed seed, and needs 26 and 14 of them caught. A mutant
that a proof shows to change no output is replaced by another, and a proof
that runs out of time leaves its mutant a survivor, so the draw can differ
between runs of the same RTL. The table gives the mutants caught in the first
runs and in the last ones, each made on the commit named. Release-1 drew its
mutants at commit 0a20cd0, before the lane's scan_clock run and the top's new
steps. Release-2 drew them at the release commit ad94c64, with the benches of
that commit, on which every bench run of both levels passes. The steps added
for the top mutants below give the twelve top runs 12 us more of simulated
time, 267 us in all. The runs took 60 s together in release-2's bench
check, which ran beside the run's other checks, and 51 s in mut-top-3's,
against the 40 s budget, so the bench is over the budget on a loaded machine.
Runs mut-lane-4 and mut-top-3 drew their mutants at commit 5ee4001, from the
RTL repaired for release 1.1, and mut-lane-5 at commit f6dfa79, with the lane
tests added for the survivors of mut-lane-4.

=====  ===========  =========  =============  ==============
Level  Run          Commit     All modules    Control logic
=====  ===========  =========  =============  ==============
Lane   mut-lane-1   a1051bb    28 of 30       20 of 20
Lane   mut-lane-3   cd470f0    29 of 30       20 of 20
Lane   whole-2      7a5fc2a    29 of 30       20 of 20
Lane   release-1    0a20cd0    29 of 30       20 of 20
Lane   release-2    ad94c64    30 of 30       19 of 20
Top    mut-top-1    4889087    26 of 30       14 of 20
Top    mut-top-2    e6689ec    27 of 30       14 of 20
Top    release-1    0a20cd0    27 of 30       14 of 20
Top    release-2    ad94c64    28 of 30       16 of 20
Lane   mut-lane-4   5ee4001    29 of 30       19 of 20
Lane   mut-lane-5   f6dfa79    30 of 30       20 of 20
Top    mut-top-3    5ee4001    27 of 30       16 of 20
=====  ===========  =========  =============  ==============

Run whole-2 drew its mutants from the RTL with the clock mux built from an
inverter and an AO22, so its lane draw differs from the first runs above,
whose survivor lane #14 held ``scan_clk`` at 0 on the clock of one elastic
buffer entry. That acts only with ``test_mode`` at 1 and ``scan_en`` at 0, a
mode that this document does not define and no run uses. The one lane
survivor of whole-2, #8, holds ``test_mode`` at 1 on the ``B2`` pin of the
``tx_clk`` mux. In functional mode that ORs ``scan_clk`` into ``tx_clk``,
which no port could see while every lane run held ``scan_clk`` at 0. The lane
run scan_clock now keeps ``scan_clk`` running at 10 ns beside frames in
functional mode, and #8 fails it at 262 ns, where the host counts more unused
``RRDY`` than staging can hold and a frame is cut after 7 words. In release-2
the scan_clock run caught #8, and all nine lane runs passed in gate-level
simulation on the synthesized and routed netlists.

Release-2's lane draw held one survivor, control mutant #90, ``refuse`` stuck
at 0 where ``frame_go`` reads it. The sign-off proof shows it equivalent from
mut-lane-4 on.

Three survivors of the first runs were killed by new checks. Lane #16 and top
#27 fail the lost-window probes after a tx and an rx reset. Top #114 makes the
lane send ``DONE`` twice when host 7 of the workload run sends ``OPEN`` on its
own connection after both ``DONE``. Top #98, caught in the first top run,
survived mut-top-2.

Three more top survivors were killed by new stimulus, and release-2 caught
each of them. Each was first seen to fail its run against a hand-mutated copy
of the RTL, and the same hand mutant passes that run with the benches of
mut-top-2, as the sign-off mutant did.

- Top #98. The idle-timeout step of close_collision holds egress until every
  host's command has been ACKed and has waited 300 ns. Each lane's own
  ``RRDY`` for its next frame follows the command's read out of staging, and
  the commands that do not fit in the DUT FIFO, lane 0's among them, wait for
  the release. That ``RRDY`` is then the last progress before the timeout, and
  the step checks that it was on every lane. Under the mutant lane 0 closes
  553 ns after that ``RRDY``, where the run expects 853 ns.
- Top #10. A step of nak_replay has host 2 send two header-only frames a set
  number of words before the end of each frame from lane 2 (40 payload
  words), with that number swept from 21 to 27 twice, so that the second frame
  ends in the tx_clk cycle in which the lane sends the answer to the first.
  The mutant answers that frame ``NAK``. A monitor in a copy of the RTL counted
  the cycle once in each sweep. The step runs inside nak_replay because the
  design lists twelve runs, the most that the sign-off bench check takes.
- Top #94. At the end of reset_dut a DUT reset cuts a maximum frame for lane 3
  once its header has gone to the lane. Host 3 holds its ``NAK`` of the void
  frame until 1.2 us after the reset, and the run checks that the lane sends
  the void frame once. Under the mutant the top takes the ``NAK`` of the void
  frame for a real one and sends the frame again.

Two lane survivors of mut-lane-4 were killed by new stimulus in the link
test runs, and mut-lane-5 caught both. Each was first seen to fail its run
against a hand-mutated copy of the RTL.

- Lane #103, ``frame_valid && frame_last`` stuck at 0 in ``frame_ending``
  (``ssa_crc_check.sv`` line 104), lets the link layer send ``DONE`` in the
  cycle after a host frame's last word enters the CRC check. The test
  answer_before_done now ends with four connections that the lane opens, on
  which the host follows its ``ACK`` of the lane's frame at once with a frame
  of 12 to 43 data words, so ``tx_pending_count`` falls while that frame
  arrives. Under the mutant the lane sends ``DONE`` 13.3 ns ahead of the
  frame's ``ACK``.
- Lane #24, ``core_was_reset`` inverted where the link layer sends an unsent
  ``OPEN`` back to ``IDLE`` (``ssa_link_layer.sv`` line 414), makes the link
  layer leave ``OPENING`` in every cycle without ``core_was_reset`` in which
  its ``OPEN`` does not go out. The new test open_at_align, in the run of
  answer_before_done, measures the lane's ``OPEN`` and ``OPEN_ACCEPT``
  latencies and places the host's ``OPEN`` on the word in which an ``ALIGN``
  holds back the lane's first ``OPEN``, and a tx_clk cycle either side. Under
  the mutant the lane answers ``OPEN_ACCEPT`` from ``IDLE`` and then sends its
  own ``OPEN`` to the connected host.

The survivors below remain in the last draws, each with the reason it was not
killed.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Site
     - Reason
   * - top #3
     - ``ssa_framer.sv`` line 119 in lane 1, ``head_valid`` inverted in the cut
       condition
     - The mutant cuts a frame only when the lane's transmit FIFO runs empty
       in mid-frame right after a request word. The top pushes a request word
       only when its read-ahead holds the frame's first eight words or all of
       them, and pushes them in the core cycles that follow. The lane starts
       the frame no sooner than two tx_clk cycles after it takes the request,
       and after a close it waits for ``close_ack``, which the top toggles only
       as it resumes pushing. No port can therefore see this mutant at the
       top.
   * - top #4
     - ``ssa_link_layer.sv`` line 243 in lane 6, ``state != CONNECTED`` stuck
       at 1 in ``open_held``
     - The mutant holds an ``OPEN`` that the host sends on its own connection
       while ``accept_open`` is 0, where the design answers ``OPEN_REJECT`` at
       once. On a connection ``close_acked`` is 1 and ``zero_counts`` 0, so
       with the lane enabled ``accept_open`` is 0 only in a core reset, from
       its synchronized request until its handshake ends. The mutant then
       answers ``OPEN_REJECT`` if the connection still stands and
       ``OPEN_ACCEPT`` if it has ended meanwhile. The interface answers an
       ``OPEN`` on a connection with ``OPEN_REJECT`` and lets an ``OPEN`` that
       arrives before a reset has been acknowledged wait until it is, so both
       answers are legal and no port check can tell them apart.
   * - top #26
     - ``ssa_phy_rx.sv`` line 19 in lane 1, the word held in reset reads as
       ``SOF`` instead of ``IDLE``
     - The word is dropped, because the elastic buffer stays closed for
       several cycles after the hold ends, and it only sets the write side's
       in-frame flag. That flag stops fill words from being deleted until the
       host's next primitive other than ``IDLE`` or ``ALIGN``. A port sees it
       only if the host then sends fill alone for about 15,000 rx_clk cycles
       at 200 ppm fast, until the buffer is full, and a primitive arrives in a
       cycle where it is full. Lane 1 runs slow in the top bench.
   * - top #90
     - ``ssa_link_layer.sv`` line 310 in lane 3, ``connection_number`` without
       its reset
     - Connection numbers go on from their old value after a tx reset, while
       ``rx_was_reset`` still clears them after an rx reset. At the top they
       reach only the tag table, where they tell connections apart, so the
       mutant can change only which lane a later command is given, and the
       interface leaves that choice free. The lane bench checks the number in
       every ``OPENED`` event.
   * - top #100
     - ``ssa_link_layer.sv`` line 497 in lane 6, ``discard`` set to 1 instead
       of 0 at ``rx_was_reset``
     - The same edge sets ``discard_void``, and ``discard`` is read only where
       ``discard_void`` is 0, to decide whether a request word taken from the
       transmit FIFO is held. Every assignment that clears ``discard_void``
       also writes ``discard``, to 1 at the end of the void discard and to 0
       at a core reset, and the link layer's reset clears it in both designs.
       The two flags therefore differ only while ``discard_void`` is 1, where
       nothing reads them, and the mutant changes no output. A k-induction
       proof of the link layer with a shadow of the mutant's ``discard``
       (Protocol and reference models, Mutant proof) shows that invariant.
       The sign-off proof of the whole top did not settle it in its time.
   * - top #108
     - ``ssa_tag_table.sv`` line 272, the write-back entry loaded in every
       cycle
     - The mutant's entry differs from the design's only in the cycles after
       a lookup has loaded it, and the entry is written to the SRAM in the
       next cycle unless a lookup takes the port then. The ingress makes lookups at least five
       core cycles apart, because after a lookup it waits two cycles for the
       decision and then takes two beats of the next frame. The entry is
       therefore always written in the cycle after its load, with the value
       that the lookup loaded, and no later lookup finds it waiting. No port
       can see this mutant. The sign-off proof cuts the tag table from the
       ingress, so it cannot use that spacing and leaves the mutant undecided.
   * - top #113
     - ``ssa_bank.sv`` line 100 in bank 3, the read round robin pointer moved
       on the wrong condition
     - Reads at bank 3 are then granted in a fixed order, lowest client first
       and the DUT port last. Each port holds one request until it is granted,
       so the order changes only the cycle in which a word is read, never its
       data or the order of one client's reads. The words of a frame fall in
       consecutive banks, so a lane reads bank 3 again within 16 words only
       where a short frame ends and the next begins. A read at bank 3 can
       therefore wait longer than under round robin only while several lanes
       start short frames at once, and a transmit word or an egress beat then
       leaves some core cycles later. The interface specification gives no
       bound on that wait, so no port check can tell the two orders apart
       without a requirement that it does not state.

The project's scripts cover the targets that the sign-off command does not
measure: a scan shift simulation through each chain, a four-state simulation
in which no control output is unknown after reset, flat timing across both
levels, clock insertion and skew on the routed trees, and the hold-buffer area
of each level.

Model checking
--------------

The link protocol and the tag lookup pipeline are model-checked in Murphi.
``make model`` runs both models outside CI on 4 threads, and a run fails when
the verifier reports an error or runs past 5 minutes. Each model is at the
smallest size at which requests collide, and any word that a state does not
expect is an error. A Python reference model runs in ``make test`` and gives
the expected routing, tag table, staging blocks and credit event by event.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Size
     - Checks
   * - Link protocol
     - one lane with host, link layer and agent, two tags and two initiators, one credit each way,
       receive and transmit word FIFOs of 3 and 2 entries, two transmit queue slots, two frames for
       tag 0 and one for tag 1, at most one tx reset
     - Ownership: one initiator per connection, host frames only on unused ``RRDY`` and into
       reserved blocks, no request held from one connection into the next. Data: request words only
       for a held frame, nothing written before a tx reset read after it, pending counts equal to the
       queued frames. Order: the responses of a command in order, and a repeat only after a link
       reset. Deadlock: none, and from every state a way to finish every command.
   * - Tag lookup
     - one core cycle per step, two lanes, two tags and two initiators, two frames per command, two
       transmit blocks, two queue entries per lane, the tag SRAM, flops, write-back and receive updates
     - Ownership: one tag's frames on one lane, every block owned by one frame. Data: frames sent to
       the command's initiator, pending counts equal to the queued frames, no lane write-back lost.
       Order: a command's frames sent in order. Deadlock: from every state a way to send every frame.
   * - Reference model
     - tag table, lane picker, both block pools with their caps, and receive credit, without timing
     - a tag's frames leave in order, host frames only on credit, no lane over its cap, no block
       owned twice

The link protocol model follows the interface specification at the end of a
connection and at a tx reset. A request that the lane has taken but not sent
when its connection ends is returned with ``REFUSED`` ahead of ``CLOSED``, and
the agent sends it again once ``CLOSED`` is read. A tx reset empties the
receive FIFO, so ``LINK_RESET`` is the first word that the top reads after it.
An invariant checks each of the two. Each was seen to fire when the model was
given back its earlier behaviour, in which the lane kept the request and the
reset kept the FIFO's words (24 and 4 steps), and ``make model`` repeats both
runs. Neither choice reaches the tag lookup model, because a refused frame
keeps its tag's pending count until ``ACKED`` and the model has no resets.

==============================================================  ===========  =======  ======
Murphi run                                                      States       Time     Result
==============================================================  ===========  =======  ======
Link protocol, no reset                                         1,501,126    42 s     pass
Link protocol, one tx reset in the first round                  4,848,142    140 s    pass
Link protocol, one tx reset in any round, no progress check     9,091,552    72 s     pass
Tag lookup                                                      1,220,804    150 s    pass
==============================================================  ===========  =======  ======

These are the four passing runs of one ``make model`` run, each on 4 threads.
Progress after a reset in any round also passed in a run of its own, with the
same states in 277 s, which is too close to the limit to be part of
``make model``.

The link protocol model leaves out routing between lanes, which is left to the
tag lookup model, because a two-lane version did not finish in 5 minutes. It
also leaves out connection numbers, core and rx resets, lane disable, CRC,
frame lengths, bad host frames, the header fast path, lost primitives and the
second credit timeout. Without the second timeout, neither side ends a
connection with a frame unanswered, so the ``NAKED`` that such a frame gets at
the end of a connection is not reached, nor is a request held behind it. The
tag lookup model has abstract lanes and leaves out the link protocol, the block
pools and caps, the descriptor queues, the header bus and resets.

The models gave the counterexamples below, each before the rule beside it was
settled. Each one except the last comes back when the model's constant for its
rule is turned off, and ``make model`` checks that each one does.

.. list-table::
   :header-rows: 1
   :widths: 4 40 32 24

   * - #
     - Counterexample
     - Rule
     - Covered by
   * - 1
     - The host answers ``NAK`` to frame 0 while frame 1 is in the transmit FIFO. The lane sends
       frame 1, which arrives before frame 0.
     - After ``NAKED`` the lane discards up to the restart word, as after a refusal.
     - nak_replay
   * - 2
     - The lane's oldest frame is for another initiator, with a frame for the connected one behind
       it. The lane refuses the oldest frame and holds ``DONE``, and the agent waits for ``CLOSED``,
       which only the credit timeout can bring.
     - ``tx_pending_count`` counts only from the oldest unanswered frame up to the first frame for
       another initiator.
     - close_collision
   * - 3
     - A credit granted while the lane is idle is returned at ``CLOSED`` and granted again before
       the lane sees ``close_ack``, so the grant is lost in the new base.
     - The agent grants receive credit only between ``OPENED`` and ``CLOSED``.
     - close_collision, reset_core
   * - 4
     - A tx reset empties the receive FIFO while it holds a command frame that the lane has answered
       ``ACK``. The command never reaches the DUT.
     - The host recovers the command as after any link reset. This is a decision of the interface.
     - reset_tx
   * - 5
     - Lookups in back-to-back cycles leave two lane write-backs waiting for the one SRAM port.
     - Lookups are at least two cycles apart.
     - the tag table's write-back overrun assertion, workload
   * - 6
     - Another initiator reuses a tag whose last frame is unanswered. The update is ignored, and the
       next frame of the tag goes to the old initiator.
     - An update while frames are pending keeps the lane and takes the new initiator and
       connection.
     - the reference model's tag-reuse case, no bench run
   * - 7
     - Frames 0 and 1 of one command are answered ``ACK``. ``ACKED`` of frame 0 waits in the receive
       FIFO and the ``ACK`` of frame 1 is on the link when a tx reset comes. The top sends both frames
       again, and the host receives frame 0 after frame 1.
     - A host may receive again every frame whose ``ACKED`` the top had not read, not only the one
       whose ``ACK`` was on the link.
     - no bench run yet
   * - 8
     - Two initiators start commands on one tag at once, and the frames of one go to the other.
     - Tags are unique across the initiators of a wide port.
     - an assumption stated in the interface, not checked

Finding 7 follows from the loss of the receive FIFO. The interface
specification, section Reset of one domain alone, names only the frame whose
``ACK`` was on the link, so a host written from it can take the first repeat
of an earlier frame as a protocol error. The number of such frames is the
number of ``ACKED`` events still in the receive FIFO at the reset, which is
more than none only while the agent is slow to read them.

Results
-------

Each row gives the section that states the target and the run that measures
it, from the run table in ``runs/``. The lane figures come from run lane-4
(depth 26, signed off), the top's from run top-2 and its whole sign-off run
top-3. The top's SRAM paths rest on the kit's typical-only views with a 10%
derate, so its timing figures are estimates there.

=====================================  ==================================  ==========================================
Target                                 Measured by                         Result
=====================================  ==================================  ==========================================
Setup and hold (Clocks and modes)      sign-off timing, both levels        lane +5.5 ps and +7.8 ps, top +43.7 ps and
                                                                           +10.2 ps
SLVT share (Clocks and modes)          own cell-mix check                  lane 0.4%, top 9.2%
Header latency                         SVA assertion, every bench run      within edge 8 in every run
DUT throughput (Throughput)            workload run                        25.6 Gb/s each way
Rates at depth 6 (Word FIFO budgets)   ``make bench-depths``               every run passes at 6, 7, 24 and 26
Floorplans (Floorplan)                 floorplan check in CI               no miss at either level
Clock insertion, skew (Clock trees)    own flat clock check                core_clk 573.2 ps and 75.5 ps, tx_clk
                                                                           363.8 ps and 14.2 ps, rx_clk 269.2 ps and
                                                                           9.9 ps
Hold-buffer area (Clock schedule)      own cell-mix check                  lane 4.49%, top 6.85% of cell area
Static IR drop (Power grid)            sign-off, both levels               lane 0.25%, top 0.73%
=====================================  ==================================  ==========================================
