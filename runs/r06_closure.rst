r06: closure of the base revision
=================================

Run r05 left the roll-up open on mutants, the top open on its static drop and
levels, and two of the project's own targets missed: the clock arrival spread
over all port registers and the summed static drop. The specification also
moved the static-drop shares to 1.2% inside a partition and 1.8% in the top,
and made each outline a goal on the die area. This record gives each class of
miss, its cause, the runs that decided the fix, and the figures before and
after. The RTL changed once, for the partition reset registers.

Static drop at the top
----------------------

``signoff run signoff/hhd_top.toml --only ir`` on the r05 layout:

.. code-block:: text

   fail drop/VDD: 2.2746 % (at most 1.8), 15.9 mV at u_slice0 (76.032, 141.348)
   fail drop/VSS: 2.261 % (at most 1.8), 15.8 mV at u_slice1 (312.792, 140.964)

The analysis's segment currents (``ir/VDD.current.csv``) show where the drop
sits. Each partition's current enters its M6 pins at one x, the partition's
centre, on every pin (14 per slice and supply). From there it runs along the
M6 pin to the nearest M7 strap: 1.78 um for the west slices and 0.94 um for
the east ones, at 6.1 and 7.5 mA per pin. Fitting the two drops gives about
1.31 ohm per um of M6 pin (0.38 ohm a square at 0.288 um) and 0.27 ohm for the
V6 array at a crossing, so the M6 run carries almost all of the 15.9 mV and the
V6 cuts very little. Three changes of the top's grid were tried, each judged
with ``--only ir`` on its own output folder.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - r05
     - M7 straps of 0.288 um, one of each supply every 5.4 um
     - 2.27% / 2.26% (VDD / VSS)
   * - 1
     - One strap of each supply every 2.7 um over the whole die
     - Not measured: global route overflowed on 576 gcell edges and detailed
       route left 20,048 violations, from the M2 to M7 via stacks that every
       strap drops to the channels' rails
   * - 2
     - Straps of 0.544 um
     - 2.94% / 2.93%: the wider crossing takes a via array of six 32 nm cuts
       in place of four bar cuts, and the M6 run is unchanged
   * - 3
     - The two supplies' die straps 1.35 um apart, and one more strap of each
       supply midway over every partition, joined only to the partition's M6
       pins and made a pin of its supply
     - 1.25% / 0.86%, routed with no violations

Attempt 3 gives each supply a strap every 2.7 um over the partitions, so a
partition's current runs at most 1.35 um along an M6 pin, and it leaves the
channels' lower layers as they were. The summed drop is 0.96% + 1.25% =
2.21% on the worst rail, against 3%.

Clock arrival at the port registers
-----------------------------------

Flat timing of r05 put the east slices' registers 20 ps before the top's and
the roll-up's 14 ps after them. The top's tree stage could only hang a late
partition's clock pin higher, so an early partition stayed early. It now puts
delay cells in front of an early partition's clock pin, the best of several at
each step. The new grid then changed the top's tree, which left one top
register (``u_key.stage2_win_warn_q``) 38 ps before every other top register
that faces a partition, alone on a short branch. The tree stage now gives such
a register delay cells too. A third attempt, balancing the partitions to the
mean of only the top's registers that face them, made the spread worse (56.7
ps at SS) on that tree and was dropped.

.. list-table::
   :header-rows: 1

   * - ``make flat-timing``
     - r05
     - Delay at early partitions, old grid
     - New grid
     - New grid, early top register delayed
   * - Spread at SS
     - 45.7 ps
     - 26.4 ps
     - 66.0 ps
     - 32.8 ps
   * - Spread at FF
     - 33.5 ps
     - 38.8 ps
     - 52.9 ps
     - 34.3 ps
   * - Setup WNS, ``func`` SS
     - +10.1 ps
     - +15.0 ps
     - +13.8 ps
     - +15.0 ps
   * - Hold WNS, ``func`` FF
     - +8.4 ps
     - +8.4 ps
     - +8.3 ps
     - +8.4 ps

Partition reset registers
-------------------------

Synthesis had joined the five partition reset registers into one, which drove
every partition's ``rst_n`` across the die through buffers. Each register is now
kept through synthesis and placed, with the inverter after its inverted output,
just outside its partition at the reset pin. The floorplan check holds it: on
the r05 placement it fails (``u_slice0/rst_n not driven by a register of its
own``), on the new one it passes with every register and inverter at most 2.7
um from its pin.

Roll-up mutants
---------------

The roll-up now has a bench of its own (Verification, Roll-up testbench),
which drives its ports directly and reaches the sums and counts that the top's
bench could not. ``--only mutants``: 26 of 30 (bar 26) and 17 of 20 in control,
from 25 of 30. Survivors 30 and 32 are caught; 5, 19 and 21 still survive, with
their reasons in the verification document. Two runs of that bench send words
that no slice can send (sums beyond one window's counts, unmasked prefixes) and
fail. The interface now bounds the roll-up's specified results to what slices
send, and both runs stay in the bench as listed misses.

Whole run
---------

``make signoff SIGNOFF_ARGS=--record`` then ran from a clean checkout of commit
``1529517`` (37 minutes): every level rebuilt from an empty build folder, the
whole sign-off of each, and the project's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - hhd_slice
     - hhd_rollup
     - hhd_top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks)
   * - Setup slack at SS
     - +12.7 ps
     - +11.7 ps
     - +18.5 ps
   * - Hold slack at FF
     - +6.5 ps
     - +4.9 ps
     - +8.0 ps
   * - Power at TT, bench workload
     - 91.1 mW
     - 32.4 mW (own bench)
     - 409.3 mW (whole block)
   * - Static drop
     - 0.96%
     - 0.47%
     - 1.25% (VDD), 0.86% (VSS)

Every project check passed: four-state, scan shift through all 10, 20 and 68
chains, flat timing in both modes at SS and FF, the floorplan check and all 17
targets (summed drop 2.21%, port clock spread 32.8 ps at SS and 34.3 ps at FF).
The top failed one check of its own:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 247 s
           fail port_skew/func/SS/clk: 0.063374 ns (at most 0.042), u_bus_east.valid_q$_SDFF_PP0_/CLK at 0.3739, mean 0.4373; 71 of 1255 port registers over
           fail port_skew/func/TT/clk: 0.045339 ns (at most 0.042), u_bus_east.valid_q$_SDFF_PP0_/CLK at 0.2674, mean 0.3127; 1 of 1255 port registers over

The new grid had changed the top's tree, which left the east bus stage's lane
1 (192 registers behind one clock gate) and its valid register 40 to 60 ps
before the mean of the chip's port registers. The tree stage's delay of early
registers now covers every top register at a chip data port as well as those
facing a partition, and delays a clock gate where its port registers are early
on the whole (one gate and 28 single registers here). ``--only clocks,slack``
on the rebuilt top then passed (16 of 16, 48 of 48), with flat timing at 33.0
ps of spread at SS and 34.5 ps at FF. The whole runs of both revisions follow
in run r07.
