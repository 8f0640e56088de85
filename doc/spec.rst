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

=================  ==============================================================
Module             Function
=================  ==============================================================
``atl``            Top level: pin registers, reset synchronizers, unit wiring
``atl_intake``     Input register, sequence number, lane rotation, record
                   reservation, append sequence
``atl_line_ctrl``  Line and frame counters, strobe holding, flush, bucket
                   memories and their arbitration, status counters
``atl_lane``       One lane: four record memories, list manager, stepper,
                   free map with frame bits, span queue
``atl_list``       Lane loop: merge of active and bucket lists, link writes
``atl_stepper``    Sub-row edges, mask, clamps, next-line values, write-back
``atl_free_map``   512-bit free map, frame bits, prefetched free index
``atl_span_queue`` Four-entry span queue with end-of-line marker
``atl_merge``      Sequence-order merge of the lanes, output skid buffer
``atl_ring``       Ring node, ``CTRL``, configuration and status crossings
``atl_sram_512x64`` Memory wrapper with the output register at the pins
``atl_clock_gate`` Clock gate wrapper (kit cell ``sg13g2_slgcp_1``)
``atl_sync``       Two-flop synchronizer wrapper
=================  ==============================================================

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

=====  ===================================  ==========================  ========================================
Edge   Word 0 and list manager              Words 1 to 3                Stepper and queue
=====  ===================================  ==========================  ========================================
t      Read of ``E`` captured
t+1    Word 0 registered at the pins
       (``w0_q``); write slot
t+2    Loop cycle ends: ``E`` emitted,
       index and word 0 in ``emit_q``;
       next read captured
t+3    Write slot                           Read of ``E`` captured
t+4                                         Words registered at pins
t+5    Write slot                                                       S1: sub-row edges, next-line values,
                                                                        row compares against ``top``, ``bottom``
t+6                                         Write-back of ``E``          S2: edge compares ``gt[3:0]``, mask,
                                            captured                    clamps, span, ``past_last``
t+7    Link naming ``E`` captured, if                                   Span pushed into the queue
       ``E`` is kept; ``last_kept`` updated
=====  ===================================  ==========================  ========================================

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
taken every lane's marker. A held ``line_start`` then starts the next
line.

When a ``frame_start`` is accepted, line control toggles the frame bit
and restarts the line count. It keeps the old frame's bit for the flush
and the first line not yet started for the clear. It aborts a line in
progress and waits until every lane is idle, pulses ``flush`` with the
old frame's bit, and clears the bucket words of the lines not yet
started (even and odd memories in parallel, at most 512 cycles).
Intake tags each triangle, one edge after acceptance, with the inverse
of the frame bit. A triangle whose tag equals the frame bit is appended
before any line starts. The flush ends only when such a triangle has been
appended, and a ``frame_start`` until then is dropped. If the merge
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

Status is read the same way in the other direction: the ring side
raises a request level, the core captures its status bytes into a held
register and acknowledges, and the ring side copies the held register
into its snapshot. The ring side repeats this continuously. The ring
side of this handshake and the snapshot are cleared by the core reset,
synchronized to ``ring_clk``, and keep running through a ring reset, so
a read just after a ring reset still returns fresh status.

8 Protocol models
=================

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
