r11: spare pool, margin for the rule and the metal-only ECO
==========================================================

Run r11 sized the slice's spare pool and the base's margin for the sticky rule
on release 1.1's routed slice, read the worst paths of release 1.1, and then
built and judged the pool, the margin and the metal-only ECO stage level by
level in the working checkout (plan, section "Spare cells and a metal-only ECO
(release 1.2)"). The release 1.1 layouts were rebuilt from commit ``7c0cb29``
first; their routed DEFs and reports equal run r10's, so the "release 1.1"
columns below are run r10's layouts. The release run of the result is
:doc:`r12_release_1_2`.

Trial on release 1.1's slice
----------------------------

The patched RTL was synthesized with only the pool's cell types free
(``SYNTH_CELLS``), its cones were matched to the routed slice by
``scripts/eco_cones.py``, and the trial mode of the ECO stage
(``ECO_TRIAL=1``) placed the new cells at the mean of their nets, pulled those
within 15 um into the spare room, routed them globally and timed them at the
slow corner. It then buffered the nets over their slew or load limits with
every cell held, as spare buffers would take a new load off a base net. The
same patch was tried twice, mapped onto RVT gates and onto SLVT gates. The
SLVT mapping is the one that release 1.2 uses.

.. list-table:: Need of the patch, per type
   :header-rows: 1

   * - Mapping
     - OAI22
     - INV
     - OR2
     - OAI21
     - NAND2
     - AND2
     - AOI21
     - AOI22
     - NOR2
     - Flops
     - All
   * - RVT gates
     - 68
     - 36
     - 30
     - 18
     - 25
     - 21
     - 18
     - 10
     - 15
     - 7
     - 248
   * - SLVT gates
     - 57
     - 40
     - 36
     - 33
     - 27
     - 21
     - 17
     - 11
     - 7
     - 7
     - 256

The all-layer ECO of release 1.1 copied 171 cells of any type. The pool's
two-input gates need about half again as many, because AO332 and OA332 cells
of the ECO netlist become three or four gates each. XOR2 and XNOR2 were not
needed. The 54 registers whose next state the patch changes and the 7 new
ones are the endpoints that the rule reaches.

.. list-table:: Reached registers on release 1.1's slice, worst of each group, slow corner on global routes (setup) and fast corner (hold), ps
   :header-rows: 1

   * - Group
     - Setup, base
     - Setup, RVT trial relieved
     - Setup, SLVT trial
     - Setup, SLVT trial relieved
     - Loss (SLVT, relieved)
     - Hold, base
     - Hold, SLVT trial relieved
   * - ``g_way[*].u_way.forward_history1``
     - +162.7
     - -187.9
     - -20.5
     - -10.7
     - 232
     - +57.0
     - +29.5
   * - ``forward_history2``
     - +152.6
     - -204.6
     - -48.3
     - -35.6
     - 255
     - +56.1
     - +29.5
   * - ``forward_memory``
     - +153.4
     - -215.2
     - -45.1
     - -32.5
     - 239
     - +53.7
     - +32.4
   * - ``forward_write``
     - +175.7
     - -150.1
     - -42.1
     - -30.4
     - 247
     - +66.9
     - +33.6
   * - ``way_stale``
     - +130.9
     - -175.5
     - -256.8
     - -29.8
     - 205
     - +51.4
     - +45.3
   * - ``write_mask``
     - +360.4
     - -80.2
     - +24.1
     - +24.1
     - 371
     - +39.9
     - +44.5
   * - ``cfg_rdata[0..5]``
     - +265.6
     - +282.2
     - +272.0
     - +272.0
     - 39
     - +51.3
     - +36.8
   * - New registers
     -
     - +42.8
     - +158.6
     - +158.6
     -
     -
     - +41.4

The RVT mapping left the forward registers about 200 ps short, and no margin
that a base can carry covers that. The SLVT gates, whose threshold the cells
of the forward path mostly have, took 180 ps of it back. What the trial still
missed came from two causes, read in its worst paths: the new logic hangs ten
gates behind base nets that arrive at 750 to 790 ps (the OR3 and AO332 outputs
of the forward match), and it loads register outputs that sit far from the
spare room (the count thresholds, 45 um east) through SDFHx1 drivers.

The band below the macro row (y 30.12 to 43.08 um, with the spare room) was
counted from the trial's route guides by ``scripts/guide_congestion.py``:
routing demand as the nets with a guide in a gcell against its tracks. It is
an estimate of demand, not the router's own overflow.

.. list-table:: Band below the macro row, demand against tracks
   :header-rows: 1

   * - Layout
     - M2 mean / max
     - M3 mean / max
     - M4 mean / max
     - M5 mean / max
     - M6 mean / max
     - M2 to M6 mean / max
     - Gcells at 90% or more (M2 to M6)
   * - Release 1.1 with the SLVT trial
     - 29.5 / 113.7%
     - 35.2 / 120.0%
     - 36.3 / 109.5%
     - 14.5 / 75.8%
     - 24.7 / 101.1%
     - 28.7 / 94.8%
     - 3
   * - Release 1.2 base with its trial
     - 30.7 / 113.7%
     - 37.3 / 132.6%
     - 37.3 / 109.5%
     - 16.1 / 109.5%
     - 26.1 / 101.1%
     - 30.2 / 88.6%
     - 0

.. image:: ../doc/images/r11_band_release_1_1.png

*Demand of the SLVT trial on release 1.1's slice, M2 to M6 (green low, red at
the tracks' count), with the band and the spare room outlined; drawn by
``scripts/guide_congestion.py``. The macro row is at the top, where only M5
and M6 pass.*

Worst paths of release 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Level and check
     - Release 1.1
     - Cause found in the reports
     - Fix in release 1.2
   * - Slice setup at SS
     - +5.1 ps, inputs ``cfg_wdata[4]``, ``key_data[4]``, ``key_data[28]``, ``cfg_addr[7]``
     - The 40 ps between ``port_cfg_wdata[4]`` (0.242 ns) and the mean (0.282 ns) is the early and late derate on a 260 ps insertion with no common path to credit; at the middle both sit within 2 ps of the mean, and every port register of release 1.1 was within 3.9 ps. The cause is hold repair past what FF needs: ``cfg_wdata[4]`` had 23.7 ps of hold at FF against an 8 ps margin, through delay cells of 98 ps at FF and 243 ps at SS; the repair after global route added 400 buffers for 41 ends that missed by 1.5 ps; and the repair resized paths that met down to its 5 ps setup margin.
     - ``flow/input_hold.tcl`` trims or tops up each input's delay cells to the hold that FF needs (8 ps after global route, 10 ps on extracted wires), never at a cost to setup; setup repair to 12 ps.
   * - Slice hold at FF
     - +9.2 ps on register paths
     - Within the aim
     - None
   * - Roll-up hold at FF
     - +1.7 ps, ``cfg_addr[7]`` into ``cfg_addr_q[7]``
     - ``cfg_addr_q[7]`` ends a deep branch of the tree, 8.9 ps after the mean at FF and 11.4 ps at SS (the tree builder spends skew on timing); all register-bus registers were 9 to 12 ps late, and hold repair stopped at 4.9 ps because the least delay cell cost more setup at SS than the path had.
     - Tree buffers above port registers more than 5 ps from the mean are resized (kept only where the spread shrinks); with the input trim.
   * - Roll-up setup at SS
     - +6.8 ps on ``cand_data`` inputs
     - The same over-repaired input hold as the slice
     - The input trim
   * - Top
     - +6.3 / +6.5 ps
     - Its own input ``rpt_ready`` into ``u_report.out_data_q[37]`` through HB2 and HB1 delay cells (setup), and ``u_report.out_data_q[13]`` into ``u_report.entry_q[5][11]`` (hold)
     - Not changed: the same trim at the top with 12 to 14 ps setup margins read +17.8 ps setup but -0.06 ps hold on ``key_data[21]``, so it was left out.

A partial sign-off (``--only slack,clocks,electrical``, one at a time) of the
trimmed partitions before the spares were merged read slice +16.3 / +6.7 ps
and roll-up +13.4 / +7.4 ps (setup at SS / hold at FF), with 804 and 1,715
hold buffers against 788 and 1,673. The top's own paths stay at about
+7 / +6 ps: they are below the aim, for the reason in the table.

Spare pool
----------

The pool is made after the first global placement by ``flow/spares.tcl``,
with each level's settings in ``flow/LEVEL/spares.tcl``. Places are found by
query on the rows, free and legal, and kept FIRM. Each cluster has about ten
cells and its own ``TIELOx1``. No spare stands in a macro halo, a pin gap or
mouth, the top's edge rows, or among the 5% most used gcells of a trial global
route made before the spares. Gates are dont-touch with every input on the
cluster's tie net and the output open. Flops are ``SDFHx1``, not dont-touch,
with D tied low, CLK on ``clk`` before the tree so that the tree builder takes
them as sinks, and SE on the scan enable net, so that ``flow/scan_stitch.tcl``
stitches them and counts them in the chains. ``flow/spare_clocks.tcl`` fails
the clock tree stage if a spare flop hangs behind a clock gate or on a net
that feeds a memory clock gate or its buffer; it failed, as it must, on a copy
of the slice's tree database with one spare flop's clock moved onto a gate's
output.

The slice's need is the SLVT patch's, with relief buffers and delay cells,
each type half again, in and around the spare room, its flops within 2.6 um
of the ``write_mask`` and forward registers. A cluster of relief buffers
stands beside the count thresholds. The grid of about 1% of the placed cells
is spread evenly over the rest of each level, and the top's spares stand
beside its bus stages, key (window timer), register bus, ring node and report
output, its flops only in the key, register bus and report clusters (a build
with flops at the bus stages left lone ``clk`` sinks at the die edge and failed
flat timing at 54.2 ps of port clock spread; one build each way, so the cause
is likely rather than proved). The tables of each level are generated by
``make spare-tables`` into the integration notes.

Margin for the rule
-------------------

``flow/LEVEL/margin*.sdc`` is read by the place, clock tree and route stages
after the sign-off constraints; sign-off never reads it.
``flow/hhd_slice/margin.sdc`` holds the forward registers, ``way_stale`` and
``write_mask`` to the period less the SLVT trial's loss of each group above
(255, 205 and 371 ps). The base met it at no cost: the forward registers'
slack at SS rose from +153 to +282 ps and the level's worst slack stayed at
+6.0 ps. It did not help the rule, because the trial's shortfall lay on base
nets ahead of the old logic, which the base's repair did not need to speed up.
``flow/hhd_slice/margin_taps.sdc`` therefore also holds six base nets that the
rule reads to limits that the trial wrote from their slack in the base, its
shortfall and a 20 ps guard; the trial on that base ended at -24.3 ps against
-59.1 ps. A further round left the figure between -24 and -33 ps, the noise of
one rebuild, and was not kept. The metal stage writes the limits that a next
base would need (``build/metal/hhd_slice/margin_taps.sdc``); the released base
was not built again from them, since its metal ECO met the aim.

Metal-only ECO
--------------

``make metal-hhd_slice`` synthesizes the patch onto the pool's SLVT gates,
matches its cones to the routed base (spares left out of the match), and runs
``flow/eco/slice_metal.tcl`` on a copy of the routed base database. Each new
gate and flop takes the nearest free spare of its function, then gates move
between spares of their function while that shortens their wires. Base logic
that the patch frees is tied to the nearest tie net and kept. Relief, each try
routed and extracted and kept only where the slack improves: a slow net gives
its new loads to a spare buffer beside its driver or among its loads, a net
over its slew limit gives its new loads (or the far half of a new net's) to a
spare BUFx4, and a register that the patch feeds takes a spare delay cell where
hold at FF is short. The touched nets are routed again on M2 to M6 with fill in
place. The stage fails on any added, removed, resized or moved cell.

.. list-table:: Attempts at the metal slice, slow corner setup and fast corner hold on extracted wires, ps
   :header-rows: 1

   * - Attempt
     - Base
     - Setup
     - Hold
     - What limited it
   * - RVT spares, relief at the loads, checked at global route
     - spares, margins
     - -351.0
     - +8.2
     - RVT gates; relief buffers far from weak drivers made paths slower
   * - SLVT need, moves between spares, relief on extracted wires
     - spares, margins
     - -43.3
     - +5.0
     - Count thresholds read 45 um away through SDFHx1 outputs; an earlier +2.4 ps of this attempt came from a fault in the moves, which let two cells share a spare (the sign-off's structure check found 66 undriven pins), and was discarded
   * - Relief buffers beside the thresholds, slew relief
     - spares, margins, input trim, 12 ps repair
     - +14.4
     - +9.7
     - None; six relief buffers and one slew buffer used, no pin over its slew limit

The third attempt on the base of commit ``b7f787b``: 256 spares stand for the
patch's cells, 121 base cells are retired to the pool, 535 nets were routed
again, and only metal and via layers changed (M1 to M6 and V1 to V5,
``build/metal/hhd_slice/8_metal.layers.rpt``; no supply shape, no layer above
M6). ``make equiv-metal-hhd_slice`` proved the metal database equal to the
patched RTL, with the seven spare flops named for the registers they stand
for; ``make frozen-metal-hhd_slice`` passed with both spoiled copies failing;
the scan shift of the metal netlist passed (10 chains, 3,169 flops). A whole
``signoff run -D variant=metal`` of the third attempt before its slew relief
failed only ``electrical`` (37 pins of one reset-like net at 378 ps against a
320 ps slew limit, which the slew relief then cured) and ``record`` (no figures
recorded yet); ``frozen`` passed 7 of 7 and the goals 6 of 6.

The ECO stage's three violations
--------------------------------

The all-layer ECO stage's router said "3 violation(s) among cells, or of
supplies at pads, fill and blockages, are not counted (first: Short on M5)".
A check of release 1.1's routed ECO database with the stage's temporary M5
blockages over the macros' pin edges put back found exactly three: a short of
a VDD strap, a short of a VSS strap and a spacing of a VDD strap, each against
one of those blockages on M5, 44.2 to 76.0 um up. The blockages keep new M5
wires off the pin edges during the route and are removed before the final
check, which then finds nothing; sign-off DRC and LVS passed. The metal stage
uses the same blockages, so its router says the same.

Not run or not checked
----------------------

- The trials rest on global routes and the kit's wire estimates; only the
  metal stage's figures are on extracted wires.
- The margin file on the base nets was written from trials on earlier builds
  of the base; the nets are named by synthesis, so a change of the base RTL or
  synthesis would leave some limits matching nothing.
- The top's setup and hold stay below the aim of +10 / +5 ps.
