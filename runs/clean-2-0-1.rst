==============================================================
clean-2-0-1: make signoff from a clean checkout of release 2.0
==============================================================

We cloned the repository at commit 0944327 into a new folder, linked nothing
into ``build/`` (so it started empty), and ran ``make signoff`` with an empty
``HOME`` and 8 threads. It took 55 minutes and exited 0.

Both levels were rebuilt from the sources byte for byte as in
``signoff-2-0-3``: lane GDS MD5 26739f21, top 91407084. The sign-off runs
end as there, and their ``record`` checks passed against the committed
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN rce_lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN osorno_rce (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt

Every own check passed with the figures of ``signoff-2-0-3``. Among them
were the clock, gate, share, threshold, utilization and channel
measurements, flat timing, the scan flush of 5 and 27 chains, the
four-state reset check, the top's equivalence job, the slot model, the
gating check and the pin check (``PASS pins: all 2101 signal pins as in
flow/osorno_rce/pins_release_1_2.tsv``). Every bad case was rejected.

This is not a release run. ``SIGNOFF_FLAGS=--release`` was not given,
because the release bars cannot pass while ``clears_aligned`` and the
checks that rest on it stand in ``signoff/pending``. The hand-off views
were not written in this clone; ``handoff-2-0-2`` wrote them from the same
layouts.
