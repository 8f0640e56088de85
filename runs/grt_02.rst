.. ============================================================
.. grt_02.rst
.. Channel widths and routing room for global route
.. ============================================================

=====================================
grt-02: channels and routing room
=====================================

1. Cause
========

grt-01 left 9,605 tracks over the adjusted capacity, nearly all in the
two inner channels, which were 127 um wide while the side channels (91 um)
carried almost nothing. The placer had also packed the inner channels at
its density target of 0.68, so their mouths at the pin edges of words 2
and 3 had no room for the routes that turn into them.

2. Changes
==========

Each change below was judged at global route on the flow's full netlist,
with the reason taken from the congestion report and the picture of the
run before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup WNS, slow (ns)
     - Clock late / skew, slow (ns)
   * - grt-01
     - channels 91 / 127 / 127 / 91 um, density 0.68, Metal2 0.65
     - 9,605
     - -0.537
     - 3.160 / 0.781
   * - grt-02a
     - side channels 15 um, inner 203 um
     - 1,730
     - +0.160
     - 2.673 / 0.684
   * - grt-02b
     - and west pins on the south band only, density 0.55, routability
       spreading
     - 1,300
     - +0.255
     - not read
   * - grt-02c
     - west pins along the whole edge again (the south band alone
       crowded the 15 um side channel), Metal2 0.50
     - 295
     - +0.281
     - 2.851 / 0.621
   * - grt-02d
     - and a partial placement blockage of 40 % on the inner channels
     - 471
     - +0.296
     - 2.514 / 0.604
   * - grt-02e
     - grt-02c with Metal2 0.40
     - 30
     - +0.331
     - 2.692 / 0.616
   * - grt-02f
     - and Metal3 0.40
     - 33
     - +0.277
     - not read

The partial blockage of grt-02d emptied the inner channels altogether
instead of thinning them, and pushed the logic into the step channel,
whose horizontal edges then overflowed; it was dropped. Metal3 at 0.40
gained nothing, since the last overflow is not in the horizontal layers'
share. A run with density 0.50 and no routability spreading left 1,735
tracks over and -0.49 ns, and one run of grt-02b's settings with the pins
on the whole edge and Metal2 at 0.65 ended at -3.87 ns on a chain of
rebuffer cells driving 0.44 pF; neither was kept.

3. Result
=========

The settings of grt-02e were kept. Its route leaves 30 tracks over the
adjusted capacity on 26 gcell edges, every one at a corner where a lane
column meets an inner channel (x about 806, 1,008, 1,800 and 2,008 um).
The router reports free tracks on every one of them, so no edge is over
its full capacity.

A trial detailed route of this database, cut at 150 s, finished in 25 s
of routing with no violation left and its antennas mended, so the flow's
detailed route stage was started on these settings.

4. Open
=======

The 30 tracks over the adjusted capacity stay open: the rule that the
global route end with no overflow is met against the full capacity only.
The clock tree leaves 0.62 ns of skew on the global routes, just over the
0.6 ns limit, and is judged again on the extracted routes.
