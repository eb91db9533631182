Clock schedule
==============

The top's core_clk tree is built to one arrival at every core register,
partitions included. The SRAM clock groups below are offset from that arrival
on purpose. An offset is measured at SS from the mean arrival of every other
core_clk sink, and a negative offset is early. Every other sink is held to the
skew limit of 120 ps and to the insertion limit of 650 ps.

``make own-top`` checks this record against the routed top, flat, with each
partition's netlist and parasitics. It holds each group's mean arrival within
15 ps of its offset, every pin of a group within 25 ps, and each offset to at
most 150 ps. The check reads the first three columns of the table below.

Tree structure
--------------

core_clk enters at the southwest corner through a port buffer and the scan
clock mux. A trunk of four buffers on M6 and M7 runs east along the south edge
and north to the middle of the band under the partitions. From there two
branches leave:

* The partitions' branch runs north to the row under the partitions and
  reaches the eight ``core_clk`` pins over three levels of buffers, with two
  pins on each leaf buffer. Each partition's own tree adds about 200 ps at SS.
* The band's branch is an H-tree of four levels that ends in 16 taps, one
  above and one below the band's middle under each partition. The tree
  builder adds a leaf tree under each tap. Taps that end early get buffers
  at their root until their registers arrive with the partitions' registers.

The clock gates of the DUT FIFOs hang on the root of their tap's tree, or of
the dut_clk tree, so that the registers behind them end with the others.

The SRAM clock pins are taken off the net while the trees are built. Each SRAM
group then gets a subtree of its own: a balanced tree over its pins, split at
the median of the longer side, with a buffer at every pin. The subtree is fed
from the net of the core_clk tree whose arrival, plus a chain of buffers to
the group's middle and the subtree's own delay, lands nearest the group's
target without passing it. The flow learns the chain's and the subtree's
delay from each trial and tries up to six nets. A group that still ends early
gets delay buffers at its root, and the root buffer's size then trims the
arrival. The staging banks are fed from the trunk or the H-tree's root, the
tag table and the descriptor SRAMs from nets of the H-tree.

The flow aims the banks at -100 ps and the tag table at -40 ps on placement
estimates. Routed and measured flat without derates, the banks come out
within about 10 ps of their aim and the tag table, whose feed runs farthest,
10 to 25 ps earlier. Both built offsets move between builds (banks -91.2 to
-107.7 ps, tag table -41.1 to -70.9 ps, routed in release-2, repair-1 and the
layouts of release 1.3), because the feeds are chosen from a few trial nets.
The table gives the banks' aim and the tag table's routed offset of run
repair-1.

tx_clk runs from its port at the middle of the north edge over a binary tree
in the north strip, two partitions' pins on each leaf buffer. Each
``rx_clk_<k>`` passes one buffer above its partition. In shift, scan_clk
reaches the core_clk mux at the corner, the dut_clk mux over a chain of
thirteen buffers that stands in for the core_clk trunk and H-tree, and the
partitions' pins over a chain of three buffers and a pin tree along their row.

Offset groups
-------------

The pins column gives the query pattern of each group's clock pins. Slack is
the worst endpoint of each class of paths that the group serves, setup at SS
and hold at FF, on the routed top of run release-2 with the sign-off run's
parasitics (``make path-classes-top``). Hold is after hold repair.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Offset (ps)
     - Count
     - Paths served
     - Setup SS (ps)
     - Hold FF (ps)
   * - Staging banks
     - ``u_xbar.g_bank*.u_bank.u_sram.u_macro/clk``
     - -100
     - 16
     - inputs from the bank's write registers; read data into the bank's
       read register
     - +142.2 inputs, +173.4 read
     - +31.9 inputs, +92.9 read
   * - Tag table
     - ``u_tag_table.u_sram.u_macro/clk``
     - -60
     - 1
     - inputs from the lookup and update registers; read data into the
       one-cycle decision registers
     - +159.4 inputs, +74.2 decision
     - +21.3 inputs, +168.8 decision

In run credit-5 (release 1.3) the own clock check measured the banks at
-107.7 ps and the tag table at -65.5 ps from the mean of the other
``core_clk`` sinks, against -96.8 and -63.6 ps in repair-1 and -91.2 and
-41.1 ps in release-2. The descriptor SRAMs (``u_rx_queue`` and ``u_tx_queue``) are no group
and arrive with the registers (-1.4 ps at CTS). Their inputs have +124.8 ps
of setup at SS, the least of any SRAM input, and their read data +431.8 ps.

Late groups not built
---------------------

Two late groups were planned, and neither is built, because neither class
holds the block's worst setup path. The routed top's worst ``core_clk`` setup
slack is +52.3 ps (flow, extracted SS, whole-2), on a path inside the transmit
block pool.

==========================================  ===============  ====================================
Class                                       Setup SS (ps)    Worst path
==========================================  ===============  ====================================
Tag-table decision, one cycle               +74.2            ``u_tag_table.u_sram.u_macro/rd_out``
                                                             to a decision register
Staging read through the crossbar           +98.3            ``g_bank[8]`` read register to the
                                                             crossbar's ``return_data``
==========================================  ===============  ====================================

A late capture on either would raise only a class that is already 22 to 46 ps
above the worst path, and would cost hold at FF on the same registers.
