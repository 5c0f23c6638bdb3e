Run 19: release 1.2 from a clean checkout
=========================================

Release 1.2 closes the verification gaps that release 1.1 listed (run 18 and
the design review's V1 to V4 and E6 to E8). The RTL and both layouts are
unchanged. We ran one ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of commit f11254d, beside the locked limits, with an empty build folder, and
then ``signoff run --release`` on each revision in the same clone, one at a
time. The clean run's final DEFs are byte for byte those of runs 16 and 17.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - verdict of the record run
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed, ``frozen`` among them
   * - verdict with ``--release``
     - SIGNOFF PASS, 31 passed, ``record`` among them
     - SIGNOFF PASS, 32 passed
   * - planted faults (sign-off ``faults``)
     - 3 of 3 caught
     - 4 of 4 caught
   * - mutants
     - 28 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20 in control
   * - coverage, lines and branches
     - 99.7%, 98.3%
     - 99.9%, 98.5%
   * - longest wait and emission over the runs (cycles)
     - 271, 16,392 (``test=edges``)
     - 271, 16,392
   * - emission, sustained workload (cycles)
     - 8,192
     - 8,192
   * - func setup at ss, hold at ff (ns)
     - +0.858, +0.040
     - +0.858, +0.039
   * - clock latency and skew (ns)
     - 3.51, 0.402
     - 3.51, 0.405
   * - static IR drop, power
     - 0.86%, 112.2 mW
     - 0.86%, 112.2 mW
   * - placed cells
     - 52,226
     - 52,270; 43 added, none moved

The project's own checks in the same run::

  scan flush passed on build/vfe/6_final.def
  reset check passed
  clock gate check passed
  scan flush passed on build/vfe_eco/6_final.def
  reset check passed
  eco cycle equality passed: 10 runs, 1052464 clk and 318890 ring_clk cycles equal

The base run's faults and mutants::

  faults window_slow_first_point caught by bench:run/test=edges: BENCH FAIL: 7 errors,
    after: ERROR at 747028.32 ns (edges): the largest wait since the last figure was 20 cycles, derived 19
  faults beamformer_late_seed caught by bench:run/test=edges: BENCH FAIL: 10 errors,
    after: ERROR at 1095266.22 ns (edges): result 15 is 519c06fb, expected 91bc0800
  faults peak_upper_gate_open the command exited with 2 and printed 'clock gate upper[5]: open 1'
  mutants all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)

The two mutants that survive are the correlator's ``point`` counter without
its reset, which no input can show (specification, Verification notes), and
the peak unit's upper gate of angle 5 opened too often, which only the clock
gate check sees. The beamformer's late seed read, a survivor of release 1.1,
is now caught by ``test=edges``.

``make ci`` on clean clones of commits cb1fb9d and c80fe39, with an empty
home folder, passed in 8 and 9 minutes.

The release runs' verdicts::

  SIGNOFF PASS vfe: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS vfe_eco: 32 passed; not applicable: rebuilt, levels

Not run
-------

- Gate simulation of the longer runs is part of the sign-off's ``gatesim``,
  which passed; the project's clock gate check and cycle comparison run on
  the RTL only.
- The steepest legal tables slow the block past the front end's rate. The
  RTL is frozen, so this stays open (README).
