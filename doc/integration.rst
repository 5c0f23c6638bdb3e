Integration notes
=================

Blackbuck-VFE is delivered as one hardened block, ``vfe``, for the top of the
acquisition chip. These notes give what chip integration needs beyond the
interface note: views, clocks, budgets, power, scan and the ECO revision.

Views
-----

``make handoff`` writes the hand-off views into ``build/vfe/handoff/``: the
GDS, the abstract LEF, the final netlist, Liberty and SPEF at the slow corner
(maximum RC) and at the fast corner (minimum RC), each written in a session
of its own, and the SDC of each mode. None of them is committed; they are
rebuilt from the repository. The Liberty views are written without the SDC's
driving cell, so that no input arc carries it, and leave out the crossings'
``-to`` exceptions, so they can be tighter than the block on those paths.

The SRAM macros have typical Liberty views only. Every timing figure that
involves a macro pin is therefore an estimate, derated by 10% at the slow and
fast corners as the constraints state.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Sinks
   * - ``clk``
     - 12.12 ns
     - 40 ns
     - every flip-flop except the ring node, the clock gates and the ten macros
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - the ring node and the ring side of the write FIFO

The two clocks are asynchronous. The block's own crossings are synchronized
inside it, so the top needs no exception between them other than the bounded
crossing paths that the block's SDC already sets. ``rst_n`` and ``ring_rst_n``
are asynchronous inputs, released inside the block through two-flop
synchronizers. ``test_mode`` bypasses both synchronizers for scan.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Drivers
are taken as ``sky130_fd_sc_hd__buf_2`` and loads as 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``chan_*``
     - west
     - ``clk``
     - 4.8
     - 4.8
   * - ``img_in_*``
     - west
     - ``clk``
     - 6.1
     -
   * - ``img_out_*``
     - east
     - ``clk``
     -
     - 6.1
   * - ``res_*``
     - east
     - ``clk``
     - 4.8
     - 4.8
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - ``ring_clk``
     - 18
     - 18
   * - ``scan_in``, ``scan_out``
     - north
     - both
     - 4.04 (func), 13.33 (shift)
     - 4.04 (func), 13.33 (shift)

The image bus crosses the block in exactly two register stages, the first
near the west edge and the second near the east edge, with no reset.

Power
-----

The block's supply pins are met5 straps of ``VDD`` and ``VSS`` that run west
to east across the whole block, 1.6 um wide at a 27.2 um pitch for each net.
The chip's met5 grid continues them past the west and east edges, and the
static drop is computed with the supply fed at both ends of each strap. Each
macro has its own met5 straps over the met4 sides of its ring. Signals use
met1 to met4 only, so met5 is free for the chip's grid above the block.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate is a
``sky130_fd_sc_hd__sdlclkp`` cell whose test enable is ``scan_en``. The chains
are stitched by location after the first global placement and stitched again
clock leaf by clock leaf once the tree is built, so that few hops join flops
on different leaves:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Both revisions
   * - 0
     - ``clk``
     - 1,524
   * - 1 to 6
     - ``clk``
     - 1,525 each
   * - 7
     - ``ring_clk``
     - 576

The ``clk`` chains hold the six spare flops of the base. The ECO revision
takes two of them for its flags, so its chains are the base revision's.

These lengths are those of the final blocks (``make scan-flush`` and ``make
eco-scan-flush``, run 24). In shift mode both clocks run at 40 ns with
``scan_en`` and ``test_mode`` at 1. No chain ends on a synchronizer's first
stage. In functional operation ``scan_out`` shows the last flip-flop of each
chain.

Channel rate
------------

The block takes an emission in at most 8,700 cycles, the front end's rate,
for every delay table of lines of the image whose delays lie in the
1,024-sample record: at most 8,561 cycles, and 8,544 at the steepest such
table (specification, Throughput). The register ring also accepts
``DELAY_STEP`` values and seeds that describe no line, such as segments that
jump back. The block then holds ``chan_ready`` low for up to 271 cycles before
a channel and takes up to 16,392 cycles an emission, with no beat lost
(interface, Channel stream). The chip's software must therefore load tables of
lines only, or of slopes of at most 16 samples a point.

ECO revision
------------

Both revisions ship, from one checkout. The base revision ignores
``chan_user[1]``. The ECO revision reads it as the emission-abort flag: a
flag on the kept beat at count 8,191 voids its sequence, so the set does not
rotate, the next sequence's first emission overwrites the set, and no result
is sent for it (specification, ECO revision). At the ports the two revisions
differ only in that ``chan_user[1]`` is read and ``CONTROL`` bit 2
(``voided``) reads back a void. Pins, pin order, outline, macros, power grid
and clock tree are those of the base revision, and the sign-off's frozen
check holds them (``signoff/vfe_eco.toml``).

With the flag never set, the ECO revision equals the base revision at every
output port in every cycle over the base bench's eleven runs (``make
eco-cycle-equal``, run 20).

The ECO revision is the base RTL with ``eco/vfe_eco.patch`` applied by
``make eco-rtl``. From release 1.4 on the base carries spare cells, and
``eco/eco_spares.tcl`` (``make eco-layout``) lays the ECO on them by metal and
vias alone: every cell of the base, fill included, keeps its place, and the
sign-off's frozen check keeps the base layers (specification, Spare cells).
Up to release 1.3 the ECO added cells and needed new base masks.

The masks that differ between the two revisions (``make eco-mask-diff``, run
24) are li1, mcon, met1, via, met2, via2, met3, via3 and met4. Every layer
below li1, via4 and met5 are the base revision's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision (run 24)
   * - gates and flip-flops of the patch, by synthesis
     - 11 gates, 2 flip-flops (``make eco-count``)
   * - spare cells used
     - 20 gates and 2 flip-flops for the patch, 9 buffers for long wires and
       one antenna diode
   * - cells added, removed, resized or moved
     - 0 (sign-off ``frozen``)
   * - new flip-flops
     - none: the two flip-flops are spare flops of the base, already on its
       clock taps and scan chains
   * - supply wiring
     - the base revision's on met1 to met5 (``make eco-grid-check``)
   * - equivalence
     - the ECO netlist proved equal to the patched RTL (``make
       eco-equivalence``)

``make handoff`` writes both revisions' views, the base into
``build/vfe/handoff`` and the ECO into ``build/vfe_eco/handoff``: GDS, abstract
LEF, netlist, Liberty and SPEF at the slow and fast corners, the SDC of each
mode and the routed database (``vfe.odb``). The ECO's timing is in runs/24.
