Run 4: congestion in the macro gaps
===================================

The first global route trial of the placed design (run 3) overflowed badly:
5,334 tracks over capacity on 2,547 congested edges of the route grid, 617 of
them in the middle channel. Nearly all of the rest lay in the gaps between
macros of the same band.

Cause
-----

Only the four accumulator gaps had soft blockages. Global placement filled
the other gaps with logic that belongs in the channel: the 512-flop window in
the gap after ``u_sample_hi``, the peak unit and parts of the correlator in the
two gaps beside the delay tables, the delay generator and the ring node in the
gap between the sample macros. Each of those gaps is 60 to 90 um wide and
carries a macro's port as well, so the wires out of them overflowed.

Fix
---

Every gap between two macros of a band now has a soft blockage, so that only
the flops at the macro pins stand there. The west strip, where ingress sits,
stays open. A step before legalization moves any other logic that repair
brings into a gap to the gap's mouth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Accumulator gaps blocked
     - All gaps blocked
   * - tracks over capacity
     - 5,334
     - 1,268
   * - congested edges, all
     - 2,547
     - 1,033
   * - congested edges in the middle channel
     - 617
     - 484
   * - setup slack, placed
     - +1.09 ns
     - +1.03 ns

What is left lies in the channel, at the window and crossbar and at its two
narrow ends (see run 5).
