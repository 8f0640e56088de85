.. ============================================================
.. eco_02.rst
.. Metal-only ECO on the spare islands, trials eco-01 to eco-28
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
   * - eco-07
     - run36 (site islands at the registers that their cones reach,
       runs/spares_01.rst); mapping as eco-06: 30 cells beyond 250 um,
       112 spare buffers
     - 2 violations after four rounds, 33 antenna nets; one violation a
       Metal2 short between a changed net and a held clock wire over a
       spare's pin in lane 2's queue island
     - Stopped: extraction refused the short
   * - eco-08
     - run37 (Metal3 adjusted by 0.30); mapping as eco-06: 27 cells
       beyond 250 um, 117 spare buffers
     - 2 violations after four rounds, 24 antenna nets; the same short
     - Stopped: extraction refused the short
   * - eco-09
     - run37; a spare under a clock net's Metal1 or Metal2 wiring is not
       taken (73 of the free spares); a field island's spare where no
       site island has the type free within 250 um: 11 cells beyond
       250 um, 121 spare buffers, 607 changed nets
     - 2 violations after four rounds (Metal1 spacing at base pins of
       lane 1's and lane 2's credits), 21 antenna nets; no short
     - Setup -0.872 ns at the slow corner (flow), 8 endpoints; hold
       +0.070 ns at the fast corner
   * - eco-10
     - As eco-09; antennas left by each round's route get metal jumpers
       (``repair_antennas -jumper_only``, held wires left alone) and a
       second route
     - 1 violation after four rounds (Metal1 spacing at lane 2's credits,
       between a rewired pin and the open output pin of the abutting base
       gate), 0 antenna nets
     - Setup -0.893 ns (flow), hold +0.070 ns
   * - eco-11
     - As eco-10; of the base nets that carry one function (a signal and
       its copies along the base's repair buffers), a pin takes the one
       with the least late arrival plus 1 ns a millimetre from its driver,
       in place of the nearest
     - 3 violations after four rounds, 0 antenna nets
     - Setup -0.564 ns (flow), 6 endpoints; hold +0.070 ns
   * - eco-12
     - As eco-11; the cells ending a loop register's cone (two levels)
       stand at the register; a pass for the least added wire lets 41
       taken spares give way to free ones nearer their nets
     - 2 violations after four rounds, 0 antenna nets
     - Setup -0.587 ns (flow): lane 1's queue gates -0.559 to -0.194 ns,
       but lane 0's ``s2_past_last`` -0.530 ns, behind a spare buffer
       that the driver rule took 310 um the wrong way
   * - eco-13
     - From a working copy (not kept): a spare buffer only where one
       adds less than 150 um of detour on the way to its loads (14 long
       nets left unbuffered), and a loop cone's end cells kept out of the
       pass for least wire
     - 1 violation after four rounds, 0 antenna nets
     - Setup -1.787 ns (flow): a base buffer drove a far spare gate
       unbuffered (1.3 ns) and the pass for least wire moved lane 1's
       queue cone into the stage-1 island; eco-12 (kept) built again from
       its code with every stage up to date
   * - eco-14
     - eco-12's code, with two faults that eco-12's sign-off subset
       (so-eco12) found mended: a tie of the patch took its own
       stand-in's net, which left a ring flop's reset undriven from eco-09
       on (equivalence, scan and structure failed), and a spare gate took
       the port net ``ring_in_data[1]`` (no port buffer)
     - 2 violations after four rounds (Metal1 spacing at lane 2's and
       lane 1's credits), 0 antenna nets, 605 changed nets; every
       unchanged net and cell equal to the base
     - Setup -0.642 ns (flow), -0.6154 ns at sign-off, 4 endpoints; hold
       +0.066 ns (flow), +0.0600 ns (sign-off); equivalence proven;
       front-end masks unchanged
   * - eco-15
     - run37; spare buffers chosen by a delay model (none where the net
       is quicker without); timing steps after the mapping (spare trades,
       a gate with its output's buffer, a buffer taken away), judged on
       placement parasitics; the held route also releases held nets with
       Metal1 or Metal2 wiring within 1 um of a violation
     - 0 violations after two rounds (5 nets released), 0 antenna nets;
       every unchanged net and cell equal to the base
     - Setup -0.240 ns (flow, lane 1's ``s2_past_last``) and -0.20 ns
       (a queue gate's enable that the edit had read +0.21 ns); lanes 0
       and 2 +0.34 and +0.40 ns
   * - eco-16, eco-17
     - Edits alone on run39 and run41 (spares_01.rst, section 7)
     - Not routed
     - Lane 1 0.16 to 0.28 ns short (run39); lane 1 +0.28 ns but lane 0
       0.69 ns short (run41)
   * - eco-18
     - run42; a hop over 100 um on a failing path may take a free spare
       buffer for its load alone, on a base net too
     - 0 violations after two rounds (17 nets released)
     - Setup -0.063 ns at a queue gate's enable (the edit read +0.37 ns)
   * - eco-19
     - As eco-18, aiming 0.40 ns above zero; a hop whose driver is a
       base buffer may take the new buffer from the buffer's input
     - 0 violations after two rounds
     - Setup +0.447 ns, hold +0.050 ns (flow); sign-off subset so-eco19:
       slack and routing passed (section 6), but the base failed
       electrical (run42)
   * - eco-20
     - Edit alone on run43
     - Not routed
     - +0.103 ns by the edit's own reading, on figures that the timer had
       left stale (section 6)
   * - eco-21
     - run44; the edit times all nets on placement parasitics; the
       routed change is read back as a first pass, and a fix step on its
       extraction mends what is short of 0.05 ns and routes its nets
       again (section 6)
     - 0 violations in both routes (16 nets released in the first)
     - First pass -0.318 ns on lane 1's ``s2_past_last``; six fix steps
       (12 nets) brought the final to -0.160 ns
   * - eco-22
     - run45 (the ``s2_gt`` tap margin)
     - 0 violations in both routes (12 and 0 nets released)
     - First pass -0.133 ns on seven enables of lane 2's queue gates; one
       fix step (4 nets) brought the final to +0.019 ns, hold +0.056 ns
   * - eco-23
     - run47 (kept base, spares_01.rst section 7)
     - 0 violations in both routes
     - First pass -0.171 ns (eleven enables and ``s2_past_last`` short of
       the fix's target); one fix step brought the final to -0.022 ns,
       hold +0.040 ns
   * - eco-24
     - As eco-23, the fix aiming 0.15 ns above zero, in up to three
       passes; then in one
     - 0 violations in every route
     - One pass: -0.022 ns (flow), -0.0317 ns at sign-off (so-eco24,
       section 7); a second and third pass made it -0.064 and -0.086 ns
   * - eco-26
     - 158815a on run47: as eco-24, with a net that the change's loads
       take over the fanout limit given a spare buffer
     - 0 violations in both routes (10 nets released in the first)
     - First pass -0.171 ns, final -0.022 ns (flow); -0.0317 ns at
       sign-off (so-eco26, section 7), one endpoint; hold +0.0336 ns
   * - eco-27 (kept)
     - 8a6cdeb on run47: the fix aiming 0.30 ns above zero
     - 0 violations in both routes (10 nets released in the first, 10
       nets changed by the fix)
     - First pass -0.171 ns; three fix steps; final +0.237 ns (flow),
       +0.2336 ns at sign-off (so-eco27, section 7); hold +0.0336 ns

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

On run37 (eco-09) the cones sit in their islands and the worst slack at
the slow corner is -0.872 ns, on eight endpoints:

.. code-block:: text

    -0.872 u_lane_1.u_span_queue.g_spare[0].u_gate.u_cell/GATE     <- u_lane_1.u_span_queue.spare_count[0]
    -0.717 u_lane_1.u_span_queue.g_spare[0].u_gate.u_cell_r11/GATE <- u_lane_1.u_span_queue.spare_count[0]
    -0.585 u_lane_1.u_stepper.s2_past_last/D                        <- u_lane_1.u_stepper.s1_xl[1][4]
    -0.454 u_lane_1.u_span_queue.g_spare[1].u_gate.u_cell_r11/GATE <- u_lane_1.u_span_queue.spare_count[0]
    -0.216 ... -0.108  three more enables of lane 1's queue gates
    -0.130 u_lane_2.u_stepper.s2_past_last/D                        <- u_lane_2.u_stepper.s1_xl[3][1]

The queue gates' paths leave ``spare_count[0]`` through 4.7 ns of the
base's own logic (a string of ``rebuffer`` cells from its repair), take a
spare ``a21oi`` in ``lane1_past``, an inverter of field island f29 and
three spares of ``lane1_queue``, and end 600 um south at a clock gate's
enable, whose check is against the gate's early clock (1.165 ns of
insertion against about 2.7 ns at the registers). Lane 1's
``s2_past_last`` path leaves the stage-1 compares at 8.28 ns, after 18
base stages in the south band, and crosses from ``lane1_s1`` to
``lane1_past`` (580 um) and on to the register, which run37 placed at
1462, 1444 in the intake band, 540 um north of where run35 had it: the
islands were sited from run35's placement, and a register whose loads
pull both ways moved with the islands themselves.

eco-12 misses setup at the slow corner by 0.587 ns on four endpoints
(flow figures), and eco-14, its code with the two faults mended, by
0.642 ns (flow) and 0.6154 ns (sign-off) on the same four:

.. code-block:: text

    -0.587 u_lane_1.u_stepper.s2_past_last/D                        <- u_lane_1.u_stepper.s1_xl[1][4]
    -0.530 u_lane_0.u_stepper.s2_past_last/D                        <- u_lane_0.u_stepper.s1_xl[3][4]
    -0.194 u_lane_1.u_span_queue.g_spare[0].u_gate.u_cell_r11/GATE <- u_lane_1.u_stepper.s2_record
    -0.113 u_lane_2.u_stepper.s2_past_last/D                        <- u_lane_2.u_stepper.s1_xl[3][1]

All three ``s2_past_last`` paths leave the stage-1 compares after a
string of 18 base gates in the south band (8.24 to 8.29 ns at the cone's
input, against a required time of about 10.0 ns) and cross 700 to
1,100 um to the register. Lane 1's takes ``f17`` and ``lane1_s1`` in the
south, a ``buf_8`` for 500 um to ``lane1_queue`` and a ``buf_4`` for
600 um to ``lane1_tail`` beside the register; lane 0's takes a spare
buffer 310 um west of its driver (the nearest free one) before it turns
north through ``lane0_s1``, field island ``f27`` and ``lane0_queue``.
Each hop of 500 um and more behind a spare costs 0.35 to 0.45 ns, and a
path of two or three such hops does not fit in the 1.7 ns that the base
leaves. A placement ECO would place these cells on the straight line and
size the base's drivers, which a metal-only change cannot.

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


5. Sign-off of eco-14
=====================

The same 16 sign-off checks on eco-14 (so-eco14, 7 min) passed 12,
``frozen`` (``base_layers`` kept, no exception), ``goals``, ``equiv``,
``crossings`` and ``structure`` among them, and left two open:

.. code-block:: text

    OPEN  slack        38 of 39 items passed, 85 s
            fail setup/func/slow_1p08V_125C: -0.6154 ns (at least 0), u_lane_1.u_stepper.s1_xl[1][4]$_DFF_P_/Q to u_lane_1.u_stepper.s2_past_last$_DFF_P_/D; 4 of 23312 endpoints miss, by 1.442 ns in all
    OPEN  routing      5 of 6 items passed, 375 s
            fail rules/Metal_Spacing/Metal1: 2 in .../violations.txt: _18184_ and eco_s_net_57 at 1847.247 1260.420 um, _18192_ and eco_s_net_138_spare_drive at 1205.967 1400.700 um
    FAIL  antenna      1 of 2 items passed, 54 s
            fail pending/*: nothing fails under the pending row atl_eco:antenna: remove the row
    FAIL  electrical   19 of 20 items passed, 84 s
            fail pending/*: nothing fails under the pending row atl_eco:electrical: remove the row
    figures: ... setup_slack_ns=-0.6154 hold_slack_ns=0.060014 timed_endpoints=51018 ... eco_cells_changed=1

Antenna and electrical now pass, and their pending rows are removed. The
goal's count of one cell added is the ring island's tie-high cell: its
output had no net in the base, and it now holds the reset of the spare
flop that took ``u_ring.cfg_cull_en``; the DEF's components and the
front-end masks are equal to the base's. The ECO's own checks pass but
the held route's (clock skew 0.600 / 0.567 ns and insertion 2.850 /
2.859 ns at the slow corner, the base's tree; loop delay; TopMetal2;
four-state; scan over 17 chains; equivalence proven and a changed gate
refused; the spare patch's refusal of a changed gate; the splice's
refusal of six bad copies; ``make mask-diff``: front-end same on 8
layers, 9 back-end layers changed, and a moved cell refused).

6. Timing steps and the fix (eco-15 to eco-23)
==============================================

The mapping places each cell at the weighted mean of its connections and
takes the nearest free spare, so a cone between registers 1 mm apart
crossed the die twice, and the rule for drivers took the nearest free
buffer even where it lay off the way (lane 0's 310 um west, lane 2's
twice 150 to 235 um east, eco-14). From eco-15 on, the edit chooses a
driver by a delay model, keeps the islands' 17 ``buf_8`` for the timing
steps, and then mends each endpoint short of its target along its worst
path (specification, Metal-only layout). From eco-18 on, a hop may take a
spare buffer on a base net as well: run42's lane 0 compares drove the
change's cone through an ``a221oi_1`` on 79 fF (1.6 ns), which two spare
buffers brought to +0.096 ns.

The estimate of the edit misses the routed delay by up to 0.44 ns: a
queue gate's enable read +0.21 ns and routed at -0.20 ns (eco-15), another
read +0.37 ns and routed at -0.063 ns (eco-18), the held route's wires
running longer than their estimate around the held wiring (a changed
net's capacitance 20 to 40 % over the estimate). So the change is read
back after its route as a first pass, and the fix mends what is short of
0.05 ns on that pass's own extraction (from eco-21 on).

The timer does not estimate again a net whose parasitics came from a
SPEF file when a trial changes its connections. An edit that timed the
unchanged nets on the base's extraction judged its steps against such
stale figures: at the end of its pass lane 1's ``s2_past_last`` read
0.129 ns short, and 1.255 ns short with parasitics made afresh (a probe of
the edit on run44). With every net on placement parasitics the timer's
own estimates follow each change (the pass's last figure and one made
afresh agree), so the edit now times that way, and the fix estimates a
trial's nets again before judging it and makes the parasitics afresh
after its undo.

The held route's last violations were Metal1 spacing between a rewired
pin and the abutting gate's output pin (eco-09 to eco-14). Releasing,
with the nets that a violation names, every held signal net with Metal1
or Metal2 wiring within 1 um of it lets the router reach the pin: every
route from eco-15 on ends without a violation, in two rounds.

The goal's count of one added cell (eco-14, eco-19) is an island's
tie-high, which had no connection in the base and took a spare flop's
reset: run42's 1,157 base tie-high nets each held eight pins, none with
room. Such a constant now comes from a free spare inverter on its
island's tie-low.

Sign-off's subset on eco-19 (so-eco19, 5 min) passed ``slack`` (setup
+0.4433 ns, hold +0.0536 ns) and ``routing`` and asked for their pending
rows to go; ``frozen`` passed with ``base_layers`` kept; ``electrical``
failed on the base's own two faults (spares_01.rst, run42).

7. Sign-off of eco-26 and eco-27
================================

The 16 sign-off checks of the trials on eco-26 (so-eco26, 7 min) passed
14, ``frozen`` with ``base_layers`` kept, ``goals`` (0 cells changed),
``equiv``, ``crossings`` and ``electrical`` among them. ``routing``
failed only on its pending row, since removed, and ``slack`` stays open
by 0.0317 ns on one endpoint:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 81 s
    OPEN  slack        38 of 39 items passed, 82 s
            fail setup/func/slow_1p08V_125C: -0.031737 ns (at least 0), u_merge.abort_q$_DFF_PN0_/Q to u_lane_2.u_span_queue.u_gate_head.u_cell_r02/GATE; 1 of 23317 endpoints miss, by 0.03174 ns in all
    PASS  frozen       7 of 7 items passed, 85 s
    FAIL  routing      6 of 7 items passed, 368 s
            fail pending/*: nothing fails under the pending row atl_eco:routing: remove the row
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=-0.031737 hold_slack_ns=0.033596 timed_endpoints=51028 ... eco_cells_changed=0
    SIGNOFF FAIL atl_eco (not signed off): 14 passed; failed: routing; open: slack

The endpoint is a copy of lane 2's span queue head gate, whose enable
the patch changes; the fix added a spare ``buf_4`` of lane 2's queue
island for it, which its estimate judged 0.15 ns over and the route
left 0.022 ns short (flow). eco-24's sign-off subset (so-eco24) read the
same slack and failed ``electrical`` on lane 2's ``s2_record``, which
the change's loads had taken to nine; eco-26 buffers them.

The ECO's own checks (``make -k``, working build of eco-26) pass but the
clock check: clock 0.655 / 0.601 ns rise / fall at the slow corner (the
base's tree, own:clock_eco), TopMetal2, loop delay, four-state, scan over
17 chains, equivalence to the patched RTL (a changed gate refused), the
spare patch's refusal of a changed gate, both held routes
(``check-eco-route``: 555 and 4 changed nets, no violation, no held net
moved, no antenna) and their bad reports, the splice's refusal of six
bad copies, and the mask change list:

.. code-block:: text

    mask_diff: top atl, changed areas, 4 threads, 200 um tiles, 30 s
    1/0     Activ.drawing        front-end      7887553          7887553        0.0000             0          0  same
    5/0     GatPoly.drawing      front-end      6170579          6170579        0.0000             0          0  same
    6/0     Cont.drawing         front-end     14727601         14727601        0.0000             0          0  same
    8/0     Metal1.drawing       metal         13036205         13036395       91.5881          1043          0  differs
    10/0    Metal2.drawing       metal          5986180          5987982     2694.4213          2503          0  differs
    mask_diff: PASS front-end same on 8 layers, 9 back-end layers changed

A probe of the fix on eco-26's first pass, aiming 0.30 ns above zero,
took three steps (10 nets) and routed at +0.237 ns; eco-27 is that
setting in the flow (8a6cdeb), and its first pass and edit equal
eco-26's. The same 16 checks on eco-27 (so-eco27) passed 15 and failed
only ``slack``'s stale pending row, since removed:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 79 s
    FAIL  slack        39 of 40 items passed, 79 s
            fail pending/*: nothing fails under the pending row atl_eco:slack: remove the row
    PASS  frozen       7 of 7 items passed, 83 s
    PASS  routing      6 of 6 items passed, 366 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.23362 hold_slack_ns=0.033596 timed_endpoints=51028 ... eco_cells_changed=0
    SIGNOFF FAIL atl_eco (not signed off): 15 passed; failed: slack

The worst endpoints of eco-27 at the slow corner (flow report) are the
enables of lane 2's span queue gates and one register of lane 1's list:

.. code-block:: text

    +0.24 u_lane_2.u_span_queue.u_gate_head.u_cell_r02/GATE
    +0.30 u_lane_2.u_span_queue.g_spare[2].u_gate.u_cell_r02/GATE
    +0.36 u_lane_1.u_list.emit_dg[1]/D
    +0.36 u_lane_2.u_span_queue.u_gate_head.u_cell/GATE

The first leaves ``u_merge.abort_q``, takes the fix's ``buf_8`` of
island ``lane1_s1`` (1.3 mm from its gate, on a base net), a base
``o21ai_1`` that drives 133 fF in 1.56 ns, and then ``buf_4_47``,
``and2_1_30``, ``a21oi_1_19`` and ``buf_8_53`` of island ``lane2_queue``
to the gate copy.

Its own checks read as eco-26's: all pass but the clock check (0.659 /
0.604 ns, the base's tree); the fix's route changed 10 nets without a
violation, and the mask change list again finds the front-end layers
unchanged and nine back-end layers changed.

The three attempts that the plan names (siting, mapping, routing), the
timing steps and fix, and the base's room for the change
(spares_01.rst, section 7) took the metal-only ECO from -0.6154 ns
(eco-14) to +0.2336 ns at sign-off (eco-27), so the metal-only change is
the ECO revision, and no placement ECO was made on the new base.

8. eco-28 on run48, the ECO revision of release 1.2
===================================================

Run48 changed only the balance stage of the base (runs/spares_01.rst,
section 9), so eco-28 is the ECO flow of commit dd067d7 unchanged on a
base with the same placement and routing and a new balance. Its edit
mapped 4 flops and 144 gates onto spares (13 farther than 250 um), took
67 spare buffers and made 17 spare trades; it added, moved and resized
no cell, unloaded 22 cells and rewired 74 pins, 548 nets in all. The held
route changed 554 nets (10 neighbours released near a violation) with
no router violation, no held net moved and no antenna; its splice found
5,066 clock and 51,794 signal nets equal to the base's. The fix took one
step on 4 nets; their splice found every component, pin and other net
equal. The flow's final report reads +0.144 ns of setup at the slow
corner and +0.048 ns of hold at the fast corner. ``make -k`` of the ECO's
own checks on the working build passes all of them, the clock check at
0.576 / 0.545 ns rise / fall at the slow corner (the base's tree), and
``make mask-diff`` finds the front-end layers equal and nine back-end
layers changed (Metal1 to Metal5, Via1 to Via4).

``signoff run signoff/atl_eco.toml --record --only
bench,placement,slack,power,exceptions,constrained,routing,frozen,goals``
on the working build (so-rec12e) passed all nine and wrote the ECO rows
of runs/signoff.csv: setup +0.1224 ns at the slow corner, hold
+0.0404 ns at the fast corner, 0 cells changed. The release build of
signoff-07 rebuilt eco-28's final.def byte for byte and signed it off
(runs/signoff_07.rst).

The worst endpoints at the slow corner (flow report) are the enables of
lane 2's span queue gates and registers of lane 1's list:

.. code-block:: text

    +0.14 u_lane_2.u_span_queue.g_spare[2].u_gate.u_cell_r02/GATE
    +0.18 u_lane_2.u_span_queue.u_gate_head.u_cell_r02/GATE
    +0.27 u_lane_2.u_span_queue.g_spare[2].u_gate.u_cell/GATE
    +0.35 u_lane_1.u_list.emit_dg[1]/D

The first leaves ``u_merge.abort_q``, runs through base gates to the
base ``o21ai_1`` ``_33327_``, which drives 135 fF in 1.59 ns, and then
through ``a21oi_1_18``, ``and2_1_28`` and ``buf_4_39`` of island
``lane2_queue`` to the gate copy. The second takes the same base cell
and then ``buf_4_47``, a base ``nand2_1``, ``and2_1_30``, ``a21oi_1_19``
and ``buf_8_53`` of the same island. The fourth is a path of the base
alone, from lane 1's word 0 read register through the list's compare
chain.
