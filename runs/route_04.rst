.. ============================================================
.. route_04.rst
.. Reset, test-port and constant distribution
.. ============================================================

===============================================
route-04: reset, test-port and constant trees
===============================================

1. Cause
========

signoff-01 failed its electrical check on one pin at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_ctrl.u_bucket_odd.dout[2]$_DFF_P_/RESET_B 2.518 ns (at most 2.507)

That pin is not on a synchronized reset. It is the RESET_B of a flop
without a reset, tied high. Synthesis drives all 9,257 constant inputs
from one sg13g2_tiehi, and placement repair buffered that net across the
die (a buf_1 into 0.40 pF over 1,400 um). The flow's timing sees no slew
on a constant net, so nothing repaired it, while sign-off times it.

Once the ties were split (run06), the same check found the next such net,
``scan_en``, which the flow also holds constant in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 18 pins over; worst u_line_ctrl.u_bucket_odd.dout[56]$_DFF_P_/SCE 2.992 ns (at most 2.507)

Its tree was a chain of repair buffers and inverters (inv_1 and buf_1,
up to 600 um apart), built at placement, and the clock tree then moved
the clock gates on it by up to 500 um (u_merge.g_head[0].u_head_gate
from (1245, 816) to (1036, 299)).

2. Fix
======

- Each group of at most eight constant inputs has its own tie cell at
  its centre (1,157 tie-high and 251 tie-low cells).
- Each synchronized reset (core, ring and status) and each test port
  (``scan_en``, ``test_mode``) drives a tree of its own: groups of at
  most eight pins, each driven by an sg13g2_buf_8 at its centre, with a
  repeater wherever a wire would run longer than 300 um, kept from later
  repair. The test-port trees are built again after the clock tree.
- The limit, 0.5 ns at the slow corner, is derived in the specification
  (Onitsha-ATL specification, section 10.4). ``make check-trees`` reads
  the worst slew of every tree from a session without case analysis at
  the slow corner's wire load, and ``make test-check-trees`` shows it
  refusing a slow tree, a missing tree and a line it can't read.

3. Result
=========

The table gives the worst slew on each tree at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Loads
     - signoff-01 (route-03)
     - run06
     - run08 (buf_4)
     - run13 (buf_8)
   * - core reset
     - 1,840
     - 0.44 ns (437 buffers, depth 20)
     - \-
     - 0.244 ns
     - see below
   * - constant inputs
     - 9,257
     - 2.518 ns
     - within the library's limit
     - within the library's limit
     - within the library's limit
   * - ``scan_en``
     - 10,846
     - within the library's limit
     - 2.992 ns
     - 0.543 ns
     - see below

run08's sign-off electrical check had nothing left under its two pending
rows, and they were removed from signoff/pending. run11 (buf_8 trees)
read 0.236 ns on the core reset, 0.175 and 0.257 ns on the ring and
status resets, 0.448 ns on ``scan_en`` and 0.291 ns on ``test_mode``.
The figures of the final run are in runs/signoff_03.rst.
