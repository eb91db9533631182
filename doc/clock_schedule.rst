Clock schedule
==============

The top's core_clk tree is built to one arrival at every core register,
partitions included. A group of clock pins that is offset on purpose from
that arrival is listed in the table below, with the paths that it serves and
their slack. Every other register is held to the skew limit of 120 ps.

Tree structure
--------------

core_clk enters at the southwest corner through a port buffer and the
scan clock mux. A trunk of four buffers on M6 and M7 runs east along the
south edge and north to the middle of the band under the partitions. From
there two branches leave:

* The partitions' branch runs north to the row under the partitions and
  reaches the eight ``core_clk`` pins over two levels of buffers. Each
  partition's own tree adds about 200 ps at SS.
* The band's branch is an H-tree of four levels that ends in 16 taps, one
  above and one below the band's middle under each partition. The tree
  builder adds a leaf tree under each tap. Taps that end early get buffers
  at their root until their registers arrive with the partitions' registers.

The clock gates of the DUT FIFOs hang on the root of their tap's tree, or of
the dut_clk tree, so that the registers behind them end with the others. The
SRAM clock pins are taken off the net while the trees are built, and then
hang on the leaf buffer nearest to each pin.

tx_clk runs from its port at the middle of the north edge over a binary tree
of three levels in the north strip, to the eight partitions' pins. Each
``rx_clk_<k>`` passes one buffer above its partition. In shift, scan_clk
reaches the core_clk mux at the corner, the dut_clk mux over a chain of
thirteen buffers that stands in for the core_clk trunk and H-tree, and the
partitions' pins over a tree along their row.

Offset groups
-------------

No group is offset. With every register on the balanced tree, core_clk
meets its period at SS (sign-off setup slack +44 ps in the functional mode),
so no path calls for a late capture. An early SRAM clock would take time from
the crossbar's request path, which the SRAMs capture, and hold cells stay
under the limit of 7% without it (4.7% of the cell area after the trees,
6.9% after routing).

The table holds only its heading until a group is built.

.. list-table::

   * - Group
     - Pins
     - Offset (ps)
     - Paths served
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
