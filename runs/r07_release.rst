r07: both revisions, release 1.0
================================

``make signoff`` ran from a clean checkout of commit ``91dd1e0`` with
``SIGNOFF_ARGS="--record --release"``. It rebuilt both revisions of every
level from an empty build folder in 12 minutes: the three levels of the base
revision, the ECO stage on the routed slice, the ECO slice's views and the
top's GDS with the ECO slices. Its sign-off step then failed at once on every
level, since the sign-off command refuses to write the record in a release
run:

.. code-block:: text

   signoff run signoff/hhd_slice.toml --record --release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's checks in that run passed, but for the targets check, which
found no sign-off reports and failed on the unmeasured drops. The whole
``signoff run`` of each level and revision was then made on the same build,
first with ``--record`` and then with ``--release`` (each into a folder of its
own), and ``make check-targets`` was run again. ``make signoff`` now leaves the
release bars to ``make signoff-release``.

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
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS
     - +12.7 ps
     - +11.7 ps
     - +11.0 ps
     - +12.3 ps
     - +11.0 ps
   * - Hold slack at FF
     - +6.5 ps
     - +4.9 ps
     - +9.0 ps
     - +6.5 ps
     - +9.0 ps
   * - Static drop
     - 0.96%
     - 0.47%
     - 1.25%
     - 0.96%
     - 1.25%
   * - Power at TT
     - 91.1 mW
     - 32.4 mW
     - 409.3 mW
     - 91.1 mW
     - 409.3 mW
   * - Coverage, lines / branches
     - 100% / 97.9%
     - 99.2% / 99.1%
     - 99.1% / 98.1%
     - 100% / 98.0%
     - 99.2% / 98.1%
   * - Mutants, all / control
     - 28 / 19
     - 26 / 17
     - 29 / 16
     - 29 / 19
     - 29 / 16

The ECO slice's disturbance, from its ``frozen`` check against the routed base
database: 172 cells added, 121 removed, 89 resized and 38 moved (0.20% of the
18,669 placed cells, goal at most 3%), 741 nets rerouted. The ECO stage's own
report counts 53 moved cells and 618 rerouted nets. The two tools count by
rules of their own, and the difference was not traced. The 172 added cells are the 7 new flops, 145 gates
copied from the patched netlist, 14 inverters where a net was reused in the
other polarity, and 6 cells of timing repair, against the plan's 140 gates and
7 flops. The new flops hang on two existing clock leaves and were spliced into
chains 6 and 8. The ECO netlist was proved equal to the patched RTL, and the
scan shift simulation passed on it (10 chains, 3,153 flops).

Project checks
--------------

Four-state reset and scan shift passed on every level (10, 20 and 68 chains),
the floorplan check passed at every level, and ``make check-targets`` passed
all 17 targets after the recorded runs. Flat timing passed in both modes at SS
and FF: setup +15.0 ps at SS, hold +8.4 ps at FF, and the clock arrival over
all port registers spread 33.0 ps at SS and 34.5 ps at FF.

Release bars
------------

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Command
     - Verdict
   * - hhd_slice, base
     - ``signoff run signoff/hhd_slice.toml --release``
     - SIGNOFF PASS
   * - hhd_rollup, both revisions
     - ``signoff run signoff/hhd_rollup.toml --release``
     - SIGNOFF PASS
   * - hhd_top, base
     - ``signoff run signoff/hhd_top.toml --release``
     - SIGNOFF PASS
   * - hhd_slice, ECO
     - ``signoff run signoff/hhd_slice.toml -D variant=eco --release``
     - SIGNOFF PASS
   * - hhd_top, ECO
     - ``signoff run signoff/hhd_top.toml -D variant=eco --release``
     - SIGNOFF PASS

Each release run wrote into a folder of its own, ``build/signoff/release-LEVEL``.
