.. ============================================================
.. cts_04.rst
.. Designed clock distribution, fourth attempt at the skew
.. ============================================================

==============================================
cts-04: designed clock distribution
==============================================

1. Cause
========

The skew over every sink is the latest late arrival less the earliest
early arrival over every register and memory clock pin, with the 5%
derates and the slow corner's wire load (``make check-clock``). run14
read 0.642 ns against 0.6 ns. Its tree came from the tree builder alone,
rooted at the southwest clock pin, and the loop memories were tapped from
the nearest ungated net whose lead fell within the window (0.12 to 0.30 ns
at the slow corner), which left them 0.20 ns ahead of the earliest
register. Rebuilt from the same placement, the base revision read:

.. code-block:: text

   func_slow    clk        rise -> rise      1.886     2.528     0.642   (run14, final)
   func_slow    clk        rise -> rise      2.130     2.924     0.793   (run14, global route)

The 0.15 ns between the global route and the final figure show that the
builder's tree also drifts apart between the estimates and the routed
wires.

2. Fix
======

The distribution is designed down to a pair of taps in each region, as
section 10.2 of the specification gives it:

- A trunk of three ``sg13g2_buf_16`` at fixed places, 1,100 um apart, from
  the pin to the centre of the stepper channel, on wires of twice the
  width and spacing. It reaches the centre at 0.36 ns.
- One buffer in each inner channel, and from it the taps of the regions
  beside it (a band within a lane column), one tap for the ungated
  registers and one for the gates, at 0.84 to 0.95 ns.
- Every clock gate is copied for each region that holds 8 or more of its
  registers (72 copies of 61 gates), placed at the centroid of its own
  registers, and drives one ``sg13g2_buf_16`` beside it, since the gate
  cell is weak. The tree builder works only below these buffers and below
  the ungated taps (``clock_tree_synthesis -clk_nets``).
- The builder balances each of these 144 subtrees on its own, between 0.4
  and 1.0 ns deep, so each gets delay cells ahead of its root buffer until
  its latest register is within 0.02 ns of the latest of its clock (374
  cells). The global route stage does it once more on the routed wires
  (88 cells).
- Each loop memory is fed by a branch of its own from its channel buffer,
  and delay cells ahead of the memory's ``sg13g2_buf_16`` bring the lead
  down towards 0.14 ns, as long as both windows and 0.04 ns of hold from
  the loop registers hold. The same trim runs again at global route.

The latency by branch is written to ``reports/STAGE.branches`` at the
tree stage, global route and final.

3. Results
==========

The table below compares the base revision with the designed tree (run17,
commit ea67f16), both from the same placement. Skew is the project's
measure at the slow corner, rise and fall edges. Nominal skew is the same
span without derates. Insertion is the latest late arrival with derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - run14 (before)
     - run17 (after)
   * - Skew with derates, tree stage
     - 0.593 / 0.514 ns
     - 0.499 / 0.490 ns
   * - Skew with derates, global route
     - 0.793 / 0.704 ns
     - 0.529 / 0.544 ns
   * - Skew with derates, final
     - 0.642 / 0.546 ns
     - 0.566 / 0.580 ns
   * - Skew at final, typical and fast corners
     - 0.411, 0.298 ns
     - 0.382, 0.281 ns
   * - Nominal skew, tree stage, global route, final
     - 0.368, 0.543, 0.423 ns
     - 0.262, 0.283, 0.324 ns
   * - Insertion, final, slow corner
     - 2.528 ns
     - 2.702 ns (2.726 on the fall edge)
   * - Setup and hold, global route
     - +0.189 ns, +0.066 ns
     - +0.197 ns, +0.041 ns
   * - Setup and hold, final (flow)
     - +0.279 ns, +0.057 ns
     - +0.214 ns, +0.034 ns
   * - Overflow at global route, router violations
     - 0, 0
     - 0, 0
   * - Cell area, final
     - 1.143 mm2
     - 1.187 mm2

Sign-off's slack and clock groups on run17's final layout (``--only
slack,clocks``) passed: setup +0.2298 ns, hold +0.0279 ns (fast), hold
+0.1100 ns at the slow corner on lane 0's address, clock slew 46.7 ps and
port skew 0.092 ns. OpenSTA's ``report_clock_skew`` gives 1.699 ns before
and 1.718 ns after at the slow corner, with common path pessimism
removed. Its worst pair is a register into a clock gate's enable in both
trees, so it says nothing of the registers' spread.

The latency by branch at final is given in the table below, nominal, at
the slow corner, from each run's branch report.

.. list-table::
   :header-rows: 1

   * - Branch
     - run14 (before)
     - run17 (after)
   * - Trunk, pin to centre
     - none (root at the pin)
     - 0.364 ns
   * - Channel buffers, west and east
     - none
     - 0.566, 0.561 ns
   * - Taps, 20 of them
     - none
     - 0.841 to 0.952 ns
   * - Clock gates' clock pins
     - 0.897 to 1.602 ns
     - 1.155 to 1.461 ns
   * - Ungated registers, south, middle, north bands
     - 2.266-2.408, 2.207-2.394, 2.218-2.372 ns
     - 2.421-2.493, 2.458-2.520, 2.367-2.530 ns
   * - Gated subtrees, all
     - 2.186 to 2.399 ns
     - 2.394 to 2.574 ns
   * - Loop memories (word 0)
     - 1.986 to 2.076 ns
     - 2.249 to 2.285 ns
   * - Other memories
     - 2.250 to 2.393 ns
     - 2.432 to 2.521 ns
   * - Every sink
     - 1.986 to 2.408 ns (0.422)
     - 2.249 to 2.574 ns (0.324)

The designed tree keeps the registers within 0.10 ns of each other at the
tree stage and 0.13 ns at global route, and the loop memories within
0.12 ns of the earliest register at final, against 0.20 ns before. It is
about 0.17 ns later, because the balance brings every subtree up to the
deepest ones, gated subtrees of about 170 registers four levels below
their gates.

4. What limits it
=================

The designed tree passed every gate at global route (skew at most 0.55
ns, no overflow, setup at least +0.10 ns, hold at least +0.02 ns), but at
final it reads 0.580 ns on the fall edge, under the 0.6 ns limit and over
the 0.55 ns aim. Between the global routes and the extracted wires the
subtrees drift apart again by about 0.1 ns (lane 0's north band: 0.02 ns
at the tree stage, 0.11 ns at global route, 0.15 ns at final), and the
derates take 0.24 ns of the 2.5 ns of insertion.

Variants of the settings were run in a scratch copy from the same
placement. None passed the global route gate, and the figures move by
several hundredths of a ns and by several overflowing edges at lane 0's
channel mouth for a small change of setting:

.. list-table::
   :header-rows: 1

   * - Variant of run17
     - Global route: skew, overflow, setup, hold
     - Final: skew, setup, hold
   * - Balance tolerance 0.01 ns
     - 0.543 / 0.548, 7, +0.082, +0.018
     - 0.548 / 0.542, +0.095, -0.012
   * - Loop hold slack 0.03 ns
     - 0.494 / 0.483, 2, +0.190, +0.011
     - 0.558 / 0.560, +0.202, +0.016
   * - Gate copies from 12 registers
     - 0.540 / 0.525, 5, +0.107, +0.043
     - 0.623 / 0.570, +0.151, +0.030
   * - Balance tolerance 0.015 ns
     - 0.549 / 0.571, 3, +0.157, +0.068
     - 0.594 / 0.616, +0.170, +0.040
   * - Loop feed buffer at the memory's pin
     - 0.569 / 0.570, 1, +0.189, +0.041
     - 0.629 / 0.620, +0.209, +0.020
   * - Trunk held to Metal4 and Metal5
     - 0.516 / 0.537, 1, +0.186, +0.038
     - not run
   * - A second balance after detailed route
     - not a gate
     - 0.743 / 0.720 (loop leads not trimmed again)

A balance on the extracted wires after detailed routing, with the cells
routed by an incremental route, was tried once and left out: without a
second trim of the loop memories it raised the skew to 0.743 ns.

5. Unchecked
============

Only the slack and clock groups of sign-off were run, on run17's final
layout. The GDS, DRC, LVS, antenna, equivalence (the gate copies are
new cells for it), scan shift, the ECO revision on the new base and the
views were not redone, and ``own:clock`` stays in signoff/pending. The
checks ``check-clock``, ``check-loop-delay`` and ``check-trees`` pass on
run17's final layout.
