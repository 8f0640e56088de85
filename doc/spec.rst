.. ============================================================
.. spec.rst
.. Onitsha-ATL specification: units, storage and lane loop
.. ============================================================

==================================
Onitsha-ATL specification
==================================

1 Design
========

Onitsha-ATL keeps the active-triangle lists of a scanline renderer. It
sits between triangle setup (north) and the span rasterizer (south) and
is implemented as one flat level, ``atl``, on IHP SG13G2 with a 125 MHz
core clock and 14 single-port SRAMs of 512 x 64 bits. The behaviour at
the ports is given in the interface specification (Onitsha-ATL
interface). This document gives the structure that produces it.

The block holds ``LANES`` x 512 triangles. ``LANES`` is 3. Each lane
walks its own active list in submission order at one record every two
cycles, so three lanes together offer 1.5 spans a cycle against one span
a cycle at the output. A line with all 1,536 triangles active is then
limited by the output to about 1,540 cycles, inside the 1,953-cycle
line period.

2 Units
=======

The units are listed in the next table, from north to south.

====================  ==========================================================
Module                Function
====================  ==========================================================
``atl``               Top level: pin registers, reset synchronizers, unit wiring
``atl_intake``        Input register, sequence number, lane rotation, record
                      reservation, append sequence
``atl_line_ctrl``     Line and frame counters, strobe holding, flush, bucket
                      memories and their arbitration, status counters
``atl_lane``          One lane: four record memories, list manager, stepper,
                      free map with frame bits, span queue
``atl_list``          Lane loop: merge of active and bucket lists, link writes
``atl_stepper``       Sub-row edges, mask, clamps, next-line values, write-back
``atl_free_map``      512-bit free map, frame bits, prefetched free index
``atl_span_queue``    Four-entry span queue with end-of-line marker
``atl_merge``         Sequence-order merge of the lanes, output skid buffer
``atl_ring``          Ring node, ``CTRL``, configuration and status crossings
``atl_sram_512x64``   Memory wrapper with the output register at the pins
``atl_clock_gate``    Clock gate wrapper (kit cell ``sg13g2_slgcp_1``)
``atl_sync``          Two-flop synchronizer wrapper
``atl_reset_sync``    Reset synchronizer with test bypass
====================  ==========================================================

3 Storage formats
=================

3.1 Record words
----------------

A record is stored as four 64-bit words at the same address in the
lane's four record memories. The loop fields of word 0 sit on data bits
16 to 49, nearest the memory's address pins. Values that the stepper
rewrites every line are in words 1 to 3, and the stepper never writes
word 0.

====  =======  =========================================
Word  Bits     Field
====  =======  =========================================
0     7:0      ``dr``
0     15:8     ``dg``
0     24:16    ``next``, index of the next record
0     25       ``end``, no next record
0     37:26    ``seq``
0     49:38    ``bottom``
0     61:50    ``top``
0     63:62    zero
1     19:0     ``xl``
1     39:20    ``dxl``
1     51:40    ``r``
1     63:52    ``g``
2     19:0     ``xr``
2     39:20    ``dxr``
2     51:40    ``b``
2     63:52    ``a``
3     23:0     ``z``
3     47:24    ``dz``
3     55:48    ``db``
3     63:56    ``da``
====  =======  =========================================

A new record is written with ``end`` at 1. Linking a record behind
another writes ``next`` and clears ``end`` with a bit-masked write of
word 0. The ``end`` bit keeps all 512 indices usable, since no index is
reserved for a null pointer.

3.2 Bucket words
----------------

The bucket memories hold even lines (``bucket_even``) and odd lines
(``bucket_odd``) at address ``line[9:1]``. Each word holds, for every
lane ``k``, the fields below at bits ``19k + 18`` to ``19k``. Bits 63
to 57 are zero.

=========  ========================
Bits       Field
=========  ========================
8:0        Head index
17:9       Tail index
18         Valid
=========  ========================

4 Lane loop
===========

4.1 Walk
--------

On every line a lane merges two lists, each in sequence order: its
active list (head in a register) and the line's bucket list (head from
the bucket word). Both are linked through word 0. The list manager keeps
a held record (word 0 and index of the head of the list that is not
advancing) and reads one candidate word 0 per visit. A visit takes two
cycles: word 0 is read in the first, and in the second (the loop cycle)
the candidate is compared with the held record.

In the loop cycle, with candidate ``C`` and held ``H``:

* If no record is held, ``C`` becomes held and nothing is emitted. The
  next read is the bucket head if the bucket list has not been started
  and is valid, else ``C.next`` unless ``C.end``.
* If ``C`` precedes ``H``, ``C`` is emitted and ``H`` stays held. The
  next read is ``C.next``, or ``H.next`` if ``C.end``.
* Otherwise ``H`` is emitted and ``C`` becomes held. The next read is
  ``H.next``, or ``C.next`` if ``H.end`` or if one list is already
  exhausted. Once one list is exhausted, ``H`` and ``C`` come from the
  same list, so every later visit takes this case and reads
  ``C.next``.

When both lists are exhausted, the held record is emitted in a final
visit without a read. The next-address select therefore has three
sources: the candidate's next, the held record's next and the bucket
head. A line with ``n`` records takes ``n + 1`` visits.

Every emitted record goes to the stepper. Records that are not unlinked
form the next line's active list in emitted order. Its first record
becomes the active head register, and the last gets ``end`` set once
the walk has ended.

4.2 Cycle table
---------------

The table below follows one record ``E`` whose word 0 is read at edge
``t``. Word 0 alternates between reads (even edges) and writes (odd
edges). Words 1 to 3 alternate the other way, so that the write-back of
each record meets no read.

.. list-table::
   :header-rows: 1
   :widths: 8 34 26 32

   * - Edge
     - Word 0 and list manager
     - Words 1 to 3
     - Stepper and queue
   * - t
     - Read of ``E`` captured
     - \-
     - \-
   * - t+1
     - Word 0 registered at the pins (``w0_q``); write slot
     - \-
     - \-
   * - t+2
     - Loop cycle ends: ``E`` emitted, index and word 0 in ``emit_q``; next read captured
     - \-
     - \-
   * - t+3
     - Write slot
     - Read of ``E`` captured
     - \-
   * - t+4
     - \-
     - Words registered at the pins
     - \-
   * - t+5
     - Write slot
     - \-
     - S1: sub-row edges, next-line values, row compares against ``top`` and ``bottom``
   * - t+6
     - \-
     - Write-back of ``E`` captured
     - S2: edge compares ``gt[3:0]``, mask, clamps, span, ``past_last``
   * - t+7
     - Link naming ``E`` captured if ``E`` is kept; ``last_kept`` updated
     - \-
     - Span pushed into the queue

4.3 Link lag
------------

Whether ``E`` is kept is known from the S2 registers at edge ``t+6``.
The retire term is ``past_last`` in the base revision. It is formed by
one gate level from S2 registers and reaches the list manager in the
cycle that ends at ``t+7``, where the link is written in word 0's write
slot. Emissions happen at most once a visit, two edges apart, so with
``E``, ``F``, ``G`` and ``H`` emitted at consecutive visits the link to
``E`` is written during the visit of ``H``, into the last kept record
before ``E``. The lag is therefore three visits.

A record is named by a pending link only while it is the last kept
record or the link target, and neither applies to an unlinked record.
Its only pending access is its own write-back at ``t+6``, so its index
is returned to the free map at ``t+7``. Intake writes to a lane's
records only while the lane is idle, so the index cannot be reused
before the line ends.

The edge compares ``gt[s] = XR[s] > XL[s]`` are kept as named S2
registers, before the ``top`` and ``bottom`` gating of the mask.

The active head register is cleared at ``line_go`` and loaded at
``t+7`` of the first kept record. The end bit of the last kept record is
written in the first write slot after ``t+7`` of the line's last record,
and the marker is pushed at the same edge, where ``busy`` falls.

4.4 Flow control
----------------

Each span queue holds four entries. The list manager counts a credit
for every span and marker that it has emitted and not yet seen popped.
A pop reaches the counter through one register beside the queue. A
loop cycle that would emit waits until a credit is free, and its
candidate waits in the word-0 pin register meanwhile, because no read
disturbs it. A loop cycle that only makes the candidate the held record
needs no credit. A credit returns in time for an emission eight cycles
after its own when the merge pops at once, so four credits sustain one
emission every two cycles. A stall never delays a record already
emitted, so the cycle table holds for every emitted record.

4.5 Abort
---------

An abort stops the walk and cancels the records already emitted: their
write-backs, links and frees are dropped, the queue is emptied and no
marker is pushed. Every record of a line in progress belongs to the old
frame, which the flush that follows frees, so no stale write can land
in a reused record. ``busy`` stays high for one cycle after the abort.

5 Lane interface
================

Each lane is one instance of ``atl_lane``. Its ports are given in the
table below. Pulses last one cycle. Every input except ``q_pop`` is
driven from a register, because ``rec_data`` reaches the data pins of
words 1 to 3 without one. ``q_span`` holds only its line field while
``q_marker`` is set, and ``free_valid`` falls for one cycle after each
``alloc``.

====================  ===  =====  ===========================================================
Port                  Dir  Width  Meaning
====================  ===  =====  ===========================================================
``clk``               in   1      Core clock
``rst_n``             in   1      Synchronized core reset, active low
``scan_en``           in   1      Test enable of the clock gates
``line_go``           in   1      Pulse: start a line. Only while ``busy`` is low
``line_num``          in   10     Line number, valid with ``line_go`` and held after it
``bucket_valid``      in   1      The line's bucket list is not empty, with ``line_go``
``bucket_head``       in   9      Head of the line's bucket list, with ``line_go``
``abort``             in   1      Pulse: stop the line in progress, cancel the records
                                  already emitted, empty the queue, push no marker
``flush``             in   1      Pulse: free every record whose frame bit equals
                                  ``flush_frame`` and empty the active list. Only while
                                  ``busy`` is low
``flush_frame``       in   1      Frame bit to free, with ``flush``
``busy``              out  1      A line or an abort is in progress, or a write is pending
``free_valid``        out  1      ``free_index`` names a free record
``free_index``        out  9      Prefetched free record, stable until ``alloc``
``alloc``             in   1      Pulse: reserve ``free_index``. Only while ``free_valid``
``alloc_frame``       in   1      Frame bit of the reserved record, with ``alloc``
``rec_write``         in   1      Pulse: write all four words of record ``rec_index``.
                                  Only while ``busy`` is low
``rec_index``         in   9      Record to write, with ``rec_write``
``rec_seq``           in   12     Sequence number, with ``rec_write``
``rec_data``          in   232    Triangle fields as on ``tri_data[231:0]``, with ``rec_write``
``link_write``        in   1      Pulse: set ``next`` of ``link_index`` to ``link_next`` and
                                  clear its ``end``. Only while ``busy`` is low, never with
                                  ``rec_write``
``link_index``        in   9      Record to link from
``link_next``         in   9      Record to link to
``q_valid``           out  1      The queue head holds a span or a marker
``q_marker``          out  1      The queue head is the end-of-line marker
``q_span``            out  218    The queue head's span, bits 217 to 0 of ``span_data``
``q_pop``             in   1      Pulse: take the queue head. Only while ``q_valid``
====================  ===  =====  ===========================================================

6 Line control and intake
=========================

6.1 Append
----------

Intake appends an accepted triangle in one atomic sequence, which starts
only while the target lane is idle and no line start or flush is
pending:

1. Read the bucket word of the triangle's top line.
2. Write the record's four words (``end`` at 1).
3. If the lane's bucket entry is valid, link the old tail to the new
   record.
4. Write the lane's bucket entry with a bit mask: head, tail and valid
   when it was empty, the tail alone otherwise.

Line control grants the bucket memories to an append or to itself, never
both, and keeps the grant until the append ends. An append starts only while line control has no line in
progress and the lane's ``busy`` is low, and its bucket write follows
the record and link writes.

6.2 Line start and flush
------------------------

At a line start, line control reads and clears the line's bucket word,
hands every lane its head and valid bit with ``line_go``, and marks the
line as started for intake. The line is complete when the merge has
taken every lane's marker, which the interface specification bounds in
section 5.3. A held ``line_start`` then starts the next line.

When a ``frame_start`` is accepted, line control toggles the frame bit
and restarts the line count. It keeps the old frame's bit for the flush
and the first line not yet started for the clear. It aborts a line in
progress and waits until every lane is idle, pulses ``flush`` with the
old frame's bit, and clears the bucket words of the lines not yet
started (even and odd memories in parallel, at most 512 cycles).
Intake tags each triangle, one edge after acceptance, with the inverse
of the frame bit. A triangle whose tag equals the frame bit is appended
before any line starts. The flush ends only when such a triangle has been
appended, and ``tri_ready`` rises one edge after it ends. The
``frame_start`` strobes that a flush drops are given in the interface
specification, section 5.4. If the merge
takes the last marker in the cycle in which ``frame_start`` is sampled,
the line counts as complete.

An ``abort`` can reach a lane up to two cycles after its line has
completed, when a ``frame_start`` meets the merge taking the last
markers. An abort with no line in progress has no effect.

6.3 Output stage
----------------

The merge keeps one registered head for every lane and feeds a
two-entry skid buffer. ``span_valid`` and ``span_data`` come from its
registers. ``span_ready`` reaches only the load enables of the two
entries, so that a span is never sent twice.

7 Ring crossing
===============

``CTRL`` lives in the ring domain. It reaches the core through a
qualified crossing: the ring side holds the value in a transfer
register and raises a request level, the core synchronizes the level,
captures the held value and answers with an acknowledge level, and the
ring side lowers its request when it sees the acknowledge. A new
transfer starts whenever ``CTRL`` differs from the last value
transferred, after a ring reset, and whenever the core's synchronized
copy-request level is high (set by a core reset, cleared when a copy
arrives). All handshake signals are levels, so a reset of either side
alone leaves no transfer lost or doubled.

The transfer register has no reset, and the core may capture it until
two ``clk`` edges after the request falls. It is loaded from a load flop
(``cfg_load``) one ``ring_clk`` edge after a transfer is decided,
together with the rising request, and only when the request and the
synchronized acknowledge are both low. A ring reset clears the load
flop, so the register is never loaded while the ring reset is asserted,
and its load enable cannot rise when a ring reset starts.

Status is read the same way in the other direction: the ring side
raises a request level, the core captures its status bytes into a held
register and acknowledges, and the ring side copies the held register
into its snapshot. The ring side repeats this continuously. The core
opens the held register's clock gate from a flop (``status_take``) and
raises the acknowledge one edge after the capture, so a core reset can
only close the gate, and a capture that a core reset cuts into is never
acknowledged.

The ring side of this handshake and the snapshot are cleared by the core
reset through a synchronizer of their own that samples ``rst_n`` as data
on ``ring_clk``: the status side is asserted at the second ``ring_clk``
edge after ``rst_n`` falls and released at the second edge after it
rises, so its registers change only at ``ring_clk`` edges and the
forwarded read byte, which a ring-reset register takes from the
snapshot, never samples a bit that the reset is clearing. With the
minimum ``rst_n`` of three ``ring_clk`` cycles the status side is in
reset before the core leaves it. A read in the first two ``ring_clk``
cycles of a core reset returns the values sampled before it. The status
side keeps running through a ring reset, so a read just after a ring
reset still returns fresh status. In scan mode ``test_mode`` takes the
port reset directly, as for the other resets.

8 Memories
==========

All 14 memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x
191.34 um), each behind ``atl_sram_512x64``, which ties the BIST pins
off, holds ``A_DLY`` high and registers every output bit at the pins.
At the slow corner the macro's clock-to-output is 6.3 to 6.7 ns, 6.77
ns with the 5% late derate, so the output register takes no logic in
front of it. Address and data setup are negative and hold is positive
(0.17 to 1.38 ns for the address, 0.41 to 1.22 ns for data), so hold,
not setup, binds at the memory inputs at the slow corner. Hold is
repaired with delay cells ahead of each select (intake writes, bucket
clears, write-back data) and never inside the lane loop.

9 Floorplan
===========

9.1 Outline
-----------

The core is sized from the placed area at 60% utilization and a 3:2
aspect. Placement gave 1.015 mm2 of cells (1.018 mm2 on the frozen RTL)
and 2.101 mm2 of memories, so the core is 2,790 x 1,860 um, 2,790.2 x
1,863.5 um (5.20 mm2) on the sites and rows, inside a 10 um margin. The
die is 2,810.4 x 1,886.2 um (5.30 mm2), under the 7 mm2 limit. The
outline was fixed with the RTL freeze at commit 9a21c0e. The clock tree
and repairs add 11% of cell area, so the routed design fills 62.2% of
the core.

9.2 Regions
-----------

The regions are listed in the table below, from south to north, with y
from the core's south edge. Macros use R0 and MX only. In R0 the
memory's pins face south.

=====================  ================  ==========================================
Region                 y (um)            Contents
=====================  ================  ==========================================
South band             0 to 360          Span queues, merge, output stage, span pins
Word 3, R0             360 to 551        Record word 3 of each lane, pins south
Word 2, MX             561 to 752        Record word 2, pins north, 10 um above word 3
Stepper channel        752 to 942        Edge part of each stepper, 190 um
Word 1, R0             942 to 1,134      Record word 1, pins south
Word 0, MX             1,144 to 1,335    Record word 0, pins north
Intake band            1,335 to 1,659    List managers, intake, line control
Bucket memories, R0    1,659 to 1,850    Above lanes 0 and 2, pins south
=====================  ================  ==========================================

The three lane columns are 784.48 um wide. The width left over
(436.6 um) is shared by the two side channels and the two inner channels
in the ratio 15 to 203, which gives 15 um at each side and 203 um
between columns. Nothing crosses the side channels, while the inner
channels carry the clock trunk, the intake writes and the words that
cross to the merge; with 91 and 127 um the inner channels overflowed at
global route (run grt-01). Every macro has a 5 um halo, and back-to-back pairs
(words 0 and 1, words 2 and 3) stand 10 um apart, because the memory's
Metal2 obstruction reaches within 0.03 um of its edge.

9.3 Pins
--------

The triangle pins take the north edge between the bucket memories, the
span pins the south edge inside the side channels, and the strobes,
resets, ring, scan and test pins the west edge. ``clk`` sits on the west
edge two rows above the southwest corner. Pins use Metal3 on the west
edge and Metal4 on the north and south edges.

9.4 Power grid
--------------

Metal1 rails follow the rows. TopMetal1 straps of 4 um at a 60 um pitch
carry the block's supply pins and join the rails through stacked vias.
Over each memory, Metal5 straps of 2 um at a 24 um pitch cross the
memory's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join
the TopMetal1 straps. TopMetal2 is left to the chip. Signals use Metal1
to Metal5.

10 Clocking and timing
======================

10.1 Clocks
-----------

``clk`` is 8 ns in the func mode and ``ring_clk`` 50 ns, asynchronous to
it. In the shift mode both run at 40 ns. Setup uncertainty is 0.25 ns
and hold uncertainty 0.05 ns, with 5% derates early and late on cells
and nets. Crossings between the clocks and the asynchronous resets are
bounded by ``set_max_delay`` of 8 ns with no hold check. The design has
no multicycle path.

10.2 Clock tree
---------------

The clock enters at the southwest corner, while most sinks lie north
and east, up to about 4.5 mm away (Manhattan) on this outline. The tree
is designed down to a pair of taps in each region, and the tree builder
works only below them. Insertion delay must stay within 3.0 ns and skew
within 0.6 ns over every sink, memory clock pins included, and 0.55 ns
is aimed for at the slow corner.

The trunk runs from the pin east along the south band, up the western
inner channel and east to the centre of the stepper channel, never
around a macro row. Its ``sg13g2_buf_16`` cells stand at fixed places
about 1,100 um apart, and its wires have twice the default width and
spacing. From the centre one buffer in each inner channel drives the
taps of the regions beside it. A region is a band (south band, stepper
channel, intake band) within a lane column, and the middle column's
regions are shared between the two channels so that both carry about as
many sinks. Each region has two taps at the centroid of its sinks, one
for its ungated registers and one for its clock gates. A channel buffer
then drives up to 12 loads against the fanout limit of 8, so the loads
that serve the middle column move to a copy of the buffer beside it, on
the same input net, once the design is routed (``make balance``): the
copy made at the tree stage left one track over at global route at lane
0's channel mouth in every try, a spot without a spare track.

A clock gate whose registers lie in several regions is copied, one copy
for each region that holds at least 8 of them, and each gate is placed at
the centroid of its own registers. The gate cell is weak, so it drives
one strong buffer beside it, and the tree builder builds the leaves below
that buffer and below each ungated tap, at most 8 sinks to a leaf. The
builder balances each of these subtrees on its own, so delay cells are
then put ahead of each subtree's root until its latest register arrives
within 0.02 ns of the latest of its clock. The balance is repeated on the
global routes, and once more on the extracted wires after detailed
routing, in a stage of its own, where the subtrees would otherwise drift
apart by about 0.1 ns. There the least cell adds about 0.10 ns at the slow
corner, so the target is the latest register itself and a subtree less
than one such step below it stays as it is (a target one step above the
latest lifted the late end by 0.06 ns while the loop memories stayed,
0.648 ns of skew in run47). The loop memories' leads are trimmed again in
the same stage, towards the slow window's lower end of 0.12 ns. That
balance sets a target for each clock edge and stops a subtree when either
edge reaches its target, since the delay cells are slower falling than
rising. Where a lane's loop registers are then left earlier than its
memory's hold allows, so that hold from the loop falls under 0.04 ns,
the registers that launch those paths take a ``sg13g2_buf_8`` of their
own on their leaf, at most 8 to a buffer, which starts them about 0.1 ns
later (four bits of lane 0's ``held_word`` in run48). The stage also
gives a reset tree's root, the synchronizer's bypass multiplexer, the
next drive strength of its function where its loads see more than nine
tenths of the trees' 0.5 ns slew limit (the status reset's ``mux2_1``
read 0.506 ns in run47).

Each memory hangs on the leaf of the flops that capture its outputs, and
may be tapped up to 0.4 ns ahead of them. Word 0 of each lane is tapped
by timing instead, because the lane loop's short paths into its address
(a read register and the select) must meet the memory's hold time without
delay cells. Its clock pin is driven by a ``sg13g2_buf_16`` beside the
pin, on a branch of its own from the channel buffer, so that its clock
slew is small and no leaf of the registers carries its wire. Delay cells
ahead of that buffer bring its lead over the lane's earliest loop
register down towards 0.14 ns at the slow corner, but never below 0.12 ns
at the slow corner or 0.07 ns at the fast one (address hold times of about
1.0 ns and 0.34 ns), and never below 0.04 ns of hold slack from the loop
registers. The lead stays within 0.30 ns at the slow corner and 0.15 ns
at the fast one. Registers outside the loop that feed the address select
get their hold delay on their own branch, ahead of the select.

The delay budget from pin to leaf at the slow corner, without derates,
is given in the table below.

=============================  ======  ==============  ============
Segment                        Cells   Delay (ns)      Arrival (ns)
=============================  ======  ==============  ============
Pin to centre (trunk)          3       0.40            0.40
Centre to channel buffer       1       0.20            0.60
Channel buffer to taps         1       0.25 to 0.40    0.85 to 1.00
Gate tap to clock gate         1 to 2  0.25 to 0.50    1.15 to 1.50
Clock gate and its buffer      2       0.30            1.45 to 1.80
Leaf tree below a root         2 to 5  0.40 to 0.90    up to 2.50
Balance cells                  0 to 6  to the latest   2.50
=============================  ======  ==============  ============

With the 5% derates the latest register then arrives at about 2.6 ns at
the slow corner, and the loop memories about 0.15 ns before the earliest
loop register.

10.3 Budgets
------------

The loop cycle of section 4.2 has 8 ns less 0.25 ns of uncertainty, the
flop's clock-to-output and setup, about 7 ns after derate, for the
sequence compare, the three-way select and the wire to the word-0
address pins. The memory read path takes 6.8 to 7.0 ns from the macro's
clock pin to the output register, which leaves about 0.5 ns for wire and
skew, so that register sits at the pins. Port budgets count from the
mean clock arrival at the registers, and every register on a port path
must lie within 500 ps of it, as the table below gives.

==========================  ===================  =====================================
Interface                   Budget               Registers
==========================  ===================  =====================================
Triangle records            in 3.6 ns, out 3.6   Input register and ready flop at the
                                                 north pins
Spans                       in 4.4 ns, out 4.4   Output stage at the south pins
Line and frame strobes      in 3.2 ns            Flops at the west pins
Ring                        in 20 ns, out 20 ns  Ring node at the west pins
==========================  ===================  =====================================

10.4 Resets and test ports
--------------------------

Each synchronized reset (core, ring and status) and each test port
(``scan_en`` and ``test_mode``) drives a buffered tree of its own. The
pins are grouped by place, at most eight to a group, each group is
driven by a buffer (``sg13g2_buf_8``) at its centre, and a repeater is
added wherever a wire would run longer than 300 um. Later repair leaves
these nets as built, and the ``scan_en`` and ``test_mode`` trees are
built again once the clock tree has moved the clock gates to their
sinks. Constant inputs take a tie cell for every group of at most eight
pins, so that no tie net crosses the die.

The transition at every pin of these trees must stay within 0.5 ns at
the slow corner and sign-off's wire load. The library characterizes the
constrained pin's transition of the flops' recovery, removal and
scan-enable checks at 0.019, 0.516, 1.263 and 2.507 ns, so a transition
above 0.516 ns is read from the widest interval of those tables, or at
their edge. At 0.5 ns the transition is also one sixteenth of the clock
period, so the extra delay that it adds at the receiving cell stays a
small part of the recovery and shift budgets.

11 Size
=======

The trial netlist has 39,590 synthesized cells, 10,782 of them
registers, and 48,954 placed instances (run place-01). The plan's
estimate of 60,000 to 70,000 cells and the requirement's estimate of
95,000 placed instances are therefore high, with ``LANES`` already at
3, the top of its range. The frozen RTL synthesizes to 39,688 cells,
and the planned size is corrected to twice that count, 80,000 cells.
Nothing is added to reach the earlier estimate, and nothing is cut to
meet either figure.

The table below gives the standard cells and cell area of every unit, from
a synthesis of the frozen RTL that keeps the module hierarchy.

=============================================  ======  =========  ==========  =========
Unit                                           Cells   Registers  Area (um2)  Share (%)
=============================================  ======  =========  ==========  =========
Intake                                         403     272        14,678      1.8
Line control with bucket memory wrappers       605     181        12,522      1.6
Lane 0 list manager                            637     183        12,864      1.6
Lane 0 stepper                                 2,399   678        49,611      6.2
Lane 0 free map                                6,223   1,034      97,861      12.3
Lane 0 span queue                              1,747   886        51,777      6.5
Lane 0 record memory wrappers and other logic  879     254        17,703      2.2
Lane 1 list manager                            640     183        12,835      1.6
Lane 1 stepper                                 2,408   678        49,658      6.2
Lane 1 free map                                6,436   1,034      100,191     12.5
Lane 1 span queue                              1,753   886        51,645      6.5
Lane 1 record memory wrappers and other logic  878     254        17,762      2.2
Lane 2 list manager                            639     183        12,896      1.6
Lane 2 stepper                                 2,408   678        49,624      6.2
Lane 2 free map                                6,416   1,034      99,687      12.5
Lane 2 span queue                              1,756   886        51,863      6.5
Lane 2 record memory wrappers and other logic  879     254        17,820      2.2
Merge and output stage                         2,367   1,108      66,832      8.4
Ring node                                      232     112        6,587       0.8
Reset synchronizers                            9       6          348         0.0
Top level                                      459     0          3,712       0.5
Total of the units                             40,173  10,784     798,476     100.0
Flat synthesis                                 39,688  10,784     794,952     \-
Memories                                       14      \-         2,101,434   \-
=============================================  ======  =========  ==========  =========

The table is written by ``scripts/unit_table.py`` from the results of
``make unit-size``, which synthesizes the RTL of commit 9a21c0e with the
settings of the flat synthesis and the module hierarchy kept. Clock gates
are counted in the unit that instantiates them, and the top-level row holds
the port buffers, the tie cells and the logic that optimization over the
borders leaves at the top. Each memory counts with its LEF outline of
784.48 x 191.34 um. The shares are of the units' total. The hierarchical
run has 485 cells (3,524 um2) more than the flat synthesis, all of them
buffers (483 ``sg13g2_buf_1`` and 2 ``sg13g2_buf_2``) added at the kept
borders. Every other cell type agrees in count, and every register lies in
the same unit in both runs.

The measured 40,173 standard cells of the table (39,688 in the flat
synthesis) lie well below the requirement's estimate of about 95,000
placed instances.

12 Protocol models
==================

The list protocol is checked by two Murphi models, run by ``make
model``. The message model holds one lane with three records and two
lines a frame, with strobes at any time, and treats every message that a
state does not expect as an error. It leaves out sequence order, cycle
timing, other lanes, the ring and resets. The loop model follows one
lane edge by edge over two lines with four records, every split of them
into free, active and bucket records, and any retire and stall pattern.
It leaves out intake writes, abort, flush, the sequence wrap and the
latency of the credit return. Both check that every record is in
exactly one state, that lists and links never name a freed record, that
records leave in sequence order exactly once per line, and that every
line completes.

Each broken variant below is run by ``make model-faults`` and must give
a counterexample. Each counterexample is also a directed testbench case.

========================  ==================================================
Variant                   Counterexample
========================  ==================================================
Next read ``H.next``      Two records of one list: the second is emitted
after one list ends       twice.
Credit without the        A stalled queue at a line start with four or more
same-cycle emission       records in one lane: a fifth entry is emitted.
Flush ends before the     A second ``frame_start`` before the append of a
pending append            triangle accepted before the first frees its
                          reserved record.
Link lag of two visits    A one-record list that retires: its end bit lands
                          in the freed record.
Append not atomic         A line start while an append is between its
                          bucket read and its record write: the record write
                          reaches a walking lane.
Flush keeps the buckets   Two ``frame_start`` strobes with no line between:
                          bucket 0 names a freed record.
========================  ==================================================

13 ECO revision
===============

The ECO revision adds the cull of the interface specification
(Onitsha-ATL interface, section 8) to the base design. It adds four
flops and changes the next state of a few existing registers. The clock
tree, the lane loop and the name of every existing register are kept,
and the new flops are placed on existing clock leaves and stitched into
existing scan chains.

13.1 Registers
--------------

The added registers are listed in the table below. Each flop with a
reset is cleared by the reset of its own clock.

============================  ============  =====  ========================================
Register                      Clock         Reset  Contents
============================  ============  =====  ========================================
``u_ring.ctrl_cull_en``       ``ring_clk``  0      ``CULL_EN``, bit 1 of ``CTRL``
``u_ring.cfg_cull_en``        ``ring_clk``  none   ``CULL_EN`` in the held transfer value
``u_ring.cull_en``            ``clk``       0      Core copy of ``CULL_EN``
``u_line_ctrl.line_cull_en``  ``clk``       0      ``CULL_EN`` of the line in progress
============================  ============  =====  ========================================

The existing registers whose next state changes are given in the next
table. Each lane ``k`` has its own set.

=========================  ===========================================  ==========================================
Unit                       Registers                                    Change
=========================  ===========================================  ==========================================
``u_ring``                 ``cfg_req``                                  A change of ``CULL_EN`` starts a transfer
``u_ring``                 ``ring_out_data[1:0]``                       ``CTRL`` bit 1 and ``ID`` 0xA2 on reads
``u_lane_k.u_stepper``     ``s2_past_last``                             Cull term on its input
``u_lane_k.u_span_queue``  ``q_span[40:39]`` and bits 40 and 39 of the  Skip mark of a culled record
                           three spare entries
``u_merge``                ``span_valid``, ``skid_valid``, enables of   A skip entry is taken but not sent
                           the output and skid clock gates
=========================  ===========================================  ==========================================

``cfg_value`` and ``cfg_resend`` also see the wider transfer start, but
their next state is unchanged. A transfer that starts for ``CULL_EN``
alone reloads ``cfg_value`` with the value it already holds and finds
``cfg_resend`` already clear.

13.2 Crossing
-------------

``CULL_EN`` crosses with ``INTAKE_EN`` in the configuration transfer of
section 7. ``cfg_cull_en`` is loaded at the same transfer start as
``cfg_value``, and a transfer also starts when ``ctrl_cull_en`` differs
from ``cfg_cull_en``. The core loads ``cull_en`` from ``cfg_cull_en``
on the synchronized request that loads ``intake_en``. No synchronizer
is added, and both bits reach the core within the same copy time. The
held bit is a flop of its own, because widening ``cfg_value`` to a
vector would rename a register of the base netlist.

13.3 Line copy
--------------

``line_cull_en`` is loaded from ``cull_en`` at the edge at which line
control starts a line, where ``line_num`` steps and ``STATUS`` shows the
line in progress. It is not loaded at the later ``line_go``, so a copy
that reaches the core between the two edges leaves the line as it
began. The next line starts only when every lane is idle, so every
record of a line sees the same value. One flop in line control drives
the three lanes.

13.4 Cull term
--------------

The cull term sits in the stepper's S2 stage beside the retire flag.
The table below gives its timing for a record ``E`` read at edge ``t``
(section 4.2).

=====  ==========================================================================
Edge   Stepper and list manager
=====  ==========================================================================
t+6    ``s2_past_last`` takes ``s1_past_last`` or (``line_cull_en`` and no bit of
       ``gt_next``). ``gt_next`` holds the four unclamped compares that ``s2_gt``
       registers at the same edge, before the ``top`` and ``bottom`` gating.
t+7    ``retire`` is ``s2_past_last`` as in the base revision, so a culled record
       is not linked and is returned to the free map. ``culled`` is
       ``line_cull_en`` and no bit of ``s2_gt``. The record is pushed as in the
       base revision, with bits 14 and 13 of its first ``xl`` (span bits 40 and
       39) set by ``culled``. That value lies above the clamp of 20,480, so no
       span holds it, and the entry is a skip entry.
=====  ==========================================================================

A skip entry takes a queue place and a credit as a span does, and its
pop returns the credit. The merge orders it by its sequence number with
the other heads and takes it in its turn, and the output stage does not
load it: ``drop`` is set when the registered winner's head carries the
skip mark, and ``send``, which is ``take`` without ``drop``, replaces
``take`` at the output and skid registers and their clock gates. A lane
that walks culled records therefore keeps the merge going, and the merge
takes one head a cycle whether it is a span or a skip entry, so a line
with culls completes as the same line without them would, and its first
span can come later by up to two cycles for each triangle culled ahead
of it (interface specification, sections 5.3 and 8.2). The write-back
of words 1 to 3 still takes place for a culled record and lands before
the record is freed, as for a record on its bottom line.

13.5 Lane loop
--------------

The list manager is that of the base revision, and it still sees the
retire flag only as the output of ``s2_past_last``. The sequence
compare, the three-way select and the word-0 address of the loop cycle
gain no logic, and the link lag of section 4.3 holds. The cull term adds
two gate levels behind the S2 compares, and the skip mark one gate
between an S2 register and the span queue's data inputs. In the merge,
``drop`` and ``send`` lie between the winner and head registers and the
output stage's enables, and the pops to the lanes still come from
``take``.

13.6 Size
---------

The added cells expected from the RTL are listed in the table below.

==================================  =====  ===========  =====
Unit                                Flops  Logic cells  Total
==================================  =====  ===========  =====
Ring node, ``ring_clk`` side        2      6            8
Ring node, ``clk`` side             1      1            2
Line control                        1      1            2
Steppers, three lanes               0      21           21
Merge and output stage              0      6            6
Buffers on ``line_cull_en``         0      3            3
All                                 4      38           42
==================================  =====  ===========  =====

This is well inside the limit of 300 cells added or moved in the ECO
layout. The synthesis runs of the base RTL (``make synth``) and of the
patched sources (``make eco-synth``) of commit a2814f3, both with
``THREADS=4`` and the same script, are compared in the next table.
Standard cells and their area exclude the 14 memories.

==============================  ===========  ===========  ==========
Figure                          Base         ECO          Change
==============================  ===========  ===========  ==========
Registers                       10,787       10,791       +4
Standard cells                  39,651       40,454       +803
Standard-cell area (um2)        794,699.7    799,052.2    +4,352.5
==============================  ===========  ===========  ==========

The four added registers carry the names of section 13.1, and every
register of the base netlist is present under its own name. The whole
block is synthesized again, and its logic comes out restructured (1,139
more inverters and fewer two-input gates), so neither the cell count nor
the area measures the change. The patch that the layout takes from the
two netlists (section 13.7) holds the 4 registers and 71 logic cells.

13.7 Metal-only layout
----------------------

The ECO revision's layout is made from the base's spare cells (section
14), so that it reuses every front-end mask of the base and changes only
metal and via layers. No cell is added, removed, moved or resized, and
fill stays in place. ``make eco`` runs the steps in the table below on
the routed base.

==================  ==========================================================
Step                Action
==================  ==========================================================
Synthesis           The patched sources, guided by the base run's choices
                    (``make eco-synth``)
Patch               Cones that differ from the routed netlist, cut at routed
                    nets of the same function (``scripts/eco_cones.py``)
Spare patch         The patch's gates synthesized again from the spare types
                    and proven equal to it (``make eco-spare``)
Edit                Stand-ins placed where their connections ask, each handed
                    to a free spare (``flow/atl/eco_metal.tcl``)
Held route          The changed nets routed around the held wiring of every
                    other net (``flow/lib/eco_route.tcl``)
Splice              The routed nets put into the edited DEF, and every other
                    net and every cell compared with the base
                    (``scripts/eco_splice.py``)
First pass          Checks and extraction of the spliced result
                    (``make eco-first``)
Fix                 Timing steps on the extracted first pass, a held route
                    of the nets that they change, and the comparison with
                    the base again (``make eco-fix``)
Final               Checks, extraction and the netlist of the result
Mask change list    Both GDS files compared layer by layer
                    (``make mask-diff``)
==================  ==========================================================

The edit makes each cell of the spare patch as a stand-in, connects it
as the patch says and places it at the weighted mean of its connections.
Cells in the cones of ``s2_past_last`` and of the credits, the lane
loop's registers, take their spares first. A cell takes a site island's
spare, and a field island's only where no site island has its type free
within 250 um of the cell's place. A spare with a clock net's wiring on
Metal1 or Metal2 (a Via1 or Via2 included) over one of its pins is not
taken, since the held route keeps every clock wire and could reach that
pin only through it. The cells that end a loop register's cone, up to two
levels from it, stand at the register, so that a cone whose inputs come
from afar crosses once behind a spare buffer. In each group the pair of cell and free spare of its type with the least
distance goes first, and
the places of the cells still waiting are worked out again with the
spares taken so far. A pass for the least added wire then lets each
taken gate spare give way to a free spare of its type within 300 um
that shortens the half perimeters of the cell's nets by more than 5 um,
up to three passes. A flop must lie on its register's clock, and its
reset must be among the register's reset nets. A spare farther than
250 um from its cell's place is taken all the same and listed as far; a
type with no free spare stops the edit, and the spare patch is then made
again without that type. Each spare's pins leave its island's tie net
for the stand-in's nets, and the stand-in is deleted. A flop keeps its
clock, reset and scan connections, and its scan output net takes the
register's loads and name (``u_ring.cull_en``, for example), so that the
crossings of the configuration need no new entries. A tie cell of the
patch gives way to the nearest tie net of the base with room; a high
level where none has room to the output of a free spare inverter, whose
input stays on its island's tie-low; and only where neither is to be had
to an island's unconnected tie-high cell, since sign-off counts a cell
without connections in the base as added. It never takes a net of
another cell of the patch. Where the
patch names several base nets of one function (a signal and its copies
along the base's buffers), a pin takes the one with the least late
arrival at its driver plus 1 ns for each millimetre from the driver to
its spare, among those with room under the fanout limit; a net that a
port drives is taken only where no buffered copy carries the function. A changed
net whose new loads lie farther than 150 um from its driver gets the
free spare ``buf_4`` for which the wire's delay, rated at 1.5 ns a
millimetre for a gate, 0.75 for a ``buf_4`` and 0.55 for a ``buf_8`` with
0.12 ns for the buffer, is least, and none where the net is quicker
without one; the islands' ``buf_8`` spares, one in each site island, are
kept for the timing steps below. The loads that the net had in the base
stay on the driver. Where the patch rewires a buffer ahead of a clock
gate, each copy of that gate (section 10.2) whose enable net the change
touched joins its original's net, so that the copies keep the original's
function.

Timing steps then mend every setup endpoint short of 0.40 ns at the slow
corner, worst first, on placement parasitics with the wire 1.1 times as
long, for the held route's way round the held wires. Along the
endpoint's worst path, a
spare of the change trades places with a free spare of its type (a
``buf_4`` or ``buf_8`` for a buffer) near the mean of its connections,
its inputs' drivers or its loads, a gate taking its output's spare buffer
along; a spare buffer may go; and a hop over 100 um may take a free spare
buffer for its load alone, a sixth or half of the way along, fed from
the hop's net or, where the hop's driver is a buffer, from that buffer's
input. A step stays only where it lowers the sum of the endpoints'
shortfalls, at most 600 steps are tried, and an endpoint that no step
helps is passed over. A buffer taken this way may sit on a base net where
the base left a weak gate driving far.

The nets that the edit changed lose their wires, and so do the tie nets
of every island whose spares were taken. The held route reads the edited
DEF in a session of its own, turns every other net into fixed special
wiring of the same shapes (with the spacing of a non-default rule kept
by extra boxes), and routes the changed nets on Metal1 to Metal5, curing
antennas with metal only. Where a changed net cannot reach a pin past a
held signal net, that net is released and routed with the change in the
next round, at most four rounds; so is every held signal net with wiring
on Metal1 or Metal2 within 1 um of a violation on a changed net, since a
violation between two pin shapes is left where the held wires over the
pin keep the router from its way in. A clock net is never released. The
splice then requires every other net, the clock nets first, and every
component, pin and special net to equal the base's.

The fix reads the first pass back with its own extraction at the slow
corner and runs the timing steps again, on the spares that the change
left free, for every endpoint short of 0.30 ns (fixes judged +0.05 ns
routed at +0.019 and -0.022 ns in runs eco-22 and eco-23, one judged
+0.15 ns at -0.022 ns in eco-26); the estimate of the edit
may miss the routed delay of a path by 0.4 ns either way (runs eco-15
and eco-18). The nets that a trial changes are estimated again before it
is judged, and after its undo the parasitics are made afresh, since the
timer does not estimate again a net that has extracted parasitics; after
each step that stays, the extraction is cut again without the nets that
the steps have changed. The nets that the fix changes are routed again around the
held wiring of every other net, the first pass's included, and every net
that neither pass changed and every cell must still equal the base's.
With no endpoint short, the first pass stands.

14 Spare cells
==============

The base layout carries spare cells from placement on, so that a
functional change after the base masks are cut can be made in metal and
via layers alone. Spares stand in fixed islands: a site island where a
known change meets the base, and field islands on a grid over the rest
of the core. The cull of section 13 is the trial change, and its count
sets the content of the site islands.

14.1 Spare types
----------------

A metal-only change may use only the cell types in the table below. A
register of a change takes a spare flop, and every constant comes from a
tie cell of an island or of the base.

=================================================  ==========================
Types                                              Use
=================================================  ==========================
``nand2_1``, ``nor2_1``, ``inv_1``, ``a21oi_1``,   General logic
``o21ai_1``
``mux2_1``, ``xor2_1``, ``xnor2_1``, ``and2_1``,   Selects and compares
``or2_1``
``buf_4``, ``buf_8``, ``dlygate4sd3_1``            Drivers and delay
``antennanp``                                      Antenna diode
``sdfrbpq_1``                                      Scan flop with reset
=================================================  ==========================

Types are named without their ``sg13g2_`` prefix in this section.

14.2 Trial count
----------------

The trial count is the cull's patch (section 13.7) on the release 1.1
base, built again from the spare types alone (``make eco-spare``). Each rewired pin and register
input of the result is proven equal to the original patch on every value
of the inputs that it reads, at most 14 of them. The wider gates of the
patch (``nor4``, ``nand4``, ``a22oi``, ``a221oi`` and others) become two
or three spare gates each. The table below gives the gates and flops by
type and site for the release 1.1 base, 140 gates and 4 flops in all.

=================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Type                 Ring    Line   L0 S1   L1 S1   L2 S1   L0 tl   L1 tl   L2 tl    L0 q    L1 q    L2 q     All
=================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
``nand2_1``             6       5       .       .       .       3       3       2       .       .       .      19
``nor2_1``              8       4       2       2       2       6       6       6       1       3       1      41
``inv_1``               3       2       1       1       1       1       1       1       1       2       3      17
``a21oi_1``             4       .       1       1       1       2       2       2       2       3       3      21
``o21ai_1``             2       .       .       .       .       .       .       .       .       1       1       4
``mux2_1``              1       1       .       .       .       .       .       .       .       .       .       2
``xor2_1``              .       .       .       .       .       3       3       1       .       .       .       7
``xnor2_1``             2       .       .       .       .       .       .       4       .       .       .       6
``and2_1``              2       2       .       .       .       .       .       .       4       3       4      15
``or2_1``               .       .       1       1       1       1       1       .       .       1       1       7
``tiehi``               1       .       .       .       .       .       .       .       .       .       .       1
``sdfrbpq_1``           3       1       .       .       .       .       .       .       .       .       .       4
``buf_4``               2       2     1.5     2.5       1       2       5       3       5     9.5     8.5      42
``buf_8``               .       1     0.5       2       .       .       .       .       .       1     0.5       5
``dlygate4sd3_1``       .       1       .       .       .       .       .       .       .       .       .       1
=================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Sites are the ring node (Ring), line control (Line), and for each lane
``k`` its stage-1 edge compares (Lk S1), the retire term beside
``s2_past_last`` with the credits of its list manager (Lk tl) and its
span queue (Lk q).

The drivers come from the release 1.1 ECO's repair of the same change,
which added 73 cells beside the patch. Each repair buffer counts as one
driver and each repair inverter as half of one, since most came in
pairs; drive 8 and above counts as ``buf_8`` and the rest as ``buf_4``,
and its one hold cell as ``dlygate4sd3_1``. No antenna diode was needed.

14.3 Sites and islands
----------------------

A gate belongs to the site of the registers that its outputs reach, and
one that serves several sites to the site that most of its base inputs
come from. Each site island holds twice the trial count of each type,
at least one ``buf_8`` for the long wire, and one ``tiehi``, and stands
at the free place nearest to the base registers that its cones reach,
where the base's own placement puts them. The stage-1 compares and the
``s2_gt`` registers lie in the south band. Each span queue's control
registers (``q_valid``, ``q_marker``, ``spare_marker``, ``write_sel``)
lie in the stepper channel above lane 1 and in the inner channels beside
lanes 0 and 2, while the queue's clock gates stay in the south band, so
the queue islands stand at the control registers: in the south band,
the queue cones of the metal-only ECO crossed 550 um to them and back
(eco-06). ``s2_past_last`` and the credits lie 400 to 600 um apart in
lanes 0 and 1, so lane 0's credits (beside the ring) and lane 1's
``s2_past_last`` (in the stepper channel) have islands of their own.
``lane0_credit`` holds twice the credit cone's ``xor2_1`` and ``or2_1``
with a few gates and drivers; ``lane1_past`` holds a general set of the
size of lane 1's retire term, whose trial count is not split between the
two registers, and ``lane1_tail`` keeps its full count.

=================  ====================  ============  =======  =====  =====
Island             Cones                 x, y (um)     Spares   Ties   Flops
=================  ====================  ============  =======  =====  =====
``ring``           Ring node             300, 1501     67       18     6
``line``           Line control          1034, 1421    38       9      2
``lane0_s1``       Lane 0 compares       830, 522      14       4      0
``lane1_s1``       Lane 1 compares       1315, 321     19       5      0
``lane2_s1``       Lane 2 compares       1940, 503     13       4      0
``lane0_tail``     Lane 0 retire term    876, 1104     37       10     0
``lane0_credit``   Lane 0 credits        520, 1440     17       5      0
``lane1_tail``     Lane 1 credits        1300, 1421    43       11     0
``lane1_past``     Lane 1 retire term    1400, 903     19       6      0
``lane2_tail``     Lane 2 retire term    1860, 1153    39       11     0
``lane0_queue``    Lane 0 span queue     880, 714      27       7      0
``lane1_queue``    Lane 1 span queue     1290, 820     47       11     0
``lane2_queue``    Lane 2 span queue     1866, 714     44       10     0
=================  ====================  ============  =======  =====  =====

The places are the islands' lower left corners in die coordinates. The
ring island's flops are four on ``ring_clk`` and two on ``clk`` (for the
core's copy of a ring register), and the line island's two are on
``clk``.

The change makes ``s2_past_last`` depend on the stage-1 compares' results,
which the base takes into the ``s2_gt`` registers with 0.9 to 2.9 ns of
setup slack. The base's repair therefore left weak gates driving far at
the compares' head, and the results arrived 8.3 to 9.5 ns into the
period at the slow corner (runs 37 to 44), leaving the change's cone too
little of the 10 ns window. Two rules of the base keep room for it:

- The layout stages that repair timing (placement, tree, global route and
  the final repair) hold the ``s2_gt`` registers to a setup uncertainty of
  1.55 ns, 1.3 ns over the constraints' own. Sign-off and the stage
  reports read the constraints alone.
- Lane 1's ``s2_past_last`` is fixed before global placement at 1240, 800,
  beside the lane 1 span queue's island, about 600 um from both its
  compares and its loads. Left free it followed its loads to the intake
  band, 1,250 um from its compares (run37); fixed beside the compares it
  drew lane 1's list logic south and broke the slew limit of word 0's read
  enable (run42). Its loads kept 1.4 ns of setup slack in run37. The flags
  of lanes 0 and 2 are left to the placer.

Field islands stand on a grid of 232.5 um in x, in two rows over the
south band, one over the stepper channel, two over the intake band, one
row between the bucket memories, and four down each inner channel. A
grid point within 80 um of a site island or on a keep-out is left out.
Each field island holds the cells in the next table, with a flop in
every other island.

================================================  =====
Type                                              Cells
================================================  =====
``nand2_1``                                       2
``nor2_1``, ``inv_1``, ``a21oi_1``, ``o21ai_1``   1 each
``mux2_1``, ``xor2_1``, ``xnor2_1``, ``and2_1``,  1 each
``or2_1``
``buf_4``, ``dlygate4sd3_1``                      1 each
``antennanp``                                     1
``sdfrbpq_1``                                     1 in every other island
================================================  =====

14.4 Rules
----------

- Lane 1's ``s2_past_last`` is fixed at its site (section 14.3) in the
  floorplan stage, clear of every island and keep-out.
- Islands are fixed cells, placed in the floorplan stage before global
  placement, with one free site after each cell of a field island and two
  after each cell of a site island, for pin access past held wires. They
  keep out of the memories' halos, the soft blockages at the channel
  mouths and a strip of 40 um on each side of word 0's pin edge, whose
  row above lane 0 uses every track.
- Every input of a spare gate, buffer, delay gate and diode is on a
  ``tielo`` of its own island, at most eight pins to a tie cell, and every
  output is open. These cells and the tie cells are under ``dont_touch``,
  and the tie split of the placement stage leaves them.
- A spare flop is not under ``dont_touch``, so that the tree builder can
  take it. Its clock joins the root of its own clock (``clk``, or
  ``ring_clk`` at the ring), so the tree puts it on a leaf whose loads are
  all flops; its data input is on its island's ``tielo``, its reset on its
  own domain's reset tree (``u_core_reset`` or ``u_ring_reset``), its scan
  enable on ``scan_en``, and it is stitched into a chain of its own
  domain. A metal-only change then reconnects only data and enable.

``make check-spares`` reads the routed DEF and checks every rule above,
and ``make test-check-spares`` shows it refusing a spare gate with a
connected output, a flop with its data off its tie net, and a spare moved
onto word 0's pin edge.

14.5 Population
---------------

The routed base of run48 (release 1.2) holds the spares in the table
below, in 13 site islands and 67 field islands (``make check-spares``).
The 1,395 spares are 2.43% of the 57,396 placed instances, fill left out
(57,506 in run47, before the balance stage took fewer cells). The tie
cells that hold their inputs come on top.

====================  =====
Type                  Cells
====================  =====
``nand2_1``           178
``nor2_1``            157
``inv_1``             105
``a21oi_1``           111
``o21ai_1``           75
``mux2_1``            71
``xor2_1``            87
``xnor2_1``           79
``and2_1``            97
``or2_1``             85
``buf_4``             155
``buf_8``             18
``dlygate4sd3_1``     69
``antennanp``         67
``sdfrbpq_1``         41
All spares            1,395
``tielo``             366
``tiehi``             13
====================  =====

The island map below is drawn by ``make doc-spares`` from the routed
base (site islands orange, field islands blue).

.. image:: images/atl_spares.png
   :width: 100%
