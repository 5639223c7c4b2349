r09: release 1.1 power recovery, level by level
===============================================

Run r09 judged the gated design on one build in this checkout, placed beside
the locked limits: ``signoff run --record`` of ``hhd_slice``, ``hhd_rollup``
and ``hhd_top`` in the base revision and of ``hhd_slice`` and ``hhd_top`` in
the ECO revision, one at a time, then the project's checks. The partitions
were judged at commit ``3c76e3f`` and the two tops at ``91bb9f3``, which
changed only the top's clock stage. It is not the release run: that needs one
``make signoff`` from a clean checkout and then ``make signoff-release``,
which were not made. The reason for reopening the RTL is in
:doc:`r08_power_by_cause`.

Power by cause
--------------

The tables were made by ``scripts/power_by_cause.py --compare`` from run r08's
and run r09's sign-off folders. Every figure rests on the macros' abstract
Liberty and is an estimate. The macros' clock pins fell from 51.24 to
10.44 mW in the slice and from 12.81 to 0.07 mW in the roll-up. Nothing else
moved by more than 0.2 mW.

.. list-table:: hhd_slice, own bench, TT, mW
   :header-rows: 1

   * - Cause
     - r08
     - r09
     - Change
   * - Macro clock pins (``rclk``, ``wclk``)
     - 51.24
     - 10.44
     - -40.80
   * - Fixed macro power (specification)
     - 32.00
     - 32.00
     - 0.00
   * - Other macro power (data pins, leakage)
     - 1.14
     - 1.14
     - 0.00
   * - Registers
     - 3.08
     - 3.07
     - -0.01
   * - Clock tree (buffers, clock gates)
     - 2.22
     - 2.06
     - -0.16
   * - Other logic
     - 1.44
     - 1.42
     - -0.03
   * - Standard-cell leakage
     - 0.03
     - 0.03
     - -0.01
   * - Total
     - 91.16
     - 50.16
     - -41.00

.. list-table:: hhd_rollup, own bench, TT, mW
   :header-rows: 1

   * - Cause
     - r08
     - r09
     - Change
   * - Macro clock pins (``clk``)
     - 12.81
     - 0.07
     - -12.74
   * - Fixed macro power (specification)
     - 12.00
     - 12.00
     - 0.00
   * - Other macro power (data pins, leakage)
     - 0.52
     - 0.52
     - 0.00
   * - Registers
     - 4.60
     - 4.60
     - 0.00
   * - Clock tree (buffers, clock gates)
     - 2.30
     - 2.28
     - -0.01
   * - Other logic
     - 0.14
     - 0.13
     - -0.01
   * - Standard-cell leakage
     - 0.03
     - 0.02
     - 0.00
   * - Total
     - 32.39
     - 19.62
     - -12.77

The slice's read clocks now toggle in 0.009 to 0.72 of the cycles, by the
activity the power session annotated: a read gate opens for about 72% of the
cycles of the slice bench's workload, more than the one cycle in two of the
plan's estimate, and a write gate for about 1%. The slice came out at
50.2 mW against the plan's 54 mW estimate.

.. list-table:: hhd_top, top bench, TT, mW (each partition counts with its own run)
   :header-rows: 1

   * - Part
     - r08
     - r09
     - Change
   * - Four slices
     - 364.64
     - 200.66
     - -163.98
   * - Roll-up
     - 32.39
     - 19.62
     - -12.77
   * - Top's registers
     - 3.15
     - 3.03
     - -0.12
   * - Top's clock tree
     - 1.48
     - 1.52
     - +0.03
   * - Top's other logic
     - 7.99
     - 7.83
     - -0.16
   * - Top's leakage
     - 0.02
     - 0.02
     - 0.00
   * - Total
     - 409.67
     - 232.67
     - -177.01

The three power goals passed in r09: 50.2 mW against 60 mW for the slice,
19.6 mW against 23 mW for the roll-up and 232.7 mW against 275 mW for the
block, which is 43% below release 1.0.1.

A gate held open
----------------

The bench cannot see a memory gate that never closes. To show that the power
goal does, the eight write gates of the routed base slice were held open in a
copy of the checkout (``tests/faults/hold_gates_open.py``, which ties each
gate's test enable high by turning its tie-low cell into a tie-high cell in
the DEF), and ``signoff run signoff/hhd_slice.toml --only power,goals`` was
run on the copy::

   FAIL  goals        0 of 2 items passed, 0 s
           fail power_mw: 74.741 (at most 60)

The slice's goal failed at 74.7 mW, against 50.2 mW with the gates working.
The sign-off command refuses a goal as a fault's catch ("fails = 'goals' is
not a check that can catch a fault"), so this is not a ``[[fault]]`` entry.
The same run on the roll-up with its four gates held open did not measure:
the extraction of the edited DEF, in which the tie-high cells' new pins have
no wire, gave a SPEF that the timer could not read. The script fails on a
pattern that matches no tied gate, and on a gate that is no longer tied low.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - hhd_slice r08
     - hhd_slice r09
     - hhd_rollup r08
     - hhd_rollup r09
   * - Setup slack at SS
     - +12.7 ps
     - +5.1 ps
     - +11.7 ps
     - +6.8 ps
   * - Hold slack at FF
     - +6.5 ps
     - +9.2 ps
     - +4.9 ps
     - +1.7 ps
   * - Static IR drop
     - 0.96%
     - 0.48%
     - 0.47%
     - 0.42%
   * - Cells at synthesis
     - 15,275
     - 15,297
     - 22,018
     - 22,159
   * - Cells placed
     - 18,618
     - 18,381
     - 26,017
     - 25,945
   * - Die
     - 133.92 x 79.92 um
     - 133.92 x 79.92 um
     - 84.672 x 170.64 um
     - 84.672 x 170.64 um

Macro places and orientations are those of run r08 (8 and 4 macros compared
in the routed DEFs), and ``scripts/pin_order.py`` gives pin tables equal to
release 1.0.1's for both partitions. Hold at the macro inputs, measured on the
routed databases with their extracted parasitics, and the lead of the macros'
clock pins over the registers' mean arrival at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst hold at a macro input, FF, r08
     - r09
     - Macro clock lead at SS, r08
     - r09
   * - ``hhd_slice``
     - +17.8 ps
     - +19.0 ps
     - 17.4 to 31.1 ps
     - 3.4 to 9.2 ps
   * - ``hhd_rollup``
     - +18.9 ps
     - +18.2 ps
     - 42.7 to 73.2 ps
     - 24.5 to 34.4 ps

The macros' clock pins lead the registers by less than in release 1.0.1, and
less than the 20 ps aimed at in the slice, because each macro's clock passes
a buffer, the shared buffer and its gate. Hold at the macro inputs was
repaired to the same margins as before and is as good as in release 1.0.1.
These figures come from a timing session on each routed database with its
extracted parasitics (``report_checks`` to the macros' data, address and
enable pins, and the clock arrival at each macro clock pin), not from the
sign-off's reports, whose worst hold lies elsewhere.

What failed on the way
----------------------

* ``ICGx1`` driving a macro clock pin 33 um above its row took 206 ps with a
  484 ps slew at SS. The gates take ``ICGx5_ASAP7_75t_L``.
* Gates hung straight on leaf nets loaded two trunk nets and spread the
  slice's registers from 16 to 31 ps at SS, and input hold failed at FF
  (-1.2 ps). One buffer for each macro, then one buffer for the buffers that
  share a tree net, brought the spread to 7.8 ps.
* The slice's die grew one 0.432 um step, since its width follows from the
  cell area, and the top's channel narrowed; the top then broke the V6 spacing
  rule 456 times beside slice 2. The partitions' outlines are now held at the
  released ones, which removed the V6 markers.
* The pin placer moved the slice's register bus pins, since it follows the
  netlist. Every partition pin is now put back where run r08 had it.
* The ECO cone finder matched ``cfg_rdata[1]`` and ``[2]`` to layout nets that
  agreed on all 32,768 simulated patterns and in the cone proof, but the
  proof of the patched layout refuted them. The finder now refutes such
  matches and walks again. The ECO stage's new check, which stops when a new
  flop's leaf net clocks a macro, was seen to fail on a copy whose leaf search
  returned a write gate's output (``eco: _03706_ from ...u_write_gate.u_icg
  clocks the macro ..., so it is a memory clock gate's output``).
* The power goal could not be a ``[[fault]]`` (above).
* The top's clock balance and the port-register spread: see below.

The top
-------

The top's RTL is unchanged and its layout was rebuilt against the new
partition views. Three changes to its clock stage were needed:

* With the partitions balanced to the mean of all the top's registers, as in
  release 1.0.1, flat timing put the top's port registers about 20 ps after
  the partitions' and spread all port registers 43.9 ps at SS (limit 40 ps).
  The partitions are now balanced to the top's port registers' mean late
  arrival less the 5% late derate, which matched flat timing within 1 ps.
* The tree builder drove ``u_bus_east.valid_q`` 36 um away through an
  ``HB2xp67`` leaf, whose slew of 71.7 ps at TT failed the sign-off's clock
  check (60 ps). The hold delay cells are now barred while the tree is built.
* A trial with a tighter floor for early top port registers (12 ps in place
  of the tree's 25 ps) spread the port registers 46.0 ps and cut flat setup
  to +0.4 ps, and was taken back.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Sign-off setup slack at SS
     - +4.2 ps
     - +6.3 ps
   * - Sign-off hold slack at FF
     - +8.0 ps
     - +6.5 ps
   * - Static IR drop (top's share)
     - 1.25%
     - 0.69%
   * - Flat timing, func, setup at SS / hold at FF
     - +11.8 / +8.4 ps
     - +10.0 / +8.2 ps
   * - Port registers' clock spread, flat, SS / FF
     - 29.8 / 35.6 ps
     - 36.7 / 34.0 ps
   * - Cells placed
     - 14,898
     - 14,893

The top's own scan pins of chains 60 to 67 (15 pins) moved along the south
edge by 0.05 to 1.54 um, in the same order and on the same layer, because the
scan stitch places them at their chains after placement. Every other pin of
the top is where release 1.0.1 had it (``make pin-tables``).

ECO revision
------------

The sticky patch applies to the gated base RTL without change. The ECO stage
ran on the new routed base slice and its new flops hang on leaves of the
register tree (``clkbuf_leaf_35_clk``, ``clkbuf_leaf_36_clk`` and
``clkbuf_leaf_44_clk`` in the ECO stage's log, none a memory gate).

.. list-table::
   :header-rows: 1

   * - Figure
     - hhd_slice, ECO
     - hhd_top, ECO
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup / hold slack
     - +5.3 / +4.2 ps
     - +6.3 / +6.5 ps
   * - Power (TT)
     - 50.2 mW
     - 232.8 mW
   * - Instances moved
     - 0.29% (at most 3%)
     - 0
   * - Cells added, removed, resized
     - 193, 124, 96
     - 0, 0, 0
   * - ``[frozen]``
     - passed
     - 21 of 21 passed

Project checks
--------------

After the five sign-off runs, ``make -k flat-timing check-targets
check-floorplan fourstate scan-shift-all equiv-eco-hhd_slice
scan-shift-eco-hhd_slice frozen-eco-hhd_slice mutant-proofs`` exited with 0.

* Flat timing across the hierarchy: func setup +10.0 ps at SS, hold +8.2 ps at
  FF; shift met. Port registers' clock spread 36.7 ps at SS and 34.0 ps at FF
  (limit 40 ps).
* ``check-targets``: utilization 52.1% (slice) and 55.2% (roll-up), channels
  11.9 um, SLVT 8.5%, 4.7% and 5.6% (7.3% with four slices), static drop of a
  partition with the top 1.17% and 1.10% on the worst rail (limit 3%), layers
  within M6 and M7. All 17 items passed.
* ``check-floorplan``, the four-state reset simulation, the scan shift of every
  level and of the ECO netlist, the ECO slice's equivalence with the patched
  RTL and the frozen macros and supply shapes of the ECO slice (8 macros,
  72,648 supply shapes, and both spoiled copies failing as they must) passed.
* ``mutant-proofs``: 38 of 38 passed.

Not run in r09: a ``make signoff`` from a clean checkout and ``make
signoff-release``. The held-open power run was made on the slice only.

