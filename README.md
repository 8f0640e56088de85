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
revision of run28, whose final.def the release 1.1 build rebuilt byte for
byte: the 12 record memories in three lane columns with the two inner
channels between them, the two bucket memories at the top, and the
routing, mostly on Metal5 across the bands.

**Status: release 1.1** is the signed-off release: commit a699065
(a699065e66867842b04efce7f7506e736191d2d0) on main, whose figures fill the
targets table below (signoff-06, runs/signoff_06.rst; release notes in
doc/release_notes.rst). Release 1.0 is commit 254fd02
(254fd02cb3275751810ce0b23cf65b78e5f4212e). Either release builds, with
its own ECO revision, from a clone checked out at its commit (`git
checkout a699065`, then `make signoff`); release 1.1's ECO revision is
the placement ECO of that commit.

**Work towards release 1.2 (not signed off)**: main now carries spare
cells in the base and a metal-only ECO built from them (section
"Release 1.2 work" below). Its figures come from the working build of
commit f759398 (base run47) and the ECO trial eco-27 of commit
8a6cdeb (runs/spares_01.rst sections 7 and 8, runs/eco_02.rst sections 6
and 7); its open items keep it from release.

## Release 1.2 work

Release 1.2 ships the ECO revision as a metal-only change on a base that
carries spare cells (Onitsha-ATL specification, sections 13.7 and 14).
What has landed, with its figures from the working build of run47 and
its ECO trial eco-27:

![Spare islands](doc/images/atl_spares.png)

| Target | Specification | Base with spares (run47) | Metal-only ECO (eco-27) |
|---|---|---|---|
| Spares | twice the trial count at each site, about 2 to 2.5% | 1,395 in 13 site and 67 field islands, 2.43% of 57,506 placed instances; every rule held (`make check-spares`) | 4 flops and 144 gates taken, all but 13 within 250 um of their cells' places; 68 spare buffers from the mapping and its 18 timing steps, three more from the fix; 59 free spares under clock wiring left alone |
| Cells added or moved | none in the ECO | \- | 0 and 0 (sign-off's goal reads 0, so-eco27; the splice found every component equal) |
| Unchanged nets | wiring equal to the base's | \- | 5,124 clock and 51,846 signal nets equal to the base's after both routes; 555 nets changed by the held route (10 of them released neighbours) and 10 by the fix |
| Front-end masks | equal to the base's | \- | front-end layers unchanged; Metal1 to Metal5 and Via1 to Via4 changed (`make mask-diff`) |
| Setup, slow corner | +0.10 ns (base), 0 (ECO, +0.05 aimed) | +0.4103 ns (sign-off so-base47) | +0.2336 ns (sign-off so-eco27) |
| Hold, fast corner | +20 ps | +33.3 ps (sign-off so-base47) | +33.6 ps (sign-off so-eco27) |
| Clock skew, slow corner | at most 0.6 ns (0.55 aimed) | 0.648 / 0.604 ns rise / fall (over) | 0.659 / 0.604 ns (the base's frozen tree, over) |
| Clock insertion, slow corner | at most 3.0 ns | 2.827 / 2.835 ns | the base's tree |
| Reset and test trees | slew within 0.5 ns | 0.506 ns on the status reset tree (over); the rest within | \- |
| Global-route overflow | none | 0 | \- |
| Router violations, antennas | 0 | 0, 0 (sign-off) | 0, 0 (sign-off so-eco27; both held routes clean) |
| Equivalence | proven | proven with the spares present | proven against the patched RTL; a changed gate refused |
| Sign-off | SIGNOFF PASS | 30 checks passed; `record` failed, since runs/signoff.csv still holds release 1.1's figures (so-base47) | 16 checks run (so-eco27): 15 passed, `frozen` with `base_layers`, `goals` (0 cells changed), `equiv`, `crossings`, `electrical`, `routing` among them; `slack` passed and failed only on its stale pending row, since removed |

Open before release 1.2, each listed in signoff/pending where a check
judges it:

- The base's clock skew at the slow corner is 0.648 / 0.604 ns, over
  the 0.6 ns limit by 48 and 4 ps: the early end is lane 0's loop
  memory, whose lead the balance stage trims to the least its windows
  and hold allow, the late end a register of lane 1's span queue
  (`own:clock`, `own:clock_eco`). Run37, before the base changes of
  runs 39 to 47, read 0.596 / 0.568 ns.
- The status reset tree's slew is 0.506 ns at one buffer's input, 6 ps
  over its limit (`own:trees`).
- runs/signoff.csv still holds release 1.1's figures; the base's
  `record` check fails on setup, area, wire length, power and excepted
  endpoints until it is renewed from the release build.
- Three base mutants survive, each with its reason in the release notes;
  a test added this release kills a related mutant (a frame-bit group of
  a full lane).
- Section 5 of the release work (a clean-checkout `make signoff`, the
  `--release` runs, the renewed record, views of the release build and
  release notes 1.2) has not started.

What moved the ECO from -0.615 ns (eco-14) to +0.2336 ns at sign-off: spare
drivers chosen by a delay model; timing steps after the mapping that
trade spares, take buffers away and add them (on base nets too) along
failing paths; a fix on the routed change's own extraction, aiming 0.30
ns above zero; and, in the
base, lane 1's `s2_past_last` fixed between its compares and its loads
and the `s2_gt` registers held to 1.3 ns of extra setup uncertainty
while the layout repairs, so that the compares' results that the change
reads come early. The held route now releases held nets near a
violation and ends clean, and a high constant comes from a free spare
inverter where no base tie net has room.

The placement ECO of release 1.1 (flow/atl/eco.tcl) stays in the tree
for the fallback that the plan allows, but `make eco` no longer runs it.

## Closed and open

Closed at release 1.1:

- Clock skew over every sink (runs/cts_04.rst to runs/cts_06.rst): the
  designed distribution reads 0.532 / 0.563 ns (base) and 0.531 / 0.559
  ns (ECO) at the slow corner, rise / fall, within 0.6 ns at every corner
  and mode; `own:clock` and `own:clock_eco` left the pending list, which
  is now empty.
- Fanout of the top tree's channel buffers: 12 and 9 loads on the first
  designed tree (run18), now 7 and 7 with a copy of each taking the
  middle column's taps, made on the routed design (run28); sign-off's
  electrical check passes in both revisions.
- Both revisions signed off, with and without `--release`, from one
  clean-checkout build of the release commit (signoff-06), with the
  other targets of release 1.0 held: setup +0.1877 ns (base) at the slow
  corner, hold +43.7 ps at the fast corner, no delay inside a lane loop,
  no global-route overflow, 0 router violations, reset and test-port
  slews within 0.5 ns, all 17 scan chains shifting.
- The ECO revision rebuilt by its script on the new base: 189 cells
  added, none moved, its tree the base's, equivalence proven.
- Hand-off views of both revisions rebuilt and committed, with manifests
  that the clean build reproduced.

Open at release 1.1, each with its figure:

- The 0.55 ns aimed for at the slow corner is met on rising edges and
  missed on falling edges by 0.013 ns (base) and 0.009 ns (ECO). The
  earliest sinks are the loop memories, 0.15 to 0.22 ns ahead of the
  registers, bound by hold from lane 0's loop registers and by the fast
  lead window; falling edges of the delay cells run about 0.03 ns later
  (runs/cts_06.rst).
- Insertion delay 2.76 ns with derates at the slow corner, under the 3.0
  ns limit and over the 2.0 ns aimed for.
- The ECO revision keeps its setup by 5 ps at sign-off (+0.0050 ns), on
  lane 1's `s2_past_last`, a path that crosses two memory rows through
  the patch's cells.
- OpenSTA's `report_clock_skew` reads 1.857 ns at the slow corner, on a
  register into a clock gate's clock pin, which the gates' early clock
  makes by design; the project's measure is the one above.
- Power rose from 49.4 mW to 52.2 mW (14.7 mW in the clock) with the
  designed tree; no power target is specified.
- Three mutants survive in the base, each with a case aimed at it (the
  ring's configuration request dropped after one ring cycle, one
  frame-bit group of lane 1 clocked from the inverted allocation, one
  stepper stage's gated clock inverted); no port shows them in a
  zero-delay simulation at the specified clocks. Three of the ECO's
  aimed mutants survive for the reasons in eco/mutants.toml, argued and
  not proven.
- DRC does not judge density, and no metal fill is placed; both are left
  to the chip.
- The static IR drop is computed with ideal supplies on the block's
  TopMetal1 pins; the chip's bumps are not known here.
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
and ends with a line `ci: N passed, N failed, N listed misses`. An own
check that signoff/pending lists as `own:NAME` still runs and prints,
counts as a listed miss, and fails CI once it passes, so that its row is
removed. A clean clone of commit df3f2a4 with an empty HOME gave "ci:
41 passed, 1 failed, 3 listed misses" in 53 min on eleven cores; the
failure, the manifests' source commit, is mended in ac35d83, on which the
manifest check passes, and the misses are the clock checks of both
revisions and the held route (signoff/pending). Both final.def files of
that run equal the working build's (run35 and eco-05). A second
rehearsal, on a clean clone of 0171660 after the mapping change
(eco-06), gave "ci: 42 passed, 0 failed, 3 listed misses" in 41 min on
eleven cores, its ECO final.def equal to the working build's. A clean clone of f2566bc (run37 and eco-14) gave "ci: 44 passed,
0 failed, 1 listed misses" in 63 min on eleven cores (the held route's
check, own:eco_route; the ECO's four route rounds take 35 min), both
final.def files equal to the working build's. A clean clone of 25334e2
(run47 and eco-26) gave "ci: 42 passed, 0 failed, 3 listed misses" in 44
min on eleven cores with an empty HOME (the clock checks of both
revisions and the reset trees, signoff/pending), both final.def files
equal to the working build's of that commit; the later commits (the
fix's 0.30 ns aim, eco-27, its views and records) were not rehearsed. A
clean clone of
commit a699065 with an empty HOME passed CI
with "ci: 37 passed, 0 failed, 0 listed misses" in 46 min, on five
cores while a sign-off ran beside it. At release 1.0 (commit 254fd02)
the same rehearsal gave "ci: 35 passed, 0 failed, 2 listed misses" (the
two clock checks).

`make signoff` builds both revisions from a clean checkout to the GDS,
builds their hand-off views, runs the own checks of each and the whole
sign-off of each, one after the other (`signoff run signoff/atl.toml`,
then `signoff run signoff/atl_eco.toml`). It exits non-zero while a
listed own check fails. From a clean checkout of commit a699065 it took
136 min (signoff-06), exited 0 and rebuilt both revisions' final.def
byte for byte (run28 and its ECO).
Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `balance`, `final`, `gds`, `eco`, `eco-bench`, `eco-mutants`, `views-all`,
`check-views-all`, `manifest-all`, `check-manifest-all`,
`commit-views-all` (copies the views and manifests into views/),
`check-floorplan`, `check-clock`, `check-trees`, `check-loop-delay`,
`check-tm2`, `scan-check`, `xcheck`, `equiv`, their `-eco` twins,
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
  runs/signoff_06.rst holds release 1.1's sign-off reports and
  runs/signoff_05.rst release 1.0's.
