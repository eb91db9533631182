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
sets the depth of both word FIFOs in each lane, is planned at 24 and accepts
any integer from 6 to 26. The top instantiates the lane with no parameter
override, and you change the depth in the package only. The depth sets how long
a lane rides out bank contention, and the rates below hold at any depth.

The sizes below are estimates made before synthesis. The first synthesis
replaces them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Estimate
   * - Lane partition
     - 31,000 cells
   * - Top, own logic
     - 50,000 cells
   * - Whole adapter
     - 298,000 instances at depth 24, 200,000 at depth 6
   * - Placed, with taps and buffers
     - about 330,000 instances at depth 24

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
   releases, so valid and ready do not change asynchronously in a running
   domain. The resetting domain holds its logic out of reset until the running
   side has closed its ports, or for 16 of its clock cycles if no answer
   comes.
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
enter the receive word FIFO into ``core_clk``.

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
with them. None of them waits behind frame words. The link layer holds ``DONE`` and ``CLOSE`` only while
frames for the connected initiator are pending, and the credit timeout ends
that hold.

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
therefore has at most four credits outstanding.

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

Each client port holds one request until its bank grants it.

=====  ===========================  ===================================================================
Stage  Where                        Action
=====  ===========================  ===================================================================
R0     client port                  The request is registered.
R1     request bus and bank         Arbitration and select. The SRAM captures at the end of R1 and the
                                    grant is registered at the bank.
R2     bank                         The grant returns to the port. For a read, the SRAM output (218 ps,
                                    240 ps with the 10% derate of its typical-only view) is registered
                                    at the bank.
R3     read bus                     Read select.
R4     client port                  Read data is registered.
=====  ===========================  ===================================================================

Because the grant returns in R2, a port issues at most one request every two
cycles, 0.5 a cycle. A lane needs one word per lane cycle each way, which is
0.25 a core cycle. The DUT port needs 128 bits per 5 ns each way, two words in
six core cycles or 0.33 a cycle. A port therefore has twice a lane's rate and
1.5 times the DUT port's. At full rate, all clients together need 4.67
accesses a cycle from 16 banks that each take one, which keeps the banks 29%
busy.

Lane writes cannot be held back, because the host sends at line rate once it
has credit. They win at each bank, round robin among themselves, and all other
requests go round robin in a second class. A lane write waits at most
for the seven other lane writes and is granted within 8 cycles. Because the
grant is registered at the bank, R1 is a one-way trip, and the bank cluster in
the middle of the die keeps that trip to half the die's width.

Tag lookup and header fast path
-------------------------------

The tag table answers one lookup a cycle from the DUT ingress. The SRAM read,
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
leave in order on one lane. A lookup in the cycle after a lookup of the same
tag sees the pending count and lane of the first by bypass.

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

Receive FIFO. A word written at a lane edge reaches the agent's view within
3 core cycles, and the agent pops it into its skid buffer at once. The read
pointer then takes up to 12 core cycles to reach the writer, which can use the
slot at that edge.

==================================================  ===========
Step                                                Core cycles
==================================================  ===========
Write pointer to the core, and the pop              3
Read pointer to the lane, and the next write        12
Loop                                                15
Depth 6                                             24
Margin                                              9
==================================================  ===========

The bank wait does not enter this loop, because the agent pops into the skid
buffer and writes staging from there. A lane write waits at most 8 cycles, in
which two more words arrive. The skid buffer holds the waiting word, those two
and one spare. The port then catches up at one request every two cycles,
twice the lane's need. The budget takes one full wait at a time. A second full
wait before the port has caught up would need the seven other lanes to meet
this lane again at the next bank, and the depth runs check that the skid buffer
never fills. The 9 cycles of margin also cover a first synchronizer stage that
resolves late and costs one more lane cycle (4 core cycles). Without the skid
buffer the pop waited for the bank, and the loop took 28 to 34 cycles (Design
review, R6).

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
R1 to R4                                                 4
FIFO write                                               1                    1
Write pointer to the framer, until it can use the word   12                   12
Loop                                                     21                   16
Bank waits behind lane writes                            up to 8
Worst loop                                               29                   16
Depth 6                                                  24                   24
Margin                                                   minus 5              8
=======================================================  ===================  =====================

The agent therefore reads ahead into an 8-word buffer and fills the FIFO from
it. The buffer is refilled in a second loop. An entry freed at a FIFO write is refilled
after R0 to R4 (5 cycles) and up to 8 cycles behind lane writes, 13 cycles,
against the 32 core cycles in which the framer takes 8 words. That leaves 19
cycles, and still 10 if the read also waits behind the nine other requests of
its round-robin class at one bank (22 cycles).

At depth 24 the same loops have 96 core cycles, which is how the deeper FIFO
rides out longer contention. The depth runs cover depths 6, 7, 24 and 26.

Floorplan
---------

Lane partition. The outline is tall at 1:2 with 68% utilization, PHY pins on
the north edge and core pins on the south edge. The ``tx_clk`` logic and the
storage of both word FIFOs sit at mid-height to keep the ``tx_clk`` tree
short, and the ``core_clk`` read side runs to the south pins. The lane routes
on M1 to M6.

Top. The eight partitions sit in a row along the north edge, with channels of
about 2 um between them, as narrow as the tap and halo rules allow (the limit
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

The main sizes follow from these rules. They rest on the cell estimates above,
at an assumed average of about 0.14 um\ :sup:`2` a cell, and stay estimates
until the first floorplan measures them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Size
     - Derivation
   * - Lane outline, about 57 x 114 um
     - 31,000 x 0.14 um\ :sup:`2` = 4,400 um\ :sup:`2` of cells, 6,500 um\ :sup:`2` at 68%, at 1:2
   * - Top width, 470 um
     - 8 x 57 um of partitions and 7 channels of 2 um
   * - Top height, about 246 um
     - (8 x 6,500 + 12,660 of macros + 50,000 x 0.14) um\ :sup:`2` / 0.62 = 115,800 um\ :sup:`2`, over 470 um
   * - Band under the partitions, about 125 um
     - 246 um less 114 um of partitions and a strip of a few microns
   * - Bank cluster, about 180 x 95 um
     - two rows of eight 16.7 x 42 um macros, 84 um of macro height and the crossbar row between them

With the cluster in the middle, no agent's bus runs more than half the die's
width, about 235 um, and the horizontal track demand beside the cluster stays
under half of M4 and M6. Track demand is checked at global route before RTL
freeze. If the first floorplan's band cannot hold the cluster and the agents,
the cluster is reshaped, not the utilization.

The pins fit their edges easily. The lane's south edge has 204 pins on 57 um,
about one every 0.28 um against an M4 pitch of 0.048 um, and the north edge has
148. The top's north edge has 1,170 pins on 470 um and its east edge 262 on
about 246 um.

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
are budgeted in ``shift`` only. The reset gating of port handshakes and the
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

Insertion is measured at the slow corner from the top's clock port to each
register of that clock, the partitions' trees included, before scheduled
offsets.

==================  ===========  ==================  ==================  ===========
Clock               Insertion    Top share           Partition share     Skew
==================  ===========  ==================  ==================  ===========
``core_clk``        650 ps       about 500 ps        about 150 ps        120 ps
``tx_clk``          380 ps       about 170 ps        about 210 ps        60 ps
``rx_clk_<k>``      380 ps       about 170 ps        about 210 ps        60 ps
==================  ===========  ==================  ==================  ===========

The ``core_clk`` limit keeps this tree matched to the second adapter's at the
chip clock root. The skew of a lane clock is taken across all eight lanes.
Before any tree is built, the estimate for ``core_clk`` is about 503 ps
(528 ps derated) with LVT buffers, against about 620 ps with RVT. The
``tx_clk`` path to FIFO storage at the lane's south edge was estimated at 379
ps, 398 ps derated, which is why the storage now sits at mid-height.

Clock schedule
--------------

``core_clk`` skew stays within 120 ps apart from listed offsets of at most
150 ps each. Three groups are expected to need them.

=================================  ========  ============================================================
Group                              Offset    Reason
=================================  ========  ============================================================
SRAM clock pins                    early     eases the SRAMs' 50 ps input hold and speeds their reads
Tag-table decision register        late      gives the one-cycle lookup time beyond the period
Far lanes' read capture            late      gives the staging reads through the crossbar to the far
                                             lanes more time
=================================  ========  ============================================================

Each offset is chosen from placed timing and built with buffers on leaf nets
after the tree. The clock schedule record lists each group with its offset,
the paths it serves, and its setup and hold slack at SS and FF, checked
against the routed trees.

Each late offset costs hold at the fast corner, and hold buffers may take at
most 7% of the cell area at each level. The top's 19 SRAMs have 1,404 inputs
that need 50 ps of hold, and with scan, the partition boundary and the late
offsets the estimate is 6 to 7%. The early offset at the SRAM clock pins is the
main means of keeping it under the limit, and the hold-buffer area is tracked
per level from the first routed run.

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
top bench selects its run with ``+test=NAME``.

===================  ====================================================================
Top bench run        What it does
===================  ====================================================================
workload             all eight lanes at line rate and the DUT port at full rate, prints
                     the throughput figures and gives the activity for power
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
===================  ====================================================================

The header latency is an SVA assertion in the RTL and is active in all runs.
The reset runs use one-cycle pulses and check the outcome given in the
interface specification. ``make bench-depths`` runs the bench at depths 6, 7,
24 and 26, because the sign-off bench does not override parameters. The depth
6 run keeps all banks under full contention and checks that no word is lost
and that no transmit frame runs short.

``make model`` runs two Murphi models outside CI, at the smallest size at which
requests collide. One covers the connection and credit protocol, with close,
reject, retry and collision, and treats any message that a state does not
expect as an error. The other follows the tag-lookup pipeline cycle by cycle,
with its tables and only the stalls and bypasses stated here. Both check
ownership, data, order and deadlock. Their findings, the choices made in
writing them and anything they leave out are recorded in this section once
they have run, and each counterexample becomes a bench run.

The project's scripts cover the targets that the sign-off command does not
measure: a scan shift simulation through each chain, a four-state simulation
in which no control output is unknown after reset, flat timing across both
levels, clock insertion and skew on the routed trees, and the hold-buffer area
of each level.

Results
-------

No run has measured any target yet. Each row gives the section that states the
target and the run that measures it.

=====================================  ==================================  ================
Target                                 Measured by                         Result
=====================================  ==================================  ================
Setup and hold (Clocks and modes)      sign-off timing, both levels        not yet measured
SLVT share (Clocks and modes)          sign-off, both levels               not yet measured
Header latency                         SVA assertion, every bench run      not yet measured
DUT throughput (Throughput)            workload run                        not yet measured
Rates at depth 6 (Word FIFO budgets)   ``make bench-depths``               not yet measured
Floorplans (Floorplan)                 floorplan check in CI               not yet measured
Clock insertion, skew (Clock trees)    insertion and skew script           not yet measured
Hold-buffer area (Clock schedule)      hold-buffer area script             not yet measured
Static IR drop (Power grid)            sign-off, both levels               not yet measured
=====================================  ==================================  ================
