Release notes
=============

Sukkur-SSA is an eight-lane SAS-4 wide-port speed adapter in ASAP7. It keeps
eight host lanes linked at line rate and moves their frames through a 32 KB
staging memory of 16 SRAM banks to a 128-bit emulator port, with a 1.2 GHz
core clock. It is delivered as two hardened levels: the lane partition
``ssa_lane``, placed eight times, and the top ``ssa_top`` with the lanes and
19 SRAMs.

Release 1.0 candidate
---------------------

The candidate for release 1.0 is commit ``7a5fc2a``. Release 1.0 is not
declared yet. From a clean checkout of it with an empty
``build/``, ``make signoff --record`` (run whole-2) built both levels, gave
SIGNOFF PASS at ``ssa_lane`` (27 checks passed) and at ``ssa_top`` (29
checks passed), and wrote both levels' rows into ``runs/signoff.csv``.
``signoff run --release`` then passed on the same build at ``ssa_lane`` (28
checks). At ``ssa_top`` the release run passed 29 checks and failed
``record`` alone: the checkout's ``runs/signoff.csv`` had been returned to its
committed state while the run went on, so it held no ``ssa_top`` row to
compare. ``signoff/pending`` was empty. The top's release run must be made
again on a checkout that holds whole-2's rows before the release is declared.

The project's own checks pass on the same build. Two of them, the clock
schedule record's tag table offset and the flat check's path delay group,
were mended after the run and rerun on its databases at commit 6c4db05; the
commits after 7a5fc2a change documents, records, the own checks and one
comment in the top's flow settings, not the design, the flow's commands or the
constraints.

=====================================  ===============================================
Figure (whole-2)                       Result
=====================================  ===============================================
Setup at SS, sign-off                  lane +106.5 ps, top +59.4 ps
Hold at FF, sign-off                   lane +1.4 ps, top +7.1 ps (shift)
core_clk insertion and skew, flat      573.7 ps (limit 650), 90.6 ps (limit 120)
Clock schedule offsets, flat           banks -91.2 ps, tag table -41.1 ps
Hold buffers                           lane 4.16%, top 1.55% of the cell area
IR drop and power                      lane 0.32%, 3.32 mW; top 0.85%, 217.6 mW
Size                                   291,707 logic instances and 19 SRAMs
=====================================  ===============================================

Hand-off set
------------

``make handoff`` writes each level's views into ``build/handoff/<level>`` with
a ``MANIFEST.txt`` that names the commit, whether the tree was clean, the
database it came from and the SHA-256 of every file. The integration notes
describe each view. The release set was written from whole-2's databases in
the clean checkout of 7a5fc2a. Its manifests begin:

.. code-block:: text

   level ssa_lane
   commit 7a5fc2a06f92a1edc54823e6c59eeb3ac06fe5d7, tree clean
   database build/lane/final.odb written 2026-12-22T23:22:34Z
   21b6299b86d041951f043b1b0166e50cd31f75b3c53c206ac333366111a1932c  ssa_lane.gds
   10d3afb04c59205252daf35feb2a75fc4f04592a55109dcff1f532dc34f766bc  ssa_lane.lef
   65c5cf5a8460679be20af374334b12693224452181c98406524d1acbb78380e6  ssa_lane.odb

   level ssa_top
   commit 7a5fc2a06f92a1edc54823e6c59eeb3ac06fe5d7, tree clean
   database build/top/final.odb written 2026-12-22T23:36:40Z
   356f11e36e63cfba0627698c0f14835f5deface65ef8fc29dd80a7348d448a8d  ssa_top.gds
   5410800955ed783174c8e645058b96cdbb7d82212bb09b4119214d5e097d792a  ssa_top.lef
   2440128b3146775e17a12d432835b4cf19072adc2afe5efb87774a91bb253895  ssa_top.odb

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
- No check compares the top's Liberty views with the routed top.
- A flat sign-off of both levels together, which the sign-off command does not
  make. The project's flat timing (``make own-top``) stands in for it.
- When the full receive FIFO cuts a frame, the lane writes no last word for
  it. No sign-off run reaches this, because credit keeps the FIFO from
  filling, and the RTL is unchanged (Verification section of the
  specification).
- The Murphi models leave out a second credit timeout, two lanes, the core and
  rx resets, CRC and frame lengths (Model checking section).
