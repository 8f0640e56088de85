.. ============================================================
.. integration.rst
.. What block atl needs from the chip
.. ============================================================

=================================
Onitsha-ATL integration datasheet
=================================

1 Block
=======

Onitsha-ATL is delivered as one hard block, ``atl``, of 2,810.4 x
1,886.2 um on IHP SG13G2. It has 544 signal pins on Metal3 and Metal4 at
three edges, its supply pins on TopMetal1, and no shape on TopMetal2. The
ports and their behaviour are given in the interface specification
(Onitsha-ATL interface). This datasheet gives what the chip must provide
around the block and how the hand-off views are to be read.

The views of a revision are built from its routed database by ``make
views`` into ``build/views/atl`` and checked by ``make check-views``. The
files are listed in the table below. The abstract, the timing models and
the constraints of each revision are also committed in ``views/atl`` and
``views/atl_eco``, where the sign-off compares them with every rebuild.
The GDS, the netlists and the extraction are not committed: each folder's
``manifest.txt`` gives every view's size and SHA-256 and the commit that
built it, the GDS being hashed without its dates.

====================  ==========================================================
File                  Contents
====================  ==========================================================
``atl.gds``           Merged layout, standard cells and memories included
``atl.lef``           Abstract with pins, supplies and obstructions
``atl.v``             Netlist without fill cells and antenna diodes
``atl_pg.v``          Netlist with every cell and the supply connections
``atl_CORNER.lib``    Timing model at the slow, typ and fast corners
``atl_CORNER.spef``   Extraction at each corner's wire load
``atl_MODE.sdc``      Stand-alone constraints of the func and shift modes
====================  ==========================================================

2 Pins
======

The pins lie on the edges in the table below. ``clk`` sits on the west
edge 18.6 um above the southwest corner, beside which the chip's root
buffer is placed.

.. generated: pins

=====  ======  ====  ==========================================================
Edge   Layer   Pins  Ports (bits)
=====  ======  ====  ==========================================================
North  Metal4  258   ``tri_data`` (256), ``tri_ready``, ``tri_valid``
South  Metal4  226   ``span_data`` (224), ``span_ready``, ``span_valid``
West   Metal3  60    ``clk``, ``frame_start``, ``line_start``, ``ring_clk``,
                     ``ring_in_data`` (8), ``ring_in_valid``, ``ring_out_data``
                     (8), ``ring_out_valid``, ``ring_rst_n``, ``rst_n``,
                     ``scan_en``, ``scan_in`` (17), ``scan_out`` (17),
                     ``test_mode``
=====  ======  ====  ==========================================================

From run run53 at commit f816224.

.. end of generated: pins

3 Clocks
========

3.1 Periods
-----------

``clk`` runs at 8 ns in the func mode and ``ring_clk`` at 50 ns,
asynchronous to it. In the shift mode both run at 40 ns. Setup
uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes.

3.2 Insertion delay
-------------------

The block's tree takes the clocks from their pins to every register and
memory clock pin. Port budgets count from the mean arrival at the
block's registers, so the chip's tree must clock the registers that talk
to the block at that arrival. The insertion delay at each corner, from
the latency reports of the routed database in the func mode, is given in
the table below. The earliest figure carries the 5 % early derate and
the latest the 5 % late derate, and the earliest sinks of ``clk`` are the
lane memories, which are clocked ahead of their flops. The model's tree
path is the least and the greatest clock tree delay that the timing
model gives the chip's timer, at zero clock slew.

.. generated: latency

======  ============  =============  ===========  =========  ====================
Corner  Clock         Earliest (ns)  Latest (ns)  Skew (ns)  Model tree path (ns)
======  ============  =============  ===========  =========  ====================
Slow    ``clk``       2.100          2.646        0.546      2.180 / 2.490
Slow    ``ring_clk``  0.643          0.770        0.126      0.620 / 0.676
Typ     ``clk``       1.332          1.718        0.386      1.384 / 1.618
Typ     ``ring_clk``  0.409          0.496        0.086      0.398 / 0.440
Fast    ``clk``       0.904          1.198        0.294      0.941 / 1.130
Fast    ``ring_clk``  0.284          0.338        0.054      0.281 / 0.304
======  ============  =============  ===========  =========  ====================

From run run53 at commit f816224.

.. end of generated: latency

4 Port budgets
==============

The budgets of the functional interfaces are the delays outside the
block that the chip must meet, with 0 ns as the least delay for hold,
against the mean register arrival of section 3.2. They are given in the
table below.

=================================  ========  =========  ==========  =====
Ports                              Clock     Input max  Output max  Mode
=================================  ========  =========  ==========  =====
``tri_valid``, ``tri_data``        clk       3.6 ns     \-          func
``tri_ready``                      clk       \-         3.6 ns      func
``span_ready``                     clk       4.4 ns     \-          func
``span_valid``, ``span_data``      clk       \-         4.4 ns      func
``line_start``, ``frame_start``    clk       3.2 ns     \-          func
``ring_in_*``, ``ring_out_*``      ring_clk  20 ns      20 ns       func
``scan_in``, ``scan_out`` 0 to 15  clk       2.0 ns     2.0 ns      func
``scan_in``, ``scan_out`` 16       ring_clk  12.5 ns    12.5 ns     func
Data, scan and test ports          its own   10 ns      10 ns       shift
=================================  ========  =========  ==========  =====

Inputs are budgeted with an ``sg13g2_buf_4`` driver, the clock pins with
an ``sg13g2_buf_8``, and outputs with a 10 fF load. The hand-off SDC
leaves the drivers out, because a timing model would count them into
its arcs. Crossings between the clocks and the reset inputs are bounded
to 8 ns with no hold check, as in the specification (Onitsha-ATL
specification, section 10.1).

5 Resets
========

Both resets are asserted asynchronously and released through the
block's own synchronizers, so the chip needs no synchronizer for them.
Their minimum lengths, from the interface specification (Onitsha-ATL
interface, section 7), are given in the table below.

==============  ======  ====================  =========================
Reset           Active  Minimum low time      Clears
==============  ======  ====================  =========================
``rst_n``       low     3 ``ring_clk``        Core and status side
                        cycles (150 ns)
``ring_rst_n``  low     3 ``ring_clk``        Ring node and ``CTRL``
                        cycles (150 ns)
==============  ======  ====================  =========================

With ``test_mode`` high the internal resets follow the reset pins
directly.

6 Scan
======

In the shift mode ``scan_en`` and ``test_mode`` are high and both clocks
run at 40 ns. Each chain enters at its ``scan_in`` bit and leaves at the
``scan_out`` bit of the same index. The chains are listed in the table
below.

.. generated: chains

=====  ============  =====  ===============  ================
Chain  Clock         Flops  Input            Output
=====  ============  =====  ===============  ================
0      ``clk``       672    ``scan_in[0]``   ``scan_out[0]``
1      ``clk``       672    ``scan_in[1]``   ``scan_out[1]``
2      ``clk``       672    ``scan_in[2]``   ``scan_out[2]``
3      ``clk``       672    ``scan_in[3]``   ``scan_out[3]``
4      ``clk``       672    ``scan_in[4]``   ``scan_out[4]``
5      ``clk``       672    ``scan_in[5]``   ``scan_out[5]``
6      ``clk``       672    ``scan_in[6]``   ``scan_out[6]``
7      ``clk``       673    ``scan_in[7]``   ``scan_out[7]``
8      ``clk``       672    ``scan_in[8]``   ``scan_out[8]``
9      ``clk``       672    ``scan_in[9]``   ``scan_out[9]``
10     ``clk``       672    ``scan_in[10]``  ``scan_out[10]``
11     ``clk``       672    ``scan_in[11]``  ``scan_out[11]``
12     ``clk``       672    ``scan_in[12]``  ``scan_out[12]``
13     ``clk``       672    ``scan_in[13]``  ``scan_out[13]``
14     ``clk``       672    ``scan_in[14]``  ``scan_out[14]``
15     ``clk``       672    ``scan_in[15]``  ``scan_out[15]``
16     ``ring_clk``  75     ``scan_in[16]``  ``scan_out[16]``
=====  ============  =====  ===============  ================

From run run53 at commit f816224.

.. end of generated: chains

7 Power
=======

7.1 Supply pins and grid
------------------------

``VDD`` and ``VSS`` are pins on TopMetal1 straps of 4 um at a 60 um
pitch, which join the Metal1 rails through stacked vias two cuts wide. Over each
memory, Metal5 straps of 2 um at a 24 um pitch join the memory's Metal4
supply pins to the TopMetal1 straps. TopMetal2 is left to the chip, which
joins the straps from its own TopMetal2 grid by vias. The chip's
TopMetal2 over the block must keep the kit's TM2.bR rule, under which
lines wider than 5 um that run side by side for more than 50 um stand at
least 5 um apart. The abstract obstructs Metal1 to Metal5 over the
block's own shapes, and TopMetal1 only in short pieces of the supply
straps at their ends.

7.2 IR drop
-----------

The requirements allow a static IR drop of 3 % on each rail, shared
between the chip's grid and the block's. The block claims 0.5 % of it,
which leaves 2.5 % to the chip from its supplies to the block's
TopMetal1 pins. Sign-off run signoff-09 (release 1.4) measured 0.103 %
(1.24 mV) on ``VDD`` and 0.109 % (1.30 mV) on ``VSS`` in the base
revision, and the same in the ECO revision, with ideal
supplies on the whole of its TopMetal1 pins. The
share is larger than that figure because the chip feeds the straps only
where its TopMetal2 crosses them.

8 Fill and density
==================

The block holds filler cells in its rows but no metal fill, and its
density was not checked. The chip's fill must cover the block's area on
every layer, and the chip's density check includes it.

9 Timing models
===============

Each model is written from the func-mode SDC at one corner, in a session
that holds only that corner and reads that corner's extraction. Setup
and hold arcs include the block's 5 % derates. Clock-to-output arcs are
written without derates, so the chip's timer derates them as it does any
cell. The reset inputs are bounded to the block's reset pins by a
maximum delay, which the models leave out, so the models carry recovery
arcs of ``rst_n`` and ``ring_rst_n`` in its place. Read with the models
alone, that bound in the hand-off SDC matches no pin.

The read-back times every port of the routed database at each corner in
a session of its own, with the same constraints, and compares it with
the model's arc at zero input slew and the port's load. Every arc must
agree within 10 ps or 1 % of the figure, whichever is larger. In release
1.4 three arcs do not: the setup of ``ring_in_data[5]``, ``[6]`` and
``[7]`` to ``ring_clk`` on rising data reads 10.3 to 16.8 ps above the
read-back at the slow corner and 12.0 to 13.6 ps at the typical one, in
both revisions. The models are the more pessimistic there, against a
20 ns input budget.

10 Revisions
============

Two revisions ship. From release 1.2 the ECO revision is the base
revision's routed layout with a functional change made in metal alone,
on spare cells that the base already carries: the cull of the interface
specification (Onitsha-ATL interface, section 8). The differences that
the chip sees are given in the table below (release 1.4, base run53 and
ECO eco-32).

======================  =====================  ==========================
Item                    Base                   ECO
======================  =====================  ==========================
``ID``                  0xA1                   0xA2
``CTRL`` bit 1          reserved, reads 0      ``CULL_EN``, reset 0
Outline, pins, grid     as section 1 and 7     the same
Clock tree              as built               the same; the change's
                                               four flops are spare
                                               flops already on leaves
Cells                   as routed, 1,395       none added, removed,
                        spares among them      resized or moved; the
                                               change's 4 flops and 80
                                               gates, and its buffers,
                                               are spares wired in
Scan chains             section 6              the same chains and
                                               lengths (the spare flops
                                               were on them in the base)
Masks                   full set               Metal1 to Metal5 and Via1
                                               to Via4 new (section 11)
======================  =====================  ==========================

Release 1.1's ECO revision, built from commit a699065, was a placement
ECO: 189 cells added on its base, new masks on every layer.

The ECO revision's views are made by the same targets with
``REV_BUILD=build/atl_eco VIEWS_DIR=build/views/atl_eco``. Its abstract
gives the same pins as the base's, while its netlists, models and
extraction differ, so the chip must take the views of the revision that
it builds with. Software tells the revisions apart by ``ID``.

11 Mask ordering for the metal-only ECO
=======================================

From release 1.2 the ECO revision is built from the base's spare cells
and changes only metal and via layers, so its masks can be ordered after
the base's without new front-end masks. ``make mask-diff`` compares the
two GDS files layer by layer and fails if any front-end layer differs.
The release 1.4 build (eco-32 on run53) gives the split in the table
below, and its list is runs/mask_changes_14.txt. The lists of releases
1.3 and 1.2 (runs/mask_changes_13.txt and runs/mask_changes_12.txt) gave
the same split, and so did the trial ECOs eco-05, eco-14 and eco-26
(runs/eco_02.rst).

=============================================  ==============================
Layers                                         ECO revision
=============================================  ==============================
Activ, GatPoly, Cont, pSD, NWell, SRAM,        the base's masks, unchanged
DigiBnd and the other front-end layers
Metal1 to Metal5, Via1 to Via4                 new masks
TopVia1, TopMetal1                             the base's masks, unchanged
TopMetal2                                      empty in both, left to the
                                               chip
=============================================  ==============================

The base's full mask set is ordered first. The ECO revision then needs
only its nine metal and via masks, ordered against the same front-end
wafers, which can be held after Cont until the ECO is approved.
