.. ============================================================
.. cts_02.rst
.. Clock tree on the memories' leaves and first global route
.. ============================================================

======================================
cts-02 and grt-01: tree and first route
======================================

After cts-01 the memory clock pins were disconnected before the tree was
built and hung afterwards on the leaf that clocks each memory's output
flops, and the tree builder's skew was bounded. ``make check-clock``
then read, over every sink at each corner and mode:

.. code-block:: text

   scene        clock      edge           early_ns   late_ns   skew_ns
   func_slow    clk        rise -> rise      2.121     2.465     0.344
   func_fast    clk        rise -> rise      1.037     1.276     0.239
   func_slow    ring_clk   rise -> rise      0.582     0.651     0.068

Setup and hold after the tree and hold repair:

.. code-block:: text

   scene         setup_wns  setup_tns   hold_wns   hold_tns
   func_slow         0.354      0.000      0.215      0.000
   func_fast         2.142      0.000      0.100      0.000

Global route (grt-01) left -0.537 ns of setup at the slow corner (TNS
-0.863 ns) and horizontal congestion at the mouths of the inner channels
next to the south band (for example 31 wires on 21 tracks at x 1,793 um,
y 367 um), where the span queue and merge outputs, the word 3 read data
and the clock trunk meet. Detailed routing was not started, because the
route was neither free of overflow nor near timing. The next run widens
the inner channels at the south band and moves the merge's lane heads
towards the channels.
