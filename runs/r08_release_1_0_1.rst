r08: both revisions, release 1.0.1
==================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
``7cab607``, placed beside the locked limits so that the sign-off's ``lock``
check compared them, with an empty build folder. It rebuilt both revisions of
every level to GDS in 14 minutes (the three levels of the base revision, the
ECO stage on the routed slice, the ECO slice's views, and the ECO top's
database and GDS), ran the whole ``signoff run`` of each level and revision,
and then every project check. All passed, and the command exited with 0.
``make signoff-release`` then ran the release bars on the same build.

Release 1.0.1 changes no RTL of either revision, no die, no macro place and no
partition's pins, and every recorded figure of the partitions' layouts is as
in run r07. The top's own cells were placed and its clock tree built again,
because its rows changed (below), and 15 scan pins of the top's own chains (60
to 67) moved along the south edge by 0.05 to 2.98 um, in the same order and on
the same layer, because the scan stitch places them at their chains after
placement.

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
   * - ``lock``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup slack at SS
     - +12.7 ps
     - +11.7 ps
     - +4.2 ps
     - +12.3 ps
     - +4.3 ps
   * - Hold slack at FF
     - +6.5 ps
     - +4.9 ps
     - +8.0 ps
     - +6.5 ps
     - +8.0 ps
   * - Static drop
     - 0.96%
     - 0.47%
     - 1.25%
     - 0.96%
     - 1.25%
   * - Power at TT
     - 91.2 mW
     - 32.4 mW
     - 409.7 mW
     - 91.2 mW
     - 409.8 mW
   * - Coverage, lines / branches
     - 100% / 97.9%
     - 99.2% / 99.1%
     - 99.1% / 98.3%
     - 100% / 98.0%
     - 99.2% / 98.3%
   * - Mutants, all / control
     - 29 / 19
     - 27 / 17
     - 29 / 17
     - 29 / 19
     - 29 / 17
   * - Cells placed
     - 18,618
     - 26,017
     - 14,898
     - 18,669
     - 14,898

The console output of each run is in ``runs/signoff/`` and its figures in
``runs/signoff.csv``. The top's run reports:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 89 s
   PASS  ir           2 of 2 items passed, 428 s
   PASS  drc          3 of 3 items passed, 917 s
   figures: ... power_mw=409.67 period_ns=0.84 setup_slack_ns=0.004245 hold_slack_ns=0.008044 ...
   SIGNOFF PASS hhd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the ECO top's:

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 147 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS hhd_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Supply shapes past the top's die
--------------------------------

The top's rows filled its die, so the outermost rails lay on the north and
south die edges. The power grid's M7 straps end on those rails, and the via
stacks that join them reached past the edge. In the routed DEF of release 1.0
the M7 straps stood 9 nm (VDD) and 16 nm (VSS) past the edges, and the VSS via
stacks on M5 and M6 27 nm. The abstract's supply pins were written from the
same straps. The two edge rows now serve global placement only:
``flow/top/edge_rows.tcl`` removes them after global placement, before the
first legalisation, with their taps, rails and via stacks, and clips the
straps and their M7 pin shapes at the die.

The floorplan check of the top has a within-die item that reads every wire,
via and pin shape of the routed DEF. On the top DEF of release 1.0, in the work
for this release, it failed (the list of layers is cut here):

.. code-block:: text

   FAIL within die: 4709 pin, 1279101 via, 406526 wire shapes; 5058 reach past the die:
   wire VSS M6 27 nm; via VSS M6 27 nm; wire VSS M5 27 nm; ... wire VSS M7 16 nm

In this run it passed on both revisions' tops:

.. code-block:: text

   PASS within die: 1825 pin, 1258830 via, 396502 wire shapes of build/hhd_top/7_eco.def; all within the die
   PASS within die: 1825 pin, 1258830 via, 396502 wire shapes of build/eco/hhd_top/8_eco.def; all within the die

The top's grid and drop were judged again in this run (grid and ir PASS,
1.25% on VDD, as before). The top's placement, clock tree and routing were
rebuilt by the same scripts. The clock tree's insertion rose: in flat timing
the mean arrival at the top's port registers is 475.9 ps at SS, against 462 ps
at release 1.0, and at the partitions' port registers 458.6 to 480.3 ps,
against 448 to 466 ps. The spread over all port registers fell to 29.8 ps at
SS (33.0 before) and rose to 35.6 ps at FF (34.5 before), against 40 ps.

Scan enables and the top's last repair
--------------------------------------

With the new placement, the top's scan enables had 33 slew violations after the
tree, which the placement stage's repair had not seen. The tree and global
route stages now repair the design's slew and capacitance with the scan enables
unset, so that their buffer trees are included, and the top's last repair on
the finished database repairs up to its margins (10 ps of setup, 5 ps of hold)
rather than only negative slack. The top placed 723 cells more than at release
1.0 (14,898 against 14,175) and closed at +4.2 ps of setup, against +11.0 ps.
The limiting path runs from the top's key stage register
``u_key.stage2_data_q[13]`` into slice 3's key input. Flat timing, which times
it to the slice's own input register, gives it +20.0 ps.

The ECO revision's frozen proof
-------------------------------

The slice's ``[frozen]`` table cannot name the macros or the grid alone, since
``placement`` and ``base_layers`` fail on the ECO's moved cells. The project
check ``make frozen-eco-hhd_slice`` (``scripts/check_frozen_eco.py``) compares
the base slice's routed DEF with the ECO DEF:

.. code-block:: text

   PASS macros: 8 macros in the base, 8 in the ECO; every place and orientation unchanged
   PASS power grid: 72648 shapes of VDD, VSS in the base (28 pin, 67668 via, 4952 wire), 72648 in the ECO; every shape unchanged
   FAIL macros: ... g_way\[0\].u_way.u_ram.u_macro: ((12420, 44160), 'FN') -> ((13500, 44160), 'FN')
   check_frozen_eco: the copy with one macro spoiled failed, as it must
   FAIL power grid: ... 72647 in the ECO; missing ('wire', 'VSS', 'M6', (2160, 73296, 131760, 73584)) (1 missing, 0 new)
   check_frozen_eco: the copy with one strap spoiled failed, as it must

The ECO top is now a database of its own (``build/eco/hhd_top/8_eco.odb`` with
its DEF and GDS): the base top's final database read against the ECO slices'
abstract. Its configuration's ``[frozen]`` table starts from the base top's
final DEF and keeps its netlist, placement, clock tree, base layers (M1 to M7,
V1 to V6), pins, pin order and outline. Its goals hold the top's cells added,
removed, resized and moved at 0, and all four read 0. The ECO slice's
disturbance is as at release 1.0: 172 cells added, 121 removed, 89 resized, 38
moved (0.20% of 18,669), 741 nets rerouted.

The slice's own bench and the all-sticky runs
---------------------------------------------

The slice is now judged by its own bench, ``hhd_slice_tb``, in both revisions,
so its all-sticky run counts at a release. Its workload replays slice 0's
share of the top workload's keys, and the slice's power stays that of the
top's workload: 91.16 mW in this run, against 91.06 mW recorded at release 1.0
from the top bench's activity of slice 0. The draws of the slice's mutants,
made with ``signoff run --only mutants`` on the same commit's RTL and bench
before this run:

.. list-table::
   :header-rows: 1

   * - Draw
     - Base, all / control
     - ECO, all / control
   * - Recorded (this run)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - ``--seed 2``
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - ``--seed 3``
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The bars are 26 of 30 and 14 of 20. Release 1.0's review draw of the ECO slice
with ``--seed 3`` fell to 25 of 30 with the top bench alone.

The surviving mutants
---------------------

Each survivor of release 1.0's draws is caught by a run or answered with its
evidence in Verification (Mutants, Level slice testbench, Roll-up testbench).
Top survivor 95 is caught by the top bench's new ``reset_in_flight``, slice
survivor 26 by the slice bench's ``last_key``, and roll-up survivor 13 by the
roll-up bench's new ``drain``. The survivors that no output can show (top 26,
97, 103; slice 28 and this draw's 98; roll-up 5, 19, 96, 98, 110) are answered
by equivalence proofs with controls, which ``make mutant-proofs`` ran in this
run: 38 of 38 proofs and controls passed in 749 s. Top survivor 90 is reachable, but only with at least 4,194,304
keys in one window, past the bench's 40 s. ``reset_in_flight`` resets the core
with writes in flight and checks the tables and the first window's end word
after the clear. The sign-off's own mutant check still lists the survivors
above, because its proof does not decide them in its time.

Project checks
--------------

Four-state reset and scan shift passed on every level (10, 20 and 68 chains),
the floorplan check passed at every level, and ``make check-targets`` passed
all 17 targets. Flat timing passed in both modes at SS and FF: setup +11.8 ps
at SS, hold +8.4 ps at FF, and the clock arrival over all port registers
spread 29.8 ps at SS and 35.6 ps at FF. The ECO slice's netlist was proved
equal to the patched RTL and passed the scan shift (10 chains, 3,153 flops),
and ``make frozen-eco-hhd_slice`` passed as above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (release 1.0, ``91dd1e0``)
     - r08 (release 1.0.1, ``7cab607``)
   * - Top shapes past the die
     - 5,058, up to 27 nm
     - 0
   * - Top setup slack at SS
     - +11.0 ps
     - +4.2 ps
   * - Top hold slack at FF
     - +9.0 ps
     - +8.0 ps
   * - Top cells placed
     - 14,175
     - 14,898
   * - Top static drop
     - 1.25%
     - 1.25%
   * - Top power at TT
     - 409.3 mW
     - 409.7 mW
   * - Flat setup at SS, hold at FF
     - +15.0 ps, +8.4 ps
     - +11.8 ps, +8.4 ps
   * - Port register spread, SS and FF
     - 33.0 ps, 34.5 ps
     - 29.8 ps, 35.6 ps
   * - Slice power at TT
     - 91.06 mW (top bench's slice 0)
     - 91.16 mW (slice bench)
   * - Slice mutants, base and ECO
     - 28 / 19, 29 / 19 (top bench)
     - 29 / 19, 29 / 19 (slice bench)
   * - Roll-up mutants
     - 26 / 17
     - 27 / 17
   * - Top mutants
     - 29 / 16
     - 29 / 17
   * - Sign-off ``lock``
     - N/A (no locked limits beside the checkout)
     - PASS in every run
   * - ECO top ``frozen``
     - N/A (nothing frozen)
     - PASS, 21 of 21, 0 cells changed

Release bars
------------

``make signoff-release`` ran each level and revision with ``--release`` into a
folder of its own (``build/signoff/release-LEVEL``), on the same build. Every
run passed ``lock`` and ``record`` (each figure equal to ``runs/signoff.csv``)
and gave SIGNOFF PASS, and the command exited with 0 after 56 minutes.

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

What was not checked
--------------------

The benches' times were read only from the sign-off's bench check: the top
bench's runs took 36.0 s (base) and 37.9 s (ECO) of the 40 s allowed, the
slice bench's 10.6 s and 31.1 s, the roll-up bench's 1.8 s. The seed draws of
the slice's mutants were made before this run, not in it, and their survivors
are listed in Verification without a run or proof for each.
