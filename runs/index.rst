Runs
====

Each row is one run of the flow on one level. Setup is at SS and hold at FF,
both in ps, with ideal clocks before the tree. Overflow counts global-route
gcell edges. Area is the placed cell area, or the utilization of the core where
that is what the run reports. The record named in the last column gives the
cause and fix where a run decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - hhd_slice
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 4,505 um2, 14,962 cells
     - :doc:`r01_first_synthesis`
   * - r01
     - hhd_rollup
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     - 6,266 um2, 20,991 cells
     - :doc:`r01_first_synthesis`
   * - r01
     - hhd_top
     - synthesis
     -
     -
     -
     -
     -
     - 6,810 cells
     - :doc:`r01_first_synthesis`
   * - r02
     - hhd_slice
     - placement
     - +49.1
     - 0
     - -34.8
     - 0 (trial)
     - not run
     - 51%
     - :doc:`r02_first_placement`
   * - r02
     - hhd_rollup
     - placement
     - +45.0
     - 0
     - -36.7
     - 0 (trial)
     - not run
     - 53%
     - :doc:`r02_first_placement`
   * - r03
     - hhd_top
     - placement
     - +41.1
     - 0
     - not run
     - 362 (trial)
     - not run
     - 15,092 cells
     - :doc:`r03_top_placement`
   * - r04
     - hhd_slice
     - routed, sign-off layout and timing groups
     - +13.9
     - 0
     - +6.1
     - 0
     - 0 router
     - 18,600 cells, 2,855 um2
     - :doc:`r04_partition_back_end`
   * - r04
     - hhd_rollup
     - routed, sign-off layout and timing groups
     - +3.2
     - 0
     - +7.8
     - 0
     - 0 router
     - 25,864 cells, 4,501 um2
     - :doc:`r04_partition_back_end`
   * - r05
     - hhd_slice
     - routed, whole sign-off PASS
     - +12.7
     - 0
     - +6.5
     - 0
     - 0
     - 18,618 cells, 2,851 um2
     - :doc:`r05_first_full_pass`
   * - r05
     - hhd_rollup
     - routed, whole sign-off OPEN (mutants)
     - +11.7
     - 0
     - +4.9
     - 0
     - 0
     - 26,017 cells, 4,491 um2
     - :doc:`r05_first_full_pass`
   * - r05
     - hhd_top
     - routed, whole sign-off OPEN (IR, levels)
     - +10.2 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 14,459 cells
     - :doc:`r05_first_full_pass`
   * - r06
     - hhd_slice
     - routed, whole sign-off PASS
     - +12.7
     - 0
     - +6.5
     - 0
     - 0
     - 18,618 cells, 2,851 um2
     - :doc:`r06_closure`
   * - r06
     - hhd_rollup
     - routed, whole sign-off PASS
     - +11.7
     - 0
     - +4.9
     - 0
     - 0
     - 26,017 cells, 4,491 um2
     - :doc:`r06_closure`
   * - r06
     - hhd_top
     - routed, whole sign-off FAIL (clocks)
     - +18.5
     - 0
     - +8.0
     - 0
     - 0
     - 14,739 cells, 2,019 um2
     - :doc:`r06_closure`
   * - r07
     - hhd_slice
     - routed, whole sign-off PASS
     - +12.7
     - 0
     - +6.5
     - 0
     - 0
     - 18,618 cells, 2,851 um2
     - :doc:`r07_release`
   * - r07
     - hhd_rollup
     - routed, whole sign-off PASS
     - +11.7
     - 0
     - +4.9
     - 0
     - 0
     - 26,017 cells, 4,491 um2
     - :doc:`r07_release`
   * - r07
     - hhd_top
     - routed, whole sign-off PASS
     - +11.0
     - 0
     - +9.0
     - 0
     - 0
     - 14,175 cells, 1,998 um2
     - :doc:`r07_release`
   * - r07
     - hhd_slice, ECO
     - ECO stage, whole sign-off PASS
     - +12.3
     - 0
     - +6.5
     - 0
     - 0
     - 18,669 cells, 2,860 um2
     - :doc:`r07_release`
   * - r07
     - hhd_top, ECO
     - base top with ECO slices, whole sign-off PASS
     - +11.0
     - 0
     - +9.0
     - 0
     - 0
     - 14,175 cells, 1,998 um2
     - :doc:`r07_release`
   * - r08
     - hhd_slice
     - routed, whole sign-off PASS
     - +12.7
     - 0
     - +6.5
     - 0
     - 0
     - 18,618 cells, 2,851 um2
     - :doc:`r08_release_1_0_1`
   * - r08
     - hhd_rollup
     - routed, whole sign-off PASS
     - +11.7
     - 0
     - +4.9
     - 0
     - 0
     - 26,017 cells, 4,491 um2
     - :doc:`r08_release_1_0_1`
   * - r08
     - hhd_top
     - routed, no shape past the die, whole sign-off PASS
     - +4.2
     - 0
     - +8.0
     - 0
     - 0
     - 14,898 cells, 2,046 um2
     - :doc:`r08_release_1_0_1`
   * - r08
     - hhd_slice, ECO
     - ECO stage, whole sign-off PASS
     - +12.3
     - 0
     - +6.5
     - 0
     - 0
     - 18,669 cells, 2,860 um2
     - :doc:`r08_release_1_0_1`
   * - r08
     - hhd_top, ECO
     - ECO top database, frozen to the base top, whole sign-off PASS
     - +4.3
     - 0
     - +8.0
     - 0
     - 0
     - 14,898 cells, 2,046 um2
     - :doc:`r08_release_1_0_1`
   * - r08
     - all levels
     - power by cause of release 1.0.1 (no new run)
     - 
     - 
     - 
     - 
     - 
     - slice 91.2 mW, 51.2 of it macro clock pins
     - :doc:`r08_power_by_cause`
   * - r09
     - hhd_slice
     - routed, memory clock gates, whole sign-off PASS
     - +5.1
     - 0
     - +9.2
     - 0
     - 0
     - 18,381 cells, 2,842 um2, 50.2 mW
     - :doc:`r09_power_recovery`
   * - r09
     - hhd_rollup
     - routed, memory clock gates, whole sign-off PASS
     - +6.8
     - 0
     - +1.7
     - 0
     - 0
     - 25,945 cells, 4,494 um2, 19.6 mW
     - :doc:`r09_power_recovery`
   * - r09
     - hhd_top
     - routed against the gated partitions, whole sign-off PASS
     - +6.3
     - 0
     - +6.5
     - 0
     - 0
     - 14,893 cells, 2,010 um2, 232.7 mW
     - :doc:`r09_power_recovery`
   * - r09
     - hhd_slice, ECO
     - ECO stage on the gated base, whole sign-off PASS
     - +5.3
     - 0
     - +4.2
     - 0
     - 0
     - 18,450 cells, 2,852 um2, 50.2 mW
     - :doc:`r09_power_recovery`
   * - r09
     - hhd_top, ECO
     - ECO top database on the gated partitions, whole sign-off PASS
     - +6.3
     - 0
     - +6.5
     - 0
     - 0
     - 14,893 cells, 2,010 um2, 232.8 mW
     - :doc:`r09_power_recovery`
   * - r10
     - hhd_slice
     - release 1.1 from a clean checkout, whole sign-off and release bars PASS
     - +5.1
     - 0
     - +9.2
     - 0
     - 0
     - 18,381 cells, 2,842 um2, 50.2 mW
     - :doc:`r10_release_1_1`
   * - r10
     - hhd_rollup
     - release 1.1 from a clean checkout, whole sign-off and release bars PASS
     - +6.8
     - 0
     - +1.7
     - 0
     - 0
     - 25,945 cells, 4,494 um2, 19.6 mW
     - :doc:`r10_release_1_1`
   * - r10
     - hhd_top
     - release 1.1 from a clean checkout, whole sign-off and release bars PASS
     - +6.3
     - 0
     - +6.5
     - 0
     - 0
     - 14,893 cells, 2,010 um2, 232.7 mW
     - :doc:`r10_release_1_1`
   * - r10
     - hhd_slice, ECO
     - release 1.1 ECO stage, whole sign-off and release bars PASS
     - +5.3
     - 0
     - +4.2
     - 0
     - 0
     - 18,450 cells, 2,852 um2, 50.2 mW
     - :doc:`r10_release_1_1`
   * - r10
     - hhd_top, ECO
     - release 1.1 ECO top, whole sign-off and release bars PASS
     - +6.3
     - 0
     - +6.5
     - 0
     - 0
     - 14,893 cells, 2,010 um2, 232.8 mW
     - :doc:`r10_release_1_1`
   * - r11
     - hhd_slice, trial
     - sticky patch on RVT pool gates, release 1.1's slice, global route
     - -215.2
     - -6,806.7
     - +8.0
     -
     -
     - 248 cells of the patch
     - :doc:`r11_spares_metal_eco`
   * - r11
     - hhd_slice, trial
     - sticky patch on SLVT pool gates, release 1.1's slice, global route
     - -35.6
     - -605.0
     - +8.0
     -
     -
     - 256 cells of the patch
     - :doc:`r11_spares_metal_eco`
   * - r11
     - hhd_slice, metal
     - metal-only ECO on RVT spares, routed and extracted
     - -351.0
     - -16,080.3
     - +8.2
     -
     - 0
     - 0 cells changed
     - :doc:`r11_spares_metal_eco`
   * - r11
     - hhd_slice, metal
     - metal-only ECO on the SLVT need, spares moved, relief on extracted wires
     - -43.3
     - -179.8
     - +5.0
     -
     - 0
     - 0 cells changed
     - :doc:`r11_spares_metal_eco`
   * - r11
     - hhd_slice, metal
     - relief buffers beside the thresholds, slew relief, base with input trim (``b7f787b``)
     - +14.4
     - 0
     - +9.7
     - 0
     - 0
     - 0 cells changed, 256 spares and 7 relief buffers used
     - :doc:`r11_spares_metal_eco`
   * - r12
     - hhd_top
     - release 1.2 first try (``b7f787b``), whole sign-off FAIL on one gating check
     - -3.0
     - -3.0
     -
     -
     - 0
     -
     - :doc:`r12_release_1_2`
   * - r12
     - hhd_slice
     - release 1.2 candidate (``7c90174``) from a clean checkout, whole sign-off PASS
     - +23.9
     - 0
     - +7.2
     - 0
     - 0
     - 19,706 cells, 3,004 um2, 50.4 mW, 603 spares
     - :doc:`r12_release_1_2`
   * - r12
     - hhd_rollup
     - release 1.2 candidate, whole sign-off PASS
     - +16.3
     - 0
     - +8.7
     - 0
     - 0
     - 26,424 cells, 4,544 um2, 19.6 mW, 232 spares
     - :doc:`r12_release_1_2`
   * - r12
     - hhd_top
     - release 1.2 candidate, whole sign-off PASS; flat timing and port clock spread missed at FF
     - +11.4
     - 0
     - +12.1
     - 0
     - 0
     - 14,042 cells, 1,962 um2, 233.7 mW, 111 spares
     - :doc:`r12_release_1_2`
   * - r12
     - hhd_slice, ECO
     - release 1.2 candidate ECO stage, whole sign-off PASS
     - +24.6
     - 0
     - +7.3
     - 0
     - 0
     - 19,768 cells, 3,013 um2, 50.5 mW
     - :doc:`r12_release_1_2`
   * - r12
     - hhd_top, ECO
     - release 1.2 candidate ECO top, whole sign-off PASS
     - +11.4
     - 0
     - +12.1
     - 0
     - 0
     - 14,042 cells, 1,962 um2, 233.9 mW
     - :doc:`r12_release_1_2`
   * - r12
     - hhd_slice, metal
     - release 1.2 candidate metal stage, whole sign-off PASS, 0 cells changed
     - +18.3
     - 0
     - +7.3
     - 0
     - 0
     - 19,706 cells, 3,004 um2, 50.5 mW, 263 spares used
     - :doc:`r12_release_1_2`
   * - r12
     - hhd_top, metal
     - release 1.2 candidate metal top, whole sign-off PASS
     - +11.4
     - 0
     - +12.1
     - 0
     - 0
     - 14,042 cells, 1,962 um2, 233.9 mW
     - :doc:`r12_release_1_2`
   * - r13
     - hhd_slice
     - release 1.2 (``47c70b0``) from a clean checkout, whole sign-off PASS, layout equal to r12
     - +23.9
     - 0
     - +7.2
     - 0
     - 0
     - 19,706 cells, 3,004 um2, 50.4 mW, 603 spares
     - :doc:`r13_release_1_2`
   * - r13
     - hhd_rollup
     - release 1.2, whole sign-off PASS, layout equal to r12
     - +16.3
     - 0
     - +8.7
     - 0
     - 0
     - 26,424 cells, 4,544 um2, 19.6 mW, 232 spares
     - :doc:`r13_release_1_2`
   * - r13
     - hhd_top
     - release 1.2, whole sign-off PASS; clock trim of early port registers, flat timing and port clock spread met
     - +10.7
     - 0
     - +10.0
     - 0
     - 0
     - 14,050 cells, 1,963 um2, 233.7 mW, 111 spares
     - :doc:`r13_release_1_2`
   * - r13
     - hhd_slice, ECO
     - release 1.2 ECO stage, whole sign-off PASS
     - +24.6
     - 0
     - +7.3
     - 0
     - 0
     - 19,768 cells, 3,013 um2, 50.5 mW
     - :doc:`r13_release_1_2`
   * - r13
     - hhd_top, ECO
     - release 1.2 ECO top, whole sign-off PASS
     - +10.7
     - 0
     - +10.0
     - 0
     - 0
     - 14,050 cells, 1,963 um2, 233.9 mW
     - :doc:`r13_release_1_2`
   * - r13
     - hhd_slice, metal
     - release 1.2 metal stage, whole sign-off PASS, 0 cells changed
     - +18.3
     - 0
     - +7.3
     - 0
     - 0
     - 19,706 cells, 3,004 um2, 50.5 mW, 263 spares used
     - :doc:`r13_release_1_2`
   * - r13
     - hhd_top, metal
     - release 1.2 metal top, whole sign-off PASS
     - +10.7
     - 0
     - +10.0
     - 0
     - 0
     - 14,050 cells, 1,963 um2, 233.9 mW
     - :doc:`r13_release_1_2`
   * - r14
     - hhd_slice
     - trial at 800 ps, release 1.2 netlist, routed, sign-off slack and clocks only
     - +18.2
     - 0
     - +7.1
     - 0
     -
     - 5,268 um2 at finish
     - :doc:`r14_trial_1_3`
   * - r14
     - hhd_rollup
     - trial at 800 ps, release 1.2 netlist, routed, sign-off slack and clocks only
     - +11.6
     - 0
     - +7.8
     - 0
     -
     - 7,447 um2 at finish
     - :doc:`r14_trial_1_3`
   * - r14
     - hhd_top
     - trial at 800 ps, finished, flow's extraction (repair margins 16 and 17 ps)
     - +19.4
     - 0
     - +14.1
     - 0
     - 0
     -
     - :doc:`r14_trial_1_3`
   * - r15
     - hhd_top
     - whole sign-off PASS at 840 ps, recorded
     - +41.5
     - 0
     - +12.6
     - 0
     - 0
     - 2,053 um2, 234.4 mW
     - :doc:`r15_signoff_repairs`
   * - r15
     - hhd_top
     - whole sign-off PASS at 800 ps, recorded
     - +4.0
     - 0
     - +12.6
     - 0
     - 0
     - 2,053 um2, 238.9 mW
     - :doc:`r15_signoff_repairs`
   * - r15
     - hhd_slice, metal
     - whole sign-off PASS at 800 ps, recorded
     - +6.8
     - 0
     - +7.2
     - 0
     - 0
     - 3,000.5 um2, 51.4 mW
     - :doc:`r15_signoff_repairs`
