Release 2.0: the 1,300 MHz grade's release runs
===============================================

Each run below is ``make signoff-1300 SIGNOFF_ARGS=--release`` from a clean
clone with an empty ``build/``, an empty ``HOME`` and the system's ``PATH``,
alone on the machine (15 cores, 47 GB, no swap). The target builds the
grade's lane at 8 threads, then signs it off (4 threads) and runs its own
checks beside the top's layout (8 threads), then signs off the top
(8 threads) and runs the top's own checks. The machine's used memory was
sampled every 15 s.

grade-release-0 (commit 3ca3f88), stopped
-----------------------------------------

The clone stood in a folder with no locked specification beside it, so the
sign-off's ``lock`` check reported ``N/A`` and compared nothing. The run was
stopped once this was seen, after the lane's sign-off (SIGNOFF PASS) and the
lane's own checks, which had failed one item:

.. code-block:: text

   FAIL  SS max: 616 arcs, 2 outside 5 ps optimistic or 50 ps pessimistic; most optimistic 5.2 ps at
         phy_tx_data[38] rise to scan_clk (view 470.6, layout 475.8), ...

The lane view check compares each clock-to-output arc of the lane's Liberty
view with the routed lane's own timing at the constraints' 2 fF load. Both
arcs outside were ``phy_tx_data[38]``'s, to ``scan_clk`` and ``tx_clk``
(5.1 ps). Its port buffer stood 7 um from the pin, and the view's load axis
for that output begins at 1.44 fF, the capacitance of the wire from the
buffer to the pin: the view leaves that wire out of the arc, and the top
reads the axis as its own load. Timed in one session, the routed lane gave
417.5, 423.2 and 438.1 ps at loads of 0, 1.44 and 5.76 fF, where the view
gives 419.7 ps at 1.44 fF and 435.5 ps at 5.76 fF. Upsizing the inverter
ahead of the buffer left the error at 5.1 ps, so the driver's slew was not
the cause. In the 1,200 MHz lane the largest such wire is 1.45 fF, at
``rxq_data[57]``, and the check's worst arc there is 3.5 ps.

Placement leaves a port buffer anywhere on the line from its driver to its
pin, which costs the same wire. At a grade other than 1,200 MHz the lane's
placement now moves each output's port buffer to its pin after buffering and
holds it there (commit 5e2b04a): all 158 stood within 2.05 um of their pins,
the lane's flow slack went from +60.4 to +65.1 ps, and the lane view check
passed at SS, TT and FF with 4.4 ps at worst (``sts_crc_errors[5]``, whose
port is driven by a hold cell). The 1,200 MHz lane rebuilt unchanged
(+106.461181 ps, 2,524 hold cells, LEF 10d3afb0).

grade-release-1 (commit 5e2b04a), failed on the top's record
-------------------------------------------------------------

The clone stood beside the lock. The lane passed with the release bars, and
so did its own checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssa_lane_1300: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top passed every check but one:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       31 of 32 items passed, 0 s
         fail power_mw: 233.97, recorded as 205.9 (within 4.12)
   SIGNOFF FAIL ssa_top_1300 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   signoff-1300: both levels of the grade in 5991 s, exit 2

The recorded 205.9 mW came from grade-top-1, in which the lane's GDS had not
been judged by a run of its own (the ``levels`` failure of record r10), so
the sign-off counted each lane only with what its Liberty view states. Here
each lane counted with the 3.481 mW of its own run, as the report says
(``each ssa_lane counts with the 3.481 mW of its own run``): the macro power
rose from 147.0 to 174.9 mW, eight times 3.48 mW, and the top's own cells
gave 128.2 mW against 127.9 mW. 234.0 mW is also release 1.0's 217.6 mW
scaled by 1,300/1,200 (235.7 mW) within 1%. ``signoff run
signoff/ssa_top_1300.toml --record --only power`` on this run's build renewed
the figure, and the run was made again on the commit that records it.

The memory peaked at 30.9 GB used during the top's sign-off.

grade-release-2 (commit cfc9b34), signed off, one own check failed
------------------------------------------------------------------

The same target on the commit that records the power. Its layouts equal
grade-release-1's byte for byte (both levels' ``final.def`` hash alike), and
both levels passed with the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssa_lane_1300: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS ssa_top_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-1300: both levels of the grade in 6017 s, exit 2

The run took 6,017 s by the target's own count, and the machine's used
memory peaked at 29.9 GB, during the top's sign-off at 8 threads; no swap
was present. Every own check of the lane passed (cell mix, clock trees,
four-state RTL and netlist, scan shift through its four chains, lane
views), and every own check of the top but one:

.. code-block:: text

   FAIL  flat_shift_ff_hold: worst -24.9 ps on scan_clk, total -1976.0 ps

The three worst paths ran from ``scan_in[38]`` and ``dut_in_data[46]`` to
top registers in shift at FF. Their budgets count from the reference
register that the constraints' helper picks at the mean clock arrival when
the SDC is read, and the flat check read the SDC before the parasitics:
the helper chose the tag table's clock pin, which arrives at 253.2 ps at FF
with the wires, 87 ps ahead of the failing register's 340.7 ps. The
sign-off's own timing runs read the parasitics first. With the same order
in the flat check (commit 0393ec5), ``make own-top GRADE=1300`` on the same
databases passed all 80 of its items: flat setup at SS +42.7 ps, flat hold
at FF +9.2 ps in func and +4.2 ps in shift, removal +19.2 ps. Grade-4 of
record r10 had passed the old check with +7.6 ps; the lane changed since
then (port buffers at the pins), and so did the arrivals that the helper
ranked. The flat clock checks, which load the design the same way, gave
the same figures in both orders. A whole
``make signoff-1300`` at that commit has not yet run.

``make handoff GRADE=1300`` then wrote the hand-off set from the run's
databases in the same clone. The manifests name commit cfc9b34 with a clean
tree and ``speed grade 1300 MHz``; the lane view check passed again on the
handed-off files. Both LEF views have release 1.0's checksums (lane
``10d3afb0...``, top ``54108009...``). ``make path-classes GRADE=1300`` on
the run's sign-off parasitics gave each class's worst path (README, the
1,300 MHz grade's tables), and ``make top-picture GRADE=1300`` drew
``runs/top_1300.png``.

Figures of the run
------------------

=========================================  ============================
Figure                                     grade-release-2
=========================================  ============================
Lane setup and hold, func, SS and FF        +64.5 and +8.2 ps (FF)
Lane hold, shift, FF                        +9.0 ps
Top setup, func, SS                         +45.2 ps (+4.20 ns in shift)
Top hold, func and shift, FF                +10.4 ps, +10.4 ps
Lane cells, hold cells                      18,967 placed, 2,781 (4.52%)
Top cells, hold cells, SLVT                 139,757 placed, 5,045 (1.59%), 13.7%
core_clk insertion, skew (flat, SS)         552.7 ps max, 504.4 mean; 76.2 ps
Staging banks, tag table (record)           -90.2 ps (-85), -74.8 ps (-70)
Power, IR drop                              lane 3.48 mW, 0.31%; top 234.0 mW, 0.86%
Mutants caught                              lane 30 of 30 and 20 of 20; top 28 of 30
                                            and 16 of 20
Coverage, lines and branches                lane 98.9%, 98.9%; top 98.2%, 97.4%
=========================================  ============================

The tag table's built offset over the grade's top builds: -70.8 and
-71.5 ps in the two working-tree builds of record r10 that were measured,
and -74.8 ps in grade-release-1 and -2 (one layout), each within
15 ps of the record's -70 ps; the staging banks gave -84.5 and -90.2 ps
against -85 ps. The offset follows the feed that the tree script picks from
its trial nets, so it moves with the top's placement; the record bound
holds it.
