====================================================
release-3: release 1.1 from a clean checkout of v1.1
====================================================

We cloned the repository, checked out tag ``v1.1`` (commit d130439), and ran
with an empty ``HOME`` and a plain ``build/`` folder, at 8 threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-open-bad

``make signoff`` rebuilt both levels from the sources, ran both whole
sign-off runs with the release bars, and then every check of the project's
own: the measurements and flat timing, the bad cases of the measurement
scripts, the scan flush and four-state reset checks with their bad cases,
and the top's equivalence job with its bad case. It ended with exit 0 in
51 minutes. ``make handoff`` collected the views and opened each one, with
exit 0 in 4 minutes, and ``make handoff-open-bad`` saw every open check
reject its bad case.

.. code-block:: text

   SIGNOFF PASS rce_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osorno_rce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``, and the record check passed against
``runs/signoff.csv`` of ``signoff-8``. Both levels' GDS came out byte for
byte as in ``signoff-8`` (lane md5 039973a7f8a499914ac82c39f430041d, top
aca17f2dbba8465031e2ac3e0575a0a1), and the hand-off copies are the same
files. The figures equal ``signoff-8``'s: setup +36.3 and +67.5 ps, hold
+4.1 and +3.7 ps, power 6.64 and 83.7 mW.

Every view of the hand-off read sign-off's worst slack within 1 ps
(``build/handoff/open/signoff_slack.txt``):

.. code-block:: text

   level       mode   corner      setup  sign-off     hold  sign-off
   rce_lane    func   slow        +36.3     +36.3    +18.0     +18.0
   rce_lane    func   fast       +235.7    +235.8     +4.1      +4.1
   osorno_rce  func   slow        +67.1     +67.5    +19.9     +20.0
   osorno_rce  func   typical    +186.8    +186.4    +10.2     +10.2
   osorno_rce  func   fast       +243.8    +243.4     +3.7      +3.7
   osorno_rce  shift  slow       +349.4    +349.4    +19.9     +20.0
   every view within 1.0 ps of sign-off

The SHA256 list of the hand-off differs from run to run in the SPEF files,
whose headers carry the date. Not done here: a GUI view of the layouts,
DRC or LVS of the hand-off GDS outside sign-off, and a read of the Liberty
power data.
