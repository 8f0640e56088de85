.. ============================================================
.. signoff_08.rst
.. Release 1.3 sign-off of both revisions
.. ============================================================

=======================================================
signoff-08: release 1.3, both revisions
=======================================================

``signoff run signoff/atl.toml`` and then ``signoff run
signoff/atl_eco.toml`` on the build of commit 91ed141 (base run53, ECO
eco-30), each on cores 0 to 10, one after the other. A CI rehearsal of a
clean clone of the same commit, with an empty HOME, ran beside them on
cores 11 to 14 (section 3); its base and ECO final.def files came out
equal byte for byte to the working build's. Both revisions were then run
again with ``--release`` (section 4). ``make signoff`` from a clean
checkout was not run at this release.

1. Base revision
================

The run took 54 minutes and ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  macros       7 of 7 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 157 s
   PASS  corners      12 of 12 items passed, 160 s
   PASS  slack        39 of 39 items passed, 161 s
   PASS  crossings    8 of 8 items passed, 174 s
   PASS  exceptions   3 of 3 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 329 s
   PASS  constrained  19 of 19 items passed, 330 s
   PASS  sdc          23 of 23 items passed, 332 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  rtl          6 of 6 items passed, 495 s
   PASS  routing      6 of 6 items passed, 552 s
   PASS  power        4 of 4 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  ir           2 of 2 items passed, 663 s
   PASS  lvs          10 of 10 items passed, 873 s
   PASS  drc          3 of 3 items passed, 2833 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39651 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.2141e+06 wire_length_um=4.8765e+06 power_mw=53.513 period_ns=8 setup_slack_ns=0.11341 hold_slack_ns=0.032152 timed_endpoints=51046 exceptions=10 excepted_endpoints=4178 max_delays_ns=8
   SIGNOFF PASS atl: 31 passed; not applicable: frozen, levels, faults

The DRC deck ran 862 rules in 2,833 s (density not checked, memories as
black boxes). The record check compared the run with the rows recorded
from run53 (so-rec13). The IR check read 0.103 % of drop on VDD (1.24 mV)
and 0.109 % on VSS (1.30 mV) with ideal supplies on the TopMetal1 pins;
coverage 99.7 % of lines and 98.4 % of branches; mutants 28 of 30 and 18
of 20 caught. The survivors are:

.. code-block:: text

   survivor 3 (all): rtl/atl_ring.sv:187: 'cfg_req && cfg_ack_sync' stuck at 1 as the condition of 'cfg_req <= 1'b0;', in the logic of u_ring.cfg_req
   survivor 25 (all): rtl/atl_clock_gate.sv:13: u_lane_0.u_free_map.g_frame[0].u_gate.clk inverted at pin CLK of u_lane_1.u_stepper.u_gate_e3.u_cell
   survivor 92 (control): rtl/atl_free_map.sv:61: u_lane_1.u_free_map.alloc inverted in 'alloc && free_index[8:6] == 3'(group)', in the logic of u_lane_1.u_free_map.g_frame[3].u_gate.en
   survivor 98 (control): rtl/atl_ring.sv:183: bit 0 of a constant inverted in 'if (cfg_load) begin', in the logic of u_ring.cfg_resend

The first three are release 1.2's. The fourth is new with the ring
node's ``cfg_load`` and is discussed in the release notes.

The crossings check took ``rst_n`` into ``u_status_reset.u_sync.meta``
under the synchroniser entry (crossings.tsv line
``func rst_n asynchronous u_status_reset.u_sync.meta ring_clk
synchroniser/rst_n``).

2. ECO revision
===============

The run took 45 minutes and ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  corners      12 of 12 items passed, 136 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  macros       7 of 7 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  crossings    8 of 8 items passed, 180 s
   PASS  constrained  19 of 19 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 256 s
   PASS  exceptions   3 of 3 items passed, 256 s
   PASS  sdc          23 of 23 items passed, 258 s
   PASS  frozen       7 of 7 items passed, 288 s
   PASS  rtl          6 of 6 items passed, 376 s
   PASS  power        4 of 4 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  routing      6 of 6 items passed, 510 s
   PASS  ir           2 of 2 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 568 s
   PASS  lvs          10 of 10 items passed, 807 s
   PASS  drc          3 of 3 items passed, 2656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_full_line_cycles=1554 synth_cells=39645 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.2141e+06 wire_length_um=4.9318e+06 power_mw=53.61 period_ns=8 setup_slack_ns=0.090774 hold_slack_ns=0.03421 timed_endpoints=51052 exceptions=10 excepted_endpoints=4180 max_delays_ns=8 eco_cells_changed=0
   SIGNOFF PASS atl_eco: 32 passed; not applicable: levels, faults

``frozen`` passed 7 of 7 with ``base_layers``, placement and clock_tree
(cells added, removed, resized and moved 0 each, 573 nets rerouted); the
ECO goal ``eco_cells_changed`` read 0. The DRC deck ran 862 rules in
2,656 s; LVS was clean. IR, coverage and mutants read as the base's
(0.103 % and 0.109 %; 99.7 % and 98.4 %; 28 of 30 and 18 of 20, the same
four survivors in the patched tree's ring node, free map and clock
gate). The record check compared the run with so-rec13e's rows.

3. CI rehearsal
===============

``.ci/run`` in a clean clone of 91ed141 with an empty HOME, on cores 11
to 14, beside the two runs above, ended:

.. code-block:: text

   --- views failed in 18 s, a miss listed in signoff/pending
   --- reset_timing passed in 178 s
   --- reset_timing_faults passed in 15 s
   ci: 47 passed, 0 failed, 1 listed misses
   real	81m34.342s

The ECO stage took 2,367 s of it. Both final.def files of the clone
(build/atl and build/atl_eco) are equal byte for byte to run53's and
eco-30's.

4. Release runs
==============

Then ``signoff run signoff/atl.toml --release`` on the same build (13
minutes; the DRC deck ran 590 rules, the extra rules being left out at a
release of over 10,000 cells) ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 107 s
   PASS  lvs          10 of 10 items passed, 733 s
   PASS  drc          3 of 3 items passed, 751 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS atl: 31 passed; not applicable: frozen, levels, faults

and ``signoff run signoff/atl_eco.toml --release`` (19 minutes) ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        39 of 39 items passed, 129 s
   PASS  frozen       7 of 7 items passed, 281 s
   PASS  lvs          10 of 10 items passed, 848 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atl_eco: 32 passed; not applicable: levels, faults
