Integration notes
=================

The chip carries two copies of ``hhd_top``, one per 400GbE port. Each copy is a
hard block with its own clocks, resets, ring node and scan ports. This page
gives what you need to place and connect one copy. Ports and registers are in
:doc:`interface`, and the floorplan and clocking behind them in :doc:`plan`.

Hand-off views
--------------

``make gds-hhd_top`` builds every level to GDS, and ``make views-hhd_slice``
and ``make views-hhd_rollup`` write the partitions' views. Each level leaves
these files in ``build/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``6_final.gds``, merged with the kit's cell layouts. The SRAM macros
       are empty cells, because the kit ships no layout for them
   * - Database and DEF
     - ``6_final.odb``, ``6_final.def``
   * - Netlist
     - ``6_final.v``
   * - Parasitics
     - ``6_final.spef``
   * - Constraints
     - ``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` (committed)
   * - Abstract and timing (partitions)
     - ``views/LEVEL.lef``, ``views/LEVEL_slow.lib``, ``_typical.lib``,
       ``_fast.lib``

The Liberty views are written one corner to a session, from the function-mode
SDC without its driving cells, so that the fast view keeps the fast
clock-to-output.

Placing the block
-----------------

The block is a rectangle twice as wide as it is tall (388.8 x 194.4 um in the
runs so far). Place it with its long side west-east. The key and the
pass-through input arrive on the west edge, the pass-through output leaves on
the east edge, the report stream on the north edge, and the ring, scan, clocks
and resets on the south edge, with the clocks and resets near the middle. The
block routes on M1 to M7 and takes its supplies on M7 straps, so your grid
joins it from M8.

Clocks and resets
-----------------

Drive ``clk`` at 840 ps in function and 10 ns in scan shift, and ``ring_clk``
at 10 ns from an unrelated source. Both resets may be asserted at any time
without a clock. Hold each low for at least three ``ring_clk`` periods (30 ns),
so that both halves of the ring crossing see it. A core reset alone leaves
the ring node forwarding frames, and a ring reset alone leaves the core
counting.

Port budgets
------------

The block was closed against these budgets outside it, counted from the mean
clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
   * - ``key_valid``, ``key_data``
     - 340 ps
   * - ``bus_in_*``, ``bus_out_*``
     - 420 ps
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - 460 ps
   * - ``ring_*``
     - 4 ns of 10 ns
   * - Every other port in function mode
     - 420 ps
   * - Every port in scan shift
     - 4 ns of 10 ns

Every input was timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with a 10 fF load.

Report stream
-------------

``rpt_ready`` acts in the same cycle: the output register loads its next word
at the edge at which ``rpt_valid`` and ``rpt_ready`` are both high. Your
receiver may hold ``rpt_ready`` low for any time. A stall that spans two
window ends makes the slices force-clear a window, which the end words flag.

Ring
----

Give this node's accesses a hop count that reaches it, and leave at least two
idle ring cycles after every frame. The node answers every access it takes,
also one that a core reset cancels (status error), so a master never waits for
an answer that a core reset lost. After a ring reset, an access that was
crossing gets no answer.

Scan
----

The block has 68 chains: ten for each slice, 20 for the roll-up and eight for
the top, of which the last runs on ``ring_clk``. No chain holds more than 400
flops, and no chain mixes clocks. Hold ``scan_en`` and ``scan_mode`` at 1
during shift. ``scan_mode`` also hands both internal resets to their pins and
holds the SRAMs' enables off.
