Run 10: whole sign-off passes
=============================

The build of commit c2c5f5f, with the frozen outline, the slew ECO before
fill (the whole sign-off of run 9b found two slews) and the straps cut out of the macro halos
(run 9), went through ``make signoff SIGNOFF_ARGS=--record`` from the sources: synthesis,
layout to GDS, the scan flush and four-state reset check on the final
netlist, the layout figures, and the whole sign-off command. The command's
summary::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 15 s
  PASS  bench        14 of 14 items passed, 40 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  placement    4 of 4 items passed, 175 s
  PASS  coverage     3 of 3 items passed, 182 s
  PASS  antenna      1 of 1 items passed, 192 s
  PASS  macros       11 of 11 items passed, 192 s
  PASS  crossings    7 of 7 items passed, 196 s
  PASS  equiv        6 of 6 items passed, 239 s
  PASS  parasitics   3 of 3 items passed, 249 s
  PASS  electrical   19 of 19 items passed, 250 s
  PASS  slack        45 of 45 items passed, 257 s
  PASS  corners      12 of 12 items passed, 259 s
  PASS  gatesim      20 of 20 items passed, 401 s
  PASS  exceptions   3 of 3 items passed, 434 s
  PASS  clocks       16 of 16 items passed, 436 s
  PASS  constrained  19 of 19 items passed, 436 s
  PASS  sdc          23 of 23 items passed, 443 s
  PASS  mutants      2 of 2 items passed, 459 s
  PASS  power        4 of 4 items passed, 507 s
  PASS  routing      6 of 6 items passed, 567 s
  PASS  ir           2 of 2 items passed, 666 s
  PASS  rtl          7 of 7 items passed, 714 s
  PASS  lvs          11 of 11 items passed, 1150 s
  PASS  drc          3 of 3 items passed, 1817 s
  N/A   levels       no macro is a hardened block with a gds a
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.c
  SIGNOFF PASS vfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slew ECO found two pins over the limit after extraction, repaired them,
and needed two more rounds for the three pins its own new buffers brought::

  Slew ECO: round 1, 2 pins over their limits
  Slew ECO: round 2, 3 pins over their limits
  Slew ECO: round 3, 3 pins over their limits
  Slew ECO: no pin over its limit after extraction

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (first whole run)
     - Run 10
   * - worst setup slack, func at ss
     - met, figure not kept
     - +0.849 ns
   * - worst hold slack, both modes at ff
     - met, figure not kept
     - +0.088 ns
   * - slew over the 0.75 ns limit
     - 571 pins (scan enable)
     - none
   * - DRC
     - 2 (m5.2)
     - 0
   * - placed cells
     - 54,733
     - 56,707
   * - cell area
     - 625,743 um2
     - 635,489 um2
   * - clock skew, port registers to mean
     - not kept
     - 0.258 ns, 0.096 ns
   * - static IR drop
     - 0.76%
     - 0.77% (13.9 mV)
   * - power, sustained workload
     - 111 mW
     - 110.9 mW

From ``make layout-figures`` on the same build: ``clk`` reaches its sinks
between 2.91 and 3.74 ns at ss (derates included), ``ring_clk`` between 1.84
and 2.09 ns, and each macro's clock pins lead the flops at its pins by at
most 0.390 ns. Placement starts at 44.8% of the core less macros and halos
and ends at 47.8%.

Not judged here
---------------

The global route ends with 61 tracks over on 59 edges; only the detailed
route is judged, and it is clean. The placed cell count and the outline's
aspect are misses against the plan that the command does not judge (README).
