.. ============================================================
.. eco_01.rst
.. ECO revision on the routed base
.. ============================================================

===========================================
eco-01: the ECO revision on run14 (run16e)
===========================================

1. Run
======

``make eco`` of commit bba2fda on run14's routed database. The patch
(scripts/eco_cones.py) compares the ECO synthesis with the base's and
with the routed netlist. The layout stage (flow/atl/eco.tcl) applied it
with every base cell locked, routed the changed nets incrementally and
wrote the final database in about 90 seconds on four threads.

.. code-block:: text

   registers_added  4
   gates_added      95
   repair_added     39
   cells_added      138
   cells_moved      0
   cells_unloaded   17
   pins_rewired     20
   nets_changed     262

The report stage counts 142 cells added, four of them diodes and repair
cells of the route step. The new flops sit on existing leaves of their
clocks and in chains of their own domains:

.. code-block:: text

   leaf     u_line_ctrl.line_cull_en$_DFFE_PN0P_   clknet_leaf_65_clk       6 sinks   70.1 um
   leaf     u_ring.cfg_cull_en$_DFFE_PP_           clknet_leaf_6_ring_clk   6 sinks  125.7 um
   leaf     u_ring.ctrl_cull_en$_DFFE_PN0P_        clknet_leaf_6_ring_clk   7 sinks   40.2 um
   leaf     u_ring.cull_en$_DFFE_PN0P_             clknet_leaf_132_clk      5 sinks   23.2 um
   chain    u_line_ctrl.line_cull_en$_DFFE_PN0P_    7 after u_lane_1.u_stepper.s1_xl[3][3]$_DFF_P_ (12.6 um)
   chain    u_ring.cfg_cull_en$_DFFE_PP_           16 after u_ring.snapshot[27]$_DFF_PN0_ (61.1 um)
   chain    u_ring.ctrl_cull_en$_DFFE_PN0P_        16 after u_status_reset.u_sync.q$_DFF_PN0_ (33.8 um)
   chain    u_ring.cull_en$_DFFE_PN0P_             10 after u_lane_0.u_word_0.dout[42]$_DFF_P_ (6.3 um)

2. Fixes on the way
===================

- A new load on a kept reset or ``scan_en`` net stopped the stage
  (ODB-0373). The stage now joins such a net and keeps it kept.
- The first run (run15e) put ``u_ring.cull_en`` on
  ``clknet_leaf_16_clk``, which feeds lane 0's held clock gate and
  arrives 0.4 ns ahead of the leaves, and the ECO's skew read 1.055 ns.
  A new flop now joins only a net whose loads are all flops.
- The bad-gate test of the ECO's equivalence found no AND or OR behind
  lane 0's ``s2_past_last``, which repair reaches through three
  inverters. It now walks back through them to the a21oi, which it makes
  an o21ai, and the equivalence check refuses it.

3. Result
=========

Sign-off's checks of the layout (``--only slack, electrical, frozen,
equiv, structure, crossings, placement, antenna, clocks``) on run16e:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 30 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  crossings    7 of 7 items passed, 79 s
   PASS  electrical   19 of 19 items passed, 103 s
   PASS  slack        39 of 39 items passed, 104 s
   PASS  frozen       7 of 7 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 228 s
   figures: ... setup_slack_ns=0.095187 hold_slack_ns=0.049914 eco_cells_changed=142

The goals check needs the bench's line time and was left out of that
run. The own checks on run16e: equivalence proven and a changed gate
refused, the scan shift through all 17 chains (4,512 bits) with the
base's chain lengths refused, the four-state check, the loop-delay and
TopMetal2 checks and the clock report's bad input all passed; the clock
check read 0.646 ns of skew, listed as ``own:clock_eco``.

The worst setup paths of the ECO are new: lane 1's ``s2_gt`` through
the cull term into the spare span-queue clock gates' enables, +0.116 ns
at the slow corner in the flow. The full sign-off of the ECO revision is
in the clean-checkout run (runs/signoff_04.rst).
