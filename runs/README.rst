.. ============================================================
.. README.rst
.. Table of layout runs and their records
.. ============================================================

==========
Runs
==========

Every run that decided something is listed below, with its record.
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
