Run 20: the emission time at the steepest line of the record
============================================================

Run 18 left the front end's 8,700 cycles an emission open against the register
settings, because ``DELAY_STEP`` at 0xFFFF takes 16,392 cycles. The seeds
describe lines of the image, so we asked what the steepest table of a real
line costs. The Throughput section of the specification now holds the
derivation, under Delay tables of real lines.

Derivation
----------

Along a straight line each path changes by at most the point pitch Delta, so the
two-way delay steps by at most 2 Delta fs/c, and the steps grow towards the deep
points. For a ray from the array centre at angle theta both paths of a point at
depth r are at least r cos theta, so a line whose deepest delay lies in the record
steps by at most 1,022.94 / (63 cos theta) samples: 16.24 on the axis, 16.36 at 7 degrees.
The lowest lane delay of such a line never falls, so its window base moves by
at most 255 words over a channel, and W = 8 + the sum of max(2, m) over the
points is at most 263 while each point moves two words or more, and at most
264 with slow points near the array. The geometry helper
``model/steep_lines.py`` searched the lines at the widest pitch of the record
(38 s)::

  model geometry: window time 260 cycles at start 0.0 mm, pitch 0.6190 mm, lowest lane step 16.075 samples
  any geometry, largest window time: 263 cycles, angle 0 deg, element 0.00 mm, source 0.0 mm, start 0.0 mm, pitch 0.6251 mm, step 16.237 samples
  any geometry, steepest step: 219 cycles, angle 45 deg, element 20.00 mm, source 100.0 mm, start 0.0 mm, pitch 0.7965 mm, step 18.537 samples

.. list-table::
   :header-rows: 1

   * - Table
     - W (bound 271)
     - Largest wait
     - Emission (bound 8,700)
   * - any real line in the record, derived bound
     - 264
     - 23
     - 8,560
   * - steepest line of the record, ``test=steep``
     - 263
     - 22
     - 8,544
   * - model's geometry, steepest in the record (lines from the array face)
     - 260
     - 19
     - 8,496
   * - ``DELAY_STEP`` 0xFFFF, segments jumping back (no line)
     - 512
     - 271
     - 16,392

The target is met for every table of a line within the record. The 16,392
cycles need tables that are no line, and the interface now states keeping to
lines as an integration rule. The sample store gives the window one 64-bit
word a cycle and a move of eight words or more takes eight cycles, so only a
base that moves by at most 263 words a channel keeps 271 cycles. The record
allows 255.

The case
--------

``tests/make_cases.py`` writes ``steep``: the lowest lane climbs from sample 0
to 1,022 at 16.237 samples a point (``DELAY_STEP`` 0x81E6, seed slopes of 0 to
-14 and starts of 0 to 7/16 sample across the lanes, no range clamp), three
one-emission sequences of the flow scene, a source that offers a beat in every
cycle and a ready result stream. The script sets ``FIGURE``, so the bench fails
any emission over 8,700 cycles, and the generator derives the largest wait
from the window times for the exact check. Every existing case regenerated
byte for byte (``git status`` shows only the new folders and
``tests/cases/tables/04.hex``).

The ECO design file already has twelve runs. Its bench runs
``crossing_steep`` in place of ``crossing``: the whole crossing script, its
closing counter reads, and then the steep stream. Crossing streams no beat, so
the emission check sees only the steep part. The ECO bench therefore runs the
superset of ``test=crossing``, while the base bench keeps ``test=crossing``
and adds ``test=steep`` as its eleventh run. ``make eco-cycle-equal`` and
``make clock-gate-check`` read the base design file, so both now run the steep
case on their revisions as well.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/vfe.toml --only lock,design,bench``
     - PASS, 11 runs, ``rtl_simulation_s`` 33.7; ``test=steep`` 8,544 cycles
       an emission, waits of 22, 8 of 8 results
   * - ``make bench`` (adds coverage and mutants)
     - PASS, ``rtl_simulation_s`` 30.7; coverage 99.7% of lines, 98.3% of
       branches; mutants 28 of 30 (93.3%), 100% in control, the same two
       survivors
   * - ``make eco-rtl``, ``signoff run signoff/vfe_eco.toml --only lock,design,bench``
     - PASS, 12 runs, ``rtl_simulation_s`` 37.3; ``test=crossing_steep``
       8,544 cycles, waits of 22
   * - ``make eco-cycle-equal``
     - pass, 11 runs, 1,109,790 ``clk`` and 336,259 ``ring_clk`` cycles equal
       (``test=steep`` 57,326 and 17,369)
   * - ``make clock-gate-check``
     - pass, 11 runs; ``test=steep`` opens every checked group but the FIFO
       entries
   * - ``make clock-gate-check-bad``, ``make eco-cycle-equal-bad``
     - each refused its planted fault, as expected
   * - ``signoff run signoff/vfe.toml --only faults``
     - 4 of 4 caught
   * - ``signoff run signoff/vfe_eco.toml --only faults``
     - 5 of 5 caught

The bench's time is the wall time of its runs, and the layout runs beside it
kept the machine at a load of 4 to 16. The ECO bench took 37.3, 44.2 and
47.1 s in three runs, and the old ECO list 40.2 and 38.5 s in two runs at the
same load, so the figure measures the load more than the bench. The simulated
``clk`` cycles of the twelve ECO runs rise from 1,447,308 to 1,504,543, or
4%, which would put the last clean sign-off's 30.8 s at about 32.0 s. The
base's eleven runs simulate 1,109,779 cycles against 1,052,464 for its ten,
5% more. Neither figure was measured on a quiet machine.

Fault
-----

.. list-table::
   :header-rows: 1

   * - Fault
     - Run that must fail
     - What failed
   * - ``window_slow_first_point.patch`` (base)
     - ``test=steep``
     - the exact wait, 23 cycles against the derived 22 (W = 264), and
       nothing else: the emissions stay within 8,700
   * - ``eco_window_slow_first_point.patch`` (ECO copy)
     - ``test=crossing_steep``
     - the exact wait, 23 cycles against 22, and nothing else; the other
       four ECO faults were still caught

Not checked
-----------

- The derivation covers rays from the array centre at angles under 45 degrees, with
  the virtual source on the axis behind the centre. Lines from another origin
  or a source off the axis are outside it, and the helper's sweep is a grid,
  not a proof. The bound with slow points near the array assumes that the
  slow points come first in the lowest lane, as they do in every lane.
- The model's geometry's steepest lines start at the array face, and the
  table generator fits no seeds to them within 8 mm. The case uses the
  record's steepest line, which is straight, rather than a fitted table of
  that geometry.
- The whole sign-off, gate simulation included, was not run with the new
  runs.
