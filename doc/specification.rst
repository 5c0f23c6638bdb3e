Blackbuck-VFE specification
===========================

Blackbuck-VFE (``vfe``) is the directional vector-flow velocity estimator of
the ultrasound acquisition chip. It takes one diverging-wave emission at a time
from the 32-channel front end, beamforms 64-point lines at eight candidate
angles into three rotating accumulator sets, correlates the two newest
sequences at every angle over lags of -8 to +8, and sends one velocity result
for each 16-point segment. It is one flat sky130hd block on a 12.12 ns clock
(82.5 MHz) with ten SRAM macros. The ports, registers and result word are in
the interface note.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ingress
     - input register and skid buffer, beat framing, apodization (four 16x16
       multipliers in two stages), sample store writes
   * - sample store
     - two 512x32 macros as 512x64, two channel buffers of 1,024 samples
   * - delay table
     - two 512x32 macros as 512x64, one 32-bit seed per angle, channel and segment
   * - delay generator
     - one second-order delay accumulator per lane, reloaded each segment
   * - window
     - 32 samples held as eight 64-bit words, loaded from the store one word a cycle
   * - tap crossbar
     - two 32:1 selections of 16 bits for each lane
   * - lanes
     - linear interpolation with a 4-bit fraction, 24-bit accumulation by
       read-modify-write
   * - line accumulators
     - six 256x32 macros as 256x192, eight 24-bit lanes a word
   * - correlator
     - eight 16x16 multiply-accumulators with 36-bit sums, one per angle
   * - peak unit
     - lag maximum per angle, score by a serial divider, angle selection,
       parabolic refinement, velocity scaling, eight-entry result FIFO
   * - ring node
     - on ``ring_clk``: 16-bit ring, packet decode, write FIFO and read
       handshake to ``clk``
   * - configuration
     - on ``clk``: control, status and the 32 apodization weights
   * - image bus
     - 129 bits in exactly two register stages, no reset
   * - control
     - channel buffers, sequence and set control, accumulator port slots

A lane handles one angle. The beamformer takes each received channel in turn
and steps through its 64 points. At each point all eight lanes take their two
samples from the same 32-sample window, interpolate and add into the
accumulator word of that point.

Arithmetic
----------

The reference model follows these rules bit for bit. Shifts of signed values
are arithmetic, and a division rounds toward minus infinity unless stated.

Apodization
~~~~~~~~~~~

Each 16-bit sample ``x`` of channel ``c`` becomes ``(x * w) >> 15``, where
``w`` is ``WEIGHT[c]`` (0 to 0x8000). The result always fits 16 bits, since
the weight is at most 1.0.

Delay generation
~~~~~~~~~~~~~~~~

Seed ``i = (channel x 4 + segment) x 8 + angle`` has three fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:17
     - ``start``
     - unsigned, 10 integer and 5 fractional bits: delay of the segment's first point
   * - 16:7
     - ``slope``
     - signed, 9 fractional bits: step to the next point, less ``DELAY_STEP``
   * - 6:0
     - ``curve``
     - signed, 11 fractional bits: change of the step from one point to the next

The generator works in units of 2^-11 sample. For point ``k`` (0 to 15) of the
segment it holds ``d(k)`` and ``a(k)``:

- ``d(0) = start x 64``, ``a(0) = DELAY_STEP + slope x 4``
- ``d(k+1) = d(k) + a(k)``, ``a(k+1) = a(k) + curve``

so ``d(k) = start x 64 + a(0) x k + curve x k(k-1)/2``. The delay in 1/16
sample is ``q = (d(k) + 64) >> 7``. If ``q`` is below 0 it becomes 0, and if it
is above 16,367 (1,022 and 15/16) it becomes 16,367. Each lane that is clamped
here adds one to ``RANGE_CLAMPS``. The integer delay is ``D = q >> 4`` and the
fraction ``f = q mod 16``.

The window base of the point is ``B = min(D) rounded down to a multiple of 4``,
over the eight lanes. A lane with ``D > B + 30`` is set to ``D = B + 30`` with
its fraction kept, and adds one to ``WINDOW_CLAMPS``.

The delay error is ``d(k) x 2^-11`` less the exact delay. The model's delay
tables come from a 32-element array at 0.3 mm pitch, a virtual source 10 mm
behind it, 20 MHz sampling at 1,540 m/s, and eight lines at -7 to +7 degrees in
2-degree steps with points every 0.36 mm from 14 mm. Over those tables the
worst delay error is 0.0171 sample, below half of the 1/16-sample
interpolation step (0.03125). The fit of each seed searches three steps either side of the rounded
least-squares quadratic in slope and curve, with the start chosen for the
smallest worst error. The model's table generator prints the
worst error.

Interpolation and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples of the channel buffer are ``s[0]`` to ``s[1023]``, and ``s[1024]`` and
above are 0. A lane with delay ``D`` and fraction ``f`` takes
``v = (s[D] x (16 - f) + s[D+1] x f + 8) >> 4``, a 16-bit value.

The accumulator of point ``p`` and angle ``a`` in the set being written
becomes ``v`` if no channel of the current sequence has been beamformed yet
(overwrite), and ``acc + v`` otherwise, wrapping at 24 bits. Eight emissions of
full-scale samples stay within 24 bits, so the wrap is never reached with
weights of at most 1.0 and ``SEQ_LEN`` of at most 8.

Correlation
~~~~~~~~~~~

Let ``n[i]`` be point ``i`` of the newest line and ``m[i]`` of the previous
line, at one angle. Each 24-bit value ``x`` becomes a 16-bit operand
``sat16((x + r) >> s)``, where ``s`` is ``CORR_SHIFT``, ``r`` is
``2^(s-1)`` for ``s > 0`` and 0 otherwise, the sum is formed in 25 bits and
``sat16`` limits to -32,768 and 32,767.

For segment ``g`` (points ``16g`` to ``16g+15``) and lag ``L`` (-8 to +8) the
correlator sums over the pairs ``i`` in the segment with ``0 <= i + L <= 63``:

- ``C(L) = sum n[i] x m[i+L]``, signed
- ``En(L) = sum n[i]^2`` and ``Em(L) = sum m[i+L]^2``, unsigned

Pairs with ``i + L`` outside the line are left out of all three sums, so each
normalization uses the energies of exactly the pairs in its correlation. The
sums need 36 bits.

Peak selection
~~~~~~~~~~~~~~

For each segment and angle the lag ``L*`` is the one with the largest
``C(L)``. Of equal values the lag nearest 0 wins, and of two equally near the
negative one.

The angle's score ``S`` is 0 when ``C(L*) <= 0``, ``En(L*) = 0`` or
``Em(L*) = 0``. Otherwise each of ``C = C(L*)``, ``E = En(L*)`` and
``M = Em(L*)`` is cut to at most 16 significant bits: for a value ``x`` of
``b`` bits, ``t = max(0, b - 16)`` and the mantissa is ``x >> t``. With
``c``, ``e``, ``m`` the mantissas and ``tc``, ``te``, ``tm`` their shifts,
``z = 16 + 2 tc - te - tm`` and

- ``S = min(65535, floor(c^2 x 2^z / (e x m)))`` for ``z >= 0``
- ``S = min(65535, floor(c^2 / (e x m x 2^-z)))`` for ``z < 0``

``S`` estimates the squared normalized correlation times 2^16. The winning
angle has the largest ``S``, and of equal scores the lowest angle wins.

The winner's lag is refined when ``-8 < L* < 8``, ``S > 0`` and the second
difference ``C(L*-1) - 2 C(L*) + C(L*+1)`` is negative. With
``u = C(L*+1) - C(L*-1)`` and ``h = 2 C(L*) - C(L*-1) - C(L*+1)``, the offset
in 1/256 lag is ``o = sign(u) x floor(|u| x 128 / h)``, which lies within
-128 to 128. Otherwise ``o = 0`` and ``integer_lag`` is set.

The refined lag is ``l = 256 L* + o``, and the velocity is
``sat16((l x VEL_SCALE) >> 8)``. ``no_match`` is set when the winning score is
0. The angle is then 0 by the tie rule, and the velocity is angle 0's integer
lag, scaled.

Peak unit registers
~~~~~~~~~~~~~~~~~~~

The peak unit follows the correlator's lags in order, from -8 to +8 for every
segment, and takes each lag's sums in its lag update, the one cycle in which
``C(L)``, ``En(L)`` and ``Em(L)`` are all valid. A lag replaces an angle's best
when it is the first lag of the segment, when its ``C(L)`` is larger than the
best, or when it is equal and nearer to 0. This gives ``L*`` by the rule above.
The finished scan is handed off to a bank, where the score and refinement run
while the next segment is scanned.

Every register bank of the unit sits behind a clock gate and loads only in the
cycles below, which are also the cycles in which it must load.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Registers
     - Gate
     - Load cycles
   * - ``C`` of the latest lag, each angle
     - ``u_gate_previous``
     - every lag update
   * - best ``C``, ``En``, ``Em`` and ``L*``, and ``C(L*-1)`` from the
       register above, each angle
     - ``g_scan[a].u_gate_best``
     - a lag update whose lag replaces the best
   * - ``C(L*+1)``, each angle
     - ``g_scan[a].u_gate_upper``
     - the lag update after one that replaced the best, unless this lag
       replaces it too
   * - bank: the values above for all eight angles
     - ``g_bank[a].u_gate_bank``
     - the hand-off, the first cycle after the lag update of +8 in which the
       bank is free (from the cycle after its result word enters the FIFO)
   * - work registers
     - ``u_gate_work``
     - for each angle, once with its values from the bank, once in each
       normalization step and, unless ``S`` is 0 by the zero rule, once with
       the mantissa square; for each segment, twice more for the refinement
       (the three correlations, then ``|u|`` and ``h``)
   * - multiplier operands
     - ``u_gate_operand``
     - twice for each angle that is not 0 by the zero rule (square and energy
       product), once as refinement starts (``256 L*``) and once more with
       the refined lag when the lag is refined
   * - divider datapath
     - ``u_divider.u_gate_datapath``
     - the start of a division and each of its steps
   * - result FIFO output register
     - ``u_fifo.u_gate_head``
     - a cycle in which it is empty or its word is taken, and a word waits in
       the store or is pushed
   * - result FIFO store entries
     - ``u_fifo.g_entry[e].u_gate_entry``
     - a push that cannot go to the output register, into the seven entries
       in turn

The zero rule is the first rule for ``S`` above. A normalization step shifts
each of ``C``, ``En`` and ``Em`` left by 8 bits while its top 8 of 36 bits are
0, and by 1 bit while only its top bit is 0. The steps go on until all three
top bits are set, and the step that finds them set is counted. An angle that is
0 by the zero rule takes one step.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (RW)
     - Port 1 (R)
     - Address
   * - ``u_sample_lo``, ``u_sample_hi``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ingress writes
     - window reads
     - buffer x 256 + word; word w holds samples 4w to 4w+3, low half in ``u_sample_lo``
   * - ``u_delay_even``, ``u_delay_odd``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - generator reads, ring accesses in free cycles
     - tied off
     - (channel x 4 + segment) x 4 + angle / 2
   * - ``u_acc0`` to ``u_acc5``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - lane read-modify-write, correlator reads
     - tied off
     - set x 64 + point; lane j in bits 24j+23 to 24j of the 192-bit word

The macros read on the falling edge. Every macro's read data is registered on
the next rising edge in flip-flops at its pins, with no logic between, so a
read takes two cycles from the address register to the data register.
Address, data and controls come straight from flip-flops.

The accumulators use port 0 only, so their data stays on one edge of each
macro. Port 0 is shared by fixed slots. Lanes read a word in an even cycle and
write it back three cycles later, in an odd one. The correlator takes every
slot that the lanes leave free. No word is read and written in the same cycle,
and the correlator never reads the set that is being written.

Throughput
----------

An emission is 8,192 beats, one a cycle at best, and the front end allows
8,700 cycles for it. The sample store holds two channels. While ingress writes
channel c into one buffer, the beamformer works on channel c-1 in the other,
and ingress can start channel c+1 only once the beamformer has released the
buffer of c-1. The beamformer starts a channel only when its last beat has been
written, so the buffer of a channel is held for 256 beats plus the
beamformer's own time.

Schedule of a channel
~~~~~~~~~~~~~~~~~~~~~

We count from the cycle in which ingress writes a channel's last beat. With the
beamformer idle, the channel's buffer is free again W + 15 cycles later, where
W is the window time of the channel:

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
     - Source
   * - apodization stages to the channel event
     - 3
     - ingress
   * - event queue to the first seed read
     - 1
     - beamformer
   * - four seed reads, the last one registered three cycles later
     - 7
     - beamformer
   * - delay generator stages to the window
     - 4
     - delay generator
   * - window, from the first point's entry to the last point's exit
     - W
     - window
   * - buffer release, seen by ingress in the next cycle
     - 1
     - beamformer

A point stays in the window for the words it fetches, and for at least two
cycles. It fetches all eight words at the first point of a channel and after a
move of the window base (the lowest lane delay in words of four samples) by
more than seven words, and otherwise one word per word moved. W is the sum over
the 64 points, so it lies between 128 and 512 cycles. A point reaches the
crossbar four cycles after it leaves, and its read and write-back take fixed
accumulator slots (an even slot and the odd slot three cycles later), so the
lanes never wait. The correlator takes the slots that are left.

The seeds of the next segment are read while a segment is stepped. During the
last segment they are those of the next channel if its event has arrived, and
that channel's first point then enters the window in the cycle after the last
point of the channel before. The first channel of a sequence also waits until
the sequence end has left the lane pipeline, which makes it enter 8 or 9
cycles after the last point of the previous channel, depending on the slot
parity.

Ingress waits
~~~~~~~~~~~~~

A wait is the cycles with ``chan_valid`` high and ``chan_ready`` low between two
beats. It comes at a channel's first beat, when the other buffer is still held.
If channel c-2 started with the beamformer idle and channel c-1 did not wait,
the wait before channel c is W - 241 cycles, where W is that of channel c-2.
This is the longest wait, because any other start of c-2 leaves less time to
ingress. In a steady stream of equal channels:

.. list-table::
   :header-rows: 1

   * - Window time W
     - Pace
     - Waits a channel
     - Emission, cycles
   * - 241 or less
     - ingress
     - none
     - 8,192
   * - 242 to 271
     - channel pairs, the second started back to back
     - up to W - 241, then alternating and adding up to W - 241 a pair
     - 16 (W + 271), and up to W - 263 more at a sequence end
   * - 272 to 512
     - beamformer
     - up to W - 241, then W - 256, and 7 or 8 more after a sequence end
     - 32 W, and 7 or 8 more at a sequence end

The emission is counted as in the testbench, from an emission's first beat to
the next emission's first beat, with the source offering a beat in every cycle.

Delay tables of real lines
~~~~~~~~~~~~~~~~~~~~~~~~~~

The seeds describe lines of the image, and every delay of a table lies in the
record of 1,024 samples, at most 1,022 15/16 after the range clamp. The record
bounds the window time of every table that a line can produce, and the bound
is under 271 cycles, so the block keeps the front end's 8,700 cycles an
emission for every such table.

For two points Delta apart on a straight line, the transmit path from the
virtual source and the receive path to an element each change by at most
Delta, so the two-way delay changes by at most 2 Delta fs/c from one point to
the next. The lowest lane delay, a minimum over the lanes, changes by no more
than its steepest lane. The distance from a fixed point is a convex function
of the position along a line, so each lane's steps grow from the near points
to the deep ones, and the steepest step lies at the deep end.

A line of the image is a ray from the array centre at a steering angle theta,
with its 64 points at depths r0 + k Delta from any r0 of 0 or more. The
virtual source lies on the axis at any distance behind the array, a plane wave
included, and the elements stand anywhere on the array line. Along such a ray:

- the transmit path grows by at least Delta cos theta a point, and the receive
  path to any element falls by at most Delta sin theta, so for angles under 45
  degrees no lane delay ever falls, and neither does the lowest lane delay;
- both paths of a point at depth r are at least r cos theta long, so the
  deepest point lies at least 126 Delta cos theta fs/c samples out. Within the
  record this gives Delta of at most 1,022.94 c / (126 fs cos theta) and a step
  of at most 1,022.94 / (63 cos theta) samples a point: 16.24 on the axis and
  16.36 at 7 degrees, for any array, source and start depth.

The window time follows from the moves of the window base. With m the number
of words by which the base moves at a point (eight fetched for eight or more),
W = 8 + the sum over the other 63 points of max(2, m). The base never falls
and stays within words 0 to 255, so the moves add up to at most 255 words, and
W is at most 263 while every point moves by two words or more. A point moves
by less only where a lane steps by less than 9 samples, which happens near the
array, before the steps have grown. With n such points first, the remaining
63 - n points move by at most (63 - n) x 16.36 / 4 + 1 words, and W is at most
8 + 2n + 4.09 (63 - n) + 1, which is below 265 for every n of 1 or more. Every
table of real lines in the record therefore has W of at most 264 cycles, which
gives at most 16 (264 + 271) + (264 - 263) = 8,561 cycles an emission.

The geometry helper ``model/steep_lines.py`` searches the lines directly, at
the widest point pitch that keeps each line in the record and slightly below
it:

.. list-table::
   :header-rows: 1

   * - Lines searched
     - Largest W
     - Steepest lowest lane step (samples)
     - Emission, cycles
   * - any array, source and start depth, angles 0 to 45 degrees
     - 263, on the axis from the array face at a pitch of 0.625 mm
     - 16.24 at that line; 18.54 at 45 degrees, where W is 219
     - 8,544
   * - the model's geometry (32 elements at 0.3 mm, source 10 mm behind,
       20 MHz, 1,540 m/s, -7 to +7 degrees), start depths 0 to 40 mm
     - 260, from the array face at a pitch of 0.619 mm
     - 16.07
     - 8,496

The model's geometry gives its steepest table for lines that start at the
array face. The table generator fits no seeds to those lines within 8 mm of
the array, because their near points bend more than the curve field holds, so
the tables of that geometry that the block can hold are slower still. The
model's own tables, 0.36 mm a point from 14 mm, take 9.25 samples a point and
W of 154 to 155, and ingress never waits (8,192 cycles in run
``test=workload``).

Run ``test=steep`` streams three one-emission sequences through the bound's
worst case, the steepest table of the record. Its lowest lane climbs from
sample 0 to 1,022 in 63 equal steps of 16.237 samples (``DELAY_STEP`` 0x81E6),
the line on the axis of the element under it, and the other lanes lie within
a sample of it, every delay in the record. W is 263 in every channel, ingress
waits up to 22 cycles, and an emission takes 8,544 cycles, as derived. The
case generator derives the waits from the window times, the testbench checks
them exactly and the results against the model, and it fails the run if an
emission takes more than 8,700 cycles. The ECO revision's bench runs the same
stream after the whole script of ``test=crossing``, which streams no beat, as
run ``test=crossing_steep`` in place of ``test=crossing``.

No table steeper than this keeps the rate in this architecture. The window is
loaded from the sample store one 64-bit word of four samples a cycle, so a
point whose base moves by m words takes m cycles, and one whose base moves by
eight words or more takes eight, refetching the whole window. A channel's
window time is thus the base's movement in words plus two cycles for each
point that moves by less than two, and it stays within 271 cycles only while
the base moves by at most 263 words over the channel's 64 points. The record
allows 255. A table that moves the base further has points more than a record
apart or segments that jump back, and each jump back is paid in window words
as well, so it describes no line.

Worst legal configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

The interface allows every ``DELAY_STEP`` and every seed. With ``DELAY_STEP``
at 0xFFFF and a seed slope of at least one, every lane delay rises by more
than 32 samples from one point to the next. Every point then moves the base by
eight words or more and takes eight cycles, as long as no delay reaches the
range clamp, which holds for segment starts up to about 500 samples. W is then
512 for every channel, the largest possible, and:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - Run ``test=edges``, worst legal part
   * - window time of a channel
     - 512
     - 512
   * - beamformer time, from a channel's last beat to its buffer release
     - 527
     -
   * - longest ingress wait a channel
     - 271
     - 271
   * - longest emission
     - 16,392
     - 16,392

The 16,392 cycles exceed the 8,700 that the front end allows, but these
settings describe no line of the image. The segments of ``test=edges`` at
0xFFFF jump back by 224 samples at two boundaries and by 864 at the third,
and a line at 32 samples a point would leave the record within 32 points. The
interface states such settings as an integration rule. The direct table, 16
samples a point from sample 0 with no jump at the segment boundaries, gives
W = 260, with waits of up to 19 cycles and 8,496 cycles an emission (run
``test=edges``).

The testbench fails any wait over 271 cycles and any emission over 16,392 in
every run whose result stream stays ready. For each section of runs
``test=edges`` and ``test=steep`` the case generator derives the largest wait
from the window time of every channel, and the testbench checks it exactly.

Note that the latency from a sequence's last beat to its first result is not
fixed. The peak unit skips the score division of an angle that scores 0 and the
refinement of an integer lag, so its time depends on the data (982 and 969
cycles from the correlation start to the first result in runs
``test=workload`` and ``test=range``).

Correlation
~~~~~~~~~~~

The correlation of sequences n and n-1 starts when the last write of sequence
n has left the pipeline. It takes 2,032 reads (4 segments x 17 lags x 16
points x 2, less 72 pairs outside the line) and three multiplier cycles a
pair, 3,050 cycles with the lanes idle, and runs in the slots the lanes leave
free. The lanes take 128 slots a channel, and with two-cycle points they take
every slot while they run, so the correlation of run ``test=workload`` takes
5,466 cycles. It must end before sequence n+2 starts, because that sequence
overwrites the set of sequence n-1. If it has not ended (the result stream is
stalled, or a sequence is cut shorter than a correlation), the beamformer
waits at that set change and ingress then drops ``chan_ready``. The waits
above assume that this never happens.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 12.12 ns
     - everything except the ring node
   * - ``ring_clk``
     - 40 ns
     - ring node and the ring side of the write FIFO and read handshake

The two clocks are asynchronous. Ring writes cross through an eight-entry FIFO
with Gray-coded pointers. Reads cross with one toggle handshake, one read
outstanding, and the read data is held stable until it is acknowledged.

Each domain's reset is released through a two-flop synchronizer on its own
clock. The crossing is cleared on both sides by either reset. Each side learns
of the other side's reset through a two-flop synchronizer, asserted and
released on its own clock. While that indicator is high the side stops
popping, pushing and answering, and clears its own crossing state
synchronously. The other side's pointers and toggles pass three synchronizer
stages, one more than the indicator, so the indicator always arrives no later
than any pointer or toggle that the reset changed. A clear of the two
pointers that is skewed by the reset tree can then never be seen as a
non-empty FIFO.

The crossings are bounded by ``set_max_delay -ignore_clock_latency`` of
12.12 ns with ``set_false_path -hold``.

There are two modes. In ``func`` both clocks run at their own rates and
``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks run at 40 ns and
both inputs are 1. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind a
wrapper, with the test enable on ``scan_en``.

Clock tree
~~~~~~~~~~

The ``clk`` tree is laid out by ``flow/clock_structure.tcl``, which finds the
clock port, the gates, the registers and the macros by query:

- A ``clkbuf_16`` root under the ``clk`` pin drives the entry down the pin gap
  after ``u_sample_hi`` to the trunk line, the middle of the band that is clear
  of both macro rows over the whole width.
- Eight ``clkbuf_16`` taps stand at the middles of eight equal slices of the
  core's width, fed in pairs by arm buffers at the foot of the entry.
- Each clock gate is moved to the centroid of its registers. A gate whose
  registers span more than two slices is fed one stage ahead of the taps, from
  an arm feed: a second ``clkbuf_16`` beside the arm of its nearest tap, on
  the entry, that drives such gates alone, so that their wires do not slow the
  arm and the taps behind it (run 23). A gate that spans more than one slice is fed by a gate feed, a
  ``clkbuf_16`` beside its nearest tap on the same arm that drives such gates
  alone, so that it gets the clock at the taps' stage without the builder's
  levels (run 22). Every other gate, and every free register, hangs on the
  nearest tap.
- Each SRAM clock pin gets a ``clkbuf_16`` of its own. The two pins of an SRAM
  stand at opposite corners, and one buffer for both left 0.854 ns of slew at
  ``u_delay_odd`` ``clk1`` in a trial (run 22). While the tree is built these
  buffers hang on the clock port, which the builder does not build, so that
  the tap trees are built for registers and gates alone.
- The tree builder builds the tree behind every gate first, then below the
  taps (``-clk_nets``). ``ring_clk`` gets the builder's own tree.
- After the tree ``flow/clock_balance.tcl`` pads each branch of a tap or a
  feed with clock delay cells to 0.05 ns under the latest branch's mean
  arrival, a share of the skew target; branches later than that keep their
  time (run 23). It hangs each macro
  buffer on the tree net whose arrival is nearest below the middle of the
  arrivals at its port's pin flops (the whole macro's, where the RTL holds the
  port deselected), within 700 um of the pin or, failing that, the nearest
  such net further out.
- After routing, ``flow/clock_trim.tcl`` resizes clock cells below the trunk
  (delay pads, clock gates and the builder's buffers) on the layout's own
  extraction, one at a time, until the register arrivals on ``clk`` spread by
  at most 0.36 ns there, and the resized cells' nets are routed again. The
  balance works on estimated wires: on run 24's base without the trim the
  window-slot branches behind the west gate feed gained 0.49 ns from estimate
  to extraction and tap 2's free branch 0.22 ns, because the arm that feeds
  the slots drives 1,340 um of routed wire with 0.56 ns of slew against 0.42
  estimated, and the sign-off's skew read 0.444 ns. A resize keeps the wires
  that it is timed with, so its effect is read from the extraction itself;
  each one must keep the clock pins' and the driven net's slew within their
  present values or 0.20 and 0.40 ns. The trunk (root, arms and gate feeds)
  and any cell that also clocks a macro are left as they are.

The targets follow from the floorplan. The clock pin stands over the pin gap
about 850 um above the trunk line, which runs in the middle of the 343 um
that are clear between the bands, and the farthest tap is about 1,350 um of
met3 and met4 from the foot of the entry. At about 0.16 ohm and 0.2 fF a
micron those two wires add about 40 ps of delay, so the cells set the timing: a ``clkbuf_16`` stage takes 0.25 to
0.4 ns at the slow corner, root, arm and tap bring the clock to the taps in
about 1.5 ns, and the gated branches behind them take 1.2 to 2 ns. The
insertion target is therefore 3.4 ns at the slow corner, under 30% of the
period. Inside one branch the builder keeps its 150 ps bound, and the balance
brings the branches of a tap to within 20 ps of one mean. Registers in
different branches share the tree only down to an arm, so the 5% derates on
the rest, about 2.4 ns at the slow corner, add up to 0.24 ns between them.
The target for the sign-off's clock skew is therefore 0.4 ns, and the
registers at the ports must stay within 3% of the period (364 ps) of their
mean arrival. The 0.05 ns that the balance leaves between the latest branches
and the rest (run 23) is taken from what the sign-off's skew left under this
target, 0.33 ns on the trial before it.

We compared the designed structure with the builder's own tree on the same
placement, each routed and timed by the sign-off's timing checks (runs/16):

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - Designed structure
     - Builder's own tree
   * - sign-off clock latency (ns)
     - 3.40
     - 4.08
   * - sign-off clock skew (ns)
     - 0.366
     - 0.755
   * - port registers from their mean (ns)
     - 0.105
     - 0.394
   * - func setup slack (ns)
     - +0.815
     - +0.640
   * - hold slack, fast corner (ns)
     - +0.045
     - +0.037

The builder's own tree misses both targets on this floorplan, because its
clusters follow the long narrow sections and its top levels come down the pin
gap to registers up to 1,400 um away. On that placement the designed
structure met both and left 0.18 ns more setup slack, so it stays. On the
signed-off layout of run 23 it gave 3.35 ns and 0.34 ns, both under their
targets; on run 24's, with spare cells and the trim after routing, 3.30 ns and
0.376 ns (3.28 ns and 0.444 ns without the trim). The builder builds the trees behind the gates first, 0.33 to 1.35 ns
deep where a gate's registers are spread, and brings each tap's free
registers to the time of its gated branches; the balance then pads the other
branches up to the latest ones. Feeding the gates that span one to two slices
from gate feeds took the latest branch from 3.44 to 3.25 ns at the tree step
(run 22), arm feeds for the wider gates took it to 3.22 ns, and the balance's
0.05 ns share of the skew target brings the rest to 3.17 ns (run 23); the
latest branches are window slot 0 and the ingress stage 2 gate, whose
registers sit about 1 ns below their gates. ``CLOCK_TREE = builder`` in
``flow/config.mk`` builds the other one for such a comparison.

The trunk carries no non-default rule: with double spacing its nets detoured
further in the crowded channel (runs/13). Below the taps the builder keeps
double spacing on the upper half of its levels. After the tree the mode's SDC
is read again, so that the port budgets count from the built tree's mean
arrival, the scan chains are stitched again by clock leaf, and then setup and
hold are repaired. The macros' read data is taken on the falling edge, so the
flops at a macro's pins and its clock pins are compared on the edge that each
acts on. The measured figures are in runs/16 and the README.

Floorplan
---------

The outline is a rectangle with its long side west to east, sized so that the
standard cells, counted as their scan twins, and the taps fill 45% of the core
less the macros and their 10 um halos when placement starts. With the core at
1.6:1 that gives a die of 2,433.40 x 1,528.64 um (1.59:1, 3,719,793 um2). The
macros stand in two bands with a channel between them from the west edge to
the east edge:

.. list-table::
   :header-rows: 1

   * - Band
     - West to east
   * - north
     - ``u_sample_lo``, ``u_acc0``, ``u_sample_hi``, ``u_delay_even``,
       ``u_delay_odd``
   * - south
     - ``u_acc1``, ``u_acc5``, ``u_acc2``, ``u_acc3``, ``u_acc4``

The four 512x32 are turned a quarter and all stand in the north band, so every
narrow part of the channel has its tall macro on the same side and the channel
runs straight over the whole width (343 um clear between the bands). The
accumulators stand unturned in the south band, with port 0 on the long edge
that faces the channel and the address at one corner. ``u_acc5`` is turned,
because five unturned accumulators do not fit across the band, and stands
below ``u_acc0``, the one accumulator in the north band. That pair leaves a
pocket 626 um tall between the two sample macros, and the sample store's two
read ports open into it:

- ``u_sample_lo`` has port 0 (ingress writes) toward the west strip and port 1
  (window reads) toward the gap before ``u_acc0``.
- ``u_sample_hi`` has port 1 toward the gap after ``u_acc0`` and port 0 toward
  the pin gap.
- The delay tables have port 0 toward the west, into the pin gap and the gap
  between them.
- A turned macro has its address and controls at the end toward the channel.

Ingress sits at the west end of the channel, the window, crossbar and lanes in
and around the pocket, and the correlator and peak unit in the two narrow
sections east of it. The image bus enters at the middle of the channel on the
west and leaves at its middle on the east. Ring, clock, reset and scan pins are
on the north edge over the gap between ``u_sample_hi`` and ``u_delay_even``.

Soft placement blockages cover each gap that a turned macro's port faces, so
that only the flops at the macro pins stand there. Each gap of a band first
gets the two halos, and the band's remaining width is shared out in the ratios
of ``flow/plan.tcl``. A gap needs about 0.37 um for each pin that faces it
(release 1.0's 55 um accumulator gaps carried 150 pins each), and
``make channel-cuts`` lists the connected pins of each macro side:

.. list-table::
   :header-rows: 1

   * - Gap
     - Pins facing it
     - Needed (um)
     - Width (um)
   * - west strip, ``u_sample_lo`` port 0
     - 40
     - 15
     - 65.8
   * - ``u_sample_lo`` to ``u_acc0``
     - 44
     - 16
     - 39.3
   * - ``u_acc0`` to ``u_sample_hi``
     - 39
     - 14
     - 37.7
   * - pin gap, ``u_sample_hi`` to ``u_delay_even``, with 56 block pins
     - 168
     - 62
     - 80.3
   * - ``u_delay_even`` to ``u_delay_odd``
     - 75
     - 28
     - 47.8
   * - ``u_acc1`` to ``u_acc5``
     - 11
     - 4
     - 21.2
   * - ``u_acc5`` to ``u_acc2``, ``u_acc5`` port 0
     - 78
     - 29
     - 37.2
   * - between the other accumulators
     - 13
     - 5
     - 20.2 and 21.6

The widths include the halos. The rule did not foresee the overflow of
arrangement B below, which came at the mouths of the sample store's gaps and
along the die's north margin, where the sample macros' far-end pins stand, so
those gaps are kept well over it. ``u_acc5`` stands 83 um taller than
``u_acc2``, so the upper part of its port 0 faces the channel itself.

The global router counts tracks in cells of 6.9 um, and a macro edge that
leaves only a sliver of such a cell free leaves the router a few tracks that it
still routes through. The edges that face the channel therefore stand a little
past a cell line, into a cell that is then mostly free and holds the whole
1.06 um depth of the edge's pins: a south-band top edge 1.1 to 1.5 um above a
line and a north-band bottom edge 1.1 to 1.5 um below one. A turned 512x32 is
exactly 99 cells tall, so its north end then leaves a sliver, where six pins
stand and the free rows above carry their wires. A turned macro's left edge
also stands 1.1 to 1.5 um left of a line, moved within its own gaps, which
puts its right edge just past one. Row pieces under 14 um that a gap leaves
are dropped with their taps, since no strap reaches their rails.

Channel arithmetic
~~~~~~~~~~~~~~~~~~

Only met1 and met3 run west to east below met5, and the SRAMs block met1 to
met4 over their area, so every net with pins on both sides of a vertical cut
crosses it inside the channel. A micron of channel height holds 1.47 met3
tracks (0.68 um pitch) and 2.94 met1 tracks (0.34 um), of which the rails and
the cells' pins leave the global router about 73%, so about 3.6 horizontal
tracks. The global router keeps back none of them (Floorplan). A net across a
cut takes 1.32 tracks on average, the share that Steiner branches and detours
add (run 10 needed 1,338 tracks for 1,016 nets across a 394 um section). A
section of height h therefore carries about 2.73 h nets. We keep the worst
cut of every section at least 10% under that, so that the result does not
hang on one placement: at most 1,046 nets across a 426 um section.

``make channel-cuts`` counts the nets across each cut by the unit that drives
them. A cut in a gap between two macros of a band is bounded by the lower of
the two, and a net whose pins all lie above the channel, or all below it,
crosses in a gap and is left out. Every trial's cuts had the same three
parts:

- the image bus, 129 nets at every cut between its two register stages;
- the clock tree, the ring and configuration nets and the pin nets of the
  macros near the cut, 100 to 250;
- the nets inside the large unit that the cut passes through. At its middle
  the beamformer gave 640 to 780 (the window's 512 bits fan out to all eight
  lanes) and the correlator with the peak unit 600 to 700 (the peak unit's
  eight angle banks of 185 bits meet at one multiplexer).

A narrow section of about 426 um (1,162 nets, 1,046 with the margin) can
therefore take the middle of one of these two clusters only with nothing else
beside it, and an arrangement must give one of them a taller section. We
compared five arrangements at 1.59:1, each within the area goal at 45%
starting utilization, and judged each at global route after the tree
(runs/16). Pin demand counts the connected macro pins that face each gap
(``make channel-cuts`` lists them by macro side) at 0.37 um of gap a pin:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Channel sections (height x length, um)
     - Gap width after halos, north and south (um)
     - Worst cuts (nets against the 10% line)
     - Global route
   * - A, release 1.0's: all ten turned, bands staggered
     - 346 x 900 west, 552 x 500, 349 x 900 east
     - 310, 310
     - 978 and 967 against 849 and 856 (runs/12, counted before cuts in gaps
       were bounded)
     - 2,302 tracks over (runs/12)
   * - B, accumulators unturned with port 0 on the channel, sample store
       north-west and delay tables south-east, both turned
     - 429 x 936 west, 714 x 556, 431 x 878 east
     - 62, 62
     - 1,046 west and 1,014 east against 1,054 and 1,058
     - 156 tracks over, at the sample store's gaps, whose 40, 75 and 100
       pins had 24, 37 and 41 um
   * - C, as B with ``u_acc0`` turned, port 0 east, for wider gaps
     - 429 x 936 west, 633 and 714 x 556, 431 x 878 east
     - 144, 62
     - 1,017 to 1,130 west and 959 to 979 east in three trials: the
       beamformer's middle stands in the west section
     - 8 to 11 tracks over
   * - D, as C with ``u_acc0`` between the sample macros
     - 429 under each sample macro, 632 between them, 431 east
     - 144, 62
     - at most 971 across the narrow sections
     - 802 tracks over: the narrow sections under ``u_sample_hi`` and over
       the delay tables lie on opposite sides and overlap by only 145 um of
       height, so every wire east turns in one 145 um square
   * - E, the four 512x32 in the north band, ``u_acc0`` unturned between the
       sample macros over a turned ``u_acc5``
     - 426 x 482, 626 and 708 x 480, 426 x 417, 426 x 881
     - 181, 20
     - 925 to 985 west and 953 to 1,052 east in ten trials; 925 and 1,026
       against 1,045 in the chosen layout
     - 1 to 9 tracks over with 5% of met1, met2 and met4 kept back; none with
       none kept back, and the detailed route clean

We keep E. It is the only arrangement in which the channel runs straight and
the beamformer's middle stands in a tall section, because both of the sample
store's read ports open into the pocket. Its narrow sections then carry the
tail of the beamformer in the west and the correlator with the peak unit in the
east, and the worst cut of the chosen layout is the east one, 1,026 nets
against 1,045 at the 10% line (run 16). The trials of E put that cut between
953 and 1,052, so the margin holds for the layout we ship but not for every
placement that small changes of the gaps gave: the east section is where a
later change would run out first. Placement gave the same cells at four and
at eight threads.

We also weighed two ways of placing the units by the data flow:

- Placement regions on the units. On C, holding the beamformer in the middle
  section by a region left 868 tracks over at the mouth of the delay tables'
  gap, and holding the peak unit in the east as well stopped the tree step
  (runs/16). On E the pocket puts the window and crossbar between the read
  ports with no region, and the correlator and peak unit follow the
  accumulators and the result pins east, so we use none.
- The major units kept as modules through synthesis, so that regions act on
  modules. A trial synthesis kept the ingress, peak unit, delay generator,
  window, crossbar, lanes and multiply-accumulators: 42,191 cells against
  41,525 flat (+1.6%), the same 11,244 registers, and equivalence with the
  frozen RTL proved. The floorplan's scan swap then puts every flip-flop at the
  top level, so regions on modules would first need the swap to keep each
  flop in its module. With no region in use, synthesis stays flat.

Spare cells
~~~~~~~~~~~

The ECO revision may be approved after the base layers have gone to masks, so
the base carries spare cells and the ECO is laid on them by metal and vias
alone. The spares are placed after the first global placement by
``flow/spares.tcl``, which finds its sites by query. Every spare is fixed,
dont_touch (the flops from the tree on), and kept out of repair, resizing and
size recovery. Inputs are tied to the group's own tie cell, outputs are open,
and the antenna diodes are unconnected.

The ECO's cones decide the sites (run 24). The flag arrives on the west edge
and is tested against the ingress count about 670 um east of it, the held
flag acts at ``u_seqctl`` beside the accumulator ports, and ``CONTROL.voided``
is read back through the bridge registers:

.. list-table::
   :header-rows: 1

   * - Site
     - Found from
     - Place in run 24 (um)
   * - port
     - the pin of ``chan_user[1]``
     - (0, 690)
   * - ingress
     - the registers ``u_ingress.beat_count*``
     - (669, 879)
   * - sequence
     - the registers ``u_seqctl.*``
     - (961, 583)
   * - config
     - the registers ``u_bridge.*``
     - (874, 967)

Each site holds a full group: one of each gate kind that the ECO netlist uses
(``and4``, ``and3``, ``nand4``, ``o32a``, ``or3``, ``o21ai``, ``and2``,
``a21oi``, ``nor2b``, ``a31o``), three ``nand2``, two ``nor2`` and two
inverters, which also make the two-input gates of each polarity that a late
fix needs, a ``mux2``, two ``buf_8`` for long wires, two asynchronous-reset
scan flops (``sdfrtp_1``), two diodes and a tie cell. The group at the port
takes no flop, because the west edge's leaves are the tree's latest and the
ingress group stands within reach.

The spare flops are the kind that the ECO's two flops map to. Their reset is
tied inactive, their data input tied low and their scan enable on
``scan_en``. They are inserted on the free-running ``clk`` before the tree, so
they are sinks of its taps, and the scan stitching takes them into the chains
like any other flop.

The reach of a spare buffer is the longest wire that it drives into the next
spare buffer with the far end at the ECO script's 0.71 ns aim, at ss, from an
input at the aim, with wires priced as the flow prices them (``make
spare-plan``):

.. list-table::
   :header-rows: 1

   * - Buffer
     - Reach (um)
     - Delay a hop (ns)
   * - ``buf_4``
     - 950
     - 0.96
   * - ``buf_8``
     - 1,560
     - 0.94

Buffer groups (two ``buf_4``, a diode and a tie cell) stand on the straight
line between sites, no more than 470 um apart, under half a ``buf_4``'s reach. A net
that leaves the route anywhere then finds a buffer within a quarter reach,
and the other half of the reach is left for the detours round the macros and
the sign-off extraction's higher reading.

A spare taken for a fix that is not yet known adds the wire there and back.
Driven by a ``nand2_2``, a detour of 460 um adds 0.54 ns at ss, within a tenth
of the period, and ends at the aim. A point half a pitch from a grid site in
x and y lies a pitch away, so the grid's pitch is 230 um. Each grid group holds
a ``nand2_2``, a ``nor2_2``, an ``inv_2``, a ``buf_4``, a diode and a tie cell.

On the signed-off base (run 24) the plan gives 46 groups: four full groups
(98 cells), three buffer groups (12) and 39 grid groups (234), 344 cells and
2,003 um2 of cell area, about 0.3% of the block's, with about 1 nW of leakage
in the typical Liberty. The six spare flops are clocked, so the sign-off's
power analysis gives the spares 0.023 mW, nearly all at those flops' clock
pins.

The base nets that the patch reads keep drivers that can take a spare's pin.
The slew ECO sizes their drivers up until every pin of the net reads at most
0.55 ns, which leaves 0.16 ns of the 0.71 ns aim for the new pin and its wire
(``SPARE_ECO_READS`` in ``flow/config.mk``, from the cones of the release 1.3
ECO).

Power grid
----------

The grid has sky130hd rails on met1, met4 straps over the logic and met5
straps across the whole block, over the macros too. The block's supply pins
are on met5, where the chip's grid feeds it. A turned macro has the met4 sides
of its supply ring running west to east, parallel to met5, so each turned
macro gets its own met5 straps laid over those two sides and joined to the
block grid. An unturned accumulator's ring sides run south to north, and the
block's met5 straps cross them, so a macro grid joins the two at every
crossing. Signals stay on met1 to met4. The static drop limit is 3% per rail,
with 4 mW added for each macro.

Sizing
------

``LANES`` is eight, one lane per candidate angle. Six or seven lanes would
need two read-modify-writes of each accumulator word per point to cover the
eight angles. That takes 256 accumulator slots a channel, every slot of the
256 cycles in which ingress receives a channel at the front end's pace, and
leaves the correlator none, or else fewer candidate angles. Neither is
acceptable, so ``LANES`` stays at eight and the accumulator word layout above
holds.

The plan's 39,000 placed cells did not hold at that count. The frozen RTL
synthesizes to 41,525 cells, of which 11,244 are flip-flops and 159 clock
gates, mostly in the peak unit, whose per-angle state for two segments is held
in flip-flops. Placed and routed at 1.59:1 the block has 48,901 cells besides
macros, fill and taps in the signed-off layout of run 23 (``make
buffer-census``):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - from synthesis, after the layout's repair removed 278
     - 41,247
   * - added by the layout
     - 7,654
   * - of which repeaters under the 0.75 ns slew limit (long nets, image bus,
       SRAM pins, fan-outs, resets and enables)
     - about 4,800
   * - of which the clock tree (trunk, feeds, delay pads and the builder's
       trees)
     - 1,486
   * - of which port buffers
     - 400
   * - of which the ``scan_en`` and ``test_mode`` trees
     - 395
   * - of which hold cells
     - 181
   * - of which antenna diodes, 90 of them at SRAM clock pins
     - 184

We therefore plan the block at about 49,000 placed cells. About 6% over the
39,000 comes from eight lanes at synthesis, and the rest is what full scan,
the clock tree and the slew limit add at this clock, which the plan did not
count. Setup repair sizes cells and adds no buffer, and the ``scan_en`` tree is
built by location (runs 21 and 22), and cells that repair sized up and that
keep 1 ns of setup slack on global routes go back to their synthesized size
(2,578 cells, run 23). Releases 1.0 to 1.2 placed about 52,200 cells,
because repair also buffered paths that had already met. No padding is placed
and no function is cut to come nearer. Under the library's own 1.5 ns slew
limit the placement stage would add about 2,500 fewer repeaters, but the
0.75 ns limit holds every pin, the SRAM pins' stand-in included.

From release 1.4 the base also carries 344 spare cells (Spare cells), which
``make buffer-census`` counts as a class of their own: the signed-off base of
run 24 places 49,560 cells.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The outline that 45%
starting utilization gives on it with the core at 1.6:1 is frozen with the
floorplan of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,433.40 x 1,528.64 um, 3,719,793 um2 (1.59:1)
   * - core
     - 2,416.84 x 1,512.32 um, 3,655,035 um2
   * - utilization as placement starts
     - 45.0% of the core less macros and halos (``make floorplan-check`` on
       the floorplan of run 16)

The die area is a goal of the sign-off configuration, under the locked
3,720,000 um2. Release 1.0 had a 1.49:1 die of 2,356.12 x 1,577.60 um on the
same RTL. Later RTL changes need a reason from a report, a review or a failing
test.

Verification notes
------------------

Clock gating
~~~~~~~~~~~~

``make clock-gate-check`` runs every run of the base bench on the RTL with checkers
bound to the peak unit, its divider and result FIFO, and the configuration
(``tb/clock_gate_checks.sv``). Each checker works out the load cycles from the
unit's ports and its own copy of the scan and hand-off, not from the gate
enables, and asserts in every cycle out of reset:

- a gate is open exactly in the load cycles of Peak unit registers, or of a
  write to ``WEIGHT[c]`` in the interface note, so that a gate stuck off fails
  as well as one that opens too often;
- the work and operand gates are open only while a segment is in the bank, and
  their edges in each segment equal the count in the table, with ``integer_lag``
  of the pushed word telling whether the lag was refined.

The check fails on any failed assertion, on a run that is missing or does not
end with BENCH PASS, and on a group with no gated edge over all the runs. The
planted fault ``peak_upper_gate_open`` opens the upper gate of angle 5 also at a
lag that replaces the best, which changes no port, and must fail it.

.. list-table::
   :header-rows: 1
   :widths: 44 8 48

   * - Gate instances
     - Count
     - Load cycles checked
   * - ``u_peak.u_gate_previous``, ``u_peak.g_scan[*].u_gate_best``,
       ``u_peak.g_scan[*].u_gate_upper``, ``u_peak.g_bank[*].u_gate_bank``
     - 25
     - yes, every cycle
   * - ``u_peak.u_gate_work``, ``u_peak.u_gate_operand``
     - 2
     - yes, by segment count and bank window
   * - ``u_peak.u_divider.u_gate_datapath``, ``u_peak.u_fifo.u_gate_head``,
       ``u_peak.u_fifo.g_entry[*].u_gate_entry``
     - 9
     - yes, every cycle (only the backpressure runs fill the store)
   * - ``u_config.g_weight[*].u_gate``
     - 32
     - yes, every cycle out of reset
   * - ``u_ring.g_entry[*].u_gate`` (``ring_clk``)
     - 8
     - no, no stated load cycle
   * - ``u_ingress``: ``u_head_gate``, ``u_skid_gate``, ``u_stage0_gate`` to
       ``u_stage2_gate``
     - 5
     - no, no stated load cycle
   * - ``u_beamformer``: ``u_gate_delay1`` to ``u_gate_delay3``,
       ``u_gate_cross``, ``u_window.g_slot[*].u_gate_slot``, the lanes'
       ``u_gate_tap``, ``u_gate_difference`` and ``u_gate_value``, the delay
       generator's ``g_seed_pair[*].u_gate_seed``, ``u_gate_accumulator``,
       ``u_gate_curve`` and ``u_gate_g1`` to ``u_gate_g3``
     - 45
     - no, no stated load cycle
   * - ``u_correlator``: ``u_gate_line_word``, ``u_gate_operand_newest``,
       ``u_gate_operand_previous``, and each MAC's ``u_gate_correlation``,
       ``u_gate_energy_newest`` and ``u_gate_energy_previous``
     - 27
     - no, no stated load cycle
   * - ``u_acc_port.g_macro[*].u_gate_data``
     - 6
     - no, no stated load cycle

A gate that is not checked and stays closed loses data, which the bench's
comparison of results and register reads with the model can see. One that opens
too often changes only the power, and nothing sees it.

Three kinds of load in the table are not needed. The table states them as the
design has them, so the check keeps them:

- The operands load ``256 L*`` as refinement starts even when the lag is then
  refined, and are loaded again with the refined lag before the product is
  used.
- The last normalization step of an angle, and the single step of an angle
  that is 0 by the zero rule, clock the work registers without changing a
  value that is used.
- ``u_gate_previous`` opens at lag +8, whose ``C`` only becomes ``C(L*-1)`` of
  a best at -8, which is never refined.

No run has a lag whose ``C`` equals the best's at the same distance from 0, so
the case in which the negative lag keeps the best is not reached.

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants of the sign-off's draw change no port. One opens the peak unit's
upper gate of angle 5 too often, which only the clock gate check above sees.
The other removes the reset of the correlator's ``point`` counter, and no input
can make it change a port or a register that is read, for this reason:

- ``point`` decides something only together with a granted read of the
  previous line (``pair_first``, ``pair_last`` and ``correlation_final`` are
  used only with ``grant_previous``). A grant needs ``corr_request``, which is
  high only in cycles in which ``running`` is, because both take the same
  next-state term. A reset clears ``running``, and only ``correlation_start``
  sets it again, in the same cycle in which it loads ``point`` with 8. Every
  cycle that uses ``point`` therefore follows a load.
- Outside those cycles ``point`` reaches only ``corr_address``. The
  accumulator port passes it to the macros' address pins when no lane access
  is due, and selects a macro for it only on ``corr_grant``. A correlator
  address without a grant therefore sits on the pins of a deselected macro.

The sign-off's own analysis for such mutants (a macro's pins while idle) does
not finish on the whole block, so its figure counts both as survivors.

ECO revision
------------

Both revisions ship. The base revision never reads ``chan_user[1]``. In the
ECO revision it is the pulser's emission-abort flag, and a flag on the regular
last beat of an emission voids the sequence that the emission belongs to. A
voided sequence:

- leaves the set pointer where it is, so the next sequence writes the same set
  and the first channel that it beamforms overwrites it;
- is not correlated and sends no results;
- does not count as a completed sequence for pairing, so the next sequence
  that is not voided is correlated with the last one that was not voided;
- is still counted in ``SEQUENCES``, and sets the status bit
  ``CONTROL.voided`` (bit 2).

In functional mode, with the flag low on every beat at count 8,191, the ECO
revision behaves exactly as the base revision, cycle for cycle, and
``CONTROL`` bit 2 reads 0.

Sampling the flag
~~~~~~~~~~~~~~~~~

The regular last beat is the beat that ingress accepts and keeps at count
8,191, whether or not it carries ``chan_last``. The flag is read on that beat
only. On every other beat it is ignored and counted nowhere. That includes a
``chan_last`` that cuts an emission early, which counts only as a framing
error, and a beat with ``chan_user[0]``, which is always beat 0. The beats that
ingress drops after a main reset have no count, so their flags are ignored as
well.

The flag is sampled at the port, in the cycle in which ``chan_valid`` and
``chan_ready`` are high, and ingress does not store it. Ingress knows in that
cycle whether the beat will be kept at count 8,191. It will be if the beat
does not carry ``chan_user[0]`` and either:

- the head register is empty and the count is 8,191, or
- the head beat is written in that cycle at count 8,190 without ``chan_last``.

A beat that goes into the skid register is never at count 8,191. The head beat
ahead of it is then held either as a new beat 0 or at a channel start, so the
skid beat's count is at most one more than a multiple of 256.

Which sequence is voided
~~~~~~~~~~~~~~~~~~~~~~~~

A flag voids the sequence that its emission belongs to, whether that emission
is the first, a middle or the last one of the sequence. The emissions after it
in the sequence are beamformed and added as usual, and the void acts at the
sequence end. Several flags in one sequence void it once.

A sequence that ends after a voided one, with no channel received in full
since the voided sequence's last beat, is voided too. After a void, each
sequence whose emissions were all cut before a channel was complete is
therefore voided, up to the first sequence that receives a channel in full.

One flip-flop holds the flag from the cycle after the flagged beat is
accepted. Ingress takes a beat at count 514 or later (word 2 of channel 2 on)
only once the beamformer has released the buffer of channel 0 of the same
emission, and the beamformer starts that channel only after every earlier
sequence end has passed ``sequence_done``. The flag is therefore set after
every earlier sequence end and before its own, whatever the result stream and
the beamformer do, and the next ``sequence_done`` is that of its own sequence.

The flag is not cleared at the sequence end that it voids. It is cleared by
the next ``channel_done`` while ``overwrite`` is high, in the cycle in which
``overwrite`` falls. That is the first channel beamformed after the void,
since ``overwrite`` stays low from the flagged beat to its sequence end. A new
flag in the cycle of the clear wins, and the flag stays set. Every
``sequence_done`` that meets the held flag is a void, which voids the empty
sequences above, except one that comes in the same cycle as the clearing
``channel_done``: that sequence has received a channel in full, so it is not
void (one channel cut by ``chan_last`` on its last word is such a case).
Without the held flag, an empty sequence after a void would be correlated with
the voided lines that are still in its set.

At the sequence end
~~~~~~~~~~~~~~~~~~~

In the cycle in which ``sequence_done`` meets a held flag:

- There is no correlation request. ``correlation_start`` stays low,
  ``correlation_waiting`` is not set, and ``write_set`` and ``previous_valid``
  keep their values.
- ``overwrite`` is set, as at every sequence end, so the next channel that is
  beamformed overwrites the voided set.
- ``sequence_complete`` pulses as usual, and the flag stays held.

In the next cycle ``sequence_complete`` increments ``SEQUENCES`` and, with the
flag still held, sets ``CONTROL.voided``. The flag cannot change between the
two cycles, because no channel ends that soon after a sequence end and a beat
at count 8,191 of the next sequence comes only after that sequence's first
channel. A ``clear`` in the cycle of ``sequence_complete`` wins over the set,
as it wins over the increment of every status counter, so the voided sequence
is then counted neither in ``SEQUENCES`` nor in ``CONTROL.voided``.

A voided end never holds the beamformer. Its timing is that of the first
sequence end after a main reset: the next sequence's first channel waits only
until the end has left the lane pipeline, ``set_ready`` does not fall, and
``chan_ready`` sees no wait from it.

A void while a correlation runs takes nothing from it. The running
correlation reads ``newest_set`` and ``previous_set``, which were taken at its
start, and ``write_set`` moved on to the third set in that same cycle. The
voided set is therefore never one that it reads, and the next sequence
overwrites it at once while the correlation runs on and sends its results.

A void while a correlation waits does not occur. While
``correlation_waiting`` is high the beamformer holds the first channel, or the
end marker, of the next sequence, so no sequence end reaches the sequence
control until the running correlation is done and the set has rotated.
Ingress then runs out of channel buffers within the first three channels of an
emission, so no flag is taken during the wait either.

The next sequence that is not voided meets the rotation and defer rules of the
base revision, with the voided sequences left out. If the correlation of the
last two valid sequences still runs when it ends, its end defers and the
beamformer holds the following sequence, with the same timing as in the base
revision. A void thus moves a wait on a stalled result stream to the next
valid sequence end.

Voided sets
~~~~~~~~~~~

The table follows the sets in three runs that start at a main reset. The
results' ``sequence_parity`` counts correlations only.

.. list-table::
   :header-rows: 1

   * - Run
     - Sequence
     - Flag
     - Set written
     - Correlation
     - ``write_set`` after
   * - 1
     - A
     - no
     - 0
     - none, first after reset
     - 1
   * -
     - B
     - yes
     - 1
     - none, voided
     - 1
   * -
     - C
     - yes
     - 1, overwritten
     - none, voided
     - 1
   * -
     - D
     - no
     - 1, overwritten
     - D with A (sets 1 and 0), parity 0
     - 2
   * -
     - E
     - no
     - 2
     - E with D (sets 2 and 1), parity 1
     - 0
   * - 2
     - A
     - yes
     - 0
     - none, voided
     - 0
   * -
     - B
     - no
     - 0, overwritten
     - none, no valid sequence before it
     - 1
   * -
     - C
     - no
     - 1
     - C with B (sets 1 and 0), parity 0
     - 2
   * - 3
     - A
     - no
     - 0
     - none, first after reset
     - 1
   * -
     - B
     - yes
     - 1
     - none, voided
     - 1
   * -
     - C
     - no, cut before its first channel was complete
     - none
     - none, voided
     - 1
   * -
     - D
     - no
     - 1, overwritten
     - D with A (sets 1 and 0), parity 0
     - 2

A voided sequence's lines stay in its set until the next channel is
beamformed there with ``overwrite``. A sequence that ends before then is
voided too (run 3), so no result is ever computed from a voided sequence's
lines.

Resets
~~~~~~

- A main reset alone clears the held flag and ``CONTROL.voided`` with the
  rest of the main domain. A flag taken before the reset never voids a
  sequence after it, not even an empty first sequence.
- A ring reset alone leaves the held flag and ``CONTROL.voided`` as they are,
  since the main domain goes on unchanged. A read of ``CONTROL`` or a
  ``clear`` caught by the ring reset follows the ring reset rules of the
  interface note.

Cost
~~~~

The change sits mostly in the sequence control beside the accumulators'
address and write-enable pins. It takes:

- one flip-flop for the held flag, set by the flagged beat and cleared by
  ``channel_done`` while ``overwrite`` is high;
- one flip-flop for ``CONTROL.voided``, set by ``sequence_complete`` with the
  held flag and cleared by ``clear``;
- gates on the request, rotation and ``previous_valid`` terms;
- the count test in ingress and one wire from ingress with the held flag;
- the read-back and clear of bit 2 in the configuration.

We count about 18 gates by hand, before synthesis: about eight in ingress for
the count test and the flag, two for the next state of each flip-flop, and
about six in the sequence end terms and the read-back. The count of 8,190
shares the upper twelve bits of the existing test for 8,191. The limit is
fewer than 60 gates and two flip-flops. The flag comes from input ports with
4.8 ns of input delay on the west edge. The held flag's flip-flop can
therefore stand near ingress, so that the long wire to the sequence control
starts at a flip-flop, and its clear has the whole cycle to come back.

Both flip-flops are spare flops of the base, already links of its scan chains
and sinks of its clock taps, so the ECO revision's chains and clock tree are
the base revision's. The ECO revision is laid on the base's spare cells by
metal and vias alone (Spare cells above).
