.. ============================================================
.. route_05.rst
.. Hold margin at the loop memories' address pins
.. ============================================================

==============================================
route-05: hold margin at the loop memories
==============================================

1. Cause
========

signoff-01 met hold by +1.7 ps at the fast corner, on lane 0's word 0
address. After the reset trees of route-04 the same check failed:

.. code-block:: text

   run06  fail hold/func/fast_1p32V_m40C: -0.013931 ns (at least 0), u_lane_0.u_list.last_kept[1]$_DFFE_PP_/Q to u_lane_0.u_word_0.u_macro/A_ADDR[1]; 5 of 23158 endpoints miss, by 0.03038 ns in all

Two kinds of path end at a loop memory's address, and neither could be
repaired by the flow:

- From registers outside the loop (``last_kept``), through the address
  select. Hold repair buffers only the endpoint's own net, which the loop
  keeps from repair, and stops there (RSZ-0064).
- From the loop registers themselves (``held_word``, ``cand_index``,
  ``act_head``, word 0's read registers). These may take no delay, and
  rely on the memory being clocked ahead of them. The memory was tapped
  one buffer ahead of its own output flops, but the loop registers sit on
  other leaves, some behind clock gates, so the lead was not measured
  against them. In run07 lane 0's memory even came 0.29 ns after
  ``held_word`` at the fast corner, because the tap's wire ran round the
  memory row (a buf_4 stage of 0.251 ns). The memory's hold time is about
  1.0 ns at the slow corner (0.34 ns at the fast one) and binds there as
  well, which a lead chosen at one corner alone missed (run10, lane 1 at
  -0.069 ns at the slow corner on global routes).

2. Fix
======

- Registers outside the loop: after hold repair on global routes,
  ``flow::repair_loop_hold`` walks every path to a loop memory's address
  that misses the hold margin and puts a delay cell (sg13g2_dlygate4sd1_1)
  on the path's last net ahead of the loop, before that path's load pin
  alone. ``make check-loop-delay`` still finds no delay inside a loop.
- Loop registers: each word 0 is clocked through a buffer of its own
  (sg13g2_buf_16 beside the clock pin), fed from an ungated clock net
  whose driver lies on the pin's side of the memory. The nets are tried
  in order of distance until the clock pin leads the lane's earliest loop
  register by 0.12 to 0.30 ns at the slow corner and 0.07 to 0.15 ns at
  the fast one.

3. Result
=========

Hold slack at sign-off, func mode (shift mode alike), worst endpoint:

.. list-table::
   :header-rows: 1

   * - Run
     - Fast corner (ns)
     - Slow corner (ns)
     - Worst path at the fast corner
   * - signoff-01 (route-03)
     - +0.0017
     - +0.091
     - lane 0, bucket index to word 0's address
   * - run06
     - -0.0139
     - not read
     - lane 0, ``last_kept[1]`` to word 0's address
   * - run08
     - +0.0079
     - not read
     - lane 0, ``held_word[17]`` to word 0's address
   * - run11
     - +0.0498
     - +0.2192
     - lane 0, loop register to word 0's address
   * - run12 (lead 0.073 ns at the fast corner on lane 1)
     - +0.0125
     - +0.2326
     - lane 1, ``held_word[23]`` to word 0's address

run12 and run13 tried a prefilter and a wider fast window (0.09 to
0.17 ns) for the taps. run13 then clocked the memories up to 0.40 ns
ahead of their flops at the slow corner, which raised the skew to
0.805 ns and moved the global-route overflow to 3 tracks, and both were
taken back. The base revision's final layout is run11's flow (run14,
runs/signoff_03.rst).
