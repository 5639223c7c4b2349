r03: first placement of the top
===============================

The top was placed on the partitions' placed views (real outlines, slow
Liberty before the clock tree) with the bus stages fenced into the west and
east channels. The die came out at 388.8 x 194.4 um, exactly 2:1, with every
channel between 9.1 and 11.9 um.

Setup at SS with placement parasitics and ideal clocks is +41.1 ps. The top's
own cells grew from 6,810 at synthesis to 15,092 after placement, mostly
repeaters on the 576 pass-through bits, which cross 389 um of die.

A trial global route overflowed 362 gcell edges (2.2% of the die), mostly on
M6 at the west and east mouths of the middle channel, where the middle third
of the bus turns into the edge channels, and on nets that the router still sent
over the roll-up. Two changes made it worse and were reverted: routability
driven placement, and M7 straps every 10.8 um. The cause is the number of
west-east tracks in the edge channels; the next run moves part of the bus to
M2 and M4 in the channels and widens the turn at the mouths.

The views in this run were widened to the package's chain counts by hand, so
its figures are estimates until the partitions are rebuilt.
