Run 1: first synthesis of the RTL
=================================

The first complete RTL was synthesized at 12.12 ns against the slow corner
(ss_100C_1v60), with the SRAMs' typical views, every register kept under its
own name and no scan flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 41,971 (11,244 flops, 159 clock gates, 10 SRAMs)
   * - area with macros
     - 2,742,435 um2
   * - standard cells
     - 460,006 um2
   * - standard cells, flops counted as their scan twins
     - 530,429 um2

The plan expected about 34,000 cells and 0.47 mm2. The count is 23% over the
plan's estimate, and the area is on it. The locked limit is 78,000 cells, with
1.5 times that allowed in the synthesized netlist, so the count is well inside.

Outline
-------

The outline step sizes the core so that the cells, with scan twins and taps,
fill 45% of the core less the macros and their halos when placement starts,
with a long side of 1.6 times the short one. Both core edges are put on the
2.72 um row grid 0.8 to 1.5 um above a 6.9 um line, so that the macros flush
with them meet the top-edge rule.

Run 1 stopped before placement (see run 2). The outline as it stands after
run 5, on the committed RTL (41,525 cells once port 1 of the SRAMs is
clocked), is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,356.12 x 1,577.60 um (3.717 mm2), 1.49:1
   * - core
     - 8.28, 8.16 to 2,347.84, 1,569.44 um
   * - utilization as placement starts
     - 44.7% of the core less macros and halos
   * - utilization as placed, after repair
     - 51.3%
   * - middle channel, lowest
     - 394 um (u_sample_lo over u_acc3)

The plan's 2,350 x 1,480 um grows by 7% in height, for the scan twins, which
the plan's cell area did not count, and for the taller channel of run 5.
