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
revision of run14, whose final.def the release build rebuilt byte for
byte: the 12 record memories in three lane columns with the two inner
channels between them, the two bucket memories at the top, and the
routing, mostly on Metal5 across the bands.

**Status: release 1.0**, commit 254fd02 (tag `v1.0`; doc/release_notes.rst).
Both revisions end in **SIGNOFF PASS**, with and without `--release`,
on a clean-checkout build of that commit (signoff-05,
runs/signoff_05.rst). One own check stays open in both: the clock skew
over every sink is 0.642 ns (base) and 0.646 ns (ECO) at the slow corner
against 0.6 ns, listed in signoff/pending as `own:clock` and
`own:clock_eco` after three attempts on the tree (runs/cts_03.rst).

A fourth attempt for release 1.1, a designed clock distribution, reads
0.530 / 0.536 ns (rise / fall) at the slow corner at final in run18
(runs/cts_05.rst), but two of its channel buffers drive 12 and 9 loads
against the fanout limit of 8, so sign-off's electrical check fails on
it. It lies on branch clock-tree, which merge 7774584 records in main's
history without its changes; the flow of release 1.0 does not contain
it.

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
| Utilization at placement / after routing | 60.3% / 62.4% (signoff-05) |

## Targets and results

Every figure below is from signoff-05: `make signoff` in a clean clone
of commit 254fd02, which built both revisions (base final.def equal to
run14's, ECO final.def equal to run16e's), ran the own checks of each,
and ran the sign-off of each (runs/signoff_05.rst). "Sign-off" marks the
sign-off command's figures; the others come from the own checks and the
flow's reports of that build. Flow timing reads the extraction scaled to
each corner's wire load, as sign-off does, with 5% derates; it is the
func mode unless the row says otherwise.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Full line, 1,536 triangles active | at most 1,600 cycles | 1,554 cycles (sign-off bench) | 1,554 cycles with `CULL_EN` clear, 1,363 with it set (sign-off bench) |
| First span after `line_start` | at most 40 cycles | 18 cycles worst (sign-off bench, workload) | 18 cycles worst, with `CULL_EN` clear and set (sign-off bench, workload) |
| Setup WNS, func, slow / typical / fast | 0 or better (+0.10 ns kept at slow for the base) | +0.2933 / +2.1443 / +2.5684 ns (sign-off) | +0.0952 / +2.1441 / +2.5682 ns (sign-off) |
| Setup WNS, shift, slow / typical / fast | 0 or better | +2.7389 / +4.6696 / +5.7647 ns (sign-off) | +2.7341 / +4.6667 / +5.7630 ns (sign-off) |
| Hold WNS, slow / typical / fast (both modes) | +20 ps or better | +0.2192 / +0.1126 / +0.0498 ns (sign-off) | +0.2202 / +0.1129 / +0.0499 ns (sign-off) |
| Clock insertion delay, every sink | at most 3.0 ns | 2.528 ns slow, 1.629 ns typical, 1.125 ns fast | 2.535 ns slow, 1.631 ns typical, 1.127 ns fast |
| Clock skew, every sink | at most 0.6 ns | 0.642 ns slow (open), 0.411 ns typical, 0.298 ns fast | 0.646 ns slow (open), 0.413 ns typical, 0.300 ns fast |
| Loop memory lead over its lane's loop registers | 0.12 to 0.30 ns slow, 0.07 to 0.15 ns fast | 0.174 to 0.270 ns slow, 0.073 to 0.088 ns fast (clock-tree stage estimate) | the base's tree, frozen |
| Hold delay inside a lane loop | none | none | none |
| Global route overflow | none before detailed routing | none | \- (incremental route of the ECO's nets) |
| Reset, `scan_en` and `test_mode` slew | at most 0.5 ns, slow corner | 0.448 ns worst (`scan_en`) | the base's trees, 4 loads added |
| Electrical (slew, capacitance, fanout) | library limits | 19 of 19 items pass (sign-off) | 19 of 19 items pass (sign-off) |
| Router violations, antenna nets | 0 | 0, 0 (sign-off) | 0, 0 (sign-off) |
| DRC, LVS | clean | DRC 0, LVS clean (sign-off; density not judged, no metal fill, memories as black boxes in LVS) | DRC 0, LVS clean (sign-off) |
| Static IR drop | at most 3% per rail | 0.117% (1.40 mV) on VDD, ideal supplies on the TopMetal1 pins (sign-off) | 0.117% (1.40 mV) on VDD (sign-off) |
| Power, workload | not specified | 49.4 mW, 16.8 mW of it in the memories (sign-off) | 49.5 mW (sign-off) |
| Die area | at most 5,302,000 um2 (goal) | 5,301,000 um2 (sign-off) | the same |
| Cells | 80,000 planned | 39,688 synthesized, 54,496 placed, fill aside (sign-off) | 39,649 synthesized, 54,638 placed; 142 added, none moved, at most 300 (sign-off goals) |
| Scan | 16 chains on `clk` within 5%, one on `ring_clk` | 16 of 669 to 670 flops, one of 70; all 17 shift | 16 of 669 to 671, one of 72; all 17 shift |
| TopMetal2 | empty | empty, no TM2.bR pair | empty, no TM2.bR pair |
| Equivalence, routed netlist against the RTL | proven | proven; a changed gate refused | proven against the patched RTL; a changed gate refused |
| Coverage, lines and branches | 90% | 99.7%, 98.4% (sign-off) | 99.7%, 98.4% (sign-off) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (sign-off) | 28 of 30, 19 of 20 (sign-off); 21 of 24 aimed at the ECO logic (`make eco-mutants`, eco-01) |
| Hand-off views | committed views equal to the rebuilt ones | LEF, 3 Liberty, 2 SDC equal (sign-off rebuilt); manifest reproduced | LEF, 3 Liberty, 2 SDC equal (sign-off rebuilt); manifest reproduced |

The measured cell count lies well below the requirement's estimate of
about 95,000 placed instances: synthesis of the units gives 40,173 cells
in all (39,688 flat), as the table of cells and area by unit in the
specification (Onitsha-ATL specification, section 11) shows, and the
planned size is set at 80,000 cells.

## Closed and open

Closed at release 1.0:

- Both revisions signed off, with and without `--release`, from one
  clean-checkout build of the release commit (signoff-05).
- Reset slew (route-04): every synchronized reset and both test ports
  drive a designed tree, with 0.448 ns of worst slew against a derived
  0.5 ns.
- Hold margin (route-05): +49.8 ps at the fast corner at sign-off, with
  no delay inside a lane loop.
- Global-route overflow (grt-03): none before detailed routing.
- Setup: +0.293 ns (base) at the slow corner; the ten worst paths are in
  runs/signoff_03.rst, on a byte-equal database.
- The ECO revision: specification, patches, a twelve-run bench with its
  mutants, the layout stage on the routed base (142 cells added, none
  moved), equivalence, the frozen-base sign-off configuration and its
  own checks.
- Hand-off views of both revisions committed in views/, compared with
  every rebuild by the sign-off's rebuilt check, with a manifest of every
  view's hash that a clean checkout reproduced (views/README.rst,
  doc/integration.rst).

Open at release 1.0, each with its figure:

- Clock skew over every sink, 0.642 ns (base) and 0.646 ns (ECO) at the
  slow corner against 0.6 ns (signoff/pending `own:clock`,
  `own:clock_eco`). The loop memories must lead their loop registers by
  0.12 ns or more at the slow corner for address hold, the derates take
  about 0.22 ns of the insertion, and the flops spread by about 0.3 ns;
  three attempts on the tree did not cut it (runs/cts_03.rst). The
  sign-off command does not judge this figure; its own clocks check
  passes. The designed distribution of release 1.1 (runs/cts_04.rst,
  runs/cts_05.rst) is not merged: its best run still breaks the fanout
  limit on two channel buffers.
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
removed. A clean clone of the release commit 254fd02 with an empty HOME
passed CI with "ci: 35 passed, 0 failed, 2 listed misses" (the two clock
checks) in 35 min, on five cores while a sign-off ran beside it, and a
shallow clone of commit 5ba0431 (where the manifest check compares the
views without the source commit) gave the same line in 19 min.

`make signoff` builds both revisions from a clean checkout to the GDS,
builds their hand-off views, runs the own checks of each and the whole
sign-off of each, one after the other (`signoff run signoff/atl.toml`,
then `signoff run signoff/atl_eco.toml`). It exits non-zero while a
listed own check fails. From a clean checkout of commit 254fd02 it took
124 min (signoff-05) and rebuilt both revisions' final.def byte for byte.
Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `final`, `gds`, `eco`, `eco-bench`, `eco-mutants`, `views-all`,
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
  runs/signoff_05.rst holds the release's sign-off reports.
