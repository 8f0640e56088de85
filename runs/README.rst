.. ============================================================
.. README.rst
.. Table of layout runs and their records
.. ============================================================

==========
Runs
==========

Every run that decided something is listed below, with its record. The
file signoff.csv is generated: ``signoff run signoff/atl.toml --record``
writes the main figures of a full sign-off run into it (signoff-01 on
route-03), and later runs compare against it.
Slack is at the slow corner (1.08 V, 125 C) in the func mode, with 5%
derates and 0.25 ns of setup uncertainty. Timing before the clock tree
uses ideal clocks and placement parasitics. Area is the standard-cell
area without the 14 memories (2.101 mm2). Hold, overflow and DRC count
are given once the stage that measures them has run. Runs 17 to 22 are
the designed clock distribution for release 1.1, made on branch
clock-tree; merge 7774584 records that branch in main's history without
its changes, so release 1.0's flow does not contain them. Runs 29 to 48
and the trials eco-01 to eco-28 build the spare islands and the
metal-only ECO of release 1.2 (spares_01.rst, eco_02.rst). Runs 49 to 53
and eco-29 and eco-30 lay out the ring node's reset fix of release 1.3
(resets_01.rst), and eco-31 and eco-32 the ECO revision's skip entries
of release 1.4 (cull_timing_01.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - place-01
     - acf6ba5
     - placement
     - +0.469
     - 0
     - \-
     - \-
     - \-
     - 1.015
     - place_01.rst
   * - cts-01
     - acf6ba5
     - clock tree (trial)
     - +0.462
     - 0
     - not recorded
     - \-
     - \-
     - 1.101
     - cts_01.rst
   * - cts-02
     - b013aa9
     - clock tree, hold repair
     - +0.354
     - 0
     - +0.100 (fast)
     - \-
     - \-
     - 1.104
     - cts_02.rst
   * - grt-01
     - b013aa9
     - global route
     - -0.537
     - -0.863
     - +0.075 (fast)
     - 9,605 tracks
     - not run
     - 1.131
     - grt_01.rst
   * - grt-02e
     - d5662c0
     - global route
     - +0.331
     - 0
     - +0.100 (fast)
     - 30 tracks
     - \-
     - 1.135
     - grt_02.rst
   * - route-01
     - d5662c0
     - detailed route, final repair, fill, GDS, sign-off
     - +0.254
     - 0
     - +0.101 (fast)
     - 30 tracks
     - 0
     - 1.135
     - route_01.rst
   * - route-02c
     - d5e50ce
     - detailed route, final repair, fill, GDS, sign-off without DRC
     - +0.263 (flow), -0.266 (sign-off)
     - 0 (flow)
     - +0.012 (flow, fast), -0.0005 (sign-off, fast)
     - 53 tracks
     - 0
     - 1.131
     - route_02.rst
   * - route-03
     - 4c78b65
     - detailed route, final repair, fill, GDS, full sign-off
     - +0.095 (flow), +0.144 (sign-off)
     - 0
     - +0.003 (flow, fast), +0.0017 (sign-off)
     - 53 tracks
     - 0
     - 1.131
     - route_03.rst, signoff_01.rst
   * - run06
     - working tree of d912d51, first form
     - detailed route, final, GDS; sign-off slack and electrical
     - +0.175 (flow), +0.182 (sign-off)
     - 0
     - -0.012 (flow, fast), -0.0139 (sign-off)
     - 22 tracks
     - 0
     - 1.116
     - route_04.rst, route_05.rst, grt_03.rst
   * - run07
     - working tree of d912d51
     - detailed route, final, GDS
     - +0.215 (flow)
     - 0
     - -0.104 (flow, fast)
     - 9 tracks
     - 0
     - not recorded
     - route_05.rst, grt_03.rst
   * - run08
     - working tree of d912d51
     - detailed route, final, GDS; sign-off slack and electrical
     - +0.208 (flow), +0.2196 (sign-off)
     - 0
     - +0.013 (flow, fast), +0.0079 (sign-off)
     - 8 tracks
     - 0
     - 1.136
     - route_04.rst, route_05.rst, grt_03.rst
   * - run10
     - working tree of d912d51
     - detailed route, final, GDS
     - +0.256 (flow)
     - 0
     - +0.001 (flow, fast)
     - 1 track
     - 0
     - 1.143
     - route_05.rst, grt_03.rst
   * - run11
     - d912d51
     - detailed route, final, GDS; sign-off slack, electrical, routing
     - +0.279 (flow), +0.2933 (sign-off)
     - 0
     - +0.057 (flow, fast), +0.0498 (sign-off)
     - 0 (read as 1 from run10's report)
     - 0
     - 1.143
     - route_05.rst, grt_03.rst, cts_03.rst
   * - run12, run13
     - working trees after d912d51, taken back
     - detailed route, final, GDS; sign-off slack (run12)
     - +0.303 / +0.288 (flow), +0.315 (run12, sign-off)
     - 0
     - +0.018 / +0.052 (flow, fast), +0.0125 (run12, sign-off)
     - 0 / 3 tracks
     - 0
     - 1.144
     - route_05.rst, grt_03.rst
   * - run14
     - 7d3884a
     - detailed route, final, GDS (final.def equal to run11's); full sign-off
     - +0.279 (flow)
     - 0
     - +0.057 (flow, fast)
     - 0
     - 0
     - 1.143
     - signoff_03.rst
   * - run16e (ECO)
     - bba2fda
     - ECO stage on run14: edit, incremental route, final, GDS; sign-off of the layout checks
     - +0.116 (flow), +0.0952 (sign-off)
     - 0
     - +0.057 (flow, fast), +0.0499 (sign-off)
     - \-
     - 0
     - 1.145
     - eco_01.rst
   * - signoff-04
     - b32601d (clean checkout)
     - make signoff: both revisions built, own checks, full sign-off of each
     - +0.2933 (base), +0.0952 (ECO), sign-off
     - 0
     - +0.0498 (base), +0.0499 (ECO), sign-off, fast
     - 0
     - 0
     - 1.143 (base), 1.145 (ECO)
     - signoff_04.rst
   * - signoff-05
     - 254fd02 (clean checkout, release 1.0)
     - make signoff: both revisions built, views, own checks, full sign-off of each; then both with --release
     - +0.2933 (base), +0.0952 (ECO), sign-off
     - 0
     - +0.0498 (base), +0.0499 (ECO), sign-off, fast
     - 0
     - 0
     - 1.143 (base), 1.145 (ECO)
     - signoff_05.rst
   * - run17
     - ea67f16
     - designed clock distribution: tree, global route, detailed route, final; sign-off slack and clocks
     - +0.214 (flow), +0.2298 (sign-off)
     - 0
     - +0.034 (flow, fast), +0.0279 (sign-off, fast)
     - 0
     - 0
     - 1.187
     - cts_04.rst
   * - run18
     - 06dd898
     - clock balance on the extracted wires after detailed route, final, GDS, ECO; own checks of both revisions; sign-off slack, clocks, routing, antenna, electrical (fails on fanout)
     - +0.168 (flow), +0.1959 (sign-off)
     - 0
     - +0.046 (flow, fast), +0.0403 (sign-off, fast)
     - 0
     - 0
     - 1.192
     - cts_05.rst
   * - run23
     - 0c11372 with three branch buffers at the tree stage (not committed)
     - tree, global route, detailed route, final
     - +0.130 (flow)
     - 0
     - +0.047 (flow, fast)
     - 1
     - 0
     - 1.193
     - cts_06.rst
   * - run24
     - as run23, whole design routed again after the repairs (not committed)
     - global route; stopped
     - \-
     - \-
     - \-
     - 1
     - \-
     - \-
     - cts_06.rst
   * - run25
     - b274a04
     - balance stage with the channel buffers' split on run18's routes, final
     - +0.161 (flow)
     - 0
     - +0.043 (flow, fast)
     - 0
     - 0
     - 1.192
     - cts_06.rst
   * - run26
     - b274a04 with one target over both edges (not committed)
     - balance, final
     - +0.159 (flow)
     - 0
     - +0.039 (flow, fast)
     - 0
     - 0
     - 1.196
     - cts_06.rst
   * - run27
     - b274a04 with a rising target held against both edges (not committed)
     - balance, final
     - +0.219 (flow)
     - 0
     - +0.011 (flow, fast)
     - 0
     - 0
     - 1.188
     - cts_06.rst
   * - run28
     - 73099bc (main 42cbee8)
     - balance with a target for each edge, final, GDS, ECO; own checks of both revisions; sign-off electrical, slack, clocks, routing
     - +0.160 (flow), +0.1877 (sign-off)
     - 0
     - +0.043 (flow, fast), +0.0437 (sign-off, fast)
     - 0
     - 0
     - 1.192
     - cts_06.rst
   * - signoff-06
     - a699065 (clean checkout, release 1.1)
     - make signoff: both revisions built (final.def equal to run28's and its ECO's), views, own checks, full sign-off of each; then both with --release
     - +0.1877 (base), +0.0050 (ECO), sign-off
     - 0
     - +0.0437 (base), +0.0455 (ECO), sign-off, fast
     - 0
     - 0
     - 1.192 (base), 1.194 (ECO)
     - signoff_06.rst
   * - run33
     - f84a599 with one free site in the site islands (not committed)
     - final; ECO eco-02
     - +0.378 (flow), +0.359 (sign-off subset)
     - 0
     - +0.053 (flow, fast), +0.0507 (sign-off, fast)
     - 0
     - 0
     - \-
     - spares_01.rst
   * - run35
     - f84a599
     - final, GDS, own checks, full sign-off so-base35 (30 passed, record failed)
     - +0.340 (flow), +0.391 (sign-off)
     - 0
     - +0.050 (flow, fast), +0.0452 (sign-off, fast)
     - 3
     - 0
     - 1.224
     - spares_01.rst
   * - eco-05
     - b6fd5ca on run35
     - metal-only ECO, own checks, sign-off so-eco05 (16 checks: 12 passed, routing, antenna, slack open, electrical failed)
     - -9.435 (flow), -9.757 (sign-off)
     - -184.4 (flow)
     - +0.049 (flow, fast), +0.0447 (sign-off, fast)
     - \-
     - 7 (sign-off)
     - 1.224
     - eco_02.rst
   * - eco-06
     - f15a55b on run35
     - metal-only ECO with site-island spares, own checks, sign-off so-eco07 (16 checks: 12 passed, routing, antenna, slack, electrical open)
     - -2.907 (flow), -2.9985 (sign-off)
     - -41.2 (flow)
     - +0.050 (flow, fast), +0.0412 (sign-off, fast)
     - \-
     - 1 (sign-off)
     - 1.224
     - eco_02.rst
   * - run36
     - working copy of fcda1ef with Metal3 at 0.35
     - final, GDS, own checks
     - +0.254 (flow)
     - 0
     - +0.043 (flow, fast)
     - 1
     - 0
     - \-
     - spares_01.rst
   * - run37
     - fcda1ef
     - final, GDS, own checks, full sign-off so-base37 (30 passed, record failed)
     - +0.316 (flow), +0.368 (sign-off)
     - 0
     - +0.070 (flow, fast), +0.0625 (sign-off, fast)
     - 0
     - 0
     - 1.216
     - spares_01.rst
   * - eco-09
     - working copy on run37
     - metal-only ECO, spares under clock wiring left, field spares beyond reach
     - -0.872 (flow)
     - \-
     - +0.070 (flow, fast)
     - \-
     - 2 (flow)
     - \-
     - eco_02.rst
   * - eco-11
     - working copy on run37
     - as eco-10 (jumpers), base copies of a signal chosen by arrival
     - -0.564 (flow)
     - -1.683 (flow)
     - +0.070 (flow, fast)
     - \-
     - 3 (flow)
     - \-
     - eco_02.rst
   * - eco-12
     - 8b2f6aa on run37
     - as eco-11, loop cones' ends at their register, pass for least wire; own checks, sign-off subset so-eco12 (10 passed; equiv, structure failed on an undriven reset)
     - -0.587 (flow), -0.56 (sign-off)
     - -1.425 (flow)
     - +0.066 (flow, fast)
     - \-
     - 2 (flow)
     - \-
     - eco_02.rst
   * - eco-14
     - 4484ddb on run37
     - metal-only ECO, own checks, sign-off so-eco14 (16 checks: 12 passed, routing and slack open, antenna and electrical failed only on their stale pending rows)
     - -0.642 (flow), -0.6154 (sign-off)
     - -1.468 (flow)
     - +0.066 (flow, fast), +0.0600 (sign-off, fast)
     - \-
     - 2 (sign-off)
     - 1.216
     - eco_02.rst
   * - eco-15
     - working copy on run37
     - metal-only ECO with timing steps, held nets near a violation released
     - -0.240 (flow)
     - \-
     - \-
     - \-
     - 0 (flow)
     - \-
     - eco_02.rst
   * - run39
     - working copy of dec9931, lane 1's s2_past_last fixed at 1350, 900
     - final, GDS, sign-off slack alone
     - +0.087 (flow), +0.0989 (sign-off)
     - 0
     - +0.060 (flow, fast), +0.0579 (sign-off, fast)
     - 0
     - 0
     - \-
     - spares_01.rst
   * - run42
     - working copy, lanes 0 and 1 fixed beside their compares
     - final, GDS, ECO eco-19, sign-off without DRC (electrical failed)
     - +0.477 (flow)
     - 0
     - +0.062 (flow, fast)
     - 0
     - 0
     - \-
     - spares_01.rst
   * - run44
     - working copy, lane 1 at 1240, 800, port buffers kept, Metal2 at 0.35
     - final, GDS, full sign-off so-base44 (30 passed, record failed)
     - +0.198 (flow), +0.2157 (sign-off)
     - 0
     - +0.046 (flow, fast), +0.0439 (sign-off, fast)
     - 0
     - 0
     - 1.225
     - spares_01.rst
   * - run45
     - as run44, s2_gt tap margin
     - final, GDS, ECO eco-22
     - +0.414 (flow)
     - 0
     - +0.056 (flow, fast)
     - 1
     - 0
     - \-
     - spares_01.rst
   * - run47
     - f759398
     - final, GDS, own checks (clock and trees fail), full sign-off so-base47 (30 passed, record failed)
     - +0.351 (flow), +0.4103 (sign-off)
     - 0
     - +0.041 (flow, fast), +0.0333 (sign-off, fast)
     - 0
     - 0
     - 1.222
     - spares_01.rst
   * - eco-22
     - working copy of b2ffd7a on run45
     - metal-only ECO, first pass and one fix step
     - +0.019 (flow)
     - 0
     - +0.056 (flow, fast)
     - \-
     - 0 (flow)
     - \-
     - eco_02.rst
   * - eco-24
     - working copy on run47
     - metal-only ECO, fix in one pass; own checks, sign-off subset so-eco24
     - -0.022 (flow), -0.0317 (sign-off)
     - -0.022 (flow)
     - +0.040 (flow, fast), +0.0336 (sign-off, fast)
     - \-
     - 0 (sign-off)
     - 1.222
     - eco_02.rst
   * - eco-26
     - 158815a on run47
     - metal-only ECO, fix in one pass, fanout kept; own checks (clock fails on the base's tree), sign-off subset so-eco26 (14 passed, slack open)
     - -0.022 (flow), -0.0317 (sign-off)
     - -0.022 (flow)
     - +0.040 (flow, fast), +0.0336 (sign-off, fast)
     - \-
     - 0 (sign-off)
     - 1.222
     - eco_02.rst
   * - eco-27
     - 8a6cdeb on run47
     - metal-only ECO, fix aiming 0.30 ns; own checks (clock fails on the base's tree), sign-off subset so-eco27 (15 passed, slack failed only on its stale pending row)
     - +0.237 (flow), +0.2336 (sign-off)
     - 0
     - +0.040 (flow, fast), +0.0336 (sign-off, fast)
     - \-
     - 0 (sign-off)
     - 1.222
     - eco_02.rst
   * - run48
     - dd067d7
     - balance stage changed (aim at the latest subtree, routed trim towards 0.12 ns, loop registers lifted, status reset root strengthened), final, GDS; own checks all pass; recorded by so-rec12
     - +0.347 (flow), +0.4067 (sign-off)
     - 0
     - +0.046 (flow, fast), +0.0383 (sign-off, fast)
     - 0
     - 0
     - 1.221
     - spares_01.rst
   * - eco-28
     - dd067d7 on run48
     - metal-only ECO, fix aiming 0.30 ns; own checks all pass; recorded by so-rec12e (bench, placement, slack, power, exceptions, constrained, routing, frozen, goals)
     - +0.144 (flow), +0.1224 (sign-off)
     - 0
     - +0.048 (flow, fast), +0.0404 (sign-off, fast)
     - \-
     - 0 (sign-off)
     - 1.221
     - eco_02.rst
   * - signoff-07
     - a102033 (clean checkout, release 1.2)
     - make signoff: both revisions built (final.def equal to run48's and eco-28's), views, own checks, full sign-off of each; then both with --release
     - +0.4067 (base), +0.1224 (ECO), sign-off
     - 0
     - +0.0383 (base), +0.0404 (ECO), sign-off, fast
     - 0
     - 0
     - 1.221 (base), 1.221 (ECO)
     - signoff_07.rst
   * - run49
     - a2625d9
     - ring node's reset fix (RTL), flow as at release 1.2; check-loop-delay failed (2 hold buffers in lane 1's loop), global route 1 edge over
     - +0.179 (flow)
     - 0
     - +0.071 (flow, fast)
     - 1
     - 0
     - 1.221
     - resets_01.rst
   * - run50
     - a2625d9 and the tree stage's removal of hold buffers from the loops
     - skew 0.605 / 0.541 ns, over 0.6 (lane 1's loop memory held 0.266 ns ahead)
     - +0.073 (flow)
     - 0
     - +0.053 (flow, fast)
     - 1
     - 0
     - 1.223
     - resets_01.rst
   * - run51
     - as run50, loop registers lifted before the trim (three rounds)
     - skew 0.669 / 0.618 ns (a twice-lifted register the late end)
     - +0.073 (flow)
     - 0
     - +0.071 (flow, fast)
     - 1
     - 0
     - 1.223
     - resets_01.rst
   * - run52
     - 33044d0
     - one lift before the trim; skew 0.586 / 0.510 ns; sign-off subset so-slack52
     - +0.073 (flow), +0.0863 (sign-off)
     - 0
     - +0.071 (flow, fast), +0.0643 (sign-off, fast)
     - 1
     - 0
     - 1.223
     - resets_01.rst
   * - run53
     - f816224
     - Metal2 at 75 % of its tracks; skew 0.546 / 0.553 ns; own checks pass but check-views (own:views); recorded by so-rec13
     - +0.101 (flow), +0.1134 (sign-off)
     - 0
     - +0.041 (flow, fast), +0.0322 (sign-off, fast)
     - 0
     - 0
     - 1.214
     - resets_01.rst
   * - eco-29
     - f816224 on run53
     - metal-only ECO of the patch with cfg_load; the fix's splice failed (a net emptied by a spare trade)
     - +0.101 (flow, first route)
     - 0
     - +0.043 (flow, fast)
     - \-
     - 0
     - 1.214
     - resets_01.rst
   * - eco-30
     - 25a25af on run53
     - the fix lists emptied nets as renamed; own checks pass but check-views (own:views); recorded by so-rec13e
     - +0.101 (flow), +0.0908 (sign-off)
     - 0
     - +0.043 (flow, fast), +0.0342 (sign-off, fast)
     - \-
     - 0 (sign-off)
     - 1.214
     - resets_01.rst
   * - signoff-08
     - 91ed141 (working build, release 1.3)
     - full sign-off of each revision on run53 and eco-30; CI rehearsal of a clean clone beside it (47 passed, 1 listed miss, both final.def equal)
     - +0.1134 (base), +0.0908 (ECO), sign-off
     - 0
     - +0.0322 (base), +0.0342 (ECO), sign-off, fast
     - 0
     - 0
     - 1.214 (base), 1.214 (ECO)
     - signoff_08.rst
   * - eco-31
     - a2814f3 on run53
     - metal-only ECO of the patch with skip entries; the fix stopped on a net that a removed spare buffer emptied
     - +0.061 (flow, first route)
     - 0
     - +0.041 (flow, fast)
     - \-
     - 0
     - 1.214
     - cull_timing_01.rst
   * - eco-32
     - 074acc1 on run53
     - the fix lists a net emptied by a buffer's removal as renamed; own checks pass but check-views (own:views); recorded by so-rec14e
     - +0.104 (flow), +0.0724 (sign-off)
     - 0
     - +0.041 (flow, fast), +0.0324 (sign-off, fast)
     - \-
     - 0 (sign-off)
     - 1.214
     - cull_timing_01.rst
   * - signoff-09
     - de99020 (working build, release 1.4)
     - full sign-off of each revision on eco-32 and run53; CI rehearsal of a clean clone beside it
     - +0.0724 (ECO), +0.1134 (base), sign-off
     - 0
     - +0.0324 (ECO), +0.0322 (base), sign-off, fast
     - 0
     - 0
     - 1.214 (base), 1.214 (ECO)
     - signoff_09.rst
