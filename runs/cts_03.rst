.. ============================================================
.. cts_03.rst
.. Clock skew over every sink, memories included
.. ============================================================

==============================================
cts-03: clock skew over every sink (open)
==============================================

1. Cause
========

``make check-clock`` reads the skew as the latest late arrival less the
earliest early arrival over every register and memory clock pin, with
the sign-off derates (5 % late and early) and the slow corner's wire
load. route-03 read 0.629 ns against 0.6 ns:

.. code-block:: text

   func_slow    clk        rise -> rise      2.194     2.807     0.613     (run06)
     2.194   network latency u_lane_0.u_word_0.u_macro/A_CLK
     2.807   network latency u_lane_1.u_word_0.dout[28]$_DFF_P_/CLK

The figure has three parts. The derates alone take 5 % of both arrivals,
0.24 to 0.27 ns at 2.3 to 2.7 ns of insertion. The flops spread by about
0.3 ns nominal (2.18 to 2.50 ns late in route-03, 99 % of them within
2.24 to 2.42 ns), the latest being leaves behind clock gates and deep
branches of the tree. The earliest sinks are the three loop memories,
which must lead their lanes' loop registers for hold (route-05).

The tree has 12 levels on ``clk`` (CTS-0017), because the sinks lie up
to 4.8 mm from the clock pin at the southwest corner, and the tree
builder's leaves take 8 sinks at most.

2. Attempts
===========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Result
   * - Clone each clock gate by sink cluster in the tree builder
     - route-03 placement
     - the same tree, 2.150 to 2.276 ns estimated; no change
   * - Repair the routed tree for skew alone
     - route-03 routed
     - the tool's own skew 0.400 to 0.349 ns, but the latency report's
       nominal skew 0.519 to 0.591 ns, worse
   * - Tree without level balancing, which adds buffers to the shallow
       branches
     - run06 placement
     - insertion 2.676 to 2.361 ns (late, estimated), skew 0.466 to
       0.511 ns, worse
   * - Loop memories tapped by timing (route-05)
     - run11, run12, run13
     - 0.642, 0.703 and 0.805 ns: each ns of lead that hold needs at the
       loop memories comes out of the skew

3. What limits it
=================

A loop memory must lead its lane's earliest loop register by at least
0.12 ns at the slow corner for its address hold, where the hold time is
about 1.0 ns. With 0.25 ns of derate on the insertion and 0.3 ns of
spread among the flops, the sum exceeds 0.6 ns. Closing it needs a tree
with less insertion (fewer levels from the corner clock pin, for example
an H-tree of its own from the die's centre) or less spread behind the
clock gates, and neither fitted this revision. The item stays in
signoff/pending with run14's figure.

4. Latency by branch
====================

Slow corner, nominal arrivals at the clock pins, from the tap report of
each run (memory against the mean of its own output flops):

.. list-table::
   :header-rows: 1

   * - Branch
     - run06 (before)
     - run11 (after)
   * - Loop memories (word 0), lead over their flops
     - 0.145 to 0.190 ns
     - 0.232 to 0.295 ns
   * - Other memories, lead over their flops
     - -0.054 to +0.026 ns
     - -0.079 to +0.051 ns
   * - Every sink, earliest early to latest late (derated)
     - 2.194 to 2.807 ns (0.613)
     - 1.886 to 2.528 ns (0.642, run14 equal to run11)
