Run 24: spare cells in the base, and the ECO revision by metal alone
===================================================================

Release 1.3's ECO revision added 121 cells to the base, so it needed new base
masks. This run puts spare cells into the base revision and lays the ECO on
them by metal and vias alone: every cell of the base, fill included, stays
where it was. The flow of commit 2cb6871 (base trial S9, ECO trial E7) is the
one signed off below.

Why the release 1.3 ECO needed 98 buffers
-----------------------------------------

The figures come from a reading of release 1.3's ECO log, its cone patch and
both routed DEFs (our own DEF parser; no timing was run for this part):

- The "98 buffers" are 95 buffers that the script's repair inserted and three
  open-output load cells of the router's antenna repair. The repair also sized
  up eight of the patch's gates. No setup or hold buffer was added.
- Only 13 of the 95 sit on nets that carry an ECO pin, one a net, all for
  slew. Before repair the block had 58 slew and load misses at the 0.71 ns aim
  on 17 nets, every one with an ECO pin: wires of 185 to 651 um from X1 gates
  or the ports' ``buf_1`` input buffers (``chan_valid`` 2.74 ns over 512 um,
  ``chan_user[1]`` a bare port with 651 um to the count test).
- The other 82 went onto 79 base nets without an ECO pin that were within the
  limit: the repair aims 10% under the limit, and a dont_touch driver does not
  keep buffers off its net.
- The new flops were pulled to the reset mux (a net of two pins, so the rule
  that large nets do not pull missed it): the log's 612 and 555 um are
  distances from that point. They ended 139 and 90 um from their clusters.

The patch's cones, on release 1.3's base:

.. list-table::
   :header-rows: 1

   * - Cluster
     - What the patch does there
     - Centroid (um)
   * - west edge
     - reads ``chan_user[1:0]`` and ``chan_valid`` (three ports, ``head_last``)
     - (19, 742)
   * - ingress count
     - tests the count, holds the flag
     - (685, 841)
   * - sequence control
     - voids the sequence end, clears the held flag
     - (953, 580)
   * - bridge registers
     - decodes the clear, reads back ``CONTROL.voided``
     - (895, 937)

The count lies 765 um east of the ``chan_*`` pins, 529 um from the sequence
control, which lies 416 um from the bridge. Four ECO nets cross between them:
the held flag, the clear coming back, ``CONTROL.voided`` and the status clear.

The spare plan
--------------

The specification's Spare cells section gives the plan and its derivation
(``make spare-plan``). Groups stand at four sites found by query, buffer
groups on the lines between them and a grid at a 230 um pitch. On S7:

.. list-table::
   :header-rows: 1

   * - Groups
     - Count
     - Cells
     - Area (um2)
   * - full (port, ingress, sequence, config)
     - 4
     - 98
     - 768
   * - buffer
     - 3
     - 12
     - 64
   * - grid
     - 39
     - 234
     - 1,171
   * - total
     - 46
     - 344
     - 2,003

Their leakage in the typical Liberty is about 1 nW in all. No spare output
switches, but the six spare flops are clocked: the sign-off's power analysis of
the kept base (S9) gives the spares 0.023 mW, almost all of it the internal
power at those flops' clock pins (3.9 uW each), and ``make buffer-census``
counts them as a class of their own (344 cells, 2,003 um2, 0.023 mW).

Base trials
-----------

Each base trial ran the flow from the stage it changed at eight threads and
was checked with ``signoff run --only`` (antenna, electrical, slack, clocks,
power, placement, structure; slack and clocks alone for S4, S6 and S8).
Release 1.3 (run 23) had setup +0.326 ns and skew 0.343 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - S1
     - spares after global placement; the ECO room's padding kept
     - stopped at global route: the padding of ``u_seqctl``'s cells overlapped
       two fixed spares (DPL-0033); the spare diodes were tied, which the plan
       forbids. Both fixed for S2.
   * - S2
     - ECO room removed
     - seven checks pass; setup +0.290 ns (ingress weight multiplier)
   * - S3
     - config site on the bridge registers; setup margin 0.10 ns
     - setup +0.298 ns, skew 0.448 ns; the port group's two flops sat on the
       west edge's latest leaves (3.447 ns against a mean of 3.175)
   * - S4
     - no flop in the port group
     - setup +0.266 ns, skew 0.379 ns
   * - S5
     - the slew ECO sizes the drivers of the ECO's reads to 0.55 ns
     - no read was over 0.55 ns, so S5 equals S4
   * - S6
     - setup margin back to 0.05 ns (run 23's K17 had shown 0.10 worse)
     - setup +0.255 ns (ingress weight multiplier again)
   * - S7
     - one sizing round on extracted wires against 0.25 ns, before the slew
       ECO's rounds
     - seven checks pass; setup +0.375 ns, hold +0.013 ns, skew 0.444 ns,
       latency 3.283 ns, 628,349 um2, 111.87 mW; skew over its 0.4 ns target
   * - S8
     - S7 with the clock balance's skew share at 0 (every branch padded to
       the latest)
     - skew 0.480 ns, latency 3.355 ns; not kept
   * - S9
     - S7 with the clock trim on extracted wires after routing
       (``flow/clock_trim.tcl``): two resizes in tap 2's tree
     - seven checks pass; skew 0.376 ns, latency 3.297 ns, setup +0.375 ns,
       hold +0.015 ns, 49,560 cells, 628,333 um2, 111.84 mW. Kept.

The layout tool's own extraction read S6's worst endpoints 0.15 to 0.25 ns
lower than the sign-off does (the ingress multiplier endpoint at +0.110 ns
against +0.255; the worst, a correlator endpoint, at +0.061 against +0.303),
so S7's round sizes every endpoint that reads under 0.25 ns there.

S7's skew stayed over its derived 0.4 ns target, and padding the other
branches further (S8) widened it. On S7's final database with the sign-off's
slow-corner parasitics, the register arrivals were timed twice, once on the
estimated wires that the balance works on and once on the extraction
(a session of the layout tool of our own, not kept in the repository). The window-slot
branches behind the west gate feed gained 0.49 ns from the one to the other,
the free branch of tap 2 0.22 ns: the arm that feeds the slots drives 1,340 um
of routed wire to ``clk_gfeed_0``, whose input slew reads 0.56 ns extracted
against 0.42 estimated, and each stage behind it is slower for it. The latest
registers (window slots 1 and 3, 3.73 ns on that timing) and the earliest
(tap 2's ``delay2_select``, 3.26 ns) lie in branches that the balance had
brought to one mean on estimates. S9 therefore resizes clock cells below the
trunk after routing, on the layout's own extraction, until the spread is
within 0.36 ns there (specification, Clock tree). On S7 that extraction read
0.424 ns; S9's trim downsized tap 2's first inverter (``inv_16`` to
``inv_8``) and one of its leaf buffers (``buf_16`` to ``buf_4``), which
brought it to 0.347 ns after routing again, and the sign-off read 0.376 ns.

The metal-only ECO
------------------

``eco/eco_spares.tcl`` maps the patch's 20 gates and two flops onto free
spares of the same function, the most anchored first, each to the nearest free
spare to where its pins pull it, with a full group's spare preferred within a
gate's reach. A base net pulls three times as hard as a new one. It breaks the
spares' tie connections, wires them, hangs loads beyond a driver's reach on
spare buffers, routes only the touched nets, hooks a spare diode on any net
over its antenna ratio, and judges slew at 0.71 ns, setup and hold on its own
extraction. No cell is added, removed, resized or moved; the script counts
every cell of the base, fill included.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Own extraction, 0.71 ns aim
   * - E1
     - first mapping; a base net's new load buffered from its nearest pin
     - 25 slew and load misses
   * - E2
     - full groups first
     - 22 misses
   * - E3
     - a first buffer may stand anywhere within the driver's reach
     - 21 misses
   * - E4
     - a full group's spare only within a gate's reach of the nearest one
     - 21 misses, on ``u_seqctl.overwrite``: its flop stood 610 um from the
       spare that read it
   * - E5 (on S6)
     - base nets pull three times as hard; the reset tree searched whole
     - no miss; 9 spare buffers; partial sign-off passes, frozen included
   * - E6 (on S7)
     - the same script on S7
     - no miss; setup +0.232 ns and hold +0.035 ns by this extraction, as the
       base
   * - E7 (on S9)
     - the same script on the kept base; 0.005 ns of setup noise allowed
       against the base
     - no miss; one net over its antenna ratio takes a spare diode. Without
       the allowance the script stopped at setup +0.249 ns against the
       base's +0.250 ns, on the ingress weight multiplier, a base path with
       no ECO pin beside the rerouted nets

E7, the signed-off ECO, uses 22 spares for the patch (20 gates, 2 flops), 9
spare buffers and one spare diode (``reports/eco_spares.txt``; the distance is
from the spare to the mean of the other cells on its nets):

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - Farthest from its logic (um)
   * - port
     - two ``buf_8`` (``chan_user[1]`` carried 825 um east to the ingress
       count, ``chan_user[0]`` 295 um)
     - 825
   * - ingress
     - and4, and3, nand4, o32a, or3, nand2, inv, two ``buf_8``, the diode
       for ``spare_ingress_12``'s input
     - 295
   * - sequence
     - nand2 x 2, and2, a21oi, o21ai, the held flag's flop, a ``buf_8``
     - 235
   * - config
     - a31o, nor2 x 2, and3, nand2 x 2, nor2b, inv, ``CONTROL.voided``'s
       flop, two ``buf_8``
     - 161
   * - buffer and grid
     - a ``buf_4`` on the line from the sequence group, one on the west edge
       for ``chan_valid``
     - 148

``make eco-mask-diff`` compares the two GDS layer by layer: li1 (67/20), mcon
(67/44), met1 to met4 (68/20 to 71/20) and via to via3 (68/44 to 70/44)
differ, 9 of the 52 layers, with 212 to 1,488 placements a layer that differ
(vias, since no cell moved) and up to 535 of the top cell's own shapes (the whole run below); no
base layer and neither via4 nor met5 does.

The script's judgement was seen to fail on its planted case (``make
eco-layout-bad``: with a gate's reach beyond the die no spare buffer is taken,
and the script stops on the slew aim with the failing pins listed).

Worst paths of both revisions
-----------------------------

From ``make timing-record`` on the whole run below; the two revisions give
the same worst paths, with slacks within 0.001 ns of each other except in
shift mode. The worst setup paths at ss run inside the correlator's
``g_mac[0]`` into its energy and correlation sums (+0.375 and +0.382 ns), then
from ``frame_start[0]`` into the partial sums of ``g_mac[7]`` and ``g_mac[2]``
(+0.386 to +0.394 ns); no path through a spare is among them. The worst hold
paths at ff are the ``chan_data`` inputs into ``u_ingress.skid_data``
(+0.015 ns), in both modes. Shift mode keeps +0.557 ns of setup on the base
(+0.515 ns on the ECO), on ``rst_n`` into the peak unit's asynchronous resets.
The SRAM paths (estimates) keep +2.395 ns of setup from SRAM output to flop at
ss and +0.056 ns of hold from flop to SRAM input at ff (ECO: +2.396 and
+0.056).

Sign-off
--------

A first whole ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 22df41e (S7 and E6) gave SIGNOFF PASS on both revisions (base 30
checks, ECO 31), but with the skew at 0.444 ns over its target, so S9 and E7
followed. One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 2cb6871 (S9 and E7) rebuilt both revisions, with a final base DEF byte
for byte that of the S9 trial::

  Clock trim: 10674 registers, 3.216 to 3.640 ns, spread 0.424 ns against 0.360, clock pin slew 0.188 ns
  Clock trim: 2 cells resized, 3.291 to 3.640 ns, spread 0.348 ns, clock pin slew 0.188 ns
  Clock trim: after routing, 3.292 to 3.639 ns, spread 0.347 ns
  Slew ECO: no pin over its limit and hold above the margin after extraction
  Clock pin diodes: 98 added
  scan flush passed on build/vfe/6_final.def
  reset check passed
  clock gate check passed
  figures: ... cell_area_um2=6.2833e+05 wire_length_um=3.4449e+06 power_mw=111.84 period_ns=12.12 setup_slack_ns=0.3746 hold_slack_ns=0.014815 ...
  SIGNOFF PASS vfe: 30 passed; not applicable: frozen, rebuilt, levels, record

and laid the ECO revision on it, proved its netlist equal to the patched RTL
(``make eco-equivalence``) and signed it off::

  ECO: spares used: 22 for the patch, 9 buffers, 1 diodes
  ECO: cells added 0, removed 0, resized 0, moved 0
  ECO: metal-only patch meets the slew aim, setup and hold on its own extraction
  grid check: the supply wiring is the base's on every layer
  mask diff: 9 of 52 layers differ
  the ECO script stopped the patch without spare buffers, as expected
  scan flush passed on build/vfe_eco/6_final.def
  reset check passed
  eco cycle equality passed: 11 runs, 1109790 clk and 336259 ring_clk cycles equal
  figures: ... cell_area_um2=6.2833e+05 wire_length_um=3.4515e+06 power_mw=111.87 period_ns=12.12 setup_slack_ns=0.3746 hold_slack_ns=0.014895 ... eco_cells=0
  SIGNOFF PASS vfe_eco: 31 passed; not applicable: rebuilt, levels, record

The base gives 49,560 placed cells, 628,333 um2 of cells, 3.44 m of signal
wire, setup +0.375 ns at ss, hold +0.015 ns at ff, shift setup +0.557 ns,
clock latency 3.297 ns, skew 0.376 ns and port registers within 0.126 ns of
their mean, 0.86% of static drop and 111.84 mW, of which 10.85 mW clock and
77.41 mW macros (est.); 99.7% of lines and 98.3% of branches, 28 of 30 and
20 of 20 mutants, and its four planted faults were caught. The ECO revision
adds, removes, resizes and moves no cell by the sign-off's count; its frozen
check finds no change of ports, pins, pin order, outline, clock tree, base
layers or met5, and 180 nets of the base with new wiring. It gives the same
49,560 cells, setup +0.375 ns, hold +0.015 ns, shift +0.515 ns, clock
3.297 ns and 0.375 ns, 111.87 mW, 99.9% of lines and 98.5% of branches,
28 of 30 and 20 of 20 mutants, and five of five planted faults. The record run
renewed ``runs/signoff.csv``, which is committed from that clone.

With the release bars, in the same clone::

  signoff run signoff/vfe.toml --release      ...  PASS  record  18 of 18 items passed
                                                   SIGNOFF PASS vfe: 31 passed; not applicable: frozen, rebuilt, levels
  signoff run signoff/vfe_eco.toml --release  ...  PASS  record  19 of 19 items passed
                                                   SIGNOFF PASS vfe_eco: 32 passed; not applicable: rebuilt, levels

``make ci`` passed on a clean clone of commit 8c03a4a with an empty HOME, in
about ten minutes.

What was not checked
--------------------

- The ECO script's judgement and the clock trim use the layout's own
  extraction; only the sign-off's timing of the final databases stands as the
  figure.
- No late fix other than this ECO was laid on the spares; the grid's pitch and
  the buffer groups' spacing are derived (specification, Spare cells), not
  tried on a second patch.
- The estimate-against-extraction comparison of S7's clock arrivals was a
  session of our own on the final database, not a script of the repository.
- The six spare flops without the ECO are checked by the scan flush and the
  sign-off's structure check only: their outputs are open.
