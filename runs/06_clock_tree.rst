Run 6: clock tree
=================

The first tree of the flow, with leaf clusters of at most 20 registers within
60 um, clkbuf_4 leaf drivers and a repeater at most every 250 um, came out far
too deep for the main clock::

  [INFO CTS-0010]  Clock net "clk" has 10688 sinks.
  [INFO CTS-0018]     Created 3250 clock buffers.
  [INFO CTS-0102]  Path depth 17 - 20
  [INFO CTS-0901]  Latency 5681.7 - 6090.5 ps, skew 408.8 ps, largest slew at a register 412.1 ps

Cause
-----

Nine in ten registers of ``clk`` sit behind one of the 151 clock gates, and
several gates clock registers spread along the whole middle channel (the
correlator's and lanes' 185 to 288 register groups). The tree builder balances
every gated branch against the free registers, so each small cluster costs a
level, and the weak leaf drivers on 60 um clusters doubled the leaf count. The
latency then ate half of the period at the slow corner, and the 5% derate on
6 ns of tree left little of the setup budget.

Trials
------

We built trees on the same placed database with one change each and read the
builder's own figures (estimated wires, slow corner, ``clk`` only):

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Buffers
     - Levels
     - Latency (ns)
     - Skew (ps)
   * - leaves of 20 in 60 um, clkbuf_4 leaves, 250 um (first)
     - 3,250
     - 17 to 20
     - 5.68 to 6.09
     - 409
   * - builder's own choices
     - 1,676
     - 12 to 15
     - 3.05 to 3.20
     - 146
   * - leaves of 30 in 80 um, clkbuf_8 and clkbuf_16 only, 500 um
     - 2,097
     - 10 to 12
     - 3.70 to 4.18
     - 477
   * - as above with clkbuf_8 leaves
     - 1,837
     - 11 to 12
     - 3.62 to 4.05
     - 431
   * - clkbuf_16 root, double spacing on the upper half
     - 2,294
     - 12 to 15
     - 3.00 to 3.19
     - 190
   * - as above, gates moved to the centre of their registers
     - 2,261
     - 12 to 15
     - 3.06 to 3.28
     - 224
   * - builder's own choices, gates moved
     - 1,498
     - 12 to 15
     - 3.90 to 4.14
     - 239
   * - skew bound of 150 ps
     - 1,619
     - 11 to 14
     - 2.85 to 2.95
     - 97
   * - skew bound of 150 ps, clock buffers and inverters only
     - 1,380
     - 12 to 15
     - 4.13 to 4.35
     - 221

Moving each clock gate to the centre of its registers did not help, because
the placer already keeps compact gates among their registers and the spread
ones cannot be helped by a move. Restricting the tree to clock cells made it
deeper. The bound on skew gave the shortest and most even tree, so the flow
keeps the builder's topology with that bound, double spacing on the upper half
of the levels, and the tree on met3 and met4.

Result
------

On the routed block (``make layout-figures``, extracted parasitics, slow
corner) ``clk`` reaches its registers and macros between 2.50 and 3.22 ns and
``ring_clk`` between 1.54 and 1.73 ns. The macros are clocked early: their
clock pins see 2.50 to 3.06 ns and the flops at their pins 3.01 to 3.16 ns, at
most 0.353 ns apart (``u_delay_even``). The tree has no skew target of its own
for the macros, and that spread is left as it is while the sign-off shows no
miss on those paths.

Left over
---------

The tree is the builder's topology with our bounds, not a trunk of our own
placement. A designed trunk from the north pin down the pin gap and along the
channel was not tried.
