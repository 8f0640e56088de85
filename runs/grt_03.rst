.. ============================================================
.. grt_03.rst
.. Global-route overflow at the lane columns' corners
.. ============================================================

===================================================
grt-03: overflow at the lane columns' corners
===================================================

1. Cause
========

route-03 left 53 tracks over the adjusted capacity on 50 gcell edges, all
at the corners of the lane columns where a memory's pin edge meets an
inner channel. The congestion report of run06 showed three causes, one on
top of the other:

- Cells filled the channel mouths, so that the pins of the cells and of
  the memories competed for the same tiles.
- The horizontal overflow lay where the north pins of lane 0's word 0
  turn the corner into the inner channel, with Metal3 held at half its
  tracks and Metal4 and Metal5 at 85 % although no cell has a pin there.
- The vertical overflow lay on tiles with 7 to 9 of their 21 vertical
  tracks. Every tile under a TopMetal1 strap lost 4 um of Metal2 to
  Metal4 to the full-width via stack at each rail, and the tile cut by
  lane 1's east edge was half memory.

.. code-block:: text

   run06  violation type: Horizontal congestion
          comment: capacity:20 usage:23 congestion:3
          bbox = (799.2000, 1360.8000) - (806.4000, 1368.0000) on Layer -
   run07  comment: capacity:9 usage:10 congestion:1
          bbox = (1828.8000, 727.2000) - (1836.0000, 734.4000)   (under the VSS strap at x 1828)
   run10  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
          comment: capacity:7 usage:7 congestion:1
          bbox = (1792.8000, 763.2000) - (1800.0000, 770.4000)   (lane 1's east edge at 1797.76)

2. Fix
======

Each step was judged at global route, on the tree of the run before it.

- Soft blockages, 60 x 40 um, at the pin-facing corners of every column
  (run04 onwards).
- Metal3 adjustment 0.35 in place of 0.50 (run07), Metal4 and Metal5
  0.05 in place of 0.15 (run10).
- The rail-to-TopMetal1 via stacks at most two cuts wide
  (``add_pdn_connect -max_columns 2``), which frees the vertical tracks
  under every strap (run08).
- The stage deletes the congestion report before each route. The router
  writes one only where an edge overflows, so run11 read 1 track from
  run10's report left in place, while its own route had none. Moving lane
  1's east edge onto a tile edge (run12) and all three columns' channel
  edges (run09) were tried on that false reading and taken back.

The maps doc/images/congestion_run06.svg, congestion_run08.svg and
congestion_run10.svg (``make congestion-map``, scripts/congestion_map.py)
draw the overflowing edges over the floorplan. From run11 on the router
writes no congestion report, since no edge overflows (GRT-9010 does not
appear in the stage log either).

3. Result
=========

The overflow is the sum over the report's edges, as grt.results gives it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges
     - Tracks over
   * - route-03
     - none
     - 50
     - 53
   * - run06
     - soft blockages, one tie cell for every eight constant pins
     - 20
     - 22
   * - run07
     - Metal3 at 0.35
     - 9
     - 9
   * - run08
     - via stacks two cuts wide
     - 8
     - 8
   * - run09
     - all channel edges on tile edges (taken back)
     - 9
     - 12
   * - run10
     - Metal4 and Metal5 at 0.05
     - 1
     - 1
   * - run11, run14
     - loop memories clocked by timing (route-05); no report written
     - 0
     - 0

The detailed router left no violation in any of these runs. The change of
the via stacks passes the grid, IR-drop and DRC checks of the final
sign-off run (runs/signoff_03.rst).
