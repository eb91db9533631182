Release 1.1: the release run eco1-release-1
===========================================

Run eco1-release-1 was ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of commit 9b98f02 with an empty ``build/``. It rebuilt release 1.0's two
levels from the RTL, made ECO 1 on the rebuilt lane, judged all four
configurations with the release bars and ran every own check, in 9,376 s
by the target's own count. The steps ran side by side as ``make signoff``
orders them: the lane's layout at 8 threads, then the top's layout (8) beside
the lane's sign-off (4) and the ECO lane's synthesis, stage and sign-off (3),
then the two top sign-off runs at 4 threads each.

Verdicts
--------

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 62 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssa_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  sdc          31 of 31 items passed, 7199 s
   PASS  mutants      2 of 2 items passed, 7730 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS ssa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       26 of 26 items passed, 563 s
   PASS  sdc          31 of 31 items passed, 6879 s
   PASS  mutants      2 of 2 items passed, 7998 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS ssa_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every configuration in 9376 s, exit 0

``make eco1-proof-fault`` ran in the same make and saw the ECO's proof fail
on release 1.0's synthesis against the ECO's netlist, as it must:

.. code-block:: text

   eco: FAIL: build/eco1/lane/final.v differs from build/lane/synth.v at u_link.drop_frame$_DFFE_PP_/D, see the logs in build/eco1/proof-fault/eco_proof.sat
   eco1: the proof failed on release 1.0's synthesis, as it must

Figures
-------

Each report says ``release: true``. The own checks passed at all four levels
(the lanes' cell mix, clock trees, four-state RTL and netlist, scan shift and
lane views; the tops' cell mix, clock trees at SS and FF with the clock
schedule record, flat timing at SS and FF in both modes with recovery and
removal, four-state RTL and netlist, and scan shift through all 40 chains).

Release 1.0's two levels gave release-2's sign-off figures to the last digit
printed: setup at SS +106.5 ps (lane) and +59.4 ps (top), hold at FF +1.4 and
+7.1 ps in shift, cell area 3,796.6 and 20,490.5 um2, and its own checks gave
release-2's core_clk insertion (573.7 ps), skew (90.6 ps), schedule offsets
(-91.2 and -41.1 ps) and flat figures. The ECO levels gave the figures of runs
eco1-lane-1 and eco1-top-1:

===================================  ==============  ==============
Figure                               Release 1.0     ECO 1
===================================  ==============  ==============
lane cells added, removed, moved     -               151, 127, 0
lane nets routed again               -               494
lane setup, func, SS and FF (ps)     +106.5, +245.9  +106.0, +245.9
lane hold, func, SS and FF (ps)      +33.8, +8.4     +34.0, +9.5
lane hold, shift, SS and FF (ps)     +16.6, +1.4     +33.5, +9.5
top setup, func, SS and FF (ps)      +59.4, +303.0   +59.3, +303.0
top hold, func, SS and FF (ps)       +34.8, +10.4    +34.8, +10.4
top hold, shift, FF (ps)             +7.1            +7.2
flat setup, func, SS (ps)            +47.8           +47.8
flat hold, func, SS and FF (ps)      +34.3, +8.9     +34.3, +10.1
flat hold, shift, SS and FF (ps)     +10.1, +2.2     +10.3, +2.3
lane hold cells, share of area       2,524, 4.16%    2,537, 4.18%
lane clock slew at TT (sign-off)     26.3 ps         26.6 ps
lane power, IR drop                  3.317 mW, 0.32% 3.321 mW, 0.32%
top power                            217.555 mW      217.587 mW
tx_clk from the top's port           293.4, 12.6 ps  293.5, 12.4 ps
===================================  ==============  ==============

The top's bench runs took 33.1 s (release 1.0) and 35.1 s (ECO 1) of
simulation in their bench checks, inside the 40 s guide. Mutants: the ECO
lane caught 30 of 30 and 19 of 20 (control #90 survives, as in release 1.0),
the ECO top 28 of 30 and 16 of 20 with release 1.0's six survivors. Lines
and branches were covered at 98.4% and 98.2% (ECO lane) and 98.2% and 97.3%
(ECO top).

Memory
------

The two top sign-off runs side by side came close to the machine's 47 GB.
Each run's main process held 10 to 13 GB, and each constraint audit about
3.3 GB. At 00:45, 32 minutes after the release top's run began, the available memory
fell to 1.8 GB while the ECO top's checks loaded beside the power and DRC
tools of both runs. A watch outside the project, started at 00:26 for this
case, stopped the whole ECO top run for 12 s. At 00:55 it fell to 2.7 GB
while the ECO top's routing check loaded a tile (6.5 GB), and the watch
stopped the ECO top run for about five minutes; its routing tile, its power
run and two DRC windows of the release top's run were then stopped for under
a minute, until a 16 GB swap file was added at 01:01. After that every tool
ran again, and no page was ever swapped out. No check failed or was repeated for it,
and the stopped tools lost only time. ``make signoff`` as committed has no
such watch: on a machine of this kind without swap, the two top runs side by
side can run out of memory, which stays open as a weakness.

Hand-off
--------

``make eco1-handoff`` then ran in the same checkout, in 85 s, and wrote
release 1.1's hand-off set from the ECO's databases into
``build/handoff-eco1``. Both manifests name commit 9b98f02 with a clean tree
and carry the ECO's change line, and the lane view check passed again at SS,
TT and FF (12 passed, 0 failed). The manifests begin:

.. code-block:: text

   level ssa_lane
   commit 9b98f0234a23453016e94b22432bd2728e63ce3d, tree clean
   database build/eco1/lane/final.odb written 2026-12-24T00:02:12Z
   change ECO 1 (eco/eco1) on release 1.0's routed lane, in a top that keeps release 1.0's layout
   926a8ae53d4df9e64c0d2cd2bfe9eefb81613fbae9575bd35f31df9ffbbbbe9c  ssa_lane.gds
   10d3afb04c59205252daf35feb2a75fc4f04592a55109dcff1f532dc34f766bc  ssa_lane.lef
   9226fe023a6f94c25dbf067048e3cb0ea3302b16b5ddcb90fc19a506523163d5  ssa_lane.odb

   level ssa_top
   commit 9b98f0234a23453016e94b22432bd2728e63ce3d, tree clean
   database build/eco1/top/final.odb written 2026-12-24T00:12:01Z
   change ECO 1 (eco/eco1) on release 1.0's routed lane, in a top that keeps release 1.0's layout
   21dcfdfcb0cf1c18dcc23d7764105a82599f483349d4c6ddf0345ea76a91c3aa  ssa_top.gds
   5410800955ed783174c8e645058b96cdbb7d82212bb09b4119214d5e097d792a  ssa_top.lef
   2440128b3146775e17a12d432835b4cf19072adc2afe5efb87774a91bb253895  ssa_top.odb

The lane's LEF and the top's database and LEF have release 1.0's checksums,
as the ECO keeps the lane's abstract and the top's layout. The lane's
database, netlists, SPEF and Liberty views and both GDS files are new.

CI
--

``.ci/run`` then ran alone on the machine, from a clean clone of commit
9b98f02 with an empty ``build/``, an empty ``HOME`` and the system's
``PATH``. It passed (exit 0, last line ``ci: done``) in 1,231 s. Only
edits of documents went on beside it.
