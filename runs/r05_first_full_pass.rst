r05: every level to GDS and its whole sign-off
==============================================

Every level was rebuilt from an empty build folder, taken to GDS, and judged
by a whole ``signoff run`` in ``func`` and ``shift`` at SS, TT and FF. The
first whole runs failed on faults that only such runs see, and each was fixed
at its cause before the final runs, which recorded ``runs/signoff.csv``. Then
``make signoff`` ran once whole at commit ``e20c30b``: a clean rebuild, the
three sign-off runs and the project checks. It gave the same figures, and the
record check passed at every level. The figures below are the sign-off
command's.

Faults found and fixed
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Finding
     - Fix
   * - hhd_slice
     - structure
     - Each ``scan_out`` had two drivers. The stitch moved the port off its
       output buffer, which still drove a net of the port's name from the old
       tie cell.
     - The stitch feeds the buffer's input from the chain and stops when a
       port has other than one driver. The top's own chains had the same
       fault.
   * - hhd_slice, hhd_rollup
     - drc
     - 51 and 48 markers of V1.S.3, the corner rule for two V1 cuts without
       an M2 end-cap, beside the rail vias of the M1 to M5 stacks
     - M2 rails over the M1 rails. The slice's sampled windows then held no
       marker.
   * - hhd_rollup
     - gatesim
     - From a random start, the slice's assertions fired at time 0 on a port
       register that had not seen the reset yet
     - The top's partition reset register clears with the core reset, and the
       slice's assertions wait until an edge has seen ``rst_n`` low
   * - hhd_rollup
     - electrical
     - 23 pins of the scan enable tree at 344 ps of slew, limit 320 ps. Case
       analysis took those nets out of the flow's repair.
     - Repair and the post-route count run with the enables free, and keep
       15% margin on global routes
   * - hhd_rollup
     - structure
     - The spare bit 0 of each candidate word is unread
     - Listed under ``[[allow]]`` with its reason
   * - hhd_top
     - slack
     - Setup -9.2 ps at SS on ``rpt_ready`` to the report output register,
       behind two hold buffers
     - The new ``eco`` stage repairs on the finished database. After the last
       rebuild it found nothing to repair (+1.1 ps in the flow).
   * - hhd_top
     - GDS merge
     - The mirrored slices landed on each other's corners
     - Each instance is placed from the DEF's corner and orientation

The roll-up's own clock tree came out 40 ps longer once the rails changed,
above the old common target of 220 ps, so both partitions now aim at 260 ps
(slice 262.9 ps, roll-up 265.1 ps mean at SS after routing).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - hhd_slice
     - hhd_rollup
     - hhd_top
   * - Setup WNS at SS, flow extraction
     - +11.5 ps
     - +12.2 ps
     - +1.1 ps
   * - Hold WNS at FF, flow extraction
     - +7.3 ps
     - +4.3 ps
     - +9.6 ps
   * - Mean clock arrival at SS / FF
     - 262.9 / 153.0 ps
     - 265.1 / 160.4 ps
     - see flat timing
   * - Port registers from the level's mean at SS
     - 6.7 ps
     - 11.6 ps
     -
   * - Router violations
     - 0
     - 0
     - 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - hhd_slice
     - hhd_rollup
     - hhd_top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (mutants)
     - OPEN (IR, levels)
   * - Setup slack at SS
     - +12.7 ps
     - +11.7 ps
     - +10.2 ps
   * - Hold slack at FF
     - +6.5 ps
     - +4.9 ps
     - +8.5 ps
   * - Static IR drop
     - 0.96%
     - 0.47%
     - 2.27% (1.0% share)
   * - Power at TT, bench workload
     - 91.1 mW
     - 32.2 mW
     - 409 mW (whole block)
   * - Line and branch coverage
     - 100% / 97.9%
     - 98.1% / 97.3%
     - 99.1% / 98.1%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 25 of 30 / 17 of 20
     - 29

The console output of each run of ``make signoff`` is kept in
``runs/signoff/``. The top's crossing
entries were written after its first whole run, which failed on 1,581 unlisted
crossings; ``--only crossings`` passed with them before the final run. The
roll-up's only open item is its mutant count, and the top's static drop of
2.27% against its 1.0% share is listed as open too.

Project checks
--------------

The four-state reset check passed on the RTL, and the scan shift check passed
on the routed netlists of all three levels (10, 20 and 68 chains, 3,146, 7,147
and 21,913 flops). Flat timing across the hierarchy, with each partition's own
netlist and parasitics, first read setup -21.5 ps at SS on ``bus_in_data[357]``
into the west bus stage, and a spread of 51 ps over all port registers. Flat,
the port budgets count from the mean clock arrival of every register, and the
partitions' registers (471 to 492 ps at SS) sat 20 to 40 ps after the top's
own (452 ps). The top's tree builder had balanced the partitions' clock pins
only coarsely against their views, so the clock stage now hangs each pin
higher in the tree while that brings its registers nearer the top's mean.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS, before
     - Setup WNS, after
     - Hold WNS, after
     - Port register spread, before / after
   * - ``func`` SS
     - -21.5 ps
     - +10.1 ps
     - +22.6 ps
     - 51.0 / 45.7 ps
   * - ``func`` FF
     - +149.9 ps
     - +158.1 ps
     - +8.4 ps
     - 49.1 / 33.5 ps
   * - ``shift`` SS
     - +214.4 ps
     - +211.5 ps
     - +22.6 ps
     - 51.0 / 45.7 ps
   * - ``shift`` FF
     - +406.1 ps
     - +433.2 ps
     - +8.4 ps
     - 49.1 / 33.5 ps

The spread at SS is still above the 40 ps that the partition inputs' hold
budget allows, although every path across a boundary meets hold. It stays open
in the pending list, with the top's static drop, which with a slice's own drop
added is 3.23% against 3%. The other 15 targets of the target check pass.

Not run: the top's drop with each partition's drop added was taken from the
three sign-off reports, not from one analysis of the whole die.
