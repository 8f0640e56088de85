.. ============================================================
.. cull_timing_01.rst
.. ECO runs after the culled records' skip entries
.. ============================================================

=====================================================
cull-timing-01: line timing of the ECO with culls
=====================================================

With ``CULL_EN`` set, the ECO revision of release 1.3 missed the line
timing of the interface specification (section 5.3) on a legal line. A
culled record pushed nothing into its lane's span queue, and the merge
takes a head only when every lane's head is valid, so while one lane
visited culled records the merge took nothing and the other lanes
stopped on full queues. The culled visits, two cycles each, were added
to the line's output time.

The RTL patch of commit a2814f3 pushes every record. A culled record
goes in as a skip entry, marked by bits 14 and 13 of its first ``xl``
(a value above the clamp), and the merge takes it in sequence order and
leaves it out of the output stage. The list manager's extra credit
return and the queue's blocked push are gone. The base revision is
unchanged, so only the metal-only ECO was built again on run53 (eco-31,
eco-32).

1. Bench
========

The bench case ``cull_line`` (commit 729fed5, written from the
interface specification) loads 1,536 triangles from a core reset with
``CTRL`` at 0x03, lane 0's records closed, and times line 0 against the
40-cycle first-span bound and the 1,600-cycle bound. The first-span
check no longer allows two cycles for each culled record ahead of a
lane's first span. The figures in the next table come from the bench's
error lines on the RTL before a2814f3 and from a copy of the bench with
a print at the two checks (not committed) on a2814f3.

.. list-table::
   :header-rows: 1

   * - Line
     - First span, before
     - Last span, before
     - First span, a2814f3
     - Last span, a2814f3
   * - Lane 0's 512 records culled
     - 1,042 cycles
     - 2,178 cycles
     - 20 cycles
     - 1,554 cycles
   * - Lane 0's first 256 culled
     - 530 cycles
     - 1,865 cycles
     - 20 cycles
     - 1,554 cycles
   * - The same records, ``CULL_EN`` clear
     - 18 cycles
     - 1,554 cycles
     - \-
     - \-

Before a2814f3 the run failed with six errors, two of them in the
existing ``cull`` case once the allowance was gone (first span 178
cycles after ``line_start`` with 80 culls ahead). On a2814f3 all 12
ECO runs pass (``make eco-bench``). ``make eco-mutants``: 25 caught, 5
survived, all 5 expected; two of them are new (the output and skid
registers loaded on a skip entry, which neither register's valid bit
shows).

2. ECO runs
===========

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco-31
     - ``make eco`` on run53 with the patch of a2814f3
     - Patch: 4 registers, 34 changed, 71 gates; spare patch 81 gates.
       Edit: 4 flops and 80 gates on spares (6 farther than 250 um), 43
       spare buffers, 15 trades, 382 nets changed. Held route: 390 nets
       in two rounds (12 released), 0 violations, splice passed. First
       pass setup +0.061 ns, hold +0.041 ns. The fix stopped: its pass
       took out a spare buffer, and its check of emptied nets wanted
       the buffer's output on a changed net
   * - eco-32 (kept)
     - The fix lists a net that a buffer's removal empties as renamed to
       the buffer's input net (074acc1)
     - Fix: 23 steps kept on 18 nets, 600 of 600 trials used, held route
       and splice passed (203,489 components equal). Flow: setup
       +0.104 ns, hold +0.041 ns. Sign-off subset so-rec14e: setup
       +0.0724 ns, hold +0.0324 ns, 396 nets rerouted, frozen 7 of 7, 0
       cells changed

The eco-31 stop is in the fix's log:

.. code-block:: text

   Error: eco_metal.tcl, 1582 eco: the fix emptied net _04443__spare_drive_5, and its driver is on no changed net

Of eco-32's 23 fix steps, 17 take lane 1's queue buffer
``spare_lane1_queue_buf_8_56`` out (9 times) and put it back (8 times)
in turn, each judged a gain (0.328 and 0.037 ns less short from the
fourth round on), and the pass used all 600 of its trials. A step is
judged on estimates for the nets that earlier steps changed, so each of
the two moves is judged against the state that the other left. The end
state has the buffer out, and the routed result meets its target. This
is left as it is and listed.

The sign-off subset's worst setup path runs from the merge's
``abort_q`` to ``out_span[1]``. The fix's estimate had put the same
endpoint at +0.073 ns. Every ECO own check passes on eco-32 (``make
-k`` of the ECO list): clock 0.554 / 0.550 ns rise / fall at the slow
corner (the base's tree), 0 hold delays in the three loops, 17 scan
chains of 4,472 bits, the four-state check, equivalence with the
patched RTL (a changed gate refused), the spare patch, both held routes,
the splice copies, the mask change list (front-end layers the same,
Metal1 to Metal5 and Via1 to Via4 changed, runs/mask_changes_14.txt) and
the timed reset check (292 and 185 violations, all allowed). ``make
check-views`` on eco-32's views fails on the three arcs of ``own:views``
(16.8, 14.9 and 10.3 ps at the slow corner, 13.6 and 12.3 ps at the
typical one).

The full sign-off of eco-32 is in runs/signoff_09.rst.

3. Not run or open
==================

The bench holds the 1,600-cycle bound only on lines that visit all 1,536
records, and sees a line's completion only through the next line's
first span; a completion late by less than about 22 cycles would pass.
The wait that the bench allows after a line's last span for culled
records that follow it (4 cycles each) is the bench's own figure, since
the interface specification gives none.
