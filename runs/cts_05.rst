.. ============================================================
.. cts_05.rst
.. Clock balance on the extracted wires, run18
.. ============================================================

==============================================
cts-05: clock balance on the extracted wires
==============================================

1. Cause
========

The designed distribution of cts-04 (run17) met 0.55 ns of skew with
derates at global route (0.529 / 0.544 ns) and missed it at final (0.566 /
0.580 ns). Its subtrees were balanced on the global routes, and between
those estimates and the extracted wires they drift apart again: the
latest register of a subtree lay between 2.52 and 2.70 ns at final (slow
corner, late derate), against 0.13 ns of spread at global route. The loop
memories stay 0.12 to 0.15 ns ahead of their lanes' earliest loop
registers, and those registers sit in the earliest subtrees (the held
words' gated subtrees at 2.40 to 2.43 ns nominal), so the memories set
the earliest arrival at 2.249 ns.

A balance after detailed routing alone had been tried in cts-04 and gave
0.743 ns, because it moved the loop registers later and left the
memories where they were.

2. Fix
======

A stage of its own (``make balance``, flow/lib/balance.tcl) now runs
between detailed route and final, on the routed database:

- Each corner reads the nominal extraction with its own wire capacitance
  (1.12 at the slow corner, 0.88 at the fast one), as sign-off does.
- The subtrees are balanced again with cells ahead of their roots. Each
  round's cells are legalized, routed by an incremental global route and
  a detailed route of the changed nets, and extracted again before they
  are judged.
- The loop memories' leads are trimmed in the same stage, down towards
  0.14 ns, within both lead windows and 0.04 ns of hold from the loop
  registers.

On the routed wires a cell adds far more than the estimates gave. Placed
ahead of three subtree roots and routed, one cell each added at the slow
corner:

.. code-block:: text

   sg13g2_buf_16           +0.105 to +0.112 ns
   sg13g2_buf_8            +0.090 to +0.106 ns
   sg13g2_buf_4            +0.126 to +0.150 ns
   sg13g2_buf_1            +0.190 to +0.207 ns
   sg13g2_dlygate4sd1_1    +0.291 to +0.327 ns

The least step is thus five times the tolerance of 0.02 ns, and a subtree
that lies less than one step below the latest can't be balanced. The
balance therefore aims one step (0.10 ns) above the latest register, so
that every subtree takes at least one cell, and the trim of the loop
memories gets a list with the ``sg13g2_buf_8`` step, since the fast lead
and the loop's hold leave only about 0.05 ns there.

3. Results
==========

The table below compares run17 with run18 (commit 06dd898). Both share
the placement, the tree and the global route, which the new stage leaves
alone. Skew is the project's measure (``make check-clock``) at the slow
corner, rise and fall edges. Nominal skew is the span of late arrivals at
the slow corner without derates. Insertion is the latest late arrival
with derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - run17 (before)
     - run18 (after)
   * - Skew with derates, global route
     - 0.529 / 0.544 ns
     - 0.529 / 0.544 ns
   * - Skew with derates, routed, before the balance
     - 0.565 / 0.580 ns
     - 0.565 / 0.580 ns
   * - Skew with derates, balance stage
     - \-
     - 0.518 / 0.535 ns
   * - Skew with derates, final
     - 0.566 / 0.580 ns
     - 0.530 / 0.536 ns
   * - Skew at final, typical corner
     - 0.382 ns
     - 0.391 / 0.376 ns
   * - Skew at final, fast corner
     - 0.281 ns
     - 0.303 / 0.280 ns
   * - Nominal skew, global route, final
     - 0.283, 0.324 ns
     - 0.283, 0.274 ns
   * - Insertion, final, slow corner
     - 2.702 / 2.726 ns
     - 2.835 / 2.838 ns
   * - Setup and hold, global route
     - +0.197 ns, +0.041 ns
     - +0.197 ns, +0.041 ns
   * - Setup and hold, balance stage
     - \-
     - +0.166 ns, +0.012 ns
   * - Setup and hold, final (flow)
     - +0.214 ns, +0.034 ns
     - +0.168 ns, +0.046 ns
   * - Overflow at global route, router violations at final
     - 0, 0
     - 0, 0
   * - Cell area, final
     - 1.187 mm2
     - 1.192 mm2

The shift mode reads the same figures as func at every corner. The ring
clock, whose subtrees the balance lifts as well, reads 0.163 / 0.217 ns
at the slow corner, against 0.101 / 0.164 ns before.

The latency by branch at final is given in the table below, nominal, at
the slow corner, from each run's branch report. The trunk, the channel
buffers, the taps and the gates are unchanged.

.. list-table::
   :header-rows: 1

   * - Branch
     - run17 (before)
     - run18 (after)
   * - Trunk, pin to centre
     - 0.364 ns
     - 0.364 ns
   * - Channel buffers, west and east
     - 0.566, 0.561 ns
     - 0.566, 0.561 ns
   * - Clock gates' clock pins
     - 1.155 to 1.461 ns
     - 1.156 to 1.463 ns
   * - Ungated registers, south, middle, north bands
     - 2.421-2.493, 2.458-2.520, 2.367-2.530 ns
     - 2.629-2.669, 2.595-2.663, 2.623-2.676 ns
   * - Gated subtrees, all
     - 2.394 to 2.574 ns
     - 2.577 to 2.700 ns
   * - Loop memories (word 0)
     - 2.249 to 2.285 ns
     - 2.426 to 2.429 ns
   * - Other memories
     - 2.432 to 2.521 ns
     - 2.616 to 2.669 ns
   * - Every sink
     - 2.249 to 2.574 ns (0.324)
     - 2.426 to 2.700 ns (0.274)

The registers now lie within 0.12 ns of each other at final, against 0.21
ns before, and the loop memories rose with their registers by 0.18 ns.
The insertion rose by 0.13 ns, the step and the cells of the balance,
which costs about 0.013 ns of the skew through the derates.

4. Attempts
===========

Four settings of the stage were run before the one kept, each from the
same routed database, as given in the table below. The first placed,
routed and extracted the edits in the router's own session, whose
extraction replaced the scaled parasitics that the stage had read, so
that every edit was judged on nominal wires. Against the target, read at
the slow corner's wire load before the first edit, every subtree then
looked 0.03 to 0.09 ns early and took a cell, which lifted the whole
clock by accident. It read 0.504 / 0.507 ns at final, better than the
kept setting by 0.03 ns, almost all of it in the latest register (2.812
against 2.838 ns), while the loop memories ended at the same place (2.429
against 2.426 ns nominal). It was dropped because the stage's own timing
was wrong, and its database was not kept. The lift of the kept setting
does on purpose what that session did by chance.

.. list-table::
   :header-rows: 1

   * - Stage setting
     - Final: skew, setup, hold
     - Cause of the figure
   * - Router's own session, latest within 0.02 ns, nominal wires
     - 0.504 / 0.507, +0.206, +0.040
     - Every subtree lifted by the misread wires, leads 0.136 to 0.157
       ns judged on nominal wires
   * - Balance to the latest within 0.02 ns, trim cells of the tree stage
     - 0.598 / 0.621, +0.232, +0.069
     - Subtrees less than one step early kept their gap, and lane 0's
       trim stopped at 0.248 ns of lead, since each trim cell took the
       fast lead under 0.07 ns
   * - Balance to the latest within 0.05 ns
     - 0.618 / 0.632, +0.176, +0.066
     - The same trim, lane 0's memory at 2.249 ns
   * - As above, trim with the ``sg13g2_buf_8`` step
     - 0.540 / 0.538, +0.176, +0.032
     - Lane 0 trimmed to 0.154 ns, lane 2 left at 0.205 ns without the
       longer cell
   * - One step above the latest within 0.02 ns (kept)
     - 0.530 / 0.536, +0.168, +0.046
     - Every subtree lifted, leads 0.198 to 0.212 ns

5. Checks and sign-off
======================

The own checks of both revisions pass on run18: ``check-clock``,
``check-loop-delay``, ``check-trees`` (``scan_en`` at 0.470 ns of the
0.5 ns limit), ``check-tm2``, ``xcheck``, ``scan-check`` (4,516 bits over
17 chains), ``equiv`` and their fault tests, and the ECO's own. The
equivalence needed two mends. The clock gate copies of the designed tree
(72 of 61 gates) could not be paired with the RTL's gates, and the check
ended without an answer, so the netlist copy that it reads now merges each
copy into its original where enable, test enable and clock come from the
same nets through buffers and inverters. That merge then found the ECO
patch's new enables on the three spare gates but not on their copies, a
real difference, so the ECO stage now connects a gate's copies as it
connects the gate. The ECO adds 190 cells and moves none, with setup
+0.008 ns and hold +0.046 ns in the flow (+0.116 and +0.057 ns on run14),
and reads 0.531 / 0.534 ns of skew with derates at the slow corner. Its
worst path is a gate copy's enable, since the lift moved the registers
0.1 ns later and left the clock gates where they were.

Sign-off's slack, clocks, routing and antenna groups pass on the base
(``--only``): setup +0.1959 ns, hold +0.0403 ns at the fast corner and
+0.1401 ns at the slow one, clock slew 46.7 ps, port skew 0.066 ns, no
router violation. The ECO's slack and clock groups pass too, with setup
+0.0305 ns and hold +0.0416 ns. The electrical group of both revisions
fails on the fanout of the two channel buffers of cts-04's top tree:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clock_side_1/X 12 (at most 8), clock_side_0/X 9 (at most 8)

That group had not been run on run17. Four further runs from the same
placement took the fanout under 8, as given in the table below, and each
left one or more tracks over at global route, most at lane 0's mouth into
the north band, where word 0's pins turn into the channel (1 track on 23
there in run19 and run21).

.. list-table::
   :header-rows: 1

   * - Channel buffers
     - Global route: skew, overflow, setup, hold
     - Final: skew, setup, hold
   * - One for each band, side by side (run19)
     - 0.493 / 0.508, 1, +0.165, +0.019
     - 0.534 / 0.538, +0.179, +0.043
   * - One for each band, within its band (run20)
     - 0.560 / 0.569, 7, +0.100, +0.038
     - not run
   * - One or two, bands joined from the north (run21)
     - 0.543 / 0.552, 1, +0.252, +0.022
     - 0.559 / 0.547, +0.171, +0.061
   * - One, each region's ungated tap behind its gate tap (run22)
     - 0.540 / 0.557, 5, +0.180, +0.043
     - not run

Run18's tree is kept, since it holds every target of the release,
overflow included, and the fanout of the channel buffers is left open.

6. What limits it
=================

The loop memories' leads end at 0.198 to 0.212 ns, over the aim of 0.14
ns. Lane 0's is bound by hold from the loop registers (0.047 ns against
0.04 ns), and lanes 1 and 2 by the step, since one ``sg13g2_buf_8`` would
take their slow lead under the window's 0.12 ns. Each 0.01 ns of lead is
0.01 ns of skew. The insertion (2.84 ns with derates) remains over the
2.0 ns aim and under the 3.0 ns limit. The lift costs the clock gates'
enables 0.1 ns of setup, which the ECO's gate copies feel most, and
OpenSTA's ``report_clock_skew`` reads 1.868 ns at the slow corner (1.718
ns on run17), still on a register into a clock gate's enable.

7. Unchecked
============

The balance stage's incremental global routes are not counted for
overflow, as the global route stage is. DRC, LVS and the whole sign-off
of either revision were not run, nor the ECO's routing and antenna
groups. The views were rebuilt and checked but not committed, so
``check-manifest`` still compares with release 1.0's, and ``own:clock``
and ``own:clock_eco`` stay in signoff/pending.
