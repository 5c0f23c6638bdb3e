Run 17: release 1.1 from a clean checkout
=========================================

Release 1.1 was built and signed off the way a new user would do it: one
``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 3c3ce40,
beside the locked limits, with an empty build folder. It synthesized the
frozen RTL, laid out the base revision on the 1.59:1 floorplan of run 16,
laid the ECO into its routed database, ran the project's own checks on both
and the whole sign-off of each, and wrote ``runs/signoff.csv``. Then
``signoff run --release`` ran on each revision in the same clone, one at a
time. The clean run's base DEF is byte for byte the one that run 16 built in
the working folder (placement, global route and final DEF compared).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision (run 16)
     - ECO revision (run 17)
   * - verdict of the record run
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed, ``frozen`` among them
   * - verdict with ``--release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - func setup at ss, hold at ff (ns)
     - +0.858, +0.040
     - +0.858, +0.039
   * - shift setup at ss (ns)
     - +2.565
     - +2.548
   * - clock latency, skew, port registers (ns)
     - 3.51, 0.402, 0.140
     - 3.51, 0.405, 0.141
   * - static IR drop
     - 0.86% (15.5 mV)
     - 0.86% (15.5 mV)
   * - power, sustained workload (mW)
     - 112.2
     - 112.2
   * - placed cells
     - 52,226
     - 52,270; 43 added, none moved (sign-off count)
   * - signal wire (m), router violations, DRC, LVS
     - 3.32, 0, clean, clean
     - 3.33, 0, clean, clean; 619 nets routed again
   * - worst channel cut (nets, 1,045 at the 10% line)
     - 1,026
     - 1,026

The base run's verdict::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        45 of 45 items passed, 299 s
  PASS  clocks       16 of 16 items passed, 614 s
  PASS  ir           2 of 2 items passed, 858 s
  PASS  lvs          11 of 11 items passed, 1422 s
  PASS  drc          3 of 3 items passed, 2146 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO run's verdict::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  slack        45 of 45 items passed, 244 s
  PASS  equiv        6 of 6 items passed, 284 s
  PASS  clocks       16 of 16 items passed, 452 s
  PASS  frozen       7 of 7 items passed, 516 s
  PASS  rtl          7 of 7 items passed, 856 s
  PASS  lvs          11 of 11 items passed, 1309 s
  PASS  drc          3 of 3 items passed, 2075 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs' verdicts::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS vfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfe_eco: 31 passed; not applicable: rebuilt, levels, faults


The project's own checks passed on both: the power-source check, the scan
flush of all eight chains (the ECO's chains 1 and 2 at 1,525 flops), the
four-state reset check on each final netlist, the ECO's equivalence with the
patched RTL and its supply wiring against the base's.

A stopped first attempt
-----------------------

A whole sign-off of run 16 in the working folder, before the clean run, passed
every check but two: ``record``, whose figures were still release 1.0's, and
``ir``, which stopped with an error::

  ERROR ir           0 of 2 items passed, 743 s
          error drop/VDD: power.sources: ['met5', 9.28, 1558.56] lies on no wire of VDD

The feed points in both sign-off configurations were the 1.49:1 die's strap
ends, written by ``scripts/power_sources.py`` for release 1.0 and not again
for the new die. They were written again from run 16's final DEF, and ``make
signoff`` and ``make eco-signoff`` now stop before the sign-off when the
configuration's rows differ from the final DEF's (seen to fail on the old
rows). The clean run above started after that fix.

Not checked here
----------------

The worst cut of the east section is 1,026 nets in both revisions, 2% under
the 10% line of the channel arithmetic; trials of the arrangement reached
1,052 (runs/16). The clock figures of the final base are just over the targets
derived for this floorplan (specification, Clock tree). Both stay open in the
README.
