Run 16: the 1.59:1 floorplan
============================

Release 1.0 kept a 1.49:1 outline because three placement variants of one
macro arrangement overflowed at 1.6:1 (runs/12). Here the arrangement itself
changed. The specification's Channel arithmetic compares five arrangements;
this record gives the trials behind it. Every trial used the frozen netlist at
an outline of 1.59:1 in the area goal and 45% starting utilization, and was
judged at global route after the tree with ``make channel-cuts`` (the nets
across each cut by driving unit, a congestion picture and a picture of where
each unit was placed, in ``runs/pictures``). Cut counts below are from the
tool as it now stands, which bounds a cut in a gap by the lower macro and
leaves out nets that cross in a gap, so they are a few percent under those of
runs/12. Overflow is the router's last figure, after the repairs at global
route. Trials ran at four threads unless noted.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement and change
     - Worst narrow cut (nets, section um)
     - Tracks over
   * - 16a
     - B: accumulators unturned with port 0 on the channel, sample store
       north-west, delay tables south-east; padding of two sites (eight
       threads)
     - 1,046 west (429), 1,014 east (431)
     - 156
   * - 16b
     - C: as B with ``u_acc0`` turned, port 0 east (eight threads)
     - 1,062 west, 959 east
     - 8
   * - 16c
     - C, no padding in global placement
     - 1,017 west, 979 east
     - 10
   * - 16d
     - C, no padding, wider south gaps; the same cells at eight threads
     - 1,130 west, 969 east
     - 11
   * - 16e
     - C, the beamformer held in the middle section by a region
     - not counted
     - 868 at the delay tables' gap; global route stopped
   * - 16f
     - C, the beamformer held in the middle and the peak unit east
     - not counted
     - tree step stopped
   * - 16h
     - D: ``u_acc0`` turned between the sample macros
     - 971 east; 1,199 across the pocket (632)
     - 802
   * - 16i
     - E: the four 512x32 north, ``u_acc0`` unturned between the sample
       macros over a turned ``u_acc5``
     - 1,020 east (429)
     - 55, at the west strip's mouth
   * - 16l
     - E, wider west strip, ``u_acc5`` port 0 east
     - 974 east
     - 7
   * - 16n
     - E, ``u_acc5`` gaps balanced
     - 1,003 east
     - 1
   * - 16o
     - E, north-band bottom edges 6.1 um past a gcell line
     - 1,052 east (426)
     - 3, at the north ends of the sample macros
   * - 16s
     - E, the same edges 5.3 um past a line
     - 989 east
     - 9
   * - 16w
     - E as 16s with no track kept back on any layer, routed in detail
     - not counted
     - 0; the detailed route left no violation on met1 to met4
   * - 17a
     - E with the settings of the flow, designed clock structure (eight
       threads), routed and timed
     - 1,019 east (426)
     - 0
   * - 17b
     - as 17a with the tree builder's own tree
     - 1,023 east
     - 0
   * - 16
     - the base as built by ``make gds``, with the review's fixes (below)
     - 925 west, 1,026 east (426)
     - 0

What the trials showed:

- B and C. The beamformer's middle stood in the west narrow section in every
  trial, so the west cut carried 640 to 780 of its own nets and moved from
  1,017 to 1,130 with small changes of the gap widths. B's sample store gaps
  (24, 37 and 41 um for 40, 75 and 100 pins) overflowed at their mouths and
  along the die's north margin, where the sample macros' port 1 addresses
  stand.
- Regions. Holding the beamformer in C's middle section crowded the mouth of
  the delay tables' gap, and holding the peak unit as well stopped the tree
  step. Both were taken out.
- D. The cuts were low, but the narrow section under ``u_sample_hi`` and the
  one over the delay tables lie on opposite sides of the channel and overlap by
  145 um of height, so every wire east turned in one 145 um square
  (``16h_congestion.png``).
- E. Both read ports of the sample store open into the pocket, the window and
  crossbar stand there in every trial (``16_units.png``), and the channel runs
  straight. The east section, with the correlator and peak unit, carries the
  worst cut, 953 to 1,052 over the trials.
- With 5% of met1, met2 and met4 kept back, every E trial ended 1 to 9 tracks
  over at single cells, at macro corners and along the north macros' edges.
  The macro edges now stand just past the router's 6.9 um cells, and the
  router keeps back no track: 16w and 17a routed in detail with no violation.

The met5 grid fault
-------------------

16w's detailed route reported 3,121 met5 pieces under the minimum width. The
unturned macros' grid adds a second met4 to met5 via, and ``macro_straps.tcl``
took only the last via it found as the block's, so it removed every block met5
strap joined by the other one and left its vias behind. It now counts every
kind of met4 to met5 via. The grid check of the floorplan did not see it,
since the pieces left were still joined to the grid through met4.

Clock structure
---------------

17a and 17b share the placement and were routed and timed by the sign-off's
timing checks alone (``signoff run --only timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 17a, designed structure
     - 17b, builder's own tree
   * - func setup, slow corner (ns)
     - +0.815
     - +0.640
   * - hold, fast corner (ns)
     - +0.045
     - +0.037
   * - clock latency (ns)
     - 3.40
     - 4.08
   * - clock skew (ns)
     - 0.366
     - 0.755
   * - port registers from their mean (ns)
     - 0.105
     - 0.394
   * - shift setup (ns)
     - +2.962
     - +1.628

The designed structure stays (specification, Clock tree). 17b ran at four
threads and 17a at eight; their placements are the same.

Review fixes
------------

The review of the arithmetic (design review F8 to F11) found a south gap of
14.7 um, under its two halos, and south top edges whose pins reached 0.26 um
into the macro's own gcell. Turned macros now move to the gcell rule within
their own gaps, one site per macro is kept back for rounding, every gap has at
least its halos, and south top edges stand 1.1 to 1.5 um past a line. A gap
of 21 um then left a row piece of two sites whose rail no strap reached, which
the floorplan's grid check failed; row pieces under 14 um are now dropped with
their taps. The base was built again on that (run 16 in ``runs.csv``).

Not done here: a trial of E at another aspect, and any change of the peak
unit's bank multiplexer, which the arithmetic names as the east section's
load.
