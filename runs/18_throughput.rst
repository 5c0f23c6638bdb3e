Run 18: throughput derived and asserted
=======================================

The specification promised at most about 264 beamformer cycles a channel,
ingress waits of at most 8 cycles a channel and about 8,450 cycles an
emission. Run ``test=edges`` waited up to 18 cycles a channel, so the figure
was wrong. We derived the schedule again from the RTL and checked each term
against a probe of the internal events, in a copy of the bench built outside
the repository. The Throughput section of the specification now holds the
derivation.

Cause
-----

The old figure counted the window's reads only. Two things were left out:

- The beamformer cannot start a channel before its last beat is written, and
  then needs 15 cycles (ingress stages, event queue, seed reads, delay
  generator) before the first window fetch. Ingress holds a buffer for 256
  beats plus W + 15 cycles, so it waits W - 241 cycles at a channel start when
  W, the window time of a channel, passes 241 cycles.
- A point fetches all eight words after a move of the window base by more than
  seven words, and stays at least two cycles, so W is not bounded by 256 + 8.
  At the largest ``DELAY_STEP`` every point takes eight cycles and W is 512.

From the probe of ``test=edges`` (direct table, W = 260)::

  P 27860 ING_LAST ch 0
  P 27863 ENQ ch 0 seqend 0
  P 27864 PREFETCH target 0 pos 0
  P 27871 OFFER_LOAD pos 0
  P 27875 WIN_FIRST
  P 28134 WIN_LAST_LEAVE
  P 28135 RELEASE buf 0
  P 28136 ING_START ch 2 buf 0
  P 28137 WAIT 19

At the worst legal configuration (``DELAY_STEP`` 0xFFFF, seeds with slope 1)
the block takes 16,392 cycles an emission, against the front end's 8,700. The
RTL is frozen, so the specification now states the condition under which the
8,700 hold (every channel's window time at most 271 cycles) and the bench
checks the worst legal figures.

Fix
---

- The bench fails any wait over 271 cycles and any emission over 16,392 cycles
  of the stream (cycles with ``chan_valid`` high from one first beat to the
  next), and prints ``FIGURE max_wait_cycles`` and
  ``FIGURE max_stream_emission_cycles``. A write of ``CONTROL.accept`` at 0, a
  hold, a stall or a result sink below 100% stops the checks for the rest of
  the run, because the beamformer may then wait for the correlator.
- The case generator derives the largest wait of each section of
  ``test=edges`` from every channel's window time and writes it into the
  script. The bench checks it exactly.
- ``test=edges`` goes on after its four emissions with ``DELAY_STEP`` at
  0xFFFF and new segment 3 seeds (four emissions, W = 512), and then with
  every seed climbing to the range clamp within eleven points (one emission,
  W = 392). In that last part the points before a segment end take two
  cycles, so a seed read that comes late shows as a longer wait.

Bounds reached
--------------

Base bench (``signoff run signoff/vfe.toml --only design,bench``) and ECO bench
(``signoff run signoff/vfe_eco.toml --only design,bench``), both PASS. The
figures are those of the base. The ECO runs give the same figures in all ten
shared runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Largest wait (bound 271)
     - Longest emission (bound 16,392)
     - Checked until
   * - ``test=workload``
     - 0
     - 8,192
     - end
   * - ``test=backpressure`` (both seeds)
     -
     -
     - not checked, the sink is stalled from the start
   * - ``test=main_reset``
     - 3, the release of the main reset
     - 8,192
     - the sink is stopped in emission 5
   * - ``test=ring_reset``
     - 0
     - 8,192
     - end
   * - ``test=crossing``
     -
     -
     - end, no stream
   * - ``test=edges``
     - 271
     - 16,392
     - end
   * - ``test=range``
     - 0
     - 8,192
     - end
   * - ``test=config``
     - 1
     - 8,193
     - the write of ``CONTROL.accept`` at 0
   * - ``test=corr_shift``
     - 0
     - 8,192
     - end
   * - ``test=eco/voids`` (ECO)
     - 0
     - 8,192
     - the sink is stopped before sequence 11
   * - ``test=eco/void_resets`` (ECO)
     - 3, the release of a main reset
     - 8,192
     - end

The derived and measured waits of the sections of ``test=edges`` agree. The
emissions are those of the probe, which ran each section's configuration from
a fresh start:

.. list-table::
   :header-rows: 1

   * - Section
     - W
     - Largest wait
     - Emissions in the probe
   * - direct table, ``DELAY_STEP`` 0x8000
     - 260
     - 19
     - 8,496
   * - ``DELAY_STEP`` 0xFFFF
     - 512
     - 271
     - 15,887, 16,391, 16,392
   * - seeds on the range clamp
     - 392
     - 151
     - 12,287 and 12,544 (three emissions, SEQ_LEN 8)

All runs together took 31.9 s of simulation on the base (27.4 s before) and
33.1 s on the ECO revision.

Faults and mutants
------------------

``signoff run signoff/vfe.toml --only faults`` passed both new faults, each
caught in ``test=edges``:

.. list-table::
   :header-rows: 1

   * - Fault
     - What failed
   * - ``beamformer_late_seed.patch``, the surviving mutant of line 164
     - nine of results 15 to 31 (the last segment took the next channel's
       seeds), and the exact wait of the clamped section, 157 against 151
   * - ``window_slow_first_point.patch``, one more window cycle a channel
     - the wait bound (272), the emission bound (16,424) and the exact waits of
       all three sections (20, 272 and 152)

``signoff run signoff/vfe.toml --only mutants`` then caught 28 of 30 (93.3%),
and 20 of 20 in control. The beamformer mutant is now caught by
``test=edges``. Two survive: the correlator's point counter without a reset,
and a clock-gate enable of the peak unit stuck on.

Not checked
-----------

- The latency from a sequence's last beat to its first result is not stated,
  because the peak unit's time depends on the data (982 and 969 cycles from the
  correlation start in the probes of ``test=workload`` and ``test=range``).
- No run checks the waits with a stalled result stream, or with a sequence
  shorter than a correlation. Both can hold ingress for longer by design.
- The 527 cycles from a channel's last beat to its buffer release at W = 512
  follow from the terms above. Only W + 15 = 275 at W = 260 was seen in the
  probe.
- The whole sign-off, gate simulation included, was not run with the longer
  ``test=edges``.
