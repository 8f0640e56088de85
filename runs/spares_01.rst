.. ============================================================
.. spares_01.rst
.. Spare islands in the base, runs 29 to 35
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
   * - run35 (kept)
     - Two free sites in the site islands, one in the field islands
     - 3 tracks over (word 2 corners of lanes 0 and 1, word 0 corner of
       lane 0)
     - Setup +0.340 ns, hold +0.050 ns at final; skew 0.564 / 0.557 ns,
       insertion 2.985 / 3.007 ns at the slow corner; full sign-off
       (so-base35) 30 checks passed and ``record`` failed (below)

A trial global route at the end of the placement stage, before the clock
tree, found no edge over at word 0's pin edge in any of these runs
(``reports/place.congestion``). The edges over after the tree stage's
repairs lie at the corners where the north-facing pin rows (words 0
and 2) turn into the inner channels, one to three tracks, and move from
corner to corner with any change of the placement.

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
