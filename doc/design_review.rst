Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part
in it and worked from the requirements and the plan alone. The ECO revision,
the power recovery of release 1.1 and the spare pool of release 1.2 were
reviewed once each. Each finding below names the case that broke the plan, its
severity, the fix that the plan or the specification now carries, and the test
or run that shows the fix. A row whose last column says "open" has no test or
run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The macros are never cleared, so after power-up about half of the ways
       carry the current epoch with random counts, and a core reset carries
       the interrupted window's counts into the next
     - serious
     - A core reset ends with a clear of all 128 sets of every slice and all
       rows of BL0 and BL1. Keys before edge 300 are dropped and counted
     - Bench run ``core_reset``
   * - R2
     - A /32 entering at a minimum of 3,000 (count 13,000) below a /24 of
       count 10,500 makes the discounted /24 wrap to 16,774,716 and report a
       false attack
     - serious
     - Subtract the lower bounds of the closest heavy-hitter descendants
       through telescoping signed terms and clamp at zero
     - Bench run ``negative_discount``, model unit test
   * - R3
     - The last key of a window and the first sweep read meet on set 0 one
       cycle apart, the key's entry is never emitted and comes back two
       windows later with its old count
     - serious
     - The window end travels down the key pipeline and the first sweep read
       comes at least two cycles after the last old-window read
     - Bench run ``last_key``, sweep assertion in the slice
   * - R4
     - Two sweeps admitted under a rule that counts operations bring the
       16-entry queue to 17 and a key's emission is refused
     - serious
     - A sweep read starts only with free entries for ``WAYS`` times the
       sweeps in flight plus one, and one for each key in flight
     - Bench run ``stale_flood``, queue assertion in the slice
   * - R5
     - With 32,768-cycle windows and ``rpt_ready`` low for 60,000 cycles, a
       waiting sweep lets the 1-bit epoch repeat and old entries join a later
       window
     - serious
     - A sweep never waits across the next window's end. It force-clears
       without emission, counts the entries and flags both end words
     - Bench run ``long_stall``
   * - R6
     - A ring reset alone returns the request toggle to 0, and the core side
       replays the last write
     - serious
     - Both halves of the crossing are reset while either domain is, each
       through its own synchronizer, with error answers until both are out
     - Bench run ``ring_reset``
   * - R7
     - A configuration register behind a clock gate keeps a written value
       through a core reset
     - serious
     - Every clock gate's enable includes the synchronous reset
     - Bench run ``core_reset`` reads every register back
   * - R8
     - The distance-2 forward in series with the compares and the minimum
       select needs 795 ps where 651 ps are left
     - serious
     - The forward match is registered at edge 4, only the data mux stays in
       front of the compares, and the 8:1 select moves to edge 6
     - Runs r02, r04 and r05: the compare stage has +51 ps placed and is
       not the worst path of the routed slice, which signs off at +12.7 ps
       at SS
   * - R9
     - A two-entry report buffer loses words across two registered
       boundaries
     - serious
     - Credits across both boundaries, four entries for each sender, and a
       six-entry report stage
     - Bench run ``stalls``
   * - R10
     - Hold buffers at about 2,900 macro inputs are missing from the cell and
       area budgets
     - moderate
     - The estimates count two to five buffers an input, and the macros'
       clock pins hang on the register tree (from release 1.1 through their
       clock gates)
     - Runs r02, r04 and r05: hold buffers counted in the floorplan, hold
       at FF +6.5 ps (slice) and +4.9 ps (roll-up) at sign-off
   * - R11
     - The slice to roll-up hold path has 7 ps left for the mismatch of two
       separately built trees
     - moderate
     - Every partition input takes a -40 ps ``-min`` input delay, and the
       insertion target is stated at both corners
     - Run r05: both trees at 260 ps at SS (262.9 and 265.1 ps), and flat
       timing across the routed hierarchy meets hold on every path at FF
       (+8.4 ps). The spread over all port registers, 45.7 ps at SS, is
       still above the 40 ps budget and listed as open

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A ninth source in a set of eight heavy ones gets count 40,001 and an
       error saturated at 16,383, and its false lower bound of 23,617 hides
       the attacked /24 above it
     - serious
     - An error of 16,383 is stored as unknown (code 255) and gives a lower
       bound of zero
     - Bench run ``negative_discount``, model unit test
   * - S2
     - A registered ``rpt_ready`` lets a standard receiver take a word twice,
       or loses one when ready falls
     - serious
     - The output register's load and ``rpt_valid`` follow the unregistered
       ``rpt_ready``. Only the buffer behind it uses a registered copy
     - Bench run ``stalls``
   * - S3
     - A slice learns of a window's end only with the epoch flip, too late to
       finish a forced clear of 128 sets before old entries become current
     - serious
     - The top sends ``win_warn`` 512 cycles before each window end, and a
       new window length applies only at a window's start
     - Bench run ``long_stall``
   * - S4
     - A full queue has no room for an end-of-window marker, and the roll-up
       then pairs one slice's window with another's next window for good
     - serious
     - Markers wait in a counter outside the queue and are sent first, and
       new candidates are dropped and flagged while one waits
     - Bench run ``long_stall``
   * - S5
     - A core reset drops a ring access in flight without an answer, and the
       ring master waits forever
     - serious
     - The record of an owed answer lives on the ring side, and a cancelled
       access is answered with status error
     - Bench run ``ring_reset``

ECO review
----------

The ECO revision's plan, specification section and RTL patch were reviewed by
a reviewer who had no part in the change. The drop cases of the rule need
millions of keys into one set, which no sign-off bench run can send, so the
RTL side of findings E1 and E2 rests on the model's unit tests and on a
slice-level simulation that is not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Each key raises its set's count sum by exactly 1, so all eight ways
       sticky needs ``T`` * 2,097,152 keys into one set in one window. From
       ``T`` = 4 nothing is dropped, from ``T`` = 33 no way is sticky, eight
       saturated ways cannot occur, and at the reset window length no drop
       ever happens
     - serious
     - The specification gives the bound and the reachable thresholds and
       drops the saturated case. The plan names the verification method
     - Model unit tests ``test_review_e1_each_key_adds_one_to_its_set`` and
       ``test_review_e1_first_drop_at_threshold_bound``, ECO bench runs
   * - E2
     - (a) A key with the tag of a key dropped two cycles earlier hits a way
       that was never written. (b) A new window's key meets a set left all
       sticky and not yet swept, and is dropped instead of replacing way 0
     - serious
     - A drop clears the write record's way mask. Stickiness is judged in
       stage 6 on the least way's forwarded count, a stale way counting 0
     - Model unit tests ``test_review_e2_dropped_key_then_same_tag`` and
       ``test_review_e2_unswept_sticky_set_meets_new_window``. RTL: open in
       the repository
   * - E3
     - Masking sticky ways inside the minimum select puts a gate after the
       221 ps compare of the 570 ps critical stage, and the estimated slack
       falls from 3.9 ps to 0.04 ps
     - moderate
     - The select is unchanged. The drop is one 6-bit compare on the chosen
       count in stage 6, with 7 flops and about 50 cells
     - Synthesis of the patched RTL: select above +4.4 ps in the estimate.
       Routed ECO timing open
   * - E4
     - "A drop in the same cycle as a clearing write" and "a read 16 or more
       cycles after the drop returns 1" contradict each other across the
       asynchronous ring
     - moderate
     - A drop or a clearing write more than 16 cycles apart is ordered, within
       16 cycles the result is free, and the read guarantee holds unless a
       clearing write came between
     - Model unit test ``test_review_e4_flag_near_a_clearing_write``, ECO
       bench runs
   * - E5
     - The write width of ``STICKY_THRESHOLD`` is undefined, and the
       identification writes a threshold that changes keys
     - moderate
     - A write stores bits 5:0. The revision is found by writing 1 to
       ``STICKY_DROP``, reading it back and writing 0. Software must not count
       on writes to the two offsets doing nothing in the base revision
     - Model unit test ``test_review_e5_revision_identified_by_the_flag``,
       ECO bench runs
   * - E6
     - Drops lose heavy hitters while no flag in the report stream says so
     - moderate
     - The specification says so, and gives the polling of ``STICKY_DROP``
       after each end word with its limit of two windows
     - None, the fix is a statement of the specification
   * - E7
     - The plan departs from the literal requirement without saying so: the
       rule is off at 0, hits pass on an all-sticky set, and "eight" stands
       for ``WAYS``
     - moderate
     - Listed as interpretations for the customer to approve
     - Model unit tests ``test_sticky_threshold_zero_matches_base`` and
       ``test_hit_on_sticky_way_counts``. Approval open
   * - E8
     - The core reset row says that both registers read 0, which a later
       write contradicts
     - minor
     - Both registers read 0 after a core reset until written
     - Model unit test ``test_core_reset_clears_sticky_registers``, ECO bench
       runs

Power recovery review
---------------------

The power recovery of release 1.1 (:doc:`plan`, section "Power recovery") was
reviewed by a reviewer who had no part in it. The review showed no serious
fault. The reviewer recomputed the expected figures and found them right, and
found the enables' setup at the gates, the macro's output between reads and a
read and a write of one row in one cycle unaffected.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - An ECO flop placed on a memory gate's clock net loses its clock. The
       drop flag on way 3's write gate is never set, since the drop closes
       every write gate. A threshold bit on a read gate misses a ring write
       made while no key is in flight, and no flop on a memory gate shifts
     - moderate
     - ECO flops join leaves of the register tree only. The ECO stage's leaf
       search walks through buffers and inverters to nets that clock
       flip-flops, so a memory gate's output is never a leaf, and its log
       names the driver of each new flop's clock net
     - ECO bench sticky runs and ECO scan shift simulation on the new base,
       runs r09 and r10 (the release run). ECO stage log (new clock sinks)
   * - P2
     - A memory gate stuck open, through a wiring slip or a mutant that ties
       the write gate's enable high, changes no output, because the macro's
       own enable still decides each write. The slice rises from about 54 to
       about 78 mW
     - moderate
     - Each level's own sign-off configuration carries its power target as a
       goal, which a gate held open exceeds. A mutant of this kind, which no
       bench can show, is answered with that goal's failure on a copy of the
       routed slice whose eight write gates are held open
     - Power goals of every level, runs r09 and r10 (the release run, also
       under the release bars). ``signoff run --only
       power,goals`` on the held-open copies: slice 74.7 mW, goal failed
       (run r09 record); roll-up 32.4 mW, goal failed (run r10 record)
   * - P3
     - The plan opened the read gate for keys only, and a sweep read behind a
       closed gate would return the previous read's data
     - minor
     - The plan names sweep reads as well. The gate's enable follows
       ``stage2_valid``, which a key or a sweep read sets, so the RTL opens
       it for both
     - Slice and top bench window-end sweep runs on the gated RTL
   * - P4
     - The plan called the idle clocking most of the block's power
     - minor
     - It is about 160 mW of 409.7 mW (39%), and the plan now says about two
       fifths
     - Plan, section "Power recovery"
   * - P5
     - The plan carried the hold at the macro inputs over from release 1.0.1.
       The gate's stage is no longer shared with the registers that launch
       those inputs and costs a few ps of hold under 5% on-chip variation
     - minor
     - Hold at the macro inputs is repaired and measured again on the new
       base
     - Sign-off hold at FF on the new base, runs r09 and r10; hold at the
       macro inputs measured in run r09 (+19.0 and +18.2 ps at FF)

Spare cells and metal-only ECO review
-------------------------------------

The spare pool and the metal-only ECO of release 1.2 (:doc:`plan`, section
"Spare cells and a metal-only ECO (release 1.2)") were reviewed by a reviewer
who had no part in them. The reviewer recomputed the utilization figures
(slice about 53%, roll-up about 55.7%, the roll-up 0.3 points from its bound)
and found that leakage does not threaten the power goals.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The all-layer ECO's edit read -134 ps at global route and closed only by
       resizing 96 cells. A metal-only ECO keeps every master, so fixed-size
       spares a few microns away leave the forward-register path negative,
       and a trial on release 1.1 says nothing of the base that is taped out
     - serious
     - The flow's own constraints hold the registers that the rule reaches to
       the period less what the trial cost them, and the base nets that the
       rule reads to limits written from the trial's shortfall. The gates of
       the need are SLVT, as the path's cells are, with relief buffers beside
       the registers that the rule reads far away. The whole metal ECO is
       mapped, routed and extracted on the released base
     - Trials and attempts in run r11; the metal revision's sign-off setup at
       SS in the release run (:doc:`/runs/r13_release_1_2`)
   * - M2
     - The nearest leaf to the rule's flops is a way register's gated clock, so
       a threshold write in an idle cycle is lost, or the net that feeds a
       memory clock gate, whose later clock thins the hold of about 72 macro
       inputs
     - serious
     - Every spare flop hangs on ``clk`` before the tree and is balanced as a
       sink of the register tree. ``flow/spare_clocks.tcl`` fails the clock
       tree stage if one is behind a clock gate or on a net that feeds a
       memory gate or its buffer. The ECO changes no clock net, and the
       ``clock_tree`` key is frozen with no exception
     - The clock tree stage of every level (the check failed on a spoiled
       copy, run r11); the metal sign-off's ``frozen``, ``equiv`` and ``rtl``;
       the ECO bench's ``sticky_registers`` run, whose first thresholds are
       written before any key flows
   * - M3
     - A spare flop spliced into a chain by its scan input alone keeps its scan
       enable low, so in shift it loads D, and seven flops placed together
       would all join one chain
     - moderate
     - Spare flops are made before the chains are stitched by location, with
       their scan enable on the scan enable net, and are counted in the chain
       lengths. The ECO rewires only their data input and output
     - ``make scan-shift-all`` on the base and ``make
       scan-shift-metal-hhd_slice`` on the metal netlist; ``make
       check-floorplan`` counts the chains
   * - M4
     - A grid weighted by cell density puts most spares and their tie nets in
       the band below the macro row, which congests first and where the ECO's
       nets must pass
     - moderate
     - The grid is spread evenly and kept out of the macro halos, the pin gaps
       and mouths and the 5% most used gcells of a trial global route. The
       need stands in and around the spare room
     - The base's global route overflow (0 after the first routes' 3,279
       tracks in run r11) and the band's demand; the metal stage's router
       violations and the metal sign-off's ``routing`` and ``drc``
   * - M5
     - An ECO net that escapes to M7 breaks the partitions' layer target and
       meets the top's M7 straps
     - minor
     - The metal stage routes on M2 to M6 only, and
       ``scripts/metal_layers.py`` fails its stage on a changed supply shape
       or a layer above M6
     - The metal stage's layer report; ``make check-floorplan`` on the metal
       database (wires within M1 to M6); the metal sign-off's ``routing``

Second speed grade review
-------------------------

The plan of the 1,250 MHz grade (:doc:`plan`, section "Second speed grade")
was reviewed before its closure work. Rows whose run is only the trial
(:doc:`/runs/r14_trial_1_3`) are not yet shown on a released layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The slice stands at 53.8% against its 54% bound, about 20 um2 of
       spare area, and faster cells shorten hold paths, so one more hold cell
       on half of the 640 macro inputs would pass the bound
     - serious
     - Area-neutral fixes first, cells on paths with slack sized down, hold
       repair within an area budget that the trial states. Synthesis keeps
       the 840 ps netlists, since at 800 ps they finished 32 um2 larger
     - Trial r14 (5,268 um2 at 800 ps against 5,271 at 840 ps); ``make
       check-targets-800`` and ``check-targets-840`` on the release build:
       open
   * - G2
     - The metal slice closed at +18.3 ps at 840 ps, so about -22 ps at
       800 ps, and it can resize nothing
     - moderate
     - The base's margins on the rule's cones are measured again by the metal
       trial on the 800 ps base
     - Trial r14 (metal slice -2.3 ps with release 1.2's margins, +3.3 ps
       with the new ones on a base synthesized at 800 ps, under the +10 ps
       aim); the metal sign-off at 800 ps: open
   * - G3
     - Six margins named nets that synthesis numbered (``_14046_`` and
       others), which a rebuilt base gives to other logic
     - moderate
     - The count bits that the rule reads are to be kept under an RTL name
       and the margins to name them; a margin that matches nothing is to
       stop the flow
     - Trial r14 on a base synthesized at 800 ps (no read net under the
       20 ps guard); open, since with the 840 ps netlist the change failed
       the spare pool's placement rule and was not landed
   * - G4
     - Gating the east lanes by ``bus_in_side[0]`` would leave old data, and a
       report register fed by ``rpt_ready`` alone would show a word twice
     - moderate
     - No structural change. The west lanes' gates lose the DC family's
       60 to 70 ps of enable setup, and the top's inputs' hold cells are
       sized to the hold margin
     - Trial r14 (clock gate enables from +4.8 to +126 ps at the top); the
       top's sign-off setup at 800 ps and flat timing: open
   * - G5
     - Every design description gave ``clk`` at 0.84 ns to the benches and the
       power run
     - moderate
     - The 1,250 MHz configurations name design descriptions of their own
       with a 0.80 ns clock, written by ``scripts/grade_configs.py``
     - CI step ``function-1250`` (lock, design and bench of the three
       configurations at 800 ps); the power check of every 1,250 MHz run: open
   * - G6
     - Spare places kept from release 1.2 do not fit a re-placed band
     - moderate
     - The pool's places are found again by the same queries on the 1.3
       placement before the margin trial
     - The metal trial's congestion figures and the metal sign-off: open
   * - G7
     - Power goals scaled in full would fail a slice that meets its 840 ps goal
     - minor
     - Only the dynamic part scales: 61.4, 23.5 and 281.7 mW
     - ``make grade-configs-check``; the power goals at both grades: open
   * - G8
     - A macro clock lead costs setup at the macro inputs and eases their hold
     - minor
     - Kept as in release 1.2. A lead of 10 to 15 ps cost 5.6 ps on the
       slice's register and port paths through the shared trunk and returned
       65 of 755 hold cells
     - Trial r14, the lead experiment
