.. ============================================================
.. signoff_03.rst
.. Full sign-off of the base revision after closure
.. ============================================================

===============================================
signoff-03: base revision after closure (run14)
===============================================

``signoff run signoff/atl.toml --record`` on run14, the flow of commit
7d3884a, whose final.def equals run11's byte for byte. It ran in 51
minutes, 50 of them in DRC and LVS, and rewrote runs/signoff.csv. The
report ends:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 155 s
   PASS  slack        39 of 39 items passed, 164 s
   PASS  routing      6 of 6 items passed, 619 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  lvs          10 of 10 items passed, 908 s
   PASS  drc          3 of 3 items passed, 3025 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_full_line_cycles=1554 synth_cells=39688 die_area_um2=5.301e+06 core_area_um2=5.1997e+06 cell_area_um2=1.1434e+06 wire_length_um=4.8228e+06 power_mw=49.403 period_ns=8 setup_slack_ns=0.29333 hold_slack_ns=0.049793 timed_endpoints=50716 exceptions=10 excepted_endpoints=4100 max_delays_ns=8
   SIGNOFF PASS atl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the same database (``make -k`` of the own checks) all
passed, each with its bad input refused, except the clock check, which
signoff/pending lists (runs/cts_03.rst):

.. code-block:: text

   FAIL func_slow clk rise -> rise: skew 0.642 ns over 0.6 ns
   FAIL shift_slow clk rise -> rise: skew 0.642 ns over 0.6 ns
   check_trees: every tree within 0.5 ns
   lane 0: 162 loop registers, 120 cells on loop paths to word 0's address, 0 hold delays
   SCAN PASS 4516 bits over 17 chains
   xcheck: controls known after reset, unknown without it
   equiv layout: build/atl/final.v, exit 0 after 16 s
   check_tm2: build/atl/final.gds top atl, TopMetal2 shapes 0, TM2.bR pairs 0

Worst slack at sign-off, in ns (both modes alike for hold):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Setup, shift
     - Hold
   * - slow
     - +0.2933
     - +2.7389
     - +0.2192
   * - typical
     - +2.1443
     - +4.6696
     - +0.1126
   * - fast
     - +2.5684
     - +5.7647
     - +0.0498

Setup and hold figures by corner are those of the same database under
``signoff run --only slack`` (run11, equal netlist and parasitics).

Ten worst setup paths
=====================

The ten worst endpoints in the func mode at the slow corner, from the
flow's report session on the same database (extraction scaled to the
slow corner's wire load, as sign-off does; sign-off's own report gives
+0.2933 ns for the first):

.. code-block:: text

   +0.2793  u_lane_0.u_word_1.u_macro/A_DOUT[27] -> u_lane_0.u_word_1.dout[27]$_DFF_P_/D
   +0.2920  u_lane_0.u_word_1.u_macro/A_DOUT[6]  -> u_lane_0.u_word_1.dout[6]$_DFF_P_/D
   +0.3051  u_lane_1.u_word_2.u_macro/A_DOUT[12] -> u_lane_1.u_word_2.dout[12]$_DFF_P_/D
   +0.3056  u_lane_1.u_word_2.u_macro/A_DOUT[18] -> u_lane_1.u_word_2.dout[18]$_DFF_P_/D
   +0.3091  u_lane_1.u_word_2.u_macro/A_DOUT[21] -> u_lane_1.u_word_2.dout[21]$_DFF_P_/D
   +0.3115  u_lane_1.u_word_2.u_macro/A_DOUT[19] -> u_lane_1.u_word_2.dout[19]$_DFF_P_/D
   +0.3116  u_lane_1.u_word_2.u_macro/A_DOUT[20] -> u_lane_1.u_word_2.dout[20]$_DFF_P_/D
   +0.3153  u_lane_1.u_word_2.u_macro/A_DOUT[17] -> u_lane_1.u_word_2.dout[17]$_DFF_P_/D
   +0.3163  u_lane_1.u_word_2.u_macro/A_DOUT[15] -> u_lane_1.u_word_2.dout[15]$_DFF_P_/D
   +0.3182  u_lane_1.u_word_2.u_macro/A_DOUT[13] -> u_lane_1.u_word_2.dout[13]$_DFF_P_/D

All ten are memory read paths into the output registers at the pins
(6.8 to 7.0 ns of access time, specification section 10.3). The lane
loop, the merge and the ports come after them: the next group in the
report is the reset recovery at +2.75 ns.

Not checked here: density, which sign-off does not judge, and metal fill,
which is left to the chip.
