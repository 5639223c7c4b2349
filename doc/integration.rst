Integration notes
=================

The chip carries two copies of ``hhd_top``, one per 400GbE port. Each copy is a
hard block with its own clocks, resets, ring node and scan ports, and holds
four copies of the hardened slice ``hhd_slice`` and one roll-up
``hhd_rollup``. This page gives what you need to place, supply, clock and
connect one copy, and what the hand-off folders hold. Ports and registers are
in :doc:`interface`, and the floorplan and clocking behind them in
:doc:`plan`. Figures name the run that made them, and every run is recorded in
:doc:`../runs/index`.

Release 1.0.1 (run r08) signs off both revisions at every level. The ECO
revision's status and what stays open are listed at the end of this page.
Release 1.1 lowers the power and keeps the block's pins and budgets (section
"Release 1.1").

Placing the block
-----------------

The block is a rectangle twice as wide as it is tall, 388.8 x 194.4 um (run
r08). Place it with its long side west-east. The key and the pass-through input
arrive on the west edge, the pass-through output leaves on the east edge, the
report stream on the north edge, and the ring, scan, clocks and resets on the
south edge, with the clocks and resets near the middle. West and east pins are
on M4, north and south pins on M5. The block routes signals on M2 to M7 and
takes its supplies on M7, so your wires and grid stay on M8 and above over it.

Pin order
^^^^^^^^^

Each level's pins, in order along each edge with their layer and position, are
in these tables, generated from the routed DEF of run r08 by ``make
pin-tables``:

* :doc:`pins_hhd_top`, the block's own pins
* :doc:`pins_hhd_slice`, the slice's pins
* :doc:`pins_hhd_rollup`, the roll-up's pins

The tables group the bits of a bus that follow each other on one edge and
layer, and give the first and last bit's position. The block's 1,459 signal
pins sit as follows (run r08):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - From south or west
   * - West
     - 609
     - M4
     - ``bus_in_data[384:511]``, ``bus_in_side``, ``bus_in_data[192:287]``,
       ``key_valid``, ``key_data``, ``bus_in_data[288:383]``,
       ``bus_in_data[0:191]``
   * - East
     - 576
     - M4
     - ``bus_out_data[384:511]``, ``bus_out_side``, ``bus_out_data[192:383]``,
       ``bus_out_data[0:191]``
   * - North
     - 66
     - M5
     - ``rpt_ready``, ``rpt_valid``, ``rpt_data``, over the roll-up
   * - South
     - 208
     - M5
     - Ring ports under the south-west slice, then the west slices' chains
       (0 to 9 and 20 to 29), ``scan_en``, ``scan_mode``, the roll-up's chain
       inputs, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, the roll-up's
       chain outputs and the east slices' chains (10 to 19 and 30 to 39). The
       top's own chains (60 to 67) lie among these groups

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V at
TT and 0.77 V at FF. Its supply pins are the top's M7 straps, which run south
to north over the whole die and over the partitions. Join them from your M8
grid. The partitions take their supply on their own M6 straps, which run west
to east, and the top's M7 straps meet them with vias at every crossing. These
grids are set in the flow's power grid scripts and were built so in run r06:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Role
     - Width
     - Pitch of one supply
     - Placement
   * - Top
     - M7
     - Supply pins, 72 straps of each supply over the whole die
     - 0.288 um
     - 5.4 um
     - VDD centred at x = 4.05 um, VSS 1.35 um west of each VDD strap
   * - Top
     - M7
     - Supply pins over the partitions only, 111 straps of each supply,
       joined to the partitions' M6 straps
     - 0.288 um
     - 5.4 um
     - Midway between two die straps of the same supply, so that each
       supply has a strap every 2.7 um over a partition
   * - Top
     - M1, M2
     - Rails in the channels
     - 0.018 um
     - 0.54 um
     - On the rows, ending at the west and east edges. The rows stop one
       row short of the north and south edges, so the outermost rails lie
       0.27 um inside the die
   * - Top to partition
     - V6
     - Vias where M7 crosses M6
     -
     -
     - Cut pitch 0.34 x 0.08 um, for the kit's V6 spacing of 45 nm
   * - Partition
     - M6
     - Supply pins, 14 straps of each supply in the slice and 31 in the
       roll-up
     - 0.288 um
     - 5.4 um
     - VSS centred 3.24 um above the south edge, VDD 0.384 um above each
       VSS strap
   * - Partition
     - M5
     - Straps
     - 0.12 um
     - 4.32 um
     - South to north
   * - Partition
     - M1, M2
     - Rails on every row, M2 doubled on M1
     - 0.018 um
     - 0.54 um
     - On the rows

The top's supply pins are its M7 straps alone (in release 1.0 the rails' ends
on M1 and M2 at the west and east edges were listed too). Join the block
through them. Every wire, via and pin shape of the top's routed layout lies within its
die, and the M7 straps and their pins end at the north and south edges: the
floorplan check's within-die item holds this on both revisions' top layouts
(``make check-floorplan``).

Static IR drop is limited to 3% per rail in all, of which 1.2% falls inside
each partition and 1.8% in the top (the plan's Power section). The sign-off
analysis feeds each supply at the level's pins on their highest layer, so the
drop in your grid above M7 comes on top of these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst static drop
     - Run
   * - ``hhd_slice``
     - 1.2%
     - 0.96%
     - r08
   * - ``hhd_rollup``
     - 1.2%
     - 0.47%
     - r08
   * - ``hhd_top``
     - 1.8%
     - 1.25% (VDD), 0.86% (VSS)
     - r08

The whole block drew 410 mW at TT under the testbench workload (run r08).
Release 1.1 drew 232.7 mW in run r10 (an estimate, section "Release 1.1").

Clocks
------

The block comes in two speed grades from one layout: 1,190.5 MHz, with ``clk``
at 840 ps, and 1,250 MHz, with ``clk`` at 800 ps. The layout was closed at
800 ps and is signed off against the limits of each grade. Drive ``clk`` at
your grade's period in function and at 10 ns in scan shift, and
``ring_clk`` at 10 ns from a source that is unrelated to ``clk``. The block was
closed with 25 ps of setup and 8 ps of hold uncertainty on both clocks and 5% of
on-chip variation on cells and nets.

Each partition's clock tree was built to a common insertion, so that the
registers on both sides of a partition port see nearly the same edge:

.. list-table::
   :header-rows: 1

   * - Level
     - Mean clock arrival at its registers, SS
     - FF
     - Port registers from that mean, SS
     - Run
   * - ``hhd_slice``
     - 262.9 ps
     - 153.0 ps
     - 6.7 ps
     - r05
   * - ``hhd_rollup``
     - 265.1 ps
     - 160.4 ps
     - 11.6 ps
     - r05

The top balances its own interface registers to the insertion that each
partition's timing view gives. Its clock stage hangs a late partition's clock
pin higher in the tree, and puts delay cells in front of an early partition's
clock pin, or of a clock gate or register of the top whose port registers come
far before the others. Flat timing of the whole block then puts the partitions'
port registers at means of 458.6 to 480.3 ps after the ``clk`` pin at SS and
the top's at 475.9 ps, and the clock arrival over all port registers spreads by
29.8 ps at SS and 35.6 ps at FF (run r08). That clock stage works on placement
estimates; since release 1.2 the top's finished-design stage also puts one
delay cell in front of the highest tree buffer or clock gate above any of its
port registers that the routed, extracted tree leaves more than 18 ps at SS or
10 ps at FF before their mean (and more than half that at both corners), and
routes the change (``flow/top/clock_trim.tcl``).

Your registers that meet the block's ports must be clocked at about the
block's own insertion, because the port budgets below count from the mean
clock arrival at the block's registers and not from the ``clk`` pin. The
block's Liberty views give each port's setup and hold against the ``clk`` pin
with that insertion included, so time your side against those views.

Port timing
-----------

The block was closed against these budgets outside it, counted from the mean
clock arrival at its registers, with a ``BUFx2_ASAP7_75t_R`` driving every input
and 10 fF on every output. Hold was checked with 0 ps outside on every port.
Each interface keeps its share of the period, rounded to the picosecond, so the
1,250 MHz grade's budgets are 800/840 of the others.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Function, 840 ps
     - Function, 800 ps
     - Shift
   * - ``key_valid``, ``key_data``
     - west
     - 340 ps
     - 324 ps
     - 4 ns of 10 ns
   * - ``bus_in_*``, ``bus_out_*``
     - west, east
     - 420 ps
     - 400 ps
     - 4 ns of 10 ns
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - north
     - 460 ps
     - 438 ps
     - 4 ns of 10 ns
   * - ``ring_*``
     - south
     - 4 ns of 10 ns
     - 4 ns of 10 ns
     - 4 ns of 10 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - 420 ps
     - 400 ps
     - 4 ns of 10 ns

``rpt_ready`` acts in the same cycle, so 355 ps of the period (337 ps at
800 ps) are left inside the block for its buffer tree and the output register's
load enable.

Inside the block, every partition port is registered on both sides. Each
partition was closed alone against the budgets below, counted from the mean
clock arrival at its own registers, with the same driver and load. They apply
to every port of ``hhd_slice`` and ``hhd_rollup``, and you need them only if
you place a partition yourself.

.. list-table::
   :header-rows: 1

   * - Mode
     - Inputs, setup and hold outside
     - Outputs, setup and hold outside
   * - Function, 840 ps
     - 504 ps (60% of the period) and -40 ps
     - 504 ps and 0 ps
   * - Function, 800 ps
     - 480 ps and -40 ps
     - 480 ps and 0 ps
   * - Shift
     - 4 ns and -40 ps
     - 4 ns and 0 ps

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side of the ring node.
Both are asserted low asynchronously, without a clock, and released through a
two-flop synchronizer in their own domain. The block bounds the path from each
reset pin to its registers to one core period (840 or 800 ps), so that a release
reaches every synchronizer within one cycle. The partitions' resets are
synchronous and come from a register of the top, which clears together with
the core reset.

Follow this sequence after power-up:

#. Start ``clk`` and ``ring_clk`` and hold ``scan_en`` and ``scan_mode`` at 0.
#. Pull ``rst_n`` and ``ring_rst_n`` low together and hold them for at least
   three ``ring_clk`` periods (30 ns), so that both halves of the ring crossing
   see them. Keep ``clk`` running, because the partitions take their reset on
   its edges.
#. Release both. Call edge 1 the first rising edge of ``clk`` at which
   ``rst_n`` is sampled high. The top runs from edge 3, and the partitions
   leave reset one cycle later and clear their memories.
#. Keys sampled at edges 3 to 299 are dropped and counted in ``KEY_DROPS``.
   ``STATUS.ready`` reads 1 from edge 300, where the first window starts.
#. Ring accesses get an error answer until both halves of the ring crossing are
   out of reset. An access whose header is sampled at ring edge 3 or later is
   handled normally. Then set ``WINDOW_LEN`` (11,905,000 for 10 ms at
   1,190.5 MHz, 12,500,000 at 1,250 MHz) and any
   other register that your service needs.

A core reset alone leaves the ring node forwarding frames, and a ring reset
alone leaves the core counting. With ``scan_mode`` at 1 the reset pins pass the
synchronizers, so hold ``scan_mode`` at 0 in function.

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
crossing gets no answer. Send nothing to or through the node from eight ring
cycles before you assert ``ring_rst_n`` until four ring cycles after you
release it.

Scan
----

The block has 68 chains, and no chain mixes clocks or holds more than 400
flops. The chains hold 21,913 flops in all (run r08), of which the top's own
2,182 are what remains after four slices and the roll-up.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Clock
     - Flops (run r08)
   * - 0 to 39
     - Slices 0 to 3, ten each, slice 0 first
     - ``clk``
     - 3,146 in each slice
   * - 40 to 59
     - Roll-up
     - ``clk``
     - 7,147
   * - 60 to 67
     - Top
     - ``clk``, but ``ring_clk`` for chain 67
     - 2,182

The chain ports ``scan_in[67:0]`` and ``scan_out[67:0]`` are on the south edge,
each chain's input and output side by side, and ``scan_en`` and ``scan_mode``
in the middle. Hold ``scan_en`` and ``scan_mode`` at 1 for the whole load and
unload, and shift at 10 ns on both clocks. ``scan_mode`` also hands both
internal resets to their pins and holds the SRAMs' enables off. The shift mode
and the function mode are the only timed modes. A capture cycle with
``scan_mode`` at 1 and ``scan_en`` at 0 is timed by neither.

Revisions
---------

The block is handed off in three revisions. The base revision holds the
levels as routed, with their spare pools. The ECO revision (``eco``) adds the
sticky rule to the slice by a script that may add, resize and move cells, for
a respin of every mask. The metal revision (``metal``) adds the same rule by
rewiring the routed base slice's spare cells, so that every cell keeps its
master and its place and only metal and via layers change. The rule and the
slice registers that go with it are given in :doc:`interface`, section "ECO
revision". Only the slice changes. Both ECO slices keep the base slice's
outline, pins and supply straps. Each ECO top is a database of its own: the
base top's final database read against that revision's slice abstract and
merged with its GDS. Its sign-off holds its netlist, placement, clock tree,
layers, pins and outline to the base top's, with no cell added, removed,
resized or moved. The roll-up's files are copied from the base revision. The
top's Liberty views are written anew in each revision, because they take the
slice's views of that revision. Compare the revisions' slice abstracts before
you swap one for another.

Hand-off folders
----------------

``make handoff-base``, ``make handoff-eco`` and ``make handoff-metal`` write
one revision each, and ``make handoff`` writes all three, into
``build/handoff/REVISION/LEVEL/``. Nothing
there is committed. Each run reads the routed levels and rebuilds no stage.
The revisions' sources are variables at the top of the hand-off make include
(``flow/handoff.mk``):

.. list-table::
   :header-rows: 1

   * - Revision
     - ``hhd_slice``
     - ``hhd_rollup``
     - ``hhd_top`` database
     - ``hhd_top`` layout
   * - ``base``
     - ``build/hhd_slice/6_final``
     - ``build/hhd_rollup/6_final``
     - ``build/hhd_top/7_eco``
     - ``build/hhd_top/7_eco.gds``
   * - ``eco``
     - ``build/eco/hhd_slice/8_eco``
     - copied from ``base``
     - ``build/eco/hhd_top/8_eco``
     - ``build/eco/hhd_top/8_eco.gds``
   * - ``metal``
     - ``build/metal/hhd_slice/8_metal``
     - copied from ``base``
     - ``build/metal/hhd_top/8_metal``
     - ``build/metal/hhd_top/8_metal.gds``

The logs of the view sessions are kept in ``build/handoff/work/``. A revision
whose sources are missing fails before any of its levels is written, and names
each missing file.

Each folder holds these files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout, merged with the kit's cell layouts. The top's holds the
       partitions' layouts. The SRAM macros are empty cells, because the kit
       ships no layout for them
   * - ``LEVEL.lef``
     - Abstract, from the routed database
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL.v``
     - Routed netlist without fill and tap cells
   * - ``LEVEL.spef``
     - Parasitics of the routed database
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, as committed
   * - ``README.txt``
     - Level, revision, sources, commit and date
   * - ``MANIFEST.sha256``
     - SHA-256 of every other file, for ``sha256sum --check``

The views are written by the flow's abstract script, one corner to a session
and from the function-mode constraints without their driving cells, so that
each view keeps its own corner's clock-to-output. The top reads its
partitions' views of the same revision and corner. A partition's views of the
base revision must equal those in ``build/LEVEL/views``, from which the top
was built, or the hand-off fails. The SPEF is the flow's own extraction. Where
a source has none, the hand-off extracts it from the database with the same
rules. One SPEF serves SS, TT and FF, because the kit's extraction rules hold
one RC corner. The constraints source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, so you need it, or your own version of that procedure, to
read them.

Release 1.1
-----------

Release 1.1 clocks each SRAM macro through a clock gate inside its partition,
which opens only in the cycles that use the macro's port. The partitions' pins,
outlines and supply straps and the block's pins stay as in release 1.0.1, but
for 15 scan pins of the top's own chains, which moved along the south edge by
0.05 to 1.54 um in the same order, and so
do the port budgets and the 260 ps insertion target. The partitions' timing
views are written anew and the top's layout is rebuilt against them, so take
all views of one release together. In test mode the gates stay closed, so
``scan_mode`` holds the macros' clocks off as well as their enables.

The power per partition falls by the idle clocking of the macros' clock pins.
Run r10, the release run of release 1.1 (commit ``0884976``), measured the
figures below at TT, each partition on its own bench and the block on the top
bench's workload, as run r09 had. They rest on the macros' abstract Liberty
and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0.1, TT (run r08)
     - Release 1.1, TT, expected
     - Release 1.1, TT (run r10)
     - Release 1.1 target
   * - ``hhd_slice``
     - 91.2 mW
     - about 54 mW
     - 50.2 mW
     - 60 mW
   * - ``hhd_rollup``
     - 32.4 mW
     - about 20 mW
     - 19.6 mW
     - 23 mW
   * - ``hhd_top``
     - 409.7 mW
     - about 250 mW
     - 232.7 mW
     - 275 mW

Spare cells
-----------

From release 1.2 every level holds spare cells for your own ECOs. Each
cluster of about ten spares has its own ``TIELOx1`` (``spare_CLUSTER_tie``,
net ``spare_CLUSTER_low``), which holds every data input of its spare gates
and flops low. Gate outputs are open. Spare gates are dont-touch in the
database. Spare flops (``SDFHx1``) are sinks of the register tree on ``clk``,
never behind a clock gate, and links of the scan chains, so an ECO connects
only their data input and output and keeps their clock, scan input, scan
enable and the next flop's link. A spare's name gives its cluster, type and
index (``spare_need07_OAI22x1_3``). The tables of each level, generated by
``make spare-tables`` from the routed layouts, give each type's count,
threshold and drive and where the clusters stand: :doc:`spares_hhd_slice`,
:doc:`spares_hhd_rollup` and :doc:`spares_hhd_top`. The metal revision uses
256 of the slice's spares and 7 of its relief buffers, and ties 121 base cells
that the rule frees, which join the pool. Its stage report
(``build/metal/hhd_slice/8_metal.eco.rpt``) lists each spare used, the cell it
stands for and what is still free.

Open items
----------

These items stay open at release 1.0.1 (run r08):

* Only sticky thresholds 1 to 3 can drop a key in the ECO revision.
* The top closes with +4.2 ps of setup slack at SS, against +11.0 ps at
  release 1.0, on a path from the key pipeline into slice 3's key input.
* The timing model of the top leaves out path exceptions that use ``-to`` or
  ``-through``: the reset bounds, the clock crossing bounds and the partition
  chains' false setup paths. Its arcs on those ports are therefore tighter than
  the top's own constraints.
* The static drop figures draw each partition's current from its pins at the
  partition's centre. Your own analysis of the chip grid should spread it over
  the partitions' supply pins.
