# Onitsha-ATL

Onitsha-ATL is the scanline active-triangle list engine of an avionics
display processor. It takes 256-bit triangle records from triangle setup,
keeps up to 1,536 triangles in three lanes of four 512 x 64 SRAMs each,
and emits one 224-bit span per covered line in submission order, for a
1280 x 1024 display at 60 Hz with four anti-aliasing sub-rows. It is one
flat block, `atl`, on IHP SG13G2 at 125 MHz with 14 SRAM macros, in two
revisions: the base revision and an ECO revision that adds the cull of
empty spans behind a new `CULL_EN` bit.

![Routed design](doc/images/atl_route.png)

The picture (drawn by OpenROAD with `make doc-image`) shows the base
revision of run53, the base layout of releases 1.3 and 1.4: the 12
record memories in three lane columns with the two inner channels
between them, the two bucket memories at the top, and the routing,
mostly on Metal5 across the bands.

**Status: release 1.4** is the signed-off release: commit 9b5cb19
(9b5cb19095de2d9f11ad1862b017a0fdd7690c83) on main, whose figures fill the tables below (signoff-09,
runs/signoff_09.rst; release notes in doc/release_notes.rst). Its build
inputs are those of de99020, and the later commits add documents and
records (up to 64f75fc, a documents-only revision of the two
specifications' line timing with culls). It mends the ECO revision's line timing with `CULL_EN` set:
culled records no longer hold up the merge. The base revision is release
1.3's (run53, unchanged), and the metal-only ECO was built again on it
(eco-32). One own check is open and listed in signoff/pending: the
hand-off models' setup of three ring input bits reads up to 16.8 ps
above the read-back (below). Release 1.3 is commit 91ed141
(91ed1415e3d0f67fce8a99ed1965e8ed412e6170), release 1.2 commit a102033
(a10203382d7401c94081a10131bc79c976b03a3b), release 1.1 commit a699065
(a699065e66867842b04efce7f7506e736191d2d0) and release 1.0 commit
254fd02 (254fd02cb3275751810ce0b23cf65b78e5f4212e); no tag names them.
Each release builds, with its own ECO revision, from a clone checked out
at its commit (`git checkout 91ed141`, then `make signoff`): release
1.1's ECO revision is the placement ECO of that commit (189 cells added
on its base), releases 1.2 to 1.4 have the metal-only ECO.

## Release 1.4

In the ECO revision with `CULL_EN` set, a culled record now enters its
lane's span queue as a skip entry, marked in its first `xl` by a value
above the clamp, and the merge takes it in sequence order and leaves it
out of the output stage (Onitsha-ATL specification, section 13.4).
Before, a culled record pushed nothing, so the merge, which takes a head
only when every lane's head is valid, waited while a lane visited culled
records. The bench case `cull_line` times the line of the table below
(runs/cull_timing_01.rst).

| Line, ECO revision, `CULL_EN` set | Interface specification, section 5.3 | Release 1.3 | Release 1.4 |
|---|---|---|---|
| 1,536 triangles, lane 0's 512 culled | first span within 40 cycles, complete within 1,600 | first span 1,042 cycles, last 2,178 cycles after `line_start` | 20 and 1,554 cycles |
| The same, lane 0's first 256 culled | the same | 530 and 1,865 cycles | 20 and 1,554 cycles |

The base column is run53, which release 1.4 does not change, and the
ECO column is eco-32. The sign-off figures of both come from signoff-09
on the build of de99020, and the ECO's own-check figures from that
build. The base's own-check figures are release 1.3's on run53; the CI
rehearsal of de99020 rebuilt run53's final.def byte for byte and passed
the same own checks on it (reset-timing again 291 and 229).

![Spare islands](doc/images/atl_spares.png)

The spare picture (`make doc-spares`) was drawn on run47 of release
1.2. The islands are fixed in the floorplan, at the same places in
run53.

| Target | Specification | Base with spares (run53) | Metal-only ECO (eco-32) |
|---|---|---|---|
| Line timing with culls | the bounds of the interface specification, section 5.3, with `CULL_EN` set | \- | `cull_line` passes (table above); all 12 ECO bench runs pass |
| Reset crossings | no register samples a value that another domain's reset or load is changing | `make reset-timing`: both swept runs pass (291 and 229 violations, all at synchronizer first stages or inside a reset); release 1.2's netlist fails both | `make reset-timing-eco`: both pass (292 and 185) |
| Spares | twice the trial count at each site, about 2 to 2.5% | 1,395 in 80 islands, 2.46% of 56,748 placed instances without fill; every rule held (`make check-spares`) | 4 flops and 80 gates of the change on spares, 6 of them farther than 250 um; 43 spare buffers and 15 spare trades from the mapping's timing steps, 23 fix steps on 18 nets |
| Cells added, removed, resized or moved | none in the ECO | \- | 0 each; the cell goal reads 0 (at most 300) |
| Frozen base | placement, clock tree and front-end layers kept | \- | `frozen` 7 of 7 with `base_layers`, placement and clock_tree |
| Unchanged nets | wiring equal to the base's | \- | 5,109 clock and 51,177 signal nets equal to the base's after the held route, 5,109 and 51,173 after the fix's route (18 nets changed there); 396 nets rerouted in all (`frozen`) |
| Front-end masks | equal to the base's | \- | front-end layers the same; Metal1 to Metal5 and Via1 to Via4 changed (`make mask-diff`, runs/mask_changes_14.txt) |
| Setup, slow corner | +0.10 ns (base), 0 (ECO, +0.05 aimed) | +0.1134 ns | +0.0724 ns |
| Hold, fast corner | +20 ps | +32.2 ps | +32.4 ps |
| Clock skew with derates | at most 0.6 ns at every corner and mode (0.55 aimed at the slow corner) | 0.546 / 0.553 ns slow, 0.386 / 0.393 typical, 0.294 / 0.281 fast (rise / fall) | 0.554 / 0.550 ns slow (the base's tree) |
| Clock insertion, slow corner | at most 3.0 ns | 2.646 / 2.669 ns | the base's tree |
| Loop memories | ahead of their flops within 0.4 ns, no delay inside a lane loop | 0.193, 0.186 and 0.240 ns ahead in lanes 0 to 2 (`make check-clock`); 0 hold delays in the three loops (`make check-loop-delay`) | 0.199, 0.187 and 0.239 ns; 0 hold delays |
| Global-route overflow | none | 0 | \- |
| Router violations, antennas | 0 | 0, 0 | 0, 0; both held routes clean |
| Reset and test trees | slew within 0.5 ns | worst 0.385 ns (scan_en); status reset 0.253 ns | \- |
| Scan | 16 core chains within 5% | 17 chains shift, 4,472 bits (core chains of 672 and 673 flops, ring 75) | the same on the ECO netlist |
| Equivalence | proven | proven with the spares present; a changed gate refused | proven against the patched RTL; a changed gate refused |
| Hand-off views | models within 10 ps or 1 % of the read-back | 2,031 of 2,034 arcs at the slow corner and 2,032 at the typical one within it; ring_in_data[5] to [7] setup up to 16.3 ps over (open, `own:views`) | the same three arcs, up to 16.8 ps |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed; `--release`: SIGNOFF PASS, 31 passed | SIGNOFF PASS, 32 passed; `--release`: SIGNOFF PASS, 32 passed |

What changed in the ECO's layout for it (runs/cull_timing_01.rst): the
change takes 80 gates on spares (145 at release 1.3),
and the fix now lists a net that a spare buffer's removal empties as
renamed to the buffer's input net, which had stopped eco-31. Release
1.3 (runs/resets_01.rst) had laid out both revisions again for the ring
node's reset fix.

The placement ECO of release 1.1 (flow/atl/eco.tcl) stays in the tree,
outside the build and CI, for the fallback that the plan allows. It runs
at commit a699065 (release 1.1), and `make eco` no longer runs it.

## Closed and open

Closed at release 1.4:

- The ECO revision meets the line timing of the interface specification
  (section 5.3) with `CULL_EN` set: culled records enter the span queues
  as skip entries that the merge takes and drops. The bench case
  `cull_line` fails on release 1.3's ECO RTL and passes on this one, and
  the bench holds every timed line to the 40-cycle first-span bound.
- The interface specification gives the line timing with culled
  triangles in section 8.2, to which section 5.3 points: such a line can
  complete later than 8 cycles after its last span, and its first span
  can come later than 40 cycles when triangles are culled ahead of it
  (the second since 64f75fc, a documents-only commit after the release
  commit; specification section 13.4 says the same of the merge).
- The metal-only ECO built again on run53 (eco-32) and signed off
  (signoff-09): it reuses the base's front-end layers, adds and moves no
  cell, and keeps every unchanged net's wiring, clock nets included. Its
  setup at sign-off is +0.0724 ns, over the +0.05 ns aimed for.

Closed at release 1.3:

- Both reset crossings of the ring node are mended in both revisions,
  with a bench case for each (`core_reset` and `ring_reset` runs) and a
  timed netlist check that fails on release 1.2's layout and passes on
  both revisions since; the crossing configuration names the status
  side's synchronizer of `rst_n`.
- Every base target of release 1.2 holds (table above): setup, hold,
  skew within 0.6 ns at every corner and mode, insertion, the loop
  memories' windows, no delay inside a lane loop, no global-route
  overflow, no router violation, the reset and test trees, the scan
  chains, equivalence with the spares present.
- The interface specification is corrected on line completion and line
  start, and states the rules that a testbench needs.

Open at release 1.4, each with its figure:

- `own:views` (signoff/pending): `check-views` compares 2,034 model arcs
  at each corner with the block's own port timing; the setup of
  `ring_in_data[5]`, `[6]` and `[7]` to `ring_clk` (rise) reads 10.3 to
  16.8 ps above it at the slow corner and 12.0 to 13.6 ps at the typical
  one, against 10 ps or 1 %, in both revisions. The model is the more
  pessimistic, the database's worst endpoint is `u_ring.select_ok`, and
  the cause in the model writer was not found. CI counts it as a listed
  miss, and `make signoff` exits non-zero while it fails.
- The 0.55 ns skew aim is met on the base's rising edges (0.546 ns) and
  missed on its falling edges by 0.003 ns, and in the ECO revision met on
  its falling edges (0.550 ns) and missed on its rising edges by
  0.004 ns (0.554 ns); the 0.6 ns limit is met.
- Insertion delay 2.669 ns with derates at the slow corner, under the
  3.0 ns limit and over the 2.0 ns aimed for.
- Four mutants survive in the base (the sign-off's draw; the bars are
  met): the ring's configuration request dropped after one ring cycle, a
  stepper stage's gated clock taken from lane 0's frame-bit gate, lane
  1's frame-bit group 3 enabled from the inverted allocation, and, new
  with this release's code, the ring's resend flag never cleared
  (`cfg_resend` loaded with 1 at `cfg_load`), which makes the ring side
  send the same `CTRL` value again and again. No port shows any of them
  at the specified clocks in a zero-delay simulation: the copies that
  the last one adds carry the value the core already holds, and a write
  still reaches the core within the specified 10 `ring_clk` cycles
  (release notes, section 1.3). Five of the ECO's 30 aimed mutants
  survive for the reasons in eco/mutants.toml, argued and not proven:
  three of release 1.3, and the merge's output and skid registers loaded
  on a skip entry, which neither register's valid bit shows.
- The zero-delay bench cases of the two crossings pass on release 1.2's
  RTL too: only the timed netlist check shows the faults, and the second
  one shows at no port in any simulation.
- The 8-cycle line-completion bound of the interface specification was
  taken from the defect report's analysis; a probe over the bench's runs
  measured at most 4 cycles and did not reach the credit-wait case.
- No bench case times a line whose first triangles are culled, so the
  first-span delay that section 8.2 of the interface specification
  allows there (up to two cycles for each triangle culled ahead) was not
  measured here; the figures of 64f75fc's commit message (K + 19 cycles
  for K culled in rotation, 418 cycles for 200 culled ahead in one lane)
  are those of the defect report, and the bound rests on reasoning: a
  lane visits one record every two cycles and the merge takes one head a
  cycle.
- The ECO bench holds the 1,600-cycle bound only on lines that visit all
  1,536 records, and sees a line's completion only through the next
  line's first span, so a completion late by less than about 22 cycles
  would pass. The wait that it allows after a line's last span for the
  culled records behind it (4 cycles each) is its own figure, since the
  interface specification gives none.
- The ECO's fix pass took one spare buffer out and put it back in 17 of
  its 23 kept steps, each judged a gain on estimates, and used all 600
  of its trials (eco-32, runs/cull_timing_01.rst). The routed result
  meets its target.
- OpenSTA's `report_clock_skew` is not the project's measure (it falls on
  a register into a clock gate's clock pin, which the gates' early clock
  makes by design; 1.857 ns read on run28).
- Power under the workload is 53.5 mW (53.6 mW in the ECO revision); no
  power target is specified.
- DRC does not judge density, and no metal fill is placed; both are left
  to the chip.
- The static IR drop (0.103 % on VDD, 0.109 % on VSS, in both revisions) is computed with ideal
  supplies on the block's TopMetal1 pins; the chip's bumps are not known
  here.
- The lock check reads N/A in a clone outside the project's folder,
  which has no locked copy to compare with.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the sources (lock, design, bench,
coverage, mutants), the ECO revision's bench and its refusal of the base
RTL, the flow at full size through detailed routing and the GDS, the
layout's sign-off checks, the ECO layout stage with its layout's sign-off
checks (frozen base, goals), equivalence of both revisions' routed
netlists, the own checks with their bad inputs, and the hand-off views of
both revisions (read-back, manifest, and the sign-off's rebuilt check),
and the timed reset-crossing check of both revisions with its bad
inputs, and ends with a line `ci: N passed, N failed, N listed misses`. An own
check that signoff/pending lists as `own:NAME` still runs and prints,
counts as a listed miss, and fails CI once it passes, so that its row is
removed. The latest rehearsal, a clean clone of de99020 (the build
inputs of release 1.4) with an empty HOME on four cores beside the
release sign-off, gave "ci: 47 passed, 0 failed, 1 listed misses" (the
listed miss is `own:views`) in 97 min, both final.def files equal to the
working build's (run53 and eco-32); the ECO stage took 40 of those
minutes. At release 1.3 a clean clone of 91ed141 gave the same line in
82 min, and at release 1.2 a clean clone of a102033 gave "ci: 45
passed, 0 failed, 0 listed misses" in 50 min. Earlier rehearsals: a
clean clone of 25334e2 (run47 and eco-26) gave "ci: 42
passed, 0 failed, 3 listed misses" in 44 min (the clock checks of both
revisions and the reset trees, then listed); a clean clone of a699065
(release 1.1) "ci: 37 passed, 0 failed, 0 listed misses" in 46 min; and
at release 1.0 (commit 254fd02) "ci: 35 passed, 0 failed, 2 listed
misses" (the two clock checks).

`make signoff` builds both revisions from a clean checkout to the GDS,
builds their hand-off views, runs the own checks of each and the whole
sign-off of each, one after the other (`signoff run signoff/atl.toml`,
then `signoff run signoff/atl_eco.toml`). It exits non-zero while a
listed own check fails, so at release 1.4 it exits 1 on `own:views`.
From a clean checkout of commit a102033 (release 1.2) it took 116 min
(signoff-07), exited 0 and rebuilt both revisions' final.def byte for
byte. At releases 1.3 and 1.4 the whole sign-off of each revision was
run on the working build (signoff-08, signoff-09), and the CI
rehearsal's clean build stands in for the clean-checkout rebuild of both
final.def files.
Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `balance`, `final`, `gds`, `eco`, `eco-bench`, `eco-mutants`, `mask-diff`, `views-all`,
`check-views-all`, `manifest-all`, `check-manifest-all`,
`commit-views-all` (copies the views and manifests into views/),
`check-floorplan`, `check-clock`, `check-trees`, `check-loop-delay`,
`check-tm2`, `scan-check`, `xcheck`, `equiv`, `reset-timing`
(`BUILD=DIR` for any layout folder), their `-eco` twins,
`congestion-map`, `image STAGE=final`, and `make model` for the protocol
models (outside CI). Every stage writes under `build/`, and a stage is
redone only when the content of its inputs changes.

## Own checks

Each check below is seen to fail on its bad input in its `test-` target
or in the same target, and fails on a missing or unreadable input. The
ECO revision runs the same checks on its own database (eco/checks.mk).

| Check | What it holds | Script |
|---|---|---|
| Floorplan | utilization, keep-outs, pin sides, macro orientation and gaps, routing layers, scan settings | scripts/check_floorplan.py |
| Clock | insertion delay and skew over every sink, memory clock pins included, at each corner and mode; each memory on the branch of its read registers and at most 0.4 ns ahead, a loop memory ahead of its flops | scripts/clock_report.py |
| Trees | worst slew of every reset and test-port tree at the slow corner | scripts/check_trees.py |
| Lane loop | no hold delay cell on a path from a loop register to word 0's address | scripts/check_loop_delay.py |
| TopMetal2 | TopMetal2 empty in the GDS, with the kit's TM2.bR spacing measured | scripts/check_tm2.py |
| Scan | a pattern shifted through all 17 chains of the routed netlist | tests/scan |
| Four-state | no control output unknown after reset | tests/xcheck |
| Equivalence | the routed netlist equal to the RTL (the patched RTL for the ECO) | tools/equiv.mk, tools/eco.mk |
| Views | LEF pins against the netlist's ports, model arcs against the block's own port timing | scripts/check_views.py |
| Manifest | every hand-off view's size and hash against the committed manifest | scripts/views_manifest.py |
| ECO bench | the ECO bench refuses the base RTL | eco/eco.mk |
| Spares | every spare's type, island, ties, open output, clock, reset tree and scan chain, and the population | scripts/check_spares.py |
| ECO held route | router violations, held nets moved and antennas of each held route of the ECO | scripts/check_eco_route.py |
| ECO splice | every unchanged net's wiring and every component equal to the base's after each route of the ECO | scripts/eco_splice.py |
| Mask change list | the base's and the ECO's GDS XORed layer by layer; any front-end difference fails | scripts/mask_diff.py |
| Reset crossings | the routed netlist with SDF delays and timing checks under two swept reset cases; a violation passes only at a synchronizer's first stage or inside a reset | tests/timing, tools/timing_check.py |

## Tools

The project needs the sign-off command `signoff`, which judges the design,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), which also says
which tool runs each step. KLayout merges the GDS and runs the TopMetal2
check, OpenROAD draws the pictures, Verilator runs the bench for the
sign-off command, and rumur checks the protocol models.

## Documents

- doc/spec.rst: the specification, with units, storage formats, the lane
  loop, floorplan, clocking, size and the ECO revision.
- doc/interface.rst: ports, formats, registers and behaviour at the
  boundary, the ECO revision's cull included.
- doc/integration.rst: what the block needs from the chip, and how the
  two revisions differ.
- doc/design_review.rst: the review findings and what covers each.
- doc/release_notes.rst: each release, what it signed off and what it
  leaves open.
- views/README.rst: the committed hand-off views and their manifests.
- tests/README.rst: the own checks' bad inputs and benches.
- runs/README.rst: the table of runs, with a record of each;
  runs/signoff_09.rst holds release 1.4's sign-off reports,
  runs/signoff_08.rst release 1.3's,
  runs/signoff_07.rst release 1.2's, runs/signoff_06.rst release 1.1's
  and runs/signoff_05.rst release 1.0's; runs/mask_changes_14.txt,
  runs/mask_changes_13.txt and runs/mask_changes_12.txt are the mask
  change lists of releases 1.4, 1.3 and 1.2.
