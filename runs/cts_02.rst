.. ============================================================
.. cts_02.rst
.. Clock tree with the memories on their flops' leaves
.. ============================================================

==========================================
cts-02: memories on their output leaves
==========================================

1. Cause
========

In cts-01 the tree builder put the 14 memory clock pins on a branch of
their own near the root, so each memory was clocked about 1.7 ns ahead of
the flops that register its read data, and the spread between the
memories and the farthest registers gave 0.83 ns of skew at the slow
corner.

2. Fix
======

The clock stage now takes every memory clock pin off the clock before
the tree is built. Once the tree stands, each memory is connected to the
leaf of its own output flops that has room under the fanout limit of 8
and whose buffer lies nearest to the clock pin. The flops are found by
tracing the memory's A_DOUT pins. Word 0 of each lane has 62 such flops,
the other memories 64. Hold is then repaired with a margin of 0.1 ns at
both corners, setup after it, and hold once more. The run was made with
``make cts check-clock``, on the place-01 database.

3. Results
==========

The clock report (``make check-clock``) reads the latency of every
register and memory clock pin in each mode and corner. Latency and skew
are taken from the earliest early and the latest late arrival, so the
5% derates are inside the skew figure.

.. code-block:: text

   func_slow    clk        rise -> rise      2.121     2.465     0.344
   func_slow    clk        fall -> fall      2.001     2.431     0.430
   func_fast    clk        rise -> rise      1.037     1.276     0.239
   u_lane_1.u_word_2.u_macro   clknet_leaf_307_clk   6   3   -0.046
   clock_report: every clock within its limits

Each memory is clocked within 0.05 ns of the mean of its output flops.
Setup and hold at placement parasitics are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-01
     - cts-02
   * - Insertion delay, slow (ns)
     - 2.61
     - 2.465
   * - Skew, slow, derates included (ns)
     - 0.83
     - 0.430
   * - Memory clock ahead of its flops (ns)
     - about 1.7
     - -0.05 to +0.04
   * - Setup WNS, slow / fast (ns)
     - +0.462 / not recorded
     - +0.354 / +2.142
   * - Hold WNS, slow / fast (ns)
     - not recorded
     - +0.215 / +0.100
   * - Hold buffers
     - about 1,100
     - 1,357
   * - Cells
     - 54,353
     - 54,477

The worst setup path is the read of the odd bucket memory into its
output flops (u_line_ctrl.u_bucket_odd.dout[29], +0.354 ns).

4. Not checked
==============

The tree was not drawn, so the trunk's course along the south band and
the inner channels is not confirmed. The figures rest on placement
parasitics and hold only until global route (see grt-01). Hold buffers
were placed by the repair wherever it chose, and were not held out of
the lane loop.
