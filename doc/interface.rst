Interface
=========

This page gives what you see at the ports of porthcawl-hhd and of its two
partitions, and every register that the ring reaches. It is written so that a
testbench can be built from it alone. Sizes come from the package ``hhd_pkg``
(``WAYS`` ways, 128 sets, ``LEVELS`` = 4). Cycle numbers count rising edges of
``clk`` unless the ring clock is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 0.84 ns in function, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, asserted low asynchronously, released through a synchronizer
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, asserted low asynchronously
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - A source key is offered in this cycle
   * - ``key_data``
     - in
     - 32
     - ``clk``
     - IPv4 source address, bit 31 is the first octet's top bit
   * - ``bus_in_data``
     - in
     - 512
     - ``clk``
     - Pass-through data
   * - ``bus_in_side``
     - in
     - 64
     - ``clk``
     - Pass-through sideband, bit 0 is the transfer valid
   * - ``bus_out_data``
     - out
     - 512
     - ``clk``
     - ``bus_in_data`` of the last valid transfer, from two cycles after it
   * - ``bus_out_side``
     - out
     - 64
     - ``clk``
     - ``bus_in_side`` two cycles later, see Pass-through bus
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - A report word is offered
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - Report word
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the word in this cycle
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A ring word arrives
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A ring word leaves
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - Ring word
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in function. While it is 1, no memory of a slice or of
       the roll-up is written, so a shift or a capture leaves every table as
       it was
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - Chain outputs

``SCAN_CHAINS`` is 68: chains 0 to 39 belong to the slices (ten each, slice 0
first), 40 to 59 to the roll-up and 60 to 67 to the top, of which chain 67 is
clocked by ``ring_clk``. No chain holds more than 400 flops. Until the chains
are stitched, ``scan_out`` is 0.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Hold each of them low for at least three
``ring_clk`` periods (30 ns), so that both halves of the ring crossing see it. Call edge 1 the first rising edge of the
domain's clock at which the reset input is sampled high.

Core reset (``rst_n``)
   From the first rising edge of ``clk`` after ``rst_n`` falls, and until edge
   2, every core register holds its reset value, so ``rpt_valid`` and
   ``bus_out_side[0]`` are 0. Every output comes straight from a register. From edge 3 the top
   runs. The pass-through bus passes every valid input sampled at edge 3 or
   later. The partitions leave reset one cycle after the top, and then clear
   their memories: each slice writes an empty entry (tag 0, count 0, error 0,
   epoch 0) to all 128 sets in 128 cycles, and the roll-up clears all 256 rows
   of BL0 and BL1. A key sampled at an edge from 3 to ``READY_EDGE`` - 1 (299)
   is dropped and counted in ``KEY_DROPS``. A key sampled at edge
   ``READY_EDGE`` (300) or later is accepted under the overrun rule below.
   ``STATUS.ready`` reads 1 from edge 300. The first window starts at edge 300.
   A core reset alone leaves the ring node forwarding frames. Register accesses
   get an error answer until both halves of the ring crossing are out of reset
   (see the ring section).

Ring reset (``ring_rst_n``)
   From the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls, and
   until ring edge 2, the ring side of the ring node is reset:
   ``ring_out_valid`` is 0 and arriving words are lost. A frame
   whose first word is sampled at ring edge 3 or later is handled normally. The
   core keeps counting keys and windows, and every core register keeps its
   value. A register access that was crossing to the core side when the ring
   reset came may or may not have taken effect, and it gets no answer.

   Keep the ring idle at the node from before ``ring_rst_n`` falls until ring
   edge 3. No frame may be passing through or leaving the node when the reset
   falls, and no word may arrive at ring edge 2. The node tells a header from a
   data word only by position, so a frame that the reset cuts is misread.

Key input
---------

The parser offers at most one key every two cycles. A key is accepted when
``STATUS.ready`` is 1 and no key was accepted in the previous cycle. A key in
the cycle right after an accepted key is dropped and counted in
``KEY_OVERRUNS``. So with ``key_valid`` high in every cycle, every second key is
accepted. Each accepted key updates all four levels with the prefix of
``PREFIX_LEN`` bits of that level.

Windows
-------

Window ``k`` (from 0 after a core reset) holds the keys sampled at edges
``S_k`` to ``S_k + L_k - 1``, with ``S_0`` = 300 and ``S_{k+1} = S_k + L_k``.
``L_k`` is the value of ``WINDOW_LEN`` at edge ``S_k``: a write to
``WINDOW_LEN`` takes effect at the next window's start. Its reset value is
32,768, the shortest window. For 10 ms in service, software writes
11,905,000 in the 1,190.5 MHz grade (``clk`` at 840 ps) and 12,500,000 in the
1,250 MHz grade (800 ps). A window's end word leaves within 20,000 cycles of
the window's end while ``rpt_ready`` is high, which is 16.8 us in the first
grade and 16.0 us in the second.

Pass-through bus
----------------

When ``bus_in_side[0]`` is 1 at edge ``n``, ``bus_out_data`` and
``bus_out_side`` equal that cycle's ``bus_in_data`` and ``bus_in_side`` from
edge ``n + 2`` until the next valid transfer reaches the output. When
``bus_in_side[0]`` is 0 at edge ``n``, ``bus_out_side[0]`` is 0 from edge
``n + 2``, and the other output bits keep their last value. The bus never
stalls.

Report stream
-------------

``rpt_valid`` and ``rpt_data`` come from registers. A word moves when
``rpt_valid`` and ``rpt_ready`` are both 1 at a rising edge. ``rpt_ready`` acts
in the same cycle: the next word, if any, is offered right after that edge. While
``rpt_valid`` is 1 and ``rpt_ready`` is 0, ``rpt_data`` holds. ``rpt_valid``
never falls without a transfer. Each window gives zero or more attack words and
then exactly one end word. Within a window the order of attack words is free.
Windows never interleave.

Attack word
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 63:62
        - 01
      * - 61:60
        - Level (0 to 3, slice 0 to 3)
      * - 59:56
        - 0
      * - 55:24
        - Prefix, masked to the level's length
      * - 23:0
        - Discounted count

End word
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 63:62
        - 10
      * - 61
        - A slice dropped a candidate of this window (queue full or marker waiting)
      * - 60
        - A slice cleared stale entries of this window without emitting them
      * - 59
        - A level of this window had more than 128 candidates
      * - 58
        - Late: the roll-up formed this end word after the following window
          had ended. Within 8 cycles after that end either value is possible,
          and a word that ``rpt_ready`` holds in the report stage can leave
          later without the flag
      * - 57:48
        - Entries of this window that the slices lost (dropped or
          force-cleared), the sum of their markers' counts, stopping at 1,023
      * - 47:32
        - Window number, from 0 after a core reset, wrapping at 65,536
      * - 31:16
        - Heavy hitters found in this window, all levels
      * - 15:0
        - Attack words sent for this window

A window whose end word has bit 61, 60 or 59 set has lost candidates, and its
results are not those of the reference model.

Heavy-hitter function
---------------------

Level slice
^^^^^^^^^^^

Each level ``l`` masks the key to its top ``PREFIX_LEN[l]`` bits and hashes the
result with ``prefix_hash`` of the package (six xor-shift rounds: right 16,
left 9, right 13, left 5, right 11, left 3, on 32 bits). Bits 6:0 of the hash
select one of 128 sets and bits 31:7 are the tag. ``prefix_unhash`` rebuilds
the prefix from set and tag.

An entry holds {tag 25, count 24, error 14, epoch 1}. An entry whose epoch
differs from the key's is stale, and a key treats it as empty (count 0, no tag
match). A key's update, in the order keys were accepted:

1. Hit: the lowest-numbered current way whose tag equals the key's tag. Its
   count increases by 1, saturating at 16,777,215.
2. Miss: the lowest-numbered way of least count, stale ways counting 0, is
   replaced by {tag, min + 1, min, key epoch}, where min is that way's count
   (0 if stale). The count saturates at 16,777,215 and the error at 16,383.
3. A stale way that a key replaces is emitted as a candidate of its window if
   its count is at or above ``THRESHOLD[l]``. An entry of count 0 is never a
   candidate, whatever the threshold.

Empty entries are current entries of tag 0 and count 0, so a key of tag 0 can
hit one. Hit and miss give the same entry there.

At each window's end the slice sweeps all 128 sets, in set order from 0, in
cycles with no key operation. For each set it emits every stale way whose count
is at or above the threshold, as a candidate of the old window, and writes
empty entries of the new epoch into all stale ways. After the last set it sends
an end-of-window marker. The result equals the one you get by applying keys and
set sweeps one after the other, in the order in which the slice handles them.
Which keys of the new window come before the sweep of a set is free, and so is
the order of candidates, but the set of candidates of a window is not.

A sweep sends candidates only while the roll-up takes them. If the sweep of
window ``k`` has not finished when ``win_warn`` announces the end of window
``k + 1``, it clears the remaining stale ways without emitting them, counts the
ones at or above threshold in ``FORCED_CLEARS``, and sets the forced flag in the
markers of windows ``k`` and ``k + 1``. A stale entry can therefore never
become current again when the 1-bit epoch repeats. A candidate that finds the
queue full, or finds a marker waiting, is dropped, counted in ``EMIT_DROPS``
and flagged in its window's marker. Markers are never dropped or merged out of
order: a marker that finds the queue full waits and is sent first. Four
waiting markers are held apart. Beyond four, the newest ones share the last
place, and each of them carries the union of their flags and the sum of their
lost counts.

Candidate word (slice to roll-up)
   ``{prefix 32, count 24, error 14, marker 1, spare 1}``, bits 71:40, 39:16,
   15:2, 1 and 0. A marker has bit 1 set, bit 40 set if a candidate of its
   window was dropped, bit 41 set if its window was force-cleared, the number
   of entries lost in that window in bits 39:16 (saturating), and zeros
   elsewhere.

Roll-up
^^^^^^^

The roll-up stores each level's candidates in its own region of 128 rows.
Candidates beyond 128 in a level are dropped and counted in
``REGION_DROPS[l]``, and the end word's bit 59 is set. When all four markers of
a window are in, it processes the levels from 3 (/32) to 0 (/8). The error is
stored in units of 128, rounded up, and an error of 16,383 (saturated) is stored
as unknown.

For a candidate ``c`` of level ``l`` with count ``n`` and error ``e``:

* Lower bound ``LB(c) = max(0, n - 128 * ceil(e / 128))``, and ``LB(c) = 0``
  when ``e`` = 16,383.
* ``S(c)`` is the sum of ``T(h)`` over every heavy hitter ``h`` of a level
  below ``l`` (larger level number) whose prefix, masked to ``PREFIX_LEN[l]``,
  equals ``c``'s prefix.
* Discounted count ``D(c) = max(0, n - S(c))``, at most 16,777,215.
* ``c`` is a heavy hitter when ``D(c) >= THRESHOLD[l]``.
* Term ``T(c) = LB(c) - S(c)`` for a heavy hitter (signed).

The terms telescope, so ``S(c)`` is the sum of the lower bounds of ``c``'s
closest heavy-hitter descendants.

Each heavy hitter is compared with its baseline. Level ``l`` has 128 baseline
rows, and a prefix uses row ``prefix_hash(prefix)[6:0]``, the same as its set in
the slice. A row holds {valid, prefix, baseline B}. All rows are empty after a
core reset.

* If the row is valid and holds the same prefix, the heavy hitter is attacked
  when ``D > B + (B >> GROWTH_SHIFT) + ATTACK_MARGIN``, the sum taken without
  overflow. The row then becomes
  ``B + ((D - B) >>> ALPHA_SHIFT)``, an arithmetic shift that rounds toward
  minus infinity.
* Otherwise it is attacked when ``D > NEW_LIMIT``, and the row becomes
  {valid, prefix, D}.

Each attacked heavy hitter gives one attack word. When two heavy hitters of one
level share a baseline row in one window, which of them is handled first, and
so keeps the row, is free.

The roll-up's sums are as wide as the words that slices send can need. Its
results are specified for candidates whose prefix is masked to the level's
``PREFIX_LEN``, whose counts stay within the keys of one window (8,388,608 in
the longest window), and which name each prefix at most once among one level's
candidates of one window, which every slice word meets: a slice holds at most
one current entry of a tag, so each entry of a window is emitted once. A word outside these bounds,
which only a testbench at the roll-up's own ports can send, gets no specified
result.

Baseline threshold and prefix length copies
   The roll-up keeps its own copies of every slice's ``PREFIX_LEN`` and
   ``THRESHOLD``, taken from the same register writes, so the two always agree.

Register access
---------------

The ring is a chain of nodes on ``ring_clk``. A frame is two words on
consecutive cycles: a header and a data word. The ring's master leaves at least
two idle cycles after every frame.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Response (1) or request (0)
   * - 30
     - Write (1) or read (0)
   * - 29:28
     - Status in a response: 0 done, 1 error, 2 busy. 0 in a request
   * - 27:24
     - Hop count, 0 in this node's responses
   * - 23:16
     - Tag, returned unchanged
   * - 15:10
     - 0
   * - 9:0
     - Register address

A request whose hop count is 0 belongs to this node. The node forwards every
other frame: a request with its hop count less one, a response unchanged.
Forwarded frames keep their order and are never dropped. The node answers each
own request with one response frame, which carries the header's write bit, tag
and address, and in its data word the read data (0 for a write, an error or a
busy answer). The response leaves between forwarded frames. The node holds an
access from its request until its answer's header leaves. An own request
sampled in that time is answered busy. The node also leaves at least two idle
cycles after every frame that it sends.

A forwarded frame leaves 1 to 5 ring cycles after its header is sampled, 5 when
the node's own answer goes first. An answer leaves at most 10 ring cycles after
its request's header is sampled, at both grades, since the core side's part
of an access takes at most 10 ``clk`` cycles, less than one ring cycle.

Status error is given for an address outside every range, for any access while
either half of the ring crossing is in reset, and for an access that a core
reset cancelled while it was crossing. A cancelled access still gets its
answer, because the record of the owed answer lives on the ring side and only a
ring reset clears it. A core reset alone therefore never leaves the master
waiting.

After a core reset, an access whose request header is sampled at ring edge 3 or
later (edge 1 being the first ring edge at which ``rst_n`` is high) is handled
normally. An access whose header is sampled at ring edge 1 or 2 gets an error
or its normal answer, which is free.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Range
     - Owner
   * - 0x000 to 0x07F
     - Top
   * - 0x080 to 0x0FF
     - Roll-up
   * - 0x100 to 0x1FF
     - Not mapped, error
   * - 0x200 + 0x80 * n
     - Slice n (n = 0 to 3), 128 words each

Inside a partition's or the top's range, offsets that the tables do not list
read 0 and ignore writes. Counters are 32 bits, stop at 0xFFFFFFFF, and take
the written value on a write, so you clear one by writing 0. Every counter
counts its event within 16 cycles. ``ATTACKS`` and ``WINDOWS_DONE`` count a
word when the roll-up passes it to the report stage, up to seven words before
it leaves the block. A core reset returns every register to its reset value.

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0x48484401
     - Block identifier
   * - 0x01
     - ``STATUS``
     - R
     - 0
     - Bit 0 ready (edge 300 reached), bit 1 current epoch
   * - 0x02
     - ``WINDOW_LEN``
     - RW
     - 32,768
     - Window length in cycles. A write stores the low 24 bits of the data,
       or 32,768 where those are below 32,768
   * - 0x03
     - ``KEYS``
     - RW
     - 0
     - Keys accepted
   * - 0x04
     - ``KEY_OVERRUNS``
     - RW
     - 0
     - Keys dropped for overrun
   * - 0x05
     - ``KEY_DROPS``
     - RW
     - 0
     - Keys dropped before ready
   * - 0x06
     - ``WINDOWS``
     - R
     - 0
     - Windows ended since the core reset

.. list-table:: Slice registers (slice n at 0x200 + 0x80 * n)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``PREFIX_LEN``
     - RW
     - 8 * (n + 1)
     - Prefix length, 6 bits. A write of a value above 32 (all 32 data bits
       compared) stores 32
   * - 0x01
     - ``THRESHOLD``
     - RW
     - 4,096
     - Emission and heavy-hitter threshold, 24 bits. A write stores the low
       24 bits of the data
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - Bit 0 clear done, bit 1 sweep running, bit 2 marker waiting
   * - 0x03
     - ``EMITTED``
     - RW
     - 0
     - Candidates sent, markers excluded
   * - 0x04
     - ``EMIT_DROPS``
     - RW
     - 0
     - Candidates dropped
   * - 0x05
     - ``FORCED_CLEARS``
     - RW
     - 0
     - Stale entries at or above threshold cleared without emission
   * - 0x06
     - ``STICKY_THRESHOLD``
     - RW
     - 0
     - ECO revision only. Sticky threshold, 6 bits. A write stores bits 5:0,
       and 0 turns the rule off (see ECO revision)
   * - 0x07
     - ``STICKY_DROP``
     - RW
     - 0
     - ECO revision only. Bit 0 is set when the slice drops a key's update. A
       write stores bit 0 of the data

In the base revision offsets 0x06 and 0x07 are unlisted. Apart from the
identification sequence in the ECO revision section, software must not write
them there and count on the write doing nothing.

.. list-table:: Roll-up registers (0x080 + offset)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``STATUS``
     - R
     - 0
     - Bit 0 clear done, bit 1 processing a window, bits 7:4 markers in. Bit
       4 + n is 1 once slice n's marker of the window being collected or
       processed is in, and all four clear when the roll-up passes that
       window's end word to the report stage
   * - 0x01
     - ``ALPHA_SHIFT``
     - RW
     - 3
     - Baseline smoothing shift, 3 bits. A write stores bits 2:0
   * - 0x02
     - ``GROWTH_SHIFT``
     - RW
     - 1
     - Attack growth shift, 3 bits. A write stores bits 2:0
   * - 0x03
     - ``ATTACK_MARGIN``
     - RW
     - 1,024
     - Attack margin, 24 bits. A write stores the low 24 bits of the data
   * - 0x04
     - ``NEW_LIMIT``
     - RW
     - 16,777,215
     - Attack limit for a heavy hitter without a baseline, 24 bits. A write
       stores the low 24 bits of the data
   * - 0x05
     - ``WINDOWS_DONE``
     - R
     - 0
     - End words passed to the report stage
   * - 0x06
     - ``ATTACKS``
     - RW
     - 0
     - Attack words passed to the report stage
   * - 0x08 to 0x0B
     - ``REGION_DROPS``
     - RW
     - 0
     - Candidates dropped per level, level 0 at 0x08

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two keys of one set at distances 2 to 4
     - The later key sees the earlier key's update, as if they ran one after
       the other
   * - A key and a sweep of one set, one cycle apart
     - As if they ran one after the other in that order. A key behind a sweep
       emits nothing, a sweep behind a key leaves the key's way alone
   * - Key in the last cycle of a window
     - Counted in that window, and the sweep emits it if it reaches the
       threshold
   * - Ring write of ``THRESHOLD`` or ``PREFIX_LEN`` while keys flow
     - Keys sampled more than 16 cycles after the core side takes the write
       use the new value. Which of the keys before that use it is free.
       Candidates and heavy hitters of a window in which the value changed are
       free
   * - Ring write of a roll-up setting, or of ``THRESHOLD`` or
       ``PREFIX_LEN``, while the roll-up processes a window
     - The results of that window are free too
   * - Ring write of ``WINDOW_LEN``
     - Takes effect at the next window's start
   * - Window end during a core reset
     - None happens. The timer restarts with window 0 at edge 300
   * - Key overrun
     - Dropped and counted, see Key input
   * - More than 128 candidates in a level
     - The first 128 in arrival order are kept, the rest are counted and
       flagged. Which arrive first is free
   * - Report stream stalled over two window ends
     - The sweep of the stalled window waits, then force-clears as above.
       Both windows' end words carry the forced flag. A later window whose
       end word has no loss flag holds exactly its own candidates, but its
       attack decisions can differ from a loss-free run wherever a lost heavy
       hitter's baseline row would have been updated
   * - Two heavy hitters of one level on one baseline row
     - Which keeps the row is free
   * - Own request while the node holds one
     - Answered busy

Partition ports
---------------

Every partition port is registered at the port on both sides of the boundary,
so a signal from one partition's register reaches the other partition's
register two edges later. ``rst_n`` of a partition is a synchronous reset that
the top drives from a register. That register asserts together with the core
reset and releases on a clock edge, so a partition sees its reset from the
first edge after ``rst_n`` falls, whatever state its registers start in.

.. list-table:: Level slice ``hhd_slice``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, synchronous reset (low)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SLICE_CHAINS``
     - Chains
   * - ``slice_id``
     - in
     - 2
     - Strap, tied at the top: register range and ``PREFIX_LEN`` reset value
   * - ``key_valid``, ``key_data``, ``key_epoch``
     - in
     - 1, 32, 1
     - Accepted key and its window's epoch, at most one every two cycles
   * - ``win_end``
     - in
     - 1
     - One-cycle pulse in the first cycle of every window after window 0.
       Keys in that cycle carry the new epoch
   * - ``win_warn``
     - in
     - 1
     - One-cycle pulse exactly ``WARN_LEAD`` (512) cycles before ``win_end``
   * - ``cand_valid``, ``cand_data``
     - out
     - 1, 72
     - Candidate or marker word
   * - ``cand_credit``
     - in
     - 1
     - One pulse returns one credit. The slice starts with ``CAND_CREDITS``
       (4) and sends only while it holds one
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - Register access, a one-cycle pulse, at most one outstanding
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - One-cycle answer to an access in the slice's own range, with read data
       (0 for a write). Accesses to other ranges get no answer

.. list-table:: Roll-up ``hhd_rollup``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - in
     - 1
     - As the slice
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``ROLLUP_CHAINS``
     - Chains
   * - ``win_end``
     - in
     - 1
     - Window end, used for the end word's late flag
   * - ``cand_valid``, ``cand_data``
     - in
     - 4, 288
     - Slice ``n``'s word in bits ``72n+71:72n``
   * - ``cand_credit``
     - out
     - 4
     - Credit return to slice ``n``. The roll-up holds four words for each
       slice
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 64
     - Report word
   * - ``rpt_credit``
     - in
     - 1
     - Credit return from the top's report stage. The roll-up starts with
       ``RPT_CREDITS`` (6)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     -
     -
     - As the slice. The roll-up also takes writes to the slices'
       ``PREFIX_LEN`` and ``THRESHOLD`` into its copies, without answering them

ECO revision
------------

porthcawl-hhd is delivered in two revisions. Everything above describes the
base revision. The ECO revision adds a sticky rule to each level slice and is
the same as the base revision in every other respect: the top and partition
ports, the top and roll-up registers, the report words and the timing. Two
slice registers are added, ``STICKY_THRESHOLD`` and ``STICKY_DROP`` (see the
slice register table).

To tell the revisions apart, write 1 to a slice's ``STICKY_DROP``, read it back
and write 0. The ECO revision reads 1 and the base revision 0. The sequence
changes no key's handling. Run it before you set a threshold, because the last
write clears the flag.

Sticky rule
^^^^^^^^^^^

Let ``T`` be the slice's ``STICKY_THRESHOLD``. While ``T`` is 0 the rule is off
and the slice behaves exactly as in the base revision. This is the reset
value, so software written for the base revision runs unchanged on the ECO
revision. While ``T`` is 1 to 63, a current way is sticky when bits 23:18 of
its count are at or above ``T``, that is when its count is at least
``T`` * 262,144. A stale way counts as empty and is never sticky.

A key's update in the ECO revision, with steps 1 to 3 of the level slice
otherwise unchanged:

1. Hit: as in the base revision. A hit on a sticky way counts it up by one,
   even when every way is sticky.
2. Miss: sticky ways take no part in the eviction select. The lowest-numbered
   way of least count among the ways that are not sticky is replaced.
3. Miss with all ``WAYS`` ways sticky: the update is dropped and bit 0 of
   ``STICKY_DROP`` is set.

Every sticky count is at or above every count that is not sticky, so step 2
replaces the same way as the base revision would. The rule changes a result
only in step 3.

Every key into a set raises the sum of that set's current counts by exactly 1,
and a slice takes at most one key every two cycles. With ``WAYS`` = 8, all ways
are sticky only when that sum is at least ``T`` * 2,097,152. A drop therefore
needs at least ``T`` * 2,097,152 + 1 keys into one set in one window, and a
window of at least ``T`` * 4,194,304 + 1 cycles. No count exceeds 8,388,608,
since ``WINDOW_LEN`` is at most 16,777,215.

.. list-table::
   :header-rows: 1

   * - ``T``
     - Effect
   * - 0
     - Rule off
   * - 1 to 3
     - Drops can happen in windows of at least 4,194,305, 8,388,609 and
       12,582,913 cycles for ``T`` = 1, 2 and 3. At the service length of
       11,905,000 cycles only 1 and 2 can drop, and at the reset length of
       32,768 no value can
   * - 4 to 32
     - Single ways can become sticky, but no update is ever dropped
   * - 33 to 63
     - No way is ever sticky

Note also that the 256 /8 prefixes fall exactly two to a set, so at a
``PREFIX_LEN`` of 8 no set ever holds eight prefixes, and slice 0 never drops
an update at its reset length.

A dropped update leaves the set as it was. No way's tag, count, error or epoch
changes, no candidate is emitted, and ``EMITTED``, ``EMIT_DROPS`` and
``FORCED_CLEARS`` keep their values. The key still counts in ``KEYS`` and still
updates the other levels, each under its own slice's rule. No counter counts
dropped updates, and the end word carries no flag for them. The reference
model applies the drops, so the report words are still exact, but while the
rule is on a window whose end word has no loss flag can miss heavy hitters
that the base revision would report.

Sticky drop flag
^^^^^^^^^^^^^^^^

Each slice has its own flag, bit 0 of ``STICKY_DROP``. A dropped update sets it
and it stays set until software writes the register. A write stores bit 0 of
the data, so you clear the flag by writing 0, and a write of 1 sets it. Bits
31:1 read 0.

A drop of a key sampled more than 16 cycles after the core side takes a
clearing write sets the flag, and a clearing write taken more than 16 cycles
after the dropped key was sampled clears it. For a drop within 16 cycles of a
clearing write, before or after it, the result is free. A read that the core
side takes 16 or more cycles after a dropped key is sampled returns 1, unless
a clearing write came between.

The flag does not say which window a drop belongs to. To find the windows that
can miss heavy hitters, read each slice's flag after every end word and write
0 when it reads 1. While reports flow, an end word leaves within 20,000 cycles
of its window's end, before the next window's end, so a 1 read after the end
word of window ``k`` means a drop in window ``k`` or ``k`` + 1 at that level. A
drop within 16 cycles of one of these clearing writes can go unseen.

Interpretations
^^^^^^^^^^^^^^^

The request states that a way whose count's top six bits are at or above the
programmed value leaves the eviction select, and that the update is dropped
if all eight ways are sticky. The ECO revision takes the readings below, which
are for the customer to approve:

* A threshold of 0 turns the rule off. Read literally, every count is at or
  above 0, so every way would be sticky and every miss would be dropped.
* Only a miss is dropped. A hit on a set whose ways are all sticky counts up
  as in the base revision, where the literal rule would drop it too.
* "Eight ways" reads as ``WAYS`` ways, which is 8 in both revisions.
* A stale way, which belongs to an earlier window, counts as empty and is never
  sticky.

Where the rule meets other traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Hit on a sticky way
     - The way counts up by one, and nothing is dropped
   * - Stale way with a high count
     - It counts as empty and is never sticky. A missing key of the new window
       replaces it as in the base revision, and emits it if its count is at or
       above ``THRESHOLD``. A set never carries its sticky ways into the next
       window
   * - Set left all sticky at a window's end, not yet swept, and a key of the
       new window
     - Every way is stale to the key, so nothing is dropped. The key replaces
       way 0, which is emitted as a candidate of the old window, and the sweep
       emits the others
   * - Two keys of one set at distances 2 to 4
     - The later key sees the earlier key's update, and judges stickiness on
       the count that update left. A hit or a replacement that makes the last
       way sticky turns the later key's miss into a drop. A dropped update
       writes nothing, so a later key with the same tag misses too
   * - A key and a sweep of one set, one cycle apart
     - As in the base revision. A key behind a sweep sees the swept ways as
       stale, which are never sticky
   * - Window-end sweep
     - Unchanged. The sweep emits every stale way at or above ``THRESHOLD``,
       whether it was sticky or not, clears it, and never sets the flag
   * - Ring write of ``STICKY_THRESHOLD`` while keys flow
     - Keys sampled more than 16 cycles before the core side takes the write
       use the old value, and keys sampled more than 16 cycles after it use the
       new value. Which of the keys between use it is free, so the candidates
       and heavy hitters of a window that holds one of them are free
   * - Ring write of ``THRESHOLD``
     - Independent of the sticky rule, which looks at counts only
   * - Core reset
     - Both registers return to 0 with every other core register. Every
       access that the ring answers normally after the reset reads 0 from
       both until written, and the keys of window 0 are handled with the rule
       off until software writes the threshold again
   * - Ring reset
     - Neither register changes
