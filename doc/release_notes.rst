.. ============================================================
.. release_notes.rst
.. Releases of block atl and what each signed off
.. ============================================================

=================================
Onitsha-ATL release notes
=================================

1.4
===

Contents
--------

Release 1.4 is commit 9b5cb19 (9b5cb19095de2d9f11ad1862b017a0fdd7690c83) on main. Its build inputs are
those of de99020, the commit whose clean clone the CI rehearsal built;
the later commits add the specification's section 13 text, records and
documents. Release 1.3 stays buildable from its commit, 91ed141, and
the earlier releases from theirs. Release 1.4 changes the ECO revision
only:

- With ``CULL_EN`` set, a lane that visited culled records held up the
  merge, because a culled record pushed nothing into its span queue and
  the merge takes a head only when every lane's head is valid. A line of
  1,536 triangles with lane 0's 512 culled sent its first span 1,042
  cycles and its last 2,178 cycles after ``line_start``, against the
  interface specification's 40 and 1,600 cycles (section 5.3). The ECO
  patch now pushes a culled record as a skip entry, marked in its first
  ``xl`` by a value above the clamp, which the merge takes in sequence
  order and leaves out of the output stage (Onitsha-ATL specification,
  section 13.4). The same line now gives its first span after 20 cycles
  and its last after 1,554, as without culls. The list manager's credit
  return for culled records and the span queue's blocked push are gone.
- The ECO bench holds that line, and one with lane 0's first 256
  records culled, to the two bounds (``cull_line``), and holds every
  timed line to the 40-cycle first-span bound with no allowance for
  culls. Both fail on release 1.3's ECO RTL. The ECO's aimed mutants
  cover the skip mark and the merge's drop.
- The interface specification says that a line with culled triangles
  can complete later than 8 cycles after its last span (sections 5.3
  and 8.2). After the release commit, 64f75fc (documents only) adds to
  section 8.2, and to the specification's section 13.4, that the first
  span of such a line can come later than 40 cycles when triangles are
  culled ahead of it; no bench case times such a line.
- The metal-only ECO built again on run53 (eco-32). The fix now lists a
  net that a removed spare buffer empties as renamed to the buffer's
  input net, which had stopped eco-31 (runs/cull_timing_01.rst). The
  base revision is release 1.3's run53, unchanged.
- The ECO revision's views rebuilt and committed, both manifests naming
  90179f2, and the ECO rows of the sign-off record renewed from eco-32
  (so-rec14e).

Sign-off
--------

Both revisions were signed off in run signoff-09 (runs/signoff_09.rst):
``signoff run signoff/atl_eco.toml`` and ``signoff run signoff/atl.toml``
on the working build of de99020 (ECO eco-32, base run53), one after the
other, then both again with ``--release``. Each of the four runs ended in SIGNOFF PASS; the ``--release`` runs leave out the kit's extra DRC rules at a release of over 10,000 cells (590 rules). A CI rehearsal of
a clean clone of de99020, with an empty HOME and on four cores, ran
beside them ("ci: 47 passed, 0 failed, 1 listed misses" in 97 minutes, the listed miss being ``own:views``), and its base and ECO final.def files came out equal
byte for byte to the working build's. The main figures are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Base (``atl``)
     - ECO (``atl_eco``)
   * - Verdict, plain run
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
   * - Verdict, ``--release``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
   * - Setup WNS, func, slow
     - +0.1134 ns
     - +0.0724 ns
   * - Hold WNS, fast
     - +0.0322 ns
     - +0.0324 ns
   * - Frozen base (``frozen``)
     - \-
     - 7 of 7, ``base_layers`` with placement and clock_tree
   * - Cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0 (cell goal 0 of at most 300); 396 nets rerouted
   * - DRC, LVS
     - 0 (862 rules), clean
     - 0 (862 rules), clean
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Crossings
     - 8 of 8
     - 8 of 8
   * - IR drop, VDD and VSS
     - 0.103 %, 0.109 %
     - 0.103 %, 0.109 %
   * - Power, workload
     - 53.5 mW
     - 53.6 mW
   * - Full line, 1,536 triangles
     - 1,554 cycles
     - 1,554 cycles
   * - Coverage, lines and branches
     - 99.7 %, 98.4 %
     - 99.7 %, 98.4 %
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (the same four survivors); aimed at the ECO
       logic, 25 of 30 caught and 5 expected survivors
       (``make eco-mutants``)
   * - Cells
     - 39,651 synthesized, 56,748 placed without fill, 1,395 of them
       spares
     - 4 flops and 80 gates of the change on spares
   * - Committed views
     - 6 of 6 equal (rebuilt)
     - 6 of 6 equal (rebuilt)

Open
----

- ``own:views`` stays open in both revisions (10.3 to 16.8 ps at the
  slow corner, 12.0 to 13.6 ps at the typical one), so ``make signoff``
  exits non-zero.
- The ECO revision's skew is 0.554 / 0.550 ns at the slow corner, 0.004
  ns over the 0.55 ns aimed for on rising edges, within the 0.6 ns limit.
- The ECO bench holds the 1,600-cycle bound only on lines that visit all
  1,536 records and sees a line's completion only through the next
  line's first span. The wait that it allows for culled records after a
  line's last span is its own figure, since the interface specification
  gives none.
- The ECO's fix pass took one spare buffer out and put it back in 17 of
  its 23 kept steps and used all 600 trials; the routed result meets its
  target.
- The other open items of release 1.3 stand.


1.3
===

Contents
--------

Release 1.3 is commit 91ed141 (91ed1415e3d0f67fce8a99ed1965e8ed412e6170)
on main. Later commits on the same line add records and documents (the
run records, these notes, the README and the integration datasheet's
text) and the layout picture, correct the figures of the pending row
``own:views`` (111eb3e) and move the manifests' commit line to that
commit (44151e2); the views themselves are unchanged. Release 1.2 stays
buildable from its commit, a102033, release 1.1 from a699065 and
release 1.0 from 254fd02. Release 1.3 mends the ring node's reset-domain
crossings in both revisions and lays both out again:

- The status side of the ring node takes the core reset through a
  synchronizer of its own that samples ``rst_n`` as data on ``ring_clk``,
  so it is asserted as well as released at ``ring_clk`` edges and a
  status read's forwarded byte never samples a snapshot bit that the
  reset is clearing. The core opens the status capture's clock gate from
  a flop and acknowledges one edge after the capture. The held ``CTRL``
  value is loaded from a flop, ``cfg_load``, one edge after a transfer is
  decided and never while the ring reset is asserted (Onitsha-ATL
  specification, section 7). The ECO patch's ring hunk loads
  ``CULL_EN``'s held copy the same way.
- The bench checks a status read with ``rst_n`` falling at the edge that
  registers its data byte (``core_reset`` run) and a ring reset whose
  first ``ring_clk`` edge meets the core's capture of the held value
  (``ring_reset`` run). ``make reset-timing`` runs both, swept over the
  clock edge, on the routed netlist of either revision with SDF delays
  and timing checks, and fails on any violation outside a synchronizer's
  first stage or a reset (runs/reset_timing_01.rst). On release 1.2's
  netlist both runs fail; on this release's both pass.
- The sign-off's crossing configuration names ``rst_n`` into the status
  side's synchronizer under the synchroniser scheme.
- The base laid out again (runs/resets_01.rst, run53): the tree stage
  takes hold buffers that placement's repair put into a lane loop out
  again, the balance stage lifts loop registers with less than 0.11 ns
  of hold once before it trims the loop memories' leads, and Metal2
  keeps 75 % of its tracks. The metal-only ECO built again on it
  (eco-30), with the fix now listing a net that a spare trade empties
  as renamed.
- The interface specification corrected on line completion and line
  start, and given the rules that a testbench needs (sections 2, 5, 6
  and 7).
- Hand-off views of both revisions rebuilt and committed (source commit
  9e49f34), the integration datasheet's generated tables redone from
  run53, and the sign-off record (runs/signoff.csv) renewed from run53
  and eco-30.

Sign-off
--------

Both revisions were signed off in run signoff-08 (runs/signoff_08.rst):
``signoff run signoff/atl.toml`` and ``signoff run signoff/atl_eco.toml``
on the build of the release commit (base run53, ECO eco-30), one after
the other, then both again with ``--release``. Each of the four runs
ended in SIGNOFF PASS; the ``--release`` runs leave out the kit's extra
DRC rules at a release of over 10,000 cells (590 rules). A CI rehearsal of a clean clone of
the release commit, with an empty HOME and on four cores, ran beside
them ("ci: 47 passed, 0 failed, 1 listed misses" in 82 minutes, the
listed miss being ``own:views``), and its base and ECO final.def files
came out equal byte for byte to the working build's. The main figures are given in the table below.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Base (``atl``)
     - ECO (``atl_eco``)
   * - Verdict, plain run
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
   * - Verdict, ``--release``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
   * - Setup WNS, func, slow
     - +0.1134 ns
     - +0.0908 ns
   * - Hold WNS, fast
     - +0.0322 ns
     - +0.0342 ns
   * - Frozen base (``frozen``)
     - \-
     - 7 of 7, ``base_layers`` with placement and clock_tree
   * - Cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0 (cell goal 0 of at most 300); 573 nets
       rerouted
   * - DRC, LVS
     - 0 (862 rules), clean
     - 0 (862 rules), clean
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Crossings
     - 8 of 8, ``rst_n`` into the status side's synchronizer among them
     - 8 of 8
   * - IR drop, VDD and VSS
     - 0.103 %, 0.109 %
     - 0.103 %, 0.109 %
   * - Power, workload
     - 53.5 mW
     - 53.6 mW
   * - Full line, 1,536 triangles
     - 1,554 cycles
     - 1,554 cycles
   * - Coverage, lines and branches
     - 99.7 %, 98.4 %
     - 99.7 %, 98.4 %
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20 (the same four survivors)
   * - Cells
     - 39,651 synthesized, 56,748 placed without fill, 1,395 of them
       spares
     - 4 flops and 145 gates of the change on spares
   * - Committed views
     - 6 of 6 equal (rebuilt)
     - 6 of 6 equal (rebuilt)

Reset crossings
---------------

``make reset-timing`` writes an SDF of the routed netlist at the slow
corner and runs two swept bench runs on it with the timing checks on:
a status read whose data byte's edge meets ``rst_n`` falling, at 361
offsets 25 ps apart, and a ring reset whose first ``ring_clk`` edge
meets the core's capture of the held value, at 361 phases. A violation
passes only at a synchronizer's first stage, at a reset synchronizer's
second stage on recovery or removal, or at a register whose reset is
asserted (tests/timing/crossings.txt). The results are given in the
table below (runs/reset_timing_01.rst).

.. list-table::
   :header-rows: 1

   * - Build
     - Status read at ``rst_n``
     - Ring reset at the capture
   * - Release 1.2 (c383dc6)
     - fails: STATUS read as 0x08 at offsets of -1.75 to -1.60 ns, setup
       violations at ``u_ring.ring_out_data[2]`` and ``[3]``
     - fails: setup violations at ``u_ring.intake_en``
   * - Release 1.3, base (run53)
     - passes, 291 violations, all allowed
     - passes, 229 violations, all at first stages
   * - Release 1.3, ECO (eco-30)
     - passes, 291
     - passes, 229

Clock distribution
------------------

The measure is the one of the earlier releases: the latest late arrival
less the earliest early arrival over every register and memory clock
pin, with the sign-off's 5 % derates and each corner's wire load
(``make check-clock``), in both modes; the shift mode reads the same as
func.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run48)
     - Release 1.3 (run53)
   * - Skew, slow, rise / fall
     - 0.573 / 0.543 ns
     - 0.546 / 0.553 ns
   * - Skew, typical, rise / fall
     - 0.376 / 0.364 ns
     - 0.386 / 0.393 ns
   * - Skew, fast, rise / fall
     - 0.270 / 0.258 ns
     - 0.294 / 0.281 ns
   * - Skew, ECO revision, slow
     - 0.576 / 0.545 ns
     - 0.557 / 0.563 ns
   * - Insertion, slow, with derates
     - 2.751 / 2.773 ns
     - 2.646 / 2.669 ns

The skew is within 0.6 ns at every corner and mode in both revisions.
The 0.55 ns aimed for at the slow corner is met on the base's rising
edges and missed on its falling edges by 0.003 ns, and in the ECO
revision by 0.007 and 0.013 ns. The early end is lane 1's loop memory,
held 0.186 ns ahead of its loop by hold from the loop, and the late end a
head register of the merge. Setup at the slow corner in func is +0.1134
ns (at least +0.10 ns kept), hold +32.2 ps at the fast corner (at least
+20 ps), no delay inside a lane loop, no global-route overflow, no
router violation, reset and test-port slews within 0.5 ns (worst
scan_en, 0.385 ns; the status reset tree 0.253 ns), all 17 scan chains
shift (16 core chains of 672 and 673 flops, the ring's of 75), and
equivalence is proven with the spares present. The ECO revision's setup
at sign-off is +0.0908 ns, above the +0.05 ns aimed for.

Hand-off views
--------------

Both folders in views/ hold the views of this release, built from commit
9e49f34 (the newest commit that changes a build input), with manifests
that name it. The sign-off's rebuilt check found every committed view
equal to its rebuild in both revisions. The pins and their sides are
those of release 1.0. ``check-views`` finds three setup arcs of the
models over its tolerance (open items). The Onitsha-ATL integration
datasheet's pin, latency and scan tables come from run53.

Open items
----------

The release is signed off by the sign-off command. One own check is
listed in signoff/pending; it and the other open items are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Hand-off models (``own:views``)
     - Setup of ``ring_in_data[5]``, ``[6]`` and ``[7]`` to ``ring_clk``
       on rising data 10.3 to 16.9 ps above the read-back at the slow
       corner and 12.0 to 13.5 ps at the typical one, both revisions,
       against 10 ps or 1 %; every other arc of 2,034 at each corner
       within it
     - The models are the more pessimistic. The database's worst
       endpoint is ``u_ring.select_ok`` (0.5241 ns at the slow corner,
       the model 0.5405 ns). The cause in the model writer was not
       found; ``make signoff`` exits non-zero while the check fails.
   * - Skew aim at the slow corner
     - 0.553 ns on the base's falling edges, 0.557 / 0.563 ns in the ECO
       revision, against the 0.55 ns aimed for
     - Lane 1's loop memory is bound by hold from its loop registers.
       The 0.6 ns limit is met.
   * - Insertion aim
     - 2.669 ns at the slow corner, with derates, against the 2.0 ns
       aimed for
     - The trunk, the channel buffers, the taps, the gates' trees and
       the balance cells add up; the 3.0 ns limit is met.
   * - Surviving mutants, base
     - 2 of 30 and 2 of 20 in the sign-off's draw: the ring's
       configuration request dropped after one ring cycle
       (rtl/atl_ring.sv, line 187), a stepper stage's gated clock taken
       from lane 0's frame-bit gate (rtl/atl_clock_gate.sv, line 13),
       lane 1's frame-bit group 3 enabled from the inverted allocation
       (rtl/atl_free_map.sv, line 61), and the resend flag set again at
       every load (rtl/atl_ring.sv, line 183)
     - The first three stand for the reasons of release 1.2 (below). The
       fourth makes the ring side copy ``CTRL`` to the core without
       pause; each copy carries the value that the core already holds,
       and a write still waits for at most one copy in flight, so it
       reaches the core within the specified 10 ``ring_clk`` cycles. No
       port shows it in a zero-delay simulation, and it is not proven
       equivalent.
   * - Surviving mutants, ECO
     - 3 of 24 aimed at the ECO logic (``make eco-mutants``: 21 caught,
       the 3 survivors those expected)
     - Argued in eco/mutants.toml, not proven.
   * - Bench cases of the crossings
     - the zero-delay forms pass on release 1.2's RTL too
     - Only the timed netlist check shows the faults; the held value's
       reload shows at no port.
   * - Line-completion bound
     - 8 cycles in the interface specification
     - Taken from the defect report's analysis of a marker's credit
       wait; a probe over the bench's runs measured at most 4 cycles.
   * - Density and metal fill
     - not checked, no fill placed
     - Left to the chip, whose fill covers the block (Onitsha-ATL
       integration datasheet, section 8).
   * - IR drop supplies
     - 0.109 % (VSS) with ideal supplies on the TopMetal1 pins
     - The chip's bumps and its grid above the block are not known
       here.

Power under the workload is 53.5 mW (release 1.2: 53.5 mW); no power
target is specified.

1.2
===

Contents
--------

Release 1.2 is commit a102033 (a10203382d7401c94081a10131bc79c976b03a3b)
on main. Later commits on the same line add only records and documents
(the run record, these notes, the README, the specification's and the
integration datasheet's text, the design review's covers), the layout
picture and the mask change list. No tag
names a release; each is found by its commit. Release 1.1 stays
buildable from its commit, a699065, with its placement ECO (``git
checkout a699065``, then ``make signoff``), and release 1.0 from
254fd02. The revisions, their IDs and their sources are those of release
1.0: the RTL, the ECO patches and the constraints are unchanged. What
changed is the base's layout and the way the ECO revision is built:

- Spare cells in the base (Onitsha-ATL specification, section 14;
  runs/spares_01.rst): 1,395 spares, 2.43 % of the 57,396 placed
  instances without fill (``make check-spares``), in 13 site islands
  sized at twice the trial count of the cull by type and site and 67
  field islands on a 232.5 um grid, fixed
  before global placement outside the channel mouths and 40 um back from
  word 0's pin edge; gates on shared tie cells, flops on their own
  domain's clock, reset tree and scan chains.
- The ECO revision as a metal-only change (specification, section 13.7;
  runs/eco_02.rst): ``make eco`` maps the changed cones onto free spares
  of the routed base, rewires pins and creates, deletes, moves and
  resizes no cell. Only the changed nets are routed, with every other
  net held as fixed wiring, and the result is compared with the base,
  clock nets first. ``signoff/atl_eco.toml`` keeps ``base_layers`` with
  placement and clock_tree under [frozen]; the cell goal reads 0.
- The base makes room for the change: lane 1's ``s2_past_last`` is
  fixed between its compares and its loads, and the layout's repairs
  hold the ``s2_gt`` registers to 1.3 ns of extra setup uncertainty.
- The balance on the extracted wires aims at the latest subtree, trims
  the loop memories' leads towards 0.12 ns, gives loop registers whose
  hold into their memory is short a clock buffer of their own, and
  strengthens a weak reset tree root (runs/spares_01.rst, section 9).
- A mask change list: ``make mask-diff`` compares the base's and the
  ECO's GDS layer by layer and fails on any front-end difference
  (scripts/mask_diff.py); runs/mask_changes_12.txt is the list of the
  release build. The Onitsha-ATL integration datasheet gives the order
  of the ECO's masks.
- Hand-off views of both revisions rebuilt and committed (source commit
  dd067d7), the integration datasheet's generated tables redone from
  run48, and the sign-off record (runs/signoff.csv) renewed from run48
  and eco-28.

Sign-off
--------

Both revisions were signed off in run signoff-07 (runs/signoff_07.rst):
``make signoff`` in a clean clone of the release commit with an empty
build folder, then ``signoff run signoff/atl.toml --release`` and
``signoff run signoff/atl_eco.toml --release`` on the same build. Each of
the four runs ended in SIGNOFF PASS, and ``make signoff`` exited 0 with
every own check passing. Both final.def files came out equal byte for
byte to the working build's (run48 and eco-28). ``make signoff`` took
116 minutes; the ``--release`` runs took 13 and 14 minutes, since a
release of over 10,000 cells leaves out the kit's extra DRC rules (590
rules ran in place of 862). The main figures are given in the table
below.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Base (``atl``)
     - ECO (``atl_eco``)
   * - Verdict, plain run
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - Verdict, ``--release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - Setup WNS, func, slow
     - +0.4067 ns
     - +0.1224 ns
   * - Hold WNS, fast
     - +0.0383 ns
     - +0.0404 ns
   * - Frozen base (``frozen``)
     - \-
     - 7 of 7, ``base_layers`` with placement and clock_tree
   * - Cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0 (cell goal 0 of at most 300); 558 nets rerouted
   * - DRC, LVS
     - 0 (862 rules), clean
     - 0 (862 rules), clean
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - IR drop, VDD and VSS
     - 0.128 %, 0.131 %
     - 0.129 %, 0.130 %
   * - Power, workload
     - 53.5 mW
     - 53.6 mW
   * - Full line, 1,536 triangles
     - 1,554 cycles
     - 1,554 cycles, 1,363 culled
   * - Coverage, lines and branches
     - 99.7 %, 98.4 %
     - 99.7 %, 98.4 %
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Cells
     - 39,688 synthesized, 57,382 placed, 1,395 of them spares
     - 39,649 synthesized; 4 flops and 144 gates of the change on spares
   * - Committed views
     - 6 of 6 equal (rebuilt)
     - 6 of 6 equal (rebuilt)

Mask change list
----------------

``make mask-diff`` on the release build (runs/mask_changes_12.txt):

- Front-end layers (Activ, GatPoly, Cont, pSD, NWell, the SRAM and
  digital boundary layers and the diode recognition layer): the same.
- Changed: Metal1, Metal2, Metal3, Metal4 and Metal5 and Via1 to Via4
  (XOR areas of 100 to 8,535 um2 a layer).
- TopVia1, TopMetal1, the pin and text layers and the boundary: the
  same.

Clock distribution
------------------

The measure is the one of releases 1.0 and 1.1: the latest late arrival
less the earliest early arrival over every register and memory clock
pin, with the sign-off's 5 % derates and each corner's wire load
(``make check-clock``), in both modes; the shift mode reads the same as
func. The figures come from the own checks of signoff-07.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run28)
     - Release 1.2 (run48)
   * - Skew, slow, rise / fall
     - 0.532 / 0.563 ns
     - 0.573 / 0.543 ns
   * - Skew, typical, rise / fall
     - 0.359 / 0.380 ns
     - 0.376 / 0.364 ns
   * - Skew, fast, rise / fall
     - 0.271 / 0.279 ns
     - 0.270 / 0.258 ns
   * - Skew, ECO revision, slow
     - 0.531 / 0.559 ns
     - 0.576 / 0.545 ns
   * - Insertion, slow, with derates
     - 2.733 / 2.760 ns
     - 2.751 / 2.773 ns

Against the targets of this release: the skew is within 0.6 ns at every
corner and mode in both revisions, and the 0.55 ns aimed for at the slow
corner is met on falling edges and missed on rising edges by 0.023 ns
(base) and 0.026 ns (ECO). The late end is four bits of lane 0's
``held_word`` that the balance stage starts later for lane 0's loop hold;
the other registers end 0.043 ns earlier. The insertion stays under the
3.0 ns limit and over the 2.0 ns aim. Setup at the slow corner in func is
+0.4067 ns (at least +0.10 ns kept), hold +38.3 ps at the fast corner
(at least +20 ps), no delay inside a lane loop (``check-loop-delay``), no
global-route overflow, no router violation, reset and test-port slews
within 0.5 ns (``check-trees``: worst scan_en, 0.395 ns; the status reset
tree 0.265 ns), all 17 scan chains shift (16 core chains of 671 and 672
flops, the ring's of 74), and equivalence is proven with the spares
present. The ECO revision's setup at sign-off is +0.1224 ns, above the
+0.05 ns aimed for.

Hand-off views
--------------

Both folders in views/ hold the views of this release, built from commit
dd067d7 (the newest commit that changes a build input), with manifests
that name it. The sign-off's rebuilt check found every committed view
equal to its rebuild in both revisions, and ``check-manifest`` in
signoff-07 reproduced both manifests. The pins and their sides are those
of release 1.0; the abstract's obstructions and the timing models
changed with the layout. The Onitsha-ATL integration datasheet's pin,
latency and scan tables come from run48.

Open items
----------

The release is signed off by the sign-off command with nothing pending.
The items below are open.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Skew aim at the slow corner
     - 0.573 ns (base) and 0.576 ns (ECO) on rising edges, against the
       0.55 ns aimed for; 0.543 and 0.545 ns on falling edges
     - Lane 0's loop memory is bound by hold from its loop registers;
       the four registers that the balance stage starts later for that
       hold end 0.043 ns after the rest. The 0.6 ns limit is met.
   * - Insertion aim
     - 2.773 ns at the slow corner, with derates, against the 2.0 ns
       aimed for
     - The trunk, the channel buffers, the taps, the gates' trees and
       the balance cells add up; the 3.0 ns limit is met.
   * - Surviving mutants, base
     - 2 of 30 and 1 of 20 in the sign-off's draw: the ring's
       configuration request dropped after one ring cycle
       (rtl/atl_ring.sv, line 180), a stepper stage's gated clock taken
       from lane 0's frame-bit gate (rtl/atl_clock_gate.sv, line 13),
       and lane 1's frame-bit group 3 enabled from the inverted
       allocation (rtl/atl_free_map.sv, line 61)
     - The bench has cases aimed at them (CTRL writes inside a long
       core reset, the two resets nested both ways, early flushes of lane
       1's records around the frame strobe, and, this release, a refill
       of every record after an early flush, which kills a related
       frame-bit mutant), and no port shows them in a zero-delay
       simulation at the specified clocks: a copy request of one ring
       cycle (50 ns) always passes the core's two-stage synchronizer at
       8 ns, and lane 1's stage-3 registers loaded at a falling edge
       take the values that the next rising edge would give them. A
       trial bench that checked the copy request's hold until its
       acknowledge and the stage registers' clock edge on internal
       signals failed on both mutants by hand, but the sign-off refuses
       a bench that reaches inside the design (its design check counted
       53 such places) and builds the mutants' bench on a flattened
       netlist, so it was not kept. They are not proven equivalent.
   * - Surviving mutants, ECO
     - 3 of 24 aimed at the ECO logic
     - Argued in eco/mutants.toml, not proven.
   * - Density and metal fill
     - not checked, no fill placed
     - Left to the chip, whose fill covers the block (Onitsha-ATL
       integration datasheet, section 8).
   * - IR drop supplies
     - 0.131 % (VSS) with ideal supplies on the TopMetal1 pins
     - The chip's bumps and its grid above the block are not known
       here.

Power under the workload is 53.5 mW (release 1.1: 52.2 mW), 15.5 mW of
it in the clock; no power target is specified.

1.1
===

Contents
--------

Release 1.1 is commit a699065 (a699065e66867842b04efce7f7506e736191d2d0)
on main. Later commits on the same line add only the run record, these
notes, the README and the layout picture. Release 1.0 stays buildable
from its commit, 254fd02cb3275751810ce0b23cf65b78e5f4212e. The revisions, their IDs and sources are those of release 1.0
(the table in section 1.0): the RTL, the ECO patches and the constraints
are unchanged. What changed is the clock distribution and what follows
from it:

- A designed clock distribution (Onitsha-ATL specification, clock
  section; runs/cts_04.rst to runs/cts_06.rst): a fixed trunk from the
  southwest pin to the centre with a wide rule, a buffer in each inner
  channel, two taps per region, clock gates copied by region, leaf trees
  below the taps only, subtrees balanced at the tree stage, at global
  route and again on the extracted wires after detailed routing (the
  balance stage, ``make balance``), and the loop memories' leads
  trimmed in each of those steps. The channel buffers' loads over the
  fanout limit move to a copy beside each on the routed design.
- The ECO revision rebuilt by its script on the new base: 189 cells
  added, none moved (142 on release 1.0's base), its tree the base's.
- Hand-off views of both revisions rebuilt and committed (source commit
  42cbee8), the integration datasheet's generated tables redone from
  run28, and the sign-off record (runs/signoff.csv) renewed.
- The pending list is empty: ``own:clock`` and ``own:clock_eco`` were
  removed once both checks passed.

Sign-off
--------

Both revisions were signed off in run signoff-06 (runs/signoff_06.rst):
``make signoff`` in a clean clone of the release commit with an empty
build folder, then ``signoff run signoff/atl.toml --release`` and
``signoff run signoff/atl_eco.toml --release`` on the same build. Each of
the four runs ended in SIGNOFF PASS, and ``make signoff`` exited 0 with
every own check passing. The base's final.def came out equal byte for
byte to run28's. The main figures are given in the table below.

==============================  ===========================  ===========================
Check or figure                 Base (``atl``)               ECO (``atl_eco``)
==============================  ===========================  ===========================
Verdict, plain run              SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed
Verdict, ``--release``          SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
Setup WNS, func, slow           +0.1877 ns                   +0.0050 ns
Hold WNS, fast                  +0.0437 ns                   +0.0455 ns
DRC, LVS                        0 (862 rules), clean         0 (862 rules), clean
Router violations, antennas     0, 0                         0, 0
IR drop, VDD                    0.104 %                      0.104 %
Power, workload                 52.2 mW                      52.3 mW
Full line, 1,536 triangles      1,554 cycles                 1,554 cycles, 1,363 culled
Coverage, lines and branches    99.7 %, 98.4 %               99.7 %, 98.4 %
Mutants, all and control        28 of 30, 19 of 20           28 of 30, 19 of 20
Cells                           39,688 synthesized, 55,636   189 added, none moved
                                placed
Committed views                 6 of 6 equal (rebuilt)       6 of 6 equal (rebuilt)
==============================  ===========================  ===========================

Clock distribution
------------------

The measure is the one of release 1.0: the latest late arrival less the
earliest early arrival over every register and memory clock pin, with
the sign-off's 5 % derates and each corner's wire load (``make
check-clock``), in both modes. The figures below come from the own
checks of signoff-06; the shift mode reads the same as func.

==============================  ======================  ======================
Figure                          Release 1.0 (run14)     Release 1.1 (run28)
==============================  ======================  ======================
Skew, slow, rise / fall         0.642 / 0.546 ns        0.532 / 0.563 ns
Skew, typical, rise / fall      0.411 ns (rise)         0.359 / 0.380 ns
Skew, fast, rise / fall         0.298 ns (rise)         0.271 / 0.279 ns
Skew, ECO revision, slow        0.646 ns (rise)         0.531 / 0.559 ns
Insertion, slow, with derates   2.528 ns                2.733 / 2.760 ns
Nominal skew, slow              \-                      0.286 ns
``report_clock_skew``, slow     \-                      1.857 ns
==============================  ======================  ======================

Nominal skew is the span of late arrivals at the slow corner without
derates. ``report_clock_skew`` is OpenSTA's worst launch and capture
pair with common path pessimism removed; it falls on a register into a
clock gate's clock pin, which the gates' early clock makes by design, and
it was read on run28's database (runs/cts_06.rst). Neither replaces the
measure above.

Against the targets of this release: the skew is within 0.6 ns at every
corner and mode in both revisions, and the 0.55 ns aimed for at the slow
corner is met on rising edges and missed on falling edges by 0.013 ns
(base) and 0.009 ns (ECO). The insertion stays under the 3.0 ns
limit and over the 2.0 ns aim. Setup at the slow corner in func is
+0.1877 ns (at least +0.10 ns kept), hold at least +43.7 ps at every
corner and mode, no delay inside a lane loop (``check-loop-delay``), no
global-route overflow, no router violation, reset and test-port slews
within 0.5 ns (``check-trees``), and all 17 scan chains shift. The ECO
revision keeps its setup by only 5 ps (+0.0050 ns) at sign-off.

Hand-off views
--------------

Both folders in views/ hold the views of this release, built from commit
42cbee8 (the newest commit that changes a build input), with manifests
that name it. The sign-off's rebuilt check found every committed view
equal to its rebuild in both revisions, and ``check-manifest`` in
signoff-06 reproduced both manifests. The pins and their sides are those
of release 1.0; the abstract's obstructions and the timing models
changed with the layout. The Onitsha-ATL integration datasheet's pin,
latency and scan tables come from run28.

Open items
----------

The release is signed off by the sign-off command with nothing pending.
The items below are open.

==========================  ==================================  ==========================================
Item                        Figure                              Reason
==========================  ==================================  ==========================================
Skew aim at the slow        0.563 ns (base) and 0.559 ns (ECO)  The loop memories, the earliest sinks,
corner                      on falling edges, against the       lead the registers by 0.15 to 0.22 ns,
                            0.55 ns aimed for; 0.532 and 0.531  bound by hold from lane 0's loop
                            ns on rising edges                  registers and by the fast lead window;
                                                                falling edges of the delay cells run
                                                                about 0.03 ns later (runs/cts_06.rst).
                                                                The 0.6 ns limit is met.
Insertion aim               2.760 ns at the slow corner, with   The trunk, the channel buffers, the taps,
                            derates, against the 2.0 ns aimed   the gates' trees and the balance cells
                            for                                 add up; the 3.0 ns limit is met.
ECO setup margin            +0.0050 ns at sign-off              Lane 1's ``s2_past_last`` path crosses two
                                                                memory rows through the patch's cells;
                                                                the base's cells stay locked.
Surviving mutants           2 of 30 and 1 of 20 in the          No port shows them in a zero-delay
                            sign-off's draw (base and ECO);     simulation at the specified clocks; the
                            3 of 24 aimed at the ECO logic      ECO survivors are argued in
                                                                eco/mutants.toml, not proven.
Density and metal fill      not checked, no fill placed         Left to the chip, whose fill covers the
                                                                block (Onitsha-ATL integration
                                                                datasheet, section 8).
IR drop supplies            0.104 % with ideal supplies on the  The chip's bumps and its grid above the
                            TopMetal1 pins                      block are not known here.
==========================  ==================================  ==========================================

Power under the workload rose from 49.4 mW to 52.2 mW with the designed
tree, 14.7 mW of it in the clock; no power target is specified.

1.0
===

Contents
--------

Release 1.0 is commit 254fd02 (254fd02cb3275751810ce0b23cf65b78e5f4212e) on main. Later commits
on the same line add only the run record, these notes and the README.
The release holds two revisions of block ``atl``, built from the same
commit by ``make signoff``. They are given in the table below.

==========  ======  ==============================================  ================
Revision    ID      Sources and layout                              Sign-off config
==========  ======  ==============================================  ================
Base        0xA1    rtl/, laid out by ``make gds`` into build/atl   signoff/atl.toml
ECO         0xA2    rtl/ with eco/rtl.patch (``CULL_EN``, bit 1     signoff/atl_eco.toml
                    of ``CTRL``), laid out by ``make eco`` on the
                    base's routed database into build/atl_eco
==========  ======  ==============================================  ================

The ECO revision culls empty spans when ``CULL_EN`` is set (Onitsha-ATL
interface, section 8; Onitsha-ATL specification, section 13). With the
bit clear it behaves as the base revision, apart from ``ID``.

Sign-off
--------

Both revisions were signed off in run signoff-05 (runs/signoff_05.rst):
``make signoff`` in a clean clone of the release commit with an empty
build folder, followed by ``signoff run signoff/atl.toml --release`` and
``signoff run signoff/atl_eco.toml --release`` on the same build. Each of
the four runs ended in SIGNOFF PASS. The main figures are given in the
table below. A release run leaves out the kit's extra DRC rules, so its
deck ran 590 rules; the plain runs ran all 862.

==============================  ===========================  ===========================
Check or figure                 Base (``atl``)               ECO (``atl_eco``)
==============================  ===========================  ===========================
Verdict, plain run              SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed
Verdict, ``--release``          SIGNOFF PASS, 30 passed      SIGNOFF PASS, 31 passed
Setup WNS, func, slow           +0.2933 ns                   +0.0952 ns
Hold WNS, fast                  +0.0498 ns                   +0.0499 ns
DRC, LVS                        0 (862 rules), clean         0 (862 rules), clean
Router violations, antennas     0, 0                         0, 0
IR drop, VDD                    0.117 %                      0.117 %
Power, workload                 49.4 mW                      49.5 mW
Full line, 1,536 triangles      1,554 cycles                 1,554 cycles, 1,363 culled
Coverage, lines and branches    99.7 %, 98.4 %               99.7 %, 98.4 %
Mutants, all and control        28 of 30, 19 of 20           28 of 30, 19 of 20
Cells                           39,688 synthesized           142 added, none moved
Committed views                 6 of 6 equal (rebuilt)       6 of 6 equal (rebuilt)
==============================  ===========================  ===========================

The project's own checks ran in the same ``make signoff`` on both
revisions, with their bad-input tests. All passed except the clock skew,
which is an open item (below).

Hand-off views
--------------

Each revision's abstract, timing models at the slow, typical and fast
corners and constraints of the func and shift modes are committed in
views/atl and views/atl_eco. The sign-off's rebuilt check found each
equal to the view rebuilt from the layout (Liberty within 1 %) in both
revisions. The GDS, the two netlists and the extraction at three corners
are built by ``make views-all`` and not committed. Each folder's
manifest.txt gives every view's size and SHA-256 and the commit whose
sources built them (dd48f5d at the release); the GDS is hashed without
the dates that the merge stamps in it. The clean-checkout build of
signoff-05 reproduced both manifests. From commit 995e4a2 on, where the
manifest check learnt to run in a checkout without its history, the
manifests name that commit, with every view's size and hash unchanged. How the chip reads the views is given in the
Onitsha-ATL integration datasheet.

Open items
----------

The release is signed off by the sign-off command with nothing pending
for it. The items below are open. The first is listed in signoff/pending
as the project's own rows ``own:clock`` and ``own:clock_eco``.

==========================  ==================================  ==========================================
Item                        Figure                              Reason
==========================  ==================================  ==========================================
Clock skew, every sink      0.642 ns (base), 0.646 ns (ECO) at  The loop memories must lead their loop
                            the slow corner, against 0.6 ns     registers by 0.12 ns or more for address
                                                                hold, the 5 % derates take about 0.22 ns
                                                                of 2.2 to 2.5 ns of insertion, and the
                                                                flops spread by about 0.3 ns. Three
                                                                attempts on the tree missed it
                                                                (runs/cts_03.rst). The sign-off's own
                                                                clocks check passes. A fourth, a
                                                                designed distribution, reads 0.530 /
                                                                0.536 ns (run18) but breaks the fanout
                                                                limit on two buffers, and is left to
                                                                release 1.1 (runs/cts_05.rst).
Surviving mutants           2 of 30 and 1 of 20 in the          No port shows them in a zero-delay
                            sign-off's draw (base and ECO);     simulation at the specified clocks; the
                            3 of 24 aimed at the ECO logic      ECO survivors are argued in
                                                                eco/mutants.toml, not proven.
Density and metal fill      not checked, no fill placed         Left to the chip, whose fill covers the
                                                                block (Onitsha-ATL integration
                                                                datasheet, section 8).
IR drop supplies            0.117 % with ideal supplies on the  The chip's bumps and its grid above the
                            TopMetal1 pins                      block are not known here.
==========================  ==================================  ==========================================
