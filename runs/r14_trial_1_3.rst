r14: trial of the 1,250 MHz grade
==================================

Release 1.3 adds a grade with ``clk`` at 800 ps to the 840 ps grade of release
1.2, from one layout of each level and revision. This run tried release 1.2's
layout flow at 800 ps before any fix. It was made in a worktree of commit
``6e7bdf5`` and the commits that follow it on the trial branch, with
``CLK_PERIOD_PS=800`` and ``SYNTH_PERIOD_PS=840`` (release 1.2's synthesized
netlists of the partitions, byte for byte), four threads a stage. The sign-off
figures come from ``signoff run signoff/LEVEL_1250.toml --only slack,clocks``
on the trial's layouts. The metal slice's margin was the one of release 1.2,
which names synthesized nets. None of this run is a release result.

Worst paths by class
--------------------

``make path-classes-LEVEL STAGE=...`` (``flow/path_classes_report.tcl``) reads
a saved stage on the sign-off constraints alone, without the flow's margins,
and lists the worst endpoints of each class at SS. Slack in ps at 800 ps, and
what each class needs to reach +10 ps:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Register to register
     - Port in
     - Port out
     - Partition pin
     - Macro in
     - Macro out
     - Clock gate enable
     - Needed
   * - ``hhd_slice``, global route
     - +16.8
     - +21.6
     - +23.7
     -
     - +219.1
     - +449.1
     - +86.1
     - 0
   * - ``hhd_slice``, routed
     - +18.9
     - +16.9
     - +40.3
     -
     - +204.4
     - +439.6
     - +90.0
     - 0
   * - ``hhd_rollup``, global route
     - +17.0
     - +11.4
     - +18.6
     -
     - beyond the 5,000 worst
     - beyond the 5,000 worst
     - +186.6
     - 0
   * - ``hhd_rollup``, routed
     - +19.3
     - +12.3
     - +30.6
     -
     - beyond the 5,000 worst
     - beyond the 5,000 worst
     - +192.3
     - 0
   * - ``hhd_top``, global route
     - +86.2
     - -43.8
     - +56.1
     - +7.9
     -
     -
     - +79.5
     - 53.8
   * - ``hhd_top``, finished
     - +82.9
     - +4.8
     - +55.9
     - +19.5
     -
     -
     - +44.4
     - 5.2

Sign-off at 800 ps on the trial's partitions:

.. code-block:: text

   hhd_slice_1250:  PASS slack 33 of 33, clocks 10 of 10, setup_slack_ns=0.018246 hold_slack_ns=0.007119
   hhd_rollup_1250: PASS slack 33 of 33, clocks 10 of 10, setup_slack_ns=0.011627 hold_slack_ns=0.007822

The plan expected the slice and the roll-up to need about 26 and 34 ps. They
need none: the flow repairs each stage against the constraints it reads, and at
800 ps it finished the slice at 5,268 um2 of cells against release 1.2's 5,271
and the roll-up at 7,447 against 7,423, with the same netlists. The all-layer
ECO slice finished at +16.6 ps in the flow's own extraction. The metal slice
finished at -2.3 ps, with fourteen read nets of the sticky rule under the
trial's guard: its margin still named release 1.2's synthesized nets, which the
new layout gave to other logic.

The top
-------

The top's worst path at 800 ps ran from ``bus_in_side[0]`` into the enable of
a west lane's clock gate:

.. code-block:: text

     400.00  883.82 ^ input external delay
      49.52  954.24 ^ port_buffer14694/Y (BUFx4_ASAP7_75t_L)
      32.79  987.02 ^ _07400_/Y (OR2x2_ASAP7_75t_SL)
       1.06  988.09 ^ u_bus_west.g_lane[1].u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
            1086.76 ^ u_bus_west.g_lane[1].u_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)
     -68.85  992.91   library setup time
               4.83   slack (MET)

The gate is clocked 197 ps before the mean of the registers, as every clock
gate is, by the depth of the tree below it. What the path lacks is the gate's
own enable setup: the DC clock gates, which repair chose for their drive, take
60 to 70 ps at SS, against 35 to 40 ps for ICGx1 to ICGx5. With them barred at
the top (synthesis and layout), the gates came out as ICGx3 and ICGx5 and the
class rose to +126 ps.

The next worst were the bus inputs into the west lanes' registers (+6.4 ps),
each behind a chain of hold delay cells that cost 245 ps at SS and left 51 ps
of hold to spare at FF. The partitions size their inputs' delay cells to the
hold margin after hold repair (``trim_input_hold``); the top did not. With the
trim after the global route's hold repair and again on extracted wires after
detailed routing (1,340 cells trimmed, 37 topped up), the routed top stood at
+32.5 ps and the finished one at +37.0 ps before its ECO stage.

The ECO stage's clock trim then put 59 delay cells in front of early port
registers, most of them east bus lane 1's, so that their clock spread holds,
and took setup to +1.9 ps. Its repair, to a 10 ps margin, ended at +10.4 ps
with the report outputs as the worst class: ``out_data_q`` into ``rpt_data``
through two hold delay cells and an ``INVx1`` driving the 10 fF load with a
174 ps slew. Sign-off has read the top's setup about 6 ps worse than the
flow's extraction, so the last trial raised the top's repair margins after
routing and in the ECO stage to 16 and 17 ps. The finished top then stood at
+35.6 ps, the clock trim took it to +3.2 ps, and the repair ended at +19.4 ps
setup at SS and +14.1 ps hold at FF.

.. list-table::
   :header-rows: 1

   * - Top at 800 ps, flow's extraction
     - Setup at SS
     - Hold at FF
     - Worst class
   * - Release 1.2 flow
     - +4.8
     - +14.0
     - port in (clock gate enable)
   * - DC clock gates barred
     - +6.4
     - +14.3
     - port in (hold cells)
   * - Input hold trimmed at the top
     - +10.4
     - +4.1
     - port out (report)
   * - Repair margins 16 and 17 ps
     - +19.4
     - +14.1
     -

The macro clock lead
--------------------

The slice's tree stage moves each way's macro clock buffer up the tree until
the macros lead the registers' mean by 20 ps, but stops at the second level.
The trial left the macros 12.2 to 17.3 ps behind the mean. Allowed to climb to
the first level, they led it by 9.9 to 15.0 ps. That returned 65 of 755 hold
cells (the cell area at finish moved from 5,268 to 5,267 um2) and cost
5.6 ps of setup at SS on the slice's port and register paths (finish +16.9 to
+11.3 ps), while the macro inputs' own setup fell from +204.4 to +130.6 ps. The
first level carries the trunk, whose load the macro buffers then share. The
lead stays as in release 1.2.

Margins on RTL names
--------------------

Release 1.2's six margins on the rule's read nets named numbered nets, and on
the first 800 ps build two of those numbers already named other logic. The
rule reads bits 18 to 23 of the stage 6 chosen count. A tried change kept them
as ``chosen_count_upper`` (67 cells more after synthesis, 5,063 against 5,059 um2
at placement), and equivalence of the placed netlist, the ECO and the metal revision passed. In a worktree
whose slice was synthesized at 800 ps, the metal trial on a base built without
the margin left two bits at -5.7 and -1.5 ps. With the margin written against
the kept bits, the base finished at +13.6 ps, the reached registers ended at
+74.1 ps or more after relief in the trial, and the metal stage closed at
+3.3 ps setup at SS and +9.0 ps hold at FF with no cell changed, against the
+10 ps aim. That base finished at 53.94% against the 54% bound. With the
840 ps netlists that the flow keeps, the change failed the slice's placement
(the spare pool's rule: a flop of the change 7.39 um from its registers, over
5.0 um), so it was taken back out and is not on this branch.

Not run or not checked
----------------------

- The top's trials were judged in the flow's own extraction only, and the
  clock trim's 59 delay cells, which cost the finished top 32 ps of setup
  before repair, were not looked into further.
- No whole sign-off run was made at either grade, and no power, flat timing or
  targets check.
- The metal trial was run on a base synthesized at 800 ps, not on the 840 ps
  netlists that the flow now keeps. The spare places were not found again on
  the 1.3 placement, and the utilization of the ``eco`` and ``metal``
  revisions was not measured.
