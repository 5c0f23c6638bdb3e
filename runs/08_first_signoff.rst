Run 8: first whole sign-off
===========================

The first routed block (run 7 settings, flow SDC equal to the ``func`` mode)
went through the whole sign-off command once. Of 30 checks, 26 passed; every
timing check passed in both modes at both corners, and so did placement,
grid, antenna, routing, power, IR drop (0.76% at 111 mW), LVS and the
simulations of the final netlist. Four failed::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 440 crossings with no [[crossing]] entry
  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 571 pins over; worst u_correlator.g_mac[7].u_mac.u_gate_energy_previous.u_cell/SCE 1.237 ns (at most 0.75)
  FAIL  drc          3 of 4 items passed
        fail rule/m5.2: 2 of 'm5.2 : min. m5 spacing : 1.6um' at (1416.45, 15.17) in vfe, (1411.09, 11.77) in vfe
  FAIL  record       (no runs/signoff.csv yet)

Causes and fixes
----------------

- Scan enable. The flow read the ``func`` constraints, which hold
  ``scan_en`` at 0 by case analysis, so repair saw a constant net and never
  buffered it: one port drove every scan flop and clock gate. The flow now
  reads its own mode file in which ``scan_en`` and ``test_mode`` are free and
  timed as ``clk`` inputs with a third of the period. Repair then builds the
  ``scan_en`` tree and also fixes hold on the shift paths. The sign-off modes
  are unchanged.
- Macro met5 straps. The straps laid over the ring sides of ``u_acc5`` and
  ``u_delay_even`` face each other across their gap 1.0 um apart in y, the
  same net on each side. The strap script cut back only straps of different
  nets. It now also cuts same-net straps that miss each other by less than
  the spacing.
- Crossings. The configuration listed none. Each is now listed by scheme:
  the two resets, the Gray pointers and toggles through three stages, the
  two reset indicators through two, and the FIFO words, read address and
  read answer as qualified data.
- Record. The next whole run is made with ``--record``.

The router's own report had shown the two m5.2 places as met5 spacing
markers, which the routing check leaves to the rule deck.
