.. ============================================================
.. interface.rst
.. Ports, formats, registers and behaviour at the boundary
.. ============================================================

==============================
Onitsha-ATL interface
==============================

1 Overview
==========

Onitsha-ATL (block ``atl``) receives triangle records from triangle setup
and emits, for every display line, one span for every triangle that covers
the line, in submission order. The display has 1,024 lines of 1,280 pixels
and four anti-aliasing sub-rows per line. The block holds up to 1,536
triangles (three lanes of 512 records). All behaviour below is observable
at the ports and the register ring, and is what the testbench checks.

Two clocks are used. ``clk`` runs the core at 125 MHz (8 ns). ``ring_clk``
runs the register ring node at 20 MHz (50 ns) and is asynchronous to
``clk``.

2 Ports
=======

The ports are listed in the table below. Budgets count from the mean
clock arrival at the block's registers.

==================  ===  =====  =========  =====  ==================================
Port                Dir  Width  Clock      Edge   Function
==================  ===  =====  =========  =====  ==================================
``clk``             in   1      \-         SW     Core clock, 125 MHz
``rst_n``           in   1      async      west   Core reset, active low
``tri_valid``       in   1      clk        north  Triangle record valid
``tri_ready``       out  1      clk        north  Triangle record ready
``tri_data``        in   256    clk        north  Triangle record (section 3)
``span_valid``      out  1      clk        south  Span valid
``span_ready``      in   1      clk        south  Span ready
``span_data``       out  224    clk        south  Span (section 4)
``line_start``      in   1      clk        west   Line strobe, one cycle
``frame_start``     in   1      clk        west   Frame strobe, one cycle
``ring_clk``        in   1      \-         west   Ring clock, 20 MHz
``ring_rst_n``      in   1      async      west   Ring reset, active low
``ring_in_data``    in   8      ring_clk   west   Ring byte from the previous node
``ring_in_valid``   in   1      ring_clk   west   Ring byte valid
``ring_out_data``   out  8      ring_clk   west   Ring byte to the next node
``ring_out_valid``  out  1      ring_clk   west   Ring byte valid
``scan_en``         in   1      \-         west   Scan shift enable
``test_mode``       in   1      \-         west   Test mode
``scan_in``         in   17     \-         west   Scan chain inputs
``scan_out``        out  17     \-         west   Scan chain outputs
==================  ===  =====  =========  =====  ==================================

Each edge at which ``line_start`` or ``frame_start`` is sampled high
counts as one strobe.

Port timing is given in the next table, as delays outside the block
within the clock period.

=============================================  ===========  ============
Interface                                      Input delay  Output delay
=============================================  ===========  ============
``tri_valid``, ``tri_data``, ``tri_ready``     3.6 ns       3.6 ns
``span_ready``, ``span_valid``, ``span_data``  4.4 ns       4.4 ns
``line_start``, ``frame_start``                3.2 ns       \-
``ring_in_*``, ``ring_out_*``                  20 ns        20 ns
=============================================  ===========  ============

Every output is driven by a register. ``tri_data`` and the strobes are
registered at their pins before any logic.

2.1 Handshakes
--------------

Both streams use valid/ready. A transfer takes place at a rising edge of
``clk`` at which valid and ready are both high. Once ``span_valid`` is
high it stays high, with ``span_data`` unchanged, until the span is
taken. ``tri_ready`` may rise and fall without regard to ``tri_valid``.
The source may hold ``tri_valid`` low at any time. While ``tri_ready``
is low the source may change ``tri_data`` or lower ``tri_valid``. The
record on the pins at the accepting edge is taken.

2.2 Modes
---------

In functional mode ``scan_en`` and ``test_mode`` are low. In scan shift
mode both are high and both clocks run at 25 MHz. Chains 0 to 15 are
clocked by ``clk`` and chain 16 by ``ring_clk``. With ``test_mode`` high
the internal resets follow ``rst_n`` and ``ring_rst_n`` directly.

3 Triangle record
=================

Each record on ``tri_data`` carries the fields below. Bits 255 to 232
are ignored.

=========  =====  ============  ============================================
Bits       Width  Field         Format
=========  =====  ============  ============================================
11:0       12     ``top``       First covered sub-row, line x 4 + sub-row
23:12      12     ``bottom``    Last covered sub-row, line x 4 + sub-row
43:24      20     ``xl``        Left x at sub-row 0 of the top line, signed Q12.8 pixels
63:44      20     ``dxl``       Left x change per line, signed Q12.8
83:64      20     ``xr``        Right x at sub-row 0 of the top line, signed Q12.8
103:84     20     ``dxr``       Right x change per line, signed Q12.8
127:104    24     ``z``         Depth at the top line, unsigned
151:128    24     ``dz``        Depth change per line, signed
163:152    12     ``r``         Red at the top line, unsigned
175:164    12     ``g``         Green, unsigned
187:176    12     ``b``         Blue, unsigned
199:188    12     ``a``         Alpha, unsigned
207:200    8      ``dr``        Red change per line, signed
215:208    8      ``dg``        Green change per line, signed
223:216    8      ``db``        Blue change per line, signed
231:224    8      ``da``        Alpha change per line, signed
=========  =====  ============  ============================================

The top line of a triangle is ``top[11:2]`` and its bottom line is
``bottom[11:2]``. A triangle covers the lines from its top line to the
larger of its top line and its bottom line.

4 Span
======

A span is emitted on ``span_data`` for every covered line. Bits 223 to
218 are zero.

=========  =====  ============  ============================================
Bits       Width  Field         Format
=========  =====  ============  ============================================
9:0        10     ``line``      Line number
21:10      12     ``seq``       Sequence number of the triangle
25:22      4      ``mask``      Sub-row mask, bit 22 for sub-row 0
40:26      15     ``xl0``       Left x at sub-row 0, unsigned Q11.4, clamped
55:41      15     ``xl1``       Left x at sub-row 1
70:56      15     ``xl2``       Left x at sub-row 2
85:71      15     ``xl3``       Left x at sub-row 3
100:86     15     ``xr0``       Right x at sub-row 0
115:101    15     ``xr1``       Right x at sub-row 1
130:116    15     ``xr2``       Right x at sub-row 2
145:131    15     ``xr3``       Right x at sub-row 3
169:146    24     ``z``         Depth on this line
181:170    12     ``r``         Red on this line
193:182    12     ``g``         Green on this line
205:194    12     ``b``         Blue on this line
217:206    12     ``a``         Alpha on this line
=========  =====  ============  ============================================

4.1 Arithmetic
--------------

Let ``xl``, ``dxl``, ``xr``, ``dxr``, ``z``, ``r``, ``g``, ``b`` and
``a`` be a triangle's values on line ``L``. On its top line they are the
record's values. For sub-row ``s`` (0 to 3) the edge positions are
computed exactly in 21-bit two's complement, with ``>>>`` the arithmetic
shift right (rounding towards minus infinity):

.. code-block:: text

   XL[s] = xl + ((dxl * s) >>> 2)
   XR[s] = xr + ((dxr * s) >>> 2)

The span fields are then:

.. code-block:: text

   xl<s>   = clamp(XL[s] >>> 4, 0, 20480)
   xr<s>   = clamp(XR[s] >>> 4, 0, 20480)
   mask[s] = (top <= 4*L + s) and (4*L + s <= bottom) and (XR[s] > XL[s])
   z, r, g, b, a = the line's values

20,480 is 1,280.0 pixels in Q11.4. The mask compares the unclamped
positions, so a triangle that lies off the screen still has its mask
bits set where its right edge lies right of its left edge.

After the span of line ``L`` the values step to line ``L + 1``:

.. code-block:: text

   xl = (xl + dxl) mod 2^20           xr = (xr + dxr) mod 2^20
   z  = clamp(z + dz, 0, 2^24 - 1)
   c  = clamp(c + dc, 0, 4095)        for c in r, g, b, a

4.2 Order
---------

The spans of one line leave in increasing sequence number, compared
modulo 4,096 (``a`` precedes ``b`` when ``(b - a) mod 4096`` lies in 1 to
2,047). At most 1,536 triangles are live, so this order is the
submission order. All spans of line ``L`` leave before any span of line
``L + 1``.

5 Operation
===========

5.1 Intake
----------

A triangle is accepted at a rising edge at which ``tri_valid`` and
``tri_ready`` are high. It receives the next sequence number (0 after a
core reset, then incremented by one modulo 4,096 for each accepted
triangle) and the next lane in strict rotation (0, 1, 2, 0, ...), and a
free record of that lane is reserved for it at acceptance.

``tri_ready`` is high only when all of the following hold:

* the core is out of reset, its bucket memories have been cleared and
  the configuration has been copied from the ring domain (section 6.3),
* ``INTAKE_EN`` is 1 in the core's copy of ``CTRL``,
* no frame flush is in progress (section 5.4),
* intake holds no triangle that is still waiting to be appended,
* the next lane in rotation has a free record.

A lane holds 512 records. A record is freed when its triangle is
unlinked (section 5.3) or flushed (section 5.4).

5.2 Frames
----------

A triangle is drawn in the frame begun by the first ``frame_start`` that
is sampled high at or after the edge at which the triangle is accepted.
A triangle accepted at the same edge as a sampled ``frame_start`` is
drawn in the frame that this strobe begins.

A bucket word holds one frame's list for one line, so a triangle for
the next frame whose top line has not yet started in the current frame
waits at intake, with ``tri_ready`` low, until that line has started.
After a core reset, and after all 1,024 lines of a frame have started,
every line counts as started, so such a triangle waits for nothing.

Each ``frame_start`` begins a new frame whose line counter starts at 0.
The first ``line_start`` sampled at or after the ``frame_start`` starts
line 0, including one sampled at the same edge. Every further
``line_start`` starts the next line, up to line 1,023. A ``line_start``
after line 1,023 has started, or before the first ``frame_start`` after
a core reset, is ignored and not counted.

5.3 Lines
---------

When line ``L`` starts, every triangle of the current frame whose top
line is at most ``L`` and that has not been unlinked is active. Each
active triangle emits one span for line ``L``, in the order of section
4.2, and is then unlinked if ``L`` is at least its bottom line.

A line is complete when the merge has taken the end-of-line marker of
every lane, at most 8 cycles after its last span has entered the output
stage. A line with culled triangles (section 8.2) can complete later,
within the bound below. A ``line_start`` that is sampled while a line is in progress, a
flush is running or an append holds the bucket memories (at most 8
cycles) is held, one deep, and starts the next line as soon as the
current one is complete. Any other ``line_start`` starts its line
within 10 cycles after it is sampled, once an append that has begun has
ended. A ``line_start`` that arrives while one is already held is
dropped and counted in ``LINE_DROPS``.

With ``span_ready`` held high, a line whose ``line_start`` is not held
sends its first span within 40 cycles after that ``line_start`` is
sampled (later with culled triangles, section 8.2), and completes
within 1,600 cycles of it, whatever the number of active triangles.
The line period of the display is 1,953 cycles.

5.4 Frame flush
---------------

Every ``frame_start`` flushes the frame in progress. The flush takes
these steps:

1. A line in progress is aborted: no span enters the output stage after
   the edge at which ``frame_start`` is sampled. Its spans that have not
   yet entered the output stage are discarded. The output stage holds at most two
   spans and still delivers them, because a valid span is never
   withdrawn.
2. Every record of the old frame is freed and the active lists are
   emptied.
3. The bucket words of the lines that had not started in the old frame
   are cleared. They hold only old-frame lists. The buckets of the new
   frame's triangles, which were appended to lines that had started,
   are kept.
4. A triangle accepted before the strobe that has not yet been appended
   is appended.

``tri_ready`` is low from the edge after ``frame_start`` is sampled
until the flush ends, which is at most 600 cycles later. A held
``line_start`` from before the strobe, or one whose line has not yet
started, is discarded. A ``line_start`` sampled at the same edge as
``frame_start`` or during the flush is held and starts line 0 when the
flush ends. A ``frame_start`` sampled during a flush, or at the edge at
which it ends, is dropped and counted in ``FRAME_DROPS``, so a
``frame_start`` is dropped exactly when the flush holds ``tri_ready``
low at the next edge. A flush lasts at least three cycles, so a
``frame_start`` within three edges after an accepted one is always
dropped.

At the end of a complete frame every old record has already been
unlinked at its bottom line and every bucket holds new-frame lists, so
the flush then frees nothing and clears nothing.

5.5 Shared resources
--------------------

Where two requests meet on one resource, the outcome is fixed as in the
table below.

=======================================  =====================================================
Requests                                 Outcome
=======================================  =====================================================
Intake record writes and the lane loop   The lane loop has priority. Intake writes a lane's
on a lane's record memories              records only while that lane has no line in progress.
                                         ``tri_ready`` may therefore stay low during a line.
Intake append and line control on the    An append (bucket read, record and link writes,
bucket memories                          bucket write) is atomic. Line control waits for an
                                         append in progress, and no append starts while a
                                         line start or a flush is pending.
A freed record and its reuse             A record is freed only after its last write-back.
                                         An acceptance may reserve it during the line in
                                         which it was unlinked, and intake writes it only
                                         after that line has completed.
A configuration write and the copy into  The core always ends with the last value written.
the core                                 It never holds a value that was not written, except
                                         while a ring reset is asserted.
``frame_start`` and ``line_start`` at    The ``line_start`` starts line 0 of the new frame.
the same edge
``frame_start`` and an acceptance at     The triangle is drawn in the frame that the strobe
the same edge                            begins.
=======================================  =====================================================

6 Register ring
===============

6.1 Protocol
------------

The node is a one-byte register stage. Every byte on ``ring_in_*`` is
forwarded on ``ring_out_*`` one ``ring_clk`` cycle later, and bytes with
``ring_in_valid`` low are forwarded as idle. A packet is three
consecutive valid bytes: a header, a register address and a data byte.
The byte position returns to the header after every third byte and
whenever ``ring_in_valid`` is low, so packets may follow each other
without a gap.

The header carries the fields in the next table.

====  ==========  =================================================
Bits  Field       Meaning
====  ==========  =================================================
7:4   ``node``    Node address, 0x2 for this block
3     ``write``   1 for a write, 0 for a read
2     ``done``    Set by the node that served the packet
1:0   \-          Forwarded unchanged
====  ==========  =================================================

A packet with ``node`` equal to 0x2 and ``done`` at 0 is served. A write
stores the data byte in the addressed register. A read replaces the data
byte with the register's value. In both cases the forwarded header has
``done`` set, and the address byte and a write's data byte are
forwarded unchanged. A header for this node with ``done`` at 0 is
forwarded with ``done`` set even when fewer than three valid bytes
follow, and such a truncated packet changes no register. Every other
packet is forwarded unchanged. A write to a read-only or undefined
address only sets ``done``. A read of an undefined address returns 0.

6.2 Registers
-------------

The registers are listed below. Bits not named read 0.

=======  ===============  ====  =======  ==============================================
Address  Name             Type  Reset    Contents
=======  ===============  ====  =======  ==============================================
0x00     ``CTRL``         RW    0x01     Bit 0 ``INTAKE_EN``. Bit 1 ``CULL_EN`` is
                                         reserved in the base revision, reads 0 and
                                         ignores writes (section 8).
0x01     ``ID``           RO    0xA1     Block identifier, 0xA2 in the ECO revision
0x10     ``STATUS``       RO    \-       Bit 0 line in progress, bit 1 flush in progress,
                                         bit 2 ``tri_ready``, bit 3 frame started since
                                         the core reset
0x11     ``LINE_LO``      RO    0x00     Last started line, kept until the next
                                         frame's line 0 starts, bits 7:0
0x12     ``LINE_HI``      RO    0x00     Last started line, kept until the next
                                         frame's line 0 starts, bits 9:8 in bits 1:0
0x13     ``LINE_DROPS``   RO    0x00     Dropped ``line_start`` strobes, stops at 255
0x14     ``FRAME_DROPS``  RO    0x00     Dropped ``frame_start`` strobes, stops at 255
0x15     ``FRAMES``       RO    0x00     Accepted ``frame_start`` strobes, modulo 256
=======  ===============  ====  =======  ==============================================

``CTRL`` lives in the ring domain, and the core works from a copy of it.
A write to ``CTRL`` reaches the core's copy within 10 ``ring_clk``
cycles after its data byte is sampled, and ``tri_ready`` follows the
copy at the next ``clk`` edge. The status registers live in the
core, are cleared by a core reset and are read through a snapshot that
the ring node refreshes continuously. A read returns values sampled in
the core at most 16 ``ring_clk`` cycles before its data byte is
forwarded.

6.3 Configuration copy
----------------------

After a core reset the core requests a copy of ``CTRL`` and keeps
``tri_ready`` low until the copy has arrived. The copy arrives within
700 cycles after ``rst_n`` rises, or within 10 ``ring_clk`` cycles after
a ring reset that ends later. After a ring reset alone,
``CTRL`` returns to its reset value and that value reaches the core's
copy within 10 ``ring_clk`` cycles after the ring reset ends. These hold
whatever number of writes came before either reset.

7 Resets
========

Each reset is asserted asynchronously and released synchronously to its
own clock. The table below gives each reset's minimum length and what it
clears.

================  ====================  =============================================
Reset             Minimum low time      Effect
================  ====================  =============================================
``rst_n``         3 ``ring_clk``        Clears every core register: no frame, every
                  cycles (150 ns)       line counted as started, lists empty, every
                                        record free, sequence number and lane 0,
                                        status counters 0. ``span_valid`` and
                                        ``tri_ready`` are low. Spans and triangles in
                                        flight are lost. After release the bucket
                                        memories are cleared (512 cycles) and the
                                        configuration is copied again.
``ring_rst_n``    3 ``ring_clk``        ``CTRL`` to 0x01 and the node's packet state
                  cycles (150 ns)       cleared. ``ring_out_valid`` is low. Bytes in
                                        transit are lost. The core keeps running.
================  ====================  =============================================

While ``rst_n`` is low, ``tri_ready`` and ``span_valid`` are low and
``span_ready`` is ignored. A status read whose data byte is sampled
within two ``ring_clk`` cycles after ``rst_n`` falls returns either the
register's value from before the reset or 0. While ``ring_rst_n`` is low and for the first
two ``ring_clk`` edges after it rises, bytes on ``ring_in_*`` are
discarded. ``tri_ready`` is high again within 700 cycles after ``rst_n``
rises, or within 10 ``ring_clk`` cycles after a ring reset that ends
later, if intake is enabled. ``line_start`` and ``frame_start`` are
ignored while ``rst_n`` is low and at the first two ``clk`` edges after
it rises. Both resets may be asserted together, in
either order and at any time.

8 ECO revision
==============

The block ships in two revisions. The ECO revision adds one rule, the
cull, under an enable bit in ``CTRL``. Everything else in this document
holds for both revisions, and with ``CULL_EN`` at 0 the ECO revision's
ports behave exactly as the base revision's.

8.1 Registers
-------------

The ECO revision changes two registers, as the table below gives.

=======  ========  ====  =======  ==============================================
Address  Name      Type  Reset    Contents in the ECO revision
=======  ========  ====  =======  ==============================================
0x00     ``CTRL``  RW    0x01     Bit 0 ``INTAKE_EN``, bit 1 ``CULL_EN``. Other
                                  bits read 0 and ignore writes.
0x01     ``ID``    RO    0xA2     Block identifier of the ECO revision
=======  ========  ====  =======  ==============================================

Software tells the revisions apart by ``ID``. In the base revision a
write of 1 to bit 1 of ``CTRL`` is ignored and the bit reads 0.

8.2 Cull rule
-------------

A triangle that is active on line ``L`` is culled on that line when
the line's ``CULL_EN`` is 1 and its right edge lies at or left of its
left edge on all four sub-rows:

.. code-block:: text

   cull = CULL_EN(L) and not (XR[0] > XL[0] or XR[1] > XL[1]
                              or XR[2] > XL[2] or XR[3] > XL[3])

``XL[s]`` and ``XR[s]`` are the unclamped 21-bit positions of section
4.1. The compare takes all four sub-rows, including those that lie
above the triangle's top or below its bottom, so it is the compare of
the mask in section 4.1 without the top and bottom terms. A triangle
that lies off the screen to the left with ``XR[s] > XL[s]`` on some
sub-row is therefore never culled, although every clamped x of its span
is 0. An edge pair that is equal on all four sub-rows is culled.

A culled triangle emits no span for line ``L`` and is unlinked on line
``L``, as if ``L`` were its bottom line. Its record is freed as in
section 5.1. This holds on every line of the triangle:

* On its top line the triangle is culled before it ever emits a span,
  and it does not remain active on later lines.
* On its bottom line it emits no span. It would have been unlinked
  there in any case.
* On a line between them it has emitted spans on earlier lines and
  emits none from line ``L`` on.

The other spans of the line keep the order of section 4.2, and their
contents do not change. Sequence numbers are given at acceptance and
are not reused by a cull, so the spans of a line with culled triangles
show gaps in ``seq``. The line timing of section 5.3 holds with culls,
since a culled triangle is still visited once on the line, except that
such a line can complete later than 8 cycles after its last span, and
can send its first span later than 40 cycles, by up to two cycles for
each triangle culled ahead of it.

8.3 When CULL_EN applies
------------------------

The core works from its copy of ``CTRL`` (section 6.2), and each line
takes the value of ``CULL_EN`` that the core's copy holds at the edge
at which the line starts. That value applies to the whole line. A write
of ``CULL_EN`` therefore applies from the first line that starts 10
``ring_clk`` cycles or more after the write's data byte is sampled. A
line that starts earlier takes either the old or the new value, and a
write during a line in progress never changes that line.

After a ring reset alone, ``CULL_EN`` is 0 in ``CTRL``, and the
value reaches the core's copy within 10 ``ring_clk`` cycles after the
ring reset ends (section 6.3). After a core reset alone, the core's
copy of ``CULL_EN`` is 0 until the configuration copy arrives, and then
holds the ring's value. A line that starts before the copy has arrived
is therefore not culled.

