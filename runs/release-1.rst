=============================================
release-1: make signoff from a clean checkout
=============================================

``make signoff`` in a fresh clone of commit 7113f5b, with an empty ``HOME``
and ``build/`` as a plain folder. It rebuilt both levels from the RTL to
GDS, wrote the lane's views, ran both whole sign-off runs (8 cores each) and
then the project's measurements, flat timing, the scan flush and reset
checks and their bad cases. It took 41.6 minutes and ended without an error.

.. code-block:: text

   SIGNOFF PASS rce_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS osorno_rce: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS flush: 5 chains                      (lane)
   PASS flush: 27 chains                     (top)
   PASS rce_lane reset: no X on the control outputs
   PASS osorno_rce reset: no X on the control outputs

The final GDS of both levels equals, byte for byte, the one built in the
development checkout (lane ``5f99df83``, top ``c0fa011a``, MD5), so the
figures of ``top-route-2`` and ``signoff-4`` hold for this build. Flat timing
gave the same table as ``top-route-2`` (+35.2 ps setup at SS, +4.0 ps hold
at FF, every mode and corner met), and every gate-arrival domain stayed
within 20.8 ps.

An earlier clean run from commit 977d07b rebuilt the lane to the same GDS
and passed its sign-off run; it was stopped during the top's run, because
that commit's figure record did not yet hold the top's rows.
