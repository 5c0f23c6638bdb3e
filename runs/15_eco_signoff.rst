Run 15: the ECO revision signed off
===================================

The ECO revision (emission-abort flag on ``chan_user[1]``) was laid into run
14's routed base database by ``make eco-layout`` at commit c624ed5, and
signed off with ``signoff run signoff/vfe_eco.toml --record``. The project's
own checks on the result all passed: ``make eco-equivalence`` (the ECO
netlist equals the patched RTL), ``make eco-grid-check`` (supply wiring the
base's on met1 to met5), ``make eco-scan-flush`` (eight chains, 0 and 2 one
flop longer) and ``make reset-x`` on the ECO netlist. The command's verdict::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 15 s
  PASS  bench        16 of 16 items passed, 37 s
  PASS  structure    6 of 6 items passed, 65 s
  PASS  grid         7 of 7 items passed, 87 s
  PASS  crossings    7 of 7 items passed, 156 s
  PASS  placement    4 of 4 items passed, 164 s
  PASS  antenna      1 of 1 items passed, 180 s
  PASS  coverage     3 of 3 items passed, 184 s
  PASS  parasitics   3 of 3 items passed, 219 s
  PASS  electrical   19 of 19 items passed, 219 s
  PASS  slack        45 of 45 items passed, 228 s
  PASS  corners      12 of 12 items passed, 239 s
  PASS  macros       11 of 11 items passed, 243 s
  PASS  equiv        6 of 6 items passed, 256 s
  PASS  gatesim      24 of 24 items passed, 401 s
  PASS  exceptions   3 of 3 items passed, 433 s
  PASS  constrained  19 of 19 items passed, 434 s
  PASS  clocks       16 of 16 items passed, 435 s
  PASS  frozen       7 of 7 items passed, 440 s
  PASS  sdc          23 of 23 items passed, 441 s
  PASS  power        4 of 4 items passed, 480 s
  PASS  mutants      2 of 2 items passed, 504 s
  PASS  routing      6 of 6 items passed, 664 s
  PASS  ir           2 of 2 items passed, 693 s
  PASS  rtl          7 of 7 items passed, 778 s
  PASS  lvs          11 of 11 items passed, 1181 s
  PASS  drc          3 of 3 items passed, 1876 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO script
--------------

From the ECO's layout log::

  ECO cones: 24806 endpoints, 15 changed
  ECO cones: 10 registers served by 4 base pins moved onto new signals
  ECO cones: 1 registers patched on their base next state, 2 new registers, 20 new gates, 29 base nets reused (16 proved by the solver in 229 queries)
  ECO: u_ingress.abort_held$_DFFE_PP0P_ on chain 0 between u_ingress.stage1_write$_DFF_PP0_ and u_ingress.store_select_n$_DFF_PP1_, 2.0 um of scan wire added
  ECO: u_seqctl.voided$_DFFE_PP0P_ on chain 2 between u_correlator.final_read_delay\[0\]$_DFF_PP0_ and u_peak.u_fifo.credits\[3\]$_DFFE_PP1P_, 6.7 um of scan wire added
  ECO: 6_final has 56 slew and load violations, setup WNS -1.315 ns, hold WNS 0.045 ns
  ECO: repair round 1 changed 48 cells
  ECO: 6_final has 0 slew and load violations, setup WNS 0.137 ns, hold WNS 0.044 ns
  ECO: cells added 74 (of which 47 buffers), removed 0, resized 0, moved 0

The held flag sits in ingress, so its wire to the sequence control runs from
the west strip to the middle of the channel; most of the buffers are on that
wire and on the clear that comes back. The first sign-off of this ECO found
two of those buffers' pins at 0.756 ns of slew against 0.75, where the ECO's
own extraction read them under the limit, so the script now judges and
repairs the ECO against 0.71 ns; that added 28 buffers. The sign-off counts
70 cells added and none moved (its antenna diodes and the script's differ by
four), against the goal of 200.

Against the base
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 14)
     - ECO (run 15)
   * - setup slack, func at ss (ns)
     - +0.265
     - +0.261
   * - hold slack at ff (ns)
     - +0.026
     - +0.026
   * - setup slack, shift at ss (ns)
     - +2.354
     - +2.335
   * - clock skew (ns)
     - 0.398
     - 0.398
   * - power, sustained workload (mW)
     - 112.6
     - 112.6
   * - placed cells
     - 52,211
     - 52,285
   * - cell area (um2)
     - 644,503
     - 644,964
   * - signal wire (m)
     - 3.46
     - 3.47
   * - nets routed again (sign-off ``frozen``)
     -
     - 1,302
   * - lines and branches covered
     - 99.7%, 98.3%
     - 99.9%, 98.5%
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The router moved neighbouring wires too, so 1,302 nets were routed again for
64 that the ECO touched; met5 and the supply wiring are unchanged.

Paths
-----

From ``make timing-record`` on this run. The SRAM views are typical-only, so
the SRAM figures are estimates.

.. list-table:: Setup, func, ss_100C_1v60
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Group
     - Through
   * - +0.261
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.energy_previous[35]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac
   * - +0.277
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.energy_newest[35]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac
   * - +0.284
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.correlation[35]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac
   * - +0.367
     - ``u_correlator.g_mac[5].u_mac.partial_low[20]$_DFF_P_/Q``
     - ``u_correlator.g_mac[5].u_mac.energy_previous[33]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[5]/u_mac
   * - +0.384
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
   * - +0.032
     - ``u_correlator.g_mac[6].u_mac.energy_previous[18]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[18]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.036
     - ``u_correlator.g_mac[6].u_mac.energy_previous[19]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[19]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.037
     - ``u_correlator.g_mac[6].u_mac.energy_previous[16]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[16]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.040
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
   * - +2.335
     - ``rst_n``
     - ``u_beamformer.delay2_valid$_DFF_PP0_/RESET_B``
     - path delay
     - vfe > u_beamformer
   * - +2.362
     - ``rst_n``
     - ``u_beamformer.u_window.held_base[6]$_DFFE_PP0P_/RESET_B``
     - path delay
     - vfe > u_beamformer/u_window
   * - +2.362
     - ``rst_n``
     - ``u_beamformer.u_window.fetching$_DFFE_PP0P_/RESET_B``
     - path delay
     - vfe > u_beamformer/u_window
   * - +2.362
     - ``rst_n``
     - ``u_beamformer.u_window.held_base[7]$_DFFE_PP0P_/RESET_B``
     - path delay
     - vfe > u_beamformer/u_window
   * - +2.362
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
   * - +0.032
     - ``u_correlator.g_mac[6].u_mac.energy_previous[18]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[18]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.036
     - ``u_correlator.g_mac[6].u_mac.energy_previous[19]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[19]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.037
     - ``u_correlator.g_mac[6].u_mac.energy_previous[16]$_DFF_P_/Q``
     - ``u_peak.g_scan[6].previous_energy[16]$_DFF_P_/D``
     - clk
     - u_correlator/g_mac[6]/u_mac > u_peak/g_scan[6]
   * - +0.040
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
     - +6.101 (estimate)
     - ``u_beamformer.delay_web$_DFFE_PP_/Q``
     - ``u_delay_odd.u_macro/web0``
   * - func
     - setup at ss_100C_1v60
     - SRAM output to flop
     - +2.067 (estimate)
     - ``u_delay_odd.u_macro/dout0[7]``
     - ``u_delay_odd.dout0[7]$_DFFE_PP_/D``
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
     - +33.980 (estimate)
     - ``u_beamformer.delay_web$_DFFE_PP_/Q``
     - ``u_delay_odd.u_macro/web0``
   * - shift
     - setup at ss_100C_1v60
     - SRAM output to flop
     - +16.007 (estimate)
     - ``u_delay_odd.u_macro/dout0[7]``
     - ``u_delay_odd.dout0[7]$_DFFE_PP_/D``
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
     - +0.260
     - +0.261
   * - func
     - hold at ff_n40C_1v95
     - +0.026
     - +0.026
   * - shift
     - setup at ss_100C_1v60
     - +2.332
     - +2.335
   * - shift
     - hold at ff_n40C_1v95
     - +0.026
     - +0.026
