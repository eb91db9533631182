Closure: clock schedule, clock mux and whole runs
=================================================

This round started with a whole run of ``make signoff`` with ``--record`` from
a clean checkout of commit 4889087 with an empty ``build/`` and 8 threads (run
whole-1). Its findings and those of the flat checks set the fixes below,
which were tried on flow builds of both levels (run top-4) before the second
whole run (whole-2).

Whole-1
-------

The lane passed every check but ``record``, which failed only because the open
item ``ssa_lane:record`` had nothing under it any more. The top failed five
groups:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1106 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_rst_n
   ERROR sdc          0 of 1 items passed, 4721 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   (the same time-out)
   ERROR constrained  (the same time-out)
   ERROR clocks       (the same time-out)
   FAIL  levels       0 of 1 items passed, 0 s
           fail ssa_lane: build/signoff/ssa_lane/report.json says FAIL
   SIGNOFF FAIL ssa_top (not signed off): 23 passed; failed: clocks, electrical, sdc,
     constrained, exceptions, levels, record

The constraint audit at SS was still writing its table after an hour, while
flow builds and benches loaded the machine beside it, so four groups could not
run. The top's configuration now allows patience 6, and the whole runs are
made with nothing heavy beside them. Repair had moved one partition's
``tx_rst_n`` pin onto the port net. The own checks passed apart from the listed
flat shift hold (-48.0 ps at SS, -48.3 ps at FF) and the lane's clock shares.

Flat shift hold
---------------

Flat timing in shift mode, with the lane's netlist under ``u_lane0``, showed
where the hold miss came from. The lane's core clock mux was mapped to an
OA222 in consensus form, with ``A1`` on the inverted ``test_mode``, ``A2`` and
``C1`` on ``scan_clk``, ``B1`` on ``test_mode``, and ``B2`` and ``C2`` on
``core_clk``. With ``test_mode`` at 1 the output follows ``scan_clk`` alone,
but ``C2`` is not constant, so the timer keeps the arc from ``core_clk``. In
shift the top's own mux passes ``scan_clk`` into each partition's
``core_clk`` pin through the core trunk, so all 6,838 registers of lane 0 are
clocked by ``scan_clk`` twice, once late. The capture side of the worst path:

.. code-block:: text

   2.6    2.6 ^ scan_clk (in)
  12.7   15.3 ^ scan_clk_port_buffer/Y (BUFx12f_ASAP7_75t_L)
  30.7   46.0 ^ _101480_/Y (OA222x2_ASAP7_75t_L)
  ...           core_clk_trunk_0 to 3, core_clk_lanes, core_clk_lanes_0
  27.8  240.6 ^ u_lane0/clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
  29.1  279.1 ^ u_lane0/_14853_/Y (OA222x2_ASAP7_75t_SL)
   2.1  362.1 ^ u_lane0/u_tx_fifo.g_entry[20].word[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -3.0    slack (VIOLATED), launched at 254.7 ps through the lane's scan_clk pin

The clock mux wrapper now instantiates an inverter and an AO22, which
synthesis keeps. With ``test_mode`` at 1 the ``clk`` term's select is a
constant 0, so the arc is disabled in every timing of the block. Flat shift
hold then passed at +17.8 ps at SS and +5.2 ps at FF on the dev build. The
lane's own ``core_clk`` insertion fell from 201 to 138 ps (mean, SS), since
the fixed cells let the tree start at the mux.

Clock schedule
--------------

The early taps of the last round ended between -18 and -55 ps for the banks
and +72 ps for the descriptor SRAMs. Each SRAM group is now a subtree of its
own, fed from the core_clk tree net whose arrival lands it on its target, with
its delays learnt from each trial, delay buffers and a trimmed root. The
partitions' branch is delayed until the lane's registers end with the taps'
(two buffers), and the partitions' clock pins hang in pairs on their leaf
buffers. The record gives the routed offsets, -90 ps for the banks and -60 ps
for the tag table.

The ECO stage puts a buffer back between each input port and its loads. A
first version ran the full repair round for it, which touched 1017 cells and
took setup from +45.5 to +9.1 ps, so the repairs now run only where timing or
a limit is missed.

=====================================  =====================  =====================
Figure                                 Whole-1 (4889087)      Top-4 (flow build)
=====================================  =====================  =====================
Flat shift hold, SS and FF             -48.0, -48.3 ps        +17.8, +5.2 ps
Flat removal, FF                       not judged             +25.7 ps (shift)
TT clock slew, worst                   61.4 ps (u_lane4)      42.6 ps (bank 1 clk)
core_clk skew, flat                    115.9 ps               57.5 ps
core_clk insertion, flat               564.8 ps               561.5 ps
Bank offset, flat                      -18 to -55 ps (CTS)    -89.3 ps
Tag table offset, flat                 -3 ps (CTS)            -61.0 ps
Descriptor SRAMs                       +72 ps (CTS)           +2.7 ps (CTS)
Top hold cells, final                  13,748 (4.09%)         6,115 (1.95%)
Lane hold cells, final                 2,033 (3.54%)          2,537 (4.18%)
Top setup, flow, final                 +47.2 ps               +36.4 ps
=====================================  =====================  =====================

Hold cells are counted by master (every HB cell). Whole-1's own reports
counted them by name (13,612 and 2,044), which missed the cells that setup
repair places.

Hold cells by path class
------------------------

The classes come from ``make hold-classes-top`` and ``hold-classes-lane`` on
the final databases, as shares of each level's cell area.

=============  ======================  ======================
Class          Top, whole-1 / top-4    Lane, whole-1 / top-4
=============  ======================  ======================
SRAM inputs    0.23% / 0.12%           0 / 0
Scan shift     3.07% / 0.88%           2.39% / 3.08%
Boundary       0.38% / 0.37%           1.06% / 1.01%
Crossing       0.02% / 0.03%           0.09% / 0.09%
Other          0.38% / 0.55%           0 / 0
Total          4.09% / 1.95%           3.54% / 4.18%
=============  ======================  ======================

The early banks took about half of the SRAM input cells away, and the AO22
mux most of the top's scan shift cells. The lane's scan shift cells rose by
471 with the AO22 mux and its shorter ``core_clk`` tree; the paths behind them
were not analysed.

Whole-2
-------

The second whole run was started three times from clean checkouts of main.
The first start (f3e31c2) passed ``--record`` and ``--release`` together, which
the sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so it was stopped. The
second (4677bd8) failed the lane's slack check on one endpoint, hold in shift
at FF from ``scan_in[0]`` to its first flop, -1.7 ps, where the flow had kept
10 ps. The lane's ECO now puts a delay cell behind each scan input's port
buffer. The four-state check's RTL run also lacked the models of the clock
mux's new cells. The third start, at 7a5fc2a, is run whole-2.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed, 335 s
           note: survivor 8 (all): rtl/common/ssa_clock_mux.sv:21: u_core_clock.test_mode
                 stuck at 1 at pin B2 of u_tx_clock.u_select
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
     levels, faults, record

The lane also passed with ``--release`` in a run of its own on the same build
(``SIGNOFF PASS ssa_lane: 28 passed``). Its own checks all passed: hold cells
4.16% of the cell area, clock insertion 141.7 ps (``core_clk``), 189.8 ps
(``tx_clk``) and 129.0 ps (``rx_clk``) against the shares of 180, 230 and 230
ps, four-state and scan shift simulations clean.

The top passed every check in 74 minutes, the constraint audit included (61
minutes with nothing heavy beside it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 746 s
   PASS  slack        45 of 45 items passed, 751 s
   PASS  drc          3 of 3 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 3248 s
   PASS  exceptions   3 of 3 items passed, 4440 s
   PASS  clocks       10 of 10 items passed, 4440 s
   PASS  sdc          31 of 31 items passed, 4444 s
   PASS  constrained  19 of 19 items passed, 4445 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ssa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole run took 5,636 s. Two of the top's own checks failed in it, and both
were mended after the run and rerun on its build: the clock schedule record
gave the tag table -60 ps, where the routed top has -41.1 ps (the record now
gives -45), and the flat check's guard found the path delay group unjudged
(47.8 ps, now judged). At commit 6c4db05 the clock check passes all 11 items
and the flat check all 22 on whole-2's databases. The cell mix, four-state and
scan shift checks passed in the run.

=====================================  =====================  =====================
Figure                                 Whole-1 (4889087)      Whole-2 (7a5fc2a)
=====================================  =====================  =====================
Verdicts                               lane FAIL (record      SIGNOFF PASS at both
                                       row), top FAIL         levels
Setup, sign-off, SS                    lane +50.3 ps          lane +106.5, top +59.4 ps
Hold, sign-off, FF                     lane +8.2 ps           lane +1.4, top +7.1 ps
Flat shift hold, SS and FF             -48.0, -48.3 ps        +10.1, +2.2 ps
Flat removal, FF                       not judged             +25.7 ps (shift)
core_clk skew, flat                    115.9 ps               90.6 ps
core_clk insertion, flat               564.8 ps               573.7 ps
Bank and tag table offsets, flat       not built as groups    -91.2, -41.1 ps
TT clock slew, worst (flow)            61.4 ps                42.7 ps
Hold cells, by master                  lane 3.54%, top 4.09%  lane 4.16%, top 1.55%
Top IR drop, power                     not reached            0.85%, 217.6 mW
Mutants, lane / top                    28 of 30, 20 of 20 /   29 of 30, 20 of 20 /
                                       26 of 30, 14 of 20     27 of 30, 14 of 20
=====================================  =====================  =====================

Worst paths by class
--------------------

``make path-classes-lane`` and ``path-classes-top`` read whole-2's databases
with the sign-off run's parasitics and list the worst five endpoints of each
class. The worst of each, setup at SS and hold at FF, in ps:

=====================  ==========  =========  =====================  ==========  =========
Top class              Setup SS    Hold FF    Lane class             Setup SS    Hold FF
=====================  ==========  =========  =====================  ==========  =========
Staging read           +173.4      +92.9      Inputs                 +109.3      +12.0
Crossbar read          +98.3       +10.4      Outputs                +113.1      +19.7
Tag decision           +74.2       +168.8     core_clk               +111.6      +10.6
Bank inputs            +142.2      +31.9      tx_clk                 +599.9      +8.4
Tag inputs             +159.4      +21.3      rx_clk                 +1223.3     +9.8
Descriptor inputs      +124.8      +20.3
Partition inputs       +105.0      +34.6
Partition outputs      +59.4       +65.1
DUT inputs             +801.2      +217.1
DUT outputs            +1519.9     +201.5
=====================  ==========  =========  =====================  ==========  =========

These read the flow's constraints in the functional mode with ``scan_en`` at
0. The crossbar read's hold figure is a scan input (``SI``) of the next bank
register, which the functional mode still times.

Release runs, hand-off and CI
-----------------------------

On whole-2's build the lane passed ``signoff run --release`` (28 checks). The
top's release run passed 29 checks and failed ``record``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ssa_top: run once with --record, and commit it
   SIGNOFF FAIL ssa_top (not signed off): 29 passed; failed: record

The checkout's ``runs/signoff.csv`` had been returned to its committed state
during that run, so that ``make handoff`` would find a clean tree, and the
record check then read a file without whole-2's top rows. The design passed
every other release bar. The run must be made again on a checkout that holds
the committed rows, and no release is declared until it passes.

``make handoff`` wrote the hand-off set from whole-2's databases in the clean
checkout, and both manifests name commit 7a5fc2a with a clean tree. CI
(``.ci/run`` with an empty ``HOME``) passed on commit 69a9da9 in 1,409 s with
the test command's jobs side by side, while the top's release run took the
rest of the machine.
