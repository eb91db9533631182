Integration notes
=================

Sukkur-SSA is delivered as one hardened block, ``ssa_top``, which contains
eight copies of the hardened lane partition ``ssa_lane``. The chip carries two
adapters, one for each host wide port. Each sits with its lanes towards the
PHYs on its north edge, its DUT port towards the emulator cable receiver on its
east edge, and its ``core_clk`` entry at its southwest corner. Ports, formats
and registers are given in the interface specification, and the design and its
budgets in the specification.

The figures below come from run release-2, the run of release 1.0. That run
built both levels from a clean checkout of commit ad94c64 and signed both off
with the release bars (SIGNOFF PASS). ``make handoff`` wrote the hand-off set
from its databases, and the manifests name the commit and the checksum of each
file.

Release 1.3
-----------

Release 1.3 is release 1.2 with the lane's count of host credit mended, laid
out again from the RTL at both levels (run credit-5, record
``runs/r13_release_1_3.rst``), declared at commit 59093ad (run
credit-release-1), whose databases ``make handoff`` wrote into the hand-off
set. When the host's ``RRDY`` met a frame start in
the same cycle, release 1.2's lane could send one frame more than the host
had room for.

What changes for you against release 1.2:

- Outlines, pins and supply pins are release 1.2's: both floorplans place
  every signal pin where release 1.2 has it. The section Pin map holds. Both
  LEF views keep release 1.2's checksums; the databases, netlists, parasitics,
  Liberty views and GDS files are new.
- The top's sign-off now times every port in shift from ``scan_clk`` at its
  port, as the section Port budgets gives.
- ``core_clk`` insertion behind the port, flat at SS: 549.6 ps at most and
  516.9 ps mean, with 79.0 ps of skew apart from the scheduled offsets. The
  staging banks arrive at -107.7 ps and the tag table at -65.5 ps
  (``doc/clock_schedule.rst``, which now gives the banks at -100 ps).
  ``tx_clk`` reaches 282.2 ps and ``rx_clk`` 155.7 ps, with 12.7 and 12.2 ps
  of skew.
- Hold cells are 4.92% of the lane's cell area and 4.44% of the top's.

Release 1.2
-----------

Release 1.2 is release 1.1's function with eleven defects repaired, laid out
again from the RTL at both levels (run repair-1, record
``runs/r12_release_1_2.rst``), declared at commit d7a8b24 (run
repair-release-1), whose databases ``make handoff`` wrote into the hand-off
set.

What changes for you against release 1.1:

- The lane is one row taller: its die is 52.272 x 102.330 um, and the top's
  die 435.456 x 270.270 um. The lane's pins moved; the section Pin map gives
  them. Both LEF views, and every other view, are new.
- A reset of one domain reaches a port of a running domain through two
  synchronizing stages. ``dut_in_ready`` and ``dut_out_valid`` fall at the
  second ``dut_clk`` edge after ``core_rst_n`` asserts, never between edges,
  and a beat that the port takes up to then is lost with the reset
  (interface specification, Reset of one domain alone).
- In shift, every port's budget counts from ``scan_clk`` at its port. The
  top's hold cells delay each input past the ``scan_clk`` insertion, 4.01% of
  the top's cell area in hold cells in all (1.55% in release 1.0).
- ``core_clk`` insertion behind the port, flat at SS: 568.9 ps at most and
  508.7 ps mean, with 93.1 ps of skew apart from the scheduled offsets. The
  staging banks arrive at -96.8 ps and the tag table at -63.6 ps
  (``doc/clock_schedule.rst``). ``tx_clk`` reaches 298.3 ps and ``rx_clk``
  142.6 ps, with 17.5 and 13.1 ps of skew.

Release 1.1
-----------

Release 1.1 (commit 9b98f02) is release 1.0 with ECO 1, a change of the lane's
link layer made on release 1.0's routed lane: when the full receive FIFO cuts
a frame, the lane now ends the part already delivered with a last word marked
bad, as the interface specification (section Word FIFO words) asks. Its
hand-off set comes from ``make eco1-handoff``, which runs ``make handoff`` on
the ECO's databases and writes ``build/handoff-eco1/ssa_lane`` and
``build/handoff-eco1/ssa_top`` with the same files as below. Each manifest
carries a ``change`` line that names the ECO. Run eco1-release-1 signed off
both ECO levels with the release bars at that commit and wrote the set.

What changes for you against release 1.0:

- The lane's ports, pins, LEF, outline and clock trees are release 1.0's; the
  LEF has the same checksum. No top floorplan or routing needs to change.
- The lane's GDS, database, netlists, SPEF and Liberty views are new. The
  ECO added 151 cells (137 of its own, 13 hold buffers and a slew buffer),
  removed 127 and moved none. The new flop ``u_link.last_owed`` sits in scan
  chain 1, which is now 1,705 flops long; the other three chains keep their
  length and order.
- The top's database and LEF have release 1.0's checksums. Its GDS holds the
  ECO lane, and its Liberty views are written again with the ECO lane's.
- Timing at the lane's boundary moved by less than a picosecond in the
  sign-off of the ECO top (setup at SS +59.3 ps against +59.4 ps, hold at FF
  +10.4 ps in func and +7.2 ps in shift). The lane view check passed at SS,
  TT and FF on the ECO lane.

The figures below remain release-2's unless a figure of release 1.1 is given
beside them; the release notes list release 1.1's.

Release 2.0, the 1,300 MHz grade
--------------------------------

Release 2.0 is release 1.1's function with ``core_clk`` at 1,300 MHz
(769.2 ps), laid out again in release 1.1's outline, pins and partition row,
so that it drops into the same chip floorplan. ``make signoff-1300`` builds
and signs it off, and ``make handoff GRADE=1300`` writes its hand-off set
into ``build/handoff-1300/ssa_lane`` and ``build/handoff-1300/ssa_top``, with
the files of the table below. Each manifest names the commit and carries the
line ``speed grade 1300 MHz``. The figures in this section come from run
grade-release-2 (record ``runs/r11_release_2_0.rst``).

What changes for you against release 1.1:

- ``core_clk`` runs at 769.2 ps. The lane clocks (3,333 ps), ``dut_clk``
  (5,000 ps) and ``scan_clk`` keep their periods, and so do the PHY and DUT
  port budgets and the ``scan_in`` budget. Since 769.2 ps and 3,333 ps have
  no common period within a few cycles, the chip must keep treating
  ``core_clk`` as asynchronous to the lane clocks, as it already does.
- The resets and ``scan_out`` are bounded by one core cycle, 769 ps, in
  place of 833 ps. The constraints take the period from
  ``constraints/ssa_grade.tcl``; each handed-off SDC holds that file with
  the grade fixed (``set ::SSA_GRADE 1300``), so that it times 769.2 ps
  wherever it is read.
- Pins, outlines and supply pins are release 1.1's. Both LEF views are
  byte for byte release 1.0's (SHA-256 ``10d3afb0...`` for the lane,
  ``54108009...`` for the top), so no top floorplan or routing needs to
  change.
- Every other view is new: both GDS files, databases, netlists, SPEF and
  Liberty views. The lane's chains keep four chains of 1,704 to 1,705 flops,
  the top's eight chains keep their ports.
- ``core_clk`` insertion behind the port, flat at SS: 552.7 ps at most and
  504.4 ps mean (release 1.0: 573.7 and 505.5 ps); at FF the registers'
  mean is 316.0 ps. The chip's tree must deliver ``core_clk`` to both
  adapters with equal delay, as before. The scheduled offsets are now
  -85 ps for the 16 staging banks and -70 ps for the tag table
  (``doc/clock_schedule_1300.rst``; -90.2 and -74.8 ps measured). Skew
  apart from them is 76.2 ps. ``tx_clk`` reaches 291.7 ps and ``rx_clk``
  157.5 ps, with 10.8 and 15.8 ps of skew.
- Power at the workload rises with the clock, to 234.0 mW for the top with
  its eight lanes (3.48 mW a lane), against 217.6 mW at 1,200 MHz; static IR
  drop is 0.86% at the top and 0.31% in the lane. The drop analysis counts
  the SRAMs at 4.33 and 2.17 mW, scaled by 1,300/1,200.
- The lane's hold cells take 4.52% and the top's 1.59% of their cell area;
  SLVT cells are 1.3% and 13.7% of the cells.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database of its
level into ``build/handoff/ssa_lane`` and ``build/handoff/ssa_top``. None of
them is kept in the repository. Each folder holds a ``MANIFEST.txt``, written
by ``flow/handoff.mk``, which gives the commit, whether the tree was clean,
the time of the database, and for every file its SHA-256 checksum, the stage
that made it and its source.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``ssa_lane``
     - ``ssa_top``
   * - GDS
     - ``ssa_lane.gds``, the routed and filled lane merged with the kit's cell
       layouts in KLayout
     - ``ssa_top.gds``, the routed and filled top with the eight lanes merged
       in; the SRAM cells stay empty, since the kit ships ``fakeram`` as LEF
       only
   * - LEF
     - ``ssa_lane.lef``, abstract with pins and blockages on M1 to M6
     - ``ssa_top.lef``, abstract with pins and blockages on M1 to M7
   * - Liberty
     - ``ssa_lane_slow.lib`` (SS, 0.63 V, 100 C), ``ssa_lane_typical.lib``
       (TT) and ``ssa_lane_fast.lib`` (FF), the same files that the top was
       built with
     - ``ssa_top_slow.lib``, ``ssa_top_typical.lib`` and
       ``ssa_top_fast.lib``, a flat model of the whole top with the lanes
       read from the lane views beside it
   * - Netlist
     - ``ssa_lane.v`` without supply pins, ``ssa_lane_pg.v`` with ``VDD`` and
       ``VSS``
     - ``ssa_top.v`` and ``ssa_top_pg.v``, likewise
   * - SPEF
     - ``ssa_lane.spef``, one file for all three corners
     - ``ssa_top.spef``, likewise
   * - SDC
     - ``ssa_lane_func.sdc`` and ``ssa_lane_shift.sdc``
     - ``ssa_top_func.sdc`` and ``ssa_top_shift.sdc``
   * - Database
     - ``ssa_lane.odb``
     - ``ssa_top.odb``
   * - Clock schedule record
     - none, the lane has no scheduled offsets
     - ``doc/clock_schedule.rst``: the staging banks at -90 ps and the tag
       table at -45 ps, with the routed slack of the paths they serve
   * - Hold-buffer area
     - 2,524 HB cells, 158.0 um2, 4.16% of the cell area (release-2)
     - 5,055 HB cells, 317.8 um2, 1.55% of the cell area (release-2)

Each Liberty view is written with one corner loaded, because with several
corners loaded every view would take the slow corner's delays. Its SDC leaves
out the driving cells, because the level above drives the ports itself. The
views also time ``scan_clk``, so that a ``shift`` mode above finds arcs
through them. The views carry no clock uncertainty, and their clock-to-output
arcs are cell delays without the 5% on-chip variation, so you must apply both
in the level that reads them, as the top's constraints do. Their setup and
hold checks already hold the variation inside the block.

The top's views are written from the copy of its database in the hand-off
folder and read the lane views from the hand-off folder too. ``make handoff``
stops with an error when a lane view is newer than the top's floorplan,
because the top was then built from other lane views. Each of the top's
Liberty views took about 2 minutes to write on 2 threads (145 s, 121 s and
108 s for SS, TT and FF) and is 7.4 to 7.8 MB. The view writer leaves out path
exceptions that use ``-through`` or ``-to``, so the top's model can be tighter
than the top's own timing on those paths.

The kit gives one set of extraction rules, with no corner of its own, so one
SPEF serves SS, TT and FF, and the corners differ only in their cell
libraries. The SDC files other than the top's shift constraints source the
sign-off command's helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``,
so you need that helper, or a procedure of the same name, to read them.

A top timed with the lane's Liberty leaves out the paths inside the lanes. The
project's flat timing reads both levels' netlists and each lane's SPEF under
its instance, and that is the timing to trust across the boundary.

Lane view check
---------------

``make handoff`` then runs ``scripts/own/check_lane_views.py``, which times
the handed-off lane database with its SPEF at each corner and compares every
port arc of the lane's Liberty with it. For each input it takes the setup and
hold of each data edge against each clock, and for each output the late and
early clock-to-output, with the ports undriven and the outputs loaded with
2 fF as the constraints set them. A view may be at most 5 ps optimistic and at
most 50 ps pessimistic. Ports that the constraints hold constant or bound by a
path exception (the resets, ``scan_out``, ``scan_en``, ``test_mode`` and
``scan_clk``) are not compared, because their figures are bounds rather than
port timing.

======  ========  ==========================  =========================
Corner  Arcs      Most optimistic             Most pessimistic
======  ========  ==========================  =========================
SS      2,712     3.5 ps, ``rxq_data[45]``    18.6 ps, ``rxq_data[54]``
                  clock-to-output             early clock-to-output
TT      2,712     2.1 ps, likewise            17.7 ps, ``rxq_data[19]``
FF      2,712     1.5 ps, likewise            12.8 ps, ``rxq_data[54]``
======  ========  ==========================  =========================

The check passed at every corner on release-2's lane, in its ``make own-lane``
and again in ``make handoff``. Setup and hold agree to within 0.1 ps. The
early clock-to-output of ``rxq_data`` is up to 18.6 ps earlier in the view
than on any real path, because the view pairs the earliest clock of the 24
receive FIFO entries with the shortest data path. That only makes hold at the
top harder.

Lanes in the top
----------------

The top instantiates the lane as ``u_lane0`` to ``u_lane7`` with no parameter
override, so one set of lane views serves all eight. The lanes sit in a row
along the top's north edge with channels of 2.16 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Lane k pins
     - Connected in the top to
   * - ``rx_clk``, ``rx_rst_n``
     - ``rx_clk_<k>``, ``rx_rst_n_<k>``
   * - ``tx_clk``, ``tx_rst_n``
     - ``tx_clk``, ``tx_rst_n``, shared by all lanes
   * - ``phy_rx_*``, ``phy_tx_*``
     - ``phy<k>_rx_*``, ``phy<k>_tx_*`` on the north edge above lane k
   * - ``core_clk``, ``core_rst_n``
     - the top's ``core_clk`` tree and core reset
   * - ``rxq_*``, ``txq_*``, the three counts, ``close_ack``
     - lane agent k, directly below the lane
   * - ``cfg_enable``
     - bit k of ``LANE_ENABLE``
   * - ``cfg_credit_timeout``
     - ``CREDIT_TIMEOUT``
   * - ``sts_crc_errors``
     - ``LANE_STATUS_k``
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``

Pin map
-------

The tables below are generated by ``scripts/pin_map.py`` from the routed DEF
of each level and list every bus by edge, layer and span. The PHY buses of
lane k lie on the top's north edge above that lane, the DUT port on the east
edge, and ``core_clk``, ``scan_clk``, the scan ports, ``test_mode``,
``scan_en`` and ``core_rst_n`` on the south edge. The lane has its PHY pins
on its north edge and its core-side pins on its south edge, towards its lane
agent.

.. include:: pin_map.inc

Clocks
------

Each clock enters on a separate port. Insertion counts from that port to each
register and SRAM clock pin of the clock, the lanes' trees included, without
the on-chip variation derates. It was measured by flat timing of the routed
top of run release-2 with each lane's netlist and SPEF under its instance, with
the constraints read without driving cells (``make own-top``, which also
describes the fast corner).

==================  =========================  ==============  ==============  ========
Clock               Entry                      SS mean, max    FF mean, max    Limit
==================  =========================  ==============  ==============  ========
``core_clk``        south edge, 11.05 um       505.5, 573.7    317.5, 350.1    650 ps
``tx_clk``          north edge, 212.84 um      288.1, 293.4    174.7, 179.2    380 ps
``rx_clk_<k>``      north edge, above lane k   155.4, 158.1    91.5, 93.8      380 ps
``dut_clk``         east edge, 24.88 um        280.4, 293.2    145.8, 154.7    budgets
``scan_clk``        south edge, 10.96 um       not measured    not measured    none
==================  =========================  ==============  ==============  ========

Each partition's clock pins see the arrivals below, taken at the first cell
inside the partition on the pin's net. The lane's own tree adds the rest: 138
ps (mean) of ``core_clk``, 185 ps of ``tx_clk`` and 126 ps of ``rx_clk`` at SS.

==================  =========================  =========================
Partition pin       SS, eight partitions       FF, eight partitions
==================  =========================  =========================
``core_clk``        362.9 to 364.7 ps          236.0 to 237.6 ps
``tx_clk``          97.0 to 97.9 ps            62.0 to 62.6 ps
``rx_clk``          25.4 to 25.6 ps            16.0 to 16.1 ps
==================  =========================  =========================

The ``core_clk`` insertion is held to 650 ps so that both adapters' trees match
at the chip clock root. The chip's tree must deliver ``core_clk`` to both
adapters' ports with equal delay, and the second adapter must see a mean
insertion of 505.5 ps at SS and 317.5 ps at FF behind its port. The limit
applies before scheduled offsets. Two groups are offset on purpose, as the
clock schedule record gives: the 16 staging banks' clock pins at -90 ps and
the tag table's at -45 ps from the mean of the other ``core_clk`` sinks
(-91.2 and -41.1 ps measured). The functional clocks are asynchronous to each
other, and the chip must not relate them.

Port budgets
------------

The budgets count from each clock at its port, because each of these clocks
arrives beside its data. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 2 fF in the sign-off timing, and you must not drive
the ports more weakly or load them more heavily than that.

=======================================  ============  ==================  ==================
Top ports                                Clock         Input delay (ns)    Output delay (ns)
=======================================  ============  ==================  ==================
``phy<k>_rx_data``, ``phy<k>_rx_ctrl``   ``rx_clk_k``  0.2 min, 1.5 max
``phy<k>_tx_data``, ``phy<k>_tx_ctrl``   ``tx_clk``                        0 min, 1.6 max
``dut_in_*``, ``dut_out_ready``          ``dut_clk``   0.3 min, 2.5 max
``dut_out_*``, ``dut_in_ready``          ``dut_clk``                       0 min, 2.5 max
``scan_in``                              ``core_clk``  0 min, 0.4 max
every port in shift                      ``scan_clk``  0 min, 3.3 max      0 min, 3.3 max
=======================================  ============  ==================  ==================

The functional ``scan_in`` budget counts from the mean ``core_clk`` arrival
at the registers instead. In shift, ``scan_in`` counts from ``scan_clk`` at
its port like every other port, and the top's hold cells delay each input
past the ``scan_clk`` insertion of the registers that it reaches. The
top's sign-off times shift with this port reference. The resets are bounded
by ``set_max_delay`` of 833 ps from their ports, ``scan_in`` by one
``tx_clk`` period of 3,333 ps, and ``scan_out`` by 833 ps from its last flop.
Each exception has its reason in the constraints.

The lane's own budgets count from the mean clock arrival at its registers.
Its PHY inputs take -0.1 ns min and 1.55 ns max against ``rx_clk``, its PHY
outputs 0 ns min and 2.03 ns max against ``tx_clk``, its core-side ports
0 to 0.4 ns against ``core_clk`` (outputs -0.03 to 0.4 ns), and every port
0 to 3.3 ns in shift, with the same driver and load. The top's hold cells
delay its inputs on the way down, so the lane's PHY and chain inputs arrive
later than the lane's budgets give. Those paths are timed whole only at the
top, through the lane views, and by the flat timing.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are both 1, and ``scan_clk`` runs
at up to 100 MHz. In functional mode both must be 0.

===================  ==================================================================
Scan chains          Top ports
===================  ==================================================================
Lane k, 4 chains     ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``, k = 0 to 7
Top, 8 chains        ``scan_in[39:32]`` and ``scan_out[39:32]``
===================  ==================================================================

The lane's four chains are stitched by location after placement. Each holds
about 1,700 flops at depth 26 (run lane-3 counted 1,623 or 1,624 at depth 24).
The flops are ordered by clock domain from the PHY side towards the core side,
so that a chain crosses each domain boundary once. A chain passes a lockup
latch (``scan_lockup_*``) where it changes clock tree, which took 2 latches in
lane-3, and no chain ends on the first stage of a synchronizer. The reset
synchronizers are the only registers outside the chains.

Resets
------

The adapter has one active-low reset per clock domain: ``core_rst_n``,
``tx_rst_n``, ``rx_rst_n_0`` to ``rx_rst_n_7`` and ``dut_rst_n``. Each is
asynchronous at its pin and asserts at once.

At power-on, assert every reset with every clock running and release them in
any order. Each domain leaves reset two edges of its own clock after its pin
is released. The dual-clock FIFOs reset both of their sides through a handshake,
so neither side accepts a transfer until both are released. After a reset
ends, the first access in the first cycle is served normally.

You may also assert any reset alone, for any width down to one cycle, with its
clock running or stopped, while the other domains run. A port closes at once
on its own domain's reset, and at the second edge of its clock after a reset
behind it asserts. What each reset alone does is given in the interface
specification, section Reset of one domain alone. A core reset makes each lane
end its connection as after a credit timeout, a ``tx_rst_n`` or
``rx_rst_n_<k>`` looks to the top like a lost connection on the lanes
concerned, whose frames are then sent again from staging, and a ``dut_rst_n``
clears the DUT FIFOs.

Power
-----

The top's supply pins (``VDD`` and ``VSS``) are on M7, and its M7 straps join
the lanes' M6 supply pins. Static IR drop is at most 2.5% per rail from the
top's pins to any cell. The drops of the two levels add, so the limit is
shared.

===============  ========  =============  ============  =====================================
Level            Share     IR drop        Power         Run
===============  ========  =============  ============  =====================================
``ssa_lane``     1.0%      0.32%          3.32 mW       release-2
``ssa_top``      1.5%      0.85%          217.6 mW      release-2, with eight lanes
===============  ========  =============  ============  =====================================

Power is the workload run's figure, and the top's counts each lane with the
lane's own figure.

The drop analysis counts 4 mW for each ``fakeram_256x64`` (16 staging banks and
the tag table) and 2 mW for each ``fakeram7_128x64`` (the two descriptor
queues), 72 mW of macros in all. The chip's grid must deliver the supply at
the adapter's M7 pins, outside this budget.

Hold buffers
------------

Hold buffers (every HB cell) by path class, from ``make hold-classes-lane``
and ``hold-classes-top`` on the final databases of release-2, as shares of each
level's cell area (3,796.6 um2 in the lane, 20,490.5 um2 in the top's own
logic).

=============  ===================================  ===================================
Class          Lane                                 Top
=============  ===================================  ===================================
SRAM inputs    none                                 115 cells, 7.3 um2, 0.04%
Scan shift     2,005 cells, 117.0 um2, 3.08%        3,110 cells, 183.8 um2, 0.90%
Boundary       473 cells, 37.6 um2, 0.99%           432 cells, 27.0 um2, 0.13%
Crossing       46 cells, 3.4 um2, 0.09%             70 cells, 5.2 um2, 0.03%
Other          none                                 1,328 cells, 94.6 um2, 0.46%
Total          2,524 cells, 158.0 um2, 4.16%        5,055 cells, 317.8 um2, 1.55%
Margin to 7%   2.84 points                          5.45 points
=============  ===================================  ===================================

SRAM models
-----------

The top's 19 SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_128x64``.
The kit gives them a LEF view and a typical Liberty view only, with no
layout and no slow or fast corner. The top's constraints
derate their delays by 10% both ways in place of the missing corners, and the
drop analysis takes the fixed powers above. Every figure that passes through
an SRAM is therefore an estimate: the SRAM paths in the top's setup and hold
slack and in the top's Liberty views, the tag table's one-cycle lookup, the
``core_clk`` insertion at the SRAM clock pins, the SRAM share of the power
and IR drop, and the SRAM cells of the GDS, which are empty. You must place
the real memories' layouts and check their timing against these paths before
tape-out.

Checks not run
--------------

- No check compares the top's Liberty views with the routed top. The lane view
  check covers the lane only, leaves out the ports named above and the four
  arcs that capture on a falling edge, and does not read the clock tree,
  pulse width or period arcs.
- DRC and LVS of the merged top GDS with real SRAM layouts, which the kit
  lacks. LVS from LEF views gives false opens, so none was run that way.
- Insertion of ``scan_clk``, which has no limit.
- A flat sign-off of both levels together, which the sign-off command does not
  make. The project's flat timing (``make own-top``) stands in for it, at SS
  and FF in both modes with recovery and removal.
