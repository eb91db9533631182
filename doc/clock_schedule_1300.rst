Clock schedule, 1,300 MHz grade
===============================

The 1,300 MHz grade builds its ``core_clk`` tree with the same scripts and
the same structure as the 1,200 MHz grade (see Clock schedule). Two settings
differ, each called for by a path class of release 1.1 at 769.2 ps (the
specification, section 1,300 MHz grade):

* The tag table aims at -75 ps on placement estimates, in place of -40 ps,
  because its read into the one-cycle decision registers kept only +10.1 ps.
* The partitions' registers lead the band's registers by 20 ps on placement
  estimates, because the lanes' outputs into the agents missed by 4.8 ps
  while the agents' paths into the lanes kept +40.9 ps. This lead is part of
  the 120 ps skew that every unscheduled register shares, not an offset
  group.

``make own-top`` with ``OWN_SCHEDULE=doc/clock_schedule_1300.rst`` (part of
``make signoff-1300``) checks this record against the grade's routed top
with the same bounds as the 1,200 MHz record: each group's mean arrival
within 15 ps of its offset, every pin of a group within 25 ps, and each
offset at most 150 ps.

Offset groups
-------------

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Offset (ps)
     - Count
     - Paths served
   * - Staging banks
     - ``u_xbar.g_bank*.u_bank.u_sram.u_macro/clk``
     - -85
     - 16
     - inputs from the bank's write registers; read data into the bank's
       read register
   * - Tag table
     - ``u_tag_table.u_sram.u_macro/clk``
     - -70
     - 1
     - inputs from the lookup and update registers; read data into the
       one-cycle decision registers

The descriptor SRAMs are no group and arrive with the registers.

Built offsets
-------------

Each group's mean arrival from the mean of the other ``core_clk`` sinks,
measured flat at SS by the own clock check on each build of the grade's top.

=====================================  ==============  ==========
Build                                  Staging banks   Tag table
=====================================  ==============  ==========
grade-4 (record r10)                   -84.5 ps        -71.5 ps
grade-release-1 and -2 (record r11)    -90.2 ps        -74.8 ps
=====================================  ==============  ==========

An earlier working-tree build of record r10 gave -70.8 ps at the tag
table. Every build lies within 15 ps of the offsets above. The tag table's
offset follows the feed that the tree script picks from a few trial nets,
so it moves with the top's placement by a few picoseconds.
