# Onitsha-ATL

Onitsha-ATL is the scanline active-triangle list engine of an avionics
display processor. It takes 256-bit triangle records from triangle setup,
keeps up to 1,536 triangles in three lanes of four 512 x 64 SRAMs each,
and emits one 224-bit span per covered line in submission order, for a
1280 x 1024 display at 60 Hz with four anti-aliasing sub-rows. It is one
flat block, `atl`, on IHP SG13G2 at 125 MHz with 14 SRAM macros.

![Routed design](doc/images/atl_route.png)

The picture (drawn by OpenROAD with `make doc-image`) shows run
route-03: the 12 record memories in three lane columns with the two
inner channels between them, the two bucket memories at the top, and the
routing, mostly on Metal5 across the bands.

**Status: not signed off.** The design is routed, merged to GDS and
through a full sign-off run in both modes at the slow, typical and fast
corners. Run signoff-01 passed 28 checks and failed one, the slew of a
single reset pin at the slow corner (2.518 ns against 2.507 ns), which
signoff/pending now lists. With that row, `make signoff` (run signoff-02)
ends in SIGNOFF OPEN with 29 checks passed. The own clock check misses
its skew limit by 0.029 ns, also listed.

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
| Utilization at placement / after routing | 60.0% / 62.2% |

## Targets and results

Figures come from the runs named in the last column. The layout figures
are from run route-03, the flow of commit 4c78b65 (tool files of commit
a08f1c8) on the RTL of commit 9a21c0e; "sign-off" is the full run
recorded in runs/signoff_01.rst on that database (signoff-01). Flow
timing reads the extraction scaled to each corner's wire load, as
sign-off does, with 5% derates; it is the func mode unless the row says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full line, 1,536 triangles active | at most 1,600 cycles | 1,554 cycles | bench `+test=workload`, signoff-01 |
| First span after `line_start` | at most 40 cycles | 19 cycles | bench, all runs |
| Setup WNS, slow / typical / fast | 0 or better | +0.095 / +2.020 / +2.488 ns (flow); +0.144 / +1.994 / +2.465 ns (sign-off) | route-03, signoff-01 |
| Setup WNS, shift mode, slow | 0 or better | +1.842 ns | route-03 |
| Hold WNS, slow / typical / fast (both modes) | 0 or better | +0.099 / +0.045 / +0.003 ns (flow); +0.091 / +0.040 / +0.0017 ns (sign-off) | route-03, signoff-01 |
| Clock insertion delay, every sink | at most 3.0 ns | 2.502 ns slow, 1.611 ns typical, 1.111 ns fast | route-03, `make check-clock` |
| Clock skew, every sink | at most 0.6 ns | 0.629 ns slow (missed by 0.029 ns), 0.423 ns typical, 0.308 ns fast | route-03, `make check-clock` |
| Memory clock lead over its flops | at most 0.4 ns | word 0: 0.17 to 0.21 ns; others within 0.04 ns | route-03, `make check-clock` |
| Hold delay inside a lane loop | none | none | route-03, `make check-loop-delay` |
| Global route overflow | none before detailed routing | 53 tracks over the adjusted capacity on 50 gcell edges, none over the full capacity | route-03 |
| Router violations, antenna nets | 0 | 0, 0 | route-03, signoff-01 |
| DRC, LVS | clean | DRC 0 (density left unchecked by sign-off; no metal fill is placed), LVS clean (memories as black boxes) | signoff-01 |
| Static IR drop | at most 3% per rail | 0.04% (0.48 mV), with ideal supplies on the TopMetal1 pins | signoff-01 |
| Power, workload | not specified | 49.6 mW, 16.8 mW of it in the memories | signoff-01 |
| Utilization | 60% at placement | 60.0% at placement, 62.2% routed | route-03 |
| Die area | under 7 mm2 | 5.301 mm2 (2,810.4 x 1,886.2 um) | route-03 |
| Cells | about 95,000 placed instances planned | 39,688 synthesized, 49,182 placed, 57,879 routed (fill aside) | route-03 |
| Scan | about 16 chains on `clk` within 5%, one on `ring_clk` | 16 chains of 669 to 670 flops, one of 70; all 17 shift their pattern on the routed netlist | route-03, `make scan-check` |
| TopMetal2 | empty | empty, no TM2.bR pair | route-03, `make check-tm2` |
| Equivalence, routed netlist against the RTL | proven | proven (scan and test mode held at 0) | `make equiv` |
| Coverage, lines and branches | 90% | 99.7%, 98.4% | signoff-01 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff-01 |

## Closed and open

Closed: the specification (doc/), the review record, the protocol
models, the RTL at full size (frozen), the reference model and the
twelve-run testbench with the cases of every protocol-model
counterexample, coverage and mutants above their bars; constraints by
mode; the flow from synthesis through scan stitching, clock tree, global
and detailed routing, repair on extracted wires, fill and the GDS merge;
hold repaired at both corners with no delay inside the lane loops; the
full sign-off run in both modes at three corners; the own checks and
their bad inputs; CI through detailed routing, the layout's sign-off
checks and equivalence.

Open, each listed with its figure:

- Clock skew 0.629 ns at the slow corner on rising edges, 0.029 ns over
  the limit (signoff/pending, `own:clock`). The loop memories are clocked
  0.17 to 0.21 ns ahead of their flops for hold, and the tree's gated
  branches arrive up to 0.63 ns after them (runs/route_02.rst,
  runs/route_03.rst).
- Global route leaves 53 tracks over the adjusted capacity at the corners
  of the lane columns, none over the full capacity; detailed routing
  closes them with no violation (runs/grt_02.rst).
- Hold at the fast corner is met by 1.7 ps (sign-off) on lane 0's word 0,
  the loop memory with the least lead.
- Three mutants survive, each with a case aimed at it: the ring's
  configuration request dropped after one ring cycle (survivor 3), one
  frame-bit group of lane 1 clocked from the inverted allocation
  (survivor 92), and one stepper stage's gated clock inverted (survivor
  25); no port shows them in a zero-delay simulation at the specified
  clocks.
- The locked planned size (190,000 cells) is about twice the
  requirement's estimate of 95,000 placed instances; nothing fails on it.
- One reset pin, `u_line_ctrl.u_bucket_odd.dout[2]` RESET_B, has a slew
  of 2.518 ns at the slow corner against the library's 2.507 ns in both
  modes (signoff/pending, `atl:electrical`). The flow repairs limits at
  the nominal wire load, 12% under sign-off's slow corner.
- DRC did not check density, and no metal fill is placed.
- The static IR drop is computed with ideal supplies on the block's
  TopMetal1 pins; the chip's bumps are not known here.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the sources (lock, design, bench,
coverage, mutants), the flow at full size through detailed routing and
the GDS, the layout's sign-off checks (constrained, sdc, exceptions,
macros, grid, routing, slack), the equivalence of the routed netlist with
the RTL, and the own checks with their bad inputs, and ends with a line
`ci: N passed, N failed, N listed misses`. An own check that
signoff/pending lists as `own:NAME` still runs and prints, counts as a
listed miss, and fails CI once it passes, so that its row is removed;
the sign-off command itself honours the other rows. A clean clone of
commit 4c78b65 passed CI with "ci: 15 passed, 0 failed, 1 listed misses"
in 14 min 44 s, and one of commit 4d51a94 the same in 11 min 56 s; both
rebuilt final.def byte for byte.

`make signoff` builds everything from a clean checkout to the GDS, runs
the own checks and then the whole sign-off (`signoff run signoff/atl.toml`,
48 minutes in run signoff-02, most of it in DRC). Other targets: `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds`,
`check-floorplan`, `check-clock`, `check-loop-delay`, `check-tm2`,
`scan-check`, `xcheck`, `equiv`, `early`, `image STAGE=final`, and
`make model` for the protocol models (outside CI). Every stage writes
under `build/`, and a stage is redone only when the content of its inputs
changes.

## Own checks

Each check below is seen to fail on its bad input in its `test-` target
or in the same target, and fails on a missing or unreadable input.

| Check | What it holds | Script |
|---|---|---|
| Floorplan | utilization, keep-outs, pin sides, macro orientation and gaps, routing layers, scan settings | scripts/check_floorplan.py |
| Clock | insertion delay and skew over every sink, memory clock pins included, at each corner and mode; each memory on the branch of its read registers and at most 0.4 ns ahead | scripts/clock_report.py |
| Lane loop | no hold delay cell on a path from a loop register to word 0's address | scripts/check_loop_delay.py |
| TopMetal2 | TopMetal2 empty in the GDS, with the kit's TM2.bR spacing measured | scripts/check_tm2.py |
| Scan | a pattern shifted through all 17 chains of the routed netlist | tests/scan |
| Four-state | no control output unknown after reset | tests/xcheck |
| Equivalence | the routed netlist equal to the RTL | tools/equiv.mk |

The SDC sets no clock slew limit, so no own slew check is needed.

## Tools

The project needs the sign-off command `signoff`, which judges the design,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), which also says
which tool runs each step. KLayout merges the GDS and runs the TopMetal2
check, OpenROAD draws the pictures, Verilator runs the bench for the
sign-off command, and rumur checks the protocol models.

## Documents

- doc/spec.rst: the specification, with units, storage formats and the
  lane loop.
- doc/interface.rst: ports, formats, registers and behaviour at the
  boundary.
- doc/design_review.rst: the review findings and what covers each.
- runs/README.rst: the table of runs, with a record of each;
  runs/signoff_01.rst and runs/signoff_02.rst hold the sign-off reports.
