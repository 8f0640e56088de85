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

The picture (drawn by OpenROAD with `make doc-image`) shows run14, the
base revision: the 12 record memories in three lane columns with the two
inner channels between them, the two bucket memories at the top, and the
routing, mostly on Metal5 across the bands.

**Status.** Both revisions are routed, merged to GDS and through the
whole sign-off command. The base revision ends in **SIGNOFF PASS** at
level `atl` (signoff-03, run14, and again in signoff-04 from a clean
checkout). The ECO revision passed every check of its full sign-off in
signoff-04 except the record check, which had no recorded figures for it
yet; they are now recorded (runs/signoff_04.rst). One own check stays
open in both: the clock skew
over every sink is 0.642 ns (base) and 0.646 ns (ECO) at the slow corner
against 0.6 ns, listed in signoff/pending as `own:clock` and
`own:clock_eco` (runs/cts_03.rst). Release 1.0 is therefore not made:
`signoff run --release` requires nothing open, and it was not run.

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
| Utilization at placement / after routing | 60.3% / 62.4% (run14) |

## Targets and results

The base revision's layout figures are from run14, the flow of commit
7d3884a, whose final.def equals run11's
byte for byte; "sign-off" is signoff-03 on that database
(runs/signoff_03.rst, commit 3bfd558). The ECO revision's figures are
from run16e, the ECO stage of commit bba2fda on run14, and from the ECO's full sign-off in signoff-04 (a clean checkout of
commit b32601d, whose ECO final.def equals run16e's). Flow timing reads the
extraction scaled to each corner's wire load, as sign-off does, with 5%
derates; it is the func mode unless the row says otherwise.

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Full line, 1,536 triangles active | at most 1,600 cycles | 1,554 cycles | 1,554 cycles with `CULL_EN` clear, 1,363 with it set | bench `+test=workload`, signoff-03; ECO bench |
| First span after `line_start` | at most 40 cycles | 19 cycles | 18 cycles with culls | bench, all runs |
| Setup WNS, slow / typical / fast | 0 or better (+0.10 ns kept at slow for the base) | +0.2933 / +2.1443 / +2.5684 ns (sign-off) | +0.0952 ns slow (sign-off) | signoff-03; signoff-04 |
| Setup WNS, shift mode, slow | 0 or better | +2.7389 ns (sign-off) | +2.701 ns (flow) | signoff-03, run16e |
| Hold WNS, slow / typical / fast (both modes) | +20 ps or better | +0.2192 / +0.1126 / +0.0498 ns (sign-off) | +0.0499 ns fast (sign-off) | signoff-03; signoff-04 |
| Clock insertion delay, every sink | at most 3.0 ns | 2.528 ns slow, 1.629 ns typical, 1.125 ns fast | 2.535 ns slow | run14, run16e, `make check-clock` |
| Clock skew, every sink | at most 0.6 ns | 0.642 ns slow (open), 0.411 ns typical, 0.298 ns fast | 0.646 ns slow (open) | run14, run16e, `make check-clock` |
| Loop memory lead over its lane's loop registers | 0.12 to 0.30 ns slow, 0.07 to 0.15 ns fast | 0.174 to 0.270 ns slow, 0.073 to 0.088 ns fast (clock-tree stage estimate) | the base's tree, frozen | run14 (cts log) |
| Hold delay inside a lane loop | none | none | none | `make check-loop-delay`, `check-loop-delay-eco` |
| Global route overflow | none before detailed routing | none | \- (incremental route of the ECO's nets) | run14 (runs/grt_03.rst) |
| Reset, `scan_en` and `test_mode` slew | at most 0.5 ns, slow corner | 0.448 ns worst (`scan_en`) | the base's trees, 4 loads added | run14, `make check-trees` |
| Electrical (slew, capacitance, fanout) | library limits | 19 of 19 items pass | 19 of 19 items pass | signoff-03; signoff-04 |
| Router violations, antenna nets | 0 | 0, 0 | 0, 0 | signoff-03; run16e |
| DRC, LVS | clean | DRC 0 (density not judged by sign-off, no metal fill), LVS clean (memories as black boxes) | DRC 0 (862 rules), LVS clean | signoff-03; signoff-04 |
| Static IR drop | at most 3% per rail | 0.117% (1.40 mV) on VDD, 0.100% on VSS, ideal supplies on the TopMetal1 pins | 0.117% on VDD, 0.100% on VSS | signoff-03, signoff-04 |
| Power, workload | not specified | 49.4 mW, 16.8 mW of it in the memories | 49.5 mW | signoff-03, signoff-04 |
| Die area | at most 5,302,000 um2 (goal) | 5,301,000 um2 | the same | signoff-03 goals |
| Cells | 80,000 planned | 39,688 synthesized, 54,496 placed (fill aside) | 142 added, none moved (at most 300) | signoff-03; signoff-04 |
| Scan | 16 chains on `clk` within 5%, one on `ring_clk` | 16 of 669 to 670 flops, one of 70; all 17 shift | 16 of 669 to 671, one of 72; all 17 shift | `make scan-check`, `scan-check-eco` |
| TopMetal2 | empty | empty, no TM2.bR pair | empty | `make check-tm2`, `check-tm2-eco` |
| Equivalence, routed netlist against the RTL | proven | proven; a changed gate refused | proven against the patched RTL; a changed gate refused | `make equiv`, `equiv-eco` |
| Coverage, lines and branches | 90% | 99.7%, 98.4% | 99.7%, 98.4% | signoff-03, signoff-04 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 drawn; 21 of 24 aimed at the ECO logic | signoff-03, signoff-04; `make eco-mutants` |

The measured cell count lies well below the requirement's estimate of
about 95,000 placed instances: synthesis of the units gives 40,173 cells
in all (39,688 flat), as the table of cells and area by unit in the
specification (Onitsha-ATL specification, section 11) shows, and the
planned size is set at 80,000 cells.

## Closed and open

Closed in this revision of the repository:

- Reset slew (route-04): every synchronized reset and both test ports
  drive a designed tree, with 0.448 ns of worst slew against a derived
  0.5 ns, and sign-off's electrical check passes with nothing pending.
- Hold margin (route-05): +49.8 ps at the fast corner at sign-off, with
  no delay inside a lane loop.
- Global-route overflow (grt-03): none before detailed routing.
- Setup: +0.293 ns at the slow corner, the ten worst paths in
  runs/signoff_03.rst.
- The ECO revision: specification, patches, a twelve-run bench with its
  mutants, the layout stage on the routed base (142 cells added, none
  moved), equivalence, the frozen-base sign-off configuration and its
  own checks.
- Hand-off views of both revisions (`make views-all`, read back by
  `make check-views-all`) and the integration notes (doc/integration.rst).

Open, each listed with its figure:

- Clock skew over every sink, 0.642 ns (base) and 0.646 ns (ECO) at the
  slow corner against 0.6 ns (signoff/pending `own:clock`,
  `own:clock_eco`). The loop memories must lead their loop registers by
  0.12 ns or more at the slow corner for address hold, the derates take
  about 0.22 ns of the insertion, and the flops spread by about 0.3 ns;
  three attempts on the tree did not cut it (runs/cts_03.rst).
- Release 1.0: not made while the item above is open; `signoff run
  --release` was not run on either configuration.
- Three mutants survive in the base, each with a case aimed at it (the
  ring's configuration request dropped after one ring cycle, one
  frame-bit group of lane 1 clocked from the inverted allocation, one
  stepper stage's gated clock inverted); no port shows them in a
  zero-delay simulation at the specified clocks. Three of the ECO's
  aimed mutants survive for the reasons in eco/mutants.toml.
- DRC does not judge density, and no metal fill is placed; both are left
  to the chip.
- The static IR drop is computed with ideal supplies on the block's
  TopMetal1 pins; the chip's bumps are not known here.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the sources (lock, design, bench,
coverage, mutants), the ECO revision's bench and its refusal of the base
RTL, the flow at full size through detailed routing and the GDS, the
layout's sign-off checks, the ECO layout stage with its layout's sign-off
checks (frozen base, goals), equivalence of both revisions' routed
netlists, and the own checks with their bad inputs, and ends with a line
`ci: N passed, N failed, N listed misses`. An own check that
signoff/pending lists as `own:NAME` still runs and prints, counts as a
listed miss, and fails CI once it passes, so that its row is removed.
A clean clone of commit a00f9d1 with an empty HOME passed CI with "ci: 31
passed, 0 failed, 2 listed misses" (the two clock checks) in 21 min 50 s.

`make signoff` builds both revisions from a clean checkout to the GDS,
runs the own checks of each and the whole sign-off of each, one after
the other (`signoff run signoff/atl.toml`, then
`signoff run signoff/atl_eco.toml`). From a clean checkout of commit
b32601d it took 118 min 41 s (signoff-04) and rebuilt both revisions'
final.def byte for byte. Other targets:
`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`,
`gds`, `eco`, `eco-bench`, `eco-mutants`, `views-all`,
`check-views-all`, `check-floorplan`, `check-clock`, `check-trees`,
`check-loop-delay`, `check-tm2`, `scan-check`, `xcheck`, `equiv`, their
`-eco` twins, `congestion-map`, `image STAGE=final`, and `make model`
for the protocol models (outside CI). Every stage writes under `build/`,
and a stage is redone only when the content of its inputs changes.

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
- runs/README.rst: the table of runs, with a record of each;
  runs/signoff_03.rst holds the base revision's sign-off report.
