First synthesis and placement at both levels
============================================

Both levels were synthesized at full size with ``WORD_FIFO_DEPTH`` at 24 and
placed with scan flops, clock gates, 5% OCV and the uncertainties in. The
clocks were ideal.

Cell counts
-----------

================  ===============  ======  ===========  =====================
Level             Synthesized      Flops   Clock gates  Placed instances
================  ===============  ======  ===========  =====================
Lane, depth 24    13,330           6,350   64           15,549
Lane, depth 6     9,319            3,725   28           not placed
Top, own logic    90,373           22,761  16           120,477
================  ===============  ======  ===========  =====================

The lane came out at less than half of the plan's 31,000 cells, and the top's
own logic at 90,373 against 50,000, mainly from the crossbar (21,000 cells) and
the eight lane agents (5,400 each). Eight lanes and the top came to 244,869
placed instances at depth 24. Depth 26, the top of the accepted range, comes
nearest 300,000, so ``WORD_FIFO_DEPTH`` was set to 26. The routed lane of
run lane-3 held 17,281 instances at depth 24, which gives about 258,700 for
the adapter at depth 24 and about 263,000 at depth 26, an estimate until the
next full run counts them.

Timing
------

The lane met placed timing with 144.6 ps to spare on ``core_clk``. The top
missed by 78.2 ps at placement and 67.8 ps at global route (TNS -2689 ps):

.. code-block:: text

   core_clk wns -67.758666
   tx_clk wns 1441.70581
   dut_clk wns 1669.864501
   tns -2688.7462158203125

The worst paths were the agent's transmit select
(``u_agent.u_tx.next_slot`` to ``txq_data``, 26 logic levels) and the crossbar's
bank request stage (``u_bank.write_grant`` to the SRAM's ``wd_in``, 13 to 16
levels, and the ports' request registers to the SRAM's ``addr_in``, 15 to 19
levels). Both went back to the RTL: the agent presents ``txq_data`` from a
register, and the crossbar's request stage is being split.

Congestion
----------

Global routing of the top ended with no overflow, M4 at 24.7% and M6 at 29.7%
of capacity. The tightest spot is the crossbar channel between the bank rows
at 124% of what detailed routing can fill, and 6.1% of the die is over 100%, so
detailed routing there is the risk that the review's R15 names.

.. image:: top_groute.png
   :width: 600

Not run: clock trees, hold at FF, routing and scan stitching.
