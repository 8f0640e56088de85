.. ============================================================
.. signoff_04.rst
.. make signoff of both revisions from a clean checkout
.. ============================================================

=======================================================
signoff-04: make signoff from a clean checkout
=======================================================

``make signoff`` in a clean clone of commit b32601d, with build/ an empty
folder. It synthesized and laid out the base revision, built the ECO
revision on it, ran the own checks of each and the whole sign-off of
each, one after the other. The base's final.def and the ECO's final.def
came out equal byte for byte to run14's and run16e's. The lock check has
nothing to compare in a clone outside the project's folder and reads
N/A; it passed in signoff-03.

Base revision
=============

The own checks all passed with their bad inputs refused, except the
listed clock check (skew 0.642 ns). The sign-off report ends:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 211 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  lvs          10 of 10 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 3365 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39688 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.1434e+06 wire_length_um=4.8228e+06 power_mw=49.403 period_ns=8 setup_slack_ns=0.29333 hold_slack_ns=0.049793 timed_endpoints=50716 exceptions=10 excepted_endpoints=4100 max_delays_ns=8
   SIGNOFF PASS atl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals signoff-03's, and the record check found all 16
within 2 % of runs/signoff.csv.

ECO revision
============

The own checks of the ECO all passed with their bad inputs refused,
except the listed clock check (skew 0.646 ns). The sign-off report ends:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 182 s
   PASS  frozen       7 of 7 items passed, 353 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  lvs          10 of 10 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 3231 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39649 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.145e+06 wire_length_um=4.8543e+06 power_mw=49.455 period_ns=8 setup_slack_ns=0.095187 hold_slack_ns=0.049914 timed_endpoints=50738 exceptions=10 excepted_endpoints=4110 max_delays_ns=8 eco_cells_changed=142
   SIGNOFF FAIL atl_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every check of the design passed: bench 16 of 16 items, coverage 99.73 %
of lines and 98.42 % of branches, mutants 28 of 30 (19 of 20 in
control), DRC (862 rules) and LVS clean, IR drop 0.117 %, frozen base
kept, goals met (142 cells added or moved against 300). The record check
failed because runs/signoff.csv had no row for ``atl_eco`` yet. A run
with ``--record`` of the checks that give the recorded figures (bench,
size, placement, routing, power, slack, exceptions, constrained, goals)
then wrote those 14 rows, and runs/signoff.csv is committed with them.
That partial run left out the frozen check, so its goals check had no
cell figure and erred; a full run comparing against the new rows was not
made in this session.

The whole ``make signoff`` took 118 min 41 s, of which DRC took 56 and
54 minutes for the two revisions.
