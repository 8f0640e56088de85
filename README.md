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
revision of run48, whose final.def the release 1.2 build rebuilt byte for
byte: the 12 record memories in three lane columns with the two inner
channels between them, the two bucket memories at the top, and the
routing, mostly on Metal5 across the bands.

**Status: release 1.2** is the signed-off release: commit a102033
(a10203382d7401c94081a10131bc79c976b03a3b) on main, whose figures fill
the tables below (signoff-07, runs/signoff_07.rst; release notes in
doc/release_notes.rst). Its base carries spare cells, and its ECO
revision is a metal-only change on that base: the ECO's masks reuse the
base's front-end layers. Release 1.1 is commit a699065
(a699065e66867842b04efce7f7506e736191d2d0) and release 1.0 commit
254fd02 (254fd02cb3275751810ce0b23cf65b78e5f4212e); no tag names them.
Each release builds, with its own ECO revision, from a clone checked out
at its commit (`git checkout a699065`, then `make signoff`): release
1.1's ECO revision is the placement ECO of that commit (189 cells added
on its base), release 1.2's the metal-only ECO.

## Release 1.2

Release 1.2 ships the ECO revision as a metal-only change on a base that
carries spare cells (Onitsha-ATL specification, sections 13.7 and 14).
Every figure below comes from signoff-07, the clean-checkout build of
commit a102033 (base run48, ECO eco-28), unless a row names another run.

![Spare islands](doc/images/atl_spares.png)

The spare picture (`make doc-spares`) was drawn on run47. Run48 differs
from run47 only from the balance stage on, and its islands are fixed
cells at the same places (runs/spares_01.rst, section 9).

| Target | Specification | Base with spares (run48) | Metal-only ECO (eco-28) |
|---|---|---|---|
| Spares | twice the trial count at each site, about 2 to 2.5% | 1,395 in 13 site and 67 field islands, 2.43% of 57,396 placed instances without fill; every rule held (`make check-spares`) | 4 flops and 144 gates of the change on spares, 13 of them farther than 250 um; 67 spare buffers and 17 spare trades from the mapping's timing steps, one fix step on 4 nets |
| Cells added, removed, resized or moved | none in the ECO | \- | 0 each; the cell goal reads 0 (at most 300) |
| Frozen base | placement, clock tree and front-end layers kept | \- | `frozen` 7 of 7 with `base_layers`, placement and clock_tree, 0 changes each |
| Unchanged nets | wiring equal to the base's | \- | 5,066 clock and 51,794 signal nets equal to the base's after the held route (554 nets changed), 5,066 and 52,345 after the fix's route (4 changed); 558 nets rerouted in all |
| Front-end masks | equal to the base's | \- | front-end layers the same; Metal1 to Metal5 and Via1 to Via4 changed (`make mask-diff`, runs/mask_changes_12.txt) |
| Setup, slow corner | +0.10 ns (base), 0 (ECO, +0.05 aimed) | +0.4067 ns | +0.1224 ns |
| Hold, fast corner | +20 ps | +38.3 ps | +40.4 ps |
| Clock skew with derates | at most 0.6 ns at every corner and mode (0.55 aimed at the slow corner) | 0.573 / 0.543 ns slow, 0.376 / 0.364 typical, 0.270 / 0.258 fast (rise / fall) | 0.576 / 0.545 ns slow (the base's tree) |
| Clock insertion, slow corner | at most 3.0 ns | 2.751 / 2.773 ns | the base's tree |
| Loop memories | ahead of their flops within 0.4 ns, no delay inside a lane loop | 0.242, 0.160 and 0.197 ns ahead in lanes 0 to 2 (`make check-clock`); 0 hold delays in the three loops (`make check-loop-delay`) | 0.239, 0.161 and 0.198 ns; 0 hold delays |
| Global-route overflow | none | 0 | \- |
| Router violations, antennas | 0 | 0, 0 | 0, 0; both held routes clean |
| Reset and test trees | slew within 0.5 ns | worst 0.395 ns (scan_en); status reset 0.265 ns | \- |
| Scan | 16 core chains within 5% | 17 chains shift, 4,475 bits (core chains of 671 and 672 flops, ring 74) | the same on the ECO netlist |
| Equivalence | proven | proven with the spares present; a changed gate refused | proven against the patched RTL; a changed gate refused |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; `--release`: SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed; `--release`: SIGNOFF PASS, 31 passed |

What moved the ECO from -0.615 ns (eco-14) to its sign-off margin: spare
drivers chosen by a delay model; timing steps after the mapping that
trade spares, take buffers away and add them (on base nets too) along
failing paths; a fix on the routed change's own extraction, aiming 0.30
ns above zero; and, in the base, lane 1's `s2_past_last` fixed between
its compares and its loads and the `s2_gt` registers held to 1.3 ns of
extra setup uncertainty while the layout repairs, so that the compares'
results that the change reads come early. The held route releases held
nets near a violation and ends clean, and a high constant comes from a
free spare inverter where no base tie net has room
(runs/eco_02.rst). What brought the base's skew back within 0.6 ns: the
balance on the extracted wires aims at the latest subtree instead of one
step above it, trims the loop memories' leads towards 0.12 ns, and gives
the loop registers whose hold into their memory stays short a clock
buffer of their own; the status reset tree's root takes the next drive
strength (runs/spares_01.rst, section 9).

The placement ECO of release 1.1 (flow/atl/eco.tcl) stays in the tree
for the fallback that the plan allows, but `make eco` no longer runs it.

## Closed and open

Closed at release 1.2:

- The base carries its spares and the ECO revision is a metal-only
  change, signed off in both revisions with and without `--release` from
  one clean-checkout build of the release commit (signoff-07): the ECO
  reuses the base's front-end layers, adds and moves no cell, and keeps
  every unchanged net's wiring, clock nets included.
- Every base figure of release 1.1 holds (table above): setup, hold,
  skew within 0.6 ns at every corner and mode, insertion, the loop
  memories' windows, no delay inside a lane loop, no global-route
  overflow, no router violation, the reset and test trees, the scan
  chains, equivalence with the spares present.
- The ECO revision's setup at sign-off is +0.1224 ns, over the +0.05 ns
  aimed for (release 1.1: +0.0050 ns).
- Hand-off views of both revisions rebuilt and committed, with manifests
  that the clean build reproduced; the record rows renewed from run48
  and eco-28; the pending list is empty.

Open at release 1.2, each with its figure:

- The 0.55 ns aimed for at the slow corner is met on falling edges and
  missed on rising edges by 0.023 ns (base) and 0.026 ns (ECO). The late
  end is four bits of lane 0's `held_word` that the balance stage starts
  later for lane 0's loop hold; the other registers end 0.043 ns earlier.
- Insertion delay 2.773 ns with derates at the slow corner, under the
  3.0 ns limit and over the 2.0 ns aimed for.
- Three mutants survive in the base (the ring's configuration request
  dropped after one ring cycle, a stepper stage's gated clock taken from
  lane 0's frame-bit gate, lane 1's frame-bit group 3 enabled from the
  inverted allocation); the bench has cases aimed at them and no port
  shows them in a zero-delay simulation at the specified clocks. The
  checks that the review suggested (the copy request held until its
  acknowledge, stage registers changing only at their clock's rising
  edge) need the design's internal signals: a trial bench with them
  failed on both mutants made by hand, but the sign-off refuses a bench
  that reaches inside the design and builds the mutants' bench on a
  flattened netlist, so it was not kept (release notes, section 1.2).
  Three of the ECO's aimed mutants survive for the reasons in
  eco/mutants.toml, argued and not proven.
- OpenSTA's `report_clock_skew` is not the project's measure (it falls on
  a register into a clock gate's clock pin, which the gates' early clock
  makes by design; 1.857 ns read on run28).
- Power under the workload is 53.5 mW (52.2 mW at release 1.1); no power
  target is specified.
- DRC does not judge density, and no metal fill is placed; both are left
  to the chip.
- The static IR drop (0.128 % on VDD, 0.131 % on VSS) is computed with ideal supplies on the
  block's TopMetal1 pins; the chip's bumps are not known here.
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
removed. The latest rehearsal, a clean clone of the release commit
a102033 with an empty HOME on four cores beside the release sign-off,
gave "ci: 45 passed, 0 failed, 0 listed misses" in 50 min, both final.def
files equal to the working build's (run48 and eco-28). Earlier
rehearsals: a clean clone of 25334e2 (run47 and eco-26) gave "ci: 42
passed, 0 failed, 3 listed misses" in 44 min (the clock checks of both
revisions and the reset trees, then listed); a clean clone of a699065
(release 1.1) "ci: 37 passed, 0 failed, 0 listed misses" in 46 min; and
at release 1.0 (commit 254fd02) "ci: 35 passed, 0 failed, 2 listed
misses" (the two clock checks).

`make signoff` builds both revisions from a clean checkout to the GDS,
builds their hand-off views, runs the own checks of each and the whole
sign-off of each, one after the other (`signoff run signoff/atl.toml`,
then `signoff run signoff/atl_eco.toml`). It exits non-zero while a
listed own check fails. From a clean checkout of commit a102033 it took
116 min (signoff-07), exited 0 and rebuilt both revisions' final.def
byte for byte (run48 and eco-28).
Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `balance`, `final`, `gds`, `eco`, `eco-bench`, `eco-mutants`, `mask-diff`, `views-all`,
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
| Spares | every spare's type, island, ties, open output, clock, reset tree and scan chain, and the population | scripts/check_spares.py |
| ECO held route | router violations, held nets moved and antennas of each held route of the ECO | scripts/check_eco_route.py |
| ECO splice | every unchanged net's wiring and every component equal to the base's after each route of the ECO | scripts/eco_splice.py |
| Mask change list | the base's and the ECO's GDS XORed layer by layer; any front-end difference fails | scripts/mask_diff.py |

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
  runs/signoff_07.rst holds release 1.2's sign-off reports,
  runs/signoff_06.rst release 1.1's and runs/signoff_05.rst release
  1.0's; runs/mask_changes_12.txt is release 1.2's mask change list.
