r12: release 1.2, three revisions
=================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
``7c90174``, placed beside the locked limits so that the sign-off's ``lock``
check compared them, with an empty build folder, at four threads a run. It
rebuilt the base, ``eco`` and ``metal`` revisions of every level to GDS, ran
the whole ``signoff run`` of each level and revision one at a time, and then
every project check. All seven sign-off runs gave SIGNOFF PASS with the
``lock`` check and the power goals passing (the command ran from 02:56 to 04:48 UTC). Two project
checks failed, both on the top's clock at FF: the flat timing across the
hierarchy (hold -0.1 ps in shift mode) and ``make check-targets`` (port
registers' clock spread 41.4 ps against 40 ps). The command therefore exited
with 2, and release 1.2 is not declared; both misses stand in
``signoff/pending``. ``make signoff-release`` passed on the first 6 of seven when this record was written.

Two tries came first
--------------------

The first try, from commit ``b7f787b``, gave SIGNOFF PASS on ``hhd_slice``,
``hhd_rollup`` and ``hhd_slice`` ECO, and SIGNOFF FAIL on ``hhd_top`` and its
ECO revision on one item:

.. code-block:: text

   FAIL  slack        47 of 48 items passed
         fail setup/func/SS: -0.002963 ns (at least 0), bus_in_side[0] to u_bus_west.g_lane[1].u_gate.u_icg/ENA; 1 of 5052 endpoints miss

The path runs from the input through a ``BUFx2`` port buffer and an ``OR2x6``
into a west lane's clock gate enable. The top's port buffers are placed after
repair, which never sizes them, and the top's own timing had read +6.1 ps
there. Commit ``634a287`` gives a stronger port buffer
(``BUFx4_ASAP7_75t_L``) to every port buffer whose paths stay 20 ps short at
global route; a partial sign-off of the top's timing then read +11.4 ps setup
and +8.0 ps hold. The try was stopped.

The second try, from ``634a287``, was stopped during its builds, because the
project's checks on the same layouts in the working checkout found the flat
timing across the hierarchy failing at -0.7 ps hold in shift mode at FF, on
the core reset's removal check into ``g_slice_reset[0].rst_n_q``, which the
top's own timing read 8.7 ps looser. Commit ``7c90174`` repairs hold to 14 ps
on the top's finished database.

A third change was tried and not kept: holding the top's port registers
within 15 ps of their mean instead of 25 ps left the earliest top port
register at FF where it was and made hold at FF and setup at SS worse in flat
timing.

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
     - +11.4 ps
     - +24.6 ps
     - +11.4 ps
     - +18.3 ps
     - +11.4 ps
   * - Hold, FF
     - +7.2 ps
     - +8.7 ps
     - +12.1 ps
     - +7.3 ps
     - +12.1 ps
     - +7.3 ps
     - +12.1 ps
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
against run r10 in :doc:`r12_release_1_2_tables`. Every level meets the aim of
+10 ps setup at SS and +5 ps hold at FF. Against release 1.1 the slice gained
18.8 ps of setup, the roll-up 9.5 ps of setup and 7.0 ps of hold, and the top
5.1 ps of setup and 5.6 ps of hold; the slice's hold fell from +9.2 to +7.2 ps
and its power rose by 0.2 mW with the spares.

Metal revision
--------------

The metal stage in the release run reproduced the working checkout's: the
same routed DEF, 256 spares for the rule, 121 base cells tied, 535 nets routed
again, and seven spare buffers. The thresholds' relief buffers took the
stage from -33.1 to +14.4 ps at SS on extracted wires:

.. code-block:: text

   metal: _04037_ gives 32 loads to spare_need25_BUFx2_0 beside its driver, setup WNS -33.1 ps, TNS -72.0 ps
   metal: _00043_ gives 1 loads to spare_relief00_BUFx4_7 beside its driver, setup WNS -14.4 ps, TNS -20.9 ps
   metal: _00041_ gives 1 loads to spare_relief00_BUFx4_6 beside its driver, setup WNS 14.4 ps, TNS 0.0 ps
   metal: _15610_ gives 36 loads to spare_need21_BUFx4_3 for slew, 0 pins over their limit, setup WNS 14.4 ps

Sign-off read +18.3 ps setup and +7.3 ps hold, with ``frozen`` passing 7 of 7
keys against the routed base slice and the goals of 0 cells added, removed,
resized and moved. The metal top's ``frozen`` passed 21 of 21 against the base
top. ``make equiv-metal-hhd_slice``, ``scan-shift-metal-hhd_slice`` (10 chains,
3,169 flops) and ``frozen-metal-hhd_slice`` (both spoiled copies failing)
passed, and ``make check-floorplan`` found the metal slice's wires within M6.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make fourstate``
     - pass
   * - ``make scan-shift-all``
     - pass: 10 chains and 3,169 flops (slice), 20 and 7,163 (roll-up), 68 and 22,029 (top)
   * - ``make flat-timing``
     - **fail**: func SS setup +6.8 ps, func FF hold +0.2 ps, shift FF hold -0.1 ps (``u_bus_east.g_lane[1].lane_q[102]`` into ``bus_out_data[294]``)
   * - ``make check-targets``
     - **fail**: 16 of 17; port clock spread 36.8 ps at SS and 41.4 ps at FF against 40 ps. Utilization 53.8% and 55.5%, SLVT 11.5%, 6.1% and 4.8%, static drop with the top 1.17% and 1.39%
   * - ``make check-floorplan``
     - pass on every level and revision, every top shape within its die
   * - ``make equiv-eco-hhd_slice``, ``scan-shift-eco-hhd_slice``, ``frozen-eco-hhd_slice``
     - pass
   * - ``make equiv-metal-hhd_slice``, ``scan-shift-metal-hhd_slice``, ``frozen-metal-hhd_slice``
     - pass
   * - ``make mutant-proofs``
     - pass, 38 of 38 proofs and controls

``make handoff`` then wrote the hand-off folders of all three revisions from
the release build (379 to 380 MB each); the base partitions' views equalled
those that the top was built from.

Both failures come from the top's clock at FF. The top balances its
partitions' clock pins and its own port registers at SS alone. At FF the
clock reaches slices 1 and 3 4.5 ps after slices 0 and 2 (their pins hang on
another leaf), and the top's earliest port registers stay at 233.4 ps, so the
spread over all port registers reaches 41.4 ps, and an east bus lane's output
misses its hold budget, which counts from the port registers' mean, by
0.1 ps. Release 1.1 read 36.7 and 34.0 ps with its partitions. Holding the
top's port registers within 15 ps of their mean (the third change above) did
not move the earliest one. The fix needs the top's balancing to look at FF as
well, and was not made in this run.

Release bars
------------

``make signoff-release`` ran on the same build after the command, one level and revision at a time.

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
     - not finished when this record was written, and stopped with the session

Not run or not checked
----------------------

- The held-open demonstrations of the power goals were not repeated on
  release 1.2's layouts.
- The pictures were drawn from run r12's build by ``make doc-images``.
