ECO 1: the last word of a frame cut by the full receive FIFO
=============================================================

Release 1.0's lane drops the rest of a frame that the full receive FIFO cuts
and writes no last word for it, so the top joins the part already delivered to
the next frame. The interface specification, section Word FIFO words, asks
for a last word marked bad. ECO 1 mends this on release 1.0's routed lane,
without placing or routing the block again, and keeps the top's layout whole.

Causes of a dropped word
------------------------

Every cause for which the lane drops a received frame word was set against the
interface specification before the RTL patch was written.

=====================  ==============================  ==============================  ===========================
Cause                  Interface specification         Release 1.0                     ECO 1
=====================  ==============================  ==============================  ===========================
full receive FIFO      first part ends with a last     rest dropped, no last word      last word marked bad, as
                       word marked bad, ``NAK``                                        soon as there is room
rx reset               last word marked bad, before    as specified (the decoder's     unchanged; a full FIFO at
                       ``LINK_RESET``                  flush ends the frame)           that word now owes it
tx reset               ends at ``LINK_RESET`` without  as specified                    unchanged
                       a last word
core reset, or a       silent                          rest dropped, no last word      unchanged, now specified
connection that a                                                                      (the reset clears the
core reset closed                                                                      receive FIFO)
=====================  ==============================  ==============================  ===========================

The specification was silent on the core reset and on when the owed word is
written, so the interface specification's section Word FIFO words now says
both. The owed word goes in as soon as the FIFO has room, ahead of any later
word or event, and a frame that arrives while it waits is dropped whole. A
frame that a core reset cuts ends without a last word, because that reset
clears the receive FIFO and the part already delivered with it.

The change
----------

``eco/eco1/rtl.patch`` adds one flop, ``u_link.last_owed``, to the link layer.
It is set when a word of a frame whose first part went in meets a full FIFO,
cleared when the owed last word is written and by a core reset, and while it
is set every frame word is dropped and events wait. ``eco/eco1/bench.patch``
changes the benches (specification, section ECO 1 benches). Make applies both
patches to a copy of ``rtl/`` and ``tb/`` under ``build/eco1/tree``, so that
release 1.0 still builds from the tree as it stands.

The patched lane synthesizes with the release's script and constraints to
14,309 cells, against release 1.0's 14,216, with 182 instance names that the
release's netlist lacks. The ECO's size goals were set from that figure before
the sign-off run.

The ECO stage
-------------

``make eco1-flow-lane`` starts from release 1.0's routed and repaired lane
(``build/lane/5_eco.odb``, before fill). ``flow/functional_eco.py`` matches
the patched synthesis against the routed netlist by function. A first match
by structure found 1,439 changed registers, because synthesis rebuilt
unrelated cones (the transmit FIFO, the elastic buffer, the CRC) in another
structure, so the script compares random simulation signatures at every
register input and output port and then proves each candidate. The proofs
are miters written as CNF for the SAT solver that ``tools/README.rst`` names;
an answer of no difference counts only with the solver's written proof, and
each counterexample is simulated on both netlists before it is taken. A
routed net is reused only where a proof shows it equal, or complementary
through a new inverter, to the net that it stands for. The edited netlist is proved equal
to the patched synthesis at all 14,078 register inputs and output ports
before the layout is touched, and the final netlist is proved again.

=====================================================  =====
Changed registers                                       Count
=====================================================  =====
receive FIFO control bits 64, 65, 66, 70 and 71         130
receive FIFO entry clock-gate enables                   26
receive FIFO write pointers and ``write_room``          24
link layer ``answers``                                  16
link layer events and ``drop_frame``                    6
new flop ``u_link.last_owed``                           1
=====================================================  =====

``flow/ssa_lane/functional_eco.tcl`` then applies the edits, holds every old
cell in place (FIRM), places the 137 new cells in free sites, routes only the
touched nets again, and runs the release's repair. The new flop is the scan
twin ``SDFHx1_ASAP7_75t_R``. It takes its clock from the leaf net
``clknet_leaf_21__06837_`` and its scan enable from ``net780``, both those of
its nearest tx_clk neighbour ``u_crc_check.word_data[6]``, so no clock tree
was built. It joins scan chain 1 right after that neighbour, which makes the
chain 1,705 flops long, and the stage writes the chain report again. The
release's final script then fills the rows, and the release's view script
writes the LEF and one Liberty view a corner. The LEF equals release 1.0's
byte for byte.

Run eco1-stage-1, ``make eco1-flow-lane FLOW_THREADS=8`` at commit 369bc64,
took 3 min 21 s:

.. code-block:: text

   flow: functional ECO: 137 cells added, 127 removed, 0 moved, 0 resized, 14 added by repair, 360 nets routed again
   flow: 5_eco_repair before: setup 0 hold 0 slew 27 capacitance 0 fanout 0 port_buffers 0
   flow: 5_eco_repair after: setup 0 hold 0 slew 0 capacitance 0 fanout 0 port_buffers 0
   eco: PASS: every register input and output port of build/eco1/lane/final.v has the function of build/eco1/lane/synth.v

The repair added 13 hold buffers and one slew buffer, since routing left 27
slew violations. Setup and hold were never negative.

At commit 369bc64 the matching's proofs ran in an open prover. Commit 0ac0b27
moved them to the solver named above. On the inputs of the rebuild at commit
3154a8b (its ``synth.v`` and ``eco_start.v``), the new script wrote the same
``eco_edits.tcl`` byte for byte, and a report that differed only in the two
input paths, in 26 s with three solver runs side by side. Its final proof of
that rebuild's ``final.v`` passed in 20 s, and the same proof of release
1.0's synthesis against it failed as it must:

.. code-block:: text

   eco: solver: 14076 pairs in 141 groups, 5 separated
   eco: FAIL: .../eco1/lane/final.v differs from .../lane/synth.v at u_link.answers[0]$_DFFE_PP_/D

The picture below, drawn by ``make eco1-picture`` from the two routed DEFs,
shows the ECO's cells. Most sit in one cluster in the east half, where the
receive FIFO's control and the link layer's drop logic were placed.

.. image:: eco1_lane.png
   :width: 300

Benches
-------

``eco/eco1/bench.patch`` gives the lane's ``credit_overrun`` run four stalls
of the agent and makes it part of the ECO lane's bench set, and makes the
top's ``one_lane`` run stop ``core_clk`` for 300 ns while host 0 sends
(specification, section ECO 1 benches). The top run that was first asked for,
a host that sends without credit while the DUT egress holds staging full,
filled lane 0's receive FIFO to no more than 2 of its 26 words at the top,
because the top keeps reading it, so it could not reach the cut frame; the
stop of ``core_clk`` stands in for it. Each run was made on release 1.0's RTL
with the ECO's benches and failed, with these first messages:

=============================  ======================================================================
Run on release 1.0's RTL       First message
=============================  ======================================================================
lane, ``credit_overrun``       ``credit: an event cut lane 0 frame 4 (131 words, on credit) after 29 words``
top, ``one_lane``              the RTL's assertion ``agent rx: frame longer than 131 words``; without
                               assertions, ``credit: lane 0 frame 18 (131 words, on credit) was cut
                               short after 90 words``
=============================  ======================================================================

Both pass on the patched RTL in the ECO's sign-off runs (eco1-lane-1,
eco1-top-1 and eco1-release-1). The credit monitor keeps its strict rule in
every other run.

Sign-off configurations
-----------------------

``signoff/ssa_lane_eco1.toml`` and ``signoff/ssa_top_eco1.toml`` include the
same locked limits as release 1.0's configurations and read the patched
sources through ``designs/ssa_lane_eco1.json`` and
``designs/ssa_top_eco1.json``. The lane's ``[frozen]`` table starts from
release 1.0's signed-off ``build/lane/final.def`` and keeps the ports, pins,
pin order, outline, placement and clock tree. Its ``except`` list names the
127 removed gates, which the replaced cones left without a load, and the new
flop, which joins the clock tree at an existing leaf. Cells that the ECO adds
are not changes of the placement, and the fill, which is laid again around
the new cells, is not counted.

The size goals were set from the patched synthesis before the sign-off run.
It has 182 instance names that the release's netlist lacks, so the ECO may add
that many cells and 10% more for the repair's buffers, remove as many, move
none, and route again three nets for each cell that it may add.

=================  =====  ======
Goal               Bound  Result
=================  =====  ======
``cells_added``    200    151
``cells_removed``  200    127
``cells_moved``    0      0
``nets_rerouted``  600    494
=================  =====  ======

The stage's log gives 360 nets routed again and the sign-off figure 494. The
two count different things. The sign-off command compares the wiring of
release 1.0's ``final.def`` with the ECO lane's, net by net, and counts the
127 nets that left with the removed cells, 151 new nets, 197 nets whose pins
changed and 19 nets whose pins stayed and whose wiring changed, which is 494
(counted from the two DEFs that the frozen check of run eco1-release-1 read, whose figure was also 494). The
stage counts only nets that exist after the ECO, and takes a net as routed
again when its wire length or bounding box changed. That leaves out the 127
removed nets, and 7 of the 367 changed nets kept both their length and their
box. The 7 are inferred from the difference, since the stage does not list
the nets that it counted.

The top's ``[frozen]`` table starts from release 1.0's routed and repaired top
before fill (``build/top/5_eco.def``) and keeps the ports, the netlist, the
clock trees, the placement, the pins, the pin order, the outline and the
wiring on every layer. The sign-off command refuses a start that equals the
final layout, as release 1.0's ``final.def`` does here, so the start is the
stage before fill, and fill is the only difference. The ECO top's files are
copies of release 1.0's, and only its GDS is merged again with the ECO lane's.
The ECO lane's LEF equals release 1.0's byte for byte, so the top needs no
change.

Runs
----

Run eco1-layout-lane (``--only`` the layout and timing checks, at commit
369bc64, before the bench patch) passed all 22 checks that it ran. Run
eco1-layout-top (the same at the top, at commit 1054452) was stopped after
its routing check. Its frozen check failed on the start equal to the final
layout, which led to the start above, and its power and ir checks failed for
want of the ECO lane's report. Its other checks passed.

Run eco1-lane-1 was ``signoff run signoff/ssa_lane_eco1.toml --record -j 5``
at commit 7404fb1, in 1,109 s. It wrote the lane's rows of the run table.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 94 s
           note: placement: frozen.except allows 127 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  bench        16 of 16 items passed, 707 s
   PASS  rtl          6 of 6 items passed, 886 s
   PASS  mutants      2 of 2 items passed, 1104 s
           note: survivor 90 (control): ...ssa_link_layer.sv:243: u_link.refuse stuck at 0 in '!refuse', in the logic of u_framer.frame_go
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ssa_lane_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The mutant draw of the patched lane put two mutants into the changed logic,
#104 (``core_void`` stuck at 1 in ``last_owed_write``) and #110
(``drop_frame`` inverted), and both were caught. Lines and branches were
covered at 98.4% and 98.2%. The own checks of the ECO lane passed (cell mix
against the release's floorplan, clock trees, four-state RTL and netlist,
scan shift through all four chains, lane views at SS, TT and FF).

==========================  ============  ==========
Lane, sign-off slack (ps)   Release 1.0   ECO 1
==========================  ============  ==========
setup, func, SS             +106.5        +106.0
setup, func, FF             +245.9        +245.9
hold, func, SS              +33.8         +34.0
hold, func, FF              +8.4          +9.5
hold, shift, SS             +16.6         +33.5
hold, shift, FF             +1.4          +9.5
==========================  ============  ==========

The shift hold figures rose because the ECO's repair of both modes placed
hold buffers on paths that the release had left at a few picoseconds.

Run eco1-top-1 was ``signoff run signoff/ssa_top_eco1.toml --record -j 8`` on
a rebuild of commit 3154a8b from an empty ``build/`` (with the ECO lane's
sign-off passed in the same build, 29 checks with its record). It took 6,325
s, of which the single-threaded constraint audit at SS took about 100
minutes, and wrote the ECO top's rows of the run table.

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 798 s
   PASS  bench        26 of 26 items passed, 238 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 4212 s
   PASS  sdc          31 of 31 items passed, 6304 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ssa_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found no cell, net or wire of the top added, removed or
moved. The top's mutants are those of release 1.0 (28 of 30 and 16 of 20,
the same six survivors), and no mutant of the top's draw fell into the
changed link layer. Of the twelve bench runs, ``one_lane`` with its stop of
``core_clk`` took 2.2 s of simulator wall time, and the twelve together 52 s,
beside the run's other checks. The top's bench set was already over the 40 s
guide in release 1.0 (60 s in release-2).

The own checks of the ECO top then passed in the same build (``make own-top``
with the ECO's lane and top folders, 170 s): cell mix, clock trees and the
clock schedule record, flat timing at SS and FF in both modes with recovery
and removal, four-state RTL and netlist simulation, and scan shift through all
40 chains with no wrong bit. The own checks run the release's scripts, with
the ECO lane's views and netlist in place of release 1.0's.

===================================  ============  ==========
Top and flat, slack (ps)             Release 1.0   ECO 1
===================================  ============  ==========
top setup, func, SS (sign-off)       +59.4         +59.3
top setup, func, FF (sign-off)       +303.0        +303.0
top hold, func, SS (sign-off)        +34.8         +34.8
top hold, func, FF (sign-off)        +10.4         +10.4
top hold, shift, FF (sign-off)       +7.1          +7.2
flat setup, func, SS (own check)     +47.8         +47.8
flat hold, func, FF (own check)      +8.9          +10.1
flat hold, shift, SS and FF          +10.1, +2.2   +10.3, +2.3
flat removal, shift, FF              +25.7         +25.7
===================================  ============  ==========

Release 1.0's figures come from run release-2; the ECO's from eco1-top-1 and
the own checks after it. The top reads each lane through its Liberty views,
so the top's sign-off figures move only where a lane's boundary arcs moved;
the flat check sees the lane's own hold gain at FF.
