.. ============================================================
.. reset_timing_01.rst
.. Timed netlist runs of the ring node's reset crossings
.. ============================================================

====================================================
reset-timing-01: resets at the ring node's crossings
====================================================

1. Cause
========

The ring node has two crossings at which a reset of one domain changed a
value that the other domain was sampling (issue 26). In the release before
the fix, rst_n cleared the status snapshot at once, so the ring_clk edge
that registers a STATUS read's data byte into ``ring_out_data`` could take
some bits before the clear and some after it. A ring reset reloaded the
held CTRL value (``cfg_value``) with the reset CTRL at every ring_clk edge
of the reset, while the core could still capture it for a copy that rst_n
had asked for, so the core's ``INTAKE_EN`` copy could go metastable. A
zero-delay simulation shows neither: the bench's new cases in the
``core_reset`` and ``ring_reset`` runs pass on the RTL before the fix as
well as after it.

2. Fix and check
================

Commit a2625d9 asserts the status side's reset at ring_clk edges and loads
the held value from a flop that a ring reset only clears. The check is
``make reset-timing BUILD=DIR``. It writes the SDF of ``DIR/final.v`` at the
slow corner with OpenSTA (``scripts/write_sdf.tcl``) and runs two swept
forms of the bench on the netlist with every timing check on:

* ``timed_status_reset`` reads STATUS (0x0c, a frame started and
  ``tri_ready`` high) with rst_n falling from 5.0 ns before to 4.0 ns after
  the edge that registers the data byte, in 25 ps steps. The byte must be
  0x0c or 0x00.
* ``timed_ring_reset`` writes CTRL 0x02, holds rst_n for 200 ns, inside
  which the ring side raises a transfer of the held 0, and asserts
  ring_rst_n three clk cycles after rst_n rises. The ring clock is
  stretched once, so that the first ring_clk edge of the ring reset comes
  from 5.0 ns before to 4.0 ns after the core's capture at the fifth clk
  edge, in 25 ps steps. CTRL must read 0x01 after the ring reset and
  ``tri_ready`` must rise within 700 cycles of rst_n.

The 25 ps step is small against a flop's window at the slow corner (at D,
setup 0.32 to 0.62 ns and hold -0.54 to -0.23 ns, about 0.1 ns wide), and
the 9 ns range covers the
clock insertion delays of up to 3.0 ns that the specification allows. The
check fails on any violation that ``tests/timing/crossings.txt`` does not
allow (section 5), on a bench failure, and on a missing or unreadable
report, a crash or a time-out.

3. Runs
=======

The runs below were made with the check of commit 34ee0f8,
by ``make -j2 reset-timing``, two simulations side by side on two threads
each.

==========================  ============================  ==========================  ==========
Build                       Netlist                       Sources                     Wall time
==========================  ============================  ==========================  ==========
Before the fix              /var/cache/pre/build/atl      c383dc6                     2 min 25 s
Fixed RTL, first layout     /var/cache/atl-build/atl,     a2625d9                     2 min 38 s
                            final.v of 22:33
Fixed RTL, rebuilt layout   /var/cache/atl-build/atl,     a2625d9                     2 min 45 s
                            final.v of 22:58
ECO revision, first pass    /var/cache/atl-build/atl_eco  a2625d9 and the patches     2 min 57 s
                            /first, netlist written from  of eco/
                            final.odb
==========================  ============================  ==========================  ==========

The fixed RTL's layout was built again while the check ran, and both of its
netlists were checked. The ECO revision's build stopped at its fix stage
(``ECO SPLICE FAIL: 1 differences from the base``) and left no final.v, so
its first pass, which meets setup at the slow corner (+0.101 ns in its
final report), was checked instead with ``make reset-timing-eco``: its
netlist was written from its database by the layout tool into
/var/cache/tbwt-build/eco-first, beside a link to its slow SPEF, and the
ECO revision's bench wrote CTRL with CULL_EN set. Each simulation took 126
to 152 s for 361 steps (about 2.0 ms of simulated time), of which about 5 s
is the build, and the SDF takes 20 s. ``make test-reset-timing`` takes 13
to 17 s.

4. Results
==========

The table below gives each run's verdict and the registers that failed.

==================  ======================  =====================  ==========================================
Run                 Before the fix          Fixed RTL (rebuilt)    Failing registers before the fix
==================  ======================  =====================  ==========================================
timed_status_reset  FAIL: 310 violations,   PASS: 291 violations,  ``u_ring.ring_out_data[3]`` at -1.875 to
                    10 failed, STATUS read  all allowed, STATUS    -1.775 ns, ``u_ring.ring_out_data[2]`` at
                    08 at 7 offsets         0c at every offset     -1.700 to -1.600 ns (setup)
timed_ring_reset    FAIL: 186 violations,   PASS: 229 violations,  ``u_ring.intake_en`` at +0.875 to
                    3 failed                all allowed            +0.925 ns (setup)
==================  ======================  =====================  ==========================================

The first layout of the fixed RTL passed as well, with 279 and 213
violations, all allowed, and so did the ECO revision's first pass, with 290
and 229. Once the ECO's fix stage was mended (eco-30, runs/resets_01.rst),
``make reset-timing-eco`` on its final layout passed both runs with 291
and 229 violations, all allowed, and the CI rehearsal of release 1.3 passed
``reset-timing`` and its ten bad inputs on run53. Before the fix the byte read 0x00 up to -1.775 ns,
0x08 from -1.750 to -1.600 ns, and 0x0c from -1.575 ns on, so bit 2 of the
byte was registered after the clear and bit 3 before it. After the fix the
byte read 0x0c at every offset, and rst_n met the edge at the status reset
synchronizer's first stage instead (+0.200 to +0.275 ns). The check's lines
before the fix:

.. code-block:: text

   FAIL bench failed: ERROR 705318.6 ns cycle 88165 [timed_status_reset: STATUS read with rst_n -1.750 ns from its data byte's edge] STATUS read across rst_n returned 08, neither 0c nor 00
   FAIL violation at u_ring.ring_out_data[3]$_DFF_PN0_ (sg13g2_sdfrbpq_1): $setup at 678344005 ps, reference 678344373, event 678344005, limit 369, short by 1
   FAIL violation at u_ring.ring_out_data[2]$_DFF_PN0_ (sg13g2_sdfrbpq_1): $setup at 715794015 ps, reference 715794373, event 715794015, limit 362, short by 4
   FAIL violation at u_ring.intake_en$_DFFE_PN0P_ (sg13g2_sdfrbpq_1): $setup at 1298847200 ps, reference 1298847518, event 1298847200, limit 332, short by 14

The allowed violations of the rebuilt layout fall as the next table gives.

=============================================  ==================  ================
Reason                                         timed_status_reset  timed_ring_reset
=============================================  ==================  ================
First stage of a synchronizer                  11                  229
Reset synchronizer's second stage, recovery    2                   0
Register held by its own reset                 74                  0
clk register without a reset, in a core reset  204                 0
=============================================  ==================  ================

5. Allowed registers
====================

The check resolves every name of ``tests/timing/crossings.txt`` to the
netlist's instance and fails if one is missing. The registers and the
violations that each may show are listed below.

===================================  ======================  ==========================================
Register                             Checks                  Reason
===================================  ======================  ==========================================
``u_ring.u_cfg_req_sync.meta``       any                     first stage of cfg_req into clk
``u_ring.u_cfg_ack_sync.meta``       any                     first stage of cfg_ack into ring_clk
``u_ring.u_copy_request_sync.meta``  any                     first stage of copy_request into ring_clk
``u_ring.u_status_req_sync.meta``    any                     first stage of status_req into clk
``u_ring.u_status_ack_sync.meta``    any                     first stage of status_ack into ring_clk
``u_core_reset.u_sync.meta``         any                     first stage of rst_n into clk
``u_ring_reset.u_sync.meta``         any                     first stage of ring_rst_n into ring_clk
``u_status_reset.u_sync.meta``       any                     first stage of rst_n into ring_clk
``u_core_reset.u_sync.q``,           recovery, removal       the port releases both stages at once, and
``u_ring_reset.u_sync.q``,                                   the second takes the first's low output
``u_status_reset.u_sync.q``
every register with a reset          any, while its reset    held by the reset, from the port's fall
                                     is asserted             to two edges of its clock after the rise
every clk register without a reset   any, during a core      memories, clock gates and data registers,
                                     reset                   written again before they are read
===================================  ======================  ==========================================

A register's reset is traced in the netlist from its ``RESET_B`` pin
through buffers, inverters and the test bypass to a reset synchronizer or a
port, and its clock from its clock pin to a port.

6. Settings and their reasons
=============================

The SDF is of the slow corner, at which the flops' windows are widest and
the layout's hold margin is largest (+0.154 ns in the final report, +0.041
ns at the fast corner), so that no ordinary path shows a violation. Its
derates are taken off. OpenSTA writes every memory check with its
condition on both events, and the simulator applied none of them (15,567
entries), which left the model's 1 ns placeholders and gave false setup
violations at the bucket memories. The writer takes the conditions off,
and the model's own conditions then decide. It also leaves out the SCD
checks, which the kit's model makes whatever SCE holds, so that a scan
neighbour cleared by a reset showed as a violation at flops that do not
sample it (``u_ring.position[0]`` before the fix).

The simulator reads the SDF on ``atl_tb.dut`` with the max values and
negative limits on, and reports each violation without driving the flop's
output to X (``tools/README.rst`` gives its options). With an X on every
violation, the STATUS sweep on the fixed layout failed with ``tri_ready
unknown`` at 163.7 us, after an allowed violation at
``u_ring.u_copy_request_sync.meta`` had carried an X through the second
stage. A mixed byte reaches the ports without it, as the run before the
fix shows.

7. Not checked
==============

* The typical and fast corners, and scan mode, whose SCD checks the SDF
  leaves out.
* One memory timing check entry and 252 interconnect entries of the SDF
  are not applied, and the simulator does not name them.
* A register whose reset is asserted is not judged for the whole window,
  so a violation in the first nanoseconds after the port's fall, before the
  reset reaches it, would be allowed as well.
* The sign-off's zero-delay netlist runs were not made here. The
  ``core_reset`` and ``ring_reset`` runs pass on the rebuilt netlist with
  the kit's models and no timing checks.
