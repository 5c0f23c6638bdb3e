Run 11: buffer census of run 10
===============================

The routed block of run 10 (commit c2c5f5f) places 56,707 cells against about
39,000 planned. Of the 41,515 cells that synthesis gave, 40,238 are still in
it, and the layout added 16,469. We sorted every added cell by what it serves
with ``make buffer-census`` on run 10's final database. The census follows
each repeater up to the first driver that no step added, then down to the pins
at the far ends, and classes the repeater by that driver, by the pins below it
and by the span of its tree. It reads the DEF of every stage to find the stage
whose database first holds a cell, times the block in the flow's own mode at
ss and ff on the flow's extraction, and takes each cell's power from the
sign-off's table of the sustained workload (typical corner).

Census
------

A long wire is a tree whose pins span 500 um or more (half perimeter). Slack
left means 2 ns or more of setup slack at ss, for a repair repeater through
the driver of its tree, which also covers a repeater that only takes load off
a critical net, and for any other cell at its output. Power shares are of the
70.9 mW that the table's instances add up to.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
     - Slack left
     - Stage that made most
   * - scan enable and test mode trees
     - 1,220
     - 8,018
     - 0.000
     - 0.00%
     - 0
     - global placement (733), tree stage (483)
   * - resets
     - 130
     - 1,475
     - 0.000
     - 0.00%
     - 8
     - global placement (99)
   * - clock-gate enables
     - 55
     - 312
     - 0.041
     - 0.06%
     - 55
     - tree stage (39)
   * - window and crossbar fan-out
     - 346
     - 2,355
     - 0.109
     - 0.15%
     - 346
     - global placement (225)
   * - image bus
     - 612
     - 6,057
     - 5.779
     - 8.15%
     - 612
     - global placement (552)
   * - SRAM outputs
     - 536
     - 3,670
     - 0.683
     - 0.96%
     - 526
     - global placement (305), placed repair (185)
   * - SRAM inputs
     - 686
     - 5,321
     - 0.479
     - 0.68%
     - 686
     - global placement (592)
   * - scan data hops
     - 46
     - 478
     - 0.026
     - 0.04%
     - 44
     - placed repair (33)
   * - long wires
     - 1,411
     - 10,336
     - 0.631
     - 0.89%
     - 899
     - global placement (1,110)
   * - other port nets
     - 47
     - 242
     - 0.061
     - 0.09%
     - 47
     - global placement (47)
   * - other nets of 32 sinks or more
     - 416
     - 2,341
     - 0.130
     - 0.18%
     - 325
     - global placement (355)
   * - timing repair, slack left
     - 4,487
     - 20,189
     - 0.831
     - 1.17%
     - 4,487
     - global placement (3,624)
   * - timing repair, slack short
     - 1,236
     - 5,686
     - 0.237
     - 0.33%
     - 0
     - global placement (908)
   * - logic rebuilt by setup repair
     - 1,193
     - 8,032
     - 0.104
     - 0.15%
     - 355
     - tree stage (1,160)
   * - port buffers
     - 101
     - 698
     - 0.134
     - 0.19%
     - 99
     - global placement (101)
   * - hold, scan paths
     - 960
     - 3,817
     - 0.017
     - 0.02%
     - 960
     - global route (938)
   * - hold, functional paths
     - 1,254
     - 5,226
     - 0.117
     - 0.17%
     - 1,254
     - global route (1,176)
   * - clock tree
     - 1,494
     - 22,736
     - 9.576
     - 13.50%
     - 1,070
     - tree stage (1,494)
   * - antenna diodes and repeaters
     - 130
     - 445
     - 0.006
     - 0.01%
     - 51
     - detailed route (79)
   * - tie cells
     - 109
     - 409
     - 0.000
     - 0.00%
     - 109
     - floorplan (109)
   * - all added cells
     - 16,469
     - 107,842
     - 18.961
     - 26.73%
     - 11,933
     -

From the report::

  Census: 56707 cells placed besides macros, fill and taps: 40238 from synthesis, 16469 added
  Census: 5828 cells of the netlist resized, +10073.4 um2, 3638 of them with slack left
  Census: 8 scan chains, 11236 hops between flops, 6683 of them between clock leaves
  Census: hold cells on scan hops between leaves 1035, within a leaf 0
  Census: with every hold cell at zero delay, 31 of 1978 endpoints below them miss hold; worst hold slack -0.057 ns

The census stops on a netlist with no cells, on an unreadable power line and
on a power table that lacks an instance of the database, and each was tried
once.

By stage, the added cells are 190 from the floorplan (its timing repair and
tie cells), 8,667 from global placement (port buffers, the scan-out buffers
and the placer's own repair), 788 from the placed repair, 4,452 from the tree
stage (the tree and the hook's setup and hold repair), 2,240 from global
routing, 79 from detailed routing and 53 from the slew ECO before fill (17
buffers, the rest from antenna repair). The logs agree with the names.
Timing-driven placement reports its own repair, and the global route stage
placed its hold cells for 19 endpoints::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 113229.849 um^2 (+15.34%)
  [INFO RSZ-0046] Found 19 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2114 hold buffers.

Diagnosis
---------

- Timing repair with slack left (4,487 cells, 20,189 um2) is a setting. Of
  these cells 3,624 come from the repair that timing-driven placement runs
  on an unfinished placement with ideal clocks. The flow keeps all of it,
  because ``GPL_KEEP_OVERFLOW`` is not set, and no later step takes it out.
  Their trees' drivers now have 2 ns or more of slack at ss.
- Hold cells (2,214 cells, 9,044 um2) are a setting. The global route stage
  placed 2,114 of them for 19 endpoints under the 0.05 ns margin, because
  the hold repair keeps slack in hand at every endpoint that meets the margin
  narrowly unless the margin is below zero. On the final extraction at ff,
  with every hold cell at zero delay, only 31 of the 1,978 endpoints below
  them would miss hold. All 31 are ``chan_data`` to ``u_ingress.skid_data``,
  whose first hold cells the tree stage placed. Note that only 960 of the
  2,214 serve scan paths.
- Scan hold cells come from the stitching. The chains are stitched by
  location before the tree, and 6,683 of the 11,236 hops join flops on
  different clock leaves. Every hold cell on a scan hop sits on such a hop.
- The scan enable tree (1,220 cells, 19 levels, leaves of about ten scan
  enable pins) comes from the design and the 0.75 ns slew limit. The tree
  stage's setup repair added 483 of its cells, because the flow mode times
  ``scan_en`` with a third of the period. A multicycle on ``scan_en`` did not
  shrink it (trials below).
- The image bus (612 cells, 8.2% of the power) comes from the design,
  because 129 bits cross the whole 2,356 um of the block and toggle with the
  data. Both of its register stages sit in the middle of the block, at
  x = 1,084 to 1,202 um, and not near the west and east edges as the
  integration notes (Port budgets) say. With the stages at the edges the wire
  and its repeaters would be much the same.
- SRAM outputs (536 cells) come from the macros' Liberty. Each ``dout`` pin
  may drive 0.028 pF and four pins, so each used output gets a buffer.
- Long wires, the window fan-out, resets and clock-gate enables are design
  trees under the slew limit. The clock tree comes from the tree settings of
  run 6 and holds 13.5% of the power.
- The placed repair runs without margins and kept 788 cells. The slew ECO's
  10% margins cost 17 buffers. The setup repairs resized 5,828 cells
  (+10,073 um2), and the tree stage's repair rebuilt 980 cones (1,160 cells
  today) while it found no endpoint under its margin. That pass took out
  2,414 buffers for 1,518 and left the area 0.6% lower. ``TNS_END_PERCENT``
  and the 0.05 ns setup margin matter only where endpoints fail, and after
  the floorplan no stage had more than nine. None of these is worth a
  change.

Scan restitch
-------------

``flow/scan_restitch.tcl`` orders each chain leaf by leaf once the tree is
built. Each chain keeps its flops, its ports and its length. The leaves follow
in the order in which the old chain passed them, untangled where a shorter
path exists, and the flops of a leaf go by nearest neighbour. No chain ends on
a synchronizer's first stage, and the chain record in the reports is written
anew. Repeaters of the old hops that drive nothing afterwards are taken out.
With ``SCAN_LEAF_SPLIT_UM`` set, a leaf whose flops lie further apart than
that is visited more than once. The script stops on a chain that crosses
clocks or forks, and both were tried on bad copies.

We ran it on a copy of run 10's tree database, legalized, and timed the scan
data pins at ff on placement estimates. The global route stage's repair was
then run on the copies with the present margin of 0.05 ns. The scan flush
passes on the DEF of both restitched copies, and on the whole-leaf copy the
order it traces is the one the script recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 chains
     - Whole leaves
     - Leaves split at 40 um
   * - hops between clock leaves
     - 6,683
     - 866
     - 1,196
   * - scan wire, pin to pin (um)
     - 184,346
     - 216,595
     - 188,693
   * - scan data pins under 0.15 ns of hold slack at ff
     - 1,443
     - 124
     - 224
   * - hold cells on scan data pins, global route repair
     - 940
     - 107
     - 176
   * - worst setup at ss, placement estimate (ns)
     - +0.679
     - +0.540
     - +0.613

In the flow the restitch runs before the tree stage's repair, which then sees
the new hops. On the copy it ran after that repair, and the 40 repeaters it
took out are the 22 scan hold cells of that repair and 18 buffers that fed
scan data pins alone.

Proposed changes
----------------

1. Source ``scan_restitch.tcl`` in the tree stage's hook, after the mode file
   is read and before ``estimate_parasitics -placement``, with
   ``SCAN_LEAF_SPLIT_UM = 40`` in the flow settings. We expect about 1,200
   hops between leaves instead of 6,683, the scan wire within 3% of today's,
   and most of the 960 scan hold cells gone at the present margin (940 to 176
   in the trial, 107 with whole leaves).
2. Set ``HOLD_SLACK_MARGIN = -0.001`` instead of 0.05. The mode files'
   0.05 ns hold uncertainty stays in every check, sign-off included. In the
   trial the global route stage's repair then placed no hold cell, and the
   worst hold slack at ff on its estimates was +0.014 ns. We expect about 100
   hold cells or fewer instead of 2,214, from the tree stage's repair of real
   misses, and 8,600 um2 less area. With a margin of 0.0 the repair still
   placed 2,066.
3. Set ``GPL_KEEP_OVERFLOW = 0``, so that timing-driven placement weights
   nets by timing and keeps none of its own buffers. The placed repair and
   the setup repair then buffer what the placed block needs. We expect 2,400
   to 3,600 fewer cells at the end of placement, most of them from the
   timing repair with slack left, and 5,900 um2 less added area.

Trials of the settings, each on copies of run 10's databases with one stage
of the flow run again in a session of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - global route repair, margin 0.05 (run 10)
     - 2,114 hold cells, 940 of them on scan data pins
   * - global route repair, margin 0.0
     - 2,066 hold cells
   * - global route repair, margin -0.001
     - no hold cell, worst hold +0.014 ns at ff
   * - placement and placed repair as run 10
     - 13,404 added cells, 80,884 um2, ``scan_en`` tree 927 cells, worst setup +0.942 ns
   * - as above, multicycle of 4 on ``scan_en`` and ``test_mode``
     - 13,366 added cells, ``scan_en`` tree 1,165 cells
   * - as above, ``GPL_KEEP_OVERFLOW = 0``
     - 9,816 added cells, 74,989 um2, worst setup +0.331 ns

The trial of run 10's placement placed the same 11,248 cells as run 10 did,
but its setup repair rebuilt 1,093 cones that run 10's did not, so it ends
1,166 cells above run 10's 12,238. The three changes together would bring the
block to roughly 51,500 placed cells. The specification's 39,000 planned
cells stay out of reach, because synthesis alone gives 41,515 (its Sizing
section).

After the changes
-----------------

All three changes went into the flow, with the clock structure of run 13 and
a hold repair after extraction in the slew ECO (runs/14). ``make
buffer-census`` on run 14's final database::

  Census: 52211 cells placed besides macros, fill and taps: 41241 from synthesis, 10970 added
  Census: 8 scan chains, 11236 hops between flops, 1386 of them between clock leaves
  Census: hold cells on scan hops between leaves 7, within a leaf 0
  Census: with every hold cell at zero delay, 1 of 108 endpoints below them miss hold; worst hold slack -0.001 ns

.. list-table::
   :header-rows: 1

   * - Class
     - Run 10 cells
     - Run 14 cells
     - Run 10 area (um2)
     - Run 14 area (um2)
   * - scan enable and test mode trees
     - 1,220
     - 999
     - 8,018
     - 8,999
   * - timing repair, slack left
     - 4,487
     - 2,515
     - 20,189
     - 13,719
   * - timing repair, slack short
     - 1,236
     - 1,015
     - 5,686
     - 5,527
   * - hold, scan paths
     - 960
     - 7
     - 3,817
     - 61
   * - hold, functional paths
     - 1,254
     - 93
     - 5,226
     - 604
   * - clock tree
     - 1,494
     - 1,334
     - 22,736
     - 31,558
   * - image bus
     - 612
     - 712
     - 6,057
     - 5,887
   * - SRAM inputs and outputs
     - 1,222
     - 1,129
     - 8,991
     - 9,892
   * - long wires
     - 1,411
     - 1,497
     - 10,336
     - 12,650
   * - all added cells
     - 16,469
     - 10,970
     - 107,842
     - 100,695

The added cells fell by a third and the hold cells from 2,214 to 100. The
area fell less, by 7%, because setup repair now sizes up more of the netlist
(7,776 cells resized for 19,196 um2, against 5,828 for 10,073 um2) and the
clock structure's ``clkbuf_16`` taps and SRAM buffers are large. What stays
is set by the design: the scan enable tree for 11,403 pins, the image bus
across the block, the SRAM pins' load limits and the channel's long wires.
The added cells' power is 20.3 mW of the 72.6 mW that the sign-off's instance
table adds up to, against 19.0 of 70.9 mW in run 10, most of it in the clock
tree (9.0 mW) and the image bus (5.0 mW).

Not checked
-----------

- Each proposal was first tried alone on copies of run 10's databases; run 14
  measures them together, not one by one.
- The classes are read from the netlist's structure. A repeater that feeds
  both a scan hop and logic goes with its tree, and the crossbar's gates are
  flattened and unnamed, so window fan-out counts only trees whose driver is
  a window or crossbar select flop.
- Slack and hold come from the flow's own extraction of run 10, not the
  sign-off's. Power comes from the sign-off's instance table, which prices
  the macros at 38.2 mW where the sign-off's figure of 110.9 mW takes
  77.4 mW for them.
- The README's split of the placed cells (12,464 repair, 2,214 hold, 1,494
  tree and 41,515 synthesized) does not add up to 56,707, and it puts all
  hold cells on the scan paths.
