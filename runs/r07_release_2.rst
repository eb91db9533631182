Release 1.0: the release run release-2
======================================

Run release-2 was ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS="--release -j 8"``
from a clean clone of commit ad94c64 with an empty ``build/``, with a 4-thread
``make model`` beside it for its first ten minutes. It rebuilt both levels from
the RTL, judged each with the release bars and ran every own check, in 14,205
s, of which the top's sign-off run took 11,900 s (its ``sdc`` check 11,825 s).
Commit ad94c64 holds the lane's scan_clock run and the top bench's new steps
that came after release-1, and no change to the RTL, the constraints or the
flow.

Verdicts
--------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 365 s
   PASS  gatesim      18 of 18 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 629 s
           note: survivor 90 (control): rtl/lane/ssa_link_layer.sv:241: u_link.refuse stuck at 0 in '!refuse', in the logic of u_framer.frame_go
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  bench        26 of 26 items passed, 523 s
           note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 2828 s
   PASS  drc          3 of 3 items passed, 6325 s
   PASS  mutants      2 of 2 items passed, 6605 s
   PASS  sdc          31 of 31 items passed, 11825 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS ssa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks passed at both levels (the lane's cell mix, clock trees,
four-state, scan shift and lane views; the top's cell mix, clock trees at SS
and FF with the clock schedule record, flat timing, four-state and scan
shift).

Figures
-------

The sign-off figures equal release-1's: setup at SS +106.5 ps (lane) and +59.4
ps (top), hold at FF +1.4 and +7.1 ps, power 3.32 and 217.6 mW, cell area
3,796.6 and 20,491 um2. The own checks gave the same figures as release-1:
core_clk insertion 573.7 ps and skew 90.6 ps, offsets of the banks -91.2 ps
and of the tag table -41.1 ps, hold cells 2,524 (4.16%) and 5,055 (1.55%).

Mutants: the lane caught 30 of 30 and 19 of 20, with control #90 surviving;
the top caught 28 of 30 and 16 of 20, with #3 and #25 of the draw over all
modules and #90, #107, #111 and #113 of the control draw surviving. The
Verification section of the specification gives each survivor's reason.

Hand-off
--------

``make handoff`` then ran in the same checkout. Both manifests name commit
ad94c64 with a clean tree, and the lane view check passed again at SS, TT and
FF. The databases and LEF views have release-1's checksums, so the layout
picture, pin map and hold-class tables of release-1 stand for release-2; they
were not drawn again.
