Lane sign-off
=============

The lane was rebuilt from the RTL at ``WORD_FIFO_DEPTH`` 26 with ``make
flow-lane`` and signed off whole with ``signoff run signoff/ssa_lane.toml``
(run lane-4 in the table, at commit d3dcfbe with the bench edits of that hour in the working tree). It passed every check:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 225 s
   PASS  rtl          6 of 6 items passed, 235 s
   PASS  drc          3 of 3 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 404 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ssa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Three runs came before it. The first whole run, on a lane built before the last
link-layer changes, failed ``rtl`` (the layout was older than the RTL) and
``crossings`` (5011 crossings with no ``[[crossing]]`` entry). The crossings
were listed by scheme in ``signoff/ssa_lane.toml``: the three counts and
``close_ack``, the error count and the FIFO pointers as synchronizers, cleared
by the FIFOs' reset handshakes (``gated_by``), the FIFO storage as qualified
data, the configuration as static, and the resets. The next run, on a build at
depth 26 in its own folder, passed all but ``record``, which ``--record`` then
wrote into ``runs/signoff.csv``. The run after that failed ``drc`` and ``lvs``
because ``build/lane/final.gds`` was older than ``final.def`` (a partial make
had rebuilt the database but not the GDS); ``make build/lane/final.gds`` mended
it.

=========================  ===============================
Figure                     Result (run lane-4)
=========================  ===============================
Setup WNS, SS              +5.5 ps (func), +4.50 ns (shift)
Hold WNS, FF               +7.8 ps
Clock insertion at SS      core_clk 200 ps, rx_clk 250 ps, tx_clk 256 ps
Clock skew                 33 ps (sign-off's figure)
Clock slew                 32 ps (limit 60)
Synthesized cells          14,321
Placed cells               18,648
Die                        52.27 x 102.06 um
Utilization                76.3% of the core, final
Power                      3.41 mW on the workload
Static IR drop             0.25% (limit 1.0%)
Router and DRC             0 violations
Coverage                   98.8% of lines, 98.6% of branches
Mutants                    93.3% caught, 100% in control logic
=========================  ===============================

.. image:: lane_signoff.png
   :width: 300

The clock insertion figures are the lane's own share. The whole budgets
(650 ps for core_clk and 380 ps for the lane clocks) are judged from the top's
ports, which needs the routed top.
