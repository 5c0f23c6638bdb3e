Run 18: the ECO revision against the base, cycle for cycle
===========================================================

The specification (ECO revision) requires that, with the abort flag low on
every beat at count 8,191, the ECO revision behave exactly as the base
revision, cycle for cycle. Until this run that was only shown through the
bench's own checks, which judge results and packets and let chan_ready and
other timing vary. ``make eco-cycle-equal`` now runs every run of the base
design file on the base RTL and on the patched RTL in ``build/vfe_eco/rtl``,
with the same seed and plusargs. A port trace (``tb/port_trace.sv``) is
compiled beside the bench as a second top and writes every output port at
each clock edge, the ``clk`` ports on ``clk`` and the ring ports on
``ring_clk``. ``scripts/cycle_equal.py`` compares the two traces and fails on
any difference, on a run without BENCH PASS, and on a missing, cut or empty
trace or traces of different lengths.

We run the flag check on the stimulus, not on either revision. The trace
counts beats as the interface describes ingress keeping them, and writes every
beat at count 8,191 that carries ``chan_user[1]``. A run with such a beat is
left out and named in the output. Flags on all other beats stay in the
stimulus, and both revisions must ignore them.

The clean comparison
--------------------

From ``make eco-cycle-equal`` at commit 15d2eab (35 s, two simulations side
by side)::

  +test=workload                    64355       19499       16358  equal
  +test=crossing                    63279       19173           0  equal
  eco cycle equality passed: 10 runs, 936950 clk and 283889 ring_clk cycles equal

.. list-table::
   :header-rows: 1

   * - Run
     - clk cycles equal
     - ring_clk cycles equal
     - flags on other beats
   * - ``+test=workload``
     - 64,355
     - 19,499
     - 16,358
   * - ``+test=backpressure +seed=1``
     - 139,999
     - 42,419
     - 24,682
   * - ``+test=backpressure +seed=2``
     - 139,999
     - 42,419
     - 24,567
   * - ``+test=main_reset``
     - 97,233
     - 29,461
     - 32,658
   * - ``+test=ring_reset``
     - 56,200
     - 17,028
     - 12,247
   * - ``+test=crossing``
     - 63,279
     - 19,173
     - 0
   * - ``+test=edges``
     - 65,699
     - 19,906
     - 16,360
   * - ``+test=range``
     - 73,184
     - 22,174
     - 16,305
   * - ``+test=config``
     - 115,293
     - 34,933
     - 36,749
   * - ``+test=corr_shift``
     - 121,709
     - 36,877
     - 45,014

No base run sets the flag on a beat at count 8,191, so no run was left out.
The bench's source holds the flag low on the beat that it expects at 8,191,
and the trace's count confirms it.

We checked the trace's count once against the ECO revision's own reading. A
throw-away probe of ``u_ingress.abort_beat`` was added as a third top to the
ECO runs. It was not committed, since it reaches inside the design. In all
twelve runs of the ECO design file, the probe and the trace marked the same
beats at the same times. ``eco/voids`` had 6 such beats, ``eco/void_resets``
had 5, and the ten base runs had none.

The failing case
----------------

``tests/faults/eco_ready_count_top.patch`` lowers chan_ready while the head
beat is at count 8,190 or 8,191. The ECO revision then loses a cycle near
every emission end with no flag set. ``make eco-cycle-equal-bad`` applies it to
a copy of the ECO RTL and runs only the workload run::

  +test=workload                    35782       19414       16358  FAIL
      first clk difference at 433683.900 ns (cycle 35782): chan_ready base 1, eco 0
      clk traces differ in length: 64355 cycles in the base, 64362 in the ECO
  eco cycle equality FAILED in 1 of 1 runs (+test=workload)
  cycle equality refused the ECO RTL with the changed chan_ready, as expected

The sign-off's fault entry ``eco_ready_count_top`` plants the same patch in
``build/vfe_eco`` and runs the whole ``make eco-cycle-equal``.
``signoff run signoff/vfe_eco.toml --only faults`` passed it ("the command
exited with 2 and printed 'chan_ready base 1, eco 0'"). The same fault
against the bench alone:

.. list-table::
   :header-rows: 1

   * - Check on the faulty ECO RTL
     - Runs failed
   * - bench verdicts
     - 2 of 10 (both backpressure runs time out with 0 of 20 results)
   * - cycle comparison
     - 9 of 10 (only ``+test=crossing``, which sends no beats, is equal)

Not checked
-----------

- The comparison is on the RTL only. The ECO layout is tied to the patched RTL
  by the ECO equivalence proof, not by this run.
- The two ECO runs ``eco/voids`` and ``eco/void_resets`` do set the flag and
  are not part of this comparison.
- Ports are sampled at their own clock edges. A glitch between two edges, or
  a difference that lasts less than a cycle after an asynchronous reset
  edge, is not seen.
- ``scan_out`` is compared in functional mode only, where the RTL ties it
  low.

Figures with the longer edges run
---------------------------------

The throughput checks extended run ``test=edges`` with steeper delay tables.
``make eco-cycle-equal`` on commit f11254d, which holds both changes, passed::

  run                          clk cycles ring cycles other flags  result
  +test=workload                    64355       19499       16358  equal
  +test=backpressure +seed=1       139999       42419       24682  equal
  +test=backpressure +seed=2       139999       42419       24567  equal
  +test=main_reset                  97233       29461       32658  equal
  +test=ring_reset                  56200       17028       12247  equal
  +test=crossing                    63279       19173           0  equal
  +test=edges                      181213       54907       36901  equal
  +test=range                       73184       22174       16305  equal
  +test=config                     115293       34933       36749  equal
  +test=corr_shift                 121709       36877       45014  equal
  eco cycle equality passed: 10 runs, 1052464 clk and 318890 ring_clk cycles equal
