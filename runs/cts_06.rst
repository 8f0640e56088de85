.. ============================================================
.. cts_06.rst
.. Channel buffers within the fanout limit, runs 23 to 28
.. ============================================================

====================================================
cts-06: channel buffers within the fanout limit
====================================================

1. Cause
========

Run18 (cts-05) met every target of release 1.1 but one: sign-off's
electrical group failed on both revisions, since the two channel buffers
of the top tree drove 12 and 9 loads against the fanout limit of 8. Each
channel buffer drove the two taps of each region beside it, the middle
column's regions shared between the two, and one loop memory's feed or
two. The four splits of cts-05 (runs 19 to 22) each left one to seven
tracks over at global route.

2. Tries
========

Each run below starts from the same placement. The skew is the project's
measure (``make check-clock``) at the slow corner, rise and fall edges,
with derates; setup and hold are the flow's own figures at final.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Final: skew, setup, hold
   * - run23
     - Three branch buffers at the tree stage: one in each inner channel
       for the outer column and one beside the centre for the middle
       column, each driving six taps and one loop memory's feed
     - 1 track over (25 of 25 used plus one, at lane 0's word 0, north
       edge, x = 800 um), no clock net on that edge
     - 0.552 / 0.545, +0.130, +0.047
   * - run24
     - As run23, and the whole design routed again after the repairs
       when the incremental route leaves an edge over
     - 1 track over on the same edge; stopped after global route
     - not run
   * - run25
     - run18's tree and routes; the balance stage first hands the loads
       that serve the middle column to a copy of each channel buffer
       beside it, on the same input net, and routes the copies
       incrementally
     - 0 (the global route stage is unchanged from run18)
     - 0.532 / 0.567, +0.161, +0.043
   * - run26
     - As run25, the routed balance on the later of both edges, one
       target over both
     - 0
     - 0.594 / 0.516, +0.159, +0.039
   * - run27
     - As run25, a rising target held against both edges
     - 0
     - 0.533 / 0.587, +0.219, +0.011 (every balance cell taken out again)
   * - run28 (kept)
     - As run25, a target for each edge; a subtree stops when either
       edge reaches its target
     - 0
     - 0.532 / 0.563, +0.160, +0.043

The overflowing edge of runs 19 to 24 lies on the row above lane 0's word
0, where its data pins' buffer chains (placed at placement), its output
nets and the repairs' hold cells turn the corner into the inner channel.
It is full in every run; after the repairs at global route the
incremental route left it one track over in run23, and so did a whole new
route of the repaired design in run24. In run23 no clock net crossed it:
any change to the tree moves the repairs' cells there by chance. The
split was therefore moved after detailed routing, where run18's global
route and its 0 tracks over stay as they were. The copies are placed
beside their originals in the inner channels, and each takes a branch of
its original's net, so no wire is added at the channel mouths.

Run26's single target came from the latest falling edge, 0.03 ns later
than the latest rising one, and lifted every subtree by that much on the
rising edge. Run27 measured the subtrees' gaps on both edges against the
rising target, so every cell took the falling edge past it and came out
again; the clock was left unbalanced. Run28 keeps a target for each edge.

3. Results
==========

The table below compares run18 (commit 06dd898) with run28 (commit
73099bc). Latency by branch is nominal, at the slow corner, rising edge,
from each run's branch report.

.. list-table::
   :header-rows: 1

   * - Figure
     - run18 (before)
     - run28 (after)
   * - Channel buffers' loads
     - 9 (west), 12 (east)
     - 7 and 7, copies 2 and 5
   * - Skew with derates, final, slow corner
     - 0.530 / 0.536 ns
     - 0.532 / 0.563 ns
   * - Skew at final, typical and fast corners
     - 0.391 / 0.376, 0.303 / 0.280 ns
     - 0.359 / 0.380, 0.271 / 0.279 ns
   * - Insertion with derates, slow corner
     - 2.835 / 2.838 ns
     - 2.733 / 2.760 ns
   * - Nominal skew (span of late arrivals, slow corner)
     - 0.274 ns
     - 0.286 ns
   * - OpenSTA ``report_clock_skew`` (slow, setup, CRPR removed)
     - 1.868 ns
     - 1.857 ns, from a register into a clock gate's clock pin
   * - Trunk, pin to centre
     - 0.364 ns
     - 0.364 ns
   * - Channel buffers and copies
     - 0.566, 0.561 ns
     - 0.580, 0.572 ns (copies the same)
   * - Ungated registers
     - 2.595 to 2.676 ns
     - 2.492 to 2.585 ns
   * - Gated subtrees
     - 2.577 to 2.700 ns
     - 2.445 to 2.603 ns
   * - Loop memories (word 0)
     - 2.426 to 2.429 ns
     - 2.317 to 2.360 ns
   * - Other memories
     - 2.616 to 2.669 ns
     - 2.516 to 2.585 ns
   * - Setup, hold at final (flow)
     - +0.168, +0.046 ns
     - +0.160, +0.043 ns
   * - Overflow at global route, router violations at final
     - 0, 0
     - 0, 0

The loop memories' leads end at 0.222 (lane 0), 0.208 (lane 1) and 0.148
ns (lane 2) at the slow corner. Lane 0's trim is bound by hold from its
loop registers (0.054 ns against 0.04 ns) and lane 1's by the fast lead
(0.121 ns, where one more ``sg13g2_buf_8`` step would take it under 0.07
ns). The falling edge's skew is 0.03 ns over the rising one's, set by
the same loop memory against a gated subtree whose delay cells fall more
slowly; it stays under the 0.6 ns limit and misses the 0.55 ns aim by
0.013 ns.

4. ECO, checks and sign-off
===========================

The ECO revision was rebuilt by ``make eco`` on run28's routed database:
189 cells added (175 at the edit step: 118 of the patch, 53 of its
repair and 4 registers; 14 in the routed repair and antenna rounds),
none moved, 0 router violations, 0 antenna nets. Its tree is
the base's, and it reads 0.531 / 0.559 ns of skew with derates at the
slow corner. The flow reads its setup at -0.023 ns at the slow corner,
on lane 1's ``s2_past_last``, a path from the south band to the north
band through the patch's cells and their repeaters; the sign-off reads
it at +0.0050 ns.

The own checks ran on run28 and its ECO, with their bad-input tests, and
all passed: ``check-floorplan``, ``check-clock`` (every clock within its
limits, both revisions), ``check-tm2``, ``check-loop-delay``,
``check-trees``, ``xcheck``, ``scan-check`` (4,516 bits over 17 chains,
4,512 in the ECO), ``equiv`` and ``equiv-eco``.

Sign-off groups run with ``--only`` on the same build:

.. code-block:: text

   atl      PASS electrical 19/19, slack 39/39, clocks 16/16, routing 6/6
            setup +0.1877 ns, hold +0.0437 ns, clock slew 46.7 ps,
            port skew 0.093 ns, router violations 0
   atl_eco  PASS electrical 19/19, slack 39/39, clocks 16/16
            setup +0.0050 ns, hold +0.0455 ns, clock slew 47.2 ps

The electrical group, which failed on run18's channel buffers, passes on
both revisions. The whole sign-off of both revisions from a clean
checkout is recorded in runs/signoff_06.rst.

5. What limits it
=================

The skew's earliest sinks are the loop memories, 0.15 to 0.22 ns ahead
of the registers at the slow corner, bound by hold from lane 0's loop
registers and by the fast lead window, as in cts-05. The falling edge
reads 0.03 ns more than the rising one. The ECO's setup margin at
sign-off is 5 ps, on a path that crosses two memory rows. OpenSTA's
``report_clock_skew`` still reads 1.857 ns, on a register into a clock
gate's clock pin, which the gates' early clock makes by design.
