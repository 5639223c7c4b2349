r02: first placement of the partitions
======================================

Both partitions were sized from their synthesized cell area plus scan growth
(0.073 um2 a flop from DFFHQNx1 to SDFHx1) and hold buffers (four BUFx2 on each
macro input and two on each port input), at 52% and 54%, and placed at SS with
5% OCV, a 10% derate on the macros and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Setup WNS / TNS (ps)
     - Hold at FF, before repair
     - Utilization
   * - hhd_slice
     - 129.2 x 75.6
     - +49.1 / 0
     - -34.8 ps, 91 ends
     - 51%
   * - hhd_rollup
     - 79.1 x 166.3
     - +45.0 / 0
     - -36.7 ps, 441 ends
     - 53%

The slice's compare stage, the path that design review R8 priced, is not the
worst: ``g_way[4].u_way.forward_history1`` to ``stage5_least[3]`` runs through
about 18 cells with +51 ps. The worst slice path is the ``cand_data`` port
register to its output port (+26 ps in the repaired run). No RTL change was
needed for setup.

The hold misses are port registers against the -40 ps input budget and scan
inputs. They are repaired after the clock tree. A trial global route found no
overflow on either partition (0.7% and 0.3% of gcells above capacity).

Not run: clock tree, routing, sign-off. The chains in this run follow the old
package (8 and 10 chains), and the roll-up's chains of 712 flops broke the
400-flop limit, which led to the change recorded in r01.
