porthcawl-hhd design plan
=========================

porthcawl-hhd finds the IPv4 source prefixes that carry an attack on one
400GbE port. Each accepted key updates four hash tables, one for each prefix
length (/8, /16, /24 and /32 out of reset, set over the ring). At the end of
each window the roll-up turns the heavy entries into hierarchical heavy
hitters, discounts each parent by its heavy descendants, compares the result
with an EWMA baseline and sends the attacked aggregates on a 64-bit report
stream. The chip carries two copies, one per port.

The block is built in ASAP7 at 840 ps (1,190.5 MHz) at the slow corner (SS,
0.63 V, 100 C) as a top level with two hardened partitions. Ports, registers
and the exact function are in :doc:`interface`. This page gives the structure,
the sizes and margins behind it, and the floorplan and clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Top
     - ``hhd_top``
     - one
     - 10,000 of its own
     - none
   * - Level slice
     - ``hhd_slice``
     - ``u_slice0`` to ``u_slice3``
     - 22,000 each
     - ``WAYS`` x ``fakeregfile_128x64``
   * - Roll-up
     - ``hhd_rollup``
     - ``u_rollup``
     - 19,000
     - 4 x ``fakeram_256x64``

The hardened blocks take no parameter override. Every size comes from the
package ``hhd_pkg``, so all four slices are the same block. ``WAYS`` is 8 and
may be set from 6 to 8 after synthesis. A slice then holds 768 to 1,024
counters, and the throughput does not change.

Rates
-----

The parser delivers at most one key every two cycles (595 Mpps of minimum
frames at 1,190.5 MHz). Every key updates all four levels, so each slice
performs one read-modify-write of one set every two cycles. The cycles between
keys serve the sweep after a window's end and the clear after a reset.

Level slice
-----------

The slice is an 8-stage pipeline around ``WAYS`` 1R1W macros, one per way,
each 128 rows of one 64-bit entry {tag 25, count 24, error 14, epoch 1}.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Port register: key, epoch, window end
   * - 1
     - Mask to ``PREFIX_LEN``, first three hash rounds
   * - 2
     - Last three hash rounds, arbitration with the sweep and the clear, read
       address register
   * - 3
     - Macros read
   * - 4
     - Way registers beside each macro capture the read data. The forward
       match (set and way mask of the three youngest writes) is registered
   * - 5
     - Forward data mux, tag compare, all-pairs minimum select (28 compares
       for 8 ways)
   * - 6
     - 8:1 entry select, new entry, candidate, write register
   * - 7
     - Macro written

A key reaches the slice port in the cycle before edge 0, so it is written
within 8 cycles. An operation reads at edge 3 and writes at edge 7. An
operation ``d`` cycles behind misses that write in the macro for ``d`` = 1 to
4, since a read and a write of one row in one cycle return the old row. Keys
are at least two cycles apart, so ``d`` = 1 occurs only between a key and a
sweep read, and two rules settle it: a key behind a sweep emits no stale entry
(the sweep emits them), and a sweep behind a key leaves the key's way alone.
Distances 2, 3 and 4 are forwarded from the write register and two history
registers, youngest first. A write record is {set, way mask, entry}, which
also covers a sweep that clears several ways.

Critical stage
^^^^^^^^^^^^^^

Stage 5 sets the clock. The first review (finding R8) priced the version with
the set match in series at 795 ps. With the match registered at edge 4 the
stage holds the forward data mux, the wire back along the macro row, a 24-bit
compare and the minimum merge:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock to Q and launch skew
     - 55
   * - Forward mux (4:1, select from a register)
     - 75
   * - Wire back along the macro row and fan-out to the compares
     - 110
   * - 24-bit magnitude compare
     - 221
   * - Minimum merge and one-hot select
     - 76
   * - Setup
     - 33
   * - Sum
     - 570

Against 840 ps less 25 ps of uncertainty and 5% of derate (about 40 ps), that
leaves about 200 ps for the wire and for cells slower than these estimates.

Candidate queue
^^^^^^^^^^^^^^^

A key emits at most one stale entry and a sweep read up to ``WAYS``. The queue
holds 16 words. A sweep read starts only while the queue has free entries for
``WAYS`` times the sweep reads in flight plus one, and one for each key in
flight (finding R4). While the roll-up collects, it drains each slice at one
word every two cycles or faster, so a key's emission is never refused then.

Roll-up
-------

The roll-up collects each level's candidates into a region of 128 rows (CB0
holds levels 0 and 1, CB1 levels 2 and 3), each macro alternating between its
two slices. Once all four markers are in, it runs the discount from level 3 up
to level 0 on a linear array of 16 cells, then the baseline compare in BL0
and BL1, and sends the report words.

The discount at a level streams every heavy hitter of the finer levels past
the cells, 16 ancestors at a time. With full regions the streams are 128, 256
and 384 words long for levels 2, 1 and 0, each eight times:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles, worst case
   * - Sweep and collection
     - 2,100
   * - Discount, 16 cells
     - 7,500
   * - Baseline compare and update
     - 1,500
   * - Report drain, ``rpt_ready`` high
     - 600
   * - Total, against 20,000
     - 11,700

The shortest window (32,768 cycles) is longer than the total, so the roll-up
is idle again well before the next window ends while reports flow.

Credits
^^^^^^^

Every partition port is registered on both sides, so a round trip across two
boundaries takes four cycles. The candidate and report paths therefore use
credits. The roll-up holds four words for each slice, and the top's report
stage holds six words for the roll-up. Four credits cover the four-cycle loop
at one word a cycle.

Top
---

The key is registered at the west edge, checked for overrun and readiness,
tagged with the epoch and sent to the four slices through two broadcast
stages. The window timer flips the epoch at each window's end and sends
``win_warn`` 512 cycles earlier, so that a slice whose sweep still waits can
force-clear its 128 sets in time (256 cycles at one free slot every two).
The pass-through bus has exactly two register stages, the first in the west
channel and the second in the east channel. The report stage at the north
edge holds six words, and its output register answers ``rpt_ready`` in the
same cycle. The ring node forwards foreign frames and turns its own into
register accesses through a toggle handshake with two-flop synchronizers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Domain
   * - ``clk``
     - 0.84 ns
     - 10 ns
     - everything but the ring side of the ring node
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring side of the ring node, asynchronous to ``clk``

In ``func`` both ``scan_en`` and ``scan_mode`` are 0, and in ``shift`` both
are 1. Uncertainty is 25 ps for setup and 8 ps for hold. Timing uses 5% of
on-chip variation on cells and nets and 10% on the macros, whose Liberty is
typical only. Every figure that rests on the macros' timing is an estimate.

Only the two reset synchronizers and the top's five partition reset registers
have asynchronous flops. Every other register has a synchronous reset. The top
registers the synchronized core reset once more for each partition, in a
register of its own that is placed beside that partition's reset pin, so that
every reset path is short and drives one partition. The registers clear
together with the core reset, so a partition is in reset from the first edge.

Each partition's clock tree is built to a mean insertion of 260 ps at SS, so
that the registers on both sides of a partition port see nearly the same edge
and the -40 ps hold budget on partition inputs covers the rest. At FF the
same trees give about 155 to 160 ps. The top balances its own interface
registers to the insertion that each partition's timing view gives.

The macros' clock pins take no part in the tree builder's balance. Each
macro's clock gates hang on the register tree through a buffer of their own,
set so that the macro's clock pins lead the registers' mean by 20 ps at SS
and the 50 ps hold of the macro inputs needs few buffers (section "Power
recovery"). Up to release 1.0.1 the clock pins hung there themselves, without
a gate.

Port budgets
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside
   * - ``key_valid``, ``key_data``
     - west
     - 340 ps in
   * - ``bus_in_*``
     - west
     - 420 ps in
   * - ``bus_out_*``
     - east
     - 420 ps out
   * - ``rpt_*``
     - north
     - 460 ps in and out
   * - ``ring_*``
     - south
     - 4 ns of 10 ns in and out
   * - Partition ports
     -
     - 504 ps (60% of the period), -40 ps hold on inputs

``rpt_ready`` drives the output register's load directly, so 840 - 460 - 25 =
355 ps are left inside for its buffer tree and the enable mux.

Power
-----

Static IR drop is limited to 3% per rail in all. The first full pass (run r05)
measured 0.96% inside the slice and 0.47% inside the roll-up, while the top's
grid carries the current of all five partitions (about 0.41 W per rail, 0.36 W
of it in the partitions). The share is therefore 1.2% inside each partition
and 1.8% in the top, so that a slice's own drop and the top's drop at the same
place sum to at most 3%. Release 1.1 draws about two fifths less (section
"Power recovery"), so these shares are kept and their margin grows.

The specification counts a fixed 4 mW for each way macro and 3 mW for each
roll-up macro. The macros' Liberty adds a charge on every edge of their clock
pins, which release 1.1 confines to the cycles that use each port.

Power recovery
--------------

Up to release 1.0.1 every macro clock pin ran on the free clock. The macros'
Liberty charges 1.345 pJ on every rising and every falling edge of a clock pin,
whether or not the port is enabled, so an ungated pin costs 2 x 1.345 pJ /
0.84 ns = 3.20 mW. In run r08 this was about 51 mW of the slice's 91.2 mW (16
pins, ``rclk`` and ``wclk`` of eight way macros) and about 13 mW of the
roll-up's 32.4 mW (one ``clk`` on each of four macros). The fixed macro
figures of the specification make another 32 mW and 12 mW. Release 1.1 gates
each clock pin by its port's access. This removes about 160 mW of idle
clocking from the 409.7 mW that the block drew at TT on the top bench's
workload (run r08), about two fifths.

Gates
^^^^^

Each memory wrapper puts a clock gate (``hhd_clock_gate``, one
``ICGx1_ASAP7_75t_R`` in the RTL) in front of every clock pin of its macro, 16
in each slice and 4 in the roll-up. The clock stage resizes each to
``ICGx5_ASAP7_75t_L``, because the gate drives the wire up to the macro's
clock pin. ``ICGx1`` took 206 ps there at SS, with a 484 ps slew. A gate's enable is its port's own enable as the
macro receives it, with ``scan_mode`` already masked out.

.. list-table::
   :header-rows: 1

   * - Macro port
     - Gate enable
     - Gate open
   * - Way macro read clock ``rclk``
     - ``read_enable & ~scan_mode``, from ``stage2_valid``, which a key or a
       sweep read sets
     - About every second cycle at one key every two cycles, and on every
       sweep read
   * - Way macro write clock ``wclk``
     - ``write_enable & ~scan_mode``, from the way's ``write_mask[w]``
     - About one cycle in sixteen, and on all eight ways during the clear
   * - Roll-up macro clock ``clk``
     - ``enable & ~scan_mode``, the macro's chip enable, from a register
     - Mostly after a window's end, and in few cycles outside it

The enables are low in test mode, so no macro is clocked in shift or in
capture. The gates' test enables are tied low, because no scan flop sits
behind them. Between reads the macro's output holds, as it did with the read
enable low, and the way register that captures it sees no change. The macros
keep their own enables rather than having them tied high, so a gate that
opens in a wrong cycle still reads or writes nothing.

The ports of the wrappers and of every level are unchanged, and so are the
pins, outlines, macro places, power grid and pipeline. The top's RTL does not
change. Its layout is rebuilt against the partitions' new views.

Placement and clock tree
^^^^^^^^^^^^^^^^^^^^^^^^

The rows stop at the macros' halos, so a gate cannot stand at its macro's
clock pin. After the setup repair of placement, each gate is set at the
nearest row place to its pin, which keeps the gated clock net short.

The clock stage takes the gates' clock inputs off the clock before the tree
builder runs, so that the builder gives the macros no tree of their own. Once
the register tree stands, each macro's gates hang on the nearest leaf net
through one buffer (``BUFx12f_ASAP7_75t_L``) beside them. The buffer moves up
the tree one level at a time, as far as the second level, until the macro's
clock pins lead the registers' mean arrival by 20 ps at SS, as the pins
themselves did in release 1.0.1. The mean is then brought to the shared
insertion target of 260 ps. A first layout hung each gate straight on a leaf
net without the buffer. The 32 extra clock pins and their wires to the macro
row slowed two trunk nets, and the registers' arrival spread from 16 to 31 ps
at SS, which broke input hold at FF. With one buffer for each macro, as in
release 1.0.1, the eight buffers all climbed to one second-level net, which
then took 45 ps at SS and spread the two halves of the tree apart. The buffers
that share a tree net therefore get one buffer of their own on it
(``BUFx16f_ASAP7_75t_L``), so that the net carries one pin. The registers'
arrival then spread 7.8 ps at SS, and the macros' clock pins led the mean by
a few ps, less than the 20 ps aimed at. Hold at the macro inputs is repaired
to the same margins as every other input.

The pin placer follows the netlist, and the gates moved the register bus pins
of the slice. Every signal pin of both partitions is therefore put back where
release 1.0.1 had it, from tables generated from run r08's routed DEFs, and
the pin tables equal release 1.0.1's.

The enables come from registers, and a gate is clocked well before the leaves
(the macro's pin leads the mean, and the gate sits a gate delay ahead of it),
so the enable's setup at the gate still has most of the period. The gate's
stage, however, is no longer shared with the registers that launch the macro
inputs, and 5% of on-chip variation on it costs a few ps of hold at those
inputs. Hold at the macro inputs is therefore repaired and measured again on
the new base. The release 1.0.1 hold figures at the macro inputs do not carry
over.

Expected power
^^^^^^^^^^^^^^

The figures below are estimates at TT, made before any run of release 1.1.
Runs r09 and r10 (the release run) measured 50.2 mW for the slice, 19.6 mW for the roll-up and 232.7 mW
for the block. They rest on the macros' abstract Liberty, which gives a clock pin
its per-edge charge and nothing else, and on these assumptions:

* At one key every two cycles a way macro reads about every second cycle,
  and the sweep reads add little. On a bench with quiet stretches this errs
  high.
* Each key writes one of eight ways, so a write gate opens about one cycle in
  sixteen. The clear after a reset is too short to count.
* A roll-up macro is busy mainly after a window's end. On the top bench the
  end word leaves at most 1,563 cycles after each end, in windows of 32,768
  cycles (run r08), so its gate opens in fewer than one cycle in twenty.
* The cells and the macros' other charges stay as in run r08. The gates' own
  power is small beside the pin charges they remove and is left out.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice, mW
     - Roll-up, mW
   * - Run r08
     - 91.2
     - 32.4
   * - Clock pins, ungated in run r08
     - 51.2 (16 x 3.20)
     - 12.8 (4 x 3.20)
   * - Fixed macro figures
     - 32.0 (8 x 4)
     - 12.0 (4 x 3)
   * - Cells and other charges, by difference
     - 8.0
     - 7.6
   * - Read clocks, gated
     - 12.8 (8 x 3.20 x 1/2)
     -
   * - Write clocks, gated
     - 1.6 (8 x 3.20 x 1/16)
     -
   * - Macro clocks, gated
     -
     - 0.6 (4 x 3.20 x 1/20)
   * - Expected, release 1.1
     - 54.4
     - 20.2

Each slice saves 51.2 - 14.4 = 36.8 mW and the roll-up 12.8 - 0.6 = 12.2 mW.
The block's 409.7 mW (run r08) falls by 4 x 36.8 + 12.2 = 159.4 mW, to about
250 mW. The top's own share is taken as in run r08.

Targets
^^^^^^^

For release 1.1 the specification sets a power target for each level, on the
bench that signs that level off. Each level's own sign-off configuration
carries its target as a goal on ``power_mw``. A target is the expected figure
with a margin of about 10%.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Expected
     - Target
   * - ``hhd_slice``
     - Slice bench
     - 54 mW
     - 60 mW (54 x 1.1)
   * - ``hhd_rollup``
     - Roll-up bench
     - 20 mW
     - 23 mW (about 20 x 1.15)
   * - ``hhd_top``
     - Top bench
     - 250 mW
     - 275 mW (250 x 1.1)

The roll-up gets about 15%, because its busy share after a window's end is the
least certain term, and its own bench's activity is close to, not equal to,
the roll-up's in the top.

The goals exist so that a gate left open fails the sign-off run. No bench can
see an open gate, because the macro's own enable still decides every read and
write. A write gate held open on all eight ways adds 8 x 3.20 x 15/16 = 24 mW
(about 78 mW for the slice), and a read gate held open on all ways adds
12.8 mW (about 67 mW). Both exceed 60 mW, and the same fault in the top's four
slices exceeds 275 mW. A roll-up gate held open in its wrapper brings the
roll-up to about 32 mW, above 23 mW. Note that a gate held open on a single
way or a single roll-up macro adds only 1.6 to 3.0 mW, which the margin can
hide.

ECO revision on the new base
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO revision of release 1.1 applies the same sticky patch to the new base
RTL, and the ECO stage runs on the new routed base slice. Its new flops join
leaves of the register tree only, never the output of a memory gate, which is
closed in shift and in most functional cycles. A flop there would lose its
clock. On a write gate the drop flag would miss the drop that it records,
because a drop writes no way and so closes every write gate. On a read gate a
threshold bit would miss a ring write made while no key is in flight. No flop
on a memory gate shifts.

The ECO stage's leaf search walks from a new flop's clock root through
buffers and inverters to nets that clock flip-flops. A memory gate's output
clocks only a macro pin, so it is never a leaf, and the stage stops with an
error if a leaf net it chose clocks a macro. The stage's log names the driver
of each new flop's clock net.

The sizes, timing and room in section "ECO revision" were taken before
release 1.1. The new base adds 16 clock gates of 0.32 um2 and 8 buffers to the slice
and changes no register, so those figures are expected to hold.

Outlines
--------

The first full pass fixed the outlines, which are frozen from RTL freeze on.
Each is a goal on the die area, about 1% above what the utilization gives, so
that closure can add hold and repair buffers but never grow a die.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and macros
     - Utilization
     - Die
     - Goal
   * - ``hhd_slice``
     - 5,098 um2
     - 52%
     - 133.92 x 79.92 um, 10,703 um2
     - 10,800 um2
   * - ``hhd_rollup``
     - 7,300 um2
     - 54%
     - 84.67 x 170.64 um, 14,448 um2
     - 14,750 um2
   * - ``hhd_top``
     - five partitions
     - channels of 12 um at most
     - 388.8 x 194.4 um, 75,583 um2
     - 76,300 um2

A core of cells and macros at the stated utilization, with margins of 2.16 um
on each side, gives the partitions' dies. The slice's height of 79.92 um and
the roll-up's of 170.64 um (two slices and a 10.8 um channel) come from the
top's rows. The top's die holds two slices and the roll-up across, two slices
up, and channels of at most 12 um, at a width of twice the height.

ECO revision
------------

The ECO revision adds the sticky rule of :doc:`interface` (section "ECO
revision") to the slice. It is made as a script on the routed slice database,
so the RTL change is kept small, away from the stage 5 select, and inside as
few registers as possible.

Structure
^^^^^^^^^

Every sticky count is above every count that is not sticky, so the least way
is sticky only when all ways are. The minimum select therefore stays as it is,
and the rule reduces to one decision in stage 6 (edges 5 to 6):

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``sticky_drop``
     - Key, miss, ``sticky_threshold`` not 0, and bits 23:18 of the chosen
       count at or above ``sticky_threshold``
   * - Write record's way mask
     - Cleared on a drop, so the macro writes nothing
   * - ``sticky_drop_flag``
     - Set by a drop, written from ``cfg_wdata[0]`` by the ring

On a miss the chosen count is the least way's count as the forward mux gave
it, with a stale way counting 0, which is the count that the new entry is
built from. A key two to four cycles behind a drop finds the cleared mask in
the forward match, so it sees no write that never happened and misses too. A
key of a new window finds a set that was left all sticky and not yet swept
stale in every way, so it replaces way 0 and emits it, as in the base
revision. A dropped key's least way is current, so a drop never emits a
candidate. Two assertions in the slice hold these: the write mask is one-hot
seven edges after a key unless the key was dropped, and a drop has a current
least way and no emission.

``sticky_threshold[5:0]`` and ``sticky_drop_flag`` are the only new registers.
They run on the free-running clock with a synchronous reset and an enable, so
that the configuration clock gate's enable does not change. The drop changes
the next state of ``write_mask`` and, through the forward match, of the five
forward registers of each way. The register read mux changes ``cfg_rdata[5:0]``.

Sizes
^^^^^

A synthesis of the patched RTL against the base, both with the flow's
synthesis script:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
     - Change
   * - Cells
     - 15,283
     - 15,339
     - +56
   * - Flops
     - 3,146
     - 3,153
     - +7
   * - Cell area
     - 4,534.7 um2
     - 4,541.6 um2
     - +6.9 um2
   * - Slice's own logic, units kept apart
     - 3,725
     - 3,761
     - +36
   * - Registers whose next state changes
     -
     - 61
     - 54 changed, 7 new
   * - Cells in the fan-in cones of those registers
     - 380 for the 54
     - 481
     - +101

In the build with units kept apart, the queue and the minimum select, whose
RTL is unchanged, came out 88 and 15 cells smaller, so differences of a few
tens of cells are within the spread of synthesis. The rule costs about 50
cells besides the 7 flops.

Timing
^^^^^^

The stage 5 select, the slice's critical path, is untouched. The drop adds the
6-bit compare and the gate on the mask behind the chosen-count mux, on the
stage 6 path that runs through the forward match into the forward registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Base
     - ECO revision
   * - Worst path, synthesis estimate of the layout
     - +3.9 ps, stage 5 select
     - +3.4 ps, queue to candidate port. The select is not among the four
       latest paths, so above +4.4 ps
   * - Stage 6 into the forward registers, synthesis timing (ideal clocks, no
       repair)
     - +285 ps, arrival 521 ps
     - +64 ps, arrival 731 ps
   * - Stage 6 into ``write_mask``, synthesis timing
     - +398 ps
     - +135 ps
   * - Stage 6 into the forward registers, routed base at SS
     - +264 ps
     - about +54 ps if the 210 ps added in synthesis carry over

Whether that path keeps a positive slack at the slow corner after the ECO
depends on where the new cells are placed. The spare room below keeps them
next to the write-mask and forward registers, and the ECO stage's own timing
decides it.

Room
^^^^

The floorplan keeps a soft placement blockage of 10.8 x 6.48 um (70 um2,
``spare_size``) below the middle of the macro row, the area that the
write-mask and forward registers surround. In the routed base it holds 18
cells of 2.0 um2. The new cells take 6.9 um2, or about 11 um2 at the
placement density of 62%, so no placed cell has to move to make room for them.

At most 3% of the slice's 18,618 placed instances (558) may move. If the ECO
adds the new cells and gates the eight mask nets, about 60 instances are added
and few or none move. If it rebuilds every changed register's fan-in cone, up
to 481 cells are replaced, 2.6% of the placed instances, which stays under 3%
even if every one of them moved.

Verification
^^^^^^^^^^^^

A drop needs at least ``T`` * 2,097,152 + 1 keys into one set in one window, so
drops by traffic alone take a window of at least 4,194,305 cycles. At the
bench's pace of 60,000 to 80,000 core cycles a second that is about a minute
for one window, beyond the 40 s that all bench runs share. The rule is
therefore verified in three ways:

* The reference model's unit tests load sets directly and reach every case of
  the rule at any threshold. One test drives one set through 2,097,153 keys at
  ``T`` = 1 and finds the first drop exactly at the bound.
* A slice-level simulation loads the way macros through the back door and
  checks drops, the flag, forwarded counts and the review's cases against the
  specification in a few thousand cycles. It fails on copies of the RTL with
  the forward match or the mask left uncleared, stale ways not counted as 0,
  the rule on at 0, hits dropped, the flag not set, or the threshold taken
  from the wrong data bits. It is not part of the repository.
* The bench runs of the ECO revision are written from the specification. In
  windows short enough for the 40 s of the sign-off runs they can reach the
  registers, the identification sequence, ``T`` = 0 against the base
  revision's results, and thresholds at which no drop can happen. A run that
  reaches a drop by traffic alone needs a window of at least 4,194,305 cycles
  and has to run outside that set.

Spare cells and a metal-only ECO (release 1.2)
----------------------------------------------

The base revision ships without the sticky rule. Release 1.2 puts spare cells
into the base layout of every level and adds a third revision, ``metal``: the
same sticky RTL, built on the routed base slice by rewiring spares only, so
that every cell keeps its master and its place and a respin of the metal and
via masks alone takes the rule. The all-layer ECO (``eco``) stays for a respin
of every mask. Neither the base RTL nor the ECO patch changes.

Pool
^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Pool
     - Placement
   * - ``hhd_slice``
     - The rule mapped onto the pool's types, each type's need plus half
       again, relief buffers beside the count thresholds, and a grid of about
       1% of the placed cells
     - The need in and around the spare room, its flops within a few microns
       of ``write_mask`` and the forward registers; the grid spread evenly
   * - ``hhd_rollup``
     - A grid of about 1% of the placed cells
     - Spread evenly
   * - ``hhd_top``
     - About 1% of the top's own placed cells
     - Beside its bus stages, key (window timer), register bus, ring node and
       report output

The types are the scan flop ``SDFHx1``, ``INVx1``, ``INVx2``, ``BUFx2``,
``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``,
``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1`` and the delay
cell ``HB1xp67``, none on the flow's dont-use list. The grid is RVT. The
slice's need is SLVT, the threshold of most cells on the forward path. Spares
stand in clusters of about ten, each with its own tie-low cell, out of macro
halos, pin gaps and the most used gcells of a trial global route.

Gates are dont-touch, with every input tied low and the output open. Flops are
not, because the tree builder stops on a dont-touch flop: each hangs on
``clk`` before the tree, so that it becomes a balanced sink of a free leaf,
never behind a clock gate or on a net that feeds a memory clock gate, and each
is stitched into a scan chain with its scan enable on ``scan_en`` and counted
in the chain's length. Its data input is tied low. The ECO therefore changes
no clock net and no chain.

Spares count in the placed cells and in utilization, not in the synthesized
cell count or the plan's size. At about 1% of the cells plus the slice's need
they raise utilization by about a point: the slice from 52.1% to about 53%,
the roll-up from 55.2% to about 55.6%, both within two points of their
targets. Power rises by their leakage and the spare flops' clock pins.

Metal-only ECO
^^^^^^^^^^^^^^

The patched RTL is synthesized onto the pool's SLVT gates. Only the registers
whose next state changes and the logic between them and nets of the routed
base are taken, because every new gate costs a spare. Each new gate takes the
free spare of its function nearest to its connections, and gates then move
between spares of their function while that shortens their wires. A base cell
that the patch no longer needs is tied and joins the pool. The seven new
registers are spare flops, already clocked and in their chains.

Timing is repaired only by rewiring, each try routed and extracted: a spare
buffer takes a slow net's new loads beside its driver or among its loads, a
new gate on a path still short of the margin moves to the free spare of its
function nearest the middle of its nets' other pins or to a stronger one near
it, a spare BUFx4 takes the loads of a net over its slew limit, and a spare
delay cell stands in front of a register whose hold at FF is short. The touched nets
are routed again on M2 to M6 with fill in place.

Margin for the rule
^^^^^^^^^^^^^^^^^^^

A metal-only ECO can resize nothing, so the base keeps margin for it in the
flow's own constraints, which sign-off never reads. The forward registers,
``way_stale`` and ``write_mask`` are held to the period less what the rule's
spare-cell logic cost them in the trial on release 1.1's slice (255, 205 and
371 ps). The rule's logic hangs ten gates behind base nets that arrive late in
the forward match, so those nets are also held to limits written from the
trial's shortfall. The whole metal ECO is mapped, routed and extracted on the
released base before the base is released.

Hazards
^^^^^^^

* The spare room lies in the band below the macro row, where routing is
  densest. The base keeps no overflow there, and the touched nets must route
  with no new DRC marker.
* New flops need hold at FF from spare delay cells near their data inputs.
* Spares change the base layers of every level, so release 1.2's base is a new
  layout. Pins (the top's own scan pins included), pin order, outlines, macro
  places, the grid and the channels stay as in release 1.1.

Second speed grade (release 1.3)
--------------------------------

Release 1.3 adds a grade with ``clk`` at 800 ps (1,250 MHz) at SS, 0.63 V and
100 C, cycle for cycle the same as the 840 ps grade. One layout of each level
and revision serves both: it is closed at 800 ps and signed off against each
grade's limits (``signoff/LEVEL_1250.toml`` beside ``signoff/LEVEL.toml``).
Every interface keeps its share of the period, rounded to the picosecond.

.. list-table::
   :header-rows: 1

   * - Item
     - 1,190.5 MHz
     - 1,250 MHz
   * - ``clk`` in function
     - 840 ps
     - 800 ps
   * - Key in
     - 340 ps
     - 324 ps
   * - Bus in and out, other top ports
     - 420 ps
     - 400 ps
   * - Report in and out
     - 460 ps
     - 438 ps
   * - Partition ports outside (60%)
     - 504 ps
     - 480 ps
   * - Reset and crossing bound
     - 840 ps
     - 800 ps
   * - Window register for 10 ms
     - 11,905,000
     - 12,500,000
   * - Power goals (slice, roll-up, block)
     - 60, 23, 275 mW
     - 61.4, 23.5, 281.7 mW

The constraints read the period from ``CLK_PERIOD_PS`` and write every budget
and one-period bound from it. The power goals scale only the dynamic part,
since the macros' fixed power (32, 12 and 140 mW) does not. Synthesis keeps
the 840 ps netlists, because the slice has 0.2 points of utilization to spare
and its 800 ps netlist finished 32 um2 larger.

Release 1.2 closed at +23.9, +16.3 and +10.7 ps (slice, roll-up, top), so each
level was expected to need 26 to 39 ps. The trial (:doc:`/runs/r14_trial_1_3`)
showed that the flow's own repair at 800 ps finds the partitions' share with
no area, and that the top's lies in two places: the DC clock gates' 60 to
70 ps of enable setup on the bus lanes, which are now barred at the top, and
the hold cells on the top's inputs, which are now sized to the hold margin as
in the partitions. The report output keeps its structure.

The 20 ps aim for the way macros' clock lead is withdrawn. Climbing to the
tree's first level gave 10 to 15 ps of lead and returned 65 hold cells, but
the macro buffers then loaded the trunk and the slice's register and port
paths lost 5.6 ps of setup, which 800 ps cannot spare.

The sticky rule's margins are to name the upper bits of the chosen count,
kept under an RTL name, and a margin that matches nothing is to stop the
flow. The
spare pool keeps its sizes, types and rules, and its places are found again on
the 1.3 placement before the metal trial.
