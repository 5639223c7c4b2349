Verification of the ECO revision
================================

The ECO revision differs from the base revision only in the level slice's
sticky rule and its two registers, ``STICKY_THRESHOLD`` and ``STICKY_DROP``
(Interface, ECO revision). It is verified by two benches, both run on the
revision's RTL:

* the top-level testbench ``hhd_tb``, patched for the two registers and
  given one new run, ``sticky_registers``;
* the level slice testbench ``hhd_slice_tb`` (Verification, Level slice
  testbench), which needs no patch. In this revision it plays its own copies of
  ``core_reset`` and ``bus_and_registers`` and two more runs,
  ``sticky_registers`` and ``sticky``, which fills a set with sticky ways.

Expected results come from the reference model with ``revision="eco"``, and
where the model cannot judge (the drop flag's timing) from checks derived from
the specification. The revision's RTL was read only to learn which way a
surviving mutant acts on.

Building the benches
--------------------

The base revision's ``rtl/`` and ``tb/`` are never edited for the ECO
revision. Each change stands as a patch in ``eco/``, and make applies it to a
copy:

.. code-block:: sh

   make eco-rtl eco-tb

``eco-rtl`` writes the revision's RTL to ``build/eco/rtl/``. ``eco-tb`` copies
``tb/`` to ``build/eco/tb/`` and applies ``eco/hhd_tb_sticky.patch`` to the
top-level bench. Both stop if a patch no longer applies without fuzz. The
slice bench runs from ``tb/`` as it is, because its programs say which
registers exist.

The case files of the revision are in ``tests/cases/eco/``. Write them again
after a change to the model or to a run:

.. code-block:: sh

   python3 tests/cases/gen_eco_cases.py
   python3 tests/cases/gen_slice_cases.py

``gen_eco_cases.py`` writes the top bench's base runs through ``gen_cases.py
--revision eco``, then the top's ``sticky_registers`` and the slice bench's
``slice_sticky.prog.hex``. It exits with an error when a run lacks the property
it tests (for example when set 120 of slice 3 does not end window 1 with eight
sticky ways). ``gen_slice_cases.py`` writes the slice bench's copies of
``core_reset`` and ``bus_and_registers`` and its ``sticky_registers`` to the
same folder. Every run of the top bench in this revision takes
``+cases=tests/cases/eco``. Of the slice bench's runs, the four whose programs
are in this folder take it, and the other eight read the base programs, in
which the sticky threshold stays at its reset value 0 and the rule is off.

The design files ``designs/hhd_slice_eco.json`` and
``designs/hhd_top_eco.json`` name the revision's RTL in ``build/eco/rtl/`` with
these benches and runs, and the sign-off takes them with ``-D variant=eco``:

.. code-block:: sh

   signoff run signoff/hhd_slice.toml -D variant=eco

The slice's twelve runs, ``sticky`` among them, go through the sign-off's
bench, coverage, mutant and gate-level checks like any other and count at a
release. There is no extra bench.

Why the sticky run is a slice run
---------------------------------

A set is all sticky only when each of its eight ways counts at least
``STICKY_THRESHOLD`` * 262,144. At the smallest threshold that takes
2,097,152 keys into one set of one slice, which is 4.2 million cycles at one
key every two cycles. At release 1.0 (run r07) the top-level bench ran at
75,000 to 80,000 cycles a second, so such a run alone would take about 55 s,
and the top bench's runs already took 23 to 26 s of the 40 s allowed. The slice
bench runs at about 510,000 cycles a second under the sign-off's simulator and
options, so ``sticky`` is a run of the slice bench. It takes 11.5 s, and the
slice's twelve runs take 23.4 s together.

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

Sticky run
----------

``sticky`` is a run of ``hhd_slice_tb`` in the ECO revision
(``+test=sticky +cases=tests/cases/eco``). Its program names no strap, so the
slice has ``slice_id`` 3, its prefix length is 32 from reset and each key is
its own prefix. The bench plays the top's side of the partition ports: keys at
most one every two cycles with the window's epoch, ``win_warn`` exactly 512
cycles before each ``win_end``, one register access at a time, and, since the
program has no credit plan, one credit back for every word, six cycles after
it. Idle key and access lines carry random data.

The program, ``tests/cases/eco/slice_sticky.prog.hex``, is written by
``gen_eco_cases.py``. Its lines hold key segments (single keys, keys in turn,
or distinct prefixes of one set), window ends, register accesses with their
cycle, a core reset and the expected words. Cycles count edges from the start
of window 0, which comes 1,000 cycles after the release of the power-on reset.
The generator refuses keys less than two cycles apart.

In this run the bench checks:

* every candidate of each window against the model, as a set, and every
  marker (no loss flag, no lost entry);
* every read against the model, and write answers with data 0;
* ``cand_valid`` only with a credit held, ``cfg_ack`` only for an access
  waiting, answers within 32 cycles, both low from the third edge of a reset;
* that each access goes out in its cycle;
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

The slice bench's figures come from ``signoff run signoff/hhd_slice.toml -D
variant=eco`` with ``--only bench,coverage``, ``--only mutants`` and ``--only
gatesim,power``, with Verilator 5.046, on the revision's RTL as ``make
eco-rtl`` writes it. The seconds are the CPU time of each run in the bench
check.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
     - Result
   * - Eight base programs of the slice bench
     - 105,764 to 3,025,764 each
     - 10.5 together
     - pass
   * - ``core_reset`` and ``bus_and_registers`` (``+cases=tests/cases/eco``)
     - 538,638 and 26,780
     - 1.0 and 0.1
     - pass
   * - ``sticky_registers`` (slice bench)
     - 106,445
     - 0.4
     - pass
   * - ``sticky``
     - 5,852,482
     - 11.5
     - pass

The twelve runs take 23.4 s together, within the 40 s allowed, and pass with
``+seed=2`` and ``+seed=3`` as well. The drop flag series print "flag first
read set 6 cycles after the dropped key, first cleared by a write 6 cycles
after it". The gate-level check (``--only gatesim,power``) passes all twelve
runs, ``sticky`` among them, on the synthesized and on the final netlist from
three random starts and from all ones (24 of 24 items, 817 s with four jobs),
and the power at TT from ``workload`` is 91.2 mW.

The top bench's figures were not measured again. At release 1.0 (run r07) its
ten base runs took 24.0 s together and passed, ``sticky_registers`` had 111,442
cycles, took 1.3 to 1.7 s and passed, and the eleven runs took 23.4 to 25.7 s
together in three passes of the sign-off's bench check.

On the base revision's RTL the revision's programs fail, as they must. In the
slice bench ``sticky`` fails with 55 mismatches (first the read-back of the
sticky threshold before window 0, then the flag after the crossing, the
candidates of window 1 and both drop flag series), ``sticky_registers`` with 6,
``bus_and_registers`` with 20 and ``core_reset`` with 1, each first at a read of
``STICKY_THRESHOLD``. The base ``bus_and_registers`` fails on the revision's
RTL with 4, where ``STICKY_DROP`` reads 1. At release 1.0 (run r07) the top's
``sticky_registers`` failed on the base RTL at its first read-back of a sticky
threshold, and with the patched bench the base RTL failed ``bus_and_registers``
and passed the other nine base runs.

.. list-table:: Coverage and mutants of the sign-off on the ECO revision
   :header-rows: 1

   * - Check
     - Slice bench
   * - Lines
     - 100 % (441 of 441)
   * - Branches
     - 98.0 % (144 of 147)
   * - Mutants, all (26 of 30 needed)
     - 29 of 30 (``--seed 2``: 26, ``--seed 3``: 29)
   * - Mutants, control (14 of 20 needed)
     - 19 of 20 (``--seed 2``: 17, ``--seed 3``: 18)

The branches not reached are the count saturation, and the saturation of a
marker's lost count and of a window's, as in the base revision. Mutant 26 (bit
20 of the chosen way's count, way 6) survived an earlier version of the sticky
run and is now caught by ``last_key``, whose host passes 2^20 keys in way 6. In
the ``--seed 3`` draw two mutants in the drop logic are caught by ``sticky``: a
dropped update written all the same (``sticky_drop`` stuck at 0 in the write
mask), and the miss condition of the drop inverted. Two survivors remain in the
recorded draw, and they are answered as in the base revision (Verification,
Level slice testbench):

* Mutant 28 drops the reset of ``dropped_later``, which carries the count of
  candidates dropped in a cycle into the next. The proofs ``m28-step1`` and
  ``m28-step2`` of ``make mutant-proofs`` show that it differs only in the
  first reset cycle and that the next reset cycle gives equal outputs and
  states, and a partition's reset lasts at least three cycles.
* Mutant 98 (control) keeps the clock gate of way 5's register always open,
  which costs power and changes no output. The proof ``s98`` holds in this
  revision too (138 s).
* Mutant 105 (control) drops the reset of ``stage4_key``, which then loads
  ``stage3_key`` in reset. The sign-off's own proof settled it as equivalent in
  run r12 and in run r13's metal slice, but left it a survivor in run r13's
  ECO slice (18 of 20). The proof ``m105`` of ``make mutant-proofs`` lets ``stage4_key`` and
  ``stage5_key`` differ only while their stages are empty and shows every
  other state and every output equal one cycle on. Its controls, the first
  key held equal and both keys free in valid stages, fail.

The survivors of the ``--seed 2`` and ``--seed 3`` draws are listed with the
base revision's (Verification, Level slice testbench).

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Besides the base RTL above, the drop flag check was seen to fail on a copy of
the ``sticky`` program whose clearing writes were taken as one cycle earlier
(a write at 5 cycles loses the drop) and as one cycle later (a write at 7
cycles leaves the flag set). The other checks of the slice bench were seen to
fail on the base revision's runs (Verification, Level slice testbench, Checks
seen to fail).

Metal-only revision
-------------------

The metal revision (``variant metal``, from release 1.2) has the ECO
revision's RTL and benches, so its sign-off runs the same bench runs on the
RTL and the gate-level runs on its own netlist, in which the rule's seven
registers are spare flops and its gates are spare cells. What differs is
checked on the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - ``make equiv-metal-hhd_slice``
     - The metal database equals the patched RTL, with scan enable held low.
       The spare flops that stand for the rule's registers are named for them
       in the proof's copy of the netlist, from the stage's list
   * - ``make scan-shift-metal-hhd_slice``
     - Every chain of the metal netlist shifts, the spare flops with it
   * - ``make frozen-metal-hhd_slice``
     - Macros and supply shapes equal the base's; two spoiled copies fail
   * - Sign-off ``frozen``
     - Ports, placement, base layers (every cell, fill and tap in its place),
       pins, pin order, outline and clock tree equal the routed base slice's,
       with no exception; goals of 0 cells added, removed, resized and moved
   * - The stage's layer report
     - Only metal and via layers up to M6 changed, and no supply shape

The ``sticky_registers`` run writes the first thresholds 100 cycles after
reset, before any key flows and so before any key has opened a way's clock gate. A
threshold flop on a gated clock would lose that write, which is the case that
the review's finding M2 names. The run passes on the metal netlist in the
sign-off's gate-level runs.

Open points
-----------

* The top bench never drops an update, so the drop is tested by the slice
  bench alone. Its ``sticky`` run counts at a release.
* The ``sticky`` program has no key counts, and the slice bench does not send a
  key one cycle after another but counts it. Only the generator, which refuses
  such keys, keeps the run's key spacing as written.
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
