.. ============================================================
.. resets_01.rst
.. Layout runs after the ring node's reset fix
.. ============================================================

==================================================
resets-01: layout of the ring node's reset fix
==================================================

The ring node's reset crossings were mended in the RTL (commit a2625d9):
the status side's reset is sampled as data on ``ring_clk``, the core's
status capture starts from a flop and is acknowledged one edge later, and
the held ``CTRL`` value is loaded from ``cfg_load``. The change adds three
flops and a few gates in the ring node, so both revisions were laid out
again: the base from synthesis (runs 49 to 53) and the metal-only ECO on
the new base (eco-29, eco-30). The figures are the flow's final report
(slow corner setup, fast corner hold, skew with derates at the slow
corner) unless a sign-off run is named.

1. Base runs
============

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Result
   * - run49
     - RTL fix, flow as at release 1.2
     - 1 edge one track over, lane 1's word 2 corner
     - Setup +0.179 ns, hold +0.071 ns, skew 0.561 / 0.543 ns;
       ``check-loop-delay`` failed: 2 hold buffers on lane 1's
       ``A_ADDR[3]``, put there by placement's repair
   * - run50
     - The tree stage takes hold buffers out of the loops
     - 1 over, same place
     - Setup +0.073 ns, 0 hold delays in the loops; skew 0.605 / 0.541
       ns (over 0.6): lane 1's loop memory 0.266 ns ahead, the trim
       held by 0.054 ns of hold from ``held_word``
   * - run51
     - Loop registers under 0.11 ns of hold lifted before the trim, up
       to three rounds
     - 1 over, same place
     - Skew 0.669 / 0.618 ns: ``held_word[20]`` lifted twice became the
       late end (2.813 ns)
   * - run52
     - One lift before the trim
     - 1 over, same place
     - Setup +0.073 ns, hold +0.071 ns, skew 0.586 / 0.510 ns; sign-off
       slack (so-slack52): setup +0.0863 ns, hold +0.0643 ns
   * - run53 (kept)
     - Metal2 adjusted by 0.25 in place of 0.30
     - 0
     - Setup +0.101 ns, hold +0.041 ns, skew 0.546 / 0.553 ns, 0 router
       violations, 0 hold delays in the loops; sign-off slack
       (so-slack53): setup +0.1134 ns, hold +0.0322 ns

The two hold buffers of run49 came from the placement stage, whose setup
repair also mends hold with ideal clocks (37 hold buffers in run49),
before the tree stage keeps the loop nets from repair. The tree stage now
removes every hold buffer or delay cell named by hold repair that lies on
a loop path, since the loop's hold is left to the clock (the tree stage's
log in run50: "2 hold buffers removed" for lane 1).

Without them the short path from ``u_list.held_word[20]`` to
``A_ADDR[4]`` of lane 1's word 0 held 0.054 ns of hold at the fast corner,
and the trim of the loop memory's lead could not take its least step.
Lifting the registers with less than 0.11 ns of hold once before the trim
(seven registers in run52 and run53) lets it step. In run53 the late end
is a head register of the merge at 2.646 ns and the early end lane 1's
loop memory at 2.100 ns.

The edge over in runs 49 to 52 was the same global cell each time
(1792.8, 763.2 um), which lane 1's word 2 corner partly covers (capacity 7
vertical tracks). Metal2 at 75 % of its tracks (run53) left none over,
and the run's skew, setup and hold came out better than run52's, since
its placement differs.

2. ECO runs
===========

eco-29 mapped the patch (now with ``cfg_load``) onto the spares of run53:
4 flops and 145 gates, 0 cells added or moved, 547 nets changed, and the
first held route and its splice passed (setup +0.101 ns, hold +0.043 ns).
The fix step then failed its own splice: a spare trade had left the net
``_09159__spare_drive`` of the first route with no pin, its driver on a
net of its own, and the splice found the net missing. The fix now lists
such a net as renamed to the net that its driver drives (eco_fix.renamed),
which the held route's splice and the comparison with the base take
(eco-30).

eco-30 (make eco on run53): the fix's pass changed 36 nets in 18
steps, its held route and splice passed, and the comparison with the
base found 5,109 clock and 51,626 signal nets and all 203,489 components
equal. The flow's report reads setup +0.101 ns and hold +0.043 ns; the
sign-off subset so-rec13e read setup +0.0908 ns and hold +0.0342 ns, with
frozen 7 of 7 and 0 cells changed. Every ECO own check passed (clock
0.557 / 0.563 ns, loop delay, scan, four-state, equivalence with a
changed gate refused, spare patch, held routes, splice copies, mask
change list with front-end layers the same).

3. Hand-off views
=================

``make check-views`` compares each model arc with the database's own
port timing at zero input slew. On run53 and eco-30 three setup arcs of
the ring inputs fail its 10 ps or 1 % tolerance:

.. code-block:: text

   FAIL slow: ring_in_data[5] setup rise to ring_clk: model 0.5405 ns, database 0.5242 ns
   FAIL slow: ring_in_data[6] setup rise to ring_clk: model 0.5406 ns, database 0.5262 ns
   FAIL slow: ring_in_data[7] setup rise to ring_clk: model 0.4129 ns, database 0.4025 ns
     slow: 2034 arcs compared, worst difference +16.3 ps (ring_in_data[5] setup rise)
   FAIL typ: ring_in_data[5] setup rise to ring_clk: model 0.3236 ns, database 0.3102 ns
   FAIL typ: ring_in_data[6] setup rise to ring_clk: model 0.3236 ns, database 0.3116 ns

The ECO revision's views give the same three arcs (16.9, 15.0 and 10.3 ps
at the slow corner, 13.5 and 12.2 ps at the typical one). OpenSTA on
run53's routed netlist puts the worst setup path of ``ring_in_data[5]``
at ``u_ring.select_ok`` (0.5241 ns, equal to the read-back), then
``ring_out_data[2]`` (0.4033 ns) and ``serve`` (0.2359 ns). The model
tables start at a transition of 0, so the difference is not an
extrapolation; what the model writer takes for these three arcs was not
found. The check stays as it is, listed as ``own:views``.

4. Timed reset crossings
========================

``make reset-timing`` (runs/reset_timing_01.rst) on run53 passed both
swept runs: 291 and 229 violations, all at synchronizer first stages or
inside a reset, 157,840 of 157,841 SDF checks applied; ``make
reset-timing-eco`` on eco-30 gave the same counts. On the release before
the fix both runs failed (a STATUS read returned 0x08, setup violations
at ``u_ring.ring_out_data[2]``, ``[3]`` and at ``u_ring.intake_en``).

5. Not checked here
===================

The full sign-off of both revisions is recorded in runs/signoff_08.rst.
Trials at other Metal2 adjustments or lift thresholds were not run.
