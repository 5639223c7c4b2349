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

*The routed top level of run r09, drawn by the flow and scaled by `make doc-images`.*

**Release 1.1 is in progress and not declared.** It gates every SRAM macro
clock pin by its port's access, so that a macro is clocked only in a cycle that
uses it (plan, section "Power recovery"). Run [r09](runs/r09_power_recovery.rst)
judged it level by level on one build in this checkout, beside the locked
limits, with `signoff run --record`: `hhd_slice`, `hhd_rollup` and `hhd_top` in the base revision and `hhd_slice` in the ECO revision gave SIGNOFF PASS, with `lock` passing; `hhd_top` in the ECO revision also gave SIGNOFF PASS, with its `[frozen]` table passing. The release run (one `make
signoff` from a clean checkout, then `make signoff-release`) has not been made,
so release 1.1 is not signed off. Its figures are in [Release 1.1, run
r09](#release-11-run-r09) below; the tables after it are release 1.0.1's.

**Release 1.0.1** is declared at commit `7cab607`, and both revisions are
signed off. One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
that commit, placed beside the locked limits (run
[r08](runs/r08_release_1_0_1.rst)), rebuilt both revisions of every level to
GDS, and the whole `signoff run` of `hhd_slice`, `hhd_rollup` and `hhd_top` in
the base revision and of `hhd_slice` and `hhd_top` in the ECO revision each
gave SIGNOFF PASS, with the `lock` check passing in every run. Every project
check passed in the same command. `make signoff-release` then gave SIGNOFF
PASS on each level and revision under the release bars. Release 1.0.1 changes
no RTL of either revision, no die and no macro place. The top's own cells and
clock tree were placed and built again, and 15 scan pins of the top's own
chains (60 to 67) moved along the south edge by 0.05 to 2.98 um, in the same
order and on the same layer, because the scan stitch places them at their
chains after placement (release notes).

**Release 1.0** is declared at commit `91dd1e0` (run
[r07](runs/r07_release.rst)) and still builds from there.

## Release 1.1, run r09

Figures of run r09 (partitions at commit `3c76e3f`, tops at `91bb9f3`),
whose sign-off runs recorded `runs/signoff.csv` (console excerpts in
`runs/signoff/`). Power is at TT on each bench's workload and rests on the
macros' abstract Liberty, so it is an estimate. The power targets are the
specification's for release 1.1 (plan, section "Power recovery", Targets).

| Item | Target | hhd_slice | hhd_rollup | hhd_top | Commit and run |
|---|---|---|---|---|---|
| Sign-off verdict, base | SIGNOFF PASS | PASS | PASS | PASS | `3c76e3f` (partitions), `91bb9f3` (tops), r09: `signoff run --record` of each level |
| Sign-off verdict, ECO | SIGNOFF PASS | PASS | (as base) | PASS | `3c76e3f` (partitions), `91bb9f3` (tops), r09: `signoff run -D variant=eco --record` |
| Power (TT, bench workload) | 60 / 23 / 275 mW (release 1.1) | 50.2 mW (own bench) | 19.6 mW (own bench) | 232.7 mW (whole block) | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off power and goals |
| Power in release 1.0.1 | | 91.2 mW | 32.4 mW | 409.7 mW | `7cab607`, r08 |
| Macro clock pins' share | | 10.4 mW (51.2 in r08) | 0.07 mW (12.8 in r08) | | `3c76e3f`, r09 record, `scripts/power_by_cause.py` |
| Setup slack at SS | 840 ps, 5% OCV | +5.1 ps | +6.8 ps | +6.3 ps | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off slack |
| Hold slack at FF | 8 ps uncertainty | +9.2 ps | +1.7 ps | +6.5 ps | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off slack |
| Worst hold at a macro input, FF | | +19.0 ps | +18.2 ps | | `3c76e3f`, r09 record (timing session on the routed database) |
| Static IR drop (level's share) | 1.2% / 1.2% / 1.8% | 0.48% | 0.42% | 0.69% | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off ir |
| Die area | 10,800 / 14,750 / 76,300 um2 | 10,702.9 um2 | 14,448.4 um2 | 75,582.7 um2 | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off goals |
| Pins, pin order, macro places | as release 1.0.1 | equal | equal | equal but 15 top scan pins (0.05 to 1.54 um along the edge) | `3c76e3f` (partitions), `91bb9f3` (tops), r09: `make pin-tables`, routed DEFs |
| Cells at synthesis / placed | | 15,297 / 18,381 | 22,159 / 25,945 | 6,783 / 14,893 | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off size, placement |
| DRC and LVS | clean | clean | clean | clean | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off drc, lvs |
| Line and branch coverage | 90% | 100% / 97.9% | 99.2% / 99.1% | 99.1% / 98.3% | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 19 | 27 / 17 | 29 / 17 | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off mutants |
| Flat timing, func | met | SS setup +10.0 ps, FF hold +8.2 ps | | | `3c76e3f` (partitions), `91bb9f3` (tops), r09: `make flat-timing` |
| Clock spread over all port registers (flat) | 40 ps | 36.7 ps at SS, 34.0 ps at FF | | | `3c76e3f` (partitions), `91bb9f3` (tops), r09: `make flat-timing` |
| ECO slice: moved, added, removed, resized | at most 3% moved | 0.29%; 193, 124, 96 | | | `3c76e3f` (partitions), `91bb9f3` (tops), r09: sign-off frozen and goals, ECO |
| Project checks | pass | all passed (flat timing, targets, floorplan, four-state, scan shift, ECO equivalence, frozen ECO, 38 of 38 mutant proofs) | | | `3c76e3f` (partitions), `91bb9f3` (tops), r09: `make flat-timing check-targets check-floorplan fourstate scan-shift-all equiv-eco-hhd_slice scan-shift-eco-hhd_slice frozen-eco-hhd_slice mutant-proofs` |

With the slice's eight write gates held open in a copy of its routed DEF,
`signoff run --only power,goals` measured 74.7 mW and failed the slice's
60 mW goal (r09 record), so a gate left open fails the run although no bench
can see it.

![Routed slice of run r09](doc/images/hhd_slice.png)

*The routed slice of run r09: the memory clock gates stand in the row below
each macro pair's pin gap.*

## Targets and results


All figures are from run r08 at commit `7cab607`, whose sign-off runs recorded
`runs/signoff.csv` (console excerpts in `runs/signoff/`). Setup is at SS and
hold at FF, in `func` and `shift`.

### Base revision

| Item | Target | hhd_slice | hhd_rollup | hhd_top | Commit and run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | `7cab607`, r08: `signoff run` of each level |
| Setup slack at SS | 840 ps period, 5% OCV | +12.7 ps | +11.7 ps | +4.2 ps | `7cab607`, r08: sign-off slack |
| Hold slack at FF | 8 ps uncertainty | +6.5 ps | +4.9 ps | +8.0 ps | `7cab607`, r08: sign-off slack |
| Throughput (top bench) | 2 cycles a key | own bench | own bench | 2.00 | `7cab607`, r08: sign-off bench |
| Window end to its end word (top bench, worst) | 20,000 cycles | own bench | own bench | 1,563 | `7cab607`, r08: sign-off bench |
| Cells at synthesis | 117,000 placed in all (plan) | 15,275 | 22,018 | 6,793 | `7cab607`, r08: sign-off size |
| Cells placed (with taps, scan, buffers) | | 18,618 | 26,017 | 14,898 | `7cab607`, r08: sign-off placement |
| Die area | 10,800 / 14,750 / 76,300 um2 | 10,702.9 um2 | 14,448.4 um2 | 75,582.7 um2 | `7cab607`, r08: sign-off goals |
| Utilization of the core | 52% / 54% | 52.2% | 55.2% | | `7cab607`, r08: `make check-targets` |
| Top outline and channels | 2:1, channels at most 12 um | | | 2.000:1, 11.9 um widest | `7cab607`, r08: `make check-targets` |
| SLVT share | at most 28% | 10.2% | 6.1% | 5.8% (8.7% with four slices) | `7cab607`, r08: `make check-targets` |
| Static IR drop (level's share) | 1.2% / 1.2% / 1.8% | 0.96% | 0.47% | 1.25% | `7cab607`, r08: sign-off ir |
| Static IR drop, level with the top | 3% per rail | 2.21% | 1.72% | | `7cab607`, r08: `make check-targets` |
| Power (TT, bench workload) | | 91.2 mW (own bench) | 32.4 mW (own bench) | 409.7 mW (whole block) | `7cab607`, r08: sign-off power |
| DRC and LVS | clean | clean | clean | clean | `7cab607`, r08: sign-off drc, lvs |
| Line and branch coverage | 90% | 100% / 97.9% | 99.2% / 99.1% | 99.1% / 98.3% | `7cab607`, r08: sign-off coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 19 | 27 / 17 | 29 / 17 | `7cab607`, r08: sign-off mutants |
| Flat timing across the hierarchy | met | func SS setup +11.8 ps, FF hold +8.4 ps; shift met | | | `7cab607`, r08: `make flat-timing` |
| Clock spread over all port registers (flat) | 40 ps | 29.8 ps at SS, 35.6 ps at FF | | | `7cab607`, r08: `make flat-timing`, `make check-targets` |
| Every shape of the top within its die | all | | | all, in both revisions (1,825 pin, 1,258,830 via, 396,502 wire shapes) | `7cab607`, r08: `make check-floorplan` |
| Four-state reset, scan shift, floorplan | pass | pass (10, 20 and 68 chains) | | | `7cab607`, r08: `make fourstate`, `scan-shift-all`, `check-floorplan` |

The slice and the roll-up are judged by their own benches. The slice's bench
replays slice 0's share of the top workload's keys, so its power (91.2 mW)
stays that of the top's workload: release 1.0 measured 91.1 mW from the top
bench's activity of slice 0. The top's bench still tests the slices and the
roll-up where they stand.

The cell count is 15,275 x 4 + 22,018 + 6,793 = 89,911 at synthesis and
115,387 placed, against the plan's 117,000, with `WAYS` at the top of its
accepted range (8). The `cells` figure of each locked limits file (44,000,
38,000 and 20,000) is not an estimate: it is a ceiling of twice each level's
estimate (22,000, 19,000 and 10,000), which the size check allows 1.5 times,
because synthesis settings alone move a count by half. The limits are kept as
locked.

The top's setup slack fell from +11.0 ps (release 1.0) to +4.2 ps. Removing
the edge rows placed the top's own cells again and rebuilt its clock tree: in
flat timing the mean clock arrival at the top's port registers rose from 462
to 475.9 ps at SS (run r08 record).

### ECO revision

The ECO revision's slice is the routed base slice with the sticky rule added
by the ECO stage (`make eco-hhd_slice`). Its top is a database of its own
(`make eco-gds-hhd_top`): the base top's final database read against the ECO
slices' abstract, with their views and GDS. The roll-up is the same in both
revisions and passes as above.

| Item | Target | hhd_slice, ECO | hhd_top, ECO | Commit and run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | `7cab607`, r08: `signoff run -D variant=eco` |
| Setup slack at SS | 840 ps | +12.3 ps | +4.3 ps | `7cab607`, r08: sign-off slack |
| Hold slack at FF | 8 ps uncertainty | +6.5 ps | +8.0 ps | `7cab607`, r08: sign-off slack |
| Static IR drop (level's share) | 1.2% / 1.8% | 0.96% | 1.25% | `7cab607`, r08: sign-off ir |
| Line and branch coverage (ECO RTL) | 90% | 100% / 98.0% | 99.2% / 98.3% | `7cab607`, r08: sign-off coverage |
| Mutants caught, all / control (ECO RTL) | 26 of 30 / 14 of 20 | 29 / 19 | 29 / 17 | `7cab607`, r08: sign-off mutants |
| Mutants at other draws, all / control | 26 of 30 / 14 of 20 | `--seed 2`: 26 / 17, `--seed 3`: 29 / 18 (base: 26 / 17, 28 / 18) | | `56fcbd2` (RTL and bench as at `7cab607`), review draws made before r08 with `signoff run --only mutants --seed N`, not part of r08 (Verification, Level slice testbench) |
| Instances moved | at most 3% | 38, 0.20% of 18,669 | 0 | `7cab607`, r08: sign-off frozen and goals |
| Cells added, removed, resized | about 140 gates and 7 flops | 172 (7 flops), 121, 89 | 0, 0, 0 | `7cab607`, r08: sign-off frozen and goals |
| Nets rerouted | | 741 | | `7cab607`, r08: sign-off frozen |
| Equivalence with the patched RTL | proved | proved | | `7cab607`, r08: `make equiv-eco-hhd_slice` |
| Scan shift of the ECO netlist | pass | pass, 10 chains, 3,153 flops | | `7cab607`, r08: `make scan-shift-eco-hhd_slice` |
| Frozen clock tree (new sinks aside), pins, pin order, outline | unchanged | unchanged | | `7cab607`, r08: sign-off frozen |
| Frozen macros (place and orientation) and VDD and VSS grid | unchanged | unchanged (8 macros, 72,648 supply shapes) | | `7cab607`, r08: `make frozen-eco-hhd_slice` |
| Frozen netlist, placement, clock tree, base layers, pins, pin order, outline | unchanged | | unchanged | `7cab607`, r08: sign-off frozen |

![Routed ECO slice](doc/images/hhd_slice_eco.png)

*The ECO revision's slice of run r09, drawn by the flow.*

### Release bars

| Level and revision | `signoff run --release` | What it said | Commit and run |
|---|---|---|---|
| hhd_slice, base | `signoff run signoff/hhd_slice.toml --release` | SIGNOFF PASS | `7cab607`, r08: `make signoff-release` |
| hhd_rollup, both revisions | `signoff run signoff/hhd_rollup.toml --release` | SIGNOFF PASS | `7cab607`, r08: `make signoff-release` |
| hhd_top, base | `signoff run signoff/hhd_top.toml --release` | SIGNOFF PASS | `7cab607`, r08: `make signoff-release` |
| hhd_slice, ECO | `signoff run signoff/hhd_slice.toml -D variant=eco --release` | SIGNOFF PASS | `7cab607`, r08: `make signoff-release` |
| hhd_top, ECO | `signoff run signoff/hhd_top.toml -D variant=eco --release` | SIGNOFF PASS | `7cab607`, r08: `make signoff-release` |

## Open items and known limits

- Release 1.1 is not declared: the release run (`make signoff` from a clean
  checkout, then `make signoff-release`) has not been made. Run r09 judged
  each level on one build in this checkout.
- The macros' clock pins lead the registers' mean arrival by 3.4 to 9.2 ps in
  the slice (17.4 to 31.1 ps in release 1.0.1) and 24.5 to 34.4 ps in the
  roll-up, less than the 20 ps aimed at in the slice, because each macro's
  clock now passes its gate. Hold at the macro inputs is as good as before
  (r09 record).
- 15 scan pins of the top's own chains 60 to 67 moved along the south edge by
  0.05 to 1.54 um (same order, same layer), because the top's scan stitch
  places them after placement. Every partition pin is frozen at release
  1.0.1's place; the top's own scan pins are not.
- The power goal cannot be a sign-off `[[fault]]` (the command takes no goal as
  a fault's catch). The held-open run was made on the slice only; on the
  roll-up, the edited DEF gave a SPEF that the timer could not read.
- The roll-up's hold slack at FF is +1.7 ps, thinner than release 1.0.1's
  +4.9 ps.

- The top's setup margin is thinner than at release 1.0 (+4.2 ps against
  +11.0 ps at SS), for the reason given above.
- Only sticky thresholds 1 to 3 can ever drop a key, since a drop needs at
  least `T` x 2,097,152 keys into one set in one window (Interface, ECO
  revision). The customer's interpretations listed there await approval.
- Three runs of the roll-up's own bench, `wide_terms`, `unmasked_prefix` and
  `repeated_prefix`, send words that no slice sends and fail. They stay in the
  bench as listed misses and out of the sign-off list (Verification, Roll-up
  testbench).
- The sign-off's mutant check still counts the survivors that no output can
  show (top 26, 97, 103; slice 28, 98; roll-up 5, 19, 96, 98, 110). Each is
  answered by an equivalence proof that `make mutant-proofs` runs, under the
  model stated there: clock gates taken as load enables, scan held off, way
  memories cut at their pins. Top survivor 90 can be reached, but only with
  more than four million keys in one window, past the bench's 40 s
  (Verification, Mutants).
- The benches run close to their 40 s: in run r08 the top bench's runs took
  36.0 s (base) and 37.9 s (ECO) together, and the slice bench's ECO runs
  31.1 s.
- The slice bench's own gaps are listed in Verification, Level slice
  testbench.
- The top's static drop is measured with each partition's current drawn from
  its pins at the partition's centre, as the sign-off analysis does. The
  spread of that current over the partitions' supply pins was not modelled.
- The top's timing model leaves out exceptions that use `-to` or `-through`
  (Integration notes, Open items).

## RTL freeze

The base revision's RTL is frozen at commit `9f8ffda`, whose one change since
the first freeze (`8023e12`) keeps a reset register for each partition, for a
reason that the floorplan review gave. The ECO revision's RTL is the base RTL
with `eco/hhd_slice_sticky.patch`. The outlines are those of the die-area goals:

| Level | Die outline (from the layout) | Area | Goal | Commit and run |
|---|---|---|---|---|
| hhd_slice | 133.92 x 79.92 um | 10,702.9 um2 | 10,800 um2 | `7cab607`, r08: sign-off goals |
| hhd_rollup | 84.672 x 170.64 um | 14,448.4 um2 | 14,750 um2 | `7cab607`, r08: sign-off goals |
| hhd_top | 388.80 x 194.40 um | 75,582.7 um2 | 76,300 um2 | `7cab607`, r08: sign-off goals |

## Using the repository

You need the installed tools of the chip machine: the sign-off command
`signoff` (the project's sign-off: only its SIGNOFF PASS signs a level off),
the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst), Verilator, OpenROAD
and KLayout, and Python 3 with pytest (`PYTHON3` names the interpreter, `python3` by default; `.ci/run` sets it to the system's `/usr/bin/python3`, for which it installs pytest).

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
| `make fourstate`, `make scan-shift LEVEL=...`, `make flat-timing`, `make check-targets`, `make check-floorplan` | The project's own checks of what `signoff` does not judge. `check-floorplan` also holds every wire, via and pin shape of the top's routed layout, in both revisions, within its die. |
| `make frozen-eco-hhd_slice` | The ECO slice's macros (place and orientation) and every VDD and VSS shape against the routed base slice, which the sign-off's frozen keys cannot judge while cells move. It also spoils a copy of the ECO layout twice (one macro moved, one strap removed) and fails unless each copy fails. |
| `make mutant-proofs` | The equivalence proofs of the surviving mutants that no output can show, each with a control that must fail (`tests/proofs`). |
| `scripts/power_by_cause.py RUN --limits signoff/LEVEL.limits.toml` | A sign-off run's power broken down by cause (macro clock pins, fixed macro power, registers, clock tree, logic, leakage); `--compare OLD NEW` gives a before-and-after table. It fails unless the rows add up to the run's `power_mw`. |
| `scripts/released_pins.py DEF RELEASE OUT.tcl` | The generator of `flow/LEVEL/released_pins.tcl`, the partitions' pin places of release 1.0.1 (from run r08's routed DEFs), which the floorplan puts every signal pin back to. |
| `tests/faults/hold_gates_open.py DEF PATTERN` | Holds the matching memory clock gates of a routed DEF open (test enable tied high), for showing that the power goal fails (run r09 record). |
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
