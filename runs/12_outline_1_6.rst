Run 12: the 1.6:1 outline
=========================

The specification asks for an outline of about 1.6:1. Run 5 had tried one,
with an older set-up, and we kept 1.49:1. Here we tried again with the flow of
run 10, on the frozen netlist and in the same area: ``OUTLINE_ASPECT = 1.6``
gives a die of 2,432.48 x 1,528.64 um (3,718,425 um2, 45% at the start), with
the narrow sections of the channel 345.7 um tall in the west and 348.5 um in
the east, against 394 um at 1.49:1. Each trial was judged at global route after
the clock tree, with ``make channel-cuts`` (the nets across each cut of the
channel, by the unit that drives them) and a picture of the congested cells
(``scripts/congestion_picture.py``, in ``runs/pictures``).

Trial on the run 10 set-up
--------------------------

The same settings as run 10 ended 2,302 tracks over on the 1.6:1 outline, in
both narrow sections (``runs/pictures/12_trial.png``)::

  [INFO GRT-9038] Overflow: 2392 tracks on 2324 gcell edges, 60 edges short of tracks.
  [INFO GRT-9011] Tightest area (1504.2, 648.6) (1531.8, 676.2) um: 133% of what detailed routing can fill

The cuts show where the nets come from. In the west the beamformer is spread
over x = 300 to 1,200 um, across the whole narrow section, and its window,
crossbar and lane nets make up 591 of the 978 nets across x = 808 um. In the
east the correlator (329 nets), the peak unit (266) and the clock tree (84 to
138) cross x = 1,608 to 2,008 um. The image bus adds 129 everywhere. The
channel arithmetic in the specification puts the bound at about 850 nets.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed wire (m)
     - Tracks over
     - Setup after the tree (ns)
   * - trial
     - run 10 set-up, 1.6:1
     - 2.66
     - 2,302
     - 0.00
   * - 1, placement by data flow
     - beamformer and correlator held in the channel's 549 um section by an
       inclusive region, the peak unit east of it
     - 4.02
     - 416,753
     - -1.79
   * - 2, the beamformer alone held there
     - as 1, beamformer only
     - 3.02
     - 21,263
     - 0.00
   * - 3, fewer cells in the narrow sections
     - no padding in global placement; the router keeps back 5% of met1 and
       none of met3; four threads
     - 2.62
     - 9
     - 0.00
   * - 3 again
     - as 3 with the clock structure, the chains stitched by clock leaf and
       the repair settings of run 11; eight threads
     - 2.63
     - 838
     - 0.00

- Attempt 1. Flat synthesis names only the registers, so each other cell took
  the unit of most of its named neighbours (``flow/unit_labels.tcl``), and
  24,052 cells went into the region. The units left outside it, the
  accumulator port logic, the delay tables' pin flops and the image bus
  among them, were pulled west after them, and the placed wire grew by half.
  Global placement then left the timing 1.79 ns short (picture
  ``12_attempt_1.png``).
- Attempt 2. With the beamformer in the middle, the correlator split in two:
  its multiply-accumulators for angles 4 to 7 moved west beside
  ``u_acc3`` to ``u_acc5`` (x = 355 to 710 um) and those for angles 0 to 3
  stayed east, so their results crossed the whole channel to the peak unit
  (``12_attempt_2.png``). Both region attempts were taken out of the flow.
- Attempt 3. Padding of two sites a side spread each unit along the channel,
  and the router held back 10% of met3, which the detailed router did not
  need: the detailed route of the trial with none of met3 held back ended
  with no violation. Unpadded at four threads, the beamformer stood at the
  west edge, no cut carried more than 931 nets, and 9 tracks were left at
  the corners of the north macros' pin ends (``12_attempt_3.png``). At eight
  threads, with the rest of this run's changes, global placement put the
  beamformer back across the west section and 838 tracks were over
  (``12_attempt_3_eight_threads.png``). The result depends on the placer's
  thread count, so we do not take it as a closed outline.

Decision
--------

The outline stays at 1.49:1 (2,356.12 x 1,577.60 um, 3,717,015 um2), within
the specification's area goal. The same changes on that outline left 9 tracks
over on met2 and met4 at the mouth of the pin gap (``12_outline_1_5.png``),
so the router keeps back 5% of met1, met2 and met4 and none of met3. The miss
at 1.6:1 is listed in the README. What limits it is the spread of the
beamformer, correlator and peak unit along the narrow sections: holding one
unit in the wide section pushed the next one out, and the unit labels that a
flat netlist allows are too coarse to hold all three.

Not tried: the correlator split by angle beside its two accumulator groups
with the peak unit's per-angle state beside it, which the review of the
channel arithmetic proposed, and a placement seed sweep, which we do not use.
