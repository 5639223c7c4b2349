Verification
============

The top-level testbench ``hhd_tb`` (``tb/hhd_tb.sv`` with its package
``tb/hhd_tb_pkg.sv``) drives one ``hhd_top``, instance ``dut``, through its
ports alone. It was written from the interface specification, the plan and the
design review. Every check follows from those documents. The RTL was read only
to learn what a surviving mutant changes, so that a run could be aimed at that
behaviour at the ports. Every report word is compared with
the reference model (``model/hhd_model.py``). The model runs ahead of time in
``tests/cases/gen_cases.py``, which writes the keys, settings and expected
results of each run as hex files in ``tests/cases/``. The bench itself needs no
DPI, writes no file and reaches nothing inside ``dut``.

Running the bench
-----------------

Build the bench from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module hhd_tb -Mdir build/bench/obj \
       rtl/hhd_pkg.sv $(ls rtl/*.sv | grep -v hhd_pkg) rtl/macros/*.sv tb/cells/*.sv \
       tb/hhd_tb_pkg.sv tb/hhd_tb.sv
   build/bench/obj/Vhhd_tb +test=workload +period_ns=0.84

Each run is selected with ``+test=NAME``. ``+seed=N`` changes everything the
bench chooses at random (stall pattern, ring timing and gaps, forwarded frames,
bus data, the ring clock's phase) and none of the expected results, which come
from the case files alone. ``+period_ns`` sets the core clock (0.84 ns by
default), and ``+cases=DIR`` reads the case files from another folder than
``tests/cases``. A run prints a line for each phase, ``MISMATCH`` for each failed
check, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

After a change to the model or to a run's traffic, write the case files again:

.. code-block:: sh

   python3 tests/cases/gen_cases.py

The generator checks that each run still has the property it is meant to test
(for example that X of design review R2 enters at count 13,000 with error
3,000) and exits with an error otherwise.

How the bench drives and checks
-------------------------------

Clocks and resets
   ``clk`` toggles every ``period_ns / 2``. ``ring_clk`` has a 10 ns period and
   starts an odd number of picoseconds after time 0, so its edges never meet
   those of ``clk``. Both resets are low at the start. The ring reset is
   released first and the core reset three ring cycles later. Inputs change at
   the falling edge of their clock and outputs are sampled at the rising edge.
   The bench counts core edges from the release of ``rst_n`` exactly as the
   specification does (edge 1 is the first rising edge at which ``rst_n`` is
   sampled high), so it knows every window boundary ``S_k``.

Keys
   A key is driven so that it is sampled at edge ``300 + cycle``, where
   ``cycle`` is the model's cycle number. Keys come from two sources that never
   share a cycle: an explicit list (``NAME.keys.hex``) and a traffic program
   (``NAME.traffic.hex``). The program holds tables of sources (a base address,
   a mask of random host bits and a weight) and segments that draw from one
   table at a fixed period, either by weight or in turn. The bench expands it
   with the same xorshift32 stream as the generator and checks the sum of every
   segment's keys against the file, so a disagreement between the two
   expansions is reported at once. The bench applies the key input rule itself
   to count the keys that must be accepted in each window, and compares the
   counts with the model's.

Report stream
   Every transfer is taken when ``rpt_valid`` and ``rpt_ready`` are high at a
   rising edge. The bench checks that ``rpt_data`` holds and ``rpt_valid``
   stays high while stalled, that reserved bits are 0, that windows arrive in
   order with the expected window number, and that ``rpt_valid`` is low in
   reset. For a window that the model calls exact, the attack words are sorted
   and compared with the model's, and the end word must match except for the
   late flag. For a window whose result the specification leaves free, only
   the loss flags, the attack count and the format are checked. The late flag
   must be clear when the end word leaves before the following window ends, and
   set when it leaves later with ``rpt_ready`` high since that window's end.

Ring master
   The master sends two-word frames with at least two idle cycles after each.
   Own requests (hop count 0) carry tags 0 to 127 and go one at a time, except
   in the busy check. Forwarded requests (hop count 1 to 3) and forwarded
   responses carry tags 128 to 255 and are sent at random between them. Every
   frame that leaves the node must be two words on consecutive cycles. A
   forwarded frame must equal the next expected one (hop count less one for a
   request, unchanged for a response). An own answer must carry the request's
   write bit, tag and address, and its status must follow the rules below.

   .. list-table::
      :header-rows: 1

      * - Request header sampled
        - Answer expected
      * - While ``rst_n`` is low
        - Error
      * - At ring edge 1 or 2 after the core reset, or a core reset before the
          answer
        - Done or error
      * - While another own access is held, its answer at least two ring cycles
          after this header
        - Busy
      * - While the ring reset is low or at ring edge 1 or 2 after it
        - None (the frame is lost)
      * - Otherwise, address 0x100 to 0x1FF
        - Error
      * - Otherwise
        - Done, with data 0 for a write

   The bench never starts a frame whose header would be sampled at ring edge 2
   after a ring reset, because its data word would then be the first word the
   node takes.

Pass-through bus
   Where the bus is driven, ``bus_in_side[0]`` is random and the data change in
   every cycle, valid or not. The output sampled at edge ``n + 2`` must equal a
   valid input of edge ``n``. After an invalid input ``bus_out_side[0]`` must be
   0 and the other bits must keep their last value. Inputs sampled before edge 3
   after a core reset must never appear.

Lost entries
   An end word without the dropped or forced flag must count 0 lost entries
   in bits 57:48, in every run. The region flag (bit 59) does not count, since
   the field holds what the slices lost. In ``long_stall`` the bench also
   measures each window's losses at the ports, as described below, and compares
   them with the field and the flags.

Resets
   The bench allows two rising edges after a reset is asserted for the
   synchronizer and the synchronous reset to act. From the third, and until
   edge 3 after the release, ``rpt_valid``, ``bus_out_side[0]`` and (for the
   ring reset) ``ring_out_valid`` must be 0.

A watchdog ends a run that takes much longer than its case files need, and a
run stops after 200 mismatches.

Runs
----

Every run except ``bus_and_registers`` writes its settings (if any) over the
ring in window 0, which has no keys and reports an empty end word, and starts
its traffic in window 1. All but ``long_stall`` end by reading back the
registers that the model gives exactly. Every run also makes a register access
in the first ring cycle after the power-on reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
     - Review finding
   * - ``workload``
     - Three windows of 32,768 cycles at one key every two cycles: 16 heavy
       hosts, 14 /24 and 8 /16 aggregates of many small hosts, 4 /8 aggregates
       and random background. Baselines build up in windows 1 and 2. In window 3
       one host and one /16 grow and a new /24 appears. The bus carries random
       transfers
     - Every report word, the key counts per window and ``KEYS``, the figures
       below. Its activity serves the power analysis
     - Throughput target
   * - ``core_reset``
     - Thirty attacked hosts in window 1 and ``rpt_ready`` low from the end of
       window 1, so that the sweep of window 2 is forced, every slice holds a
       waiting marker and keys of window 3 are being dropped. Every writable
       register is written away from its reset value in the quiet end of
       window 2. Then ``rst_n`` is low for 1,500 cycles with keys, ring reads
       and bus transfers running. Keys at edges 1, 2, 3, 299 and 300 after the
       release. Window 1 after the reset repeats heavy sources of before
     - Error answers during the reset and forwarded frames throughout, an
       access in the first ring cycle after the release, ``STATUS`` 0 before
       edge 300, every register at its reset value, ``KEY_DROPS`` 2 and
       ``KEYS`` 1, the windows after the reset against a fresh model (no
       loss flag, no lost entry)
     - R1, R7, R6 (core side)
   * - ``ring_reset``
     - Prefix lengths 5, 13, 22 and 29 with aggregates at /29 and /22. A
       stream of ring writes and reads beside the keys. ``KEYS`` is written
       in a gap of the traffic, then the ring is reset with no access crossing.
       A second ring reset hits while a write crosses. Last, a core reset
       cancels an access in flight
     - No lost or replayed write (every register keeps the last write's value,
       and ``KEYS`` equals the written value plus the keys after the gap), an
       access in the first ring cycle after each reset, the core's reports
       unchanged, an error answer to the cancelled access
     - R6
   * - ``stalls``
     - Prefix lengths 12, 18, 27 and 32. Three windows of 45 heavy hitters
       each, 20 to 27 of them attacked, with heavy hitters at every level and
       every /12 one attacked. At each level several
       sources share one set (up to five /32 hosts), so that a sweep read
       queues several candidates at once, and the three /12 aggregates share
       one set and one baseline row. ``rpt_ready`` is low in random stalls of
       1 to 16 cycles and now and then of 200 to 3,000, and low for 12,000
       cycles from the end of window 2, then high for 8,000. ``ATTACKS`` and
       ``EMITTED`` of slice 2 start 64 below their limit
     - Every word against the model, no word lost or repeated, data stable and
       valid held while stalled, both counters stopping at 0xFFFFFFFF
     - R9
   * - ``long_stall``
     - Ten windows of traffic, each ending 6,000 cycles before the window
       does. Windows 1 and 2 give 26 attack words each. ``rpt_ready`` is low
       from cycle 71,536 (window 2) to cycle 295,212 (window 9), so that the
       sweeps of windows 3 to 7 are forced and five markers wait at once in at
       least one slice. Window 7 floods all levels with 308 hosts, so that it
       loses more than 1,023 entries. The loss counters are read in the quiet
       end of every window
     - Loss flags on one run of at least six windows and nowhere else, the
       lost entries and flags of each window against the counters (see
       below), windows 9 and 10 exact, and in every slice ``EMITTED`` plus
       ``EMIT_DROPS`` plus ``FORCED_CLEARS`` equal to the model's candidates
     - R5
   * - ``stale_flood``
     - Prefix lengths 16, 20, 24 and 32 and threshold 4, random keys at full
       rate so that every way of every set is stale and above threshold at the
       end of window 1, and full rate into window 2
     - No candidate dropped by a slice (``EMIT_DROPS`` 0, end word bit 61
       clear), the region overflow flagged and counted, window 2 exact
     - R4
   * - ``negative_discount``
     - A 358,000-cycle window 1 with the numbers of R2 (X at 13,000 with error
       3,000, its /24 at 10,500 with error 500) and a ninth source (Y) entering
       a set of eight sources at 16,384. Seven more sources follow Y into that
       set, so that all eight ways hold an entry with a saturated error. Keys
       of two of them alternate, and the last 3,000 keys of X come four cycles
       apart, so that every way sees its own last key through the oldest
       forward
     - The /24 of X reported with 572, the /24s of Y and the seven others
       still reported, all words against the model
     - R2
   * - ``last_key``
     - A host whose four prefixes all fall in set 0, with its 2,500th key in
       the last cycle of window 1 and keys on set 0 right after the window end
     - Its count of 2,500 in window 1, and window 3 (same epoch) free of its
       old count
     - R3
   * - ``overrun_regions``
     - Keys at edges 1 to 3, 150, 299 and 300, keys in every cycle, 200 hosts
       over threshold at /32 with ``REGION_DROPS[3]`` starting 64 below its
       limit. Window 3 holds three /16 aggregates and no candidate at /24 or
       /32
     - ``KEY_DROPS``, ``KEY_OVERRUNS``, ``REGION_DROPS`` stopping at
       0xFFFFFFFF and end word bit 59, windows 2 and 3 exact
     - None (key input and region rules)
   * - ``bus_and_registers``
     - No keys. Every register, unlisted offsets, the unmapped range, counter
       limits, busy answers, forwarded frames and the bus at loads of 5 to
       100%
     - Reset values, read-back with the clamps of ``PREFIX_LEN`` and
       ``WINDOW_LEN``, error for unmapped addresses, counters stopping at
       0xFFFFFFFF, two-cycle bus latency
     - R7 (reset values)

Findings R8, R10 and R11 concern timing, area and hold, and are covered by the
layout runs, not by the bench.

Lost entries in ``long_stall``
------------------------------

A window's candidates exist from its end until its slices' markers leave, and
that is before the following window ends. They are dropped by keys of the
following window, which replace stale entries while the queue is full or a
marker waits, and force-cleared at the warning of the following window's end.
The bench therefore reads ``EMIT_DROPS`` and ``FORCED_CLEARS`` of all four
slices (a probe) in the quiet end of every window, after its last key and
before the warning of its end, and takes

* the drops of window ``k`` as the rise of ``EMIT_DROPS`` between the probes
  of windows ``k`` and ``k + 1``,
* the forced clears of window ``k`` as the rise of ``FORCED_CLEARS`` between
  the probes of windows ``k + 1`` and ``k + 2``.

Windows that lack one of these probes (the last two) are checked together: the
sum of their fields must equal the rise of both counters from their first
probes to the end of the run. A probe that ends less than 576 cycles before
its window's end fails the run.

The specification holds four waiting markers apart and lets the newest share
the last place. The bench counts, for each window, the older windows whose end
words were still to come when that window ended, since only their markers can
be waiting when its own joins. With two or fewer, the window's marker takes
one of the first three places in every slice, and its field must equal its
losses (stopping at 1,023) and the dropped flag must be set exactly when it
dropped candidates. With more, the field must be at least its own losses and
the dropped flag must be set if it dropped any. A window with forced clears
must have the forced flag, and so must the window after it.

Figures
-------

The workload run prints two figures.

``FIGURE cycles_per_key``
   The cycles between the first and the last key of the sustained traffic
   that the key input rule accepts, divided by ``KEYS - 1``, where ``KEYS`` is
   read over the ring after the traffic. The bench also checks ``KEYS`` against
   the number of keys the rule accepts and the model's count for each window.
   The limit is 2.0.

``FIGURE report_cycles``
   For each window whose end word leaves while ``rpt_ready`` has been high since
   the window's end, the cycles from the end edge ``S_{k+1}`` to the edge at
   which the end word is taken. The figure is the largest over the run, and
   the limit is 20,000. Every other run checks the same limit on its windows.

Reading of the specification
----------------------------

Where the interface specification leaves a detail open, the bench takes the
reading below and checks nothing stricter.

* The pass-through bus is checked with the same two-edge latency for valid and
  invalid inputs, as the plan's two register stages give.
* Outputs may take two rising edges after a reset is asserted to reach their
  reset values.
* An own answer's hop count is not checked.
* A write to a read-only register is answered done and changes nothing.
* ``STATUS`` registers read 1 in bit 0 once the clears are done, so the reset
  value check expects 1 there, and bit 1 of the top's ``STATUS`` is 0 in
  window 0.
* Keys sampled at edges 1 and 2 after a core reset count nowhere.
* ``PREFIX_LEN`` is written only with values below 64 and ``WINDOW_LEN`` only
  below 16,777,216, because the order of clamp and truncation above those is
  not stated. Writes with bits 31:24 set to the 24-bit and 3-bit settings must
  read back truncated.
* A forced clear may find no entry to count when the next window's keys have
  already replaced the stale ones (those are counted as ``EMIT_DROPS``), so
  ``long_stall`` keeps its background traffic light.
* The lost entries of an end word are those of the slices, so an end word
  whose only flag is the region flag (bit 59) counts 0.
* Of "four waiting markers are held apart, beyond four the newest share the
  last place", the bench takes only the first three places as certainly apart,
  because the fourth is the one that later markers share.
* A window's candidates are dropped or force-cleared only between its end and
  the end of the following window, as the sweep and forced-clear rules give.
  The probes in ``long_stall`` rest on this.
* In ``negative_discount`` eight heavy hitters share one baseline row, more
  than the model enumerates. Because no earlier window has a heavy hitter and
  ``NEW_LIMIT`` is below every threshold, each of them is attacked in any
  order, and the generator marks the window exact on that ground.

Results
-------

All runs were made on the RTL with Verilator 5.046, one thread each, one after
the other, from one build, on a machine shared with other work.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Seconds
     - Result
   * - ``workload``
     - 136,692
     - 1.7 to 2.3
     - pass
   * - ``core_reset``
     - 212,965
     - 2.7 to 3.2
     - pass
   * - ``ring_reset``
     - 104,454
     - 1.3 to 1.4
     - pass
   * - ``stalls``
     - 139,287
     - 1.6 to 2.1
     - pass
   * - ``long_stall``
     - 363,846
     - 4.9 to 5.2
     - pass
   * - ``stale_flood``
     - 103,537
     - 1.2 to 1.4
     - pass
   * - ``negative_discount``
     - 396,192
     - 5.9 to 6.5
     - pass
   * - ``last_key``
     - 136,370
     - 1.9 to 2.0
     - pass
   * - ``overrun_regions``
     - 136,346
     - 2.0 to 2.1
     - pass
   * - ``bus_and_registers``
     - 44,486
     - 0.6
     - pass

The ten runs took 24.6 s and 25.8 s together in two passes, within the limit
of 40 s. They also pass with ``+seed=2`` and ``+seed=3``. The workload gives
``cycles_per_key`` 2.0000 and ``report_cycles`` 1,563.

In ``long_stall`` windows 3 to 8 carry loss flags. The probes give the losses
below, and window 7 reports 1,023 for its 1,186.

.. list-table::
   :header-rows: 1

   * - Window
     - Dropped
     - Force-cleared
     - Lost in end word
     - Marker place
   * - 3
     - 0
     - 20
     - 20
     - own
   * - 4
     - 63
     - 29
     - 92
     - own
   * - 5
     - 53
     - 42
     - 95
     - may be shared
   * - 6
     - 95
     - 1
     - 432
     - may be shared
   * - 7
     - 348
     - 838
     - 1,023
     - may be shared
   * - 8
     - 7
     - 0
     - 7
     - may be shared

Window 6 counts more than its own losses because its marker shared the last
place with that of window 7 in some slices. During development, a look at the
slices' internal state (outside the bench) showed five markers waiting at once
in slice 2 and four in the other slices.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Each check of the bench was seen to fail once. A behavioural stand-in of
``hhd_top``, kept outside the repository, was built with one fault at a time:
a bus that changes its data or keeps ``bus_out_side[0]`` after an invalid
input, keys accepted only every third cycle, no end words, a wrong window
number, ``rpt_valid`` falling without a transfer, end words 25,000 cycles
late, a forwarded request without its hop count lowered, no busy answer, done
answers during a core reset, write answers with data, and ``ring_out_valid``
high in a ring reset. Each made its run fail with the expected message. A
missing case file and a changed traffic sum also fail a run.

The checks added for the surviving mutants were seen to fail on a scratch copy
of the RTL, outside the repository, with one fault at a time:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First message
   * - Bit 14 of a window's lost count always set
     - ``long_stall``
     - Lost entries without a dropped or forced flag (window 0)
   * - Dropped flag of a marker never set
     - ``long_stall``
     - Window 4 dropped 63 candidates without the flag
   * - Waiting markers shifted in every cycle
     - ``long_stall``
     - Window 3 counts 376 lost entries, the slices lost 20
   * - Key bit 17 kept at prefix lengths 11 to 14
     - ``stalls``
     - Missing /12 attack word
   * - Queue slot 2 clocked in every cycle
     - ``stalls``
     - Unexpected /27 attack word
   * - Route of way 1 to queue slot 4 missing
     - ``stalls``
     - Heavy-hitter count 44, expected 45
   * - Error bit 8 of the oldest forward cleared, in each of the eight ways
       in turn
     - ``negative_discount``
     - Missing /24 attack word
   * - Baseline stage idle while its last stage holds a word
     - ``stalls``
     - Missing /12 attack word, also with seeds 2 to 5
   * - Roll-up starting at no level when /16 is the finest present
     - ``overrun_regions``
     - Window 3 with 0 heavy hitters, expected 3
   * - ``REGION_DROPS[3]`` tested against the limit with ``REGION_DROPS[1]``
     - ``overrun_regions``
     - ``REGION_DROPS[3]`` reads 8, expected 0xFFFFFFFF

Mutants
^^^^^^^

The mutant check of the sign-off command was run on each level with this
bench (``--only mutants``). The bar is 26 of 30 over all modules and 14 of 20
in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, after
     - Result
   * - ``hhd_slice``
     - 22 of 30
     - 28 of 30
     - 19 of 20
     - pass
   * - ``hhd_rollup``
     - 23 of 30
     - 25 of 30
     - 17 of 20
     - fail with this bench, pass with the roll-up's own (see `Roll-up testbench`_)
   * - ``hhd_top``
     - 26 or more of 30
     - 29 of 30
     - 16 of 20
     - pass

The survivors left change nothing that the bench can see at the ports within
its budget:

* A candidate count of 2^20 or 2^21 and more (slice survivor 26, roll-up
  survivor 30) needs that many keys of one prefix in one window, so at least
  2.1 million cycles for 2^20 and 4.2 million for 2^21. At the bench's 60,000
  to 75,000 cycles per second such a run alone takes about 30 to 70 s, and
  all runs together must stay under 40 s.
* The discount's clamp above 16,777,215, the term's clamp to 25 bits and the
  sums' hold near their limits (roll-up survivors 5, 21, 32, top survivor 90)
  are never reached. A discounted count never exceeds the count, because
  every lower bound of a descendant is below its true count, and the terms
  and sums stay within the counts. The hold acts only on a sum beyond
  50,331,648 either way, which needs tens of millions of keys in one window.
  The clamp check with bit 26 stuck (survivor 5) differs only for a term below
  -67,108,864, which no 27-bit sum can give.
* Lost resets of pipeline registers (slice survivor 28, top survivor 97) and a
  changed reset value of a baseline pipeline row (roll-up survivor 19) do not
  last. These registers take reset values from the stage before within two
  cycles, and the partition's reset lasts at least 35 cycles, since the core
  reset must be held for three ring cycles. The row is read only with its valid
  bit.
* Clock gate enables that are always on (slice survivor 98, top survivors 26
  and 103) only clock registers that are reset anyway or read only with a
  valid bit. This costs power and changes no output.
* A discount cell whose stream clock gate loses its reset term (roll-up
  survivor 110) keeps its stream registers through a reset. These registers
  hold zeros whenever the array is idle, and a reset that comes while the
  array runs still finds the gate open at its first edge, so they always enter
  a reset at their reset values.
* A macro enable held high after an access (roll-up survivor 98) only reads
  the same row again. Every word that enters the discount array comes from a
  read issued three cycles before, which the held enable does not change.
* The test-mode term of a way macro's write enable (top survivor 95) acts only
  with ``scan_mode`` high, and the specification gives no function in test
  mode.
* The inverted condition of the roll-up's first level (roll-up survivor 96)
  lets the level follow the candidates during collection and keeps it when the
  last marker is in. That differs only if a candidate is taken in the same
  cycle as the last marker. It cannot be, because the collection takes nothing
  more from a slice once its marker is in, so every other slice is closed in
  that cycle.

Survivors 96, 98 and 110 were checked with probes in a scratch copy of the RTL,
outside the repository, over the ten runs. The first level never changed in the
cycle of the last marker (40 windows), all 11,659 words that entered the array
had their own read, and no cell held a nonzero stream register in a reset with
its gate closed. None of the five roll-up survivors of the 30 (5, 19, 21, 30
and 32) can be caught by a run of this bench within the limits, so the roll-up
stays at 25 of 30 here. The roll-up's own bench drives its ports directly and
catches 30 and 32. The sign-off now runs that bench for the roll-up.

Coverage
^^^^^^^^

The coverage check of the sign-off command (``--only coverage``) passes on
every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``hhd_top``
     - 99.1 % (1,382 of 1,394)
     - 98.0 % (501 of 511)
   * - ``hhd_slice``
     - 100 % (425 of 425)
     - 97.8 % (135 of 138)
   * - ``hhd_rollup``
     - 98.1 % (609 of 621)
     - 97.3 % (220 of 226)

What is not reached is the count saturation at 16,777,215, the saturation of
the lost counts of a marker (24 bits) and of one slice's marker in the roll-up
(more than 1,023), the clamps of the discount and the term, the sums' hold,
the default state of the roll-up sequencer and the reset synchronizer's
test-mode path.

The gate-level runs of the sign-off command were not run with this bench.
The roll-up's figures above are those of this bench. The sign-off now runs the
roll-up's own bench, whose coverage is given in `Roll-up testbench`_.

Case files
----------

Each file starts with a comment naming its generator and a header word
(``0x4848``, the file kind, the word count). The bench fails a run whose file
is missing or has no header.

.. list-table::
   :header-rows: 1

   * - File
     - Words
   * - ``NAME.cfg.hex``
     - ``{group 8, 0, address 10, data 32}``. Group 0 is written in window 0,
       group 1 holds the values written before the core reset, group 2 the
       settings after it
   * - ``NAME.keys.hex``
     - ``{cycle 32, key 32}``, cycle signed from edge 300. ``0x80000000`` as the
       cycle marks the core reset
   * - ``NAME.traffic.hex``
     - Seed (0x10), table entry (0x20, 0x21) and segment (0x30 to 0x32) words
   * - ``NAME.expect.hex``
     - Window starts (0xF6), windows (0xF1, then the attack words sorted
       ascending and the end word), accepted keys per window (0xF3), register
       values (0xF2), run parameters (0xF7), candidate totals (0xF8), probes
       of the loss counters (0xF9, window and cycle) and the core reset (0xF5)

Roll-up testbench
-----------------

The roll-up partition has a testbench of its own, ``hhd_rollup_tb``
(``tb/hhd_rollup_tb.sv`` with its package ``tb/hhd_rollup_tb_pkg.sv``). It
drives one ``hhd_rollup``, instance ``dut``, through its partition ports and
plays the parts that the top and the slices play around it. It was written from
the interface specification and the reference model. Of the roll-up's RTL only
the port list was read, and the mutant descriptions of the sign-off command
were used to aim runs at behaviour at the ports. This is the bench that the
roll-up's design file names, so the sign-off's bench, coverage, mutant and
gate-level checks of ``hhd_rollup`` use it. The top-level bench still tests the
roll-up inside ``hhd_top``.

Each run replays a program, ``tests/cases/rollup_NAME.prog.hex``, that
``tests/cases/gen_rollup_cases.py`` writes. The generator feeds every candidate,
marker and register write to the model's roll-up entry point
(``RollupModel``) and puts the expected report words and register values in
the program, in line with the stimulus. For the workload it takes the
candidates of the top's workload run from the whole model and checks that the
roll-up model gives the same report words. Build and run the bench from the
project's root:

.. code-block:: sh

   python3 tests/cases/gen_rollup_cases.py
   verilator --binary --timing -Wno-fatal --top-module hhd_rollup_tb -Mdir build/rollup_bench/obj \
       rtl/hhd_pkg.sv rtl/hhd_clock_gate.sv rtl/hhd_sp_ram.sv rtl/hhd_rollup*.sv \
       rtl/macros/fakeram_256x64.sv tb/cells/*.sv tb/hhd_rollup_tb_pkg.sv tb/hhd_rollup_tb.sv
   build/rollup_bench/obj/Vhhd_rollup_tb +test=workload

``+seed=N`` changes the random gaps and the noise on idle inputs, and
``+cases=DIR`` reads the programs from another folder. A run prints a line for
each window, ``MISMATCH`` for each failed check, and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run after the cycle limit that its program
sets.

What the bench plays
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Part
     - Ports
     - Behaviour
   * - Four slices
     - ``cand_valid``, ``cand_data``, ``cand_credit``
     - Each slice starts with four credits and sends at most one word a cycle
       while it holds one, with random gaps where the program asks. A word can
       wait for a number of cycles after the last window end, which gives the
       workload its sweep timing. Idle cycles carry random data.
   * - Report stage
     - ``rpt_valid``, ``rpt_data``, ``rpt_credit``
     - Holds six words and frees one per cycle with a chosen probability, or
       none while it is held.
   * - Window timer
     - ``win_end``
     - One pulse before each window's words, as at the top.
   * - Register bus
     - ``cfg_*``
     - One access at a time. Idle cycles carry a random address, write bit
       and data, so that a read never writes.

Checks
^^^^^^

* Every report word has a known type and attack words have bits 59:56 clear.
  Attack words are compared as a set with the model's, and the end word must
  equal the model's except for the late flag. Its attack count must equal the
  attack words received, and its window number the bench's own count.
* The late flag must be clear when the end word arrives before the following
  window's end pulse, and set when that pulse came before the window's last
  marker. Between the two it is not judged.
* A slice never holds more than four credits, and all four are back after
  each window. The report stage never holds more than six words.
* From the third edge in reset, ``rpt_valid``, ``cand_credit`` and ``cfg_ack``
  are 0.
* An access in 0x080 to 0x0FF is answered within 64 cycles, with 0 for a
  write, and reads return the model's value. Any other address gets no answer
  within 24 cycles, and an answer with no access waiting fails.
* In bursts that the program marks, each slice's words must leave at one every
  two cycles, with eight cycles of slack for the credit loop. This is the drain
  rate of the design plan's Roll-up section.

Runs
^^^^

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
   * - ``workload``
     - The candidates of the top's ``workload`` run in set order, at the top's
       window ends (edge 300 and every 32,768 cycles), the settings written in
       window 0 and the top's final register reads. Its activity gives the
       roll-up's power
   * - ``registers``
     - Reset values, read-back with the widths of the 3-bit and 24-bit
       settings, bit patterns in every writable register, read-only and
       unlisted offsets, no answer for the top's, the unmapped and the slices'
       ranges, every register at its reset value after a reset, read in the
       roll-up's first cycle, ``ATTACKS`` stopping at 0xFFFFFFFF, markers in
       ``STATUS`` bits 7:4 and the processing bit while a full window runs
   * - ``counts``
     - Lower bounds for errors 0 to 16,383 around each multiple of 128,
       counts around 2^21 and 2^24 directly and through a discount,
       thresholds one below, at and above each count, threshold 0, each set of
       levels present (so that the finest level is any of the four) and random
       discount trees over all levels
   * - ``sums``
     - Discount sums far beyond 2^25: 128 hosts at 16,777,215 under one /24,
       sums of 2^25 to 2^28 and one either side, sixteen /24s with sums around
       the hold at each cell of the discount array, sixteen /16s over pairs of
       terms that cancel, and a /8 over three full levels (a sum beyond 2^32)
   * - ``baseline``
     - Ten windows of changing shifts, margins and limits over 28 rows a level,
       counts at, above and below each limit, intruders on owned rows, a
       count of 16,777,215 under the largest margin, then three windows of
       two heavy hitters on one row, back to back, with counts whose attacks
       do not depend on the order
   * - ``regions``
     - 129 to 700 candidates in a level, heavy hitters before and beyond the
       128th, a dropped /32 under a kept /24, ``REGION_DROPS`` of each level
       near its limit while the others are not and the reverse, long overflows
       on one slice of a macro pair, and the drain rate in full-rate bursts
   * - ``markers``
     - Dropped and forced flags from each slice, lost counts that stop at
       1,023 (sums of 1,024, of four 16,777,215 and of 2^24, which a 24-bit sum
       would wrap to 0), markers in one at a time with ``STATUS``, and one
       slice two windows ahead of the others
   * - ``copies``
     - ``PREFIX_LEN`` and ``THRESHOLD`` written at each slice's address and
       seen only through the discount and the heavy-hitter count: lengths 0 to
       32, values above 32 (33, 0x40, 0x100, 0x80000010, 0xFFFFFFFF) storing
       32, 24-bit thresholds, writes to other offsets and ranges, reads with
       noise on the data lines, and the copies' reset values
   * - ``credits``
     - Windows back to back, the report stage held for 3,000 cycles, random
       gaps on both sides, following windows that end before the markers
       leave (late flag set) and an end word held across a window end
   * - ``resets``
     - Resets while collecting, while a full window is processed and with the
       report stage full, then empty baseline rows and window numbers from 0,
       reads in the roll-up's first cycle, and resets of 1, 3 and 10 cycles

Two more runs, ``wide_terms`` and ``unmasked_prefix``, send words that no slice
can send, and the design fails them. They are kept in the bench and outside
the sign-off list (see `Open points`_).

Results
^^^^^^^

The figures below come from ``signoff run signoff/hhd_rollup.toml`` with
``--only design,bench``, ``--only coverage``, ``--only mutants`` and
``--only gatesim``, each with an output folder of its own, on one machine
shared with other work.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
   * - ``workload``
     - 132,742
     - 0.36
   * - ``registers``
     - 13,222
     - 0.08
   * - ``counts``
     - 6,129
     - 0.04
   * - ``sums``
     - 14,601
     - 0.10
   * - ``baseline``
     - 9,550
     - 0.04
   * - ``regions``
     - 129,787
     - 0.65
   * - ``markers``
     - 2,626
     - 0.03
   * - ``copies``
     - 6,589
     - 0.07
   * - ``credits``
     - 17,639
     - 0.14
   * - ``resets``
     - 9,444
     - 0.06

All ten runs pass and take 1.4 s of simulation together. They also pass with
``+seed=2``, ``+seed=3`` and ``+seed=7``. The workload prints
``FIGURE cycles 132678``, the sign-off's ``bench_cycles``. Coverage is 99.2 %
of lines (616 of 621) and 99.1 % of branches (224 of 226). What is not reached
is the clamp of a discount above 16,777,215, which needs a negative sum, and
the default state of the sequencer. The gate-level check passes every run on the
synthesized and on the final netlist, from three random starts and from all
ones.

.. list-table:: Mutants of the roll-up (bar 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Bench
     - All
     - Control
   * - Top-level bench
     - 25 of 30
     - 17 of 20
   * - Roll-up bench
     - 26 of 30
     - 17 of 20

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome with the roll-up bench
   * - 30
     - Discounted count bit 21 stuck at 0
     - Caught by ``counts``
   * - 32
     - Hold term of a discount cell's sum
     - Caught by ``sums``
   * - 1, 3, 20
     - First level, ``REGION_DROPS`` limit of another level, ``ATTACKS`` bit
       26 on write
     - Caught by ``counts``, ``regions`` and ``registers`` (the top's bench
       caught them too)
   * - 91
     - Macro pair always serving its first slice
     - Caught by the drain rate in ``regions``
   * - 5
     - Term clamp check with bit 26 stuck
     - Survives. It differs only for a term below -67,108,864, which needs a
       heavy hitter of discount 0 (threshold 0) over sums the design does not
       handle (``wide_terms``)
   * - 21
     - Low-sum test of discount cell 14
     - Survives. Every case that was tried where it acts also fails without
       the mutant (``wide_terms``)
   * - 13
     - Alternation record of macro CB0 written in every cycle
     - Survives. The top's ``stale_flood`` catches it through slice drops. At
       the roll-up's ports it changes only which slice of the pair is served
       after a cycle with no word taken, and no burst shape tried broke the
       drain rate
   * - 19
     - Reset value of a baseline pipeline row
     - Survives, as with the top's bench. The row is read only with its valid
       bit, and resets while a window is processed did not show it
   * - 96, 98, 110
     - Control survivors
     - Survive, for the reasons given for the top's bench above

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Most checks failed on mutants: missing and unexpected attack words, end words,
unexpected end words, windows not reported, outputs in reset, credits not
returned, words left unsent, register values, an end word before its markers,
an answer with no access waiting, and the watchdog. The rest were seen to fail
with a fault injector around the roll-up's ports, kept outside the repository:
the late flag inverted (both ways), bit 57 set in attack words, an end word of
type 11, every report word sent twice (a word without a credit), a spare slice
credit, answers to foreign addresses, write answers with data, no answers, and
credits returned 20 cycles late (the drain rate). A missing program file and an
attack word changed in a program copy also fail a run. The check for unknown
outputs cannot fail in the two-state simulator.

Reading of the specification
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The roll-up registers ``rst_n`` at its port like every other input, so its
  first cycle out of reset takes the inputs sampled at edge 2 (edge 1 being the
  first edge at which ``rst_n`` is high). The bench makes its first access
  there. An access sampled at edge 1 gets no answer from the design, and the
  bench does not judge it.
* Candidate prefixes are sent masked to the level's length, as a slice sends
  them, and no candidate has count 0.
* A slice's words after its marker belong to its next window, and the 128 kept
  candidates of a level are the first 128 in that slice's sending order.
* Registers that change with windows are read only while the roll-up is idle,
  and roll-up settings and slice copies are written only then.
* The drain rate comes from the design plan, not from the interface
  specification.

Open points
^^^^^^^^^^^

The design disagreed with the specification in two places, for words that no
slice sends. The interface specification now bounds the roll-up's specified
results to masked prefixes and to counts within one window (Interface, Roll-up),
so both runs test behaviour outside the specification. They still fail, stay
in the bench as listed misses, and are not in the sign-off list.

``wide_terms``
   The specification gives the discount with exact sums and signed terms. The
   design holds them to widths that counts of one window can give, since no
   count exceeds 8,388,608. A /16 over a /24 that is heavy at threshold 0 with
   a sum of 2^25 or more below it is reported with the wrong heavy-hitter
   count (for example 6 instead of 7 at 2^26 - 1). Terms of both signs that
   cancel under one /16 (seven pairs of a /24 at 16,777,215 with an unknown
   error and its one /32 at 16,776,215, and five already fail) give a /16 of
   count 16,777,214 the discount 16,777,215, and a /8 over 64 such pairs is reported heavy.
   The specification now bounds the counts at the partition's ports.

``unmasked_prefix``
   The attack word carries the prefix "masked to the level's length". The
   design sends the candidate's prefix as it came at levels 1 and 2, for
   example 0x22330044 at /16 where 0x22330000 is expected. Slices always send
   masked prefixes, so this shows only at the partition's ports.

Further limits of this bench: the workload replays the top's candidates at the
top's window times but with its own sweep timing (12 cycles after the end
pulse, then a set every two cycles) and one register access every 120 cycles,
so its activity is close to, not equal to, the roll-up's in the top. The power
of this run was not measured here. The window number's wrap at 65,536 and the
end word's late flag between the two judged cases are not checked.
