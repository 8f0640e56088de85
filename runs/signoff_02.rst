.. ============================================================
.. signoff_02.rst
.. Full sign-off of route-03 with its miss listed
.. ============================================================

==========================================
signoff-02: make signoff on route-03
==========================================

``make signoff`` on the database of route-03 (the final stage was redone
by the flow of commit 4149983, with a final.def equal byte for byte to
the one of signoff-01), after the electrical miss of signoff-01 was
listed in signoff/pending. It ran the own checks and then the whole
sign-off in 48 minutes.

The own checks all passed their bad-input tests; the clock check failed
as listed (skew 0.629 ns at the slow corner). The sign-off report ends:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 132 s
   PASS  slack        39 of 39 items passed, 137 s
   PASS  lvs          10 of 10 items passed, 875 s
   PASS  drc          3 of 3 items passed, 2879 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN atl (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in signoff-01, and the record check found
every main figure within 2% of runs/signoff.csv.
