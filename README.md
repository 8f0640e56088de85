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
commits f84a599 (base) and b6fd5ca (ECO) (runs/spares_01.rst and runs/eco_02.rst); its open items keep
it from release.

## Revisions

| Revision | Sources | Layout | ID |
|---|---|---|---|
| Base | rtl/, model/, tb/ | `make gds` into build/atl | 0xA1 |
| ECO | the base with eco/rtl.patch, eco/model.patch and eco/tb.patch applied in build/eco/src | `make eco` on a copy of the base's routed database, into build/atl_eco | 0xA2 |

The ECO revision culls a triangle on a line where its stepped right edge
lies at or left of its left edge on all four sub-rows, when `CULL_EN`
(bit 1 of `CTRL`) is set (Onitsha-ATL interface, section 8; Onitsha-ATL
specification, section 13). The base revision's RTL, scripts and database
stay as they are.

## RTL freeze

The RTL was frozen at commit 9a21c0e, the last commit that changed a file
under `rtl/`. From there on every RTL change needs a reason from a report,
a review or a failing test, given in its commit. The outline is derived
from the placed area at 60% utilization and a 3:2 aspect (1.018 mm2 of
cells and 2.101 mm2 of memories at placement) and is fixed with the
freeze:

| Figure | Value |
|---|---|
| Core | 2,790.2 x 1,863.5 um (5.200 mm2) |
| Die | 2,810.4 x 1,886.2 um (5.301 mm2) |
| Utilization at placement / after routing | 60.3% / 63.3% (signoff-06) |

## Targets and results

Every figure below is from signoff-06: `make signoff` in a clean clone
of commit a699065, which built both revisions (final.def of each equal
to run28's and its ECO's), ran the own checks of each, and ran the
sign-off of each (runs/signoff_06.rst). "Sign-off" marks the sign-off
command's figures; the others come from the own checks and the flow's
reports of that build. Flow timing reads the extraction scaled to
each corner's wire load, as sign-off does, with 5% derates; it is the
func mode unless the row says otherwise.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Full line, 1,536 triangles active | at most 1,600 cycles | 1,554 cycles (sign-off bench) | 1,554 cycles with `CULL_EN` clear, 1,363 with it set (sign-off bench) |
| First span after `line_start` | at most 40 cycles | 18 cycles worst (sign-off bench, workload) | 18 cycles worst, with `CULL_EN` clear and set (sign-off bench, workload) |
| Setup WNS, func, slow / typical / fast | 0 or better (+0.10 ns kept at slow for the base) | +0.1877 / +1.7710 / +2.3070 ns (sign-off) | +0.0050 / +1.7700 / +2.3069 ns (sign-off) |
| Setup WNS, shift, slow / typical / fast | 0 or better | +2.4800 / +4.4873 / +5.6108 ns (sign-off) | +2.4731 / +4.4834 / +5.6094 ns (sign-off) |
| Hold WNS, slow / typical / fast (both modes) | +20 ps or better | +0.1511 / +0.0895 / +0.0437 ns (sign-off) | +0.1572 / +0.0933 / +0.0455 ns (sign-off) |
| Clock insertion delay, every sink (rise / fall) | at most 3.0 ns (2.0 ns aimed for at slow) | 2.733 / 2.760 ns slow, 1.760 / 1.791 ns typical, 1.230 / 1.245 ns fast | 2.736 / 2.760 ns slow, 1.760 / 1.794 ns typical, 1.229 / 1.240 ns fast |
| Clock skew, every sink (rise / fall) | at most 0.6 ns (0.55 ns aimed for at slow) | 0.532 / 0.563 ns slow, 0.359 / 0.380 ns typical, 0.271 / 0.279 ns fast | 0.531 / 0.559 ns slow, 0.357 / 0.380 ns typical, 0.270 / 0.277 ns fast |
| Loop memory lead over its lane's loop registers | 0.12 to 0.30 ns slow, 0.07 to 0.15 ns fast | 0.148 to 0.222 ns slow, 0.090 to 0.121 ns fast (balance stage, after the last trim) | the base's tree, frozen |
| Hold delay inside a lane loop | none | none | none |
| Global route overflow | none before detailed routing | none | \- (incremental route of the ECO's nets) |
| Reset, `scan_en` and `test_mode` slew | at most 0.5 ns, slow corner | 0.470 ns worst (`scan_en`) | the base's trees, 4 loads added |
| Electrical (slew, capacitance, fanout) | library limits | 19 of 19 items pass (sign-off) | 19 of 19 items pass (sign-off) |
| Router violations, antenna nets | 0 | 0, 0 (sign-off) | 0, 0 (sign-off) |
| DRC, LVS | clean | DRC 0 (862 rules), LVS clean (sign-off; density not judged, no metal fill, memories as black boxes in LVS) | DRC 0 (862 rules), LVS clean (sign-off) |
| Static IR drop | at most 3% per rail | 0.104% (1.25 mV) on VDD, ideal supplies on the TopMetal1 pins (sign-off) | 0.104% (1.25 mV) on VDD (sign-off) |
| Power, workload | not specified | 52.2 mW, 14.7 mW of it in the clock and 16.8 mW in the memories (sign-off) | 52.3 mW (sign-off) |
| Die area | at most 5,302,000 um2 (goal) | 5,301,000 um2 (sign-off) | the same |
| Cells | 80,000 planned | 39,688 synthesized, 55,636 placed, fill aside (sign-off) | 39,649 synthesized, 55,825 placed; 189 added, 0 moved, at most 300 (sign-off goals) |
| Scan | 16 chains on `clk` within 5%, one on `ring_clk` | 16 of 669 to 670 flops, one of 70; all 17 shift | 16 of 669 to 671, one of 72; all 17 shift |
| TopMetal2 | empty | empty, no TM2.bR pair | empty, no TM2.bR pair |
| Equivalence, routed netlist against the RTL | proven | proven (72 clock gate copies merged into their originals first); a changed gate refused | proven against the patched RTL; a changed gate refused |
| Coverage, lines and branches | 90% | 99.7%, 98.4% (sign-off) | 99.7%, 98.4% (sign-off) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (sign-off) | 28 of 30, 19 of 20 (sign-off); 21 of 24 aimed at the ECO logic (`make eco-mutants`, eco-01) |
| Hand-off views | committed views equal to the rebuilt ones | LEF, 3 Liberty, 2 SDC equal (sign-off rebuilt); manifest reproduced | LEF, 3 Liberty, 2 SDC equal (sign-off rebuilt); manifest reproduced |

The measured cell count lies well below the requirement's estimate of
about 95,000 placed instances: synthesis of the units gives 40,173 cells
in all (39,688 flat), as the table of cells and area by unit in the
specification (Onitsha-ATL specification, section 11) shows, and the
planned size is set at 80,000 cells.

## Release 1.2 work

Release 1.2 ships the ECO revision as a metal-only change on a base that
carries spare cells (Onitsha-ATL specification, sections 13.7 and 14).
What has landed, with its figures from the working build of run35 and
its ECO trial eco-06 (runs/spares_01.rst, runs/eco_02.rst):

![Spare islands](doc/images/atl_spares.png)

| Target | Specification | Base with spares (run35) | Metal-only ECO (eco-06) |
|---|---|---|---|
| Spares | twice the trial count at each site, about 2 to 2.5% | 1,374 in 11 site and 68 field islands, 2.36% of 58,182 placed instances; every rule held (`make check-spares`) | 4 flops and 144 gates taken, all in the site islands, and 132 spare buffers |
| Cells added or moved | none in the ECO | \- | 0 and 0 (edit check; the splice found every component equal) |
| Unchanged nets | wiring equal to the base's | \- | 5,215 clock and 52,499 signal nets equal to the base's, 571 nets changed (splice) |
| Front-end masks | equal to the base's | \- | front-end layers unchanged; Metal1 to Metal5 and Via1 to Via4 changed (`make mask-diff`) |
| Setup, slow corner | +0.10 ns (base), 0 (ECO, +0.05 aimed) | +0.391 ns (sign-off so-base35) | -2.9985 ns (sign-off so-eco07) |
| Hold, fast corner | +20 ps | +45.2 ps (sign-off so-base35) | +41.2 ps (sign-off so-eco07) |
| Clock skew, slow corner | at most 0.6 ns (0.55 aimed) | 0.564 / 0.557 ns rise / fall | 0.557 / 0.550 ns |
| Clock insertion, slow corner | at most 3.0 ns | 2.985 / 3.007 ns: falling edge 7 ps over | 2.989 / 3.011 ns: falling edge 11 ps over |
| Global-route overflow | none | 3 tracks over at three channel corners (no edge over at word 0's pin row before the tree) | \- |
| Router violations, antennas | 0 | 0, 0 (sign-off) | 1 Metal1 spacing violation, 41 antenna nets (sign-off so-eco07) |
| Equivalence | proven | proven with the spares present | proven against the patched RTL; a changed gate refused |
| Sign-off | SIGNOFF PASS | 30 checks passed; `record` failed, since runs/signoff.csv still holds release 1.1's figures (so-base35) | 16 checks run (so-eco07): 12 passed, `frozen` with `base_layers` and `goals` (0 cells added or moved) among them; routing, antenna, slack and electrical open |

Open before release 1.2, each listed in signoff/pending where a check
judges it:

- The metal-only ECO misses setup by 3.0 ns: with every cell in its
  site island (eco-06; -9.8 ns when cells took the nearest spare of any
  island), the cones' inputs and outputs still cross the die behind weak
  spares and base drivers. Drivers sized by load and buffers on base nets
  that feed far spares are the next step; the three attempts (siting,
  mapping, routing) that would allow a placement ECO on the new base
  instead are not complete.
- The held route leaves router violations at spare and base pins and
  antenna nets on the rerouted nets; antenna repair with the islands'
  diodes is not written yet.
- The base's falling-edge insertion is 7 ps over 3.0 ns, and global route
  leaves one to three tracks over at the channel corners of the
  north-facing pin rows; every change of the placement moved the latest
  clock subtree 0.12 to 0.19 ns later than in release 1.1.
- runs/signoff.csv, the views and the manifests still hold release 1.1's
  figures and files; they are renewed from the release build.
- Three base mutants survive, each with its reason in the release notes;
  a test added this release kills a related mutant (a frame-bit group of
  a full lane).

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
eleven cores, its ECO final.def equal to the working build's. A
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
