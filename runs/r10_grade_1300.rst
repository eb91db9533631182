1,300 MHz grade: first layouts and sign-off runs
================================================

The 1,300 MHz grade lays out release 1.1's function again with ``core_clk``
at 769.2 ps, in the 1,200 MHz outline, pins and partition row. The budget and
the planned fixes stand in the specification, section 1,300 MHz grade. Every
run below is a working-tree build in ``build/lane-1300`` and
``build/top-1300`` with 8 layout threads. None is a release run.

Synthesis
---------

Synthesis at 769.2 ps gave slightly fewer cells than release 1.1's at
833.25 ps, with more LVT and SLVT cells.

=====  ====================  ====================
Level  Release 1.1           1,300 MHz grade
=====  ====================  ====================
Lane   14,309 cells, 13 SLVT  14,293 cells, 87 SLVT
Top    95,905 cells, 322 SLVT 95,296 cells, 432 SLVT
=====  ====================  ====================

Runs
----

grade-1 (commit d156411, release 1.1's settings). The lane reached +45.8 ps
in the flow's final report. The top was +40.7 ps placed and +5.7 ps at
global route with ideal clocks, within 5% of the period, and -19.3 ps in the
flow's final report. A sign-off run of the lane's timing alone found
``scan_in[1]`` 10.2 ps short of hold in shift at FF, through its hold cell.
A first SDC also left the lane's chain inputs into the chain heads on
``rx_clk`` and ``tx_clk`` without a bound, so that the timer took edges
0.6 ps apart (-332 ps at placement): 769.2 ps and 3,333 ps have no common
period within reach. The lane's SDC bounds them by one lane period at such a
grade.

grade-2 (commit 8b4db55): the partitions 20 ps ahead of the band, the tag
table aimed at -75 ps, the configuration crossing timed 190 ps tighter in
the top's flow, and a delay cell behind every scan input. Flat timing of the
top passed in every mode and corner: setup +27.9 ps at SS, the configuration
crossing +146.3 ps (-16.3 ps planned without the fix), hold +9.2 ps at FF and
+3.1 ps in shift at FF. The lane's sign-off failed two checks:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
         fail reset/u_core_reset.stages[1]: ... stage 1 of 2 (u_elastic.u_fifo.u_handshake.u_ack_seen_a.first_stage)
         must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, ...
   FAIL  slack        38 of 39 items passed
         fail hold/shift/FF: -0.000808 ns (at least 0), scan_in[2] to u_rx_fifo.g_entry[1].word[9]$_DFF_P_/SI

The stitch now keeps a synchronizer's first stage away from a lockup latch
(commit 6bfa8a3). A first form of that rule also moved the configuration's
first stage in the 1,200 MHz lane, whose static crossing may feed a latch,
and changed that lane (2,907 hold cells against 2,524). The rule now leaves
static first stages alone, and the 1,200 MHz lane rebuilt with its release
figures. Where hold repair put a delay cell between a scan input and its
port buffer, the ECO stage delays the port's own load.

grade-3 (commit 6bfa8a3). Run grade-lane-1, ``signoff run
signoff/ssa_lane_1300.toml --record -j 4``, gave SIGNOFF PASS with 27
checks, setup +60.3 ps at SS and hold +8.7 ps. The top's flat timing failed
setup by 8.1 ps on one block-pool path (``u_tx_pool.release_in[4]`` to
``release_sum[4]``, 12 levels of full adders), which the flow's final report
also showed. The flow's ECO stage had timed it at +50.4 ps. Read in one
session, the path takes 1,246.1 ps with ``scan_en`` held at 0 and 1,175.0 ps
with it free, as every repair step of the flow leaves it (for hold repair of
shift paths): the timer then takes other arcs of the full adders. At the
grade, setup repair now holds ``scan_en`` at 0 in the functional mode
(commit c53d118).

grade-4 (commit c53d118). The lane's files came out byte for byte as in
grade-3. The top reached +38.7 ps in the flow's final report, and the ECO
stage saw the same figure. Every own check of the top passed (``make own-top
GRADE=1300`` with the grade's folders):

==========================================  ==========================
Check                                       Result
==========================================  ==========================
Flat setup, func at SS                      +41.4 ps
Flat hold, func at FF, shift at FF          +9.6 ps, +7.6 ps
core_clk insertion and skew                 547.3 ps, 62.3 ps
Staging banks and tag table offsets         -84.5 ps, -71.5 ps
tx_clk and rx_clk skew                      13.0 ps, 16.9 ps
SLVT share, hold cells                      11.6%, 1.64% of cell area
Scan shift                                  every chain, 0 wrong bits
==========================================  ==========================

Run grade-top-1, ``signoff run signoff/ssa_top_1300.toml --record -j 8``,
took 5,430 s and passed 28 checks, with setup +41.0 ps and hold
+10.0 ps, and failed one:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail ssa_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ssa_top_1300 (not signed off): 28 passed; failed: levels

grade-4 wrote the lane's GDS again after grade-lane-1 had judged it, since
the stage that writes it reran on a script change, although the lane's DEF
and views stayed byte for byte the same. The lane needs a sign-off run on
its current GDS, and the top a run after it. The grade's figures in
``runs/signoff.csv`` come from grade-lane-1 and grade-top-1.

The memory of the machine, sampled every 15 s, peaked at 29.6 GB used while
grade-top-1 ran at 8 threads beside the top's own checks.

What is open
------------

- A whole passing run of both grade levels in order, and then the release
  run from a clean checkout with ``make signoff-1300``, whose time and
  memory are not yet measured.
- ``make signoff`` at a commit of this job, with the two top runs in series.
- The partitions' lead over the band was not measured apart. The own clock
  check gives core_clk skew over all unscheduled registers (62.3 ps).
- Path classes of the grade from its sign-off parasitics were not run.
