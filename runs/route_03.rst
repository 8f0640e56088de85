.. ============================================================
.. route_03.rst
.. Final repair aimed at sign-off's parasitics
.. ============================================================

===========================================
route-03: final repair at sign-off's wire load
===========================================

1. Cause
========

The full sign-off run of route-02c failed its slack check where the flow
read positive slack:

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 134 s
           fail setup/func/slow_1p08V_125C: -0.26587 ns (at least 0), u_merge.wins[1]$_DFF_PN0_/Q to u_merge.out_span[3]$_DFF_P_/D; 3 of 23201 endpoints miss, by 0.3804 ns in all
           fail hold/func/fast_1p32V_m40C: -0.000528 ns (at least 0), u_lane_0.u_list.bucket_index[2]$_DFFE_PP_/Q to u_lane_0.u_word_0.u_macro/A_ADDR[2]; 1 of 23158 endpoints miss, by 0.000528 ns in all

The flow timed that merge path at +0.312 ns. The extraction rules are
nominal, and sign-off takes the wire capacitance 12 % higher at the slow
corner and 12 % lower at the fast one. On a path of weak cells driving
long wires (a buf_2 into 0.26 pF, a nand2_1 into 0.12 pF) that gave 8.3 %
more data delay. The flow's own final reports also read the repair's
working parasitics, not the final extraction, and the route stage's
reports read none.

The hold miss is on the bucket head's index, which the clock stage kept
from repair as a loop register. It is written only at a line start, so
its branch lies ahead of the select.

2. Fix
======

- The final repair takes late data 8 % slower and early data 3 % faster
  than nominal, and leaves the clock tree alone.
- A report session after the final stage reads the nominal extraction
  scaled to each corner's wire capacitance (``scripts/scale_spef.py``)
  and writes the final timing, clock and tap reports from it. The route
  stage reads its own extraction.
- The bucket head's index is no longer a loop register, for the clock
  stage and for ``make check-loop-delay`` alike.

3. Result
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02c
     - route-03
   * - Flow setup WNS, slow (ns)
     - +0.263 (repair's parasitics)
     - +0.095 (slow wire load)
   * - Flow hold WNS, slow / fast (ns)
     - +0.078 / +0.012
     - +0.099 / +0.003
   * - Sign-off slack check
     - 36 of 39, setup -0.266 ns, hold -0.0005 ns
     - 39 of 39, setup +0.144 ns, hold +0.0017 ns
   * - Hold delays in the loop
     - 0, 0, 0
     - 0, 0, 0
   * - Clock skew, slow, rise (ns)
     - 0.620 (nominal wire load)
     - 0.629 (slow wire load)

The sign-off figures of route-03 come from ``signoff run --only slack``
on this database; the whole run is recorded in runs/signoff_01.rst.

4. Open
=======

The clock skew stays 0.029 ns over its limit at the slow corner, for the
reason given in route-02, and is listed in signoff/pending as an own
miss. Hold at the fast corner is met by 1.7 ps on the loop memory of lane
0, which has the least lead (0.17 ns); a tree with less spread would give
both more room.
