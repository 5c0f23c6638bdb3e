Run 5: congestion in the middle channel
=======================================

With every gap blocked (run 4) the overflow sat in the middle channel, at the
window and crossbar under ``u_sample_hi`` and at the two narrow ends of the
channel, where a 683 um macro faces a 480 um one. Nearly all of it was
horizontal, on met3 and met1: the channel runs west to east and carries the
129-bit image bus along its whole length, and met5 takes no signals.

We tried placement settings first, each from the same netlist, and found the
trial's overflow to move by a factor of three or more between seeds of the
placer, so single figures below rank settings only roughly. What helped on
every seed was a taller channel.

.. list-table::
   :header-rows: 1

   * - Setting
     - Die (um)
     - Tracks over
     - Congested edges
     - Setup slack (ns)
   * - all gaps blocked (run 4)
     - 2,432 x 1,534
     - 1,268
     - 1,033
     - +1.03
   * - placement density 0.48
     - 2,432 x 1,534
     - 1,306
     - 1,042
     - +1.00
   * - padding of 1 site in global placement
     - 2,432 x 1,534
     - 672
     - 594
     - +1.25
   * - padding of 2 sites, seeds 1, 2 and 3
     - 2,432 x 1,534
     - 324, 2,372, 1,040
     - 299, 1,897, 932
     - +0.85 to +1.11
   * - padding of 1 site, also in legalization
     - 2,432 x 1,534
     - 3,242
     - 2,367
     - +1.19
   * - padding of 3 sites
     - 2,432 x 1,534
     - 850
     - 662
     - +1.01
   * - padding of 4 sites
     - 2,432 x 1,534
     - not placed: cells over 100% of the rows
     -
     -
   * - padding of 2, wider west strip
     - 2,432 x 1,534
     - 2,933
     - 1,417
     - +0.88
   * - padding of 2, placement not timing-driven, two seeds
     - 2,432 x 1,534
     - 2,358, 2,753
     - 1,920, 2,297
     - +0.70, +0.76
   * - padding of 2, aspect 1.5, two seeds
     - 2,356 x 1,597
     - 65, 102
     - 64, 92
     - +1.04, +0.97
   * - padding of 2, aspect 1.5, north band lowered within a row
     - 2,356 x 1,578
     - 127, 170
     - 119, 163
     - +1.05, +1.12

Two more settings of global placement, on the chosen outline below, moved the
figures no further than the seeds do: a routability target of 0.85 gave 77
and 99 tracks over on two seeds, 0.8 gave 137, and steeper swelling of cells
in congested areas gave 117.

Decision
--------

- Global placement pads every cell by two sites on each side
  (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``). Legalization packs them again.
- The outline's aspect is 1.5 (a die of 1.49:1). At the same area this gives
  the channel 394 um at its lowest, 42 um more than at 1.59:1. The plan asks for
  about 1.6:1; we hold 1.5 because the flatter die overflowed the channel on
  every seed.
- The core top edge no longer needs to lie 0.8 to 1.5 um above a 6.9 um line.
  The north band is lowered by up to one row to meet that rule, as the south
  band is raised, so the outline can take any height on the row grid.

Left over
---------

The chosen set-up, on the committed RTL, leaves 127 tracks of overflow on 119
edges, at most two tracks on one edge (92 on met3, 30 on met1), all in the
middle channel: at the window and lanes near
(320, 800) um and at the peak unit by the mouth of the gap between ``u_acc0``
and ``u_acc1``. The goal of no overflow there is not met yet. The trial takes
the stock 20% adjustment on met1 to met4 and has no clock tree.
