.. ============================================================
.. release_notes.rst
.. Releases of block atl and what each signed off
.. ============================================================

=================================
Onitsha-ATL release notes
=================================

1.0
===

1.1 Contents
------------

Release 1.0 is commit 254fd02 (254fd02cb3275751810ce0b23cf65b78e5f4212e), tagged ``v1.0``. Later commits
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

1.2 Sign-off
------------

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
which is an open item (section 1.4).

1.3 Hand-off views
------------------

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

1.4 Open items
--------------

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
