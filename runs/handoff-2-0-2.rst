====================================================================
handoff-2-0-2: release 2.0's hand-off views, with release 1.2's pins
====================================================================

``make handoff`` and then ``make handoff-open-bad`` on commit 0944327, in the
build of ``signoff-2-0-3``; no level was laid out again. The views are as in
``handoff-2-0-1`` (GDS, DEF, netlist and LEF of both levels, Liberty and
SPEF at SS, TT and FF, SDC for func and shift at each corner, the lane
clocks at 888 ps), now from the top whose pins are release 1.2's. Each
timing view was written in a session of its own corner, and the top is
opened with the lanes by their hand-off Liberty.

Every view opened and passed (22 of 22), and every timing view read
sign-off's worst slack within 1 ps:

.. code-block:: text

   level       mode   corner      setup  sign-off     hold  sign-off
   rce_lane    func   slow        +29.4     +29.5    +16.9     +16.9
   rce_lane    shift  slow       +661.7    +661.7    +16.9     +16.9
   rce_lane    func   typical    +157.4    +157.5     +9.4      +9.4
   rce_lane    shift  typical    +740.3    +740.3     +9.4      +9.4
   rce_lane    func   fast       +195.2    +195.2     +3.6      +3.6
   rce_lane    shift  fast       +782.9    +782.9     +3.6      +3.6
   osorno_rce  func   slow        +41.4     +41.4    +16.1     +16.1
   osorno_rce  shift  slow       +247.8    +247.9    +16.1     +16.1
   osorno_rce  func   typical    +144.3    +144.3     +8.9      +8.9
   osorno_rce  shift  typical    +451.2    +451.2     +8.9      +8.9
   osorno_rce  func   fast       +195.0    +195.0     +3.4      +3.4
   osorno_rce  shift  fast       +560.6    +560.7     +3.4      +3.4
   every view within 1.0 ps of sign-off

The top's layout opens with 2,103 pins and 33,747 nets, and its LEF and
each Liberty have the same 2,101 signal pins. Each of the five bad cases was
rejected, as in ``handoff-2-0-1``. The top's GDS in the hand-off is the
routed one (MD5 91407084); ``build/handoff/SHA256SUMS`` holds every view's
checksum.

As before, this is the development build and not a release run from a clean
checkout of a tag, since release 2.0 cannot pass the release bars while the
rows of ``signoff/pending`` stand.
