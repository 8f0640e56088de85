.. ============================================================
.. route_02.rst
.. Hold delay out of the lane loop
.. ============================================================

==================================
route-02: hold out of the lane loop
==================================

1. Cause
========

In route-01, hold repair put 9 to 11 delay cells on each lane's word 0
address, right at the pins, after the select. Those cells sit inside the
lane loop, against the specification's rule. Word 0's address pins need
0.81 ns of hold at the slow corner, the loop's own short paths (a read
register, two gates of the select) give about 0.7 ns, and each memory was
clocked on the leaf of its read registers, 0.2 ns after the list's
registers.

2. Fix
======

Two changes go into the clock tree stage:

- Every net on a path from a loop register (word 0's read registers, the
  candidate, the held head, the bucket head, the walk's control) to word
  0's address pins, and every buffer on such a path, is kept from repair.
  Hold delay can then go only on the branches ahead of the selects
  (write-back and intake addresses). Delay cells that placement had used
  as buffers there become plain buffers.
- Each lane's word 0 is clocked from the branch that feeds the leaf of its
  read registers, one buffer ahead of them (0.16 to 0.22 ns at the slow
  corner), so that the loop's short paths meet hold without delay.

3. Runs
=======

Each row is a full run from the clock tree to the final stage, judged by
``make check-loop-delay`` and ``make check-clock`` on the extracted
database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold delays in the loop (lanes 0, 1, 2)
     - Hold WNS slow / fast (ns)
     - Skew, slow, rise (ns)
   * - route-01
     - none
     - 9, 10, 11
     - +0.167 / +0.101
     - 0.460
   * - route-02a
     - nets after the last select kept from repair
     - 18, 20, 16 (moved ahead of the last gate, still on loop paths)
     - +0.188 / +0.100
     - not read
   * - route-02b
     - all loop nets kept, word 0 one buffer ahead
     - 6, 3, 0 (buffers sized into delay cells later)
     - +0.112 / +0.018
     - not read
   * - route-02c
     - and loop buffers kept from sizing
     - 0, 0, 0
     - +0.078 / +0.012
     - 0.620
   * - route-02d
     - tree built to a skew target of 0.35 ns
     - identical to route-02c
     - identical
     - identical
   * - route-02e
     - branch chosen by arrival, 0.15 ns ahead
     - 0, 0, 0
     - +0.048 / -0.005
     - 0.594
   * - route-02f
     - and the tree evened out by skew after the taps
     - 0, 0, 0
     - +0.020 / -0.028
     - 0.670
   * - route-02g
     - branch chosen by arrival, 0.18 ns ahead
     - not read
     - -0.219 / -0.136
     - 0.540

The fast corner's hold into word 0 needs a lead of about 0.17 ns at the
slow corner, and the skew limit allows about 0.19 ns, because the tree's
latest sinks (lane 1's spare span queue entry, behind its clock gate)
arrive 0.6 ns after the earliest loop memory. Choosing the branch by its
estimated arrival missed that window both ways (route-02e, route-02g),
since the arrivals move by 0.05 ns between the tree and the extracted
routes.

4. Result
=========

route-02c was kept. It has no delay cell on a loop path, meets hold at
both corners and setup by 0.263 ns, and misses the skew limit by 0.020 ns
at the slow corner on rising edges (1.795 ns at lane 1's word 0 against
2.415 ns at lane 1's spare span queue entry). The miss stays open: the
gated branches of the tree must come in by that much, or the spread
among the flops be cut, before the loop memories' lead fits.
