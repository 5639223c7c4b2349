Release notes
=============

Release 1.2
-----------

Release 1.2 puts a designed pool of spare cells into the base layout of every
level and delivers the sticky rule a second way, as a metal-only ECO (revision
``metal``) on the routed base slice that changes only metal and via layers.
It is at commit ``47c70b0``. One ``make signoff SIGNOFF_ARGS=--record`` from
a clean checkout of that commit beside the locked limits (run r13) rebuilt the
three revisions of every level, each of the seven sign-off runs gave SIGNOFF
PASS with the ``lock`` check and its power goal passing, and every project
check passed. ``make signoff-release`` then passed on every level and revision. Every
target of release 1.1 is kept (README, Targets and results). The first candidate, ``7c90174`` (run r12), missed the
flat timing's hold at FF by 0.1 ps and the port clock spread at FF (41.4 ps
against 40 ps). Release 1.1 stays at ``0884976``, release 1.0.1 at ``7cab607``
and release 1.0 at ``91dd1e0``.

Layout
^^^^^^

* Spare pool (plan, section "Spare cells and a metal-only ECO (release
  1.2)"): 603 spares in the slice (the rule's need in SLVT, half again of each
  type, in and around the spare room, ten relief buffers beside the count
  thresholds, and a grid of about 1%), 232 in the roll-up and 111 in the top,
  in clusters of about ten with a tie-low cell each. Spare flops are sinks of
  the register tree and links of the scan chains. The tables per level are in the integration notes.
* The flow holds the registers that the rule reaches, and six base nets that
  the rule reads, to the margin that the trial of the rule measured
  (``flow/hhd_slice/margin*.sdc``, read by the flow only).
* Partition inputs' hold delay cells are trimmed or topped up to the hold that
  FF needs, after global route and again on extracted wires
  (``flow/input_hold.tcl``), and the partitions repair setup to 12 ps. Tree
  buffers above port registers far from the registers' mean arrival are
  resized.
* The top sizes its port buffers where their paths stay short at global route,
  and repairs hold to 14 ps on its finished database.
* On its finished database the top puts a delay cell in front of the highest
  tree buffer or clock gate above port registers that the routed tree leaves
  more than 18 ps (SS) or 10 ps (FF) before their mean, and routes the change
  (``flow/top/clock_trim.tcl``). In run r13 it took four cells. The port clock
  spread over all levels is 17.0 ps at SS and 30.9 ps at FF, and flat timing's
  hold at FF +9.1 ps.
* Setup at SS and hold at FF: slice +23.9 / +7.2 ps, roll-up +16.3 / +8.7 ps,
  top +10.7 / +10.0 ps (release 1.1: +5.1 / +9.2, +6.8 / +1.7, +6.3 / +6.5).
* Pins, pin order, outlines, macro places and orientations, the grid and the
  channels are release 1.1's: the pin tables are unchanged and the routed
  DEFs' pins, dies and macro and partition places equal release 1.1's.

Metal-only ECO
^^^^^^^^^^^^^^

* ``make metal-hhd_slice`` maps the patched RTL onto the pool's SLVT gates,
  gives each new cell and register a spare of its function, ties the base
  logic that the rule frees, relieves slow and overloaded nets with spare
  buffers and routes the touched nets again on M2 to M6. In run r13 it used 256 spares
  and 7 relief buffers, tied 121 freed base cells, and changed no cell: the
  metal slice's sign-off read +18.3 ps setup at SS and +7.3 ps hold at FF.
* ``make metal-gds-hhd_top`` reads the base top against the metal slices'
  abstract. ``make handoff`` writes all three revisions.
* The all-layer ECO is reapplied on the new base as before (``make
  eco-hhd_slice``): 189 cells added, 127 removed, 113 resized and 24 moved
  (0.12%); it takes no spare.

Verification
^^^^^^^^^^^^

* With its memory gates held open, the roll-up measures 32.4 mW against its
  23 mW goal, and the slice 71.8 mW against 60 mW with seven of its eight
  write gates open (run r13).
* ``make mutant-proofs`` has a proof of the ECO slice's control mutant 105
  (``stage4_key`` without its reset), which the sign-off's mutant check left
  undecided in run r13: 44 proofs and controls pass.

Power
^^^^^

Figures at TT on the bench workload, estimates resting on the macros'
abstract Liberty. The spares add their leakage and the spare flops' clock pins.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Release 1.1 (run r10)
     - Release 1.2 (run r13)
     - Goal
   * - ``hhd_slice``, own bench
     - 50.2 mW
     - 50.4 mW (``eco`` 50.5, ``metal`` 50.5)
     - 60 mW
   * - ``hhd_rollup``, own bench
     - 19.6 mW
     - 19.6 mW
     - 23 mW
   * - ``hhd_top``, top bench
     - 232.7 mW
     - 233.7 mW (``eco`` 233.9, ``metal`` 233.9)
     - 275 mW


Release 1.1
-----------

Release 1.1 is at commit ``0884976``. It is the block's first power recovery:
each SRAM macro clock pin is gated by its port's access, so a macro is clocked
only in a cycle that reads or writes it. One ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of that commit beside the
locked limits (run r10) rebuilt both revisions of every level, and each
level and revision gave SIGNOFF PASS with the ``lock`` check and its power
goal passing; every project check passed, and ``make signoff-release`` then
passed on each level and revision. Every target in the README's table of
release 1.0.1 is kept; the macros' clock arrival moved (Still open, below).
Run r09 had judged the same layouts level by level. Release 1.0.1 stays at
``7cab607`` and release 1.0 at ``91dd1e0``, and both still build from there.

RTL
^^^

* ``hhd_way_ram`` gates ``rclk`` with the read enable and ``wclk`` with the
  way's write enable, and ``hhd_sp_ram`` gates ``clk`` with the chip enable,
  each through its own ``hhd_clock_gate`` whose enable is the port's own
  (already low in test mode) and whose test enable is tied low. The macros
  keep their own enables. No port of any wrapper or level changed, and the
  top's RTL is unchanged. The three benches pass unchanged, since the
  testbench and its cases are locked for this release.

Layout
^^^^^^

* Each memory gate is placed at the nearest row place to its macro's clock
  pin and resized to ``ICGx5_ASAP7_75t_L``. Each macro's gates hang on the
  register tree through one buffer, and the buffers that share a tree net get
  one buffer of their own on it (plan, section "Power recovery").
* The partitions' outlines are held at release 1.0.1's (the slice had grown
  one 0.432 um step), and every partition pin is put back where release 1.0.1
  had it. The pin tables and the macro places and orientations equal release
  1.0.1's.
* The top balances its partitions' clocks to the mean arrival of its own port
  registers, not of all its registers.
* The route stage repairs hold alone once more where the joint repair stopped
  short of its margin.
* The ECO stage stops if a new flop's leaf net clocks a macro, and the ECO
  cone finder refutes the matches that feed a register whose patched logic the
  final proof finds different, and walks again (a match of ``cfg_rdata[1]``
  and ``[2]`` held on every simulated pattern and in the cone proof, but not
  in the patch).

Power
^^^^^

Each level's own sign-off configuration carries a goal on ``power_mw``: at most
60 mW for the slice on its own bench, 23 mW for the roll-up on its own bench
and 275 mW for the whole block on the top bench (plan, section "Power
recovery", Targets). Figures at TT on the bench workload, estimates resting on
the macros' abstract Liberty:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0.1 (run r08)
     - Release 1.1 (run r10)
     - Goal
   * - ``hhd_slice``, own bench
     - 91.2 mW
     - 50.2 mW
     - 60 mW
   * - ``hhd_rollup``, own bench
     - 32.4 mW
     - 19.6 mW
     - 23 mW
   * - ``hhd_top``, top bench
     - 409.7 mW
     - 232.7 mW
     - 275 mW

With the eight write gates of the routed slice held open (their test enables
tied high in a copy of the DEF by ``tests/faults/hold_gates_open.py``),
``signoff run --only power,goals`` measured 74.7 mW and failed the slice's
goal. The sign-off command takes no goal as a fault's catch, so this is shown
by that run and not by a ``[[fault]]`` entry.

Release run and hold buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Against release 1.0.1 (run r08), in run r10: setup slack at SS +5.1, +6.8 and
+6.3 ps for the slice, the roll-up and the top (+12.7, +11.7, +4.2), hold
slack at FF +9.2, +1.7 and +6.5 ps (+6.5, +4.9, +8.0), static drop 0.48%,
0.42% and 0.69% (0.96%, 0.47%, 1.25%), and 788, 1,673 and 3,335 hold repair
buffers (974, 1,815, 3,398). The tables are in the run record's generated
tables (``scripts/release_compare.py``).

Still open
^^^^^^^^^^

* The macros' clock arrival did not stay as released: the pins lead the
  registers by less than before (3.4 to 9.2 ps in the slice, 24.5 to 34.4 ps
  in the roll-up, at SS), since each macro's clock now passes its gate, and
  the slice misses the plan's 20 ps aim. Hold at the macro inputs was
  repaired and measured again (+19.0 ps and +18.2 ps at FF).
* 15 scan pins of the top's own chains moved along the south edge by 0.05 to
  1.54 um, in the same order and on the same layer.
* The roll-up's hold slack at FF is +1.7 ps (+4.9 ps in release 1.0.1), the
  ECO slice's +4.2 ps (+6.5 ps).
* The power goal's failure with gates held open was shown by runs on edited
  copies of the slice (74.7 mW against 60) and the roll-up (32.4 mW against
  23), not as a ``[[fault]]``, which the sign-off command refuses for a goal.
* The open items of release 1.0.1 that concern the benches and mutants stand
  as listed there.

Release 1.0.1
-------------

Release 1.0.1 is at commit ``7cab607``. It changes no RTL of either revision,
no die, no macro place and no partition's pins, and every recorded figure of
the partitions' layouts is as in release 1.0. It mends the hand-off
faults that a review of release 1.0 found, and is built and judged by one
``make signoff`` from a clean checkout beside the locked limits (run r08),
recorded, and then held to the release bars by ``make signoff-release``. Both
revisions of every level give SIGNOFF PASS. Release 1.0 stays at commit
``91dd1e0`` and still builds from there.

Layout
^^^^^^

* Every shape of the top lies within its die. The top's rows filled the die,
  so the outer rails lay on the north and south edges, the M7 straps ran 9 nm
  past them and the via stacks on the edge rails 27 nm. The two edge rows now
  serve global placement only and are taken out before the first legalisation,
  with their taps, rails and via stacks; the straps and their M7 pins end at
  the edge. The floorplan check of the top has a within-die item for every
  wire, via and pin shape of the routed DEF (it fails on the 1.0 top). The
  top's own cells and clock tree were placed and built again by the same
  scripts. The 15 scan pins of the top's own chains (60 to 67) moved along the
  south edge by 0.05 to 2.98 um, in the same order and on the same layer,
  because the scan stitch places them at their chains after placement. The
  top's supply pins are now its M7 straps alone: the rails' ends on M1 and M2
  at the west and east edges are no longer listed.
* The scan enables of the top are repaired for slew after the tree and on the
  routes as well as at placement, and the top's last stage repairs up to its
  margins, not only negative slack.
* With its new placement and clock tree the top closes at +4.2 ps of setup at
  SS (+11.0 ps in release 1.0) and +8.0 ps of hold at FF (+9.0 ps). Its static
  drop stays at 1.25% and the whole block draws 409.7 mW at TT.

ECO revision
^^^^^^^^^^^^

* The ECO revision's top is a database of its own: the base top's final
  layout read against the ECO slices' abstract. Its sign-off configuration
  holds it to the base top with a ``[frozen]`` table (netlist, placement, clock
  tree, base layers, pins, pin order and outline), which shows zero cells
  added, removed, resized and moved.
* A project check (``make frozen-eco-hhd_slice``) holds the ECO slice's macros
  and supply grid to the base slice's, which the sign-off's frozen keys cannot
  do while standard cells move.

Verification
^^^^^^^^^^^^

* The level slice has a bench of its own, written from the specification, in
  both revisions. It counts at a release, and it holds the all-sticky runs.
  Its workload replays slice 0's share of the top workload's keys.
* The top's bench has a run for a core reset with writes in flight and for
  keys in test mode. The roll-up's bench has a run for the drain rate of
  unequal bursts.
* Each surviving mutant of the release draw is caught or answered: see
  :doc:`verification`.
* The specification now states that test mode writes no memory, and bounds the
  roll-up's inputs to one word a prefix for each level and window, as slices
  send them.

Known limits
^^^^^^^^^^^^

* The top's setup margin is thinner than in release 1.0 (above).
* Only sticky thresholds 1 to 3 can drop a key.
* The sign-off's mutant check still lists the survivors that no output can
  show. Each is answered by a proof of ``make mutant-proofs``, which models
  clock gates as load enables, holds scan off and cuts the way memories at
  their pins.
* The top's timing model leaves out exceptions that use ``-to`` or
  ``-through``.
* The roll-up runs ``wide_terms``, ``unmasked_prefix`` and ``repeated_prefix``
  send words that no slice sends and fail; they are listed misses.

After the release commit
^^^^^^^^^^^^^^^^^^^^^^^^

* Continuous integration runs the model's tests and the project's Python
  checks with the interpreter named by ``PYTHON3``, which ``.ci/run`` sets to
  the system's ``/usr/bin/python3``, the one its pytest package serves. On a
  host whose first ``python3`` had no pytest, the step of the model's tests
  had failed at once. No design, constraint or layout file changed, so the
  figures of run r08 stand.


Release 1.0
-----------

Release 1.0 delivers porthcawl-hhd in two revisions, built and judged together
by one ``make signoff`` from a clean checkout (run r07). The figures of each
level and revision, and what is closed and open, are in the README's table of
targets and in the run record.

Base revision
^^^^^^^^^^^^^

The base revision is the design as specified in :doc:`interface`, without the
sticky rule. Since the first full pass (run r05) it has these changes:

* Each partition has a reset register of its own, placed beside its reset
  pin. Synthesis had joined the five into one.
* The top's M7 grid has one more strap of each supply over every partition,
  so each supply has a strap every 2.7 um there. The top's static drop fell
  from 2.27% to 1.25%.
* The top's clock tree delays a partition, a clock gate or a register whose
  port registers come far before the others, so that the clock arrival over
  all port registers stays within the 40 ps that the partition inputs' hold
  budget allows.
* The roll-up is tested by a bench of its own as well as by the top's bench.
* The interface bounds the roll-up's specified results to what slices send.

ECO revision
^^^^^^^^^^^^

The ECO revision adds the sticky rule to the level slice (:doc:`interface`,
section "ECO revision"): the sticky threshold at slice offset 0x06, reset 0,
which leaves the rule off, and the sticky drop flag at 0x07. It is made by a
scripted stage on the routed base database of the slice, which keeps the
macros, grid, clock tree, pins and outline, and adds seven flops on existing
clock leaves and scan chains. The top's database and the roll-up are the same
as in the base revision.

Known limits
^^^^^^^^^^^^

* A drop needs at least ``T`` x 2,097,152 keys into one set in one window, so
  only thresholds 1 to 3 can ever drop a key, and only 1 and 2 at the window
  length used in service.
* The all-sticky set is tested by the slice's own bench, which the sign-off
  counts for coverage and mutants but not at a release.
* The top's M7 straps reach up to 16 nm past the north and south die edges.
* The top's timing model leaves out exceptions that use ``-to`` or
  ``-through``.
