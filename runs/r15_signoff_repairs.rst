r15: sign-off of both grades after three repairs
================================================

A clean ``make signoff`` of commit ``45ae5a0`` failed in every top
configuration. This run records the repairs and the whole sign-off that
followed them.

Before
------

The commit was cloned beside the locked limits with an empty build folder and
``make signoff`` run as it stands. The partitions passed and the top failed,
with the same figures that two other machines had given:

.. code-block:: text

   SIGNOFF PASS hhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hhd_rollup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   11 of 13 items passed, 113 s
           fail slew/func/SS: 2 pins over; worst load_slew14216/A 0.342 ns (at most 0.32), rebuffer8765/Y 0.3324 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst load_slew14216/A 0.342 ns (at most 0.32), rebuffer8765/Y 0.3324 ns (at most 0.32)
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 2038.3, recorded as 1962.9 (within 39.3)
           fail setup_slack_ns: 0.042923, recorded as 0.010712 (within 0.0168)
   SIGNOFF FAIL hhd_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run was stopped there. Whole runs of the same commit on two other
machines gave the same two slew misses in the top's ECO and metal
configurations at both grades, and the 1,250 MHz metal top's miss of the
minimum period of its four slice clock pins by 2.3 ps.

Scan enable slew at the top
---------------------------

Both pins lie on one net of the scan enable tree: an ``INVx1`` repair buffer
drives a ``BUFx3`` 175 um away through 21.5 fF of wire, 351 ps of slew on the
flow's extracted wires against the 320 ps limit. The top repaired slew and
load only on global routes. Its later stages count limits with the scan
enables held at 0 by case analysis, and with a constant on them the timer
left their nets out of the count, while sign-off limits their slew in every
mode. The route stage now repairs slew and load on extracted wires with the
enables free, to a 15% margin as the partitions do, and the ECO stage repairs
any miss it finds and counts misses the same way:

.. code-block:: text

   electrical: 2 slew and load misses, repair round 1 to a 15% margin
   electrical: 0 slew and load misses on extracted wires
   eco: 0 slew and load misses, the scan enables' nets included

With that, the ECO stage's joint setup and hold repair took back two of its
rounds and stopped at +4.1 ps hold at FF against its 14 ps margin. A
hold-only repair with the scan enables free now follows where the joint one
stops short, as in the partitions' route stage, and the stage ended at
+13.9 ps hold at FF and +17.3 ps setup at SS at 800 ps in the flow's
extraction.

Minimum period of the 1,250 MHz metal top
-----------------------------------------

A partition's timing view carries a minimum period of its clock pin, the
period less its worst internal setup slack in the flow's extraction. The metal
slice ended its relief at -2.3 ps at 800 ps, so its view gave 802.3 ps, which
the 1,250 MHz metal top missed on all four slice clock pins. Sign-off of the
metal slice alone read the same layout at +6.8 ps (``--only slack``). The
worst path was the rule's register read, through a ``NAND2x1`` spare with
seven loads and 182 ps of slew:

.. code-block:: text

     5    4.83   61.67  118.72  382.79 v port_cfg_addr[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     4    4.09   30.22   58.19  440.98 v _15950_/Y (AND2x2_ASAP7_75t_R)
     2    6.64   31.56   58.34  499.31 v spare_relief00_BUFx4_5/Y (BUFx4_ASAP7_75t_R)
     2   10.75  167.18   89.01  588.33 ^ spare_grid05_NOR2x1_0/Y (NOR2x1_ASAP7_75t_R)
     7   15.95  181.76  126.18  714.51 v spare_grid11_NAND2x1_4/Y (NAND2x1_ASAP7_75t_R)
     1    7.69  130.37   76.32  790.83 ^ spare_need15_OAI22x1_9/Y (OAI22x1_ASAP7_75t_SL)
     1    5.87   97.48   76.57  867.40 v spare_grid11_AOI21x1_6/Y (AOI21x1_ASAP7_75t_R)
     1    8.71  165.56   93.45  960.85 ^ spare_grid09_AOI21x1_7/Y (AOI21x1_ASAP7_75t_R)
                                 -2.29   slack (VIOLATED)

The metal stage placed each new gate by wire length alone and then only added
relief buffers. It now also moves a new gate on a path short of the margin to
the free spare of its class nearest the middle of its nets' other pins, or to
the strongest within twice that distance, and keeps a move only where the
slack on extracted wires improves. One move settled it:

.. code-block:: text

   metal: spare_grid11_NAND2x1_4 moves to spare_grid09_NAND2x1_5 (NAND2x1_ASAP7_75t_R), setup WNS 2.4 ps, TNS 0.0 ps
   metal: final, extracted, slow corner, setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 25.1 ps, TNS 0.0 ps

The view's minimum period fell from 802.29 to 797.55 ps. No cell was added,
removed, resized or moved, and equivalence with the patched RTL, scan shift
and the frozen macros and grid passed on the new metal slice before this run.

Records
-------

``runs/signoff.csv`` held release 1.2's figures (run r13). The trial commits
of the 1,250 MHz grade (DC clock gates barred at the top, the top's input hold
cells trimmed, repair margins of 16 and 17 ps) changed the top's layout, and
no recorded run followed them, so the top's cell area and setup slack had
moved past the record's tolerance. This run renews the record.

The roll-up's credit register
-----------------------------

The roll-up's credit register left out of reset passed every bench. The
roll-up bench's new run ``burst_resets`` catches it (Verification, Roll-up
testbench). At the top it shows only when a core reset comes right after the
roll-up popped a slice's buffer and the report stream is then held across a
window end, and no run of the top bench does both. The top bench and its case
files are locked, so no run was added there.

Sign-off, recorded
------------------

``make signoff SIGNOFF_ARGS=--record`` then ran from a clean clone of commit
``ecbaf3a``, placed beside the locked limits, with an empty build folder and
four threads a stage, from 06:43 to 10:09 UTC, and exited with 0. It rebuilt the base,
``eco`` and ``metal`` revisions of every level to GDS, ran the whole
``signoff run`` of each of the fourteen configurations one at a time, and then
every project check. The top's routed DEF came out byte for byte equal to the
one built from commit ``460b784`` (which differs only in two comments) before
the run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, SS
     - Hold, FF
     - Power, TT
     - Cell area
   * - hhd_slice
     - PASS
     - +34.2 ps
     - +7.1 ps
     - 50.5 mW
     - 3,000.5 um2
   * - hhd_rollup
     - PASS
     - +27.6 ps
     - +7.8 ps
     - 19.6 mW
     - 4,567 um2
   * - hhd_top
     - PASS
     - +41.5 ps
     - +12.6 ps
     - 234.4 mW
     - 2,052.7 um2
   * - hhd_slice_1250
     - PASS
     - +18.2 ps
     - +7.1 ps
     - 51.3 mW
     - 3,000.5 um2
   * - hhd_rollup_1250
     - PASS
     - +11.6 ps
     - +7.8 ps
     - 20.0 mW
     - 4,567 um2
   * - hhd_top_1250
     - PASS
     - +4.0 ps
     - +12.6 ps
     - 238.9 mW
     - 2,052.7 um2
   * - hhd_slice-eco
     - PASS
     - +35.5 ps
     - +2.9 ps
     - 50.5 mW
     - 3,008.8 um2
   * - hhd_top-eco
     - PASS
     - +41.5 ps
     - +12.6 ps
     - 234.8 mW
     - 2,052.7 um2
   * - hhd_slice_1250-eco
     - PASS
     - +19.5 ps
     - +2.9 ps
     - 51.4 mW
     - 3,008.8 um2
   * - hhd_top_1250-eco
     - PASS
     - +4.0 ps
     - +12.6 ps
     - 235.5 mW
     - 2,052.7 um2
   * - hhd_slice-metal
     - PASS
     - +35.6 ps
     - +7.2 ps
     - 50.5 mW
     - 3,000.5 um2
   * - hhd_top-metal
     - PASS
     - +41.5 ps
     - +12.6 ps
     - 234.9 mW
     - 2,052.7 um2
   * - hhd_slice_1250-metal
     - PASS
     - +6.8 ps
     - +7.2 ps
     - 51.4 mW
     - 3,000.5 um2
   * - hhd_top_1250-metal
     - PASS
     - +4.3 ps
     - +12.6 ps
     - 235.6 mW
     - 2,052.7 um2

The 1,250 MHz metal top's minimum period check on the slice clock pins passed
by 2.4 ps (``min_period/func/SS: 0.002447 ns (at least 0), u_slice0/clk``).
The top's cell area rose from 1,962.9 um2 in the old record to 2,052.7 um2:
2,038.3 um2 came with the trial commits, and the rest is the scan enable
repair and the 352 hold buffers of the ECO stage's hold-only repair. The
top's setup at 800 ps, +4.0 ps at sign-off against +17.3 ps in the flow's
extraction, and the ECO slice's hold, +2.9 ps, miss the aims of +10 and
+5 ps. Console excerpts of every run are in ``runs/signoff/r15/``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make fourstate``
     - pass
   * - ``make scan-shift-all``
     - pass: 10 chains (slice), 20 (roll-up), 68 (top)
   * - ``make flat-timing-840``
     - pass: func SS setup +39.6 ps, FF hold +9.3 ps
   * - ``make flat-timing-800``
     - pass: func SS setup +17.7 ps, FF hold +9.3 ps
   * - ``make check-targets-840``, ``make check-targets-800``
     - pass, 17 of 17 each: port clock spread 36.2 ps at SS and 34.1 ps at FF against 40 ps; utilization 53.8% and 55.7%; SLVT 13.5%, 8.1% and 14.3% (12.4% with four slices)
   * - ``make check-floorplan``
     - pass on every level and revision (19, 29, 38, 38, 19 and 38 items), every shape of the top within its die
   * - ``make grade-configs-check``
     - pass
   * - ``make equiv-eco-hhd_slice``, ``scan-shift-eco-hhd_slice``, ``frozen-eco-hhd_slice``
     - pass, both spoiled copies failing as they must
   * - ``make equiv-metal-hhd_slice``, ``scan-shift-metal-hhd_slice``, ``frozen-metal-hhd_slice``
     - pass, both spoiled copies failing as they must
   * - ``make mutant-proofs``
     - pass, 44 of 44 proofs and controls (886 s)

Record check
------------

A plain ``signoff run signoff/hhd_top.toml``, without ``--record``, then ran
on the same build against the renewed record:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hhd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run
-------

``make signoff-release`` was not run on this build, nor were the held-open
power demonstrations, the hand-off or ``make doc-images``, so the release
pictures in ``doc/images`` stay those of run r13. ``make run-images RUN=r15``
wrote this run's top and metal slice as ``doc/images/r15_hhd_top.png`` and
``doc/images/r15_hhd_slice_metal.png``.
