Run 23: clock insertion under its target, and cell sizes recovered on global routes
=====================================================================================

Run 22 signed off release 1.3 (trial K9) with every target met but the clock
insertion, 3.463 ns against the 3.4 ns derived for this floorplan, and the
placed cells, whose 47,000 three attempts missed. Trials K11
and K12 reached the target only by spending power above release 1.2's
112.21 mW or setup slack under the +0.30 ns kept for the ECO. This run brings
the insertion under its target and pays for it by recovering cell sizes that
setup repair left larger than the paths need. The flow of commit 7609696
(trial K19) is the one signed off below.

Each trial ran the whole flow from the netlist, or from the stage whose
inputs it changed, at eight threads, and was checked with ``signoff run
--only antenna,electrical,slack,clocks,power`` (with ``placement`` for the
cell area from K18 on). Balance target is the mean arrival that the balance
pads the other branches to, at the tree step, by the layout tool's estimates; the sign-off's clock latency is the mean arrival at the port
registers after extraction.

Where the insertion goes
------------------------

A timing of K9's tree-step database (OpenROAD, the flow's wire estimates)
along the clock path of a register of window slot 0, the latest branch:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Output slew (ns)
     - Delay (ns)
   * - port to ``clk_root`` (``clkbuf_16`` under the pin)
     - 0.227
     - 0.356
     - 0.52
   * - ``clk_arm_west_2`` (drives tap 0 and gate feed 0, 1,350 um west, and
       the wide gates)
     - 0.369
     - 0.562
     - 0.68
   * - ``clk_gfeed_0`` (seven window slot gates)
     - 0.062
     - 0.128
     - 0.51
   * - slot 0's gate (``sdlclkp_4``)
     - 0.043
     - 0.225
     - 0.43
   * - the builder's three levels below the gate, 64 registers over 378 um
     - 0.194, 0.053, 0.058
     - 0.307, 0.112, 0.118
     - 0.46, 0.36, 0.28

The trunk takes 1.2 to 1.4 ns to reach the taps and feeds, since each
``clkbuf_16`` drives up to 0.37 pF of wire at the slow corner, and the trees
behind the gates add 1.0 to 1.5 ns where a gate's registers are spread. The
balance pads every other branch up to the latest: on K13's final layout,
taps 0 and 4 took 0.8 and 1.1 ns of delay cells ahead of them (sign-off
parasitics).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Balance target
     - Result
   * - K11 (run 22)
     - K9 with the gates that span more than two tap slices on an arm feed:
       a second ``clkbuf_16`` beside each arm, on the entry, that drives only
       those gates
     - 3.220 ns (window slot 0)
     - clock 3.394 and 0.332 ns, 112.25 mW, setup +0.314 ns; not kept
   * - K13
     - K11 with ``repair_timing -recover_power`` after the tree, ahead of the
       tree step's repair
     - 3.220 ns
     - clock 3.402 and 0.330 ns, 112.13 mW, clock power 11.11 mW, setup
       +0.299 ns (an ingress product), hold +0.019 ns; not kept
   * - K14
     - K13 with the builder's leaves aimed at 0.231 ns of slew instead of the
       libraries' 0.163 ns (``set_max_transition -clock_path 0.30`` during
       the tree step)
     - 3.393 ns
     - later; stopped at the tree step
   * - K15
     - K13 with the leaves aimed at 0.092 ns
     - 4.258 ns
     - later; stopped at the tree step
   * - K16
     - K13 with the branches balanced to 0.05 ns under the latest one
     - 3.170 ns
     - clock 3.356 and 0.351 ns, 112.16 mW, setup +0.355 ns, hold
       +0.026 ns, but cell area 640,612 um2 (release 1.2: 637,635); ECO on
       it (four threads): setup +0.351 ns, frozen passed
   * - K17
     - K16 with the flow's setup margin at 0.10 ns instead of 0.05 ns from
       placement on
     - 3.088 ns
     - clock 3.161 and 0.364 ns, but setup +0.133 ns (output
       ``img_out_data[33]``), 112.23 mW, and an antenna failure at
       ``u_acc3`` ``addr0[0]`` (ratio 1,085 against 400); not kept
   * - K18
     - K16 without the recovery after the tree, with size recovery on global
       routes (below)
     - 3.170 ns
     - clock 3.342 and 0.356 ns, 630,046 um2, 112.02 mW, setup +0.317 ns,
       hold +0.007 ns; but the ECO on it (four threads) left +0.095 ns of
       recovery slack from ``rst_n`` to ``u_peak.u_fifo.write_index[2]`` in
       the shift mode (base: +0.648 ns); not kept
   * - K19
     - K16 with size recovery on global routes
     - 3.170 ns
     - clock 3.354 and 0.343 ns, 632,006 um2, 112.07 mW, setup +0.326 ns,
       hold +0.006 ns; ECO on it at four and at eight threads (below): setup
       +0.326 ns, frozen passed; kept

The leaf slew aim (K14, K15) was tried because the trees behind the gates had
three levels for 64 registers: at 0.231 ns the builder made larger clusters
with slower edges and came out later, and at 0.092 ns it added levels. The
library's aim stays. Both trials were stopped once the tree step's target was
read.

Arm feeds (K11) take the wide gates' wires off the arms, which made the far
west arm and every tap behind it slow. On K9 the window slot gates and the
ingress stage gates stood above every other branch; on K13 the two latest
branches were window slot 0 (64 registers, 3.220 ns) and the ingress stage 2
gate (73 registers, 3.203 ns), with the next at 3.130 ns, while the sign-off's
skew was 0.33 ns against its 0.4 ns target. The balance now pads the other
branches to 0.05 ns under the latest one and leaves the branches above that
as they are (``flow/clock_balance.tcl``): the insertion falls by the share and
the skew rises by at most as much (K13 to K16: 3.402 to 3.356 ns, 0.330 to
0.351 ns). The later branches hold their registers 0.05 ns later than the
rest, which costs hold padding on the paths into them: the hold cells rose
from 32 on K9 to 181 on K16, 829 um2 and 0.05 mW, of which the census finds
148 that the final routes no longer need (``make buffer-census``).

Recovery after the tree (K13) gave 0.12 mW, but it does not keep the slack
margin that it is given: the worst setup slack went from +0.48 to 0.00 ns in
the estimates, so the repair after it sized the worst paths up again, and on
global routes the repair sized 3,043 cells up against 1,775 on K9. K16 ended
at 640,612 um2 of cells, 3,492 um2 over K9 and above release 1.2.

Size recovery on global routes
------------------------------

Repair sizes cells up on the estimates of each stage, and nothing sizes them
down when later stages leave them with slack: on K9, 7,596 cells of the
netlist were larger than synthesis left them, for +21,785 um2, and 4,496 of
those kept 2 ns or more of setup slack at sign-off. ``flow/size_recovery.tcl``
runs after the last repair on global routes: each cell larger than its
synthesized size that keeps at least 1.0 ns of setup slack at its output goes
back to that size; then, up to five passes, any whose output keeps under
0.5 ns or slews over 0.6 ns takes its repaired size again. Every path through
a recovered cell passes that cell's output, so no path falls under the floor;
no buffer is removed and no cell moves. On K19 (global-route estimates)::

  Size recovery: 3965 cells back at their synthesized size
  Size recovery: pass 1, 1290 cells back at their repaired size
  Size recovery: pass 2, 91 cells back at their repaired size
  Size recovery: pass 3, 5 cells back at their repaired size
  Size recovery: pass 4, 1 cells back at their repaired size
  Size recovery: 2578 cells, 8695.8 um2 of cells less; worst setup 0.202 ns (was 0.207), worst hold 0.026 ns (was 0.026), estimates on global routes

On K18, which has no recovery after the tree, the same step recovered 2,311
cells (7,385 um2); K18's base was smaller and used less power, but its ECO
needed 94 buffers and left +0.095 ns on a reset path in the shift mode, so
K19 is kept. The ECO's repair on K19 needed 98 buffers against 49 on K9: the
recovered drivers are weaker where the ECO's new loads hang, which the limit
of 200 cells added or moved still covers.

Census of the final base
------------------------

``make buffer-census`` counts the cells that synthesis did not leave, by what
they serve. This run also corrects its clock class: it knew clock cells only
by the tree builder's names, so the designed trunk, the arm, gate and SRAM
clock feeds and the balance's delay pads fell into other classes, mostly the
SRAM pins and long wires (commit 4f45d62; a cell now counts as clock tree if
it drives a net marked as a clock net). Run 22's base (K9) is recounted with
the corrected census, with its sign-off's power per instance; run 23 is the
K19 trial, with the power of its own sign-off. Slack left means 2 ns or more
of setup slack at ss:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, run 22
     - Cells, run 23
     - Area (um2), run 22
     - Area (um2), run 23
     - Power (mW), run 22
     - Power (mW), run 23
   * - scan enable and test mode trees
     - 402
     - 395
     - 10,677
     - 9,748
     - 0.000
     - 0.000
   * - long wires
     - 964
     - 956
     - 13,213
     - 13,364
     - 0.936
     - 0.930
   * - timing repair, slack left
     - 1,746
     - 1,736
     - 10,556
     - 10,807
     - 0.633
     - 0.627
   * - timing repair, slack short
     - 271
     - 265
     - 2,027
     - 2,076
     - 0.129
     - 0.132
   * - clock tree
     - 1,495
     - 1,486
     - 30,467
     - 30,492
     - 10.390
     - 10.617
   * - image bus
     - 612
     - 584
     - 5,549
     - 5,488
     - 4.761
     - 4.742
   * - SRAM inputs and outputs
     - 663
     - 646
     - 7,620
     - 7,530
     - 1.053
     - 1.049
   * - hold, scan and functional paths
     - 32
     - 181
     - 141
     - 902
     - 0.007
     - 0.050
   * - other classes (resets, enables, fan-outs, window fan-out, scan hops,
       ports, antennas, ties)
     - 1,362
     - 1,405
     - 10,439
     - 10,909
     - 1.664
     - 1.623
   * - all added cells
     - 7,547
     - 7,654
     - 90,688
     - 91,315
     - 19.572
     - 19.771
   * - cells of the netlist resized
     - 7,596
     - 5,682
     - +21,785
     - +16,044
     -
     -

The cells of the netlist that repair left larger fell by 1,914 and their added
area by 5,741 um2; the added cells are 107 more, mostly hold cells (149 more)
behind the branches that the balance now leaves 0.05 ns late, and the four
arm feeds. The clock tree's power rises by 0.23 mW with the arm feeds' wires.

By group, with the sign-off's totals (cell area without the macros; the clock
group is the clock tree class for area and the sign-off's clock power, the
image bus its class, logic the rest; release 1.2's totals for the bar):

.. list-table::
   :header-rows: 1

   * - Group
     - Area (um2), run 22
     - Area (um2), run 23
     - Power (mW), run 22
     - Power (mW), run 23
   * - clock
     - 30,467
     - 30,492
     - 10.86
     - 11.08
   * - image bus
     - 5,549
     - 5,488
     - 4.76
     - 4.74
   * - logic
     - 601,104
     - 596,026
     - 18.91
     - 18.84
   * - macros (est.)
     -
     -
     - 77.41
     - 77.41
   * - total (release 1.2: 637,635 um2, 112.21 mW)
     - 637,120
     - 632,006
     - 111.94
     - 112.07

Against release 1.2 the base has 5,629 um2 less cell area and 0.14 mW less
power. By group against release 1.2 (run 19's groups in run 22), the logic
group's power stays higher, 18.84 against 18.28 mW (run 22: 18.92), because
sizing does the work that buffers did; the clock group (11.08 against
11.21 mW) and the image bus (4.74 against 5.30 mW) fall by more. Against
release 1.3's first base (K9) it has 5,114 um2 less area and
0.13 mW more power, the arm feeds' clock power less what the recovered sizes
saved. Placed cells are 48,901 (K9: 48,794; release 1.2: 52,226), still over
the 47,000 aimed at; run 22 gives what holds them by class, and the hold cells
above add to it.

The channel's worst cut on K19 is 983 nets in the east section (x = 1,908 um)
and 965 in the west one (x = 408 um), under the 1,045 line (``make
channel-cuts``), with no overflow.

Worst paths of the final base
-----------------------------

From ``make timing-record`` on the clean run below. The worst setup paths at
ss run from the correlator's ``frame_start[0]`` into the partial sums of
``g_mac[7]``, ``g_mac[6]`` and ``g_mac[2]`` (+0.326, +0.402 and +0.413 ns),
then ``g_mac[0]``'s energy and correlation sums (+0.417 and +0.428 ns); the
worst hold paths at ff are the ring inputs into ``u_ring.line_data`` (+0.006
and +0.023 ns) and the accumulator port's write data into ``u_acc2``
(+0.025 ns, an SRAM path, estimate); all in the func mode, and the shift mode
keeps +1.262 ns of setup. The SRAM paths (estimates) keep +2.621 ns of setup
from SRAM output to flop at ss and +0.025 ns of hold from flop to SRAM input
at ff (run 22: +1.917 and +0.067).

Whole sign-off
--------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 7609696
(K19) rebuilt the base with a final DEF byte for byte that of the K19 trial::

  Size recovery: 2578 cells, 8695.8 um2 of cells less; worst setup 0.202 ns (was 0.207), worst hold 0.026 ns (was 0.026), estimates on global routes
  Slew ECO: no pin over its limit and hold above the margin after extraction
  Clock pin diodes: 90 added
  scan flush passed on build/vfe/6_final.def
  reset check passed
  clock gate check passed
  PASS  drc          3 of 3 items passed, 1175 s
  figures: ... cell_area_um2=6.3201e+05 wire_length_um=3.4358e+06 power_mw=112.07 period_ns=12.12 setup_slack_ns=0.32632 hold_slack_ns=0.005718 ...
  SIGNOFF PASS vfe: 30 passed; not applicable: frozen, rebuilt, levels, record

and laid the ECO revision on it, proved its netlist equal to the patched RTL
(``make eco-equivalence``) and signed it off::

  ECO: cells added 123 (of which 98 buffers), removed 0, resized 0, moved 0
  grid check: the supply wiring is the base's on every layer
  chain 2  clk        1526 flops  pass
  eco cycle equality passed: 11 runs, 1109790 clk and 336259 ring_clk cycles equal
  figures: ... cell_area_um2=6.3267e+05 wire_length_um=3.4434e+06 power_mw=112.12 period_ns=12.12 setup_slack_ns=0.32634 hold_slack_ns=0.005682 ... eco_cells=121
  SIGNOFF PASS vfe_eco: 31 passed; not applicable: rebuilt, levels, record

The base gives 48,901 placed cells, 632,006 um2 of cells, 3.44 m of signal
wire, setup +0.326 ns at ss, hold +0.006 ns at ff, shift setup +1.262 ns,
clock latency 3.354 ns, skew 0.343 ns and port registers within 0.133 ns of
their mean, 0.86% of static drop and 112.07 mW, of which 11.08 mW clock and
77.41 mW macros (est.); its four planted faults were caught. The ECO revision
adds 121 cells by the sign-off's count (123 by the script's, with the router's
antenna diodes ``ANTENNA_65`` and ``ANTENNA_81``), moves none, and gives
49,024 placed cells, setup +0.326 ns, hold +0.006 ns, shift +1.030 ns, clock
3.356 and 0.347 ns, 112.12 mW, 99.9% of lines and 98.5% of branches, 28 of 30
and 20 of 20 mutants, and five of five planted faults; its frozen check found
no change of ports, pins, pin order, outline, clock tree or met5. Comparing
the frozen check's start and final DEFs, 1,219 nets of the base have new
wiring and 117 nets are new (run 22 by the same count: 1,290 and 72). The
record run renewed ``runs/signoff.csv``, which is committed from that clone.

With the release bars, in the same clone::

  signoff run signoff/vfe.toml --release      ...  PASS  record  18 of 18 items passed
                                                   SIGNOFF PASS vfe: 31 passed; not applicable: frozen, rebuilt, levels
  signoff run signoff/vfe_eco.toml --release  ...  PASS  record  19 of 19 items passed
                                                   SIGNOFF PASS vfe_eco: 32 passed; not applicable: rebuilt, levels
