r13: release 1.2
================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
``47c70b0``, placed beside the locked limits so that the sign-off's ``lock``
check compared them, with an empty build folder, at four threads a run, from
06:11 to 07:41 UTC. It rebuilt the base, ``eco`` and ``metal`` revisions of
every level to GDS, ran the whole ``signoff run`` of each level and revision
one at a time, and then every project check. All seven sign-off runs gave
SIGNOFF PASS with the ``lock`` check and the power goals passing, every
project check passed, and the command exited with 0. ``make signoff-release``
then ran on the same build (release bars below).

The only change from run r12's candidate (``7c90174``) to the build is the
top's clock trim on its finished database (commit ``47c70b0``). The slice's
and the roll-up's routed DEFs came out byte for byte equal to run r12's, the
top's pins, die and partition places equal run r12's (which equal release
1.1's), and ``make pin-tables`` on this build leaves the pin tables unchanged.

What r12 missed, and why
------------------------

Run r12 missed two project checks at the top's clock at FF: the spread of the
clock over all port registers in flat timing (41.4 ps against 40 ps) and a hold
budget of an output in flat timing (-0.1 ps in shift mode,
``u_bus_east.g_lane[1].lane_q[102]`` into ``bus_out_data[294]``). Its record
put the cause on slices 1 and 3 being clocked 4.5 ps after slices 0 and 2.
Reading the registers at both ends of the spread (``make flat-timing`` now
prints the three earliest and latest port registers of each level) showed
otherwise. At FF the latest port registers were slice 3's, at 274.8 ps, within
10 ps of every level's mean; the earliest were six registers of the top
(``u_regbus.cfg_wdata_q[5]``, ``u_key.stage2_win_end_q`` and
``stage2_epoch_q``, ``u_report.entry_q[5][2]``, and the reset registers of
slices 1 and 3) at 233.4 to 234.8 ps, 24 ps before the top's mean, with the
next ones at 243.9 ps. They hang on two leaves of three sinks each below one
buffer (``clkbuf_8_5_0_clk``).

The tree stage had balanced them on placement estimates, which put them at
475 to 481 ps at SS against 489 to 492 ps for their neighbours: within the
25 ps that it allows. Routed and extracted they came at 452 to 454 ps against
about 472 ps. The same happened to the east bus lane 1, whose clock gate's
192 registers came 23 ps before the top's port registers' mean at SS and 12 ps
at FF. That lane drives the output whose hold missed: flat timing counts an
output's budget from the mean clock arrival over every register of the chip,
most of them in the partitions, and read that output's hold 14 ps tighter than
the top's own timing did (+14.0 ps there). This is also why run r12's
third change (holding the top's port registers within 15 ps of their mean in
the tree stage) moved nothing: the error is made after the tree stage.

Fix
---

Commit ``47c70b0`` adds a clock trim to the top's finished-design ECO stage
(``flow/top/clock_trim.tcl``), on extracted wires and before that stage's
repair. A port register of the top whose clock comes more than 18 ps before
the mean of the top's port registers at SS or 10 ps at FF, and more than half
of that at both corners, gets a delay cell in front of the highest tree buffer
or clock gate whose port registers are all early. Each cell type of the tree's
delay list is tried in place on extracted wires at both corners, and the one
that brings those registers' mean between half the lead below the mean and
the lead above it, nearest the lower end, is kept. The changed nets are routed
and extracted again. From the stage's log in this run:

.. code-block:: text

   trim: 1759 port registers, slow corner, mean 467.5 ps, floor 449.5 ps
   trim: 1759 port registers, fast corner, mean 256.4 ps, floor 246.4 ps
   trim: 181 port registers below the floor
   trim: clkbuf_8_5_0_clk_clk_trim013393 BUFx4_ASAP7_75t_R in front of clkbuf_8_5_0_clk/A, slow mean 486.4 ps, fast mean 251.5 ps
   trim: clkbuf_leaf_3_02732__clk_trim013394 BUFx2_ASAP7_75t_L in front of clkbuf_leaf_3__02732_/A, slow mean 471.1 ps, fast mean 262.9 ps
   trim: clkbuf_leaf_0_02732__clk_trim013395 BUFx2_ASAP7_75t_L in front of clkbuf_leaf_0__02732_/A, slow mean 475.4 ps, fast mean 264.2 ps
   trim: u_bus_east_g_lane_1_u_gate_u_icg_clk_trim013396 BUFx2_ASAP7_75t_L in front of u_bus_east.g_lane[1].u_gate.u_icg/CLK, slow mean 480.1 ps, fast mean 262.4 ps
   trim: after routing, slow corner, port registers from 448.7 to 487.6 ps, mean 471.5 ps
   trim: after routing, fast corner, port registers from 243.9 to 273.4 ps, mean 258.4 ps
   eco: clock trimmed, fast corner, setup WNS 170.8 ps, TNS 0.0 ps, hold WNS 0.2 ps, TNS 0.0 ps
   eco: setup 18.8 ps, hold 0.2 ps, repair to 10 and 14 ps
   eco: extracted, slow corner, setup WNS 16.9 ps, TNS 0.0 ps, hold WNS 24.9 ps, TNS 0.0 ps
   eco: extracted, fast corner, setup WNS 163.6 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps

One cell adds 18 to 35 ps at SS there, so the six registers went from 14 ps
before the mean at SS to 19 ps after it (still below the latest port register
of the chip, 488.8 ps in the roll-up), to bring them from 22 ps to 5 ps before
it at FF. The later delay of the four trimmed groups cost hold on their inputs
at FF, which the stage's repair restored to 14 ps. The fix was tried first on
run r12's finished top, in a scratch folder: the same four cells, flat timing
hold +9.1 ps at FF and a spread of 30.9 ps at FF, and a partial sign-off
(``--only slack`` and ``--only clocks,electrical``) passing at +10.7 ps setup
and +10.0 ps hold.

Sign-off, recorded
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - hhd_slice
     - hhd_rollup
     - hhd_top
     - hhd_slice, ECO
     - hhd_top, ECO
     - hhd_slice, metal
     - hhd_top, metal
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup, SS
     - +23.9 ps
     - +16.3 ps
     - +10.7 ps
     - +24.6 ps
     - +10.7 ps
     - +18.3 ps
     - +10.7 ps
   * - Hold, FF
     - +7.2 ps
     - +8.7 ps
     - +10.0 ps
     - +7.3 ps
     - +10.0 ps
     - +7.3 ps
     - +10.0 ps
   * - Power, TT
     - 50.4 mW
     - 19.6 mW
     - 233.7 mW
     - 50.5 mW
     - 233.9 mW
     - 50.5 mW
     - 233.9 mW
   * - Static drop
     - 0.48%
     - 0.70%
     - 0.69%
     - 0.48%
     - 0.69%
     - 0.48%
     - 0.69%
   * - Cells added, removed, resized, moved
     -
     -
     -
     - 189, 127, 113, 24
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Console excerpts are in ``runs/signoff/``, and before-and-after tables
against run r10 in :doc:`r13_release_1_2_tables`. Every level and revision
meets the aim of +10 ps setup at SS and +5 ps hold at FF; the top's setup,
+10.7 ps, has the least to spare. Against run r12 the top lost 0.7 ps of setup
and 2.1 ps of hold and gained 8 placed cells (14,050): the four delay cells and
the hold repair after them. Against release 1.1 the slice gained 18.8 ps of
setup, the roll-up 9.5 ps of setup and 7.0 ps of hold, and the top 4.4 ps of
setup and 3.5 ps of hold; the slice's hold fell from +9.2 to +7.2 ps and its
power rose by 0.2 mW with the spares.

The metal stage's log lines equal run r12's: 256 spares for the rule, 121 base
cells tied, seven spare buffers, 535 nets routed again, +18.3 ps setup and +7.3 ps hold at sign-off, with
``frozen`` passing against the routed base slice and the goals of 0 cells
added, removed, resized and moved.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make fourstate``
     - pass
   * - ``make scan-shift-all``
     - pass: 10 chains (slice), 20 (roll-up), 68 (top)
   * - ``make flat-timing``
     - pass: func SS setup +6.9 ps (``rpt_ready`` into ``u_report.out_data_q[51]``), func and shift FF hold +9.1 ps; r12 read -0.1 ps
   * - ``make check-targets``
     - pass, 17 of 17: port clock spread 17.0 ps at SS and 30.9 ps at FF against 40 ps (r12: 36.8 and 41.4 ps); utilization 53.8% and 55.5%; SLVT 11.5%, 6.1% and 4.8% (9.5% with four slices); static drop with the top 1.17% and 1.39%
   * - ``make check-floorplan``
     - pass on every level and revision
   * - ``make equiv-eco-hhd_slice``, ``scan-shift-eco-hhd_slice``, ``frozen-eco-hhd_slice``
     - pass, both spoiled copies failing as they must
   * - ``make equiv-metal-hhd_slice``, ``scan-shift-metal-hhd_slice``, ``frozen-metal-hhd_slice``
     - pass, both spoiled copies failing as they must
   * - ``make mutant-proofs``
     - pass, 38 of 38 proofs and controls

The ECO slice's mutant check caught 18 of 20 control mutants, one fewer than
in run r12: control mutant 105 (``stage4_key`` loads ``stage3_key`` in reset
instead of clearing) was left as a survivor, where the same command proved it
equivalent in run r12 and in this run's metal slice, on the same RTL and
bench. The check still passed (at least 70%). Since no bench can show that
mutant, commit ``39e5c6c`` adds its proof to ``make mutant-proofs``: a
one-cycle lemma in which ``stage4_key`` and ``stage5_key`` may differ only
while their stages are empty, with every other next state and every output
equal, and two controls that fail (on commit ``39e5c6c``, ``make mutant-proofs`` passed 44 of 44, the new proof on both revisions, in 516 s with four jobs).

``make handoff`` then wrote the hand-off folders of all three revisions from
the release build (379 to 380 MB each), and the base partitions' views equalled
those that the top was built from.

Gates held open
---------------

The power goals' demonstrations were repeated on this run's routed base slice
and roll-up, in a clone of commit ``6456053`` whose build folder held only
their synthesis netlists, DEFs and GDS copied from this run, with
``tests/faults/hold_gates_open.py`` and ``signoff run LEVEL --only
power,goals``:

.. code-block:: text

   hhd_rollup, four memory gates held open:
           fail power_mw: 32.402 (at most 23)
   hhd_slice, write gates of ways 0 to 2 and 4 to 7 held open:
           fail power_mw: 71.755 (at most 60)

With all eight write gates held open, the slice's run stopped in ``power``
(``STA-1670``, a syntax error in the extracted ``TT.spef``): the tie net of way
3's gate was written with no connection. The edit changes the cell and its
pin's name and leaves the routed wire as it was drawn to the tie-low pin. This is the
fault that run r09 met on the roll-up. Way 3 was left working and the run
repeated.

Release bars
------------

``make signoff-release`` ran on the same build after the command, one level
and revision at a time.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Command
     - What it said
   * - hhd_slice, base
     - ``signoff run signoff/hhd_slice.toml --release``
     - SIGNOFF PASS (record 18 of 18, goals 2 of 2)
   * - hhd_rollup, every revision
     - ``signoff run signoff/hhd_rollup.toml --release``
     - SIGNOFF PASS (record 15 of 15, goals 2 of 2)
   * - hhd_top, base
     - ``signoff run signoff/hhd_top.toml --release``
     - SIGNOFF PASS (record 17 of 17, goals 4 of 4)
   * - hhd_slice, ECO
     - ``signoff run signoff/hhd_slice.toml -D variant=eco --release``
     - SIGNOFF PASS (record 22 of 22, goals 3 of 3)
   * - hhd_top, ECO
     - ``signoff run signoff/hhd_top.toml -D variant=eco --release``
     - SIGNOFF PASS (record 21 of 21, goals 8 of 8)
   * - hhd_slice, metal
     - ``signoff run signoff/hhd_slice.toml -D variant=metal --release``
     - SIGNOFF PASS (record 22 of 22, goals 6 of 6)
   * - hhd_top, metal
     - ``signoff run signoff/hhd_top.toml -D variant=metal --release``
     - SIGNOFF PASS (record 21 of 21, goals 8 of 8)

Not run or not checked
----------------------

- The slice's gate-held-open run holds seven of its eight write gates open,
  not eight (above).
- Mutant draws at other seeds were not repeated.
- The pictures were drawn from run r13's build by ``make doc-images``.
