.. ============================================================
.. eco_02.rst
.. Metal-only ECO on the spare islands, trials eco-01 to eco-06
.. ============================================================

===============================================
eco-02: metal-only ECO on the spare islands
===============================================

1. Flow
=======

``make eco`` builds the ECO revision on the routed base from spares
alone (Onitsha-ATL specification, Metal-only layout): the patch of
``scripts/eco_cones.py``, its spare-only synthesis (``make eco-spare``:
the patch's gates become 144 spare gates and a tie-high on the run35
base, proven equal to the patch pin by pin), the edit of ``flow/atl/eco_metal.tcl``, the held route of
``flow/lib/eco_route.tcl`` in up to four rounds, the splice and
comparison of ``scripts/eco_splice.py``, and the final checks. In every
trial the edit took 4 spare flops and 144 spare gates, added, moved and
resized no cell, and the splice found every unchanged net (5,215 clock
and about 52,400 signal nets) and every one of the 204,132 components
equal to the base's.

2. Trials
=========

.. list-table::
   :header-rows: 1

   * - Trial
     - Base, change
     - Held route
     - Result
   * - eco-01
     - run32 (islands of abutted cells); first held route
     - 13 router violations at island pins; 5 after four rounds, each
       releasing the held signal nets that blocked a changed net's pin
     - Stopped
   * - eco-02
     - run33 (one free site after each spare); every tie net of a used
       island routed again, six rounds with the router's seed drawn anew
     - 1 violation left after six rounds (a tie net beside a used
       ``a21oi`` in the lane 2 compares' island)
     - Stopped; a base with two free sites everywhere routed clean in
       three rounds but left one track over at global route
   * - eco-03
     - run35 (two free sites in the site islands)
     - 3 violations after six rounds, 20 antenna nets
     - Trial final from the last round: setup -11.031 ns at the slow
       corner, hold +0.046 ns at the fast; slews to 4.78 ns
   * - eco-04
     - run35; a spare buffer beside the driver of each changed net whose
       new loads lie over 150 um away (145 buffers)
     - 2 violations after four rounds, 45 antenna nets
     - Setup -9.184 ns at the slow corner; equivalence refused a clock
       gate copy left on the old enable
   * - eco-05
     - As eco-04, with a clock gate copy joining its original's net where
       the patch rewired a buffer ahead of the original
     - 3 violations after four rounds (4 nets released), 49 antenna nets; every unchanged net and cell equal to the base
     - Setup -9.435 ns (flow), -9.757 ns at sign-off; hold +0.0447 ns; equivalence to the patched RTL proven; front-end masks unchanged
   * - eco-06 (kept)
     - As eco-05, each cell taking a site island's spare, a field
       island's only where no site island has its type free: all 148
       cells in the 11 site islands, 132 spare buffers
     - 1 violation after four rounds (5 nets released), 41 antenna nets,
       571 changed nets; every unchanged net and cell equal to the base
     - Setup -2.907 ns (flow), -2.9985 ns at sign-off; typical corner
       met (+1.481 ns); hold +0.0412 ns; equivalence proven; front-end
       masks unchanged (below)

3. Cause
========

The worst path of eco-04 runs from ``line_cull_en`` (spare flop of field
island f63) through spares in seven islands (f27, lane 1 compares,
lane 1 tail, f28, f66, f27 again, lane 1 tail and line control) to
``u_lane_1.u_span_queue.write_sel[0]``, 19.2 ns in all:

.. code-block:: text

     1    0.262    3.330    2.536    8.547 ^ spare_f27_nor2_1_6/Y (sg13g2_nor2_1)
     3    0.399    0.637    1.346    9.893 ^ spare_lane1_s1_buf_4_15/X (sg13g2_buf_4)
     ...
     1    0.257    3.811    3.458   16.214 ^ spare_f27_o21ai_1_9/Y (sg13g2_o21ai_1)
                                    -9.184   slack (VIOLATED)

Each cell of the patch takes the free spare nearest to the weighted mean
of its connections, and for a cone that joins registers 1 mm apart these
means fall between islands, so the cone is spread over the die and a
weak gate drives each hop; a buffer beside a field island's driver may be
500 um away. The held route then has many long changed nets (664 in
eco-04), which brings the antenna nets. The site islands were sized for
the cones to stay in them, and eco-06 keeps every cell there: the worst
path is then lane 1's span queue, ``q_valid`` to ``spare_marker[2]``
through the queue's island, 2.9985 ns short at sign-off, where the
cone's inputs and outputs still cross the south band behind ``buf_4``
spares and the base's own drivers (``q_valid``'s flop drives 318 fF).
The next steps are drivers sized by load rather than distance (the
islands' ``buf_8``), buffers on base nets that feed far spares, and
antenna repair with the islands' diodes. The three attempts that the
requirements ask for (spare siting, mapping, routing) are not complete,
so no placement ECO has been made on the new base.

4. Sign-off of eco-05 and eco-06
================================

``signoff run signoff/atl_eco.toml --only bench,placement,constrained,sdc,exceptions,macros,grid,routing,slack,frozen,goals,antenna,crossings,equiv,structure,electrical``
on eco-05 (so-eco05, 7 min) passed 12 checks and left four open or
failed:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 87 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  crossings    7 of 7 items passed, 71 s
    FAIL  electrical   11 of 19 items passed, 175 s
    OPEN  slack        37 of 39 items passed, 176 s
            fail setup/func/slow_1p08V_125C: -9.7569 ns (at least 0), spare_f63_sdfrbpq_1_18/Q to u_lane_1.u_span_queue.write_sel[0]$_DFFE_PN1P_/D; 64 of 23320 endpoints miss
    OPEN  routing      5 of 6 items passed, 381 s
            fail rules/Metal_Spacing/Metal1: 7 in .../violations.txt
    OPEN  antenna      0 of 1 items passed, 57 s
    SIGNOFF FAIL atl_eco (not signed off): 12 passed; failed: electrical; open: routing, antenna, slack

``frozen`` passes with ``base_layers`` in its keep list and no
exception, ``goals`` reads 0 cells added or moved, and ``crossings``
finds the configuration's registers under the names that the spares'
output nets took. ``electrical`` fails on the long spare-driven nets
(slew to 4.05 ns, load to 379 fF).

The mask change list (``make mask-diff``, 32 s) finds every front-end
layer equal and nine metal and via layers changed:

.. code-block:: text

    1/0     Activ.drawing        front-end      7889920          7889920        0.0000             0          0  same
    5/0     GatPoly.drawing      front-end      6172033          6172033        0.0000             0          0  same
    6/0     Cont.drawing         front-end     14714360         14714360        0.0000             0          0  same
    8/0     Metal1.drawing       metal         13040450         13040771      147.1835          1112          0  differs
    10/0    Metal2.drawing       metal          5992651          5995199     4232.7104          2986          0  differs
    30/0    Metal3.drawing       metal          2419738          2424708    14583.8428          2231          0  differs
    50/0    Metal4.drawing       metal           313290           316574    17062.1691          1244          0  differs
    67/0    Metal5.drawing       metal            83069            83787     6241.7900           369          0  differs
    126/0   TopMetal1.drawing    metal            16503            16503        0.0000             0          0  same
    mask_diff: PASS front-end same on 8 layers, 9 back-end layers changed

Via1 to Via4 differ as well; TopVia1 and TopMetal1 do not.

The same sign-off checks on eco-06 (so-eco07, 7 min) passed 12 checks,
``frozen``, ``goals``, ``equiv`` and ``crossings`` among them, and left
four open:

.. code-block:: text

    OPEN  slack        38 of 39 items passed, 186 s
            fail setup/func/slow_1p08V_125C: -2.9985 ns (at least 0), u_lane_1.u_span_queue.q_valid$_DFFE_PN0P_/Q to u_lane_1.u_span_queue.spare_marker[2]$_DFFE_PN0P_/D; 50 of 23320 endpoints miss
    OPEN  routing      5 of 6 items passed, 397 s
            fail rules/Metal_Spacing/Metal1: 1 in .../violations.txt: eco_s_net_56 and net6544 at 1884.713 259.140 um
    OPEN  antenna      0 of 1 items passed, 168 s
    OPEN  electrical   15 of 19 items passed, 186 s
    figures: ... setup_slack_ns=-2.9985 hold_slack_ns=0.0412 ...

Its mask change list again finds every front-end layer unchanged and
nine metal and via layers changed (``make mask-diff``), the ECO's own
clock check reads a falling insertion of 3.011 ns (skew 0.557 / 0.550
ns), and its scan check shifts all 17 chains.

