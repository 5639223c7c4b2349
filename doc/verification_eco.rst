Verification of the ECO revision
================================

The ECO revision differs from the base revision only in the level slice's
sticky rule and its two registers, ``STICKY_THRESHOLD`` and ``STICKY_DROP``
(Interface, ECO revision). It is verified by two benches, both written from
that section of the interface specification:

* the top-level testbench ``hhd_tb``, patched for the two registers and
  given one new run, ``sticky_registers``;
* a bench of the slice alone, ``hhd_slice_eco_tb``, with one run, ``sticky``,
  which fills a set with sticky ways.

Expected results come from the reference model with ``revision="eco"``, and
where the model cannot judge (the drop flag's timing) from checks derived from
the specification. The revision's RTL was read only to learn which way a
surviving mutant acts on.

Building the benches
--------------------

The base revision's ``rtl/`` and ``tb/`` are never edited for the ECO
revision. Each change stands as a patch or a new file in ``eco/``, and make
applies it to a copy:

.. code-block:: sh

   make eco-rtl eco-tb

``eco-rtl`` writes the revision's RTL to ``build/eco/rtl/``. ``eco-tb`` copies
``tb/`` to ``build/eco/tb/``, applies ``eco/hhd_tb_sticky.patch`` and adds
``eco/tb/hhd_slice_eco_tb.sv``. Both stop if a patch no longer applies without
fuzz.

The case files of the revision are in ``tests/cases/eco/``. Write them again
after a change to the model or to a run:

.. code-block:: sh

   python3 tests/cases/gen_eco_cases.py

It writes the ten base runs through ``gen_cases.py --revision eco``, then the
two new runs, and exits with an error when a run lacks the property it tests
(for example when set 120 of slice 3 does not end window 1 with eight sticky
ways). Every run of the revision takes ``+cases=tests/cases/eco``.

To judge the revision, give the sign-off a copy of ``designs/hhd_slice.json``
whose RTL and bench files are taken from ``build/eco/``, with
``+cases=tests/cases/eco`` added to every run and the run
``+test=sticky_registers +cases=tests/cases/eco`` added to the list. Add the
slice bench to its configuration as an extra bench:

.. code-block:: toml

   [[extra_bench]]
   top = "hhd_slice_eco_tb"
   files = ["build/eco/tb/hhd_slice_eco_tb.sv"]
   plusargs = ["+test=sticky +cases=tests/cases/eco"]

Why a bench of the slice alone
------------------------------

A set is all sticky only when each of its eight ways counts at least
``STICKY_THRESHOLD`` * 262,144. At the smallest threshold that takes
2,097,152 keys into one set of one slice, which is 4.2 million cycles at one
key every two cycles. The top-level bench runs at 75,000 to 80,000 cycles a
second, so such a run alone would take about 55 s, and the eleven runs of the
top bench already take 23 to 26 s of the 40 s allowed. The slice alone runs at
about 520,000 cycles a second under the same simulator and options, so the
sticky rule's drop is tested there.

The slice bench is an extra bench of the sign-off, not its bench. The top
bench stays the one that the bench check runs, with every base run and the
new ``sticky_registers``. The sign-off counts an extra bench for coverage and
mutants, but not at a release. Note that at a release the drop itself is
therefore tested by nothing that binds (see Open points).

Top-level bench
---------------

The patch adds ``STICKY_THRESHOLD`` (6 bits, reset 0) and ``STICKY_DROP``
(bit 0, reset 0) of every slice to the bench's register table, so that
``bus_and_registers`` and ``core_reset`` check their reset values and their
write and read-back, and the unlisted slice offsets start at 0x08. The base
runs are otherwise unchanged and run with the sticky threshold at its reset
value.

``sticky_registers``
   Window 0 writes a sticky threshold to every slice (0xFFFFFFC1, 7, 63 and
   0x20). In window 1, while keys flow at one every two cycles, it writes new
   thresholds (63, 1, 0x25 and 0xFFFFFFC1) and flags (1, 0, 0xFFFFFFFF and 2)
   and reads each back. Windows 0 to 2 are compared with the model. Then a ring
   reset with only forwarded frames in flight, after which the first access
   and all eight registers must read as before. A second ring reset cuts a
   write of the threshold of slice 2, which must then read the old or the new
   value. Last, a core reset, after which the first access (ring edge 3) must
   read 0 from the threshold of slice 0, the next from its flag, and then all
   eight registers 0, before a threshold and a flag are written and read back
   once more.

Slice bench
-----------

``hhd_slice_eco_tb`` drives one ``hhd_slice``, instance ``dut``, with
``slice_id`` 3, so its prefix length is 32 from reset and each key is its own
prefix. It plays the top's side of the partition ports: keys at most one every
two cycles with the window's epoch, ``win_warn`` exactly 512 cycles before each
``win_end``, one register access at a time, and one credit back for every word,
six cycles after it. Idle key and access lines carry random data.

A run reads ``tests/cases/eco/slice_NAME.prog.hex``, written by
``gen_eco_cases.py``. Its lines hold key segments (single keys, keys in turn,
or distinct prefixes of one set), window ends, register accesses with their
cycle, a core reset and the expected words. Cycles count edges from the start
of window 0, which comes 1,000 cycles after the release of the power-on reset.

The bench checks:

* every candidate of each window against the model, as a set, and every
  marker (no loss flag, no lost entry);
* every read against the model, and write answers with data 0;
* ``cand_valid`` only with a credit held, ``cfg_ack`` only for an access
  waiting, answers within 32 cycles, both low from the third edge of a reset;
* that each access goes out in its cycle and that keys keep two cycles apart;
* the drop flag timing described below.

The bench takes the first cycle after a reset to be edge 2 after its release
(edge 1 being the first edge at which ``rst_n`` is sampled high), because the
slice registers its reset like every other port. A watchdog ends a run 100,000
cycles after its last action.

``sticky``
   .. list-table::
      :header-rows: 1

      * - Window
        - Stimulus
        - Checks
      * - Before 0
        - The threshold read in the first cycle after the power-on reset and
          the flag after it. ``THRESHOLD`` set to 1. Threshold and flag
          written with spare bits set
        - Both registers 0, threshold 6 bits, flag bit 0 alone
      * - 0
        - Keys on 25 sets, one of them crowded with 12 prefixes, while the
          threshold is written 1, 63, 0, 2 and 1 between them
        - Candidates, no drop, read-back
      * - 1
        - Set 120: seven prefixes in turn for 262,144 rounds, the last of them
          four keys a round (way 6 reaches 1,048,576), then 262,143 distinct
          prefixes that evict one another from way 7. A new prefix makes way 7
          sticky by replacement, and a missing key two cycles behind it is
          dropped. Then hits on sticky ways, pairs of keys 2, 3 and 4 cycles
          apart (hit and hit, the same way twice, drop and hit, hit and drop,
          drop and drop), a missing key under each threshold 2, 1, 3, 5, 9,
          17, 33, 63, 0, 0x41, 0xFFFFFFFE and 1, and the two drop flag series
          below, with random keys of other sets between
        - The flag after every group, cleared by a write of 0 each time.
          Candidates of the window: the sticky ways, with the counts that hits
          added and the prefixes that the replacements left
      * - 1 to 2
        - A dropped key two cycles before the window's end. New prefixes of
          set 120 at cycles 0, 4 and 8 of window 2, before the sweep can reach
          the set, then none until cycle 3,000, when the sweep is done
        - The flag set by the last key of window 1. Window 1's candidates hold
          all eight sticky ways, whether a key or the sweep emitted them. No
          drop in window 2, nor by the sweep
      * - After 2
        - Registers read, then threshold 21 and flag 1, then a core reset of
          40 cycles
        - Registers against the model. The threshold 0 in the first cycle
          after the reset and the flag 0 after it, then written and read back

Drop flag timing
   In the first series a key is dropped and the flag read 0 to 24 cycles
   later. The flag must read 0 up to some distance and 1 from there on, no
   later than 16 cycles. In the second series a key is dropped and the flag
   cleared by a write 4 cycles before to 20 cycles after it, then read. The
   flag must read 1 up to some distance and 0 beyond. A drop in the same cycle
   as the clearing write must not be lost, and the ports do not show which
   cycle that is. The bench takes it that a read and a write that reach the
   slice in the same cycle act on the register at the same edge, the read
   seeing the value before the write. Both distances must then be equal. The
   design gives 6 and 6.

Where the rule meets other traffic
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case (Interface, ECO revision)
     - Where
   * - Hit on a sticky way
     - ``sticky``, window 1: hits, pairs of hits, the heaviest way read back
       past bit 20
   * - Stale way with a high count
     - ``sticky``, window 2: keys replace stale sticky ways and emit them, no
       drop in the new window
   * - Two keys of one set at distances 2 to 4
     - ``sticky``, window 1: the crossing at distance 2, and every pair at 2,
       3 and 4
   * - A key and a sweep of one set, one cycle apart
     - ``sticky``, window 2, in part: keys before and after the sweep of set
       120, not placed one cycle from it (see Open points)
   * - Window-end sweep
     - ``sticky``, window 2: five stale sticky ways emitted by the sweep, the
       flag not set
   * - Eight saturated ways
     - Not reached (see Open points)
   * - Ring write of ``STICKY_THRESHOLD`` while keys flow
     - ``sticky_registers``, window 1, and ``sticky``, window 0, with no set
       near the rule. ``sticky``, window 1, with every key of the sticky set
       more than 20 cycles from a write
   * - Ring write of ``THRESHOLD``
     - In part: ``sticky`` keeps ``THRESHOLD`` at 1, where the rule drops keys
       and the sweep emits sticky and other ways alike. It is not written while
       a set is all sticky, because that leaves the window's candidates free
   * - Core reset
     - ``sticky_registers`` (first ring access) and ``sticky`` (first cycle of
       the slice)
   * - Ring reset
     - ``sticky_registers``

Results
-------

All runs were made on the RTL with Verilator 5.046 from one build each, with
the ECO RTL of ``eco/hhd_slice_sticky.patch`` as it stood when the runs were
made.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
     - Result
   * - Ten base runs (``+cases=tests/cases/eco``)
     - 53,010 to 397,180 each
     - 24.0 together
     - pass
   * - ``sticky_registers``
     - 111,442
     - 1.3 to 1.7
     - pass
   * - ``sticky`` (slice bench)
     - 5,852,482
     - 10.3 to 11.2
     - pass

The top bench's eleven runs took 23.4 to 25.7 s together in three passes of the
sign-off's bench check. The slice run was timed alone, on a machine shared with
other work, and the sign-off's coverage and mutant checks run it beside the
eleven.

On the base revision's RTL both new runs fail, as they must:
``sticky_registers`` at its first read-back of a sticky threshold, and
``sticky`` (55 mismatches) at its first read-back before window 0, then on the
flag after the crossing, the candidates of window 1 and both drop flag series.
With the patched bench the base RTL also fails ``bus_and_registers`` (the new
registers read 0) and passes the other nine base runs.

.. list-table:: Coverage and mutants of the sign-off on the ECO revision
   :header-rows: 1

   * - Check
     - Both benches
     - Top bench alone
   * - Lines
     - 100 % (441 of 441)
     - 100 %
   * - Branches
     - 98.0 % (144 of 147)
     - 98.0 %
   * - Mutants, all (26 of 30 needed)
     - 29 of 30
     - 28 of 30
   * - Mutants, control (14 of 20 needed)
     - 19 of 20
     - 19 of 20

The branches not reached are the count saturation, and the saturation of a
marker's lost count and of a window's, as in the base revision. Mutant 26
(bit 20 of the chosen way's count, way 6) survived an earlier version of the
slice run and is now caught by ``sticky``, whose way 6 passes 1,048,576 and is
hit again after that. Two survivors remain:

* Mutant 28 drops the reset of ``dropped_later``, which carries the count of
  candidates dropped in a cycle into the next. It takes a new value in every
  cycle, so it holds its reset value from the second cycle of any reset, and
  a partition's reset lasts at least 35 cycles. This is base logic, and the
  same reason holds for base survivor 28.
* Mutant 98 (control) keeps a way's clock gate always open, which costs power
  and changes no output, like base survivor 98.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Besides the base RTL, each check of the slice bench was seen to fail on a
changed input: a candidate count one higher in the program, a marker expected
with the dropped flag, a read expected clear, the write series shifted by one
cycle, keys one cycle apart, a missing program file, and a stand-in for the
slice that never answers, sends six words on four credits, or answers in
reset.

Open points
-----------

* At a release the sign-off does not count the extra bench, and the top
  bench never drops an update, so the drop is tested by nothing that binds.
  In a draw with ``--seed 3`` three mutants were caught by ``sticky`` alone,
  two of them in the drop logic. That draw gives 28 of 30 with both benches
  and 25 of 30, below the bar, with the top bench alone.
* The crossing that makes the last way sticky is tested at distance 2 only.
  At distances 3 and 4 it would take another 2,097,152 keys each.
* The drop flag's same-cycle rule is checked under the assumption above.
* No key is dropped in the cycles before a core reset, and the rule is not
  seen to be off in window 0 after a reset, beyond the threshold reading 0.
  Either would need a second all-sticky set.
* Keys of set 120 come before and after its sweep, but the bench does not
  place one in the cycle next to it, because the sweep's cycle does not show
  at the ports.
* Eight saturated ways need 134 million keys and are not reached. Counts
  reach bit 20 in one way only, so the sticky threshold is compared with bits
  23:18 at 1 and at 4 only.
* The 16-cycle rule for a threshold written while keys flow is not tested at
  its edge, because the keys within 16 cycles of the write are free.
  ``THRESHOLD`` is not written while a set is all sticky.
