Run 7: global route after the tree
==================================

The first global route of the flow, after the clock tree, kept back 45% of
met1, 30% of met2, 20% of met3 and 10% of met4 for the detailed router. It
ended far over capacity, all of it horizontal and in the middle channel::

  [INFO GRT-9038] Overflow of the first routes: 54892 tracks on 23742 gcell edges, 7173 edges short of tracks.
  [INFO GRT-9038] Overflow: 12272 tracks on 9755 gcell edges, 181 edges short of tracks.

Cause
-----

The channel runs west to east, and only met1 and met3 run that way below
met5. Keeping back 45% of met1 took most of what met1 has left beside the
cells' pins, and the tree added about 250,000 um of wire on met3 and met4.
The route trial before the tree (run 5) had 127 tracks over with 20% on every
layer.

We read the congestion report of the routed tree with the trial script, one
setting at a time on the same database. All of the overflow lay at x = 1,400
to 2,000 um, where the channel is narrowest, between the 480 um accumulator
macros of the north band and the 683 um delay tables of the south band.

.. list-table::
   :header-rows: 1

   * - Layer adjustment (met1 to met4)
     - Tracks over
   * - 0.45, 0.3, 0.2, 0.1 (first)
     - 12,272
   * - 0.2 on every layer
     - 2,560
   * - 0.1, 0.2, 0.1, 0.1
     - 125
   * - 0.1 on every layer
     - 108

The detailed router, started on the first global route before we stopped it,
had brought its violations from 3,207 to 57 in four passes, so the router
itself needs little of the capacity that the adjustment holds back.

Fix and result
--------------

The flow keeps back 10% of every layer. Global routing then ends with 111
tracks over on 111 edges, at most one track on an edge, and detailed routing
ends with no violation. The antenna repair after global routing (30% margin
on the ratio) found 216 nets, mended them with 39 diodes and 18 repeaters,
and the detailed route left no antenna fault.

Left over
---------

The global route is not free of overflow. On the final block (run 9) it ends
with 61 tracks over on 59 edges and the detailed route is clean, so the goal
of a global route with no overflow is not met.
