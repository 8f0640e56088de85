.. ============================================================
.. cts_01.rst
.. Trial clock tree on the first placement
.. ============================================================

==========================
cts-01: trial clock tree
==========================

A trial clock tree was built on place-01 with the stock tree builder
and leaves of at most 8 sinks (``make cts``). Setup slack stayed at
+0.462 ns and hold repair added about 1,100 buffers. The tree misses its
targets:

.. code-block:: text

   clk latency   0.91 to 2.61 ns over the registers
   clk skew      0.83 ns between registers (target 0.6 ns)
   memory clock pins reached about 1.7 ns before their output flops

Cause: the tree builder puts the 14 memory clock pins on their own
branch near the root, while the registers in the south band and the
intake band sit far from the southwest clock pin. Fix for the next run:
hang each memory's clock pin on the leaf of the flops that capture its
outputs, as the specification plans, and route the trunk along the
south band and up the inner channels.
