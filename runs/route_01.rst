.. ============================================================
.. route_01.rst
.. First detailed route, GDS and full sign-off run
.. ============================================================

================================================
route-01: first detailed route and sign-off run
================================================

1. Run
======

The flow of commit d5662c0 (RTL of commit 9a21c0e) was run from synthesis
through the final stage with ``make final gds`` on eight threads. The
global route of grt-02e was routed in detail on Metal1 to Metal5, the
final stage repaired on extracted parasitics in two rounds, placed fill
cells without decap cells, and wrote the DEF, netlist and SPEF, and the
GDS was merged with the memories' layout. The whole flow took about ten
minutes. ``signoff run signoff/atl.toml`` then ran on this database.

2. Results
==========

.. code-block:: text

   stage            final
   drc_violations   0
   antenna_nets     0
   setup_wns_ns     0.254
   hold_wns_ns      0.101

The clock report on the extracted database, over every sink with the
memories' clock pins, reads 2.343 ns of insertion and 0.460 ns of skew
(rise) and 0.488 ns (fall) at the slow corner, and every memory within
0.04 ns of its flops.

The sign-off run passed lock, design, size, bench, placement, antenna,
grid, coverage, parasitics, electrical, corners, slack (39 of 39
items), macros, equiv, rtl, constrained, sdc, mutants, gatesim, power,
ir, routing and lvs. It failed two checks for want of configuration:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 40 s
           fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": span_data[218], ...
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": tri_data[232], ...
   FAIL  crossings    1 of 2 items passed, 192 s
           fail unlisted/func: 50 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset.u_sync.q ...

The span bits 223 to 218 and the record bits 255 to 232 are unused by
the interface specification, and the crossings are the configuration
copy, the status snapshot and the two resets, each as the specification
describes them. Both were added to the sign-off configuration.

3. Found by own check
=====================

The new check of the lane loop (``make check-loop-delay``) found 9 to 11
hold delay cells per lane on the paths from the loop registers to word
0's address pins, most of them right at the pins, after the select. The
worst hold path into those pins starts at ``last_kept`` on a leaf 0.2 ns
earlier than the memory's clock and needs 0.81 ns of hold at the slow
corner. The fix is recorded in route-02.
