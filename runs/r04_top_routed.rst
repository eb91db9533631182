Top clock trees, routing and first whole sign-off
=================================================

The top was taken from the routed lane's views through scan stitching, clock
trees, routing, fill and GDS with ``make flow-top`` (run top-2, in
``build/top-so`` at commit 4561a68, 8 threads, about 10 minutes from
synthesis to GDS). It was then signed off whole with
``signoff run signoff/ssa_top.toml -D top=build/top-so`` (run top-3).

.. image:: top_routed.png
   :width: 500

Clock trees
-----------

``core_clk`` enters at the southwest corner through a port buffer and the scan
clock mux, whose RVT cell cost about 100 ps and was swapped to its LVT twin. A
trunk of four buffers on M6 and M7 reaches the middle of the band, where a pin
tree feeds the eight partitions and a four-level H-tree ends in 16 taps with
leaf trees under them. Taps that end early are padded at their root until
their registers arrive with the partitions' registers. ``tx_clk`` runs over a
three-level tree in the north strip, and each ``rx_clk_<k>`` passes one
buffer above its lane. No offset group was built; ``doc/clock_schedule.rst``
gives the reason.

Fencing each lane agent into a 40 um region under its partition was tried at
placement and gave -366 ps (the lane's ``rxq_valid`` into the agent's skid
buffer), against +54 ps without the fence, so the agents stay unfenced.

=====================================  =================================  ==========
Figure (run top-2)                     Result                             Limit
=====================================  =================================  ==========
core_clk setup, flow, extracted SS     +36.9 ps                           0
core_clk hold, flow, extracted FF      +12.1 ps                           0
core_clk insertion, flat at SS         573.2 ps max, 524.0 ps mean        650 ps
core_clk skew, flat at SS              75.5 ps                            120 ps
tx_clk insertion and skew              363.8 ps and 14.2 ps               380, 60 ps
rx_clk insertion and skew              269.2 ps and 9.9 ps                380, 60 ps
Hold cells                             19,814 cells, 6.85% of cell area   7%
SLVT share                             9.2% of cells                      25%
Global-route congestion                no overflow, M4 22.3%, M6 24.8%
Router violations                      0
Scan                                   8 chains of 3,169 to 3,170 flops,
                                       1 lockup latch, 32 lane chains
=====================================  =================================  ==========

The insertion and skew figures come from the project's own flat clock check on
the routed trees (``make own-top``); the sign-off command counts only the
top's own registers there.

Whole sign-off
--------------

The whole run took longer than an hour and a half at four cores, most of it
in the clock audit (single-threaded) and the DRC windows. Its results:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 576 s
   PASS  slack        45 of 45 items passed, 1275 s
   PASS  rtl          7 of 7 items passed, 1547 s
   PASS  ir           2 of 2 items passed, 1563 s
   PASS  bench        25 of 25 items passed, 1739 s
   PASS  routing      6 of 6 items passed, 2352 s
   FAIL  gatesim      2 of 22 items passed, 2546 s
   FAIL  crossings    1 of 2 items passed, 228 s
   FAIL  clocks       8 of 10 items passed, 4575 s
   FAIL  constrained  18 of 19 items passed, 4578 s
   PASS  drc          3 of 3 items passed, 5193 s

Lock, size, structure, placement, design, grid, coverage, parasitics,
electrical, corners, power, macros, sdc and exceptions passed as well. The
misses and what followed:

- ``crossings``: 2280 crossings had no ``[[crossing]]`` entry. They were
  listed by scheme in ``signoff/ssa_top.toml`` (the DUT FIFO pointers and
  storage, the resets and their handshakes, the raw resets into the
  partitions, configuration and scan inputs), and ``--only crossings`` then
  passed 10 of 10 on the same layout.
- ``gatesim``: every run failed on a status reply, because the DUT model's
  periodic status reads left their expected value and mask unset, and
  gate-level simulation fills unset bench variables at random. The bench now
  starts them at zero, and ``--only gatesim`` then passed 22 of 22 on the same
  layout.
- ``constrained``: the functional mode cut the setup of the scan inputs with a
  false path, which left the paths from ``scan_in`` to the partitions' chain
  heads on ``tx_clk`` and ``rx_clk_<k>`` unbounded. They are now bounded by
  one lane clock period, and the early run's ``constrained`` check passes
  (19 of 19).
- ``clocks``: 86 of 25,372 clock pins, one leaf cluster of the crossbar's port
  7 read-data flops, have a slew of 78.7 ps at TT against 60 ps. This stays
  open in ``signoff/pending``.

Mutants (caught above both bars, with 18 mutants set aside by the command's
rule for RAM pins and scan mode), levels (the lane's passing run on the same
GDS and RTL), and goals (macro area and both throughput figures) passed.
``record`` failed because ``runs/signoff.csv`` holds no row for the top: the
run was made without ``--record``. The verdict was SIGNOFF FAIL with 25 checks
passed. Its figures: setup slack +43.7 ps, hold slack +5.8 ps, power 217.4 mW
on the workload, die 117,460 um2, 95,361 synthesized cells.

Not run at this level: a flat sign-off of both levels together, which the
command does not make. The project's flat timing (``make own-top``) stands in
for it and reads each lane's netlist and parasitics under the top. It passes
in the functional mode at SS and FF and misses shift-mode hold by 47 ps on
Gray-count crossings inside the partitions, which the lane's own shift run
passes; both rows stand in ``signoff/pending``.
