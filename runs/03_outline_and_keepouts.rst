Run 3: outline, halos and keep-outs
===================================

With the SRAM port clocks mended (run 2) the flow reached detailed
placement, and the floorplan check failed on three counts.

Causes and fixes
----------------

- The utilization as placed was 54.1%, against the 45% the outline was sized
  for. The outline had counted no taps (1.4% of the free area) and only one
  side of halo per macro, and the timing-driven global placement grows the
  cells by a tenth on its own. We now size the core for cells and taps, count
  the halo on the three sides that lie inside the core, and hold the
  *starting* utilization, on the floorplan database, to 42 to 48%. The placed
  figure is only held under 70%, past which routing fails.
- Taps stood inside the macro halos. A halo turns with its macro, so the
  halos set on die sides landed on the wrong sides of the turned macros. The
  halo is now 10 um on all four sides.
- The macro step of the flow had added soft blockages of its own round each
  macro and over every narrow channel, the west strip for ingress among them.
  The floorplan's own keep-outs replace them: after the macro step we remove
  every blockage that belongs to an instance and set ours.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die
     - 2,414.5 x 1,520.5 um
     - 2,432.5 x 1,534.1 um
   * - utilization as placement starts
     - not measured
     - 44.1%
   * - utilization as placed
     - 54.1%
     - 51.2%
   * - cells in a halo after legalization
     - 0 (taps excepted by a wrong halo)
     - 0
   * - setup slack at the slow corner, placed
     - +0.68 ns
     - +1.09 ns

The setup figures are on estimated wires with ideal clocks, 5% OCV and
0.36 ns uncertainty; the SRAMs' timing rests on their typical views and is an
estimate.
