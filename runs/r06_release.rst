Release-1: the first release run
================================

Run release-1 was ``make signoff`` with ``--release`` in place of ``--record``,
from a clean clone of commit 0a20cd0 with an empty ``build/`` and 8 threads,
with one 2-thread bench job beside it. It rebuilt both levels from the RTL, judged
each with the release bars and ran every own check, in 6,464 s, of which the
top's sign-off run took 86 minutes.

Run whole-2 had passed both levels with ``--record``, but the top's separate
release run on its build failed ``record``, because the checkout's run table
had been reverted while the run went on (record r05). Running the release bars
inside ``make signoff`` reads the committed rows of ``runs/signoff.csv`` and
leaves the tree untouched, so ``make handoff`` could follow in the same clean
checkout.

Verdicts
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 357 s
           note: survivor 8 (all): rtl/common/ssa_clock_mux.sv:21: u_core_clock.test_mode stuck at 1 at pin B2 of u_tx_clock.u_select
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 3420 s
           note: the deck ran on 238 of the die's 1188 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3657 s
   PASS  sdc          31 of 31 items passed, 5171 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS ssa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``release: true`` and an empty list of checks not run. The
own checks passed at both levels: 39 items in the lane (cell mix, clock trees,
four-state, scan shift, lane views) and 221 in the top (cell mix, clock trees
at SS and FF with the clock schedule record, flat timing, four-state, scan
shift of 40 chains).

Figures
-------

Every figure that the sign-off command writes equals whole-2's, and the
``record`` check compared them with the committed rows. The own checks gave
the same figures as on whole-2's build after the two mended checks.

==============================  ==================  ==================
Figure                          whole-2 (7a5fc2a)   release-1 (0a20cd0)
==============================  ==================  ==================
Setup at SS, lane / top         +106.5 / +59.4 ps   +106.5 / +59.4 ps
Hold at FF, lane / top          +1.4 / +7.1 ps      +1.4 / +7.1 ps
Flat func setup, SS             +47.8 ps            +47.8 ps
Flat shift hold, SS / FF        +10.1 / +2.2 ps     +10.1 / +2.2 ps
core_clk insertion, skew        573.7, 90.6 ps      573.7, 90.6 ps
Banks, tag table offsets        -91.2, -41.1 ps     -91.2, -41.1 ps
Hold cells, lane / top          2,524 / 5,055       2,524 / 5,055
Placed instances                291,707 + 19        291,707 + 19
==============================  ==================  ==================

The routed databases and views have the same checksums as whole-2's. The flow
is repeatable at a fixed thread count, and the commits between the two runs
change documents, records, the own checks and one comment in the top's flow
settings.

Hand-off
--------

``make handoff`` then ran in the same checkout (3 minutes). Both manifests
name commit 0a20cd0 with a clean tree, and the lane view check passed again at
SS, TT and FF. ``make instance-count``, ``make top-picture``, the pin map and
the hold-class and path-class tables were made from the same databases, and
each equals what whole-2 gave. The layout picture of the routed top is
``top_picture.png`` in this folder, byte for byte the one that release-1's
database gives.

.. image:: top_picture.png
   :width: 600

Not run
-------

The top's mutant survivors (#3, #10, #25, #90, #94, #98, #107, #111, #113) and
the lane's #8 are those of whole-2. The benches that kill some of them came
after the release commit, and their runs are listed in the Verification
section of the specification.

After the release
-----------------

The benches gained runs and steps after commit 0a20cd0, with no change to the
RTL, the constraints or the flow. Whole sign-off runs of those benches on
release-1's build passed at both levels, but they were made on a machine that
was then replaced, and their commits were not kept. Run release-2 (record
r07) repeats the whole release run at commit ad94c64, which holds those
benches, and release 1.0 is declared on it.
