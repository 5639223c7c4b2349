Release notes
=============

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
