.. ============================================================
.. spares_01.rst
.. Spare islands in the base, runs 29 to 48
.. ============================================================

==============================================
spares-01: spare islands in the base
==============================================

1. Aim
======

Release 1.2 ships the ECO revision as a metal-only change, so the base
carries spare cells (Onitsha-ATL specification, Spare cells). The runs
below put the islands into the floorplan stage and kept the base's
targets. Each run builds the whole base from the same synthesis; the
figures are the flow's own unless a row says sign-off.

2. Runs
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Result
   * - run29
     - First islands: 65 field islands and 11 site islands of a common
       30-cell template at the release 1.1 ECO's cell clusters
     - 3 tracks over (two at lane 0's word 0 corner, one at lane 1's
       word 3 corner)
     - The tie split of the placement stage flattened the spare tie
       nets and took out all 202 spare buffers and inverters
   * - run30
     - The tie split leaves tie cells under ``dont_touch``
     - 9 tracks over, 8 of them at lane 0's word 0 corner
     - Every spare kept
   * - run31
     - Site islands from the trial count and its centroids; every channel
       mouth 60 um deep
     - 1 track over, at lane 2's word 2 corner
     - Stopped
   * - run32
     - Only word 0's mouths 60 um deep (the others 40 um)
     - 0
     - Setup +0.450 ns, hold +0.052 ns; the metal-only ECO's held route
       (eco-01) left 13 router violations at island pins, 5 after four
       rounds of released neighbours
   * - run33
     - One free site after each spare in every island
     - 0
     - Setup +0.378 ns, hold +0.053 ns at final; sign-off slack +0.359 ns
       (slow) and +0.0507 ns (fast hold); own clock check over its limits
       (below); ECO held route 1 violation after six rounds (eco-02)
   * - run35
     - Two free sites in the site islands, one in the field islands
     - 3 tracks over (word 2 corners of lanes 0 and 1, word 0 corner of
       lane 0)
     - Setup +0.340 ns, hold +0.050 ns at final; skew 0.564 / 0.557 ns,
       insertion 2.985 / 3.007 ns at the slow corner; full sign-off
       (so-base35) 30 checks passed and ``record`` failed (below)
   * - run36
     - Site islands where run35 placed the registers that their cones
       reach (section 5): the span queues' islands moved from the south
       band to their control registers, and two new islands for lane 0's
       credits and lane 1's ``s2_past_last``
     - 1 track over (lane 1's word 2 corner, inside the mouth's soft
       blockage)
     - Setup +0.254 ns, hold +0.043 ns at final; skew 0.594 / 0.552 ns,
       insertion 2.869 / 2.874 ns; own checks all pass
   * - run37 (kept)
     - As run36, Metal3 adjusted by 0.30 in place of 0.35
     - 0
     - Setup +0.316 ns, hold +0.070 ns at final, 0 router violations;
       skew 0.596 / 0.568 ns, insertion 2.844 / 2.858 ns at the slow
       corner; own checks all pass, the clock check included

A trial global route at the end of the placement stage, before the clock
tree, found no edge over at word 0's pin edge in any of these runs
(``reports/place.congestion``). The edges over after the tree stage's
repairs lie at the corners where the north-facing pin rows (words 0
and 2) turn into the inner channels, one to three tracks, and move from
corner to corner with any change of the placement. Each is a global
cell that the memory's corner partly covers (capacity 7 to 27 tracks),
on the row above a north-facing pin edge. Metal3 adjusted by 0.30 in
place of 0.35 gives those rows 8% more horizontal tracks. Run37, whose
placement differs from run36's in 65 cells (the placement stage's repair
reads the adjustment), routed globally with none over and in detail with
no violation.

3. Sign-off of run35
====================

``signoff run signoff/atl.toml`` on run35 (so-base35, about 47 min) passed 30
checks (DRC in 2,646 s), LVS, routing, antenna, slack and
equivalence among them, and failed only ``record``, whose figures are
still release 1.1's:

.. code-block:: text

    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 1.2237e+06, recorded as 1.192e+06 (within 2.38e+04)
            fail excepted_endpoints: 4184, recorded as 4100 (within 0.02)
            fail setup_slack_ns: 0.39138, recorded as 0.18767 (within 0.16)
    figures: ... power_mw=53.226 period_ns=8 setup_slack_ns=0.39138 hold_slack_ns=0.045161 timed_endpoints=51030

The spares add 2.7% of cell area and 1.0 mW; setup at the slow corner is
+0.391 ns and hold at the fast corner +0.0452 ns. The own checks of run35
pass (floorplan, spares, trees with 0.470 ns worst, loop delay, TopMetal2,
scan over 17 chains of 672 and 74 flops, four-state, equivalence with the
spares present) but the clock check, whose falling insertion reads
3.007 ns against 3.0 ns.

4. Clock
========

The own clock check failed on run33: skew 0.721 / 0.714 ns (rise / fall)
and insertion 3.046 / 3.061 ns at the slow corner, against 0.6 ns and 3.0 ns (release 1.1: 0.532 / 0.563 ns and
2.733 / 2.760 ns). The early end is lane 0's loop memory, which leads its
registers by 0.31 ns, bound by its loop hold; the late end is the
registers, which the routed balance lifts to the latest subtree. The
latest subtree at global route reached 2.899 ns, against 2.712 ns in
release 1.1. Two probes built to global route show that the spares alone
are not the cause:

.. list-table::
   :header-rows: 1

   * - Probe
     - Latest subtree at the tree stage
     - Latest subtree at global route
   * - Release 1.1 (commit a699065), built again
     - 2.564 ns
     - 2.712 ns (equal to run28)
   * - No spares, word 0's mouths 60 um
     - 2.604 ns
     - 2.876 ns
   * - Spares, every mouth 40 um
     - 2.617 ns
     - 2.881 ns
   * - Spares, word 0's mouths 60 um (run33)
     - 2.662 ns
     - 2.899 ns

Every change of the placement so far moved the latest subtree 0.12 to
0.19 ns later at global route. On run35 the loop memories' leads came
back inside their window (0.18 to 0.23 ns), so the skew met 0.6 ns, but
the routed balance, which aims one step (0.10 ns) above the latest
subtree, leaves the falling insertion 7 ps over 3.0 ns. The tree design of
release 1.1 was tuned on one placement, and its margin against such moves
is the open work.

On run36 and run37 the clock check passes: the latest subtree and the
routed balance left the falling insertion at 2.874 and 2.858 ns, and the
rising skew at 0.594 and 0.596 ns, inside 0.6 ns but above the 0.55 ns
aimed for.

5. Siting
=========

The site islands of runs 31 to 35 stood where the release 1.1 ECO had
placed its cells on the release 1.1 base. The metal-only ECO on run35
(eco-06) kept every cell in them and still missed setup by 3.0 ns: the
span queues' islands stood in the south band, beside the queues' clock
gates, while run35 had placed each queue's control registers
(``q_valid``, ``q_marker``, ``spare_marker``, ``write_sel``) 480 to 570 um
further north, at y = 718 to 828 um (lane 1 in the stepper channel, lanes
0 and 2 in the inner channels). Lane 1's worst path crossed that distance
four times. The stand-ins of the ECO's edit (each cell at the weighted
mean of its connections, before it takes a spare) were written out for
run35 and grouped by the island that each cell took:

.. list-table::
   :header-rows: 1

   * - Island (run35)
     - Stand-ins
     - Where the stand-ins lie
   * - ``lane1_queue`` at 1259, 250
     - 18
     - 14 at y = 600 to 810 over lane 1's column, one at 1225, 1355
   * - ``lane0_queue`` at 855, 250
     - 4
     - 830 to 862, 545 to 779
   * - ``lane2_queue`` at 1846, 250
     - 8
     - 1758 to 1968, 238 to 714
   * - ``lane0_tail`` at 876, 1100
     - 10
     - six at 690 to 875, 660 to 1180 (``s2_past_last`` at 828, 1036) and
       four at 510 to 526, 1461 to 1483 (the credits at 484 to 501, 1501)
   * - ``lane1_tail`` at 1300, 1420
     - 15
     - ten at 1217 to 1236, 1251 to 1390 (the credits), five at 1246 to
       1315, 579 to 1147 (``s2_past_last`` at 1425, 937)

Run36 moves each queue island to its control registers (880, 712;
1290, 820; 1866, 712) and adds ``lane0_credit`` at 520, 1440 and
``lane1_past`` at 1400, 900; the other islands stay. The spares grow from
1,374 to 1,395 (2.42% of the placed instances of run37).

On run37 the queue islands stand 60 to 82 um from the medians of their
control registers, the tail and credit islands 91 to 146 um from theirs,
but lane 1's ``s2_past_last`` came to 1462, 1444 in the intake band,
589 um from ``lane1_past``: the register moved again.

A probe (run38, from a working copy; the code is not kept) sited the
islands with registers from a trial global placement of the same
floorplan in a session of its own, run as the placement stage runs it
(the trial's timing repair adds about 10,000 cells, so it cannot run in
the floorplan session itself). Its islands stood 26 to 99 um from their
registers, but lane 1's ``s2_past_last`` again ended 613 um from its
island (the trial put it at 1414, 914, the placement stage at 1481,
1448), and global route left one track over at lane 1's word 2 corner.
Run37 stays the base.

6. Sign-off of run37
====================

``signoff run signoff/atl.toml`` on run37 (so-base37, 47 min, DRC
2,603 s) passed 30 checks and failed only ``record``, whose figures are
still release 1.1's:

.. code-block:: text

    PASS  slack        39 of 39 items passed, 127 s
    PASS  routing      6 of 6 items passed, 532 s
    PASS  lvs          10 of 10 items passed, 773 s
    PASS  drc          3 of 3 items passed, 2603 s
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 4182, recorded as 4100 (within 0.02)
            fail setup_slack_ns: 0.36842, recorded as 0.18767 (within 0.16)
    figures: ... cell_area_um2=1.2158e+06 ... power_mw=53.235 period_ns=8 setup_slack_ns=0.36842 hold_slack_ns=0.062518 timed_endpoints=51012
    SIGNOFF FAIL atl (not signed off): 30 passed; failed: record

Its own checks all pass: floorplan, clock (skew 0.596 / 0.568 ns,
insertion 2.844 / 2.858 ns at the slow corner), TopMetal2, loop delay (0
hold delays in the three loops), trees (worst 0.466 ns, scan_en), four-state,
scan (17 chains, 4,475 bits), equivalence with the spares present, and
spares (1,395, 2.42%).

7. Room for the change: runs 39 to 47
=====================================

The metal-only ECO on run37 missed setup on lane 1's ``s2_past_last``
by 0.24 ns after every spare trade that its timing steps could find
(eco-15, runs/eco_02.rst): the register stood 1,250 um from the stage-1
compares that the change adds to its input. Runs 39 to 47 give the
change room in the base itself. Every run is the flow of its working
copy at 8 threads; the figures are the flow's final report (slow corner
setup, fast corner hold) unless a sign-off run is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Result
   * - run39
     - Lane 1's ``s2_past_last`` fixed at 1350, 900 before global
       placement, beside the ``lane1_past`` island
     - 0
     - Setup +0.087 ns, hold +0.060 ns; sign-off slack alone
       (``--only slack``): +0.0989 ns, short of the +0.10 ns aim. The
       compares' results now arrived 0.7 ns later, and the edit still
       read lane 1 0.16 to 0.28 ns short (eco-16)
   * - run40
     - As run39, the final repair aiming 0.15 ns above zero
     - 0
     - The repair resized one cell and ended at +0.087 ns; not kept
   * - run41
     - Lane 1's register fixed beside its compares (1270, 320)
     - 1 track over, lane 0's word 0 corner
     - Setup +0.253 ns; the edit read lane 1 +0.28 ns but lane 0 0.69 ns
       short, its compares' results 1.3 ns later than in run37 (eco-17)
   * - run42
     - Lanes 0 and 1 fixed beside their compares (720, 340 and
       1270, 320)
     - 0
     - Setup +0.477 ns, hold +0.062 ns; the ECO met setup (eco-19,
       +0.447 ns), but sign-off's electrical check failed on the base
       itself: word 0's read enable in lane 1, a kept net of the lane
       loop, drawn 570 um long when lane 1's list logic followed the
       register south (slew 1.82 ns against 0.595), and ``tri_data[118]``
       on a register without its port buffer, which the placement
       stage's setup repair had taken out
   * - run43
     - Lane 1's register alone, at 1240, 800 beside the lane 1 span
       queue's island; the port buffers kept from repair
     - 1 track over, lane 1's word 2 corner
     - Setup +0.121 ns, hold +0.043 ns, no slew or load over its limit
   * - run44
     - Metal2 adjusted by 0.35 in place of 0.40
     - 0
     - Setup +0.198 ns, hold +0.046 ns; full sign-off so-base44: 30
       checks passed, only ``record`` failed (setup +0.2157 ns, hold
       +0.0439 ns). Its ECO missed setup by 0.318 ns on lane 1 (eco-21):
       the compares' head had weak base gates driving far (an
       ``inv_1`` on 153 fF, an ``a221oi_1`` on 44 fF, 2.8 ns for three
       stages), since their own registers, the ``s2_gt``, had 0.9 ns and
       more of slack
   * - run45
     - The layout's repairs hold the four ``s2_gt`` registers of each
       lane to a setup uncertainty of 1.55 ns (1.3 ns over the
       constraints'); sign-off reads the constraints alone
     - 1 track over, lane 1's word 2 corner
     - Setup +0.414 ns, hold +0.056 ns; the ECO met setup by +0.019 ns
       after one fix step (eco-22)
   * - run46
     - As run45, Metal3 adjusted by 0.25
     - 1 track over, lane 0's word 0 corner
     - Not kept
   * - run47 (kept)
     - As run45, Metal2 by 0.30 and Metal3 by 0.25
     - 0
     - Setup +0.351 ns, hold +0.041 ns, no router violation, no slew
       or load over its limit

The edges over move from corner to corner with each placement, as in
section 2: one track at lane 0's word 0 corner (runs 41 and 46) or at
lane 1's word 2 corner, where the stepper channel meets the inner
channel (runs 43 and 45). Each lies inside its mouth's soft blockage,
so the wires turning the corner, not cells, fill it; 30 % of Metal2's
and 25 % of Metal3's tracks held back in place of 40 % and 30 % left
none in run47, whose detailed route has no violation.

Runs 39 to 42 show that the register alone does not decide the change's
slack: with every move of the placement the compares' results arrive
0.7 to 1.3 ns earlier or later, since the base times them only into the
``s2_gt`` registers, with a nanosecond and more to spare. The tap margin
of run45 makes the base's repair size the compares' head for the change
as well.

8. Sign-off of run47
====================

``signoff run signoff/atl.toml`` on run47 (so-base47, 43 min, DRC
2,551 s) passed 30 checks and failed only ``record``, whose figures are
still release 1.1's:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 106 s
    PASS  slack        39 of 39 items passed, 110 s
    PASS  lvs          10 of 10 items passed, 683 s
    PASS  drc          3 of 3 items passed, 2551 s
    FAIL  record       11 of 16 items passed, 0 s
            fail cell_area_um2: 1.2222e+06, recorded as 1.192e+06 (within 2.38e+04)
            fail excepted_endpoints: 4182, recorded as 4100 (within 0.02)
            fail power_mw: 53.441, recorded as 52.206 (within 1.04)
            fail setup_slack_ns: 0.41029, recorded as 0.18767 (within 0.16)
            fail wire_length_um: 4.9675e+06, recorded as 4.8553e+06 (within 9.71e+04)
    figures: ... cell_area_um2=1.2222e+06 ... power_mw=53.441 period_ns=8 setup_slack_ns=0.41029 hold_slack_ns=0.033297 timed_endpoints=51022
    SIGNOFF FAIL atl (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Its own checks (``make -k`` on the working build of run47) pass but two:
floorplan, TopMetal2, loop delay (0 hold delays in the three loops),
four-state, scan (17 chains, 4,475 bits), equivalence with the spares
present (a changed gate refused), and spares (1,395, 2.43% of 57,506
placed instances, every rule kept). The two misses:

.. code-block:: text

    scene        clock      edge           early_ns   late_ns   skew_ns
    FAIL func_slow clk rise -> rise: skew 0.648 ns over 0.6 ns
    FAIL func_slow clk fall -> fall: skew 0.604 ns over 0.6 ns
    FAIL u_status_reset.u_bypass: slew 0.506 ns at u_status_reset_u_bypass_tree_0_3/A over 0.5 ns

The early end is lane 0's loop memory (2.179 ns), whose lead the balance
stage trims to the least that its windows and hold allow, and the late
end a register of lane 1's span queue (2.827 ns); run37 read 0.596 /
0.568 ns on the same tree design. The status reset tree's slew is 6 ps
over its limit at the input of one of its six buffers. Both stay open
(signoff/pending, ``own:clock`` and ``own:trees``).

``make gds`` from the committed flow (f759398) rebuilt run47's final.def
byte for byte.

9. Skew and the status reset tree on the routed base: run48
===========================================================

Run48 is run47 from the same placement, clock tree and detailed route
(their DEF files are byte for byte run47's); only the balance stage on
the extracted wires and the final stage differ. The own checks of run47
had failed on skew with derates (0.648 / 0.604 ns at the slow corner)
and on the status reset tree's slew (0.506 ns).

Skew. A probe of run47's arrivals, one corner loaded, read 0.533 ns of
skew before the routed balance and 0.647 ns after it. The balance had
aimed 0.10 ns above the latest subtree and lifted the latest registers
from 2.764 to 2.826 ns, and the tree buffers' split on the middle column
had made lane 0's loop memory 0.058 ns earlier; its lead could not be
trimmed back, since four bits of lane 0's ``u_list.held_word`` hold its
address with 0.040 ns at the fast corner, and no delay may go on the
loop's data paths. Trials, each the flow of a working copy at 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Change of the balance stage
     - Skew slow, rise / fall (ns)
     - Flow's setup / hold (ns)
   * - run48a
     - Aim at the latest subtree (no lift); the status reset's
       ``mux2_1`` root resized to ``mux2_2``
     - 0.565 / 0.539
     - +0.347 / +0.020: lane 0's loop hold under its 0.04 ns slack
   * - run48b
     - As run48a, lift 0.03 ns
     - 0.584 / 0.514
     - +0.392 / +0.020
   * - run48c
     - As run48a; registers that launch loop hold paths under their
       slack get a clock buffer of their own (four bits of
       ``held_word`` on three leaves)
     - 0.609 / 0.590: lane 2's memory, 0.237 ns ahead of its loop,
       0.097 ns over the trim's aim and so under its least cell, was
       the early end
     - +0.347 / +0.046
   * - run48 (kept)
     - As run48c, the routed trim aiming at the slow window's lower end
       (0.12 ns); lane 2's memory took one ``buf_8``
     - 0.573 / 0.543
     - +0.347 / +0.046

In run48 the late end is the four lifted ``held_word`` registers
(2.751 ns); the other registers end at 2.708 ns. The aim of 0.55 ns is
met on falling edges and missed by 0.023 ns on rising edges.

Status reset tree. Its root, the bypass ``mux2_1``, drove six ``buf_8``
inputs up to 90 um away. The balance stage now gives a tree root whose
loads see more than nine tenths of the trees' limit the next drive
strength of its own function: run48's status reset tree reads 0.265 ns
(``make check-trees``), every tree within 0.5 ns (worst scan_en,
0.395 ns).
