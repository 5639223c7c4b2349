r01: first synthesis and sizing
===============================

Every level was synthesized at SS with RVT, LVT and SLVT cells, registers kept
as written, and the instantiated clock gates kept. The counts below are from
that first synthesis of the full-size RTL with ``WAYS`` = 8.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
   * - hhd_slice (one of four)
     - 14,962 to 15,353
     - 3,133 to 3,146
     - 33
     - 9.1%
   * - hhd_rollup
     - 20,991
     - 7,118
     - 49
     - 3.7%
   * - hhd_top (own cells)
     - 6,810
     - 2,195
     -
     - 16.5%

By unit, the slice's candidate queue takes 6,572 cells (43%), mostly the
AO332 and AO221 read multiplexers of its 16 slots of 72 bits, each way 530
and the minimum select 964. In the roll-up the 16 discount cells take 10,177
and the baseline unit 4,599.

All levels together give about 89,000 cells at synthesis against the plan's
117,000. ``WAYS`` is already at the top of its accepted range, so it stays at
8. The difference is not padded: placement adds taps, repair buffers and the
hold buffers of about 2,900 macro inputs (run r02 reaches 17,641 cells per
slice, 24,934 in the roll-up and 15,092 in the top, about 110,600 in all).

Two sizes changed from this run. The roll-up's 7,118 flops need at least 18
chains of 400, so the package now has 20 roll-up chains, 10 per slice (3,146
flops) and 8 in the top, 68 in all. The partition limits' planned sizes
(44,000, 38,000 and 20,000 cells) are twice the specification's estimates, so
the size check cannot flag a doubled netlist; the synthesized counts sit well
inside either figure.
