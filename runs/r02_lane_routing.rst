Lane routing
============

The lane's plan puts the word FIFO storage at mid-height beside the tx_clk
logic, so that the tx_clk tree stays short (review R16). The first routing run
held the storage in a fenced band at 80% density. Global routing failed:

.. code-block:: text

   24% of the die over capacity, up to 245% at the band's edges

A band at 0.55 density was worse. The band was dropped, and the placer then
spread the storage freely. Detailed routing ended with no violation, and the
tx_clk insertion came out at 256 ps in the lane, against the plan's 210 ps
share, which leaves about 124 ps for the top's tx_clk tree within the 380 ps
limit.

Hold repair at a 15 ps margin took 6.76% of the cell area, mostly on scan
hops. The kit's delay cells and a 10 ps margin brought it to 3.76% (limit 7%).
The first layout sign-off failed shift-mode hold (-37 ps at a scan input, 43
endpoints at FF) and shift removal (-14 ps); repairing hold in the shift mode
beside the functional one, and buffering ``scan_clk``, cleared both.

Sign-off groups slack, electrical, clocks, placement and routing passed on the
routed lane (run lane-3):

==========================  ==========================================
Figure                      Result
==========================  ==========================================
Setup WNS, func SS          +4.3 ps, TNS 0
Hold WNS, func FF           +8.3 ps
Insertion at SS             core_clk 198, rx_clk 238, tx_clk 256 ps
Clock slew at TT            29 ps (limit 60)
Router DRC                  0
Hold cells                  1,898 cells, 3.76% of cell area
SLVT share                  0.3%
Scan                        4 chains of 1,623 or 1,624 flops, 2 lockup latches
==========================  ==========================================

.. image:: lane_signoff.png
   :width: 300

Not run on this database: crossings, structure, equivalence, DRC, LVS, grid,
IR drop and power. The setup margin of 4.3 ps lies on the ``txq_data`` input
paths, where hold padding for the shift mode sits.
