================================================
handoff-2-0-1: release 2.0's hand-off views
================================================

``make handoff`` and then ``make handoff-open-bad`` on commit 3330f0a, in the
build of ``signoff-2-0-2`` (no level was laid out again: the views and the
copies came from the routed databases of that run). The views are GDS, DEF,
netlist and LEF of both levels, Liberty and SPEF at SS, TT and FF, and SDC
for func and shift at each corner, with the lane clocks at 888 ps
(``create_clock -name lclk0 -period 888.0000`` in the top's func SDCs, 10 ns
in shift). Each timing view was written in a session of its own corner.
The top is opened with the lanes by their hand-off Liberty.

Every view opened and passed, and every timing view read sign-off's worst
slack within 1 ps:

.. code-block:: text

   level       mode   corner      setup  sign-off     hold  sign-off
   rce_lane    func   slow        +29.4     +29.5    +16.9     +16.9
   rce_lane    shift  slow       +661.7    +661.7    +16.9     +16.9
   rce_lane    func   typical    +157.4    +157.5     +9.4      +9.4
   rce_lane    shift  typical    +740.3    +740.3     +9.4      +9.4
   rce_lane    func   fast       +195.2    +195.2     +3.6      +3.6
   rce_lane    shift  fast       +782.9    +782.9     +3.6      +3.6
   osorno_rce  func   slow        +24.5     +24.4    +16.9     +16.9
   osorno_rce  shift  slow       +265.2    +265.4    +16.9     +16.9
   osorno_rce  func   typical    +169.5    +169.5     +9.3      +9.3
   osorno_rce  shift  typical    +461.1    +461.2     +9.3      +9.3
   osorno_rce  func   fast       +216.5    +216.5     +3.5      +3.5
   osorno_rce  shift  fast       +566.5    +566.7     +3.5      +3.5
   every view within 1.0 ps of sign-off

The layout, GDS and abstract openings report 794 pins and 30,925 nets for
the lane, 2,103 pins and 33,443 nets for the top, and 792 and 2,101 pins
in both the LEF and each Liberty. The top's timing views leave 18 endpoints
unconstrained, as in release 1.2's views. Each of the five bad cases (a
renamed Liberty pin, an SDC without clocks, a fifth lane instance, a GDS
without the register files' cells allowed empty, and a setup figure off by
6.8 ps) was rejected.

This is not a release run: it was made in the development build, not from
a clean checkout of a tag, because release 2.0 cannot pass the release bars
while the rows of ``signoff/pending`` stand. ``build/handoff/SHA256SUMS``
holds the views' checksums (top GDS e48f32b1..., lane GDS 48bc34e4...).
