# Onitsha-ATL

Onitsha-ATL is the scanline active-triangle list engine of an avionics
display processor. It takes 256-bit triangle records from triangle setup,
keeps up to 1,536 triangles in three lanes of four 512 x 64 SRAMs each,
and emits one 224-bit span per covered line in submission order, for a
1280 x 1024 display at 60 Hz with four anti-aliasing sub-rows. It is one
flat block, `atl`, on IHP SG13G2 at 125 MHz with 14 SRAM macros.

![Placed design](doc/images/atl_place.png)

The picture shows run place-01: the 12 record memories in three lane
columns, the two bucket memories at the top, and the standard cells.

**Status: not signed off.** The design is placed, with a clock tree that
meets its targets and a first global route. Detailed routing, GDS and the
full sign-off run have not been done yet.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit
acf6ba5 (unchanged since), with the flow of commit b013aa9 for cts-02 and
grt-01. Timing is at the slow corner (1.08 V, 125 C) in the func mode,
with 5% derates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full line, 1,536 triangles active | at most 1,600 cycles | 1,554 cycles | bench `+test=workload` |
| First span after `line_start` | at most 40 cycles | 19 cycles | bench, all runs |
| Setup WNS at placement | -0.40 ns or better | +0.469 ns | place-01 |
| Setup WNS after the clock tree | 0 | +0.354 ns | cts-02 |
| Setup WNS at global route | 0 | -0.537 ns (missed) | grt-01 |
| Hold WNS after the clock tree, slow and fast | 0 | +0.215 ns, +0.100 ns | cts-02 |
| Clock skew, every sink | at most 0.6 ns | 0.430 ns at the tree (slow, fall edge); 0.781 ns after global route (missed) | cts-02, grt-01 |
| Clock insertion delay | at most 3.0 ns | 2.465 ns at the tree; 3.160 ns after global route (missed) | cts-02, grt-01 |
| Utilization at placement | 60% | 59.9% | place-01 |
| Die area | under 7 mm2 | 5.30 mm2 (2,810 x 1,886 um, not frozen) | place-01 |
| Synthesized cells | about 95,000 placed instances planned | 39,590 synthesized, 48,954 placed | place-01 |
| Static IR drop | 3% per rail | not measured | - |
| DRC, LVS | clean | not run | - |
| Coverage, lines and branches | 90% | 99.7%, 98.4% | sign-off coverage |
| Scan shift through all 17 chains | every chain returns its pattern | pass on the placed netlist | `make scan-check` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | sign-off mutants |
| Early sign-off on the placed design | pass | PARTIAL (4 passed, none failed) | `make early` |

## Closed and open

Closed: the specification (doc/), the review record, the protocol models,
the RTL at full size,
the reference model and the twelve-run testbench, which passes in the
sign-off bench check; mutants above their bars; constraints by mode; the
flow through placement with scan flops and chains; the floorplan check;
early sign-off on the placed design; the clock tree's skew and insertion
targets at the tree stage only; the four-state reset check and the scan shift simulation.

Open: at global route the tree misses its skew and insertion targets
(routed clock wires carry about 1.6 times the planned load), setup misses
by 0.537 ns, and the inner channels overflow (9,605 tracks over the
adjusted capacity);
detailed routing, GDS and the full sign-off run; RTL freeze and the frozen
outline; seven surviving mutants (ring copy handshake, status reset,
free-map frame bits, merge stop) and the six counterexamples of the
protocol models, which still need their directed bench cases.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the sources (lock, design, bench,
mutants), the flow at full size as far as it goes, the floorplan check and
its bad inputs, and the early sign-off on the placed design, and ends with
a line `ci: N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make check-floorplan`, `make early`, `make image STAGE=place`, and
`make model` for the protocol models (outside CI). Every stage writes
under `build/`, and a stage is redone only when the content of its inputs
changes.

## Tools

The project needs the sign-off command `signoff`, which judges the design,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), which also says
which tool runs each step. OpenROAD draws the pictures, Verilator runs the
bench for the sign-off command, and rumur checks the protocol models.

## Documents

- doc/spec.rst: the specification, with units, storage formats and the
  lane loop.
- doc/interface.rst: ports, formats, registers and behaviour at the
  boundary.
- doc/design_review.rst: the review findings and what covers each.
- runs/README.rst: the table of runs, with a record of each.
