Integration notes
=================

Sukkur-SSA is delivered as one hardened block, ``ssa_top``, which contains
eight copies of the hardened lane partition ``ssa_lane``. The chip carries two
adapters, one for each host wide port. Each sits with its lanes towards the
PHYs on its north edge, its DUT port towards the emulator cable receiver on its
east edge, and its ``core_clk`` entry at its southwest corner. Ports, formats
and registers are given in the interface specification, and the design and its
budgets in the specification.

Hand-off views
--------------

The Makefile builds every view from the routed database of its level. None of
them is kept in the repository. ``make flow-lane`` builds the lane's views in
``build/lane``, and ``make flow-top`` the top's in ``build/top``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - View
     - ``ssa_lane``
     - ``ssa_top``
   * - GDS
     - the routed and filled lane, merged with the kit's cell layouts in
       KLayout
     - the routed and filled top with the eight lanes merged in; the SRAM
       cells stay empty, since the kit ships ``fakeram`` as LEF only
   * - LEF
     - abstract of the routed lane, pins and routing blockages on M1 to M6
     - not built yet
   * - Liberty
     - slow (SS, 0.63 V, 100 C), typical (TT) and fast (FF), each written from
       the routed lane in a session of its own
     - not built yet
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
     - routed Verilog netlist with the top's eight chains stitched
   * - SPEF
     - parasitics extracted from the routed lane
     - parasitics extracted from the routed top
   * - SDC
     - one file per mode, ``func`` and ``shift``
     - one file per mode, ``func`` and ``shift``
   * - Clock schedule record
     - none, the lane has no scheduled offsets
     - ``doc/clock_schedule.rst``: no offset group is built, and the record
       gives the routed slack behind that choice
   * - Hold-buffer area
     - 3.76% of the cell area at depth 24 (run lane-3)
     - 6.85% of the cell area (run top-2)

Each Liberty view is written with one corner loaded, because with several
corners loaded every view would take the slow corner's delays. Its SDC leaves
out the driving cells, because the top drives the lane's ports itself. The
views also time ``scan_clk``, so that the top's ``shift`` mode finds arcs
through the lanes. A top timed with the lane's Liberty leaves out the paths
inside the lanes. The project's flat timing reads both levels' netlists and
each lane's SPEF under its instance, and that is the timing to trust across
the boundary.

The lane views that the run records describe were built at depth 24 (run
lane-3). The package now sets depth 26, and no run record yet covers the lane
at that depth.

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

Clocks
------

Each clock enters on a separate port. Insertion counts from that port to each
register of the clock, the lanes' trees included. The specification, section
Clock trees, gives the lanes' measured share of each.

==================  ========================  ==============================  ==========
Clock               Entry                     Insertion                       Skew
==================  ========================  ==============================  ==========
``core_clk``        southwest corner          650 ps                          120 ps
``tx_clk``          north edge centre         380 ps                          60 ps
``rx_clk_<k>``      north edge, above lane k  380 ps                          60 ps
``dut_clk``         east edge                 bounded by the port budgets
``scan_clk``        south edge                no limit, shift mode only
==================  ========================  ==============================  ==========

The ``core_clk`` insertion is held to 650 ps so that both adapters' trees match
at the chip clock root. The limit applies before scheduled offsets, which add up
to 150 ps at the groups listed in the clock schedule record. The functional
clocks are asynchronous to each other, and the chip must not relate them.

The port budgets are given in the specification, section Port budgets. The PHY
budgets and the DUT budgets count from each clock at its port, because each
of these clocks arrives beside its data.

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
synchronizers are the only registers outside the chains. No run record yet
covers the top's own chains.

Resets
------

The adapter has one active-low reset per clock domain: ``core_rst_n``,
``tx_rst_n``, ``rx_rst_n_0`` to ``rx_rst_n_7`` and ``dut_rst_n``. Each is
asynchronous at its pin. You may assert any of them alone, for any width down
to one cycle, with its clock running or stopped, while the other domains run.
No port accepts or offers a transfer while the logic behind it is in reset,
and the first access after a reset ends is served normally.

What each reset alone does is given in the interface specification, section
Reset of one domain alone. A core reset looks to each lane like a lost
connection, a ``tx_rst_n`` or ``rx_rst_n_<k>`` looks to the top like a lost
connection on the lanes concerned, whose frames are then sent again from
staging, and a ``dut_rst_n`` clears the DUT FIFOs.

Power
-----

The top's supply pins (``VDD`` and ``VSS``) are on M7, and its M7 straps join
the lanes' M6 supply pins. Static IR drop is at most 2.5% per rail from the
top's pins to any cell. The drops of the two levels add, so the limit is shared.

===============  ========  ===============================================
Level            IR drop   Covers
===============  ========  ===============================================
``ssa_lane``     1.0%      from the lane's M6 pins to its cells
``ssa_top``      1.5%      from the top's M7 pins to the lanes' pins and
                           to the top's cells and macros
===============  ========  ===============================================

The drop analysis counts 4 mW for each ``fakeram_256x64`` (16 staging banks and
the tag table) and 2 mW for each ``fakeram7_128x64`` (the two descriptor
queues), 72 mW of macros in all. The chip's grid must deliver the supply at
the adapter's M7 pins, outside this budget.

Not done yet
------------

The lane is signed off at depth 26 (run lane-4). The top is routed, filled and
merged to GDS (run top-2), and its whole sign-off run is recorded in
``runs/`` with its misses. The top's own LEF and Liberty views are not built,
and the SRAM cells are empty in its GDS because the kit ships no layout for
them. The open items stand in ``signoff/pending``.
