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
are stitched by location after the first global placement:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - 1,524 each
   * - 7
     - ``ring_clk``
     - 576

These lengths are those of the placed block (``make scan-flush`` on the
placed DEF). In shift mode both clocks run at 40 ns with ``scan_en`` and
``test_mode`` at 1. No chain ends on a synchronizer's first stage. In
functional operation ``scan_out`` shows the last flip-flop of each chain.

ECO revision
------------

The base revision ignores ``chan_user[1]``, the reserved emission-abort flag.
The ECO revision voids a sequence whose emission ends with the flag: the set
does not rotate, the next sequence's first emission overwrites the set, and no
result is sent for it. Its pins, macros, power grid and clock tree are those
of the base revision.
