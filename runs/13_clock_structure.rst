Run 13: a clock structure from the data flow
============================================

Run 10's ``clk`` tree was the tree builder's own topology under our bounds:
12 to 15 levels, 1,494 tree cells, 2.91 to 3.74 ns of insertion at the slow
corner, and the SRAM clock pins up to 0.390 ns ahead of the flops at their
pins. ``flow/clock_structure.tcl`` now lays out the top of the tree itself
(specification, Clock tree): a root under the pin, the entry down the pin gap,
eight taps along the channel fed in pairs, the clock gates at the centroids of
their registers, and a buffer for each SRAM. The builder builds only below the
taps, and ``flow/clock_balance.tcl`` pads the tap branches to one arrival and
hangs each SRAM buffer on the tree net that matches its pin flops.

Trials
------

Both trees were built on run 10's placement and measured the same way (slow
corner, 5% derates; placement estimates at the tree, global routes after it).
Power is ``report_power`` with its default activity, so it compares the two
trees but not with a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder, tree
     - Structure, tree
     - Builder, global route
     - Structure, global route
   * - levels, port to register
     - 13 to 16
     - 7 to 11
     - 13 to 16
     - 7 to 11
   * - tree cells on ``clk``
     - 1,393
     - 1,288
     - 1,393
     - 1,288
   * - insertion, early min and late max (ns)
     - 3.20 / 3.63
     - 2.87 / 3.40
     - 3.31 / 3.96
     - 3.07 / 3.88
   * - spread of register arrivals (ns)
     - 0.088
     - 0.227
     - 0.293
     - 0.486
   * - SRAM clock pin against its pin flops, worst (ns)
     - 0.357
     - 0.200
     - 0.452
     - 0.308
   * - clock power, default activity (mW)
     - 13.5
     - 15.6
     - 14.7
     - 16.7

Two things did not serve and were left out. A trunk that halves the channel
at each level gave equal wires but 0.6 to 0.8 ns more insertion. Double
spacing on the trunk nets made them detour further in the crowded channel:
without it the spread fell from 0.56 to 0.49 ns and the SRAM skew from 0.364
to 0.308 ns, so the trunk has no non-default rule. The builder's own double
spacing below the taps stays.

Tool trouble: listing taps and gated nets in one ``-clk_nets`` call builds
each net alone and does not balance them (register arrivals from 0.72 to
4.00 ns), so the gated trees are built in a first call and the taps in the
flow's own. With inverters allowed, the stock inverter repair copied them
next to the registers, so the gated trees are built with buffers only.

On the final block
------------------

In the first layout of this set-up (run 14a) the SRAM buffers had been sized
down to ``clkbuf_8``, and the pins at the far end of ``u_acc3`` came to 0.78
and 0.76 ns of slew after extraction, over the 0.75 ns limit, which the slew
ECO cannot repair on a clock net. The SRAM buffers now keep ``clkbuf_16``
(run 14b). The figures of the signed-off block are in runs/14 and the README.

What the structure costs: the long arms detour in the channel, and the
register arrivals spread wider than under the builder's own tree, which
balances every branch against every other. What it gains: five fewer levels,
less insertion for the derate to act on, SRAM clock pins within 0.31 ns of
their flops, and a tree whose top can be read off the floorplan.
