Blackbuck-VFE interface
=======================

Blackbuck-VFE (``vfe``) takes one diverging-wave emission at a time from the
32-channel front end, one channel after another, and returns one velocity
result for each 16-point segment of each correlated sequence. This note gives
everything that is seen at the ports and in the registers, with the rules that
a testbench needs. The arithmetic behind the results is in the specification.

Ports
-----

All ports except the ring and ``ring_clk`` are synchronous to ``clk``. Every
output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - main clock, 82.5 MHz; functional operation at a slower ``clk`` is not
       supported
   * - ``rst_n``
     - in
     - 1
     - north
     - main reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, asynchronous, active low
   * - ``chan_data``
     - in
     - 64
     - west
     - four 16-bit samples a beat, sample ``4w+k`` in bits ``16k+15:16k``
   * - ``chan_valid``
     - in
     - 1
     - west
     - beat valid
   * - ``chan_ready``
     - out
     - 1
     - west
     - beat accepted when ``chan_valid`` and ``chan_ready`` are high at a rising edge of ``clk``
   * - ``chan_last``
     - in
     - 1
     - west
     - last beat of an emission (beat 8,191)
   * - ``chan_user``
     - in
     - 2
     - west
     - bit 0 marks the first beat of an emission; bit 1 is the emission-abort flag, read only by the ECO revision
   * - ``img_in_data``, ``img_in_valid``
     - in
     - 128, 1
     - west
     - image bus from the B-mode beamformer
   * - ``img_out_data``, ``img_out_valid``
     - out
     - 128, 1
     - east
     - image bus, the inputs delayed by exactly two ``clk`` cycles
   * - ``res_data``
     - out
     - 32
     - east
     - result word
   * - ``res_valid``
     - out
     - 1
     - east
     - result valid
   * - ``res_ready``
     - in
     - 1
     - east
     - result taken when ``res_valid`` and ``res_ready`` are high at a rising edge of ``clk``
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - north
     - register ring input, on ``ring_clk``
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - north
     - register ring output, on ``ring_clk``
   * - ``test_mode``
     - in
     - 1
     - north
     - 1 in scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - north
     - 1 while scan chains shift; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - north
     - scan chains 0 to 7; chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``

In functional operation ``test_mode`` and ``scan_en`` are 0. ``scan_out`` is
driven low by the RTL and connected to the chains in layout. In the layout it
shows the last flip-flop of each chain, so in functional operation its value
carries no meaning and is not defined after reset.

Channel stream
--------------

An emission is 32 channels of 256 beats, 8,192 beats in all, with channel 0
first. Beat ``b`` of an emission carries samples ``4w`` to ``4w+3`` of channel
``b / 256``, where ``w = b mod 256``. ``chan_user[0]`` is high on beat 0 and
``chan_last`` on beat 8,191. The source may insert idle cycles anywhere.

Ingress counts beats. After a main reset it drops every beat until one that
carries ``chan_user[0]``, and that beat is beat 0. While counting:

- A beat with ``chan_user[0]`` at a count other than 0 is counted in
  ``FRAMING_ERRORS`` and taken as beat 0 of a new emission.
- A beat with ``chan_last`` at a count other than 8,191 is counted in
  ``FRAMING_ERRORS``. It is written as usual, and the beat after it is beat 0
  of a new emission.
- A beat at count 8,191 without ``chan_last`` is not an error. The next beat
  is beat 0 of a new emission.
- A beat at count 0 without ``chan_user[0]`` is not an error and is taken as
  beat 0.
- A beat that carries both markers at a count other than 0 counts as two
  framing errors and forms an emission of one beat. At count 0 it counts as
  one.
- Markers on beats that are dropped after a main reset are not counted.
- A ``chan_last`` on the last beat of a channel completes that channel, which
  is beamformed before the emission ends.

An emission that is cut short by either framing error ends there. Its channels
that were received in full are beamformed, the channel in progress is
discarded, and the cut emission counts as one emission of its sequence. A sequence in which no
channel was beamformed still completes and is correlated with the contents its
set already held.

``chan_ready`` is low while the main domain is in reset, while ``CONTROL.accept``
is 0, while both channel buffers of the sample store are in use, while the
beamformer waits for the correlator at a change of accumulator set (see
Sequences), and for one cycle after a beat with ``chan_user[0]`` arrives at a
count other than 0. Beats are never lost once accepted.

The block keeps up with the front end's 8,700 cycles an emission for every
delay table of lines of the image whose delays lie in the 1,024-sample record.
Such a table takes at most 8,561 cycles an emission from a source that offers
a beat in every cycle, and the steepest of them, 16.24 samples a point, takes
8,544 (run ``test=steep``). The specification's Throughput section derives
these figures.

The registers can describe tables that are no line, and keeping to lines is an
integration rule. A table meets the rule when its seeds come from lines of the
image (rays from the array centre at angles under 45 degrees) with every delay in the
record. A table of any other origin meets it when its lowest lane delay never
falls and rises by at most 16 samples from one point to the next, segment
boundaries included. ``DELAY_STEP`` alone reaches 32 samples a point, and
seeds can place segments that jump back. The window is loaded from the sample
store one 64-bit word a cycle, and a point whose window moves by eight words
or more takes eight cycles, so a table outside the rule can move the window
further than 271 cycles a channel allow. The block then drops ``chan_ready``
for up to 271 cycles before a channel and takes up to 16,392 cycles an
emission, with every beat kept and every result exact.

Sequences and results
---------------------

A sequence is ``SEQ_LEN`` emissions. ``SEQ_LEN`` is taken at beat 0 of the
first emission of each sequence, so a write to it takes effect at the next
sequence. Sequences are written into three accumulator sets in rotation.

When a sequence has been beamformed in full and the previous set holds a
sequence that was completed since the last main reset, the two newest sequences
are correlated and four result words are sent, segment 0 first. The first
sequence after a main reset gives no results.

.. list-table:: Result word (``res_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``velocity``
     - signed, the refined lag times ``VEL_SCALE`` (see the specification)
   * - 18:16
     - ``angle``
     - winning candidate angle, 0 to 7
   * - 20:19
     - ``segment``
     - segment 0 to 3 (points 16s to 16s+15)
   * - 21
     - ``integer_lag``
     - 1 when the lag was not refined (edge lag, no peak, or zero score)
   * - 22
     - ``no_match``
     - 1 when every angle scored 0
   * - 23
     - ``sequence_parity``
     - bit 0 of the count of correlated sequences since the last main reset, the first being 0
   * - 31:24
     - ``score``
     - bits 15:8 of the winning angle's score

A result word on ``res_data`` stays valid and unchanged until it is taken,
unless a main reset comes first. The result FIFO holds eight words. The correlator starts a segment only when
the FIFO has room for that segment's result, so a stalled result stream stops
it at a segment boundary and no result is ever dropped. If the correlation is
still running when the beamformer reaches the first channel of the sequence
after next, the beamformer and then ingress wait.

Register ring
-------------

The chip's register ring passes 16-bit words on ``ring_clk``. The node forwards
every word, with its valid bit, exactly 12 ``ring_clk`` cycles after it
entered: a word sampled on ``ring_in_data`` at rising edge ``t`` leaves on
``ring_out_data`` after rising edge ``t+12``. Words of packets for other nodes
leave unchanged.

A packet is four words on consecutive cycles with ``ring_in_valid`` high. A
cycle with ``ring_in_valid`` low ends any packet, and a packet cut short is
forwarded unchanged and not carried out. The next valid word after an idle
cycle, after a complete packet, or after a ring reset is a header.

.. list-table:: Packet words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0, header
     - 15:11
     - node address; this block answers to 6
   * -
     - 10
     - 1 for a write, 0 for a read
   * -
     - 9:0
     - forwarded unchanged
   * - 1, address
     - 15:0
     - register address (see the register map)
   * - 2, data
     - 15:0
     - write data; for a read, replaced by the read data on the way out
   * - 3, status
     - 15
     - set to 1 by the node that carried the packet out
   * -
     - 14
     - written by that node: 1 when it reports an error, 0 otherwise
   * -
     - 13:0
     - forwarded unchanged

A packet for this node leaves with status bit 15 set. It also leaves with bit
14 set, and is not carried out, when its header comes right after a ring reset
(see Resets) or when:

- the address is not in the register map, or is a read-only register and the
  packet writes it;
- the main domain is in reset, or was seen in reset since the packet's header
  arrived;
- it is a read and the previous read is still outstanding, which it is from
  its launch until its data word leaves (reads must start at least 16
  ``ring_clk`` cycles apart);
- it is a write and the write FIFO is full;
- it is a read whose data did not return before the data word left.

The data word of a read with an error leaves as 0, unless the error is a main
reset seen only after the data word has left. With ``clk`` at 82.5 MHz a
read returns well within the node latency, so the last case does not occur in
normal operation.

Writes are posted. They cross to ``clk`` through an eight-entry FIFO and are
carried out in packet order. A read is answered only after every write of an
earlier packet has been carried out, so a read after a write to the same
address returns the new value. A write to a delay-table entry waits for a cycle
in which the delay generator does not use the table.

Register map
------------

Every register is on ``clk`` and reset by ``rst_n`` to its default. Register
addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Description
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0x0001
     - bit 0 ``accept``: 0 holds ``chan_ready`` low. Bit 1 ``clear``: writing 1 clears the five status counters; it reads as 0.
   * - 0x0001
     - ``SEQ_LEN``
     - RW
     - 0x0001
     - emissions per sequence in bits 3:0; a write of 0 stores 1 and a write above 8 stores 8
   * - 0x0002
     - ``CORR_SHIFT``
     - RW
     - 0x0000
     - right shift of line values into correlator operands, bits 3:0; a write above 8 stores 8
   * - 0x0003
     - ``VEL_SCALE``
     - RW
     - 0x0100
     - signed velocity scale, 8 fractional bits
   * - 0x0004
     - ``DELAY_STEP``
     - RW
     - 0x4A00
     - nominal delay increase from one point to the next, unsigned, 11 fractional bits (0x4A00 is 9.25 samples)
   * - 0x0010
     - ``FRAMING_ERRORS``
     - R
     - 0
     - framing errors, saturating at 0xFFFF
   * - 0x0011
     - ``RANGE_CLAMPS``
     - R
     - 0
     - lane delays clamped into 0 to 1,022 samples, saturating
   * - 0x0012
     - ``WINDOW_CLAMPS``
     - R
     - 0
     - lane delays clamped into the window, saturating
   * - 0x0013
     - ``SEQUENCES``
     - R
     - 0
     - sequences completed since reset, wrapping
   * - 0x0014
     - ``RESULTS``
     - R
     - 0
     - result words taken on ``res_data`` since reset, wrapping
   * - 0x0020
     - ``IDENT``
     - R
     - 0x5646
     - block identifier
   * - 0x0100 + c
     - ``WEIGHT[c]``
     - RW
     - 0x8000
     - apodization weight of channel c (0 to 31), unsigned, 15 fractional bits; a write above 0x8000 stores 0x8000
   * - 0x1000 + 2i + h
     - ``DELAY[i]``
     - RW
     - none
     - half h (0: bits 15:0, 1: bits 31:16) of delay seed i = (channel x 4 + segment) x 8 + angle

Clamps on write compare the whole 16-bit write data, so a write of 0x0010 to
``SEQ_LEN`` stores 8. Bits that a register does not hold read as 0.

The delay table lives in SRAM. It is not cleared by any reset, and it holds
random data after power-up until it is written.

When configuration takes effect
-------------------------------

- ``WEIGHT[c]`` is read at beat 0 of channel c and used for that channel's
  256 beats. A write carried out in the same cycle as that beat, or later,
  takes effect at channel c of the next emission.
- ``SEQ_LEN`` is taken at beat 0 of a sequence's first emission.
- ``DELAY_STEP`` is taken when the beamformer starts a channel.
- ``CORR_SHIFT`` and ``VEL_SCALE`` are taken when a correlation starts.
- ``CONTROL.accept`` acts from the cycle after the write.
- A delay seed written while an emission runs may be used by it or not: the
  order of a ring write and a generator read of the same entry is free. A seed
  must be written between emissions for a defined result.
- Status counters count events of every cycle. Whether an event in the cycle
  of a read or a ``clear`` is included is free.

Resets
------

Each domain has its own asynchronous reset, released through a two-flop
synchronizer on its own clock. ``test_mode`` bypasses both synchronizers.

Main reset alone (``rst_n`` low):

- ``chan_ready`` and ``res_valid`` fall with ``rst_n`` and stay low until two
  ``clk`` cycles after it rises. ``chan_ready`` can be high in the first cycle
  after that, and a beat offered then is accepted (and dropped unless it
  carries ``chan_user[0]``).
- Every register, counter and FIFO of the main domain returns to its default.
  Accumulator sets, sample store and delay table keep their contents. The
  first sequence after reset gives no results.
- The ring node keeps forwarding. Packets for this node whose header arrives
  up to 11 ``ring_clk`` cycles after ``rst_n`` rises are answered with the
  error flag and not carried out, and those whose header arrives 16 cycles or
  more after it are carried out. The main side of the crossing stays blocked
  for 32 ``clk`` cycles after its own reset, until the ring side has cleared
  its write pointer, so no entry from before the reset is ever popped.
- A write is flagged with an error if the main domain is seen in reset at any
  time from its header until its status word leaves. A write carried out just
  before such a reset is flagged too, so a flagged write must be repeated.
  At 82.5 MHz every write is carried out before its status word leaves, so a
  write that leaves without the flag has been carried out.

Ring reset alone (``ring_rst_n`` low):

- ``ring_out_valid`` is low while the ring domain is in reset and stays low
  for the 12 cycles after it, so the words that were in the node are lost.
- A packet for this node whose header arrives in the first ``ring_clk`` cycle
  after the ring domain leaves reset is answered with the error flag and not
  carried out, because the node has not yet seen the main domain's state.
- The main domain goes on unchanged, with its configuration. Writes still in
  the write FIFO, and a read in progress, are dropped. A write that the main
  side popped before it learned of the ring reset, at most three ``clk``
  cycles after ``ring_rst_n`` falls, is still carried out, and so is a
  delay-table access already requested, whose answer is dropped. No other
  register change follows from a packet that arrived before the ring reset.

Image bus: the two stages have no reset, so ``img_out`` follows ``img_in`` by
two cycles through any reset of this block.

The crossing is cleared on both sides by either reset. A request that was
cleared before it was carried out is never carried out later.

Scan
----

Every flip-flop is on a scan chain. Chains 0 to 6 hold the ``clk`` flip-flops
and chain 7 the ``ring_clk`` ones. With ``scan_en`` at 1 each chain shifts one
bit a clock from ``scan_in[n]`` to ``scan_out[n]``. The chain lengths are in
the integration notes.

ECO revision
------------

In functional mode the ECO revision has the same ports, register map and
result word as the base revision. It reads ``chan_user[1]`` as the pulser's
emission-abort flag, and a flag on the beat at count 8,191 of an emission
voids the sequence that the emission belongs to. The base revision shows none
of the differences below.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - ``chan_user[1]``
     - not read
     - sampled on the accepted beat that ingress keeps at count 8,191, with or
       without ``chan_last``; ignored and counted nowhere on every other beat,
       including a ``chan_last`` that cuts an emission early
   * - voided sequences
     - none
     - the sequence of each flagged beat, and every sequence after a voided
       one up to the first that receives a channel in full
   * - result words
     - four for each correlated sequence
     - none for a voided sequence; the next sequence that is not voided is
       correlated with the last one that was not voided
   * - ``sequence_parity``
     - counts correlated sequences
     - unchanged, so voided sequences do not count
   * - ``SEQUENCES``
     - sequences completed
     - unchanged, so voided sequences count
   * - ``CONTROL`` bit 2
     - reads 0
     - ``voided``, see below
   * - ``chan_ready``
     - low while the beamformer waits for the correlator at a set change
     - a voided sequence end adds no such wait
   * - scan chains
     - lengths in the integration notes
     - the two added flip-flops are on existing chains; chain lengths of the
       ECO revision: see the integration notes

The timing at the sequence end is given in the specification (ECO revision).
With the flag low on every beat at count 8,191, the ECO revision is the base
revision in functional mode.

.. list-table:: ``CONTROL`` in the ECO revision
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Default
     - Description
   * - 0
     - ``accept``
     - RW
     - 1
     - 0 holds ``chan_ready`` low
   * - 1
     - ``clear``
     - W
     - 0
     - writing 1 clears the five status counters and ``voided``; reads as 0
   * - 2
     - ``voided``
     - R
     - 0
     - 1 once a sequence has been voided since the last main reset or
       ``clear``. It is set in the same cycle as ``SEQUENCES`` counts the
       voided sequence. Writes to bit 2 are ignored and raise no error.

Whether a void in the cycle of a read is included is free, as for the status
counters. A ``clear`` in the cycle in which a voided sequence is counted wins,
so ``voided`` stays 0 and ``SEQUENCES`` does not count that sequence. A main
reset clears ``voided``, and a ring reset leaves it as it is.
