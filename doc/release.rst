Release notes
=============

Sukkur-SSA is an eight-lane SAS-4 wide-port speed adapter in ASAP7. It keeps
eight host lanes linked at line rate and moves their frames through a 32 KB
staging memory of 16 SRAM banks to a 128-bit emulator port, with a 1.2 GHz
core clock. It is delivered as two hardened levels: the lane partition
``ssa_lane``, placed eight times, and the top ``ssa_top`` with the lanes and
19 SRAMs.

Release 1.3
-----------

Release 1.3 is release 1.2 with the lane's count of host credit mended, laid
out again at both levels from the RTL on release 1.2's outlines and pins.
Record ``runs/r13_release_1_3.rst`` gives the cause, the layouts and the
runs. At the ports:

- When the host's ``RRDY`` is decoded in the tx_clk cycle in which the lane
  starts a frame, the lane keeps the count of host credit as it was. Release
  1.2 counted the ``RRDY`` and lost the frame's use of the credit, so it could
  send a frame that the host had no room for (interface specification, Link
  protocol, steps 2 and 3).
- The top's sign-off times every port in shift from ``scan_clk`` at its
  port, as the integration notes give the budgets.

Run credit-5 built both levels from commit 584ec4f and signed them off under
``make signoff SIGNOFF_ARGS=--record`` in 4,377 s:

.. code-block:: text

   SIGNOFF PASS ssa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of both levels passed on the same build.

=====================================  ===============================================
Figure (credit-5)                      Result
=====================================  ===============================================
Setup at SS, sign-off                  lane +9.2 ps, top +36.7 ps
Hold at FF, sign-off                   lane +10.3 ps, top +1.0 ps, in both modes
Shift hold of the top, sign-off        +22.8, +10.8, +1.0 ps at SS, TT, FF, every
                                       port timed from ``scan_clk`` at its pin
Flat timing, own check                 func setup +38.6 ps on ``core_clk``, hold at FF
                                       +7.7 ps in both modes
core_clk insertion and skew, flat      549.6 ps (limit 650), 79.0 ps (limit 120)
Clock schedule offsets, flat           banks -107.7 ps, tag table -65.5 ps
Hold buffers                           lane 4.92%, top 4.44% of the cell area
IR drop and power                      lane 0.31%, 3.37 mW; top 0.81%, 217.8 mW
Size                                   304,271 logic instances and 19 SRAMs
Mutants caught                         lane 30 of 30 and 20 of 20, top 27 of 30 and
                                       17 of 20
=====================================  ===============================================

Release 1.3 is commit ``59093ad`` (59093aded3acb14b65ae63cd875ab0f98dc7f942).
From a clean clone of it with an empty ``build/``, an empty ``HOME`` and the
system's ``PATH``, ``make signoff SIGNOFF_ARGS=--release`` (run
credit-release-1, 4,734 s) rebuilt both levels with credit-5's layout figures
and signed both off with the release bars:

.. code-block:: text

   SIGNOFF PASS ssa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock was compared, nothing was open in ``signoff/pending``, every figure
lay within the ``record`` bounds of ``runs/signoff.csv`` (32 of 32 at the
top), and every own check of both levels passed in the same run.

``make handoff`` then wrote the hand-off set into ``build/handoff`` from the
run's databases in the same clean clone. The manifests name commit 59093ad
with a clean tree and the speed grade of 1,200 MHz. Both LEF views keep
release 1.2's checksums, since outlines, pins and supply pins are release
1.2's:

.. code-block:: text

   b33257033ba4b144617035b25ed72f2ea4ee298a96ecfa4716b1252a70e77cce  ssa_lane.gds
   c18018b7203d259936c9266ff6d4b2c53d0ade38281fd9a067f7cff0d5bb60b5  ssa_lane.lef
   1fce97c87027a48b528a5f959b9bed428ef4341e152bf7b3a141d37b1412aa17  ssa_lane.odb
   99a68d5160f6bd5ef5cbba5bc2c45d3f26a06d5ebe941bbea02df1d8457fd4c6  ssa_top.gds
   c9bb60797d3473e6e40116d13f228a16abc381a7c2fca85338d45410b5a3b95f  ssa_top.lef
   932e37e7223760feb6b9211c71e8db1f5aa7534fc397305af44c41b3c1e2ebb9  ssa_top.odb

Release 1.2
-----------

Release 1.2 is release 1.1's function with eleven defects repaired, laid
out again at both levels from the RTL. Record ``runs/r12_release_1_2.rst``
gives each defect, its repair and the bench test that fails on release 1.1.
At the ports:

- The lane answers every received frame before its ``DONE`` and ``CLOSE``,
  holds ``DONE`` on a connection that it opened until its frame has gone,
  takes an ``OPEN`` in the word after the ``CLOSE`` exchange once
  ``close_ack`` toggles, and ends with ``DONE`` and ``CLOSE`` a connection
  that the host accepts on an ``OPEN`` sent before a core reset.
- A host frame of which no word reaches the receive FIFO gets its ``RRDY``
  again, and the first frame after a core reset is taken.
- No lane sends an empty frame after runs of short DUT frames, and a disabled
  lane sends the frames queued on it, so it never holds the DUT port.
- A reset of one domain closes a running domain's ports at the second edge of
  that domain's clock, never between edges.
- The top's shift budgets count from ``scan_clk`` at its port.

Run repair-1 built both levels from commit ced96f9 and signed them off with
``--record``: the lane under ``make signoff SIGNOFF_ARGS=--record``, the top by
``signoff run signoff/ssa_top.toml -j 8 --record`` on the same build at
commit 49b9020, whose top sign-off times shift with the budgets counted from
the mean register arrival, as its locked limits give:

.. code-block:: text

   SIGNOFF PASS ssa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ssa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of both levels passed on the same build (``make own-lane``,
and ``make own-top`` once the clock schedule record held the tag table's
routed offset).

=====================================  ===============================================
Figure (repair-1)                      Result
=====================================  ===============================================
Setup at SS, sign-off                  lane +98.8 ps, top +43.5 ps
Hold at FF, sign-off                   lane +8.4 ps (func), +1.9 ps (shift); top
                                       +10.3 ps in both modes
Flat timing, own check                 func setup +46.6 ps on ``core_clk``, hold at FF
                                       +8.1 ps in both modes
core_clk insertion and skew, flat      568.9 ps (limit 650), 93.1 ps (limit 120)
Clock schedule offsets, flat           banks -96.8 ps, tag table -63.6 ps
Hold buffers                           lane 3.34%, top 4.01% of the cell area
IR drop and power                      lane 0.32%, 3.32 mW; top 0.74%, 217.8 mW
Size                                   297,040 logic instances and 19 SRAMs
Mutants caught                         lane 30 of 30 and 20 of 20, top 27 of 30 and
                                       16 of 20
=====================================  ===============================================

The lane's benches gained tests after that run, and ``signoff run
signoff/ssa_lane.toml -j 8`` at commit 16228a3 on the same build then gave
``SIGNOFF PASS ssa_lane: 28 passed``, with its ``record`` check within the
bounds just written and 30 of 30 and 20 of 20 mutants caught.

Release 1.2 is commit ``d7a8b24``. From a clean clone of it with an empty
``build/``, an empty ``HOME`` and the system's ``PATH``, ``make signoff
SIGNOFF_ARGS=--release`` (run repair-release-1, 6,128 s) rebuilt both levels
with repair-1's layout figures and signed both off with the release bars:

.. code-block:: text

   SIGNOFF PASS ssa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock was compared, nothing was open in ``signoff/pending``, every figure
lay within the ``record`` bounds of ``runs/signoff.csv``, and every own check
of both levels passed in the same run.

``make handoff`` then wrote the hand-off set into ``build/handoff`` from the
run's databases in the same clean clone. The manifests name commit d7a8b24
with a clean tree and the speed grade of 1,200 MHz, and both LEF views are
new:

.. code-block:: text

   bf0be58e5a8fa05e8474faecc154df49cbcdeb45dde0980e873093e964d07447  ssa_lane.gds
   c18018b7203d259936c9266ff6d4b2c53d0ade38281fd9a067f7cff0d5bb60b5  ssa_lane.lef
   2a4761e69ddd62f78b211daeaa40b9603afc986b8e10fe504432956b43721434  ssa_lane.odb
   ca564508a486b79218445e2e745b25b4c10ceb8e085ae4b6c1d47684738d5587  ssa_top.gds
   c9bb60797d3473e6e40116d13f228a16abc381a7c2fca85338d45410b5a3b95f  ssa_top.lef
   e292ef82bb0bea49852e37ce4e79abf4330688d4ce909cad68f6016260326a04  ssa_top.odb

The list under release 1.0 of what was not checked holds, except its item on
the cut frame, which ECO 1 closed.

Release 2.0, the 1,300 MHz grade (not yet declared)
---------------------------------------------------

Release 2.0 is release 1.1's function with ``core_clk`` at 1,300 MHz
(769.2 ps), laid out again in release 1.1's outline, pins and partition
row. The specification's section 1,300 MHz grade gives its budget and
fixes, ``runs/r10_grade_1300.rst`` its layouts and ``runs/r11_release_2_0.rst``
its release runs.

From a clean checkout of commit cfc9b34 with an empty ``build/``,
``make signoff-1300 SIGNOFF_ARGS=--release`` (run grade-release-2, 6,017 s,
29.9 GB peak) rebuilt both levels from the RTL and the ECO 1 patch and
signed both off with the release bars:

.. code-block:: text

   SIGNOFF PASS ssa_lane_1300: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssa_top_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock was compared, nothing was open in ``signoff/pending`` and every
figure lay within the ``record`` bounds of ``runs/signoff.csv``. Every own
check passed in that run except the top's flat hold in shift at FF
(-24.9 ps), which the flat check had judged against budgets whose reference
register was chosen before the wires were read. With the check mended
(commit 0393ec5), ``make own-top GRADE=1300`` on the same databases passed
every item (+4.2 ps). ``make handoff GRADE=1300`` wrote the hand-off set into
``build/handoff-1300`` from the run's databases; the manifests name commit
cfc9b34, a clean tree and the grade, and both LEF views keep release 1.0's
checksums:

.. code-block:: text

   88fc99e107251be8c490afcfd4051d17ca883a25a411f4b2f8955834e351f6c5  ssa_lane.gds
   10d3afb04c59205252daf35feb2a75fc4f04592a55109dcff1f532dc34f766bc  ssa_lane.lef
   04b3a9d1668a39213c4c31157afa0584537dbfa1a3a3e328a3c9a5a93bd67ab2  ssa_top.gds
   5410800955ed783174c8e645058b96cdbb7d82212bb09b4119214d5e097d792a  ssa_top.lef

Release 2.0 is deferred until the grade is laid out and signed off again
with release 1.2's function, which repairs defects that the grade's layout
still holds. The list under release 1.0 of what was not checked holds for the
grade too, with the lane view check's worst arc at 4.4 ps of the 5 ps it
allows.

Release 1.1
-----------

Release 1.1 is commit ``9b98f02`` (9b98f0234a23453016e94b22432bd2728e63ce3d):
release 1.0 with ECO 1. When the full receive FIFO cut a frame, release 1.0's
lane wrote no last word for it, where the interface specification (section
Word FIFO words) asks for a last word marked bad, so the top joined the part
already delivered to the next frame. ECO 1 changes the lane's link layer on
release 1.0's routed lane: one new flop, 137 new cells and 14 repair buffers,
127 cells removed, none moved, 494 nets routed again. It keeps every other
cell, the clock trees, the ports, the pins and the outline, and the top's
layout whole. The ECO's record, with its stage, goals and runs, is
``runs/r08_eco1.rst``.

From a clean checkout of the release commit with an empty ``build/``,
``make signoff SIGNOFF_ARGS=--release`` (run eco1-release-1, 9,376 s) rebuilt
release 1.0's two levels from the RTL, made the ECO on the rebuilt lane and
signed off all four configurations with the release bars:

.. code-block:: text

   SIGNOFF PASS ssa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssa_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssa_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Nothing was open in ``signoff/pending``, and every figure lay within the
``record`` bounds of ``runs/signoff.csv``; release 1.0's levels gave
release-2's figures. Every own check of the four levels passed in the same
run. The ECO's frozen checks passed: at the lane, nothing changed beyond the
listed cells, and at the top nothing was added, removed or moved.

=====================================  ===============================================
Figure (eco1-release-1)                Release 1.0 / release 1.1
=====================================  ===============================================
Setup at SS, lane, sign-off            +106.5 / +106.0 ps
Hold at FF, lane, sign-off             +8.4 / +9.5 ps (func), +1.4 / +9.5 ps (shift)
Setup at SS, top, sign-off             +59.4 / +59.3 ps
Hold at FF, top, sign-off              +10.4 / +10.4 ps (func), +7.1 / +7.2 ps (shift)
Flat timing, own check                 func setup +47.8 / +47.8 ps, func hold at FF
                                       +8.9 / +10.1 ps, shift hold at FF +2.2 / +2.3 ps
Hold buffers, lane                     4.16% / 4.18% of the cell area
Mutants caught, lane                   30 of 30 and 19 of 20 / the same
=====================================  ===============================================

``make eco1-handoff`` then wrote release 1.1's hand-off set from the ECO's
databases in the same clean checkout, into ``build/handoff-eco1``, with the
files of release 1.0's set. Both manifests name commit 9b98f02 with a clean
tree and carry the line ``change ECO 1 (eco/eco1) on release 1.0's routed
lane, in a top that keeps release 1.0's layout``. The lane's LEF and the top's
database and LEF have release 1.0's checksums; the lane's database, netlists,
SPEF and Liberty views and both GDS files are new:

.. code-block:: text

   926a8ae53d4df9e64c0d2cd2bfe9eefb81613fbae9575bd35f31df9ffbbbbe9c  ssa_lane.gds
   10d3afb04c59205252daf35feb2a75fc4f04592a55109dcff1f532dc34f766bc  ssa_lane.lef
   9226fe023a6f94c25dbf067048e3cb0ea3302b16b5ddcb90fc19a506523163d5  ssa_lane.odb
   21dcfdfcb0cf1c18dcc23d7764105a82599f483349d4c6ddf0345ea76a91c3aa  ssa_top.gds
   5410800955ed783174c8e645058b96cdbb7d82212bb09b4119214d5e097d792a  ssa_top.lef
   2440128b3146775e17a12d432835b4cf19072adc2afe5efb87774a91bb253895  ssa_top.odb

Not checked in release 1.1, beyond the list of release 1.0 below, whose item
on the cut frame ECO 1 closes:

- The top's bench reaches the ECO's case only by stopping ``core_clk`` for
  300 ns while host 0 sends, because a host that sends without credit while
  the DUT egress holds staging full does not fill the receive FIFO at the top
  (Verification section of the specification, ECO 1 benches).
- A frame that the lane drops whole at a full receive FIFO uses up a credit
  that the top never grants again, in release 1.0 and 1.1 alike.
- A hand-made fault that takes ``last_owed`` out of the lane's drop condition
  survives both benches.
- ``make signoff`` runs the two top sign-off runs side by side; in the
  release run they came within 1.8 GB of the machine's memory, and a watch
  outside the project stopped some of their tools for minutes until swap was
  added (``runs/r09_release_1_1.rst``).

Release 1.0
-----------

Release 1.0 is commit ``ad94c64`` (ad94c64b694dc7087d5296058ee57a5086518c24).
From a clean checkout of it with an empty ``build/`` and 8 threads,
``make signoff`` with ``--release`` (run release-2, 14,205 s) built both levels
from the RTL and gave these verdicts:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS ssa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars held at both levels: nothing was open in ``signoff/pending``
and every figure lay within the ``record`` bounds of ``runs/signoff.csv``.
Every own check of both levels passed in the same run (cell mix, clock trees
and the clock schedule record, flat timing at SS and FF in both modes, the lane
view check, four-state and scan shift simulation).

=====================================  ===============================================
Figure (release-2)                     Result
=====================================  ===============================================
Setup at SS, sign-off                  lane +106.5 ps, top +59.4 ps
Hold at FF, sign-off                   lane +1.4 ps, top +7.1 ps (shift)
Flat timing, own check                 func setup +47.8 ps, shift hold +10.1 ps SS and
                                       +2.2 ps FF, removal +25.7 ps
core_clk insertion and skew, flat      573.7 ps (limit 650), 90.6 ps (limit 120)
Clock schedule offsets, flat           banks -91.2 ps, tag table -41.1 ps
Hold buffers                           lane 4.16%, top 1.55% of the cell area
IR drop and power                      lane 0.32%, 3.32 mW; top 0.85%, 217.6 mW
Size                                   291,707 logic instances and 19 SRAMs
Mutants caught                         lane 30 of 30 and 19 of 20, top 28 of 30 and
                                       16 of 20
=====================================  ===============================================

The layout figures equal those of run whole-2 at commit 7a5fc2a and of the
earlier release run release-1 at commit 0a20cd0 to the last digit. The commits
after 7a5fc2a change documents, records, the own checks, the benches and one
comment in the top's flow settings, and no input of the flow. Release-1 also
passed both levels with the release bars, but on a machine that was then
replaced; release-2 repeats it with the benches that came after it.

Hand-off set
------------

``make handoff`` writes each level's views into ``build/handoff/<level>`` with
a ``MANIFEST.txt`` that names the commit, whether the tree was clean, the
database it came from and the SHA-256 of every file. The integration notes
describe each view. The release set was written from release-2's databases in
its clean checkout of ad94c64. The manifests begin:

.. code-block:: text

   level ssa_lane
   commit ad94c64b694dc7087d5296058ee57a5086518c24, tree clean
   database build/lane/final.odb written 2026-12-23T09:08:55Z
   992b600182e0657ade3e91c5540c4d7e8350229a467e93f097a5fba1a898be67  ssa_lane.gds
   10d3afb04c59205252daf35feb2a75fc4f04592a55109dcff1f532dc34f766bc  ssa_lane.lef
   65c5cf5a8460679be20af374334b12693224452181c98406524d1acbb78380e6  ssa_lane.odb

   level ssa_top
   commit ad94c64b694dc7087d5296058ee57a5086518c24, tree clean
   database build/top/final.odb written 2026-12-23T09:36:58Z
   lane view read by the top: 10d3afb04c59205252daf35feb2a75fc4f04592a55109dcff1f532dc34f766bc  ../ssa_lane/ssa_lane.lef
   9a2f2f726225e54b5dfcdba64215dc4a0edca3fab5b45aff716b66278013d639  ssa_top.gds
   5410800955ed783174c8e645058b96cdbb7d82212bb09b4119214d5e097d792a  ssa_top.lef
   2440128b3146775e17a12d432835b4cf19072adc2afe5efb87774a91bb253895  ssa_top.odb

The databases and the LEF views have the same checksums as release-1's and
whole-2's. The GDS files differ from theirs in checksum, as each GDS carries
the time of its writing; they were not compared byte by byte in release-2.

========================  ==========================================================
File                      Contents
========================  ==========================================================
``<level>.gds``           layout; the top's SRAM cells are empty, since the kit has
                          LEF views only
``<level>.lef``           abstract view
``<level>_slow.lib``      timing view at SS, and ``_typical`` at TT, ``_fast`` at FF,
                          each written in a session of its own
``<level>.v``             netlist, and ``<level>_pg.v`` with supplies
``<level>.spef``          extracted parasitics, one set for every corner
``<level>_func.sdc``      constraints of the functional mode, and ``_shift`` for shift
``<level>.odb``           the routed database
========================  ==========================================================

Not checked
-----------

The checks that the sign-off command makes are listed in its report of each
run. The following were not run on this release:

- The SRAMs are the kit's ``fakeram`` views with a typical Liberty view only,
  derated by 10% for the slow and fast corners. Every figure through an SRAM
  is an estimate, and the real memories must be placed and timed before
  tape-out.
- DRC and LVS of the merged top GDS with real SRAM layouts, which the kit lacks.
- The sign-off DRC ran the deck on a drawn sample of windows, 36 of the lane's
  66 and 238 of the top's 1,188, and did not judge 13 and 15 rules that stock
  blocks break too. The rest of each die was not checked.
- The lane's function in test mode with ``scan_en`` at 0 is not simulated,
  since the specification does not define it. The lane's scan_clock run
  toggles ``scan_clk`` in functional mode, and scan shift is simulated through
  every chain (own check).
- Seven mutants survive, lane #90 and top #3, #25, #90, #107, #111 and #113
  (Verification section of the specification). Top #25 is visible at the
  ports but needs about 15,000 rx_clk cycles of fill after an rx reset with
  lane 1 running fast, which no bench run reaches. The others change nothing
  at the ports, or only choices and cycles that the interface leaves free.
- No check compares the top's Liberty views with the routed top.
- A flat sign-off of both levels together, which the sign-off command does not
  make. The project's flat timing (``make own-top``) stands in for it.
- When the full receive FIFO cuts a frame, the lane writes no last word for
  it. No sign-off run reaches this, because credit keeps the FIFO from
  filling, and the RTL is unchanged (Verification section of the
  specification).
- The Murphi models leave out a second credit timeout, two lanes, the core and
  rx resets, CRC and frame lengths (Model checking section).
