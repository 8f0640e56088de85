.. ============================================================
.. design_review.rst
.. Review findings of the plan and their cover
.. ============================================================

======================
Design review record
======================

1 Findings
==========

The plan was reviewed by reading it against the requirements, and a
second set of cases was raised later in the same way. The table gives
each finding, its severity, the fix in the specification or the reason
for none, and the testbench run, model or flow run that covers it.
Testbench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - DR-1
     - The retire flag of a record arrives after the link that needs it,
       so a link can land in a freed record that intake reuses.
     - serious
     - Links are written three visits late, from the cycle table
       (specification, Lane loop). The retire term comes from stepper
       registers, and a retired index is freed only after its
       write-back.
     - Loop model; runs ``workload`` and ``stores_full``
   * - DR-2
     - The lane taken as sequence modulo 3 breaks at the sequence wrap,
       so two triangles are drawn a frame late.
     - serious
     - Lanes come from a rotation counter of their own.
     - Run ``workload`` (three frames, more than 4,096 triangles)
   * - DR-3
     - Memory setup and hold were misread, and hold binds at the slow
       corner at every memory input.
     - serious
     - Corrected memory table. Hold is repaired at both corners with
       delay ahead of each select, never inside the loop.
     - Hold at the slow, typical and fast corners in run route-02c and
       the sign-off slack check; ``make check-loop-delay`` on the routed
       netlist (no delay cell on a loop path)
   * - DR-4
     - An early ``frame_start`` left the old frame to finish silently
       over hundreds of line periods.
     - serious
     - Frame bit per record. The flush frees the old frame at once and
       clears the unstarted bucket words within 600 cycles.
     - Run ``early_frame``
   * - DR-5
     - After an even number of configuration writes a reset of one
       domain never copies the configuration again.
     - serious
     - Level handshakes. The core requests a copy after its reset, and
       the ring sends one after its own.
     - Runs ``core_reset``, ``ring_reset`` and ``reset_sweep``
   * - DR-6
     - The record did not pack into four words as planned.
     - serious
     - Steps, which are never rewritten, fill word 0 and the spare bits.
       The stepper writes only words 1 to 3.
     - Runs ``workload`` and ``extremes`` (extreme values and steps over a
       triangle's life)
   * - DR-7
     - The span overflowed 224 bits at record precision.
     - minor
     - Span x values are clamped to the screen at 15 bits, 218 bits in
       all.
     - Run ``extremes`` (edges off the screen)
   * - DR-8
     - The outline was sized on the customer's cell area instead of the
       plan's own count.
     - minor
     - The outline is derived from the trial netlist's placed area at
       60% utilization.
     - Floorplan check in CI; first placement run
   * - DR-9
     - Back-to-back macros abutted with no gap, against the Metal2
       spacing rule.
     - minor
     - 10 um between back-to-back macros.
     - Floorplan check in CI; sign-off DRC
   * - DR-10
     - Span output budget against clock insertion.
     - not a fault
     - Port budgets count from the mean clock arrival. Registers on port
       paths must lie within 500 ps of it.
     - Sign-off ``sdc`` and ``clocks`` checks; own skew script
   * - R2-1
     - An early ``frame_start`` in mid-line with ``span_ready`` low hangs
       the merge or lets stalled write-backs land in reused records.
     - serious
     - The line in progress is aborted and its spans discarded, the
       lanes drain, and only then are records freed and buckets
       cleared.
     - Runs ``early_frame`` and ``backpressure``; message model
   * - R2-2
     - Line 0's bucket read falls inside an append of the same word.
     - serious
     - Appends are atomic against line control, a record is reserved at
       acceptance, and a triangle accepted before the strobe is
       appended before line 0 starts.
     - Run ``early_frame``; message model
   * - R2-3
     - The cull compares clamped x, so the ECO would delete triangles
       that enter from off the screen.
     - serious
     - The mask compares unclamped x, and the four compares are named
       registers in the base netlist.
     - Run ``extremes``
   * - R2-4
     - A 9-bit next pointer has no null code when a lane holds 512
       records.
     - serious
     - An ``end`` bit in word 0.
     - Run ``stores_full`` (index 511 in use)
   * - R2-5
     - The outcome of ``frame_start`` and ``line_start`` at the same edge
       was not defined.
     - minor
     - That ``line_start`` starts line 0 of the new frame.
     - Run ``early_frame``
   * - DR-11
     - Spares sized from the patch on an older base, with no island at
       the span queues or the edge compares, and too few selects and
       compares in a field island.
     - serious
     - The patch is synthesized again from the spare types and counted
       by type and site; each site island holds twice that count, and
       every field island one of each select and compare type
       (specification, Spare cells).
     - ``make eco-spare`` and its trial count; the metal-only ECO built
       from the islands
   * - DR-12
     - The cull path across two memory rows has no budget with spares
       at fixed places.
     - serious
     - An island at each lane's stage-1 compares and one beside
       ``s2_past_last``, each with a ``buf_8``; the cells of the loop's
       cones take their spares first. The base keeps room for the
       change: its repairs hold the ``s2_gt`` registers, which take the
       compares' results, to 1.3 ns of extra setup uncertainty, and lane
       1's ``s2_past_last`` is fixed between its compares and its loads.
       The ECO's timing steps trade spares along failing paths, and a
       fix on the routed change's extraction mends what remains.
     - The trial metal-only ECO at the slow corner and the ECO's
       sign-off slack (runs eco-15 to eco-28; release 1.2's sign-off,
       signoff-07)
   * - DR-13
     - Islands beside word 0's pin row would overflow a row that uses
       every track.
     - serious
     - Islands are fixed before global placement, outside the channel
       mouths and 40 um from word 0's pin edge; the mouths at word 0
       reach 60 um.
     - Trial global route of the placement stage (overflow at word 0's
       edge), global-route overflow, ``make check-spares``, router
       violations at sign-off (release 1.2: 0 and 0, signoff-07)
   * - DR-14
     - The ECO configuration names registers that a metal-only change
       cannot create.
     - serious
     - A used spare keeps its name, its output net takes the register's
       name, and the exception list is dropped.
     - The ECO's sign-off ``crossings``, ``equiv`` and ``frozen`` checks
       (release 1.2: signoff-07)
   * - DR-15
     - Spare count and island grid disagreed.
     - minor
     - Field islands of 14 cells on a 232.5 um grid and thirteen site
       islands, 1,395 spares in all (2.43% of the placed instances of
       run48, release 1.2's base).
     - Population table of the specification; ``make check-spares``
   * - DR-16
     - The router moves unchanged wires, clock nets included.
     - minor
     - The changed nets are routed with every other net held as fixed
       wiring, and the result is compared with the base, clock nets
       first.
     - The splice report of ``make eco`` (after the held route and
       again after the fix's route), ``make test-eco-splice``, and hold
       at the fast corner at sign-off (release 1.2: 5,066 clock nets
       equal after each route, hold +40.4 ps, signoff-07)
   * - DR-17
     - A reset joined in the ECO loads a reset tree built for eight.
     - minor
     - Each spare flop's reset is on its own domain's reset tree in the
       base, so the ECO joins no reset pin to a tree. A register without
       a reset takes its spare's reset pin off the tree to a tie-high
       net of the base with room, else to a free spare inverter on its
       island's tie-low (an island's unconnected tie-high would count as
       an added cell), never to a net of the patch's own cells.
     - ``make check-spares`` (reset on its domain's tree), ``make
       check-trees`` in both revisions, and the ECO's sign-off
       ``structure`` and ``equiv`` checks (which found such a reset
       undriven in eco-12, runs/eco_02.rst)
