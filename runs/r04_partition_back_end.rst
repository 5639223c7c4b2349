r04: clock tree, routing and GDS of the partitions
==================================================

Both partitions were taken from placement through the clock tree, global and
detailed routing, fill and the GDS merge, and then judged by the sign-off
command's placement, macro, grid, routing, slack, clock and electrical groups
(``--only``, so no verdict). Every group passed at both levels. Figures are the
sign-off command's, from extracted parasitics, with 5% OCV and 10% on the
macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - hhd_slice
     - hhd_rollup
   * - Setup WNS at SS
     - +13.9 ps
     - +3.2 ps
   * - Hold WNS at FF
     - +6.1 ps
     - +7.8 ps
   * - Clock insertion at SS / FF
     - 224.8 / 135.0 ps
     - 213.6 / 127.2 ps
   * - Register skew, port registers from the mean
     - 17.3 ps, 10.5 ps
     - 18.5 ps, 9.6 ps
   * - Clock slew at TT
     - 33 ps
     - 40 ps
   * - Router violations
     - 0
     - 0
   * - Cells (no taps or fill)
     - 18,600
     - 25,864

Both trees aim at one mean arrival of 220 ps at SS, so that the partitions'
port registers meet each other's -40 ps hold budget. The two measured
insertions differ by 11 ps at SS and 8 ps at FF, a little more than the 7 ps
that design review R11 priced; the -40 ps budget covers it.

The first detailed route left 691 violations at the way macros' pin edges (449
at way 0), where the router dropped M5 vias onto the small M4 pins beside the
macros' own rails. A routing blockage on M5 from each macro's pins to its M4
obstruction, present only while routing, cleared all of them.

The placement estimate put the roll-up's clock 26 ps later than extraction and
read setup 22 ps short, while it read hold on the input ports up to 8 ps too
well, so repair bought setup it did not need and left hold short. The layout
tool now uses the platform's extraction rules for its estimates, and global
route repairs setup and hold in one call, since separate calls undid each
other on the input ports. After detailed route the roll-up was repaired once
more on extracted wires (setup +1.3 to +4.9 ps in the flow's own timing).

Not run here: DRC, LVS, power, IR drop and the function groups. The roll-up's
setup margin of 3.2 ps is the thinnest figure, and its utilization came out at
55% against the 54% target.
