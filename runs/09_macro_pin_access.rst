Run 9: pin access at u_acc2
===========================

With the flow's new mode file (run 8) the detailed router stopped short of a
clean route::

  [WARNING DRT-9910] 62 violations are left after 4 rounds; this layout does not close.
  [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

All 57 markers sat in one column at x = 1,950.8 um, at the met4 pins of
``u_acc2``'s west edge, each a met3 spacing fault between the access via of a
pin's net and the macro's own metal. Ripping those nets up and routing them
again, three times, and clearing their access points gave the same markers.

Cause
-----

A block met4 strap runs at x = 1,948.8 um, wholly inside ``u_acc2``'s 10 um
halo and 0.75 um from its pin column. No cell stands in a halo, so the strap
feeds nothing there, but it leaves the router one way into each pin, and on
this placement that way broke the met3 spacing inside the macro. The first
routed block (run 7) had reached the same pins cleanly, so the fault showed
only on some placements.

Fix
---

Block met4 straps that lie wholly inside a macro's halo are cut out over the
halo's height, with their vias; 13 strap pieces go. Straps that reach out of
a halo into the rows stay. The next route had no violation::

  [INFO DRT-0199]   Number of violations = 0.
  Route repair: round 1, 0 nets routed again

The first column comes from a run at six threads, the second from one at
eight, the flow's own count; the router's results differ between the two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Straps in halos
     - Cut out
   * - detailed route violations
     - 62
     - 0
   * - global route overflow (tracks)
     - 9 to 14 in the last passes
     - 61
   * - hold buffers after global routing
     - 1,460
     - 2,114

The route repair step stays in the flow: where the router stops with
violations, it rips up the signal nets named in its report and routes them
again, up to three rounds.
