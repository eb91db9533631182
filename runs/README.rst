Runs
====

Each row is one flow or sign-off run that decided something. Slack is at SS
for setup and FF for hold, in ps, from the flow's own timing unless the row
says sign-off. Records explain the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - lane-1
     - 38a6d90
     - ``ssa_lane``, depth 24
     - placement
     - +144.6
     - 0
     - not timed
     - not routed
     - not routed
     - core 48.4 x 96.4 um, 70.5%
     - :doc:`r01_first_placement`
   * - top-1
     - 1b378a3
     - ``ssa_top``, depth 24
     - global route
     - -67.8
     - -2689
     - not timed
     - 0
     - not routed
     - die 421.6 x 263.0 um, 63.9%
     - :doc:`r01_first_placement`
   * - lane-2
     - 9dfd25c
     - ``ssa_lane``, depth 24
     - global route (failed)
     - not reached
     - not reached
     - not reached
     - 24% of the die over capacity
     - not routed
     - core 48.4 x 96.4 um
     - :doc:`r02_lane_routing`
   * - lane-3
     - 2517284
     - ``ssa_lane``, depth 24
     - routed, filled, GDS and views; sign-off groups slack, electrical, clocks, placement, routing
     - +4.3 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 3,575 um2 of cells, 75.5% final
     - :doc:`r02_lane_routing`
   * - lane-4
     - d3dcfbe
     - ``ssa_lane``, depth 26
     - whole sign-off, SIGNOFF PASS
     - +5.5 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - die 52.27 x 102.06 um, 3,789 um2 of cells
     - :doc:`r03_lane_signoff`
   * - top-2
     - 4561a68
     - ``ssa_top``, depth 26
     - routed, filled, GDS; sign-off groups slack, electrical, placement, routing
     - +36.9 (flow), +43.7 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - die 435.46 x 269.73 um, 21,572 um2 of cells
     - :doc:`r04_top_routed`
   * - top-3
     - 4561a68
     - ``ssa_top``, depth 26
     - whole sign-off of top-2
     - see record
     - see record
     - see record
     - 0
     - see record
     - as top-2
     - :doc:`r04_top_routed`
   * - depths-1
     - 1e3a944
     - both benches
     - ``make bench-depths`` at depths 6, 7, 24 and 26
     - all 8 lane runs and 11 top runs pass at each depth
     - 
     - 
     - 
     - 
     - 
     - 
   * - whole-1
     - 4889087
     - both levels, depth 26
     - ``make signoff --record`` from a clean checkout; lane all but the record
       row passed, top failed electrical and four groups timed out
     - lane +50.3, top +47.2 (flow)
     - 0
     - lane +8.2 (sign-off)
     - 0
     - 0
     - lane 3,754 um2 of cells
     - :doc:`r05_closure`
   * - top-4
     - 138cd65
     - ``ssa_top`` on the lane at f8c13d1, depth 26
     - flow build: clock mux, SRAM group subtrees, partition delay, ECO; own
       clock and flat checks
     - +36.4 (flow)
     - 0
     - +11.0 (flow), flat shift +5.2
     - 0
     - not run
     - 20,575 um2 of cells
     - :doc:`r05_closure`
   * - whole-2
     - 7a5fc2a
     - both levels, depth 26
     - ``make signoff --record`` from a clean checkout; SIGNOFF PASS at
       ``ssa_lane`` and ``ssa_top``
     - lane +106.5, top +59.4 (sign-off)
     - 0
     - lane +1.4, top +7.1 (sign-off)
     - 0
     - 0
     - lane 3,797 um2, top 20,491 um2 of cells
     - :doc:`r05_closure`
   * - release-lane
     - 7a5fc2a
     - ``ssa_lane``
     - ``signoff run --release`` on whole-2's build; SIGNOFF PASS
     - as whole-2
     - 
     - 
     - 
     - 
     - 
     - :doc:`r05_closure`
   * - release-top
     - 7a5fc2a
     - ``ssa_top``
     - ``signoff run --release`` on whole-2's build; 29 checks passed,
       ``record`` failed: the checkout's ``runs/signoff.csv`` had been reverted
       during the run
     - as whole-2
     - 
     - 
     - 
     - 
     - 
     - :doc:`r05_closure`
   * - release-1
     - 0a20cd0
     - both levels, depth 26
     - ``make signoff`` with ``--release`` from a clean checkout; SIGNOFF PASS
       at ``ssa_lane`` and ``ssa_top``, every own check passed; release 1.0
     - lane +106.5, top +59.4 (sign-off)
     - 0
     - lane +1.4, top +7.1 (sign-off)
     - 0
     - 0
     - lane 3,797 um2, top 20,491 um2 of cells
     - :doc:`r06_release`
   * - release-2
     - ad94c64
     - both levels, depth 26
     - ``make signoff`` with ``--release`` from a clean checkout, after the
       lane's scan_clock run and the top bench's new steps; SIGNOFF PASS at
       ``ssa_lane`` and ``ssa_top``, every own check passed; mutants lane 30 of
       30 and 19 of 20, top 28 of 30 and 16 of 20; release 1.0
     - lane +106.5, top +59.4 (sign-off)
     - 0
     - lane +1.4, top +7.1 (sign-off)
     - 0
     - 0
     - lane 3,797 um2, top 20,491 um2 of cells
     - :doc:`r07_release_2`
   * - eco1-stage-1
     - 369bc64
     - ``ssa_lane``, ECO 1
     - ``make eco1-flow-lane FLOW_THREADS=8`` on release 1.0's routed lane:
       137 cells added, 127 removed, none moved, 14 added by repair, proof of
       the final netlist passed
     - +105.7 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 3,798 um2 of cells
     - :doc:`r08_eco1`
   * - eco1-layout-lane
     - 369bc64
     - ``ssa_lane``, ECO 1
     - sign-off with ``--only`` the layout and timing checks, before the bench
       patch; all 22 passed
     - +106.0 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 3,798 um2 of cells
     - :doc:`r08_eco1`
   * - eco1-layout-top
     - 1054452
     - ``ssa_top``, ECO 1
     - sign-off with ``--only`` the layout and timing checks, stopped after
       routing; frozen failed (a start equal to the final layout is refused),
       power and ir failed for want of the ECO lane's report, the rest passed
     - slack check passed (sign-off)
     - 0
     - slack check passed (sign-off)
     - 0
     - not reached
     - 20,491 um2 of cells
     - :doc:`r08_eco1`
   * - eco1-lane-1
     - 7404fb1
     - ``ssa_lane``, ECO 1
     - whole sign-off with ``--record``; SIGNOFF PASS, 28 checks; mutants 30 of
       30 and 19 of 20; own checks passed
     - +106.0 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 3,798 um2 of cells
     - :doc:`r08_eco1`
   * - eco1-top-1
     - 3154a8b
     - ``ssa_top``, ECO 1
     - whole sign-off with ``--record`` on a rebuild from an empty
       ``build/``; SIGNOFF PASS, 30 checks, 6,325 s; frozen: nothing added,
       removed or moved; own checks passed
     - +59.3 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 20,491 um2 of cells
     - :doc:`r08_eco1`
   * - eco1-release-1
     - 9b98f02
     - all four configurations
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone with an
       empty ``build/``, 9,376 s; SIGNOFF PASS at ``ssa_lane`` (28),
       ``ssa_top`` (30), ``ssa_lane_eco1`` (29) and ``ssa_top_eco1`` (31);
       own checks passed; ``make eco1-handoff`` wrote release 1.1's set
     - +106.0 lane, +59.3 top (sign-off)
     - 0
     - +9.5 lane, +7.2 top (sign-off)
     - 0
     - 0
     - lane 3,798 um2, top 20,491 um2 of cells
     - :doc:`r09_release_1_1`
   * - grade-lane-1
     - 6bfa8a3
     - ``ssa_lane`` at 1,300 MHz
     - ``signoff run signoff/ssa_lane_1300.toml --record -j 4``: SIGNOFF PASS (27)
     - +60.3 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 3,816 um2 of cells
     - :doc:`r10_grade_1300`
   * - grade-top-1
     - c53d118
     - ``ssa_top`` at 1,300 MHz
     - ``signoff run signoff/ssa_top_1300.toml --record -j 8``, 5,430 s:
       SIGNOFF FAIL, 28 passed, ``levels`` failed (the lane's GDS was written
       again after its run); own checks passed, flat setup +41.4
     - +41.0 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 20,448 um2 of cells
     - :doc:`r10_grade_1300`
   * - grade-release-0
     - 3ca3f88
     - both levels at 1,300 MHz
     - ``make signoff-1300 SIGNOFF_ARGS=--release`` from a clean clone with no
       lock beside it (``lock`` N/A); stopped after the lane's SIGNOFF PASS and
       a failed lane view check (``phy_tx_data[38]`` 5.2 ps optimistic)
     - lane only
     - 0
     - lane only
     - 0
     - 0
     - lane 3,816 um2 of cells
     - :doc:`r11_release_2_0`
   * - grade-release-1
     - 5e2b04a
     - both levels at 1,300 MHz
     - ``make signoff-1300 SIGNOFF_ARGS=--release`` from a clean clone, 5,991 s:
       lane SIGNOFF PASS (28), own checks passed; top SIGNOFF FAIL on
       ``record`` alone (power 233.97 mW against a recorded 205.9 mW)
     - +64.5 lane, +45.2 top (sign-off)
     - 0
     - +8.2 lane, +10.4 top (sign-off)
     - 0
     - 0
     - lane 3,826 um2, top 20,558 um2 of cells
     - :doc:`r11_release_2_0`
   * - grade-release-2
     - cfc9b34
     - both levels at 1,300 MHz
     - ``make signoff-1300 SIGNOFF_ARGS=--release`` from a clean clone, 6,017 s,
       29.9 GB peak: SIGNOFF PASS at ``ssa_lane_1300`` (28) and
       ``ssa_top_1300`` (30); every own check passed except the flat shift hold at FF
       (-24.9 ps), which passed at +4.2 ps at commit 0393ec5 on the same
       databases; ``make handoff GRADE=1300`` wrote the set
     - +64.5 lane, +45.2 top (sign-off)
     - 0
     - +8.2 lane, +10.4 top (sign-off)
     - 0
     - 0
     - lane 3,826 um2, top 20,558 um2 of cells
     - :doc:`r11_release_2_0`
   * - repair-1 lane
     - ced96f9
     - ``ssa_lane``, release 1.2
     - ``make signoff SIGNOFF_ARGS=--record`` (lane steps; make stopped before
       the top's step): SIGNOFF PASS (27, ``record`` written), own checks
       passed
     - +98.8 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - die 52.27 x 102.33 um, 3,773 um2 of cells
     - :doc:`r12_release_1_2`
   * - repair-1 top
     - 49b9020
     - ``ssa_top``, release 1.2
     - ``signoff run signoff/ssa_top.toml -j 8 --record`` on repair-1's build,
       with the shift budgets from the mean register arrival, 6,474 s: SIGNOFF
       PASS (29, ``record`` written); own checks passed once the clock
       schedule record held the tag table at -60 ps
     - +43.5 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 21,197 um2 of cells
     - :doc:`r12_release_1_2`
   * - repair-1 lane again
     - 16228a3
     - ``ssa_lane``, release 1.2
     - ``signoff run signoff/ssa_lane.toml -j 8`` on repair-1's build with the
       last bench tests, 358 s: SIGNOFF PASS (28, ``record`` within bounds),
       mutants 30 of 30 and 20 of 20
     - +98.8 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 3,773 um2 of cells
     - :doc:`r12_release_1_2`
   * - repair-release-1
     - d7a8b24
     - both levels, release 1.2
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone, 6,128 s:
       SIGNOFF PASS at ``ssa_lane`` (28) and ``ssa_top`` (30), own checks
       passed
     - +98.8 lane, +43.5 top (sign-off)
     - 0
     - +1.9 lane, +10.3 top (sign-off)
     - 0
     - 0
     - lane 3,773 um2, top 21,197 um2 of cells
     - :doc:`r12_release_1_2`
   * - credit-1
     - 2c7a900
     - both levels, release 1.3
     - ``make flow``; lane sign-off slack, clocks and electrical passed; own lane view check failed (``rxq_data[38]`` 8.9 ps fast at SS)
     - +16.5 lane (sign-off), +34.1 top
     - 0
     - +9.4 lane (sign-off)
     - 0
     - 0
     - lane 3,895 um2 of cells
     - :doc:`r13_release_1_3`
   * - credit-2
     - aba3746
     - both levels, release 1.3
     - ``make flow``; own lane view check failed (``rxq_data[13]`` 6.2 ps fast at SS)
     - +101.1 lane, +50.5 top
     - 0
     - +9.9 lane, +10.4 top
     - 0
     - 0
     - lane 3,836 um2 of cells
     - :doc:`r13_release_1_3`
   * - credit-3
     - 2706f19
     - both levels, release 1.3
     - ``make flow`` and own checks passed; ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS at ``ssa_lane`` (27), top's run stopped as the pins had moved
     - +47.1 lane (sign-off), +44.1 top
     - 0
     - +9.5 lane (sign-off)
     - 0
     - 0
     - lane 3,836 um2 of cells
     - :doc:`r13_release_1_3`
   * - credit-4
     - fb23ab1
     - both levels, release 1.3, release 1.2's pins
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL at ``ssa_lane``, shift hold at FF (``scan_in[1]`` -16.6 ps)
     - +48.0 lane, +60.8 top
     - 0
     - -22.0 lane (sign-off, SS)
     - 0
     - 0
     - lane 3,823 um2 of cells
     - :doc:`r13_release_1_3`
   * - credit-5
     - 584ec4f
     - both levels, release 1.3
     - ``make signoff SIGNOFF_ARGS=--record``, 4,377 s: SIGNOFF PASS at ``ssa_lane`` (27) and ``ssa_top`` (29), own checks passed
     - +9.2 lane, +36.7 top (sign-off)
     - 0
     - +10.3 lane, +1.0 top (sign-off)
     - 0
     - 0
     - lane 3,843 um2, top 21,120 um2 of cells
     - :doc:`r13_release_1_3`
   * - credit-release-1
     - 59093ad
     - both levels, release 1.3
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone, 4,734 s:
       SIGNOFF PASS at ``ssa_lane`` (28) and ``ssa_top`` (30), own checks
       passed
     - +9.2 lane, +36.7 top (sign-off)
     - 0
     - +10.3 lane, +1.0 top (sign-off)
     - 0
     - 0
     - lane 3,843 um2, top 21,120 um2 of cells
     - :doc:`r13_release_1_3`
