.. ============================================================
.. signoff_06.rst
.. Release 1.1 sign-off of both revisions
.. ============================================================

=======================================================
signoff-06: release 1.1, both revisions
=======================================================

``make signoff`` in a clean clone of commit a699065, with build/ an empty
folder, then ``signoff run signoff/atl.toml --release`` and ``signoff run
signoff/atl_eco.toml --release`` on the same build, one run after the
other. ``make signoff`` synthesized and laid out the base revision with
the designed clock distribution, built the ECO revision on it, built the
hand-off views of both, and ran the own checks and the whole sign-off of
each. It took 136 minutes (real 136m4s, on 8 threads for the flow) and
exited 0: every own check passed and the pending list is empty. The
base's final.def came out equal byte for byte to run28's and the ECO's
to the ECO built on run28. A CI rehearsal ran beside it on five other
cores for its first 46 minutes.

1. Base revision
================

The sign-off report ends:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  electrical   19 of 19 items passed, 169 s
   PASS  slack        39 of 39 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 418 s
   PASS  ir           2 of 2 items passed, 834 s
   PASS  routing      6 of 6 items passed, 871 s
   PASS  lvs          10 of 10 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 3399 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39688 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.192e+06 wire_length_um=4.8553e+06 power_mw=52.206 period_ns=8 setup_slack_ns=0.18767 hold_slack_ns=0.043734 timed_endpoints=50860 exceptions=10 excepted_endpoints=4100 max_delays_ns=8
   SIGNOFF PASS atl: 30 passed; not applicable: lock, frozen, levels, faults

The DRC deck ran 862 rules (density not checked, memories as black
boxes). The record check compared the run with the rows recorded on
run28 in commit 41bc6c0.

With ``--release`` on the same build the run took 18 minutes (1,057 s).
The kit's extra DRC rules are left out at a release of over 10,000 cells,
so the deck ran 590 rules instead of 862. It ended:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lvs          10 of 10 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1046 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS atl: 30 passed; not applicable: lock, frozen, levels, faults

2. ECO revision
===============

The sign-off report ends:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  electrical   19 of 19 items passed, 205 s
   PASS  slack        39 of 39 items passed, 215 s
   PASS  clocks       16 of 16 items passed, 415 s
   PASS  frozen       7 of 7 items passed, 432 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  routing      6 of 6 items passed, 978 s
   PASS  lvs          10 of 10 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 3492 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39649 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.1941e+06 wire_length_um=4.895e+06 power_mw=52.273 period_ns=8 setup_slack_ns=0.004954 hold_slack_ns=0.045479 timed_endpoints=50882 exceptions=10 excepted_endpoints=4110 max_delays_ns=8 eco_cells_changed=189
   SIGNOFF PASS atl_eco: 31 passed; not applicable: lock, levels, faults

With ``--release`` the run took 20 minutes (1,204 s), DRC again with 590
rules. It ended:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  frozen       7 of 7 items passed, 428 s
   PASS  lvs          10 of 10 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atl_eco: 31 passed; not applicable: lock, levels, faults

3. Own checks
=============

The own checks ran in the same ``make signoff``, before each revision's
sign-off, and printed:

.. code-block:: text

   check_floorplan: PASS
   check_floorplan refused both bad inputs
   clock_report: every clock within its limits                   (base and ECO)
   clock_report refused the bad tree for every reason
   clock_report refused the ECO reports with a scene missing
   check_tm2: build/atl/final.gds top atl, TopMetal2 shapes 0, TM2.bR pairs 0
   check_tm2 refused the bad GDS for both reasons
   check_loop_delay refused the delay in lane 0's loop            (and of the ECO netlist)
   check_trees: every tree within 0.5 ns                         (scan_en 0.470 ns worst)
   check_trees refused every bad report
   xcheck: controls known after reset, unknown without it        (and the ECO revision's)
   SCAN PASS 4516 bits over 17 chains                            (ECO: 4512 bits)
   scan check refused a wrong chain length                       (ECO: the base's chain lengths)
   equiv layout: build/atl/final.v, exit 0 after 12 s            (72 clock gate copies merged)
   test-equiv: the changed netlist was refused as not equivalent (and test-equiv-eco)
   check_views: 0 failures                                       (four times)
   check_views refused the faulty views for every reason, a cut model and a missing file
   manifest: build/views/atl reproduces views/atl/manifest.txt, 12 views
   manifest: build/views/atl_eco reproduces views/atl_eco/manifest.txt, 12 views
   check-manifest refused a changed hash, with and without the history, and missing views

The clock report at the slow corner (func; shift reads the same):

.. code-block:: text

   scene        clock      edge           early_ns   late_ns   skew_ns
   func_slow    clk        rise -> rise      2.201     2.733     0.532   (base)
   func_slow    clk        fall -> fall      2.197     2.760     0.563   (base)
   func_slow    clk        rise -> rise      2.205     2.736     0.531   (ECO)
   func_slow    clk        fall -> fall      2.201     2.760     0.559   (ECO)

4. CI rehearsal
===============

A clean clone of a699065, run by ``.ci/run`` with an empty HOME on five
cores beside the sign-off, ended "ci: 37 passed, 0 failed, 0 listed
misses" after 2,782 s.
