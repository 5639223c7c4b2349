# porthcawl-hhd

porthcawl-hhd is the hierarchical prefix heavy-hitter detector of a 400GbE
DDoS scrubbing ASIC. It takes one IPv4 source key every two cycles, counts the
/8, /16, /24 and /32 prefixes of every key in four space-saving hash tables,
and at the end of each window discounts each parent by its heavy descendants,
compares the result with an EWMA baseline and reports the attacked aggregates
on a 64-bit valid/ready stream. It is built in ASAP7 at 840 ps (1,190.5 MHz at
SS, 0.63 V, 100 C) as a top level with two hardened partitions: the level slice
(`hhd_slice`, placed four times) and the roll-up (`hhd_rollup`), with 36 SRAM
macros in all.

![Routed top level: four slices around the roll-up](doc/images/hhd_top.png)

*The routed top level of run r05, drawn by the flow and scaled by `make doc-images`.*

**The design is not signed off.** The open items and their figures are in
`signoff/pending`; the table below gives each target against its latest
measurement.

## Targets and results

All figures are from `make signoff` at commit `e20c30b`, which rebuilt every
level from an empty build folder, ran the whole sign-off of each level and the
project checks (run [r05](runs/r05_first_full_pass.rst); console output in
`runs/signoff/`). Its figures equal those recorded in `runs/signoff.csv` by the
runs before it, and the record check passes at every level. Setup is at SS and
hold at FF, in `func` and `shift`.

| Item | Target | hhd_slice | hhd_rollup | hhd_top | Commit and run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | OPEN (mutants) | OPEN (IR, levels) | r05, `e20c30b`: `signoff run` of each level |
| Setup slack at SS | 840 ps period, 5% OCV | +12.7 ps | +11.7 ps | +10.2 ps | r05, `e20c30b`: sign-off slack |
| Hold slack at FF | 8 ps uncertainty | +6.5 ps | +4.9 ps | +8.5 ps | r05, `e20c30b`: sign-off slack |
| Throughput (bench) | 2 cycles a key | 2.00 | 2.00 | 2.00 | r05, `e20c30b`: sign-off bench |
| Window end to its end word (bench, worst) | 20,000 cycles | 1,563 | 1,563 | 1,563 | r05, `e20c30b`: sign-off bench |
| Cells at synthesis | 117,000 placed in all (plan) | 15,275 | 22,018 | 6,780 | r05, `e20c30b`: sign-off size |
| Cells placed (with taps, scan, buffers) | | 18,618 | 26,017 | 14,459 | r05, `e20c30b`: sign-off placement |
| Die (width x height) | | 133.92 x 79.92 um | 84.67 x 170.64 um | 388.80 x 194.40 um | r05, `e20c30b`: sign-off placement |
| Utilization of the core | 52% / 54% | 52.2% | 55.2% | | r05, `e20c30b`: `make check-targets` |
| Outline | 2:1, long side west-east | | | 2.000:1, west-east | r05, `e20c30b`: `make check-targets` |
| Top channels | at most 12 um | | | 11.9 um widest | r05, `e20c30b`: `make check-targets` |
| SLVT share | at most 28% | 10.2% | 6.1% | 5.7% (8.7% with four slices) | r05, `e20c30b`: `make check-targets` |
| Static IR drop (level's own share) | 3% per rail in all | 0.96% | 0.47% | 2.27% (1.0% share) | r05, `e20c30b`: sign-off ir |
| Power (TT, bench workload) | | 91.1 mW | 32.2 mW | 409 mW (whole block) | r05, `e20c30b`: sign-off power |
| DRC and LVS | clean | clean | clean | clean | r05, `e20c30b`: sign-off drc, lvs |
| Line and branch coverage | 90% | 100% / 97.9% | 98.1% / 97.3% | 99.1% / 98.1% | r05, `e20c30b`: sign-off coverage |
| Mutants caught | 26 of 30 | 28 | 25 | 29 | r05, `e20c30b`: sign-off mutants |
| Mutants caught in control logic | 14 of 20 | 19 | 17 | 16 | r05, `e20c30b`: sign-off mutants |
| Flat timing across the hierarchy | met | func SS +10.1 ps, FF hold +8.4 ps; shift met | | | r05, `e20c30b`: `make flat-timing` |
| Clock spread over all port registers | 40 ps | 45.7 ps at SS, 33.5 ps at FF (flat) | | | r05, `e20c30b`: `make flat-timing`, `make check-targets` |

The routed layout of each level is pictured in `doc/images/` (top, slice and
roll-up, run r05), and the console output of each level's sign-off run, with
every check's items and notes, is in `runs/signoff/`.

The cell count is 15,275 x 4 + 22,018 + 6,780 = 89,898 at synthesis,
114,948 placed, against the plan's 117,000. `WAYS` is at the top
of its accepted range (8), so the plan's figure is corrected to what synthesis
gives rather than padded. The locked limits carry planned sizes of 44,000,
38,000 and 20,000 cells for the slice, the roll-up and the top, twice the
specification's estimates of 22,000, 19,000 and 10,000, so the size check
there is looser than the specification. The limits are kept as locked.

## Open items

- The roll-up's mutant check catches 25 of 30 (at least 26). The five
  survivors change outputs only for sums or counts that need millions of keys
  in one window, beyond the bench's 40 s, or a reset value that the first
  cycle overwrites (doc/verification.rst, Mutants).
- The top's static drop is 2.27% against its 1.0% share of the 3% budget, and
  3.23% with a slice's own drop added. The analysis draws each slice's whole
  current from one node near its centre, where the drop peaks; the drop with
  that current spread over the slice's supply pins is not yet measured.
- The top's `levels` check stays open while the roll-up is open.
- The clock arrival over all port registers spreads by 45.7 ps at SS, more
  than the 40 ps that the partition inputs' hold budget allows, although flat
  timing meets hold on every path (+8.4 ps at FF).

## RTL freeze

The RTL is frozen at commit `8023e12`, its last change. `make signoff` ran once
whole at commit `e20c30b`, on that RTL, from an empty build folder. Later RTL
changes need a reason from a report, a review or a failing test.

| Level | Die outline (from the layout) | Area |
|---|---|---|
| hhd_slice | 133.92 x 79.92 um | 10,702.9 um2 |
| hhd_rollup | 84.672 x 170.64 um | 14,448.4 um2 |
| hhd_top | 388.80 x 194.40 um | 75,582.7 um2 |

## Using the repository

You need the installed tools of the chip machine: the sign-off command
`signoff` (the project's sign-off: only its SIGNOFF PASS signs a level off),
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst), Verilator, OpenROAD
and KLayout, and Python 3.11 with pytest.

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: the model's tests, `signoff run --only lock,design,bench,...` on each level, the partition flow through placement with its gates, equivalence of the placed partitions, `signoff run --early` on every level and the floorplan check. This is the test command that `.ci/run` calls. |
| `make gds-hhd_slice`, `make gds-hhd_rollup`, `make gds-hhd_top` | Synthesis to GDS of one level, one stage at a time, each stage redone only when the content of its inputs changed. |
| `make views-hhd_slice` | The partition's LEF and its slow, typical and fast Liberty, from the routed database. |
| `make handoff-base`, `make handoff-eco`, `make handoff` | The hand-off folders of a revision, or of both, in `build/handoff/`: each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints, with a SHA-256 manifest. It reads the routed levels and rebuilds no stage (Integration notes, Hand-off folders). |
| `make pin-tables` | The pin order tables `doc/pins_LEVEL.rst`, generated from the routed DEFs by `scripts/pin_order.py`. |
| `make signoff` | Every level from a clean build to GDS, then the whole `signoff run` of each level and the project's own checks. It runs outside CI. |
| `make fourstate`, `make scan-shift LEVEL=...`, `make flat-timing`, `make check-targets` | The project's own checks of what `signoff` does not judge. |
| `make doc-images` | The pictures in `doc/images`, scaled from the flow's pictures of the routed levels. |

The build folder `build/` holds every result and is never committed. Link it
to a folder outside the checkout if you like; every result can be rebuilt from
the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the pipeline, sizes,
  margins, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and function, fully
  enough to verify from.
- [doc/verification.rst](doc/verification.rst): the testbench, its runs and
  what each covers.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  test or run that covers each.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/index.rst](runs/index.rst): the table of runs and the record of each
  run that decided something.
