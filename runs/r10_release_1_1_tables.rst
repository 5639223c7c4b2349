..
   Generated file: do not edit. Made by scripts/release_compare.py and
   scripts/power_by_cause.py --compare from the build folders of run r08
   (release 1.0.1) and run r10 (release 1.1), with the commands below.

r10 against r08: before-and-after tables
========================================

The tables of :doc:`r10_release_1_1`, made from the two release runs' build
folders (``$O`` is run r08's, ``$N`` run r10's) with:

.. code-block:: text

   python3 scripts/release_compare.py $O $N --old-label r08 --new-label r10
   python3 scripts/power_by_cause.py --compare $O/signoff/hhd_slice $N/signoff/hhd_slice \
       --limits signoff/hhd_slice.limits.toml --old-label r08 --new-label r10
   python3 scripts/power_by_cause.py --compare $O/signoff/hhd_rollup $N/signoff/hhd_rollup \
       --limits signoff/hhd_rollup.limits.toml --old-label r08 --new-label r10
   python3 scripts/power_by_cause.py --compare $O/signoff/hhd_top $N/signoff/hhd_top \
       --limits signoff/hhd_slice.limits.toml --limits signoff/hhd_rollup.limits.toml \
       --old-partition hhd_slice=$O/signoff/hhd_slice --old-partition hhd_rollup=$O/signoff/hhd_rollup \
       --new-partition hhd_slice=$N/signoff/hhd_slice --new-partition hhd_rollup=$N/signoff/hhd_rollup \
       --old-label r08 --new-label r10

Each command exited with 0. Every power figure rests on the macros' abstract
Liberty and the specification's fixed macro power, and is an estimate.

Power by cause
--------------

Power by cause, mW: old is hhd_slice in ``$O/signoff/hhd_slice``, new is hhd_slice in ``$N/signoff/hhd_slice``.

.. list-table::
   :header-rows: 1

   * - Cause
     - r08
     - r10
     - Change
   * - Macro clock pins (rclk, wclk)
     - 51.24
     - 10.44
     - -40.80
   * - Fixed macro power (specification)
     - 32.00
     - 32.00
     - +0.00
   * - Other macro power (data pins, leakage)
     - 1.14
     - 1.14
     - +0.00
   * - Registers
     - 3.08
     - 3.07
     - -0.01
   * - Clock tree (buffers, inverters, clock gates)
     - 2.22
     - 2.06
     - -0.16
   * - Other logic
     - 1.44
     - 1.42
     - -0.03
   * - Standard-cell leakage
     - 0.03
     - 0.03
     - -0.01
   * - Total
     - 91.16
     - 50.16
     - -41.00

Each row is derived as ``scripts/power_by_cause.py`` states for a single run; every figure rests on the macros' abstract Liberty and is an estimate.

.. code-block:: text

   old: PASS  sum of rows 91.1610 mW, signoff power_mw 91.1610 mW, difference +0.0000 mW (at most 0.01 mW)
   old: PASS  internal_power_mw 55.4678: instances.tsv by the same grouping gives 55.4678
   old: PASS  switching_power_mw 2.6294: instances.tsv by the same grouping gives 2.6294
   old: PASS  leakage_power_mw 1.0638: instances.tsv by the same grouping gives 1.0638
   old: PASS  clock_power_mw 2.2257: instances.tsv by the same grouping gives 2.2257
   old: PASS  sequential_power_mw 3.0857: instances.tsv by the same grouping gives 3.0857
   old: PASS  combinational_power_mw 1.4690: instances.tsv by the same grouping gives 1.4690
   old: PASS  macro_power_mw 84.3806: instances.tsv by the same grouping gives 84.3806
   old: PASS  clock tree: 394 cells in clocks.log's GROUP clock, 394 other than registers on the DEF's USE CLOCK nets (layout/final.def)
   old: INFO  pins without workload activity in the power session: 0 (power/unannotated.txt)
   new: PASS  sum of rows 50.1645 mW, signoff power_mw 50.1645 mW, difference +0.0000 mW (at most 0.01 mW)
   new: PASS  internal_power_mw 14.6586: instances.tsv by the same grouping gives 14.6586
   new: PASS  switching_power_mw 2.4474: instances.tsv by the same grouping gives 2.4474
   new: PASS  leakage_power_mw 1.0585: instances.tsv by the same grouping gives 1.0585
   new: PASS  clock_power_mw 2.0658: instances.tsv by the same grouping gives 2.0658
   new: PASS  sequential_power_mw 3.0790: instances.tsv by the same grouping gives 3.0790
   new: PASS  combinational_power_mw 1.4397: instances.tsv by the same grouping gives 1.4397
   new: PASS  macro_power_mw 43.5800: instances.tsv by the same grouping gives 43.5800
   new: PASS  clock tree: 403 cells in clocks.log's GROUP clock, 403 other than registers on the DEF's USE CLOCK nets (layout/final.def)
   new: INFO  pins without workload activity in the power session: 0 (power/unannotated.txt)

Power by cause, mW: old is hhd_rollup in ``$O/signoff/hhd_rollup``, new is hhd_rollup in ``$N/signoff/hhd_rollup``.

.. list-table::
   :header-rows: 1

   * - Cause
     - r08
     - r10
     - Change
   * - Macro clock pins (clk)
     - 12.81
     - 0.07
     - -12.74
   * - Fixed macro power (specification)
     - 12.00
     - 12.00
     - +0.00
   * - Other macro power (data pins, leakage)
     - 0.52
     - 0.52
     - +0.00
   * - Registers
     - 4.60
     - 4.60
     - +0.00
   * - Clock tree (buffers, inverters, clock gates)
     - 2.30
     - 2.28
     - -0.01
   * - Other logic
     - 0.14
     - 0.13
     - -0.01
   * - Standard-cell leakage
     - 0.03
     - 0.02
     - +0.00
   * - Total
     - 32.39
     - 19.62
     - -12.77

Each row is derived as ``scripts/power_by_cause.py`` states for a single run; every figure rests on the macros' abstract Liberty and is an estimate.

.. code-block:: text

   old: PASS  sum of rows 32.3877 mW, signoff power_mw 32.3877 mW, difference +0.0000 mW (at most 0.01 mW)
   old: PASS  internal_power_mw 18.2183: instances.tsv by the same grouping gives 18.2183
   old: PASS  switching_power_mw 1.6260: instances.tsv by the same grouping gives 1.6260
   old: PASS  leakage_power_mw 0.5435: instances.tsv by the same grouping gives 0.5435
   old: PASS  clock_power_mw 2.2992: instances.tsv by the same grouping gives 2.2992
   old: PASS  sequential_power_mw 4.6068: instances.tsv by the same grouping gives 4.6068
   old: PASS  combinational_power_mw 0.1562: instances.tsv by the same grouping gives 0.1562
   old: PASS  macro_power_mw 25.3254: instances.tsv by the same grouping gives 25.3254
   old: PASS  clock tree: 561 cells in clocks.log's GROUP clock, 561 other than registers on the DEF's USE CLOCK nets (layout/final.def)
   old: INFO  pins without workload activity in the power session: 0 (power/unannotated.txt)
   new: PASS  sum of rows 19.6171 mW, signoff power_mw 19.6171 mW, difference +0.0000 mW (at most 0.01 mW)
   new: PASS  internal_power_mw 5.4964: instances.tsv by the same grouping gives 5.4964
   new: PASS  switching_power_mw 1.5820: instances.tsv by the same grouping gives 1.5820
   new: PASS  leakage_power_mw 0.5386: instances.tsv by the same grouping gives 0.5386
   new: PASS  clock_power_mw 2.2876: instances.tsv by the same grouping gives 2.2876
   new: PASS  sequential_power_mw 4.6025: instances.tsv by the same grouping gives 4.6025
   new: PASS  combinational_power_mw 0.1460: instances.tsv by the same grouping gives 0.1460
   new: PASS  macro_power_mw 12.5810: instances.tsv by the same grouping gives 12.5810
   new: PASS  clock tree: 573 cells in clocks.log's GROUP clock, 573 other than registers on the DEF's USE CLOCK nets (layout/final.def)
   new: INFO  pins without workload activity in the power session: 0 (power/unannotated.txt)

Power by cause, mW: old is hhd_top in ``$O/signoff/hhd_top``, new is hhd_top in ``$N/signoff/hhd_top``.

.. list-table::
   :header-rows: 1

   * - Cause
     - r08
     - r10
     - Change
   * - Registers
     - 3.15
     - 3.03
     - -0.12
   * - Clock tree (buffers, inverters, clock gates)
     - 1.48
     - 1.52
     - +0.03
   * - Other logic
     - 7.99
     - 7.83
     - -0.16
   * - Standard-cell leakage
     - 0.02
     - 0.02
     - +0.00
   * - u_rollup (hhd_rollup, its own run)
     - 32.39
     - 19.62
     - -12.77
   * - u_slice0 (hhd_slice, its own run)
     - 91.16
     - 50.16
     - -41.00
   * - u_slice1 (hhd_slice, its own run)
     - 91.16
     - 50.16
     - -41.00
   * - u_slice2 (hhd_slice, its own run)
     - 91.16
     - 50.16
     - -41.00
   * - u_slice3 (hhd_slice, its own run)
     - 91.16
     - 50.16
     - -41.00
   * - Total
     - 409.67
     - 232.67
     - -177.01

Each row is derived as ``scripts/power_by_cause.py`` states for a single run; every figure rests on the macros' abstract Liberty and is an estimate.

.. code-block:: text

   old: PASS  sum of rows 409.6730 mW, signoff power_mw 409.6730 mW, difference +0.0000 mW (at most 0.01 mW)
   old: PASS  internal_power_mw 5.6387: instances.tsv by the same grouping gives 5.6387
   old: PASS  switching_power_mw 6.9818: instances.tsv by the same grouping gives 6.9818
   old: PASS  leakage_power_mw 0.0208: instances.tsv by the same grouping gives 0.0208
   old: PASS  clock_power_mw 1.4851: instances.tsv by the same grouping gives 1.4851
   old: PASS  sequential_power_mw 3.1512: instances.tsv by the same grouping gives 3.1512
   old: PASS  combinational_power_mw 8.0050: instances.tsv by the same grouping gives 8.0050
   old: PASS  macro_power_mw 397.0317: instances.tsv by the same grouping gives 397.0317
   old: INFO  the top's own cells: 12.6413 mW (instances.tsv internal + switching + leakage 12.6413 mW); partitions 397.0317 mW
   old: PASS  clock tree: 188 cells in clocks.log's GROUP clock, 188 other than registers on the DEF's USE CLOCK nets (layout/final.def)
   old: INFO  pins without workload activity in the power session: 0 (power/unannotated.txt)
   new: PASS  sum of rows 232.6672 mW, signoff power_mw 232.6672 mW, difference +0.0000 mW (at most 0.01 mW)
   new: PASS  internal_power_mw 5.4830: instances.tsv by the same grouping gives 5.4830
   new: PASS  switching_power_mw 6.8904: instances.tsv by the same grouping gives 6.8904
   new: PASS  leakage_power_mw 0.0188: instances.tsv by the same grouping gives 0.0188
   new: PASS  clock_power_mw 1.5171: instances.tsv by the same grouping gives 1.5171
   new: PASS  sequential_power_mw 3.0311: instances.tsv by the same grouping gives 3.0311
   new: PASS  combinational_power_mw 7.8440: instances.tsv by the same grouping gives 7.8440
   new: PASS  macro_power_mw 220.2751: instances.tsv by the same grouping gives 220.2751
   new: INFO  the top's own cells: 12.3922 mW (instances.tsv internal + switching + leakage 12.3922 mW); partitions 220.2751 mW
   new: PASS  clock tree: 203 cells in clocks.log's GROUP clock, 203 other than registers on the DEF's USE CLOCK nets (layout/final.def)
   new: INFO  pins without workload activity in the power session: 0 (power/unannotated.txt)

Sign-off figures
----------------

Tables by ``scripts/release_compare.py``: r08 is ``$O``, r10 is ``$N``.

.. list-table:: hhd_slice, sign-off power groups at TT, mW
   :header-rows: 1

   * - Group
     - r08
     - r10
     - Change
   * - Total
     - 91.16
     - 50.16
     - -41.00
   * - Internal
     - 55.47
     - 14.66
     - -40.81
   * - Switching
     - 2.63
     - 2.45
     - -0.18
   * - Leakage
     - 1.06
     - 1.06
     - -0.01
   * - Clock
     - 2.23
     - 2.07
     - -0.16
   * - Sequential
     - 3.09
     - 3.08
     - -0.01
   * - Combinational
     - 1.47
     - 1.44
     - -0.03
   * - Macro
     - 84.38
     - 43.58
     - -40.80

.. list-table:: hhd_rollup, sign-off power groups at TT, mW
   :header-rows: 1

   * - Group
     - r08
     - r10
     - Change
   * - Total
     - 32.39
     - 19.62
     - -12.77
   * - Internal
     - 18.22
     - 5.50
     - -12.72
   * - Switching
     - 1.63
     - 1.58
     - -0.04
   * - Leakage
     - 0.54
     - 0.54
     - -0.00
   * - Clock
     - 2.30
     - 2.29
     - -0.01
   * - Sequential
     - 4.61
     - 4.60
     - -0.00
   * - Combinational
     - 0.16
     - 0.15
     - -0.01
   * - Macro
     - 25.33
     - 12.58
     - -12.74

.. list-table:: hhd_top, sign-off power groups at TT, mW
   :header-rows: 1

   * - Group
     - r08
     - r10
     - Change
   * - Total
     - 409.67
     - 232.67
     - -177.01
   * - Internal
     - 5.64
     - 5.48
     - -0.16
   * - Switching
     - 6.98
     - 6.89
     - -0.09
   * - Leakage
     - 0.02
     - 0.02
     - -0.00
   * - Clock
     - 1.49
     - 1.52
     - +0.03
   * - Sequential
     - 3.15
     - 3.03
     - -0.12
   * - Combinational
     - 8.00
     - 7.84
     - -0.16
   * - Macro
     - 397.03
     - 220.28
     - -176.76

.. list-table:: hhd_slice-eco, sign-off power groups at TT, mW
   :header-rows: 1

   * - Group
     - r08
     - r10
     - Change
   * - Total
     - 91.20
     - 50.19
     - -41.00
   * - Internal
     - 55.49
     - 14.67
     - -40.81
   * - Switching
     - 2.64
     - 2.46
     - -0.19
   * - Leakage
     - 1.07
     - 1.06
     - -0.01
   * - Clock
     - 2.23
     - 2.07
     - -0.16
   * - Sequential
     - 3.11
     - 3.09
     - -0.01
   * - Combinational
     - 1.48
     - 1.45
     - -0.03
   * - Macro
     - 84.38
     - 43.58
     - -40.80

.. list-table:: hhd_top-eco, sign-off power groups at TT, mW
   :header-rows: 1

   * - Group
     - r08
     - r10
     - Change
   * - Total
     - 409.81
     - 232.78
     - -177.03
   * - Internal
     - 5.64
     - 5.48
     - -0.16
   * - Switching
     - 6.98
     - 6.89
     - -0.09
   * - Leakage
     - 0.02
     - 0.02
     - -0.00
   * - Clock
     - 1.49
     - 1.52
     - +0.03
   * - Sequential
     - 3.15
     - 3.03
     - -0.12
   * - Combinational
     - 8.00
     - 7.84
     - -0.16
   * - Macro
     - 397.17
     - 220.39
     - -176.78

.. list-table:: Timing slack, ps
   :header-rows: 1

   * - Figure
     - Run
     - r08
     - r10
     - Change
   * - Setup, func, SS
     - hhd_slice
     - +12.7
     - +5.1
     - -7.5
   * - Setup, func, SS
     - hhd_rollup
     - +11.7
     - +6.8
     - -5.0
   * - Setup, func, SS
     - hhd_top
     - +4.2
     - +6.3
     - +2.1
   * - Setup, func, SS
     - hhd_slice-eco
     - +12.3
     - +5.3
     - -7.0
   * - Setup, func, SS
     - hhd_top-eco
     - +4.3
     - +6.3
     - +2.0
   * - Hold, func, FF
     - hhd_slice
     - +6.5
     - +9.2
     - +2.7
   * - Hold, func, FF
     - hhd_rollup
     - +4.9
     - +1.7
     - -3.2
   * - Hold, func, FF
     - hhd_top
     - +8.0
     - +6.5
     - -1.5
   * - Hold, func, FF
     - hhd_slice-eco
     - +6.5
     - +4.2
     - -2.2
   * - Hold, func, FF
     - hhd_top-eco
     - +8.0
     - +6.5
     - -1.5
   * - Setup, shift, SS
     - hhd_slice
     - +5676.7
     - +5669.1
     - -7.5
   * - Setup, shift, SS
     - hhd_rollup
     - +5675.7
     - +5670.8
     - -5.0
   * - Setup, shift, SS
     - hhd_top
     - +202.0
     - +109.0
     - -93.0
   * - Setup, shift, SS
     - hhd_slice-eco
     - +5676.3
     - +5669.3
     - -7.0
   * - Setup, shift, SS
     - hhd_top-eco
     - +202.0
     - +109.0
     - -93.0
   * - Hold, shift, FF
     - hhd_slice
     - +6.5
     - +9.2
     - +2.7
   * - Hold, shift, FF
     - hhd_rollup
     - +4.9
     - +1.7
     - -3.2
   * - Hold, shift, FF
     - hhd_top
     - +8.0
     - +6.5
     - -1.5
   * - Hold, shift, FF
     - hhd_slice-eco
     - +6.5
     - +4.2
     - -2.2
   * - Hold, shift, FF
     - hhd_top-eco
     - +8.0
     - +6.5
     - -1.5

.. list-table:: Static IR drop
   :header-rows: 1

   * - Figure
     - Run
     - r08
     - r10
     - Change
   * - Static drop, % of supply
     - hhd_slice
     - 0.96
     - 0.48
     - -0.48
   * - Static drop, % of supply
     - hhd_rollup
     - 0.47
     - 0.42
     - -0.05
   * - Static drop, % of supply
     - hhd_top
     - 1.25
     - 0.69
     - -0.56
   * - Static drop, % of supply
     - hhd_slice-eco
     - 0.96
     - 0.48
     - -0.48
   * - Static drop, % of supply
     - hhd_top-eco
     - 1.25
     - 0.69
     - -0.56
   * - Static drop, mV
     - hhd_slice
     - 6.72
     - 3.38
     - -3.34
   * - Static drop, mV
     - hhd_rollup
     - 3.27
     - 2.91
     - -0.36
   * - Static drop, mV
     - hhd_top
     - 8.74
     - 4.81
     - -3.93
   * - Static drop, mV
     - hhd_slice-eco
     - 6.72
     - 3.38
     - -3.34
   * - Static drop, mV
     - hhd_top-eco
     - 8.75
     - 4.81
     - -3.93

.. list-table:: Cells and wires
   :header-rows: 1

   * - Figure
     - Run
     - r08
     - r10
     - Change
   * - Cells at synthesis
     - hhd_slice
     - 15,275
     - 15,297
     - +22
   * - Cells at synthesis
     - hhd_rollup
     - 22,018
     - 22,159
     - +141
   * - Cells at synthesis
     - hhd_top
     - 6,793
     - 6,783
     - -10
   * - Cells at synthesis
     - hhd_slice-eco
     - 15,331
     - 15,398
     - +67
   * - Cells at synthesis
     - hhd_top-eco
     - 6,793
     - 6,783
     - -10
   * - Cells placed
     - hhd_slice
     - 18,618
     - 18,381
     - -237
   * - Cells placed
     - hhd_rollup
     - 26,017
     - 25,945
     - -72
   * - Cells placed
     - hhd_top
     - 14,898
     - 14,893
     - -5
   * - Cells placed
     - hhd_slice-eco
     - 18,669
     - 18,450
     - -219
   * - Cells placed
     - hhd_top-eco
     - 14,898
     - 14,893
     - -5
   * - Standard-cell area, um2
     - hhd_slice
     - 2,851.1
     - 2,841.9
     - -9.3
   * - Standard-cell area, um2
     - hhd_rollup
     - 4,491.4
     - 4,493.9
     - +2.4
   * - Standard-cell area, um2
     - hhd_top
     - 2,046.0
     - 2,010.5
     - -35.5
   * - Standard-cell area, um2
     - hhd_slice-eco
     - 2,859.9
     - 2,851.6
     - -8.3
   * - Standard-cell area, um2
     - hhd_top-eco
     - 2,046.0
     - 2,010.5
     - -35.5
   * - Wire length, um
     - hhd_slice
     - 171,668
     - 173,869
     - +2,201
   * - Wire length, um
     - hhd_rollup
     - 139,287
     - 140,914
     - +1,627
   * - Wire length, um
     - hhd_top
     - 430,153
     - 424,364
     - -5,789
   * - Wire length, um
     - hhd_slice-eco
     - 173,276
     - 175,356
     - +2,081
   * - Wire length, um
     - hhd_top-eco
     - 430,153
     - 424,364
     - -5,789

.. list-table:: Hold buffers in the routed netlists
   :header-rows: 1

   * - Figure
     - Run
     - r08
     - r10
     - Change
   * - Hold repair buffers (holdN)
     - hhd_slice
     - 974
     - 788
     - -186
   * - Hold repair buffers (holdN)
     - hhd_rollup
     - 1,815
     - 1,673
     - -142
   * - Hold repair buffers (holdN)
     - hhd_top
     - 3,398
     - 3,335
     - -63
   * - Hold repair buffers (holdN)
     - hhd_slice-eco
     - 974
     - 789
     - -185
   * - Hold repair buffers (holdN)
     - hhd_top-eco
     - 3,398
     - 3,335
     - -63
   * - HB delay cells
     - hhd_slice
     - 1,139
     - 923
     - -216
   * - HB delay cells
     - hhd_rollup
     - 2,327
     - 2,164
     - -163
   * - HB delay cells
     - hhd_top
     - 3,477
     - 3,445
     - -32
   * - HB delay cells
     - hhd_slice-eco
     - 1,138
     - 930
     - -208
   * - HB delay cells
     - hhd_top-eco
     - 3,477
     - 3,445
     - -32

