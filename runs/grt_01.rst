.. ============================================================
.. grt_01.rst
.. First global route of the clock tree database
.. ============================================================

================================
grt-01: first global route
================================

1. Run
======

The cts-02 database was routed globally with ``make grt``, with the
layer adjustments of the setup (0.65 on Metal2, 0.50 on Metal3 and 0.15
above), then repaired for design rules, setup and hold on the global
routes, and given 20 antenna diodes. Detailed routing was not started,
because the route overflows in the macro channels and the clock tree no
longer meets its limits.

2. Congestion
=============

The last route leaves 9,605 tracks over the adjusted capacity on 4,054
gcell regions, none over the full capacity (the router reports free
tracks on each). Nearly all of it lies in the two inner channels (x 800 to
1,000 um and 1,800 to 2,000 um) and between y 300 and 800 um, at the
pin edges of words 2 and 3 and in the south band under them.

The worst gcell, at (878, 367) um beside word 3 of lane 0, carries 32
horizontal wires on a capacity of 21.

The picture of the placed cells shows both inner channels filled over
their whole height, with the word 3 read data, the stepper's edge words
and the merge sharing them with the clock trunk.

3. Clock tree and timing
========================

On the global routes the clock nets come out about 1.6 times the
capacitance that the tree builder priced, and the tree misses both
limits at the slow corner.

.. code-block:: text

   func_slow    clk   rise -> rise   2.379   3.160   0.781
   FAIL func_slow clk rise -> rise: insertion 3.160 ns over 3.0 ns at u_lane_1.u_word_2.u_macro/A_CLK
   FAIL func_slow clk rise -> rise: skew 0.781 ns over 0.6 ns

The worst setup path runs from u_line_ctrl.frame_start_q, launched at
3.15 ns, through a 0.49 pF net (slew 2.27 ns) to u_merge.out_span[202].

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-02
     - grt-01, before repair
     - grt-01
   * - Insertion delay, slow (ns)
     - 2.465
     - 3.160
     - 3.160
   * - Skew, slow (ns)
     - 0.430
     - 0.781
     - 0.781
   * - Setup WNS / TNS, slow (ns)
     - +0.354 / 0
     - -0.787 / -1.322
     - -0.537 / -0.863
   * - Hold WNS, slow / fast (ns)
     - +0.215 / +0.100
     - -0.313 / -0.176
     - +0.239 / +0.075
   * - Overflow (tracks over adjusted capacity)
     - \-
     - 10,318
     - 9,605

4. Tried and dropped
====================

Three changes were tried on copies and taken back:

- Clock wires on Metal4 and Metal5 with buf_8 and buf_16 only gave a
  shorter tree at placement (2.26 ns, skew 0.36 ns), but 3.22 ns and
  1.09 ns on the global routes.
- Evening out the tree on the global routes (the router's tree repair with a
  skew of 0.4 ns) changed 80 clock cells, made the skew 1.42 ns and was
  undone by the tool itself.
- A second round of design and setup repair after the incremental route
  left setup at -0.693 ns and fast hold at +0.013 ns.

5. Open
=======

The tree must be priced against routed wires, or given its own trunk in
the inner channels, before it can meet 3.0 ns and 0.6 ns after routing.
The channels need room (wider inner channels or blockages that keep
logic out of their pin edges) before the detailed route. The detailed
route stage (``make route``) is written but has not run, so no DRC
count, antenna result or extracted slack exists yet.
