.. ============================================================
.. signoff_09.rst
.. Release 1.4 sign-off of both revisions
.. ============================================================

=======================================================
signoff-09: release 1.4, both revisions
=======================================================

``signoff run signoff/atl_eco.toml`` and then ``signoff run
signoff/atl.toml`` on the working build of commit de99020 (ECO eco-32,
base run53), one after the other. A CI rehearsal of a clean clone of
de99020, with an empty HOME, ran beside them on cores 11 to 14
(section 3). Both revisions were then run again with ``--release``
(section 4). ``make signoff`` from a clean checkout was not run at this
release.

1. ECO revision
===============

The run took 61 minutes, the DRC deck 3,658 s of them beside the CI
rehearsal, and ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 193 s
   PASS  corners      12 of 12 items passed, 200 s
   PASS  slack        39 of 39 items passed, 207 s
   PASS  macros       7 of 7 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  crossings    8 of 8 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 415 s
   PASS  constrained  19 of 19 items passed, 416 s
   PASS  clocks       16 of 16 items passed, 416 s
   PASS  frozen       7 of 7 items passed, 422 s
   PASS  sdc          23 of 23 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 470 s
   PASS  rtl          6 of 6 items passed, 471 s
   PASS  power        4 of 4 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 579 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  routing      6 of 6 items passed, 787 s
   PASS  lvs          10 of 10 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 3658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=40454 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.2141e+06 wire_length_um=4.9131e+06 power_mw=53.567 period_ns=8 setup_slack_ns=0.072442 hold_slack_ns=0.032431 timed_endpoints=51052 exceptions=10 excepted_endpoints=4180 max_delays_ns=8 eco_cells_changed=0
   SIGNOFF PASS atl_eco: 32 passed; not applicable: levels, faults

The record check compared the run with the ECO rows recorded from
eco-32 (so-rec14e). The worst setup path at the slow corner runs from
``u_merge.abort_q`` to ``u_merge.out_span[1]`` (+0.0724 ns), and the
worst hold is +0.0324 ns at the fast corner. The frozen check found 0
changes in each of its seven items and 396 nets rerouted. The IR check
read 0.103 % of drop on VDD (1.24 mV) and 0.109 % on VSS (1.30 mV), as
in the base. Coverage of the patched RTL is 99.7 % of lines and 98.4 %
of branches. The drawn mutants gave 28 of 30 and 18 of 20 caught, with
the base's four survivors (the ring's request dropped after one cycle, a
stepper gate's clock taken from lane 0's frame-bit gate, lane 1's group
3 enabled from the inverted allocation, ``cfg_resend`` set at
``cfg_load``) and one mutant proved equivalent.

2. Base revision
================

The base's sources and layout are release 1.3's (run53); its committed
views changed only in the manifest's commit line. The run took 55
minutes and ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 155 s
   PASS  corners      12 of 12 items passed, 160 s
   PASS  slack        39 of 39 items passed, 160 s
   PASS  macros       7 of 7 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  crossings    8 of 8 items passed, 217 s
   PASS  exceptions   3 of 3 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 393 s
   PASS  constrained  19 of 19 items passed, 393 s
   PASS  sdc          23 of 23 items passed, 395 s
   PASS  gatesim      24 of 24 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 457 s
   PASS  power        4 of 4 items passed, 460 s
   PASS  rtl          6 of 6 items passed, 576 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  lvs          10 of 10 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 3303 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39651 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.2141e+06 wire_length_um=4.8765e+06 power_mw=53.513 period_ns=8 setup_slack_ns=0.11341 hold_slack_ns=0.032152 timed_endpoints=51046 exceptions=10 excepted_endpoints=4178 max_delays_ns=8
   SIGNOFF PASS atl: 31 passed; not applicable: frozen, levels, faults

Every figure equals signoff-08's: setup +0.1134 ns at the slow corner
(``u_lane_0.u_word_1`` read data into ``dout[26]``), hold +0.0322 ns at
the fast corner, DRC 862 rules with no marker, IR 0.103 % and 0.109 %,
coverage 99.7 % of lines and 98.4 % of branches, and mutants 28 of 30
and 18 of 20 caught with the same four survivors.

3. CI rehearsal
===============

``.ci/run`` in a clean clone of de99020 with an empty HOME, on cores 11
to 14, beside the two runs above, ended:

.. code-block:: text

   --- views failed in 30 s, a miss listed in signoff/pending
   --- reset_timing passed in 208 s
   --- reset_timing_faults passed in 15 s
   ci: 47 passed, 0 failed, 1 listed misses
   real	96m48.878s

The ECO stage took 2,408 s of it. Both final.def files of the clone
(build/atl and build/atl_eco) are equal byte for byte to run53's and
eco-32's.

4. Release runs
===============

``signoff run signoff/atl_eco.toml --release`` (15 minutes) and then
``signoff run signoff/atl.toml --release`` (14 minutes) on the same
build ended:

.. code-block:: text

   SIGNOFF PASS atl_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS atl: 31 passed; not applicable: frozen, levels, faults

Both ran 590 DRC rules: the kit's extra rules are left out at a release
of over 10,000 cells. Every other check and figure equals the plain
run's.
