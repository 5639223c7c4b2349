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

   mkdir -p build/bench/obj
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
   * - ``reset_in_flight``
     - A core reset 150 cycles into window 1, with window 0's sweep, its
       candidates and keys in every slice's pipeline, for 48 cycles. Then
       threshold 1 and ``NEW_LIMIT`` 0, an empty window 0, and a test-mode
       interval of 1,000 cycles in window 1 with 16 keys (see `Core reset and
       test mode in reset_in_flight`_)
     - No report word from before the reset, every register at its reset
       value, window 0 empty, windows 1 and 2 against a fresh model fed
       without the test-mode keys, ``KEYS`` counting them
     - R1, R7

Findings R8, R10 and R11 concern timing, area and hold, and are covered by the
layout runs, not by the bench.

Core reset and test mode in ``reset_in_flight``
-----------------------------------------------

This run was added for release 1.0.1, for what ``core_reset`` leaves out: that
run resets the core while keys are being dropped, not while they are written.
Keys come every second cycle from cycle 3,000 to 32,918 from 48 hosts and
random sources, so the sweep of window 0 has 245, 48, 48 and 48 candidates at
levels 0 to 3. ``rst_n`` falls right after the key of cycle 32,918, 150 cycles
into window 1, and stays low for 48 cycles. A probe in a scratch build showed
keys and sweep reads in two or three of the five pipeline stages, a write in
the write register, the sweep at sets 23 and 25 and candidates in the queue at
the first reset edge of slices 0 and 3. After the release every register must
read its reset value, and with threshold 1 at every level and ``NEW_LIMIT`` 0
any entry that a table still holds becomes an attack word: window 0 has no keys
and must end empty, and window 1 (4,000 keys of the same 48 hosts) is compared
with a fresh model.

In the middle of window 1, ``scan_mode`` is raised for 1,000 cycles with
``scan_en`` low, both clocks running and ``rst_n`` high, while 16 keys come
one every 32 cycles: a new host P eight times on /32 set 25, which hosts A and
B hold in ways 0 and 1, B four times, and four new hosts once each. The
specification (Interface, Top-level ports) says that no memory is written in
test mode, so windows 1 and 2 are compared with the model fed without these
keys, and ``KEYS`` must count them (5,028 against 5,012). The way memories are
not read in test mode either, so every key in the interval meets the ways that
A's last read returned; P therefore selects way 2 of set 25, which is also the
way that the update rule gives. The generator checks that the interval is clear
of other keys and of window ends and that the keys, if counted, would change
window 1; each of these checks reported a problem on a case changed to break
it. The run takes 138,144 cycles.

Seen to fail: a scratch RTL whose clear after reset stops one set early fails
with attack words in window 0, where ``core_reset`` passes; a scratch RTL whose
way memories are written in test mode fails with 14 mismatches (the four other
new hosts at count 1, P at 4 and B at 5, an end word of 55 for 51); the top's
mutant 95 fails with 9. The run passes with seeds 1, 2, 3 and 7 in both
revisions. The phase exercises ways 1 and 2 of slice 3 and the ways that A's
sets give in the other slices; the roll-up is idle in the interval, so its
memories' test-mode hold is not exercised, and shift is not exercised.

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
of 40 s. With ``reset_in_flight`` the base revision's eleven runs took 36.0 s
together in the sign-off's bench check of run r08, and the ECO revision's
twelve 37.9 s, which leaves little room for another run. They also pass with ``+seed=2`` and ``+seed=3``. The workload gives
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

The table above is release 1.0's. For release 1.0.1 the slice and the roll-up
are judged by their own benches (`Level slice testbench`_, `Roll-up
testbench`_), and each survivor of the top's release draw (run r07) is caught
or answered below. ``--only mutants`` with this bench now gives 29 of 30 and 17
of 20 at the top in both revisions; the draw is the same as in r07.

.. list-table:: Survivors of the top's release draw
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 95
     - Way 2 of slice 3 written in test mode (``~scan_mode`` stuck at 1 in
       its write enable)
     - Caught by ``reset_in_flight``, whose test-mode interval follows the
       specification's rule that test mode writes no memory
   * - 26
     - Way register clock gate of way 6 in slice 3 always enabled
     - No output can show it. Proved by ``make mutant-proofs``: a one-cycle
       inductive invariant on the slice (every register of the two copies
       equal, except the way, compare, least-way, write and history entries,
       which are equal whenever a stage that reads them holds a valid
       operation) holds again in the next cycle with every output and memory
       pin equal; its control, which requires way 6's register equal in every
       cycle, fails
   * - 103
     - Compare register clock gate of way 2 in slice 2 always enabled
     - No output can show it. Proved by the same invariant
   * - 97
     - ``stage4_valid`` of slice 3 loses its reset
     - No output can show it in function mode. The slice's ``rst_n`` comes
       from the top's partition reset register, which holds it low for at
       least three cycles; two one-cycle proofs show that from equal states
       only ``stage4_valid`` can differ, and only in a reset cycle that finds
       stage 3 valid, after which the next reset cycle gives equal outputs and
       states. A proof of the whole slice with a one-cycle reset allowed finds
       a difference in ``STATUS`` (the control). ``reset_in_flight`` reaches
       this case in slice 3 and passes with the mutant
   * - 90
     - Clamp of a discounted count above 16,777,215 never taken
     - Reachable, but only with at least 4,194,304 keys in one window of
       8,388,608 cycles or more: a count less its sum must reach 16,777,216,
       which needs a negative sum, which needs level lengths that do not nest
       (for example 8, 32, 16 and 24), and each key lowers a sum at most three
       times. At the fastest speed measured here (150,000 cycles a second)
       that is far past the 40 s of all runs together. A k-induction proof of
       the result stage shows equal outputs whenever each count less its sum
       is below 16,777,216; coverage shows the clamp branch never taken. The
       roll-up's own bench drives such words directly (`Roll-up testbench`_)

The proofs (Yosys with ``read_slang``, SBY) compare the RTL with a copy that
carries the one change. They model each clock gate as a load enable of its
registers, which the gate gives with ``scan_en`` low, cut the way memories out
at their pins (their read data is one input shared by both copies), and hold
``scan_en`` and ``scan_mode`` at 0. The slice proofs run on both revisions'
RTL. The sign-off's mutant check still counts 26, 97 and 103 as survivors,
since its own proof does not decide them in its time.

For release 1.1 the testbench and its cases are locked, and the memory clock
gates added no survivor: in run r09 the recorded draw gave 29 of 30 and 19 of
20 in the slice (both revisions), 27 of 30 and 17 of 20 in the roll-up, and
the same survivors as run r08 at every level. No mutant of a memory gate's
enable was drawn. Such a mutant cannot be caught by any bench, because the
macro's own enable still decides every access. It is answered by the power
goal of each level's configuration, which a held-open gate fails: with the
slice's eight write gates held open the slice drew 74.7 mW against its 60 mW
goal (run r09 record, "A gate held open"), and with the roll-up's four gates
held open the roll-up drew 32.4 mW against its 23 mW goal, while the same
run on the unedited layout drew 19.6 mW and passed the power goal (run r10
record, "A gate held open in the roll-up").

The roll-up's credit register left out of reset passes every run of this
bench (sign-off bench check on a scratch copy of the RTL with that one
change). A credit that the register keeps through a core reset reaches its
slice as both leave the reset, and the slice then holds five credits for the
roll-up's four-word buffer. This shows at the ports only when the reset comes
right after the roll-up popped that slice's buffer and the report stream is
later held across a window end, so that the slice sends five words while the
roll-up takes none. The fifth word replaces the first. No run of this bench
holds the report stream after a core reset, and the bench and its case files
are locked, so the roll-up's ``burst_resets`` is the run that catches it.

A scratch copy of the bench and of the ``reset_in_flight`` case files showed
it at the top. There the reset came 12 cycles earlier, at cycle 32,906, where
the roll-up pops the buffers of slices 0 and 3, and ``rpt_ready`` was low from
1,000 cycles before the end of window 1 until 1,000 cycles after the end of
window 2. With the fault, window 2 came with an unexpected /24 attack word
and 49 heavy hitters for 48, and ``ATTACKS`` read 0x34 for 0x33. The roll-up
model gives the same word when slice 3 loses its first /32 candidate of window
2, whose /24 is then no longer discounted, and no change for such a loss in
slices 0 to 2, whose first candidates are not heavy. The run failed on the
fault and passed on the unchanged RTL with seeds 1, 2, 3 and 7, and in the ECO
revision with seed 1. It took 140,799 cycles against 138,144.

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

Level slice testbench
---------------------

The level slice has a testbench of its own, ``hhd_slice_tb``
(``tb/hhd_slice_tb.sv`` with its package ``tb/hhd_slice_tb_pkg.sv``). It drives
one ``hhd_slice``, instance ``dut``, through its partition ports and plays the
parts that the top and the roll-up play around it. It was written from the
interface specification and the reference model. Of the slice's RTL only the
port list was read, and for a surviving mutant the line that the mutant
changes. Both revisions' design files name this bench, so the sign-off's bench,
coverage, mutant and gate-level checks of ``hhd_slice`` use it, and its runs
count at a release. The top-level bench still tests the slices inside
``hhd_top``.

Each run replays a program, ``tests/cases/slice_NAME.prog.hex``, that
``tests/cases/gen_slice_cases.py`` writes. Most runs are one slice's share of a
top-level run, whose traffic and settings the generator takes from
``gen_cases.py``. It feeds each stretch between two resets to a fresh model and
puts the expected words, the keys of each window and the register values in the
program. It exits with an error when a run lacks the property it tests, for
example when ``stale_flood`` does not end window 1 with 1,024 candidates.
Writing all programs again takes about 15 s and gives the same files. The ECO
revision reads its copies of ``core_reset`` and ``bus_and_registers`` and its
own runs ``sticky_registers`` and ``sticky`` from ``tests/cases/eco``. The
program of ``sticky`` is written by ``gen_eco_cases.py`` (see Verification of
the ECO revision, Sticky run).

Build and run the bench from the project's root:

.. code-block:: sh

   python3 tests/cases/gen_slice_cases.py
   mkdir -p build/slice_bench
   verilator --binary --timing -Wno-fatal --top-module hhd_slice_tb -Mdir build/slice_bench \
       rtl/hhd_pkg.sv rtl/hhd_clock_gate.sv rtl/hhd_way_ram.sv rtl/hhd_slice_min_select.sv \
       rtl/hhd_slice_way.sv rtl/hhd_slice_queue.sv rtl/hhd_slice.sv rtl/macros/fakeregfile_128x64.sv \
       tb/cells/*.sv tb/hhd_slice_tb_pkg.sv tb/hhd_slice_tb.sv
   build/slice_bench/Vhhd_slice_tb +test=workload

For the ECO revision, run ``make eco-rtl``, take the same RTL files from
``build/eco/rtl/`` and add ``+cases=tests/cases/eco`` to the four runs above.

``+seed=N`` changes the noise on idle key and register lines, the data lines of
reads and the random credit delays, and none of the expected results.
``+cases=DIR`` reads the programs from another folder, and ``+period_ns`` sets
the clock (0.84 ns by default). A run prints a line for each window and each
step of its program, ``MISMATCH`` for each failed check (the first 40), and ends
with ``BENCH PASS`` or ``BENCH FAIL``. It stops after 200 mismatches, and a
watchdog ends it 100,000 cycles after its last timed action. Every run prints
``FIGURE cycles``. The workload also prints its keys, its candidates and
``marker_cycles``, the longest time from a window's end to its marker.

What the bench plays
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Part
     - Ports
     - Behaviour
   * - Resets
     - ``rst_n``
     - The power-on reset lasts 20 cycles, and window 0 starts 1,000 cycles
       after its release. The programs count cycles from there. A core reset
       lasts as long as the program says (35 to 1,500 cycles) while keys and
       register lines keep moving, and the next window 0 starts 300 to 1,000
       cycles after the release.
   * - Strap
     - ``slice_id``
     - 3 unless the program names another, changed only in a reset. The
       slice's registers are at 0x200 + 0x80 × ``slice_id``.
   * - Key input
     - ``key_valid``, ``key_data``, ``key_epoch``
     - Single keys, keys in turn, distinct prefixes of one set, keys from the
       first cycle that reads ready, and the top's traffic programs, expanded
       with the same xorshift32 stream as the generator. A key in the cycle
       after a sent key is counted and not sent, as the top's key input rule
       gives. The epoch toggles at each window end and is 0 after a reset.
       Idle cycles carry random data.
   * - Window timer
     - ``win_end``, ``win_warn``
     - ``win_end`` in the first cycle of every window after window 0,
       ``win_warn`` exactly 512 cycles before it.
   * - Roll-up
     - ``cand_credit``
     - The slice starts with four credits. A word's credit comes back 4 cycles
       after it and at least 2 cycles after the one before, the roll-up's
       slowest drain. A program can also return credits after 4 to 28 cycles
       at random or hold them. Without a credit plan (``sticky``) each credit
       comes back 6 cycles after its word. A reset gives all four back.
   * - Register bus
     - ``cfg_*``
     - One access at a time, in the cycle that the program gives, to the
       slice's range or to any other. The bus stays quiet for 16 cycles after
       an access to another range. An access marked for the slice's first
       cycle goes out at edge 2 after the release. Idle cycles carry a random
       address, write bit and data, and a read carries random write data.
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in``
     - Tied to 0.

Checks
^^^^^^

* The candidates of each window are compared as a set with the model's, and
  the marker must equal the model's (no flag, no lost entry). A candidate's
  spare bit and a marker's bits outside its fields must be 0.
* The program marks a window lossy where credits are held or a reset comes
  before its marker. Its missing candidates are counted, and no candidate may
  arrive that the model does not give. A marker with its own place (at most
  two older markers still to come at its window's end) must count exactly the
  missing candidates and may carry the dropped flag only if some are missing.
  A marker in a shared place must count at least its own. Every loss needs the
  dropped or the forced flag. A forced flag may not arrive before the warning
  of the next window's end unless the window before was forced, and the window
  after a forced one must be forced too.
* The generator marks a window free where a setting changes while the table
  holds entries. A free window is not judged.
* Between two tallies, ``EMITTED`` must rise by the candidates received and
  ``EMIT_DROPS`` plus ``FORCED_CLEARS`` by those lost. Where the program says
  so, every loss must be a forced clear.
* The keys sent in each window must equal the program's count, which the
  generator takes with the same key input rule, and the keys of each traffic
  segment must add up to the program's sum.
* Reads must give the model's value under the register's mask, writes are
  answered with 0, and every access is answered within 32 cycles. An answer
  with no access waiting fails, so an answer to another range fails too.
* No word may be sent without a credit. From the third edge of a reset,
  ``cand_valid`` and ``cfg_ack`` must be 0.
* After a reset a program can poll ``STATUS`` every two cycles from the
  slice's first cycle, on even or on odd edges. Bits 31:1 must be 0, and bit 0
  (clear done, called ready here) must rise once and stay. Both polls must find
  the same first cycle, and that cycle must lie 128 to 290 cycles after the
  release. Keys after ready start in that cycle.
* In the ECO revision, the drop flag's timing as Verification of the ECO
  revision, Sticky run, gives it.
* At the end every window must be reported, every key segment, traffic segment
  and window end played, and no candidate left without its marker.

Runs
^^^^

The cycles are those of the generator's output, which the runs print as
``FIGURE cycles``.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice
     - Stimulus and checks
     - Cycles
   * - ``workload``
     - 0
     - Slice 0's share of the top's workload, with 49,152 keys in windows 1
       to 3, the settings before window 0 and credits at the roll-up's slowest
       drain. Every word (82 candidates), the key counts and the final
       registers. Its activity gives the slice's power
     - 138,532
   * - ``core_reset``
     - 3
     - The top's ``core_reset`` at slice 3. Credits are held once window 1 is
       out, so that the sweep of window 2 is forced, every writable register is
       written in window 2, and a reset of 1,500 cycles comes in window 4 with
       keys flowing. Then a reset of 40 cycles with keys into sets 0, 1, 126
       and 127, one of 35 cycles with a write in the slice's first cycle and
       keys from the first cycle that reads ready, and four resets of 35 to
       40 cycles, one at each key phase, with keys, drops and two writes in
       flight. After each reset the
       registers at their reset values and the next window against a fresh
       model (5 windows lossy, 1 free), and ``STATUS`` polled after the first
       two resets. The ECO copy also writes the sticky registers
     - 538,478 (ECO 538,638)
   * - ``stalls``
     - 2
     - The top's ``stalls`` at slice 2, with credits returned at random around
       the sweep of window 2 and held for 2,000 cycles over it, so that window
       2 loses 11 candidates. Every other window exact, window 2 lossy, the
       counters against the words
     - 138,472
   * - ``long_stall``
     - 1
     - The top's ``long_stall`` at slice 1, with credits held from window 3 to
       the start of window 10 and ``STATUS`` read once with the sweep of window
       3 running and once with a marker waiting. Then window 11 with 60
       prefixes and its sweep held, and no keys in window 12, so that
       every loss of window 11 is a forced clear. Nine windows lossy (486
       candidates lost), the counters twice, the second time as forced clears
       alone
     - 466,212
   * - ``stale_flood``
     - 3
     - The top's ``stale_flood`` at slice 3, in which every way of every set is
       stale and above threshold at the end of window 1. Every word (1,027
       candidates)
     - 105,764
   * - ``negative_discount``
     - 3
     - The top's ``negative_discount`` at slice 3, then a window at threshold 1
       with groups of three keys 2 to 5 cycles apart on each of the eight ways
       of four sets, the same way throughout or with a neighbouring way in the
       middle, and new prefixes hit again right behind. Every word
     - 430,996
   * - ``last_key``
     - 3
     - A window 1 of 2,920,000 cycles in which a host in way 6 of set 0 passes
       2^20 keys (1,048,676), six fillers in ways 0 to 5 pass 2^16 by less than
       the threshold, and the host's last key comes in the window's last cycle.
       Windows 2 and 3 as at the top. Every word
     - 3,025,764
   * - ``overrun_regions``
     - 3
     - The top's ``overrun_regions`` at slice 3, with keys in every cycle, of
       which the bench sends every second (1,300 not sent), and 220
       candidates. Every word and the key counts
     - 138,532
   * - ``bus_and_registers``
     - 0 to 3
     - No keys. At each strap, reset values in the first cycle, write and
       read-back of every register with its clamps and widths, ``STATUS``
       unchanged by a write, unlisted offsets, accesses to every other range
       (no answer, no change), and the revision test (``STICKY_DROP`` reads 1
       in the ECO revision and 0 in the base revision)
     - 23,580 (ECO 26,780)
   * - ``prefix_lengths``
     - 1
     - Threshold 1 and a window for each even prefix length from 0 to 30 and
       for 0x40, each with 50 keys of a base key and 2 to 33 of each key that
       differs from it in one bit. Each window holds exactly 1 + min(length,
       32) prefixes
     - 597,284
   * - ``sticky_registers`` (ECO)
     - 2
     - The top's ``sticky_registers`` at slice 2, with sticky settings written
       and read back while keys flow, then a reset of 40 cycles after which the
       threshold and the flag read 0 in the first two accesses, and are written
       and read once more
     - 106,445
   * - ``sticky`` (ECO)
     - 3
     - The all-sticky set, its drops and the drop flag (Verification of the ECO
       revision, Sticky run)
     - 5,852,482

Results
^^^^^^^

The figures below come from ``signoff run signoff/hhd_slice.toml``, with
``-D variant=eco`` for the ECO revision, run with ``--only bench,coverage``,
``--only mutants`` and ``--only gatesim,power``, each with an output folder of
its own, on one machine shared with other work. The seconds are the CPU time
of each run in the bench check.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds, base
     - Seconds, ECO
   * - ``workload``
     - 0.28
     - 0.31
   * - ``core_reset``
     - 0.96
     - 1.01
   * - ``stalls``
     - 0.29
     - 0.31
   * - ``long_stall``
     - 1.12
     - 1.11
   * - ``stale_flood``
     - 0.30
     - 0.41
   * - ``negative_discount``
     - 0.79
     - 0.83
   * - ``last_key``
     - 6.00
     - 6.00
   * - ``overrun_regions``
     - 0.45
     - 0.42
   * - ``bus_and_registers``
     - 0.04
     - 0.09
   * - ``prefix_lengths``
     - 1.19
     - 1.08
   * - ``sticky_registers``
     -
     - 0.37
   * - ``sticky``
     -
     - 11.49
   * - Together
     - 11.4
     - 23.4

All ten runs of the base revision and all twelve of the ECO revision pass,
within the 40 s allowed. Twelve is the most runs that the sign-off takes. The
runs also pass with ``+seed=2`` and ``+seed=3`` in both revisions (44 runs from
one scratch build of each). The sign-off's ``bench_cycles`` is the workload's
138,532, and the workload's markers leave at most 772 cycles after their
window's end.

Coverage is 100 % of lines (429 of 429) and 97.9 % of branches (137 of 140) in
the base revision, and 100 % (441 of 441) and 98.0 % (144 of 147) in the ECO
revision. The branches not reached are the count saturation at 16,777,215,
which needs that many keys of one prefix in one window, and the clamps of a
window's lost count and of the lost counts that markers in the last place add
up. A window can lose only its own entries, at most the 1,024 that the table
holds. The first clamp can therefore never act, and the second only with more
than 16,000 windows in the last place.

The gate-level check passes every run on the synthesized and on the final
netlist, from three random starts and from all ones, in both revisions (20 of
20 items in 410 s and 24 of 24 in 817 s, with four jobs). The power check at
TT, with the activity of ``workload``, gives 91.16 mW in the base revision and
91.20 mW in the ECO revision, of which 84.38 mW in the macros, whose share is
only what their Liberty models state. Release 1.0 (run r07) gave
91.1 mW for the slice from the top bench's activity of slice 0. The workload
here replays slice 0's share of the top's workload, so the figure is still that
of the top's workload.

.. list-table:: Mutants of the slice (bar 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Draw
     - Base, all
     - Base, control
     - ECO, all
     - ECO, control
   * - Recorded
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - ``--seed 2``
     - 26 of 30
     - 17 of 20
     - 26 of 30
     - 17 of 20
   * - ``--seed 3``
     - 28 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20

The mutant check proved one control mutant of the recorded draw and two of the
``--seed 2`` draw equivalent, in each revision, and counts them with the caught
ones. The numbers below are those of the base revision's draw, with the ECO
draw's number in brackets where it differs.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Answer
   * - 28
     - Recorded
     - ``dropped_later`` loses its reset (``port_rst_n`` stuck at 1 in its
       reset condition)
     - No output can show it. The proofs ``m28-step1`` and ``m28-step2`` of
       ``make mutant-proofs`` (control ``m28-control``) show that it differs
       only in the first reset cycle and that the next reset cycle gives equal
       outputs and states, and the top's partition reset register holds the
       slice's reset low for at least three cycles. The resets in traffic of
       ``core_reset``, 35 to 40 cycles as at the top, pass with it
   * - 98 (control)
     - Recorded
     - Way register clock gate of way 5 always enabled (``~rst_n`` stuck at 1
       in its enable)
     - No output can show it. The proof ``s98`` (control ``s98-control``)
       shows that the one-cycle invariant of ``m26`` holds for way 5 in both
       revisions (133 s and 138 s)
   * - 8
     - ``--seed 2``
     - Bit 12 of way 6's entry taken as 0 when the queue puts it in slot 3
     - Not analysed further. It shows only where a candidate of way 6 with
       that bit set enters slot 3
   * - 17 [18]
     - ``--seed 2``
     - Bit 13 of way 5's entry taken as 0 when the queue puts it in slot 8
       (``way_to_slot[69]`` stuck at 0 in that bit alone)
     - Not analysed further, as 8
   * - 25 [26]
     - ``--seed 2``
     - Bit 0 of ``MARKER_WAIT`` inverted in the condition that merges a
       joining marker into the last place (``join_slot >= 5`` instead of 4)
     - Not analysed further. ``long_stall``, whose windows 7 and 8 share the
       last place, passes with it. A run that keeps more markers waiting at
       once could reach it
   * - 27 [28]
     - ``--seed 2``
     - Bit 13 of ``COUNT_MAX`` inverted in the clamp of a window's lost count
     - No output can show it. The clamp acts only on a count beyond
       16,777,215, and a window loses at most the table's 1,024 entries.
       Coverage shows the clamp never taken
   * - 98 (control)
     - ``--seed 2``
     - Clock gate of queue slot 3 no longer opened by the reset (``~rst_n``
       stuck at 0 in its enable)
     - Not analysed further. The resets of ``core_reset`` that come while
       credits are held pass with it. A proof like ``s98`` would settle it
   * - 106, 108 (control)
     - ``--seed 2``
     - Read enable of the way macro of way 3 (106) and of way 7 (108) with
       ``~scan_mode`` stuck at 1
     - Acts only with ``scan_mode`` high, which this bench ties low. Not
       tested here (see `Gaps`_)
   * - 18 [20]
     - ``--seed 3``
     - ``keys_in_flight`` counts a key in stage 2 in every cycle
       (``key_read_at[2]`` stuck at 1)
     - Not analysed further. No run shows it
   * - 29
     - ``--seed 3``, base
     - ``sweep_running`` ignores a sweep read in stage 2 (``stage2_valid``
       stuck at 0 in its term)
     - Not analysed further. The ECO draw does not hold this change (its 29
       is another, caught by ``long_stall``)
   * - 98 [99] (control)
     - ``--seed 3``
     - Way register clock gate of way 0 always enabled (``stage3_valid`` stuck
       at 1 in its enable)
     - The change of ``s98`` on way 0. The proof covers way 5 alone and was
       not run for way 0
   * - 108 [109] (control)
     - ``--seed 3``
     - ``sweep_forced`` set at every warning, not only while a sweep runs
       (``sweep_active`` stuck at 1 in its condition)
     - Not analysed further. No run shows it, although every run with more
       than one window end has warnings while no sweep runs

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

Each main check was seen to fail once, in a scratch folder outside the
repository, with the bench built as above. A change in a program was made in a
copy of it. A change at the ports was made by a wrapper around the slice that
alters one output at a time, and a change in the RTL in a copy of it.

.. list-table::
   :header-rows: 1

   * - Change
     - In
     - Run
     - First message
   * - Candidate count one higher
     - Program
     - ``workload``
     - window 1: unexpected candidate 23000000 count 336, then missing with
       count 337
   * - Marker of window 1 expected with the dropped flag
     - Program
     - ``workload``
     - window 1: marker dropped 0 forced 0 lost 0, expected marker dropped 1
   * - Key count of window 1 one higher
     - Program
     - ``workload``
     - window 1: 16384 keys sent, the program counts 16385
   * - Sum of a traffic segment changed
     - Program
     - ``workload``
     - traffic segment 0 sums to f3f6bb95, the program says f3f6bb94
   * - Read of ``PREFIX_LEN`` in the first cycle expected as 9
     - Program
     - ``bus_and_registers``
     - read of offset 00 sent at cycle -999 gives 00000008, expected 00000009
   * - A read of the slice's own register sent as one to another range
     - Program
     - ``bus_and_registers``
     - answer 00000020 with no access waiting for one
   * - One more candidate expected in window 4 (own place)
     - Program
     - ``long_stall``
     - window 4: marker dropped 1 forced 1 lost 23, 24 of its candidates did
       not arrive
   * - First loss check marked as forced clears alone
     - Program
     - ``long_stall``
     - EMIT_DROPS and FORCED_CLEARS rise by 172 and 267, 439 candidates
       force-cleared with no key
   * - Clearing writes of the flag series taken as one cycle earlier
     - Program
     - ``sticky``
     - a clearing write 5 cycles after the dropped key loses the drop, which
       reads set from 6
   * - The same, one cycle later
     - Program
     - ``sticky``
     - a clearing write 6 cycles after the dropped key leaves the flag set,
       which reads set from 6 (the write distance was 7, see `Gaps`_)
   * - Missing program file
     - Program
     - any
     - program file tests/cases/slice_no_such_run.prog.hex is missing or has
       no header
   * - Write answers with bit 0 set
     - Ports
     - ``bus_and_registers``
     - write of offset 00 answered with data 00000001
   * - Fifth read answer left out
     - Ports
     - ``bus_and_registers``
     - access sent at cycle -680 not answered within 32 cycles
   * - ``cand_valid`` high in reset
     - Ports
     - ``bus_and_registers``
     - outputs in reset: cand_valid 1 cfg_ack 0
   * - Every word sent twice
     - Ports
     - ``workload``
     - window 1: missing candidate (the second marker of window 0 closed it),
       then sent without a credit
   * - Spare bit set in candidates
     - Ports
     - ``workload``
     - candidate 12000000 count 526 error 0 has its spare bit set
   * - Bit 50 set in markers
     - Ports
     - ``workload``
     - window 0: marker 000004000000000002 has bits set outside its fields
   * - Lost count one higher where not 0
     - Ports
     - ``long_stall``
     - window 3: marker dropped 0 forced 1 lost 7, 6 of its candidates did not
       arrive
   * - Forced flag cleared
     - Ports
     - ``long_stall``
     - window 3 lost 6 candidates and its marker has no loss flag
   * - Forced flag added to a marker with the dropped flag alone
     - Ports
     - ``stalls``
     - window 2: forced flag before the warning of the next window's end
   * - Dropped flag added to a forced marker with no loss
     - Ports
     - ``long_stall``
     - window 12: dropped flag with every candidate delivered
   * - Forced flag cleared on a marker with no loss
     - Ports
     - ``long_stall``
     - window 12: no forced flag after a force-cleared window
   * - ``STATUS`` read as 0 for 300 cycles after a reset
     - Ports
     - ``core_reset``
     - ready 298 cycles after the reset, outside 128 to 290
   * - No words from 60,000 cycles after the power-on reset
     - Ports
     - ``workload``
     - 1 of 4 windows reported
   * - ``sweep_forced`` never set
     - RTL
     - ``long_stall``
     - Stops at an assertion of the slice's RTL. Built with ``--no-assert``:
       read of offset 02 gives 00000003, expected 00000005, then unexpected
       candidates in window 3
   * - The base revision with the ECO programs
     - RTL
     - ``sticky``, ``sticky_registers``, ``bus_and_registers``,
       ``core_reset``
     - 55, 6, 20 and 1 mismatches, the first at a read of
       ``STICKY_THRESHOLD``. The base ``bus_and_registers`` on the ECO RTL
       fails with 4 (``STICKY_DROP`` reads 1)

Some checks were not seen to fail. The check for unknown outputs cannot fail in
the two-state simulator. More words in flight than the slice has credits comes
only after a word without a credit, which fails first. The watchdog was not
reached, because every wait of the bench has a limit of its own. Two polls that
disagree, ready falling again and the checks of a program's own form were not
tried.

Reading of the specification
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The slice registers ``rst_n`` at its port like every other input, so its
  first cycle out of reset takes the inputs sampled at edge 2 after the
  release (Interface, Partition ports).
* The slice cannot read ready before its 128 sets are cleared, and must read
  ready before a key that the top accepts at its edge 300 can reach it, so the
  bench takes 128 to 290 cycles after the release.
* Keys that reach the slice in reset are ignored. The top sends none there,
  so this is stricter than the top needs.
* Of the four waiting markers held apart, only the first three places are
  taken as certainly apart, as in the top's bench, because the fourth is the
  one that later markers share.
* A forced clear happens only at the warning of the following window's end
  (Interface, Level slice), so a forced flag may not arrive before it.

Gaps
^^^^

* The expected words, the key counts and the lossy and free marks come from
  the generator. A free window is not judged at all (one in ``core_reset``),
  and in a lossy window a missing candidate is only counted. The generator's
  own checks keep these marks honest, and nothing in the bench does.
* A program key in the cycle after a sent key is counted and not sent. The key
  counts catch a program that did not mean this, but the ``sticky`` program
  has none, so there only its generator, which refuses keys one cycle apart,
  guards it.
* Test mode is not exercised, so the ``scan_mode`` terms of the way macros
  (survivors 106 and 108 of ``--seed 2``) are not tested here. The top's
  ``reset_in_flight`` is the only run that raises ``scan_mode``.
* Where more than two older markers wait, a lost count is only held from
  below, and a merge into the last place is seen in ``long_stall`` alone
  (windows 7 and 8). Survivor 25 of ``--seed 2`` shows that this does not pin
  the merge condition.
* A fault can also stop a run at an assertion of the slice's RTL. The sign-off
  counts such a run as failed, so a mutant can be caught by the design's own
  assertions rather than by a check of the bench.
* When a clearing write leaves the drop flag set too long, the message gives
  the read distance twice ("a clearing write 6 cycles after", where the write
  distance was 7). The check fails as it must.
* The bench sets no limit on the time from a window's end to its marker beyond
  the 40,000 cycles for which a program waits for windows.
* ``prefix_lengths`` runs the even lengths and 0x40 only.
* The workload's credits follow the roll-up's slowest drain, not the roll-up
  itself, so its activity is close to, not equal to, the slice's in the top.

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
roll-up model gives the same report words. The program of ``burst_resets``
comes from ``tests/cases/gen_rollup_reset_cases.py``, which builds it with the
same program class, because the bench and the other programs were locked for
release 1.1 before the run was added. Build and run the bench from the
project's root:

.. code-block:: sh

   python3 tests/cases/gen_rollup_cases.py
   python3 tests/cases/gen_rollup_reset_cases.py
   mkdir -p build/rollup_bench/obj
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
   * - ``burst_resets``
     - Eight resets, each while all four slices send 24 words at full rate,
       4 to 11 cycles after the burst's window end. Both macro pairs take a
       word in nearly every cycle then, so each reset comes right after
       buffers popped and before their credits reach the slices. A full-rate
       window after the last reset is compared with the model, and every
       credit must come back once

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
   * - ``drain``
     - 12,510
     - 0.05
   * - ``burst_resets``
     - 3,997
     - 0.02

The first ten runs come from the release run r07. ``drain`` was added for
release 1.0.1: full-rate bursts in which one slice of a macro pair sends 128
candidates and the other 2 to 40, in both orders and on both pairs, then short
bursts of 1 to 6 words that start together on an idle pair, each held to the
plan's drain rate (Candidate queue). ``regions`` sends bursts of equal length
on both slices of a pair, where a starved slice still catches up to the
average rate. All eleven runs pass and take 1.46 s of simulation together
(1.4 s for the first ten). They also pass with
``+seed=2``, ``+seed=3`` and ``+seed=7``. The workload prints
``FIGURE cycles 132678``, the sign-off's ``bench_cycles``. Coverage is 99.2 %
of lines (616 of 621) and 99.1 % of branches (224 of 226). What is not reached
is the clamp of a discount above 16,777,215, which needs a negative sum, and
the default state of the sequencer. The gate-level check passes every run on the
synthesized and on the final netlist, from three random starts and from all
ones.

``burst_resets`` was added after the bench was locked for release 1.1. Its
figures come from the sign-off's bench check with ``--only
lock,design,bench``, in which the twelve runs took 2.0 s of simulation
together. It also passes with ``+seed=2``, ``+seed=3`` and ``+seed=7``. With
it, ``--only coverage`` gives the same 616 of 621 lines and 224 of 226
branches, and ``--only mutants`` the same 27 of 30 and 17 of 20 on the
recorded draw, with survivors 5, 19, 21, 96, 98 and 110. The gate-level check
was not run with it.

.. list-table:: Mutants of the roll-up (bar 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Bench
     - All
     - Control
   * - Top-level bench
     - 25 of 30
     - 17 of 20
   * - Roll-up bench, release 1.0 (run r07)
     - 26 of 30
     - 17 of 20
   * - Roll-up bench with ``drain``, recorded draw
     - 27 of 30
     - 17 of 20
   * - Roll-up bench with ``drain``, ``--seed 2``
     - 26 of 30
     - 17 of 20

The survivors of the ``--seed 2`` draw (its numbers 5, 9, 13, 23 and 91, 99,
104) were not analysed one by one.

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
   * - 13
     - Alternation record of macro CB0 written in every cycle, so that CB0
       serves slice 0 first from its first word on
     - Caught by ``drain`` (slice 1 sent 13 words in 141 cycles against a
       limit of 32). The top's ``stale_flood`` catches it through slice drops
   * - 5
     - Term clamp check with bit 26 of the term stuck at 1
     - No input can show it. The term is a lower bound of 0 to 16,777,215 less
       a 27-bit sum, so it never falls below -67,108,863, and the change acts
       only from -83,886,080 to -67,108,865. Proved equal by PDR from a start
       of zeros
   * - 19
     - Reset value of the row of baseline stage 0
     - No input can show it. A stage's row is used only with its valid bit,
       which the reset clears, and leaves the pipeline within six cycles.
       Proved equal by k-induction (depth 2) from any common start
   * - 21
     - Low-sum hold of discount cell 14 never taken
     - No word that slices send can show it. It needs a partial sum of
       -50,331,649 or less in the cell; with each prefix once per level and
       window (Interface, Roll-up) and one level's counts adding up to at most
       8,388,608, the negative terms that one ancestor meets add up to at most
       25,165,824. ``wide_terms`` prints the same mismatches with and without
       it. A repeated prefix shows it (step 1 of ``repeated_prefix``, below)
   * - 96
     - Load level taken in every waiting cycle of collection instead of at
       its start
     - No input can show it. In the cycle before the start every slice's
       marker is in or being taken, so no candidate is taken and the first
       level is the start's. Proved equal by k-induction (depth 3) from a
       reset, with the end word leaving only while it is offered
   * - 98
     - CB0 left enabled in idle cycles
     - No input can show it. The extra reads change the word beside CB0 only
       in cycles whose token takes no data, and an invalid ancestor that takes
       such a word never sends its sum. Proved equal by k-induction (depth 3)
       from a reset, with a separate PDR proof that every stream term and
       addend is 0 at a shift
   * - 110
     - Cell 11's stream registers not reset while the array is idle
     - No input can show it. A stale stream word runs ahead of every valid
       ancestor, and a stale addend or sum belongs to an invalid ancestor,
       since the reset clears every ancestor. Proved equal by k-induction
       (depth 2) from a reset

The roll-up's credit register left out of reset, so that ``cand_credit``
keeps the credits due at the reset instead of clearing, is caught by
``burst_resets`` alone. It fails from its first reset with ``outputs in reset:
rpt_valid 0 cand_credit 0101 cfg_ack 0``, and also with seeds 2, 3 and 7. The
other eleven runs pass with it, because each of their resets comes while no
buffer pops and the register keeps 0. This was seen on a scratch copy of the
RTL with that one change, run through the sign-off's bench check.

The proofs, which ``make mutant-proofs`` runs again (``tests/proofs``),
compare the RTL with a copy that carries the one change, in Yosys with
``read_slang`` and SBY, on ``hhd_rollup_result`` (5), ``hhd_rollup_baseline``
(19), ``hhd_rollup_collect`` with ``hhd_rollup_sequencer`` (96), the 16 cells
with free run, shift and entry inputs (110), and the sequencer with the CB0
port, the macro's read register and the 16 cells (98). Outputs are compared
where the roll-up uses them (the read address with the read strobe, the entry
select with a shift or stream step, the last cell's word on a shift), the
cells' clock gates are modelled as clock enables, which the latch-based gate
gives with ``scan_en`` low, and for 98 the row that CB0 holds at the port's
address is one input shared by both copies. Each proof was also seen to fail
on a change that reaches an output: bit 26 stuck at 0 (5), the baseline write
address changed (19), the load level off by one (96), CB0 not enabled on a read
(98) and cell 11's ancestor not reset (110). The mutant check itself still
counts these five as survivors, since its own proof does not decide them in
its time.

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

The design disagreed with the specification in three places, for words that
no slice sends. The interface specification now bounds the roll-up's specified
results to masked prefixes, to counts within one window and to one word a
prefix for each level and window (Interface, Roll-up), so all three runs test
behaviour outside the specification. They still fail, stay in the bench as
listed misses, and are not in the sign-off list.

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

``repeated_prefix``
   One /24 sent 3 to 12 times in a window, with every count within the keys
   of one window. Four copies at threshold 0 under a /16, with a /32 of
   8,388,408 below, give the /16 a term beyond 25 bits, and the /8 above is
   reported with 8,408,005 where the model gives 19,900 (16,777,215 against
   8,900 with six copies). A slice holds at most one current entry of a tag,
   so it never sends a prefix twice in one window; the bound on distinct
   prefixes was added to the specification for release 1.0.1.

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
