Run 22: SRAM clock pins, antenna diodes by the sign-off's check, and gate feeds
===============================================================================

Run 21 left main's layout unsigned: the fix for the project's floorplan check
gave a new draw (trial K4) in which ``u_delay_odd``'s ``clk1`` had 0.854 ns of
slew against the 0.75 ns limit, and its clock missed the derived targets
(3.76 ns insertion and 0.386 ns skew against 3.4 and 0.4). This run makes the
SRAM clock pins keep the slew limit in every draw, makes the antenna diodes
follow the sign-off's own check, and takes the insertion down by feeding the
clock gates that span more than one tap slice from their own buffers. The
flow of commit 3b72dec (trial K9) is the one signed off below.

Each trial ran the whole flow from the netlist, or from the tree step where
nothing ahead of it changed, and was checked with ``signoff run --only
antenna,electrical,slack,clocks,power``. Balance target is the latest branch's
mean arrival at the tree step, by the layout tool's estimates; the sign-off's
clock latency is the mean arrival at the port registers after extraction.

The SRAM clock pins
-------------------

The two clock pins of each SRAM stand at opposite corners (2 KB macro:
``clk0`` on the west edge 41 um up, ``clk1`` on the north edge 654 um along;
1 KB macro: ``clk0`` on the south edge 29 um along, ``clk1`` on the north edge
450 um along, before rotation). One ``clkbuf_16`` served both: the balance
hung it beside the driver of the tree net it chose, and its net ran to the
nearer pin and on along the macro, about 1.1 mm on K4. No repair reaches
these nets, since the trunk is held from repair. Each pin now has a buffer of
its own (``flow/clock_structure.tcl``), aimed by ``flow/clock_balance.tcl`` at
the middle of the arrivals at its own port's pin flops. Eight of the ten SRAMs
hold port 1 deselected in the RTL (``csb1`` tied high in the six accumulators
and the two delay stores), so their ``clk1`` pins have no pin flops and aim at
the whole macro's. A far
corner can have no tree net early enough within 700 um; the reach then grows
by 300 um at a time (``u_acc0`` ``clk1`` stopped the first trial for want of
one). ``make layout-figures`` and the tree step's log now report each port's
pin against its own port's flops.

Several pins face the core's edge: the accumulators in the south band, turned
180 degrees, have ``clk1`` at y = 11 um, and the nearest free rows are about
400 um away, so their nets are long in any draw.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Balance target
     - Result
   * - K4 (run 21b)
     - one buffer per SRAM
     - 
     - ``u_delay_odd`` ``clk1`` slew 0.854 ns; clock 3.76 and 0.386 ns,
       112.36 mW
   * - K5
     - a buffer per pin, hung on the nearest tap while the tree is built
     - 3.649 ns (tap 6)
     - slew met; antenna FAIL (below); setup +0.419, hold +0.016 ns, clock
       3.863 and 0.487 ns, clock power 12.37 mW, 113.61 mW
   * - K6
     - the buffers hang on the clock port while the tree is built and move to
       the nearest ungated tree net before the balance; diodes by the
       sign-off's check
     - 3.435 ns (tap 0)
     - all five pass; setup +0.317, hold +0.025 ns, clock 3.622 and 0.411 ns,
       clock power 10.96 mW, 112.01 mW

On K5 the twenty buffers were sinks of the tap trees while the builder built
them, and it built branches out to the macro pins and balanced the taps with
them; tap 6's free registers sat five levels down. Hung on the port, which the
builder does not build, they leave the tap trees to registers and gates, and
the balance target fell from 3.649 to 3.435 ns. While they hung on the port,
their wires across the core slowed the root by about 10 ns in the estimates
(every arrival read 13.6 ns), so the balance first moves each one beside the
driver of the ungated tree net nearest its pin.

Antenna diodes by the sign-off's check
--------------------------------------

K5 failed the sign-off's antenna check at a net that the layout's own check
had passed::

  fail nets: 1 nets break an antenna rule: clk_macro_u_acc1_clk0_net on met4 at u_acc1.u_macro/clk0 (ratio 2556.00, at most 400.00)

The layout tool's check credited the buffer's drain on that net (limit 3,872),
and OpenROAD's, which the sign-off runs, credited none (limit 400); on most
other SRAM clock nets both gave 3,872. Straightening the net's met3 detour in
a copy of the DEF did not change OpenROAD's figure, so the cause was not
found; the flow now follows the sign-off's check instead of its own.
``flow/clock_pin_diodes.tcl`` writes a DEF of the routed block, runs
OpenROAD's ``check_antennas`` on it (``flow/clock_pin_antennas.tcl``: every
SRAM clock net in full, then the whole block for violations), and adds diodes
where a pin is over its limit, or an SRAM clock pin over 90% of it, enough to
bring it to 70%; up to three rounds, after which a pin still over the rule
stops the flow.

- The first version shared its round counter with the route repair script
  that it sources, so it never stopped at three rounds, and diodes placed
  400 um from the edge-facing pins raised the ratio they were meant to lower:
  211 diodes on one trial. The counter has its own name now, and a pin is left
  once it is within 90% of its limit.
- The first routing of K6 failed the same check on a tap net, which the
  router's repair also leaves alone::

    fail nets: 1 nets break an antenna rule: clk_tap_2_net on met3 at clkbuf_leaf_1_clk_tap_2/A (ratio 919.35, at most 400.00)

  and the ECO laid on that base stopped on it after three rounds of its own
  repair (``eco: antenna violations after three rounds``). The whole block's
  check in the diode step put one diode there, and both passed.
- On K9, 66 diodes in two rounds, at seven SRAM clock pins; ``u_acc5``
  ``clk1`` took a second round (4,998 against 5,263 after the first). On K7
  the same pin ended within the rule but not the margin after three rounds
  (10,127 against 10,480), which the flow reports and lets stand.

Clock insertion and gate feeds
------------------------------

On K6 the latest branch was tap 0, 0.24 ns behind the next. The tree step's
log and a timing of the tree-step database (OpenROAD, estimates) show why:
the builder builds the trees behind the 151 gates first, with latencies of
0.33 to 1.35 ns below each gate (up to 4.9 mm of tree wire where a gate's
registers are spread), and then brings each tap's free registers to the time
of its gated branches. Tap 0 held the eight window slot gates, whose 64
registers each sat about 1.0 ns below the gate, and its 35 free registers came
out as late. Gates that span more than two slices were already fed from the
arms, a stage ahead of the taps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from K6
     - Balance target
     - Result
   * - K7
     - the wide gates on a second buffer beside each arm
     - 3.407 ns (tap 0)
     - clock 3.581 and 0.467 ns, 112.30 mW, clock power 11.20 mW, setup
       +0.387 ns; not kept
   * - K8
     - gates that span more than one slice on the arms too (66)
     - 3.282 ns
     - the slew ECO stopped: 27 pins at up to 0.76 ns on the arm nets, which
       are held from repair
   * - K9
     - those 39 gates on a gate feed, a ``clkbuf_16`` beside their tap on the
       same arm that drives them alone
     - 3.247 ns (a window slot gate)
     - all five pass; setup +0.358, hold +0.034 ns, clock 3.463 and 0.365 ns,
       clock power 10.86 mW, 111.94 mW; ECO 74 cells added, none moved,
       setup +0.362 ns, frozen passed

After the clean run of K9 three more trials looked for the last 0.06 ns of
insertion; none is kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from K9
     - Balance target
     - Result
   * - K10
     - one tap an arm (eight arms)
     - 3.296 ns
     - later than K9; stopped at the tree step
   * - K11
     - the wide gates on a second buffer beside each arm (K7's change on K9)
     - 3.220 ns (a window slot gate)
     - all five pass; clock 3.394 and 0.332 ns, but 112.25 mW (release 1.2:
       112.21) with clock power 11.11 mW, and setup +0.314 ns
   * - K12
     - K11, with the SRAM clock buffers free to take ``clkbuf_8`` (11 of 20
       did)
     - 3.220 ns
     - all five pass; clock 3.389 and 0.356 ns, 112.20 mW with clock power
       11.05 mW, but setup +0.278 ns, under the +0.30 ns kept for the ECO

K11 and K12 meet the insertion target only by spending power up to release
1.2's and the setup margin, so on this floorplan the targets were not met
together; K9 keeps the power and the setup margin and misses the insertion by
0.06 ns.

K9 builds 40 placed clock buffers: the root, four arms, eight taps, seven gate
feeds and the twenty SRAM clock buffers. The SRAM clock pins come within
0.172 ns of their port's pin flops at the tree step. The channel's worst cut on
K9 is 985 nets in the east section (x = 1,908 um) and 963 in the west one, under
the 1,045 line (``make channel-cuts``), with no overflow.

Census of the final base
------------------------

``make buffer-census`` on K9's database (the signed-off base below, whose final
DEF it equals byte for byte), with the power of each instance from the K9
trial's sign-off at the sustained workload; run 19 is release 1.2's baseline
from run 21. Slack left means 2 ns or more of setup slack at ss::

  Census: 48794 cells placed besides macros, fill and taps: 41247 from synthesis, 7547 added
  Census: 7596 cells of the netlist resized, +21784.6 um2, 4496 of them with slack left

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, run 19
     - Cells, run 22
     - Area (um2), run 22
     - Power (mW), run 22
     - Slack left, run 22
     - What removed the difference
   * - scan enable and test mode trees
     - 1,038
     - 402
     - 10,677
     - 0.000
     - 402
     - the designed ``scan_en`` tree and the test inputs at the clock edge
       (run 21)
   * - long wires
     - 1,439
     - 1,047
     - 13,977
     - 1.557
     - 632
     - wire estimates by the routed layer mix (run 21)
   * - timing repair, slack left
     - 2,977
     - 1,746
     - 10,556
     - 0.633
     - 1,746
     - setup repair by sizing alone (run 21)
   * - timing repair, slack short
     - 912
     - 271
     - 2,027
     - 0.129
     - 0
     - the same
   * - logic rebuilt by setup repair
     - 998
     - 0
     - 0
     - 0.000
     - 0
     - the same
   * - clock tree
     - 1,434
     - 1,341
     - 28,620
     - 7.858
     - 999
     - SRAM clock buffers off the tap trees while they are built, gate
       feeds (this run)
   * - image bus
     - 621
     - 612
     - 5,549
     - 4.761
     - 487
     -
   * - SRAM inputs and outputs
     - 955
     - 734
     - 8,702
     - 2.963
     - 654
     - wire estimates (run 21)
   * - other classes (resets, enables, fan-outs, window fan-out, scan hops,
       ports, hold, antennas, ties)
     - 1,657
     - 1,394
     - 10,580
     - 1.671
     - 977
     -
   * - all added cells
     - 12,031
     - 7,547
     - 90,688
     - 19.572
     - 5,897
     -

By group, with the sign-off's totals (cell area without the macros; the clock
group is the clock tree's added cells for area and the sign-off's clock power,
the image bus is its class, logic is the rest):

.. list-table::
   :header-rows: 1

   * - Group
     - Area (um2), run 19
     - Area (um2), run 22
     - Power (mW), run 19
     - Power (mW), run 22
   * - clock
     - 31,471
     - 28,620
     - 11.21
     - 10.86
   * - image bus
     - 5,828
     - 5,549
     - 5.30
     - 4.76
   * - logic
     - 600,336
     - 602,951
     - 18.28
     - 18.92
   * - macros (est.)
     -
     -
     - 77.42
     - 77.41
   * - total
     - 637,635
     - 637,120
     - 112.21
     - 111.94

The totals fall: 3,432 fewer cells, 515 um2 less cell area (0.08%) and
0.26 mW less power. The logic group rises by 2,615 um2 and 0.64 mW, because
sizing now does the work that buffers did (7,596 cells resized for
+21,785 um2, against 7,432 for +17,378 in run 19) and the ``scan_en`` tree's
``buf_16`` leaves are larger than the repair's small buffers; the clock group's
fall covers it.

The worst setup paths at ss are the correlator's energy sums of ``g_mac[3]``
from ``stage1_newest`` (+0.358, +0.372 and +0.395 ns) and an ingress product
(+0.483 ns); the worst hold paths at ff are the ring inputs into
``u_ring.line_data`` (+0.034 ns); all in the func mode (``make
timing-record``). The SRAM paths (estimates) keep +1.917 ns of setup from SRAM
output to flop at ss and +0.067 ns of hold from flop to SRAM input at ff (run
19: +3.042 and +0.094): each clock pin is now aimed at its own port's flops.

Whole sign-off
--------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit aebb9fb
(K6) rebuilt the base with the figures of the K6 trial and signed off both
revisions::

  SIGNOFF PASS vfe: 30 passed; not applicable: frozen, rebuilt, levels, record
  ECO: cells added 72 (of which 49 buffers), removed 0, resized 0, moved 0
  SIGNOFF PASS vfe_eco: 31 passed; not applicable: rebuilt, levels, record

(base 48,770 cells, 639,330 um2, 112.01 mW, setup +0.317 ns; ECO setup
+0.317 ns, 112.07 mW). K9 replaced it before its release bars were run.

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 3b72dec
(K9) rebuilt the base with a final DEF byte for byte that of the K9 trial::

  Slew ECO: no pin over its limit and hold above the margin after extraction
  Clock pin diodes: 66 added
  scan flush passed on build/vfe/6_final.def
  reset check passed
  clock gate check passed
  PASS  drc          3 of 3 items passed, 996 s
  figures: ... cell_area_um2=6.3712e+05 wire_length_um=3.4232e+06 power_mw=111.94 period_ns=12.12 setup_slack_ns=0.35812 hold_slack_ns=0.03391 ...
  SIGNOFF PASS vfe: 30 passed; not applicable: frozen, rebuilt, levels, record

and laid the ECO revision on it, proved its netlist equal to the patched RTL
(``make eco-equivalence``) and signed it off::

  ECO: cells added 75 (of which 52 buffers), removed 0, resized 0, moved 0
  grid check: the supply wiring is the base's on every layer
  chain 2  clk        1526 flops  pass
  eco cycle equality passed: 11 runs, 1109790 clk and 336259 ring_clk cycles equal
  SIGNOFF PASS vfe_eco: 31 passed; not applicable: rebuilt, levels, record

The base gives 48,794 placed cells, 637,120 um2 of cells, 3.42 m of signal
wire, setup +0.358 ns at ss, hold +0.034 ns at ff, shift setup +0.573 ns,
clock latency 3.463 ns, skew 0.365 ns and port registers within 0.185 ns of
their mean, 0.86% of static drop and 111.94 mW, of which 10.86 mW clock and
77.41 mW macros (est.); the bench took 11.8 s and its four planted faults were
caught. The ECO revision adds 74 cells by the sign-off's count (75 by the
script's, with the router's antenna diode ``ANTENNA_45``), moves none, routes
1,348 nets again, and gives setup +0.362 ns, hold +0.034 ns, shift +0.436 ns,
clock 3.466 and 0.369 ns, 112.00 mW, 99.9% of lines and 98.5% of branches,
28 of 30 and 20 of 20 mutants, and five of five planted faults; its frozen
check found no change of ports, pins, pin order, outline, clock tree or met5.
The record run renewed ``runs/signoff.csv``, which is committed from that
clone. With the release bars, in the same clone::

  signoff run signoff/vfe.toml --release      ...  PASS  record  18 of 18 items passed
                                                   SIGNOFF PASS vfe: 31 passed; not applicable: frozen, rebuilt, levels
  signoff run signoff/vfe_eco.toml --release  ...  PASS  record  19 of 19 items passed
                                                   SIGNOFF PASS vfe_eco: 32 passed; not applicable: rebuilt, levels

After this run the diode step's report was found to share its variable with
the route repair script, so that from the second round on the router's DRC
report held the antenna check's text (the signed-off build's
``5_route_drc.rpt`` does). Commit f3da680 gives it a name of its own; the
stage run again gave a routed database byte for byte that of 3b72dec and an
empty router report.
