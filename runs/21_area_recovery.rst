Run 21: cells and area that the layout added
=============================================

Release 1.2 placed 52,226 cells, 12,031 more than the 40,195 that synthesis
left, with +0.858 ns of setup slack at the end. We took its census by class,
found the stage and the rule behind each class, and changed the flow at those
causes. The RTL, the outline, the macros, the pins and the power grid are
unchanged. The result places 48,674 cells, 3,552 fewer, at +0.437 ns of setup
slack and 0.56 mW less power, but the cell area is 0.14% higher and the count
misses the 47,000 that we aimed at.

Baseline
--------

``make buffer-census`` on run 19's database, with the power of each instance
from that run's sign-off at the sustained workload (typical corner). Slack
left means 2 ns or more of setup slack at ss::

  Census: 52226 cells placed besides macros, fill and taps: 40195 from synthesis, 12031 added
  Census: 7432 cells of the netlist resized, +17377.9 um2, 4959 of them with slack left

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
     - Slack left
     - Stage that made most
   * - scan enable and test mode trees
     - 1,038
     - 7,173
     - 0.000
     - 0
     - placement repair (837), tree stage (193)
   * - long wires
     - 1,439
     - 12,233
     - 1.327
     - 915
     - placement repair (1,155)
   * - timing repair, slack left
     - 2,977
     - 15,068
     - 0.734
     - 2,977
     - placement repair (2,490)
   * - timing repair, slack short
     - 912
     - 5,052
     - 0.224
     - 0
     - placement repair (697)
   * - logic rebuilt by setup repair
     - 998
     - 7,408
     - 0.107
     - 549
     - placement repair (451), tree stage (547)
   * - clock tree
     - 1,434
     - 31,471
     - 8.803
     - 1,064
     - tree stage
   * - image bus
     - 621
     - 5,828
     - 5.304
     - 575
     - placement repair (567)
   * - SRAM inputs and outputs
     - 955
     - 7,552
     - 2.641
     - 913
     - placement repair (813)
   * - other classes (resets, enables, fan-outs, ports, hold, antennas, ties)
     - 1,657
     - 10,908
     - 1.070
     - 1,384
     -
   * - all added cells
     - 12,031
     - 102,694
     - 20.210
     - 8,376
     -

Causes
------

The logs of run 19's stages and trial layouts of its netlist gave one cause
for most classes:

- **Setup repair that went on after the endpoints met.** The placement stage
  found 13 endpoints under the margin, and its repair then took out 2,056
  buffers, put in 5,390 and resized 13,645 cells. The tree stage did the same
  for 46 endpoints (990 out, 1,407 in). Its table on trial C shows why: the
  first row, sizing alone, brought the worst slack from -2.641 to +0.354 ns
  with no endpoint left under the margin, and the buffering row after it
  added 3,318 buffers for another 0.09 ns. This is the bulk of the two timing
  repair classes and of the rebuilt logic.
- **Flow timing of the test inputs.** The flow's mode timed ``scan_en`` and
  ``test_mode`` as clk inputs arriving a third of the period late. ``test_mode``
  selects the reset bypass, so the repair timed the whole reset trees from it,
  4 ns later than from the reset synchronizers, which is the only path that
  any sign-off mode times. On trial A 691 of the 821 endpoints that failed
  after the tree started at ``test_mode``, and 23 at ``scan_en``.
- **The scan_en tree built by repair.** 10,391 scan enable pins got 948
  buffers, one for about eleven pins, because the electrical repair buffers a
  large net with small cells.
- **Wire estimates.** The flow estimated every signal wire as met1. In run 19's
  routed design the nets of 300 um and more ran 54% of their length on met3
  and met4 across and 53% up and down, whose resistance is a sixth of met1's.

The other classes follow from the design and the 0.75 ns slew limit: the
129-bit image bus across the block, the SRAM pins, the port buffers, long
nets and large fan-outs, and the clock tree, whose leaves are held to the
clock slew. On trial E's placement, repair under the library's own 1.5 ns
limit would add 1,559 buffers where the 0.75 ns limit adds 4,062. The 0.75 ns
limit stays: it is the design's stand-in for the SRAM pins' own limit, and
the specification applies it to every pin.

Changes
-------

- ``flow/scan_enable_tree.tcl`` builds the ``scan_en`` tree before the
  electrical repair: sinks are cut across their longer side into groups of at
  most 36, each under a ``buf_16`` at its centre, then branches of at most 12.
  Leaves of 44 reached 0.79 ns after extraction (trial E), so 36 it is.
- ``constraints/vfe.sdc``: in the flow mode alone, ``scan_en`` and
  ``test_mode`` arrive with the clock edge. Both stay free, so the scan paths
  are still timed and repaired for hold; every sign-off mode holds them by case
  analysis as before.
- ``flow/config.mk``: ``SETUP_MOVE_SEQUENCE = sizeup,sizedown,swap``. Setup
  repair sizes cells and swaps pins, and adds no buffer. Sizing alone met every
  endpoint at placement, after the tree and on the global routes in every trial
  from D on.
- ``flow/wire_rc.tcl`` prices signal wires by the routed layer mix of nets of
  300 um and more (0.50 ohm and 0.195 fF a micron across, 0.51 ohm and
  0.142 fF up and down), in place of met1 alone.

Trials
------

Each trial ran the whole flow from the netlist at four or eight threads and
was judged at global route; those that looked closed were routed and timed by
``signoff run --only slack,electrical,clocks,power``. Cells are those placed
besides macros, fill and taps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells at global route, final
     - Result
   * - run 19
     - release 1.2
     - 52,106; 52,226
     - setup +0.858, 637,635 um2, 112.21 mW, clock 3.51 and 0.402 ns
   * - A
     - setup repair limited to the cells of failing paths
     - stopped
     - placement met with 39 resizes; after the tree 821 endpoints failed, worst
       -3.02 ns, 691 from ``test_mode``, which that repair could not mend
   * - B
     - A, with the ``scan_en`` tree and the test inputs at the edge
     - stopped
     - the correlator's multiply-accumulate paths stayed at -1.23 ns after the
       tree; global route then added 2,821 buffers
   * - C
     - the ``scan_en`` tree and the test inputs, stock repair
     - 51,612
     - placement repair added 40 buffers; the tree stage's added 3,318 after
       sizing alone had met
   * - D
     - C, repair by sizing
     - 48,665
     - every stage met by sizing
   * - E
     - D, wire estimates
     - 48,451
     - routed; the slew ECO stopped on ``scan_en`` leaves of 44 pins at 0.79 ns
   * - F, G
     - E at placement densities of 0.62 and 0.70
     - 48,791; 48,688
     - no gain
   * - H
     - E without port buffers
     - 48,630
     - no gain: repair put them back
   * - J
     - leaves of at most 36, sized up only
     - 48,526; 48,616
     - setup +0.301, hold +0.020, clock 3.444 and 0.351 ns, 112.03 mW,
       644,220 um2 (+1.0%), three pins at 0.759 ns against 0.75; ECO 179 cells
       added, 5 moved
   * - K
     - J, sized up and down, with a power recovery on the global routes
     - 48,468; 48,619
     - setup +0.436, hold +0.030, clock 3.488 and 0.333 ns, 111.65 mW,
       638,524 um2; ECO 86 added. The recovery step resized no cell, which still
       changed the incremental routes.
   * - M
     - K with a setup margin of 0.3 ns
     - 48,705; 48,892
     - setup +0.416, clock 3.63 and 0.47 ns, 112.73 mW, 642,364 um2, an SRAM
       clock pin at 0.757 ns
   * - N
     - margin 0.2 ns, ``buf_8`` leaves of at most 24
     - 48,802; 48,971
     - setup +0.068, clock 3.417 and 0.442 ns, 112.52 mW, 639,704 um2
   * - O
     - K without the recovery, ``buf_8`` leaves of at most 24
     - 48,708
     - the slew ECO stopped on an SRAM clock pin at 0.76 ns
   * - P
     - O with tree leaves of at most 32 registers
     - stopped
     - 2,108 tree cells where O had 1,409: the leaves are held by the clock
       slew, not by the count
   * - K2
     - K without the recovery step
     - 48,468; 48,638
     - setup +0.437, hold +0.025, clock 3.489 and 0.335 ns, 111.65 mW,
       638,547 um2; ECO 95 added, none moved. The whole sign-off of its
       clean rebuild failed one check: ``u_acc1``'s clock net broke the met4
       side-area antenna rule (3,740 against 400) at ``clk0``
   * - K3
     - K2 with diodes at the SRAM clock pins (commit b8ec7cc)
     - 48,468; 48,674
     - whole sign-off PASS, see below; the project's floorplan check failed
       on one ``nand2_1`` in the first row of an accumulator gap
   * - K4
     - K3 with cells near a gap's mouth moved out before legalization
       (commit 0914228, main's flow)
     - 48,584; 48,833
     - floorplan check passes; setup +0.430, hold +0.040, clock 3.759 and
       0.386 ns, 112.36 mW, antenna clean with 68 diodes, but one slew over
       the limit, ``u_delay_odd``'s ``clk1`` at 0.854 ns against 0.75

The clock and the setup slack moved by up to 0.2 ns between trials that
differed only in small changes of placement, so each setting was judged on
more than one trial where the time allowed.

Antenna diodes at the SRAM clock pins
-------------------------------------

The clean rebuild of K2 reproduced its DEF byte for byte, and its whole
sign-off failed the antenna check on one net::

  fail nets: 1 nets break an antenna rule: clk_macro_u_acc1_net on met4 at u_acc1.u_macro/clk0 (ratio 3740.07, at most 400.00)

``u_acc1`` stands in the south-west corner. Its buffer stands in the channel
250 um above ``clk0``, and ``clk1`` lies at the far corner, down at the core's
edge, so the net runs about 1.1 mm.
The layout's own check credits the clock buffer's drain and gave 3,770
against 3,872, and the router's antenna repair, which runs with a 30% margin
on the signal nets, left the clock nets alone. ``flow/clock_pin_diodes.tcl``
now gives each SRAM clock pin whose met4 side ratio is over 70% of the rule
with its drain enough diodes to restore that margin: nine at each clock pin of
``u_acc0`` and ``u_acc1``, 36 in all. OpenROAD's ``check_antennas``, which the
sign-off runs, found no violation on K3.

Whole sign-off of K3
--------------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit b8ec7cc
(K3) rebuilt the base with a final DEF byte for byte that of K3::

  scan flush passed on build/vfe/6_final.def
  reset check passed
  clock gate check passed
  PASS  drc          3 of 3 items passed, 2191 s
  figures: ... cell_area_um2=6.3864e+05 wire_length_um=3.4359e+06 power_mw=111.66 period_ns=12.12 setup_slack_ns=0.43654 hold_slack_ns=0.025143 ...
  SIGNOFF PASS vfe: 30 passed; not applicable: frozen, rebuilt, levels, record

The same run laid the ECO revision on that base by its script and signed it
off::

  ECO: cells added 95 (of which 72 buffers), removed 0, resized 0, moved 0
  scan flush passed on build/vfe_eco/6_final.def
  reset check passed
  SIGNOFF PASS vfe_eco: 31 passed; not applicable: rebuilt, levels, record

The benches of run 20 took 22.6 s (base, eleven runs) and 36.8 s (ECO, twelve
runs) of simulation in this run, under the 40 s budget, and their planted
faults were caught (4 of 4 and 5 of 5). Its frozen check found no change of ports, pins, pin order, outline, clock
tree or met5, and it gives setup +0.411 ns, hold +0.025 ns, 111.72 mW and
0.86% of static drop. The record run renewed ``runs/signoff.csv`` in that
clone (base cell area 638,638 um2, wire 3.436 m, ECO 95 cells); the file on
main keeps release 1.2's figures, since main's flow now builds K4. With the
release bars, ``signoff run --release`` on the base in that clone gave
``SIGNOFF PASS vfe: 31 passed``, its record check included. The ECO's release
run was not made.

The worst setup paths at ss are the correlator's multiply-accumulates from
``u_correlator.frame_start[0]`` (+0.436 to +0.451 ns) and the energy sums of
``g_mac[7]`` (+0.455); the worst hold paths at ff are the ring inputs into
``u_ring.line_data`` (+0.025 ns), all in the func mode.

The project's floorplan check, which ``make ci`` runs on the placed design,
failed on K3: legalization had pushed one ``nand2_1`` from just outside an
accumulator gap into its first row. ``flow/gap_clear.tcl`` now also moves the
cells within two rows of a gap's mouth, and K4 passes the check. Any change
ahead of the tree gives a new draw of the tree and the routes, and K4 drew a
long clock net to ``u_delay_odd``'s ``clk1`` that misses the slew limit. Each
SRAM's two clock pins lie at opposite corners of the macro and share one
buffer, which stands at ``clk0`` until legalization moves it into the channel,
250 to 360 um away in these trials, so ``clk1`` is reached over about 1.1 mm.
The trunk nets are held from repair, so no later step mends a slow one. Main's
flow therefore builds K4, which is not signed off.

Result
------

Trial K2 is the committed flow without the diodes; K3 adds them at the last
routing stage only, so the cells and timing below are K2's with 36 diodes.
Census of K2 with its sign-off's power::

  Census: 48638 cells placed besides macros, fill and taps: 41247 from synthesis, 7391 added
  Census: 7981 cells of the netlist resized, +22965.8 um2, 4622 of them with slack left

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, run 19
     - Cells, K2
     - Area (um2), run 19
     - Area (um2), K2
     - Power (mW), run 19
     - Power (mW), K2
   * - scan enable and test mode trees
     - 1,038
     - 397
     - 7,173
     - 10,659
     - 0.000
     - 0.000
   * - long wires
     - 1,439
     - 999
     - 12,233
     - 13,783
     - 1.327
     - 1.559
   * - timing repair, slack left
     - 2,977
     - 1,736
     - 15,068
     - 10,520
     - 0.734
     - 0.642
   * - timing repair, slack short
     - 912
     - 272
     - 5,052
     - 2,060
     - 0.224
     - 0.133
   * - logic rebuilt by setup repair
     - 998
     - 0
     - 7,408
     - 0
     - 0.107
     - 0
   * - clock tree
     - 1,434
     - 1,406
     - 31,471
     - 29,929
     - 8.803
     - 8.164
   * - image bus
     - 621
     - 579
     - 5,828
     - 5,488
     - 5.304
     - 4.756
   * - SRAM inputs and outputs
     - 955
     - 693
     - 7,552
     - 8,172
     - 2.641
     - 2.311
   * - port buffers
     - 265
     - 400
     - 2,235
     - 3,049
     - 0.698
     - 1.439
   * - other classes
     - 1,392
     - 909
     - 8,672
     - 7,276
     - 0.372
     - 0.246
   * - all added cells
     - 12,031
     - 7,391
     - 102,694
     - 90,935
     - 20.210
     - 19.250

By group, with the sign-off's totals (cell area without the macros; the clock
group is the clock tree's added cells for area and the sign-off's clock power,
the image bus is its class, logic is the rest):

.. list-table::
   :header-rows: 1

   * - Group
     - Area (um2), run 19
     - Area (um2), K2
     - Power (mW), run 19
     - Power (mW), K2
   * - clock
     - 31,471
     - 29,929
     - 11.21
     - 10.51
   * - image bus
     - 5,828
     - 5,488
     - 5.30
     - 4.76
   * - logic
     - 600,336
     - 603,130
     - 18.28
     - 18.97
   * - macros (est.)
     -
     -
     - 77.42
     - 77.41
   * - total
     - 637,635
     - 638,547
     - 112.21
     - 111.65

What did not close:

- **Cells.** 48,638 against the 47,000 aimed at, after three kinds of change
  (repair without buffering, the designed ``scan_en`` tree with the test
  inputs at the edge, and the wire estimates) and the placement, port and
  clock-leaf trials above. The rest is held by the 0.75 ns slew limit: 4,062
  repeaters at placement on long nets, the image bus, the SRAM pins and large
  fan-outs, and 1,406 clock tree cells held by the clock slew.
- **Area and logic power.** The total power fell by 0.56 mW, but the cell area
  rose by 912 um2 (0.14%) and the logic group's power by 0.69 mW. Sizing now
  does the work that buffers did: 7,981 cells resized for +22,966 um2, against
  7,432 for +17,378, and the ``buf_16`` leaves of the ``scan_en`` tree take
  3,486 um2 more than the repair's small buffers did. Trial N's ``buf_8``
  leaves were 1,160 um2 smaller but N lost its setup slack; no trial had both.
- **Clock insertion.** 3.489 ns against the 3.4 ns target, skew 0.335 ns
  within 0.4. The balance pads every branch to the latest one, the 2,160
  registers under tap 2 at 3.307 ns after the tree, so that branch sets the
  insertion.

The channel's worst cut is 970 nets in the east section at x = 1,908 um,
against the 10% line of 1,045 (``make channel-cuts`` on K2; J gave 966). The
global route ends with no overflow. The ECO revision laid on K2 adds 95 cells
and moves none (trial ``make eco-layout``).
