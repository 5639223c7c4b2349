r10: both revisions, release 1.1
================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
``0884976``, placed beside the locked limits so that the sign-off's ``lock``
check compared them, with an empty build folder, at four threads a run. It
rebuilt both revisions of every level to GDS in 11.5 minutes (the three levels
of the base revision, the ECO stage on the routed slice, the ECO slice's views,
and the ECO top's database and GDS), ran the whole ``signoff run`` of each
level and revision one at a time, and then every project check. All passed,
and the command exited with 0 after 79 minutes (18:11 to 19:31 UTC).
``make signoff-release`` then ran the release bars on the same build, one
level and revision at a time, and gave SIGNOFF PASS on all five with the
``record`` check passing against ``runs/signoff.csv`` (19:31 to 20:25 UTC).

Release 1.1 gates every memory clock pin by its port's access (plan, section
"Power recovery"). Run :doc:`r09_power_recovery` judged the same commits level
by level in the working checkout. The release run made the same layouts: the
routed DEFs of all five databases and the netlists of the three base levels
have the same SHA-256 as run r09's, and every figure of the five sign-off
reports is equal to run r09's but the RTL simulation's wall time. ``--record``
left ``runs/signoff.csv`` as run r09 wrote it (the clone showed no change).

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
   * - Power at TT (goal)
     - 50.2 mW (60)
     - 19.6 mW (23)
     - 232.7 mW (275)
     - 50.2 mW (60)
     - 232.8 mW (275)
   * - Setup slack at SS
     - +5.1 ps
     - +6.8 ps
     - +6.3 ps
     - +5.3 ps
     - +6.3 ps
   * - Hold slack at FF
     - +9.2 ps
     - +1.7 ps
     - +6.5 ps
     - +4.2 ps
     - +6.5 ps
   * - Static drop
     - 0.48%
     - 0.42%
     - 0.69%
     - 0.48%
     - 0.69%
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
     - 18,381
     - 25,945
     - 14,893
     - 18,450
     - 14,893

The console output of each run is in ``runs/signoff/`` and its figures in
``runs/signoff.csv``. The top's run reports:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        4 of 4 items passed, 277 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  drc          3 of 3 items passed, 954 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS hhd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the ECO slice's and ECO top's:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 72 s
   SIGNOFF PASS hhd_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       21 of 21 items passed, 150 s
   SIGNOFF PASS hhd_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release bars
------------

``make signoff-release`` ran ``signoff run --release`` of each level and
revision into its own folder (``build/signoff/release-LEVEL``), comparing
with the figures that the recorded runs wrote:

.. list-table::
   :header-rows: 1

   * - Level and revision
     - ``record``
     - ``goals``
     - Verdict
   * - hhd_slice
     - 18 of 18
     - 2 of 2
     - SIGNOFF PASS, 29 passed
   * - hhd_rollup (both revisions)
     - 15 of 15
     - 2 of 2
     - SIGNOFF PASS, 29 passed
   * - hhd_top
     - 17 of 17
     - 4 of 4
     - SIGNOFF PASS, 30 passed
   * - hhd_slice, ECO
     - 22 of 22
     - 3 of 3
     - SIGNOFF PASS, 30 passed
   * - hhd_top, ECO
     - 21 of 21
     - 8 of 8
     - SIGNOFF PASS, 31 passed

The console output of each is in ``runs/signoff/release-*.txt``. The ECO
top's ends:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hhd_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The pictures that ``make doc-images`` scaled from run r10's layouts are pixel
for pixel those of run r09 (``compare -metric AE`` gave 0 for each), and
``make pin-tables`` gave the committed pin tables unchanged, so neither was
committed again.

Before and after
----------------

The tables against release 1.0.1 (run r08) are in
:doc:`r10_release_1_1_tables`, generated from both runs' build folders by
``scripts/release_compare.py`` (the sign-off's power groups of each level and
revision, timing slack in ``func`` and ``shift``, static drop, cells, area,
wire length and hold buffers) and ``scripts/power_by_cause.py --compare``
(power by cause). ``scripts/release_compare.py`` is new in this run; on a
copy of run r10's folders with one figure taken out of the top's report, with
the ECO top's netlist removed, and with that netlist empty, it exited with 1
each time, naming the figure or file. In short, at TT on each level's own
bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (release 1.0.1)
     - r10 (release 1.1)
   * - Slice power, of it macro clock pins
     - 91.16 mW, 51.24 mW
     - 50.16 mW, 10.44 mW
   * - Roll-up power, of it macro clock pins
     - 32.39 mW, 12.81 mW
     - 19.62 mW, 0.07 mW
   * - Block power (top bench, each partition by its own run)
     - 409.67 mW
     - 232.67 mW (-43%)
   * - Slice, roll-up, top: setup at SS
     - +12.7, +11.7, +4.2 ps
     - +5.1, +6.8, +6.3 ps
   * - Slice, roll-up, top: hold at FF
     - +6.5, +4.9, +8.0 ps
     - +9.2, +1.7, +6.5 ps
   * - Slice, roll-up, top: static drop
     - 0.96%, 0.47%, 1.25%
     - 0.48%, 0.42%, 0.69%
   * - Slice, roll-up, top: cells placed
     - 18,618, 26,017, 14,898
     - 18,381, 25,945, 14,893
   * - Slice, roll-up, top: hold repair buffers
     - 974, 1,815, 3,398
     - 788, 1,673, 3,335

The sign-off's macro group fell from 84.38 to 43.58 mW in the slice and from
25.33 to 12.58 mW in the roll-up; the clock group, which holds the clock tree
and the new gates, fell from 2.23 to 2.07 mW in the slice and from 2.30 to
2.29 mW in the roll-up. The hold repair buffers are the instances named
``holdN`` in the routed netlists. The static drop halved in the slice because
the macros' clock pins draw less current. The top's setup slack rose from
+4.2 to +6.3 ps; the roll-up's hold slack fell from +4.9 to +1.7 ps and the ECO
slice's from +6.5 to +4.2 ps, all at or above zero at FF with the 8 ps
uncertainty.

Project checks
--------------

In the same ``make signoff``, after the five sign-off runs:

* ``flat-timing``: func setup +10.0 ps at SS and hold +8.2 ps at FF across the
  hierarchy (114,403 instances, none unannotated), shift setup +75.1 ps at SS;
  the port registers' clock spread 36.7 ps at SS and 34.0 ps at FF (limit
  40 ps).
* ``check-targets``: 17 of 17 items passed (utilization 52.1% and 55.2%,
  channels 11.904 um, outline 2.0:1, SLVT 8.5%, 4.7%, 5.6% and 7.3% with four
  slices, static drop of a partition with the top 1.17% and 1.10% on the worst
  rail against 3%, port clock spread and insertion, layers within M6 and M7).
* ``check-floorplan`` of the three levels and the two routed tops, the
  four-state reset simulation of the top (33,462 core and 2,808 ring cycles,
  0 errors), the scan shift of every level and of the ECO netlist, the ECO
  slice's equivalence with the patched RTL, and the frozen macros and supply
  shapes of the ECO slice (both spoiled copies failing as they must) passed.
* ``mutant-proofs``: 38 of 38 passed in 742 s.

What failed on the way
----------------------

Nothing failed in run r10. On the way to it (run :doc:`r09_power_recovery`,
section "What failed on the way"): an ``ICGx1`` gate at a macro clock pin took
206 ps at SS (now ``ICGx5``); gates hung straight on leaf nets spread the
slice's registers to 31 ps and failed input hold (now one buffer a macro and
one for the buffers sharing a tree net); the slice's die grew a step and the
top broke the V6 spacing rule 456 times (outlines now held at the released
ones); the pin placer moved bus pins (every partition pin now put back at its
release 1.0.1 place); the ECO cone finder kept two matches that the patch
proof refuted (it now walks again); the power goal could not be a
``[[fault]]``; the top's port registers spread 43.9 ps until the partitions
were balanced to the top's port registers; a hold delay cell in the top's
clock tree broke the clock slew limit (now barred from the tree builder).

A gate held open in the roll-up
-------------------------------

Run r09 showed the power goal failing on a slice whose eight write gates were
held open; its try on the roll-up gave a SPEF that the timer could not read,
and the cause was not found. After the release run the try was made again on
run r10's routed roll-up, in a clone of commit ``456c182`` whose build folder
held only the roll-up's synthesis netlist, DEF and GDS copied from run r10:
``tests/faults/hold_gates_open.py 6_final.def '^u_(bl[01]|cb[01])\.u_gate\.u_icg$'``
held the four memory clock gates open (``u_bl0``, ``u_bl1``, ``u_cb0``,
``u_cb1``), and ``signoff run signoff/hhd_rollup.toml --only power,goals``
measured:

.. code-block:: text

   FAIL  goals        0 of 2 items passed, 0 s
           fail power_mw: 32.428 (at most 23)

The same command on the unedited DEF measured 19.617 mW, as the release run
did, and passed the power goal (``goals`` 1 of 2: in a run with ``--only``,
the die-area goal has no figure and is an error in both runs).
``scripts/power_by_cause.py`` on the held-open run gives 12.81 mW on the
macros' clock pins, release 1.0.1's figure. The console output of both runs
is in ``runs/signoff/held-open-hhd_rollup.txt``.

Not run
-------

The held-open power run of the slice (run r09: 74.7 mW, goal failing) was not
repeated; the slice's layout is unchanged since.
