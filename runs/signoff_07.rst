.. ============================================================
.. signoff_07.rst
.. Release 1.2 sign-off of both revisions
.. ============================================================

=======================================================
signoff-07: release 1.2, both revisions
=======================================================

``make signoff`` in a clean clone of commit a102033, with build/ an empty
folder, then ``signoff run signoff/atl.toml --release`` and ``signoff run
signoff/atl_eco.toml --release`` on the same build, one run after the
other. ``make signoff`` synthesized and laid out the base revision with
its spare islands, built the metal-only ECO revision on it, built the
hand-off views of both, and ran the own checks and the whole sign-off of
each. It took 116 minutes (real 116m14s, on 8 threads for the flow) and
exited 0: every own check passed and the pending list is empty. The
base's final.def came out equal byte for byte to run48's and the ECO's to
eco-28's. A CI rehearsal ran beside it on four other cores (below).

1. Base revision
================

The sign-off report ends:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 101 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  clocks       16 of 16 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 423 s
   PASS  ir           2 of 2 items passed, 472 s
   PASS  routing      6 of 6 items passed, 564 s
   PASS  lvs          10 of 10 items passed, 707 s
   PASS  drc          3 of 3 items passed, 2590 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39688 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.2215e+06 wire_length_um=4.9662e+06 power_mw=53.45 period_ns=8 setup_slack_ns=0.4067 hold_slack_ns=0.038293 timed_endpoints=51022 exceptions=10 excepted_endpoints=4182 max_delays_ns=8
   SIGNOFF PASS atl: 30 passed; not applicable: lock, frozen, levels, faults

The DRC deck ran 862 rules (density not checked, memories as black
boxes). The record check compared the run with the rows recorded from
run48 in commit a102033 (so-rec12). The IR check read 0.128 % of drop on
VDD and 0.131 % on VSS with ideal supplies on the TopMetal1 pins;
coverage 99.7 % of lines
and 98.4 % of branches; mutants 28 of 30 and 19 of 20 caught, the three
survivors being those listed in the release notes.

With ``--release`` on the same build the run took 13 minutes (783 s).
The kit's extra DRC rules are left out at a release of over 10,000 cells,
so the deck ran 590 rules instead of 862. It ended:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 111 s
   PASS  lvs          10 of 10 items passed, 707 s
   PASS  drc          3 of 3 items passed, 778 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS atl: 30 passed; not applicable: lock, frozen, levels, faults

2. ECO revision
===============

The sign-off report ends:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        39 of 39 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    7 of 7 items passed, 148 s
   PASS  frozen       7 of 7 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 314 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  routing      6 of 6 items passed, 604 s
   PASS  lvs          10 of 10 items passed, 734 s
   PASS  drc          3 of 3 items passed, 2611 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39649 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.2215e+06 wire_length_um=5.0158e+06 power_mw=53.558 period_ns=8 setup_slack_ns=0.1224 hold_slack_ns=0.04044 timed_endpoints=51028 exceptions=10 excepted_endpoints=4184 max_delays_ns=8 eco_cells_changed=0
   SIGNOFF PASS atl_eco: 31 passed; not applicable: lock, levels, faults

``frozen`` kept ports, pins, pin order, outline, clock tree, placement
and ``base_layers`` with 0 changes each; the run's figures read 0 cells
added, removed, resized or moved and 558 nets rerouted, and the cell goal
0 (at most 300). The DRC deck ran 862 rules. IR 0.129 % (VDD) and
0.130 % (VSS); coverage
99.7 % and 98.4 %; mutants 28 of 30 and 19 of 20; the bench's full line
1,554 cycles, 1,363 with ``CULL_EN`` set.

With ``--release`` on the same build the run took 14 minutes (824 s),
its DRC deck 590 rules. It ended:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 124 s
   PASS  frozen       7 of 7 items passed, 239 s
   PASS  lvs          10 of 10 items passed, 749 s
   PASS  drc          3 of 3 items passed, 819 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atl_eco: 31 passed; not applicable: lock, levels, faults

3. Own checks
=============

Both revisions' own checks ran in ``make signoff`` and passed with their
bad-input tests: floorplan, clock, TopMetal2, loop delay, trees,
four-state, scan, equivalence and spares on the base, and their twins on
the ECO, with the spare patch's refusal of a changed gate, both held
routes, the splice's six bad copies and the mask change list; then the
views' read-back and manifests of both revisions. Excerpts:

.. code-block:: text

   func_slow    clk        rise -> rise      2.178     2.751     0.573
   func_slow    clk        fall -> fall      2.231     2.773     0.543
   clock_report: every clock within its limits
   lane 0: 162 loop registers, 117 cells on loop paths to word 0's address, 0 hold delays
   u_status_reset.u_bypass      41        6    0.265  u_status_reset_u_bypass_tree_0_3/A
   check_trees: every tree within 0.5 ns
   SCAN PASS 4475 bits over 17 chains
   func_slow    clk        rise -> rise      2.191     2.767     0.576   (ECO)
   func_slow    clk        fall -> fall      2.242     2.787     0.545   (ECO)
   check_eco_route: 554 changed nets (10 released), no router violation, no held net moved, no antenna
   check_eco_route: 4 changed nets (0 released), no router violation, no held net moved, no antenna
   mask_diff: PASS front-end same on 8 layers, 9 back-end layers changed
   mask_diff refused the moved cell, the odd layers and the unreadable files, and passed the copy

4. Mask change list
===================

runs/mask_changes_12.txt is generated by ``make mask-diff`` (its script,
scripts/mask_diff.py, XORs the two GDS layer by layer in 200 um tiles) on
this build; its layers of drawn shapes read:

.. code-block:: text

   1/0    Activ.drawing      front-end  xor 0          same
   5/0    GatPoly.drawing    front-end  xor 0          same
   6/0    Cont.drawing       front-end  xor 0          same
   14/0   pSD.drawing        front-end  xor 0          same
   16/0   DigiBnd.drawing    front-end  xor 0          same
   25/0   SRAM.drawing       front-end  xor 0          same
   31/0   NWell.drawing      front-end  xor 0          same
   99/31  Recog.diode        front-end  xor 0          same
   8/0    Metal1.drawing     metal      100.2 um2      differs
   19/0   Via1.drawing       via        44.4 um2       differs
   10/0   Metal2.drawing     metal      2,745.8 um2    differs
   29/0   Via2.drawing       via        96.0 um2       differs
   30/0   Metal3.drawing     metal      8,534.7 um2    differs
   49/0   Via3.drawing       via        37.6 um2       differs
   50/0   Metal4.drawing     metal      7,598.1 um2    differs
   66/0   Via4.drawing       via        16.1 um2       differs
   67/0   Metal5.drawing     metal      3,632.7 um2    differs

TopVia1, TopMetal1, the pin and text layers and the boundary are the
same. The ECO revision therefore takes new masks for Metal1 to Metal5 and
Via1 to Via4 only (Onitsha-ATL integration datasheet, on ordering the
ECO's masks).

5. CI rehearsal
===============

A clean clone of a102033 with an empty HOME, on four cores beside the
sign-off, gave "ci: 45 passed, 0 failed, 0 listed misses" (``.ci/run``,
50 min); both its final.def files equal the working build's.
