.. ============================================================
.. place_01.rst
.. First placement of the full design
.. ============================================================

==========================
place-01: first placement
==========================

The full RTL (three lanes, 14 memories) was synthesized and placed on the
floorplan of the specification at the RTL of commit acf6ba5, with
``make place``. Synthesis gave 39,590 cells, 10,782 of them registers.
The outline was derived from the placed cell area at 60% utilization
and a 3:2 aspect, which gave a core of 2,791 x 1,861 um and a die of
2,810 x 1,886 um (5.30 mm2). Every flop was swapped for its scan twin
after the floorplan and stitched into 16 chains of 669 or 670 flops on
``clk`` and one of 70 on ``ring_clk`` after global placement.

The worst paths are the memory read paths, from each macro's clock to
the output register at its pins:

.. code-block:: text

   u_lane_0.u_word_2.u_macro/A_CLK -> A_DOUT[1]   6.772 ns
   rebuffer13869 (inv_4), rebuffer13868 (inv_8)   0.134 ns
   u_lane_0.u_word_2.dout[1] setup                0.345 ns
   slack                                         +0.469 ns (MET)

The macro's own clock-to-output takes 6.77 ns with the 5% late derate,
so this path has no room for logic, as the specification plans. The
lane loop and the stepper met timing with more slack at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 39,590
     - 48,954
   * - Cell area (mm2)
     - 0.794
     - 1.015
   * - Utilization
     - \-
     - 59.9%
   * - WNS (ns)
     - -0.92 (ideal, before repair)
     - +0.469
   * - TNS (ns)
     - -13.3
     - 0

The early sign-off run (``make early``) passed lock, exceptions,
constrained (19 of 19) and sdc (23 of 23) on this placement. Not yet
checked: hold, routing, congestion and IR drop.

The planned size of the plan was 60,000 to 70,000 synthesized cells
and the customer's estimate 95,000 placed instances. The trial netlist
has 39,590 cells and 48,954 placed instances, with ``LANES`` already at
the top of its range, so the size is corrected in the specification,
not padded.
