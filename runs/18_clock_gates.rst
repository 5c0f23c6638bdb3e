Run 18: clock gate enables against their load cycles
====================================================

The sign-off's mutant check left a survivor in the peak unit. In angle 5,
``!better[angle]`` stuck at 1 in the upper-neighbour gate's enable makes
``C(L*+1)`` reload at a lag update after a new best that is itself a new best.
The next lag update loads the register again, so only the power changes. No
port shows it, and the sign-off's mutants run on a flattened copy without
assertions, so the bench cannot catch it.

We now state the load cycles of the peak unit's register banks in the
specification (Peak selection, Peak unit registers) and check them with
``make clock-gate-check`` at commit 37cdd0e. The check binds checkers to the
peak unit, its divider and result FIFO, and the configuration, and runs the
design's ten bench runs on the RTL with the simulator, two threads a run. The
checkers follow the lag scan, the hand-off and the FIFO from the units' ports
and compare every gate enable with the load cycles worked out from them. It
covers 68 of the 159 clock gates. The Verification notes list the rest, which
have no stated load cycle.

Gated edges checked
-------------------

From ``make clock-gate-check`` (25.8 s for the ten runs)::

  run                           previous       best      upper       bank       work    operand    divider fifo_entry  fifo_head     weight  verdict
  +test=workload                     204        331        262         96        608        216       1803          0         12         32  pass
  +test=backpressure +seed=1         340        518        428        160       1102        359       2996          7         20         32  pass
  +test=backpressure +seed=2         340        518        428        160       1102        359       2996          7         20         32  pass
  +test=main_reset                   152        257        207         64        368        144       1213          0          8         96  pass
  +test=ring_reset                   136        226        187         64        373        144       1223          0          8         32  pass
  +test=crossing                       0          0          0          0          0          0          0          0          0         72  pass
  +test=edges                        204        450        201         96        686        196       1660          0         12         32  pass
  +test=range                        204        340        263         96        760        209       1613          0         12         32  pass
  +test=config                       340        569        428        160       1267        360       2921          0         20         36  pass
  +test=corr_shift                   204        483        229         96        606        194       1497          0         12         32  pass
  all runs                          2124       3692       2633        992       6872       2181      17922         14        124        428
  clock gate check passed

The frozen RTL passes every assertion. The 204 lag updates of the workload
run are 12 segments of 17 lags, and its 96 bank edges are 12 hand-offs of
eight angles. Only the two backpressure runs write the FIFO's store, with 7
entry edges each.

The planted fault
-----------------

``tests/faults/peak_upper_gate_open.patch`` plants the survivor in a copy of
the RTL. ``make clock-gate-check-bad`` runs the workload run on it::

  +test=workload         204        331        270         96        608        216       1803          0         12         32  FAIL
    exit 1; 8 assertion failures, see build/clock_gates_bad/run00.log
    clock gate upper[5]: open 1 at lag -7, after a best 1, replaces 1 (8 times)
  clock gate check refused the upper gate of angle 5, as expected

``signoff run signoff/vfe.toml --only faults --out build/so_faults`` ran the
check on a clean copy and on the patched one (55 s)::

  PASS  faults       1 of 1 items passed, 55 s
  the command exited with 2 and printed 'clock gate upper[5]: open 1'

On the patched copy the bench still ended with BENCH PASS in every run, and
the check failed in nine of the ten runs. The crossing run scans no segment.

.. list-table::
   :header-rows: 1

   * - RTL
     - Upper edges, all runs
     - Runs failing
     - Failures
   * - frozen
     - 2,633
     - 0
     - 0
   * - planted fault
     - 2,767
     - 9
     - 134

Other mutations
---------------

We tried six more mutations by hand, from patches that were not kept. They
touched the work, operand, divider, FIFO head, weight and best gates, and the
edges and backpressure (seed 1) runs were used. Five failed the check. The
sixth lets a lag of equal ``C`` at the same distance from 0 replace the best.
It passed all ten runs, because no run reaches that tie.

Not checked
-----------

- The 91 gates without a stated load cycle, in ingress, the beamformer, the
  correlator, the accumulator port and the ring node.
- The ECO revision. Its patch leaves the peak unit as it is, but it changes
  the configuration, whose weight gates are checked on the base only.
- The needless loads that the table keeps (Verification notes, Clock gating).
- ``make ci`` was not run whole. Its two new steps were run on their own.

Figures with the longer edges run
---------------------------------

The throughput checks extended run ``test=edges`` with steeper delay tables.
``make clock-gate-check`` on commit f11254d, which holds both changes, passed
with these gated edges::

  run                           previous       best      upper       bank       work    operand    divider fifo_entry  fifo_head     weight  verdict
  +test=workload                     204        331        262         96        608        216       1803          0         12         32  pass
  +test=backpressure +seed=1         340        518        428        160       1102        359       2996          7         20         32  pass
  +test=backpressure +seed=2         340        518        428        160       1102        359       2996          7         20         32  pass
  +test=main_reset                   152        257        207         64        368        144       1213          0          8         96  pass
  +test=ring_reset                   136        226        187         64        373        144       1223          0          8         32  pass
  +test=crossing                       0          0          0          0          0          0          0          0          0         72  pass
  +test=edges                        544       1115        580        256       2028        555       4525          0         32         32  pass
  +test=range                        204        340        263         96        760        209       1613          0         12         32  pass
  +test=config                       340        569        428        160       1267        360       2921          0         20         36  pass
  +test=corr_shift                   204        483        229         96        606        194       1497          0         12         32  pass
  all runs                          2464       4357       3012       1152       8214       2540      20787         14        144        428
