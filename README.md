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

Two revisions are delivered. The base revision ships without the sticky rule.
The ECO revision adds it to the level slice (a way whose count's top six bits
reach a programmed threshold leaves the eviction select) as a script on the
routed base database of the slice. The top and the roll-up are the same in
both.

![Routed top level: four slices around the roll-up](doc/images/hhd_top.png)

*The routed top level of run r07, drawn by the flow and scaled by `make doc-images`.*

**Release 1.0** is declared at commit `91dd1e0`, and both revisions are signed
off. One `make signoff` from a clean checkout of that commit (run
[r07](runs/r07_release.rst)) rebuilt both revisions of every level to GDS, and
the whole `signoff run` of `hhd_slice`, `hhd_rollup` and `hhd_top` in the base
revision and of `hhd_slice` and `hhd_top` in the ECO revision each gave
SIGNOFF PASS. Every project check passes; the targets check passed once the
recorded runs had written the reports that it reads. The sign-off command
refuses to record in a release run, so that `make signoff` failed at its
sign-off step, and the runs were made on the same build, first recorded and
then with the release bars (below).

## Targets and results

All figures are from run r07 at commit `91dd1e0`, whose sign-off runs recorded
`runs/signoff.csv` (console excerpts in `runs/signoff/`). Setup is at SS and
hold at FF, in `func` and `shift`.

### Base revision

| Item | Target | hhd_slice | hhd_rollup | hhd_top | Commit and run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | `91dd1e0`, r07: `signoff run` of each level |
| Setup slack at SS | 840 ps period, 5% OCV | +12.7 ps | +11.7 ps | +11.0 ps | `91dd1e0`, r07: sign-off slack |
| Hold slack at FF | 8 ps uncertainty | +6.5 ps | +4.9 ps | +9.0 ps | `91dd1e0`, r07: sign-off slack |
| Throughput (top bench) | 2 cycles a key | 2.00 | own bench | 2.00 | `91dd1e0`, r07: sign-off bench |
| Window end to its end word (top bench, worst) | 20,000 cycles | 1,563 | own bench | 1,563 | `91dd1e0`, r07: sign-off bench |
| Cells at synthesis | 117,000 placed in all (plan) | 15,275 | 22,018 | 6,793 | `91dd1e0`, r07: sign-off size |
| Cells placed (with taps, scan, buffers) | | 18,618 | 26,017 | 14,175 | `91dd1e0`, r07: sign-off placement |
| Die area | 10,800 / 14,750 / 76,300 um2 | 10,702.9 um2 | 14,448.4 um2 | 75,582.7 um2 | `91dd1e0`, r07: sign-off goals |
| Utilization of the core | 52% / 54% | 52.2% | 55.2% | | `91dd1e0`, r07: `make check-targets` |
| Top outline and channels | 2:1, channels at most 12 um | | | 2.000:1, 11.9 um widest | `91dd1e0`, r07: `make check-targets` |
| SLVT share | at most 28% | 10.2% | 6.1% | 8.7% (9.1% with four slices) | `91dd1e0`, r07: `make check-targets` |
| Static IR drop (level's share) | 1.2% / 1.2% / 1.8% | 0.96% | 0.47% | 1.25% | `91dd1e0`, r07: sign-off ir |
| Static IR drop, level with the top | 3% per rail | 2.21% | 1.71% | | `91dd1e0`, r07: `make check-targets` |
| Power (TT, bench workload) | | 91.1 mW | 32.4 mW (own bench) | 409.3 mW (whole block) | `91dd1e0`, r07: sign-off power |
| DRC and LVS | clean | clean | clean | clean | `91dd1e0`, r07: sign-off drc, lvs |
| Line and branch coverage | 90% | 100% / 97.9% | 99.2% / 99.1% | 99.1% / 98.1% | `91dd1e0`, r07: sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 | 26 / 17 | 29 / 16 | `91dd1e0`, r07: sign-off mutants |
| Flat timing across the hierarchy | met | func SS setup +15.0 ps, FF hold +8.4 ps; shift met | | | `91dd1e0`, r07: `make flat-timing` |
| Clock spread over all port registers (flat) | 40 ps | 33.0 ps at SS, 34.5 ps at FF | | | `91dd1e0`, r07: `make flat-timing`, `make check-targets` |
| Four-state reset, scan shift, floorplan | pass | pass (10, 20 and 68 chains) | | | `91dd1e0`, r07: `make fourstate`, `scan-shift-all`, `check-floorplan` |

The cell count is 15,275 x 4 + 22,018 + 6,793 = 89,911 at synthesis and
114,664 placed, against the plan's 117,000, with `WAYS` at the top of its
accepted range (8). The `cells` figure of each locked limits file (44,000,
38,000 and 20,000) is not an estimate: it is a ceiling of twice each level's
estimate (22,000, 19,000 and 10,000), which the size check allows 1.5 times,
because synthesis settings alone move a count by half. The limits are kept as
locked.

### ECO revision

The ECO revision's slice is the routed base slice with the sticky rule added
by the ECO stage (`make eco-hhd_slice`). Its top is the base revision's top
database with the ECO slices' views and GDS. The roll-up is the same in both
revisions and passes as above.

| Item | Target | hhd_slice, ECO | hhd_top, ECO | Commit and run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | `91dd1e0`, r07: `signoff run -D variant=eco` |
| Setup slack at SS | 840 ps | +12.3 ps | +11.0 ps | `91dd1e0`, r07: sign-off slack |
| Hold slack at FF | 8 ps uncertainty | +6.5 ps | +9.0 ps | `91dd1e0`, r07: sign-off slack |
| Static IR drop (level's share) | 1.2% / 1.8% | 0.96% | 1.25% | `91dd1e0`, r07: sign-off ir |
| Line and branch coverage (ECO RTL) | 90% | 100% / 98.0% | 99.2% / 98.1% | `91dd1e0`, r07: sign-off coverage |
| Mutants caught, all / control (ECO RTL) | 26 of 30 / 14 of 20 | 29 / 19 | 29 / 16 | `91dd1e0`, r07: sign-off mutants |
| Instances moved | at most 3% | 38, 0.20% of 18,669 | top unchanged | `91dd1e0`, r07: sign-off frozen and goals |
| Cells added, removed, resized | about 140 gates and 7 flops | 172 (7 flops), 121, 89 | | `91dd1e0`, r07: sign-off frozen |
| Nets rerouted | | 741 | | `91dd1e0`, r07: sign-off frozen |
| Equivalence with the patched RTL | proved | proved | | `91dd1e0`, r07: `make equiv-eco-hhd_slice` |
| Scan shift of the ECO netlist | pass | pass, 10 chains, 3,153 flops | | `91dd1e0`, r07: `make scan-shift-eco-hhd_slice` |
| Frozen macros, grid, clock tree (new sinks aside), pins, outline | unchanged | unchanged | top database unchanged | `91dd1e0`, r07: sign-off frozen |

![Routed ECO slice](doc/images/hhd_slice_eco.png)

*The ECO revision's slice of run r07, drawn by the flow.*

### Release bars

| Level and revision | `signoff run --release` | What it said |
|---|---|---|
| hhd_slice, base | `signoff run signoff/hhd_slice.toml --release` | SIGNOFF PASS |
| hhd_rollup, both revisions | `signoff run signoff/hhd_rollup.toml --release` | SIGNOFF PASS |
| hhd_top, base | `signoff run signoff/hhd_top.toml --release` | SIGNOFF PASS |
| hhd_slice, ECO | `signoff run signoff/hhd_slice.toml -D variant=eco --release` | SIGNOFF PASS |
| hhd_top, ECO | `signoff run signoff/hhd_top.toml -D variant=eco --release` | SIGNOFF PASS |

## Open items and known limits

- The ECO revision's all-sticky set, the only case in which the rule changes a
  result, is tested by the slice's own bench (`[[extra_bench]]`), which the
  sign-off counts for coverage and mutants but not at a release. With the top
  bench alone, as the release run counts, the recorded draw of mutants still
  passes (28 of 30, 19 of 20 in control), and a review draw (`--seed 3`) fell
  to 25 of 30.
- Only sticky thresholds 1 to 3 can ever drop a key, since a drop needs at
  least `T` x 2,097,152 keys into one set in one window (Interface, ECO
  revision). The customer's interpretations listed there await approval.
- Two runs of the roll-up's own bench, `wide_terms` and `unmasked_prefix`, send
  words that no slice sends and fail. They stay in the bench as listed misses
  and out of the sign-off list (Verification, Roll-up testbench).
- The top's static drop is measured with each partition's current drawn from
  its pins at the partition's centre, as the sign-off analysis does. The
  spread of that current over the partitions' supply pins was not modelled.
- The top's M7 straps reach up to 16 nm past the north and south die edges,
  which the sign-off does not judge, and the top's timing model leaves out
  exceptions that use `-to` or `-through` (Integration notes, Open items).

## RTL freeze

The base revision's RTL is frozen at commit `9f8ffda`, whose one change since
the first freeze (`8023e12`) keeps a reset register for each partition, for a
reason that the floorplan review gave. The ECO revision's RTL is the base RTL
with `eco/hhd_slice_sticky.patch`. The outlines are those of the die-area goals:

| Level | Die outline (from the layout) | Area | Goal |
|---|---|---|---|
| hhd_slice | 133.92 x 79.92 um | 10,702.9 um2 | 10,800 um2 |
| hhd_rollup | 84.672 x 170.64 um | 14,448.4 um2 | 14,750 um2 |
| hhd_top | 388.80 x 194.40 um | 75,582.7 um2 | 76,300 um2 |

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
| `make signoff` | Both revisions of every level from a clean build to GDS, the ECO stage included, then the whole `signoff run` of each level and revision and the project's own checks. It runs outside CI; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `make signoff-release` | The release bars on each level and revision, after a recorded `make signoff`. |
| `make eco-hhd_slice`, `make eco-gds-hhd_top` | The ECO revision: the patched RTL and bench (`make eco-rtl`, `make eco-tb`), the ECO stage on the routed base slice, its views, and the top's GDS with the ECO slices. `make equiv-eco-hhd_slice` and `make scan-shift-eco-hhd_slice` check the ECO database. |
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
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  with the pin tables `doc/pins_LEVEL.rst`.
- [doc/verification_eco.rst](doc/verification_eco.rst): the ECO revision's
  bench runs.
- [doc/release_notes.rst](doc/release_notes.rst): what each release holds.
- [runs/index.rst](runs/index.rst): the table of runs and the record of each
  run that decided something.
