Run 14: the base revision signed off again, with the designed clock
====================================================================

The base revision of commit 3e7bc61 (frozen RTL, 1.49:1 outline) went through
``make signoff SIGNOFF_ARGS="--record -j 12"``: layout to GDS with the clock
structure of run 13, the chains stitched by clock leaf after the tree, the
repair settings of run 11 and a router reserve of 5% on met1, met2 and met4
and none on met3 (runs/12), then the scan flush, the four-state reset check,
the layout figures, the whole sign-off command and the timing record. The
command's verdict::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  bench        14 of 14 items passed, 57 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  grid         7 of 7 items passed, 122 s
  PASS  coverage     3 of 3 items passed, 179 s
  PASS  crossings    7 of 7 items passed, 184 s
  PASS  placement    4 of 4 items passed, 188 s
  PASS  antenna      1 of 1 items passed, 213 s
  PASS  equiv        6 of 6 items passed, 240 s
  PASS  macros       11 of 11 items passed, 303 s
  PASS  parasitics   3 of 3 items passed, 341 s
  PASS  electrical   19 of 19 items passed, 341 s
  PASS  slack        45 of 45 items passed, 347 s
  PASS  corners      12 of 12 items passed, 353 s
  PASS  gatesim      20 of 20 items passed, 560 s
  PASS  exceptions   3 of 3 items passed, 594 s
  PASS  constrained  19 of 19 items passed, 639 s
  PASS  clocks       16 of 16 items passed, 640 s
  PASS  routing      6 of 6 items passed, 650 s
  PASS  sdc          23 of 23 items passed, 655 s
  PASS  power        4 of 4 items passed, 725 s
  PASS  mutants      2 of 2 items passed, 725 s
  PASS  ir           2 of 2 items passed, 850 s
  PASS  rtl          7 of 7 items passed, 881 s
  PASS  lvs          11 of 11 items passed, 1433 s
  PASS  drc          3 of 3 items passed, 2050 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  SIGNOFF PASS vfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Three layouts failed on the way, each at a cause that the earlier set-up had
hidden:

- Run 14a: the slew ECO before fill stopped with ``u_acc3``'s clock pins at
  0.78 and 0.76 ns of slew against 0.75. The clock balance had sized the SRAM
  buffers down to ``clkbuf_8``, whose wire runs the macro's length to
  ``clk1``. They now keep ``clkbuf_16``.
- Run 14b: the sign-off failed parasitics (24 clock nets without
  parasitics), electrical (``scan_in[2]`` without a port buffer) and slack
  (hold -0.064 ns at ff on a scan hop). The structure's nets had the names of
  their buffers, which a SPEF's name map cannot tell apart, so the sign-off's
  timing saw those nets without wires; they are renamed. The restitch now
  buffers a ``scan_in`` port that meets its first flop, and the slew ECO
  extracts each corner with its own rules and also repairs hold. With the
  nets read, hold needed no repair.
- Run 14c: equiv and rtl failed on 102 registers of ``g_mac[2]``. A layout
  run without the restitch passed equiv and one without the clock balance
  failed, which put the fault in the restitch: it had moved the input of the
  first repeater after a chain's last flop to the new last flop, and that
  repeater also drove the accumulator logic. The chain now leaves at the
  repeater that drives ``scan_out`` alone, and equiv passes on the tree's
  database.

Against run 10
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 14
   * - setup slack, func at ss (ns)
     - +0.849
     - +0.265
   * - hold slack at ff, both modes (ns)
     - +0.088
     - +0.026
   * - setup slack, shift at ss (ns)
     - +2.161
     - +2.354
   * - clock skew, sign-off (ns)
     - 0.258
     - 0.398
   * - port registers from their mean arrival (ns)
     - 0.096
     - 0.162
   * - ``clk`` insertion at ss, ``make layout-figures`` (ns)
     - 2.91 to 3.74
     - 3.08 to 3.83
   * - SRAM clock pins ahead of their pin flops, worst (ns)
     - 0.390
     - 0.323
   * - clock power (mW)
     - 10.0
     - 11.0
   * - power, sustained workload (mW)
     - 110.9
     - 112.6
   * - placed cells
     - 56,707
     - 52,211
   * - hold buffers
     - 2,214
     - 100
   * - cell area (um2)
     - 635,489
     - 644,503
   * - signal wire (m)
     - 3.29
     - 3.46
   * - global route overflow (tracks)
     - 61
     - 5
   * - static IR drop
     - 0.77%
     - 0.77%

The designed tree spreads the register arrivals wider than the builder's own
tree (skew 0.398 ns against 0.258), and func setup slack fell by 0.58 ns; the
worst paths are now the multiply-accumulator sums of ``g_mac[5]`` (below). We
did not measure how much of that loss the spread causes and how much the
placement of this run. The
clock tree's ``clkbuf_16`` cells and the larger cells of setup repair grew
the cell area by 1.4% while the cell count fell by 4,496. Every figure is
within its limit. The global route still ends 5 tracks over, all on the
vertical layers at the mouth of the pin gap after ``u_sample_hi`` (runs/12),
and the detailed route has no violation.

Paths
-----

From ``make timing-record`` on this run (``build/vfe/reports/timing_record.rst``),
the worst five setup paths at ss and hold paths at ff in each mode, and the
SRAM paths apart. The SRAM views are typical-only, so the SRAM figures are
estimates.

.. list-table:: Setup, func, ss_100C_1v60
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Group
     - Through
   * - +0.265
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.energy_previous[35]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac
   * - +0.280
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.energy_newest[35]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac
   * - +0.287
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.correlation[35]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac
   * - +0.371
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.energy_previous[33]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac
   * - +0.387
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.energy_newest[33]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac

.. list-table:: Hold, func, ff_n40C_1v95
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Group
     - Through
   * - +0.026
     - ``u_correlator.operand_previous[3][12]$_DFF_P_/Q``
     - ``u_peak.g_bank[1].upper[4]$_DFF_P_/SCD``
     - clk
     - u_correlator > u_peak/g_bank[1]
   * - +0.033
     - ``u_correlator.g_mac[6].u_mac.energy_previous[18]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[18]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.037
     - ``u_correlator.g_mac[6].u_mac.energy_previous[19]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[19]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.037
     - ``u_correlator.g_mac[6].u_mac.energy_previous[16]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[16]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.041
     - ``u_correlator.g_mac[6].u_mac.energy_newest[7]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].newest_energy[7]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]

.. list-table:: Setup, shift, ss_100C_1v60
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Group
     - Through
   * - +2.354
     - ``rst_n``
     - ``u_beamformer.delay2_valid$_DFF_PP0_/RESET_B``
     - path delay
     - vfe > u_beamformer
   * - +2.381
     - ``rst_n``
     - ``u_beamformer.u_window.held_base[6]$_DFFE_PP0P_/RESET_B``
     - path delay
     - vfe > u_beamformer/u_window
   * - +2.381
     - ``rst_n``
     - ``u_beamformer.u_window.fetching$_DFFE_PP0P_/RESET_B``
     - path delay
     - vfe > u_beamformer/u_window
   * - +2.381
     - ``rst_n``
     - ``u_beamformer.u_window.held_base[7]$_DFFE_PP0P_/RESET_B``
     - path delay
     - vfe > u_beamformer/u_window
   * - +2.381
     - ``rst_n``
     - ``u_beamformer.u_window.remaining[0]$_DFFE_PP0P_/RESET_B``
     - path delay
     - vfe > u_beamformer/u_window

.. list-table:: Hold, shift, ff_n40C_1v95
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Group
     - Through
   * - +0.026
     - ``u_correlator.operand_previous[3][12]$_DFF_P_/Q``
     - ``u_peak.g_bank[1].upper[4]$_DFF_P_/SCD``
     - clk
     - u_correlator > u_peak/g_bank[1]
   * - +0.033
     - ``u_correlator.g_mac[6].u_mac.energy_previous[18]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[18]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.037
     - ``u_correlator.g_mac[6].u_mac.energy_previous[19]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[19]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.037
     - ``u_correlator.g_mac[6].u_mac.energy_previous[16]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[16]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.041
     - ``u_correlator.g_mac[6].u_mac.energy_newest[7]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].newest_energy[7]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]

The SRAM paths were timed in a session of our own for each mode and corner, on the sign-off netlist and parasitics, with the mode's constraints and one corner's cell Liberty. The SRAM views are characterized at the typical corner only (TT, 1.8 V, 25 C), so these slacks mix slow or fast cells with typical macro timing and are estimates.

.. list-table:: SRAM paths (estimates)
   :header-rows: 1

   * - Mode
     - Check
     - Direction
     - Slack
     - Start
     - End
   * - func
     - setup at ss_100C_1v60
     - flop to SRAM input
     - +6.111 (estimate)
     - ``u_beamformer.delay_web$_DFFE_PP_/Q``
     - ``u_delay_odd.u_macro/web0``
   * - func
     - setup at ss_100C_1v60
     - SRAM output to flop
     - +2.306 (estimate)
     - ``u_delay_odd.u_macro/dout0[15]``
     - ``u_delay_odd.dout0[15]$_DFFE_PP_/D``
   * - func
     - hold at ff_n40C_1v95
     - flop to SRAM input
     - +0.090 (estimate)
     - ``u_acc_port.acc_address[3]$_DFF_P_/Q``
     - ``u_acc0.u_macro/addr0[3]``
   * - func
     - hold at ff_n40C_1v95
     - SRAM output to flop
     - +6.324 (estimate)
     - ``u_sample_hi.u_macro/dout1[2]``
     - ``u_sample_hi.dout1[2]$_DFFE_PP_/D``
   * - shift
     - setup at ss_100C_1v60
     - flop to SRAM input
     - +33.991 (estimate)
     - ``u_beamformer.delay_web$_DFFE_PP_/Q``
     - ``u_delay_odd.u_macro/web0``
   * - shift
     - setup at ss_100C_1v60
     - SRAM output to flop
     - +16.246 (estimate)
     - ``u_delay_odd.u_macro/dout0[15]``
     - ``u_delay_odd.dout0[15]$_DFFE_PP_/D``
   * - shift
     - hold at ff_n40C_1v95
     - flop to SRAM input
     - +0.090 (estimate)
     - ``u_acc_port.acc_address[3]$_DFF_P_/Q``
     - ``u_acc0.u_macro/addr0[3]``
   * - shift
     - hold at ff_n40C_1v95
     - SRAM output to flop
     - +20.264 (estimate)
     - ``u_sample_hi.u_macro/dout1[2]``
     - ``u_sample_hi.dout1[2]$_DFFE_PP_/D``

.. list-table:: Worst slack, own session against the sign-off
   :header-rows: 1

   * - Mode
     - Check
     - Own session
     - Sign-off
   * - func
     - setup at ss_100C_1v60
     - +0.264
     - +0.265
   * - func
     - hold at ff_n40C_1v95
     - +0.026
     - +0.026
   * - shift
     - setup at ss_100C_1v60
     - +2.351
     - +2.354
   * - shift
     - hold at ff_n40C_1v95
     - +0.026
     - +0.026
