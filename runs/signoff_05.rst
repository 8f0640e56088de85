.. ============================================================
.. signoff_05.rst
.. Release 1.0 sign-off of both revisions
.. ============================================================

=======================================================
signoff-05: release 1.0, both revisions
=======================================================

``make signoff`` in a clean clone of commit 254fd02, with build/ an empty
folder, then ``signoff run signoff/atl.toml --release`` and ``signoff run
signoff/atl_eco.toml --release`` on the same build, one run after the
other. ``make signoff`` synthesized and laid out the base revision, built
the ECO revision on it, built the hand-off views of both, and ran the own
checks and the whole sign-off of each. It took 124 minutes (7,452 s) and
exited non-zero because the listed own clock checks fail, as
signoff/pending says. The base's final.def came out equal byte for byte
to run14's and the ECO's to run16e's.

1. Base revision
================

The sign-off report ends:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 155 s
   PASS  routing      6 of 6 items passed, 601 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  lvs          10 of 10 items passed, 922 s
   PASS  drc          3 of 3 items passed, 3238 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39688 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.1434e+06 wire_length_um=4.8228e+06 power_mw=49.403 period_ns=8 setup_slack_ns=0.29333 hold_slack_ns=0.049793 timed_endpoints=50716 exceptions=10 excepted_endpoints=4100 max_delays_ns=8
   SIGNOFF PASS atl: 30 passed; not applicable: lock, frozen, levels, faults

With ``--release`` on the same build the run took 18 minutes (1,109 s).
The kit's extra DRC rules are left out at a release of over 10,000 cells,
so the deck ran 590 rules instead of 862. It ended:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lvs          10 of 10 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 1102 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS atl: 30 passed; not applicable: lock, frozen, levels, faults

2. ECO revision
===============

The sign-off report ends:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 205 s
   PASS  frozen       7 of 7 items passed, 388 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  lvs          10 of 10 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 3574 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39649 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.145e+06 wire_length_um=4.8543e+06 power_mw=49.455 period_ns=8 setup_slack_ns=0.095187 hold_slack_ns=0.049914 timed_endpoints=50738 exceptions=10 excepted_endpoints=4110 max_delays_ns=8 eco_cells_changed=142
   SIGNOFF PASS atl_eco: 31 passed; not applicable: lock, levels, faults

With ``--release`` the run took 17 minutes (991 s), DRC again with 590
rules. It ended:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lvs          10 of 10 items passed, 908 s
   PASS  drc          3 of 3 items passed, 983 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atl_eco: 31 passed; not applicable: lock, levels, faults

This was the first whole run of the ECO revision that compared its
figures with recorded rows. signoff-04 had recorded them by a partial
run that left out the cell-change figure; it was recorded before the
release commit by ``--record --only bench,placement,frozen,goals``.

3. Figures
==========

Worst slack of each sign-off run, in ns, is given in the table below. The
release runs read the same database and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Hold, base
     - Setup, ECO
     - Hold, ECO
   * - func, slow
     - +0.2933
     - +0.2192
     - +0.0952
     - +0.2202
   * - func, typical
     - +2.1443
     - +0.1126
     - +2.1441
     - +0.1129
   * - func, fast
     - +2.5684
     - +0.0498
     - +2.5682
     - +0.0499
   * - shift, slow
     - +2.7389
     - +0.2192
     - +2.7341
     - +0.2202
   * - shift, typical
     - +4.6696
     - +0.1125
     - +4.6667
     - +0.1129
   * - shift, fast
     - +5.7647
     - +0.0498
     - +5.7630
     - +0.0499

Both revisions: DRC 0 (862 rules), LVS clean, 0 router violations, 0
antenna nets, IR drop 0.117 % on VDD and 0.100 % on VSS, 19 of 19
electrical items, coverage 99.7 % of lines and 98.4 % of branches,
mutants 28 of 30 and 19 of 20 in control logic. Power on the workload
is 49.4 mW (base) and 49.5 mW (ECO). The ECO added 142 cells and moved
none, and the frozen check found the base's ports, pins, outline, clock
tree and placement kept.

4. Own checks
=============

The own checks of both revisions ran inside ``make signoff``, each with
its bad-input test in the same run (on the ECO revision every check but
TopMetal2 and the trees, whose scripts were tested on the base). All
passed except the clock check, which signoff/pending lists as
``own:clock`` and ``own:clock_eco`` (runs/cts_03.rst):

.. code-block:: text

   check_floorplan: PASS
   FAIL func_slow clk rise -> rise: skew 0.642 ns over 0.6 ns
   FAIL shift_slow clk rise -> rise: skew 0.642 ns over 0.6 ns
   check_tm2: build/atl/final.gds top atl, TopMetal2 shapes 0, TM2.bR pairs 0
   lane 0: 162 loop registers, 120 cells on loop paths to word 0's address, 0 hold delays
   check_trees: every tree within 0.5 ns
   xcheck: controls known after reset, unknown without it
   SCAN PASS 4516 bits over 17 chains
   equiv layout: build/atl/final.v, exit 0 after 12 s
   check_views: 0 failures
   manifest: build/views/atl reproduces views/atl/manifest.txt, 12 views

   FAIL func_slow clk rise -> rise: skew 0.646 ns over 0.6 ns
   FAIL shift_slow clk rise -> rise: skew 0.646 ns over 0.6 ns
   check_tm2: build/atl_eco/final.gds top atl, TopMetal2 shapes 0, TM2.bR pairs 0
   xcheck: the ECO revision's controls known after reset, unknown without it
   SCAN PASS 4512 bits over 17 chains
   equiv layout: build/atl_eco/final.v, exit 0 after 15 s
   check_views: 0 failures
   manifest: build/views/atl_eco reproduces views/atl_eco/manifest.txt, 12 views

The clean-checkout build reproduced both committed manifests, the GDS
hashed without its dates and every other view whole.

5. Not checked
==============

The lock check reads N/A in a clone outside the project's folder;
``signoff lock`` in the project's folder gave LOCK PASS for the same
files. Density is not judged by the sign-off, and no metal fill is
placed. The IR drop assumes ideal supplies on the TopMetal1 pins.
