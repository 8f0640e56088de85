.. ============================================================
.. README.rst
.. Table of layout runs and their records
.. ============================================================

==========
Runs
==========

Every run that decided something is listed below, with its record. The
file signoff.csv is generated: ``signoff run signoff/atl.toml --record``
writes the main figures of a full sign-off run into it (signoff-01 on
route-03), and later runs compare against it.
Slack is at the slow corner (1.08 V, 125 C) in the func mode, with 5%
derates and 0.25 ns of setup uncertainty. Timing before the clock tree
uses ideal clocks and placement parasitics. Area is the standard-cell
area without the 14 memories (2.101 mm2). Hold, overflow and DRC count
are given once the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - place-01
     - acf6ba5
     - placement
     - +0.469
     - 0
     - \-
     - \-
     - \-
     - 1.015
     - place_01.rst
   * - cts-01
     - acf6ba5
     - clock tree (trial)
     - +0.462
     - 0
     - not recorded
     - \-
     - \-
     - 1.101
     - cts_01.rst
   * - cts-02
     - b013aa9
     - clock tree, hold repair
     - +0.354
     - 0
     - +0.100 (fast)
     - \-
     - \-
     - 1.104
     - cts_02.rst
   * - grt-01
     - b013aa9
     - global route
     - -0.537
     - -0.863
     - +0.075 (fast)
     - 9,605 tracks
     - not run
     - 1.131
     - grt_01.rst
   * - grt-02e
     - d5662c0
     - global route
     - +0.331
     - 0
     - +0.100 (fast)
     - 30 tracks
     - \-
     - 1.135
     - grt_02.rst
   * - route-01
     - d5662c0
     - detailed route, final repair, fill, GDS, sign-off
     - +0.254
     - 0
     - +0.101 (fast)
     - 30 tracks
     - 0
     - 1.135
     - route_01.rst
   * - route-02c
     - d5e50ce
     - detailed route, final repair, fill, GDS, sign-off without DRC
     - +0.263 (flow), -0.266 (sign-off)
     - 0 (flow)
     - +0.012 (flow, fast), -0.0005 (sign-off, fast)
     - 53 tracks
     - 0
     - 1.131
     - route_02.rst
   * - route-03
     - 4c78b65
     - detailed route, final repair, fill, GDS, full sign-off
     - +0.095 (flow), +0.144 (sign-off)
     - 0
     - +0.003 (flow, fast), +0.0017 (sign-off)
     - 53 tracks
     - 0
     - 1.131
     - route_03.rst, signoff_01.rst
