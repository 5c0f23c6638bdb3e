Design review
=============

The plan was reviewed before design work by reading and arithmetic only. Each
finding below is a concrete case that broke the plan as first written, with
the fix now in the specification and the test or run that covers it. Findings
R15 to R17 come from a second reading of the plan, against the same
requirements. F1 to F7 come from a reading of the floorplan's channel
arithmetic, E1 to E5 from a reading of the ECO revision's specification, and
F8 to F11 from a reading of the 1.59:1 floorplan's comparison of
arrangements, each against the requirements alone. V1 to V4 and E6 to E8 are
the verification gaps that release 1.1 left open, each closed by a check that
was seen to fail on a planted fault (the sign-off's fault table). M1 to M5
come from a reading of the plan's spare-cell section for the metal-only ECO,
against the requirements, the plan and the released design; run 24 lays out
that plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - At lag -8 in segment 0 and +8 in segment 3 the correlator read points
       -8 to -1 and 64 to 71, which lie in another set or in unwritten words.
     - Points outside 0 to 63 count as zero and their pairs are skipped (2,032
       reads a correlation).
     - RTL assertion on every correlator address (point and set); bench run
       ``test=edges`` with large distinct values at points 0 to 7 and 56 to 63
       and displacements of 6 to 8 points, against the model.
   * - R2
     - serious
     - With delays up to 1,023.5 at point 63 the window fetched words 256 to
       259, which belong to the other buffer.
     - The window reads only words 0 to 255 of its own buffer and holds zeros
       past sample 1,023; integer delays are clamped to 0 to 1,022 and counted.
     - RTL assertion on every sample-store read address; bench run
       ``test=range`` with delays reaching 1,023 and a following channel of
       other content.
   * - R3
     - serious
     - An all-zero segment gave 0/0 in the normalization and a dead angle
       won; a peak at lag 8 or a flat top has no parabola.
     - Zero energy gives a score of 0; refinement only strictly inside -8 to 8
       with a negative second difference, else offset 0 and a flag; fixed tie
       rules; no division by zero.
     - Bench run ``test=edges`` (all-zero segment, shifts of 8 and 9 points,
       flat top); RTL assertion that the divider never starts with a zero
       divisor; model self-tests.
   * - R4
     - serious
     - With configuration on the ring clock, a ring reset in channel 12
       changed weights mid-emission, and ingress sampled a weight across
       clocks.
     - Configuration, status and weights live on ``clk``, written through the
       crossing; a weight takes effect at its channel's first beat, the
       sequence length at the next sequence.
     - Bench runs ``test=ring_reset`` (results equal the model's) and
       ``test=config`` (weight written during its own channel); sign-off
       crossings report.
   * - R5
     - serious
     - A main reset at emission 2, channel 17 with the source streaming made
       the next beat channel 0 and correlated a partial set.
     - Ingress drops beats until ``chan_user[0]``; misplaced markers are
       counted and restart the count; a previous-valid flag gates correlation.
     - Bench run ``test=main_reset`` (one result group fewer than completed
       sequences, a beat in the first cycle after reset); bench assertion on
       unknown ``res_data``; four-state simulation after reset.
   * - R6
     - serious
     - A ring write's request survived a 10 us main reset and was carried out
       after it, and its late acknowledge completed a newer request.
     - Either reset clears the crossing on both sides; a cleared request is
       answered with the error flag and never carried out.
     - Bench run ``test=crossing`` (``rst_n`` 0 to 8 cycles after a ring
       write, ``ring_rst_n`` around an acknowledge; no register changes
       without a new packet).
   * - R7
     - serious
     - A reset image bus lost 18 beats of a neighbour that cannot stall.
     - The two image-bus stages have no reset.
     - Bench assertion in every run that ``img_out`` is ``img_in`` delayed by
       exactly two cycles, across each reset.
   * - R8
     - serious
     - Back-to-back delay-table writes every 160 ns overran a handshake of up
       to 320 ns.
     - Ring writes cross through an eight-entry FIFO with Gray pointers; reads
       keep one handshake with a stated minimum spacing.
     - Every bench run loads the whole table and the weights back to back;
       ``test=backpressure`` reads all of it back; RTL assertion that the FIFO
       never overflows.
   * - R9
     - serious
     - Turned 512x32 macros facing each other left an 82 um channel for the
       129-bit image bus and about 229 wires.
     - Staggered bands, so that no 512x32 faces another; the channel is at
       least 317 um.
     - Global route of the floorplan with no overflow in the channel; the
       floorplan check holds the channel height.
   * - R10
     - serious
     - Turned macros' met4 ring sides run parallel to the met5 straps and
       were left unconnected.
     - Each macro gets met5 straps laid over its ring's met4 sides, joined to
       the grid.
     - check_power_grid after the grid stage; sign-off grid and drop checks.
   * - R11
     - serious
     - The correlator and lane adders placed in the gaps between
       accumulators needed 0.24 mm2 where the gaps offer 0.14 mm2.
     - Only the flops at the macro pins stand in the gaps, under soft
       blockages.
     - Cell density by region after global placement; global-route overflow
       at the gap mouths.
   * - R12
     - minor
     - A seed with a 10.4 start errs by up to 0.32 sample at point 15.
     - Seed fields of 15, 10 and 7 bits around a nominal step register, with a
       worst error of 0.0171 sample on the model's tables.
     - The table generator prints the worst error and fails at 1/32 sample.
   * - R13
     - minor
     - A sequence length written from 8 to 1 at emission 5 gave a nine-emission
       sequence that overflowed the accumulators.
     - The length is taken at each sequence's first beat; weights are at most
       1.0.
     - Bench run ``test=corr_shift``, eight emissions of full-scale negative samples with the length written in emission 5; RTL
       assertion that no sequence exceeds eight emissions.
   * - R14
     - minor
     - North pins placed near the middle landed over a macro.
     - Ring, clock, reset and scan pins sit over a gap between two north-band
       macros.
     - Floorplan check of pin sides; global-route overflow at that gap.
   * - R15
     - serious
     - Segment 1 at one angle: the newest line is 100 at every point and the
       previous line 40 at point 16 and 1,000 at point 32. Lag +1 pairs point
       31 with point 32, and normalizing by the unshifted segment's energies
       scores it 6.25 against 1.0 for a perfect match elsewhere.
     - Each lag accumulates both energies over exactly its own pairs, in the
       multiplier's spare cycles, and the score uses the energies of the
       winning lag.
     - Model self-test with this case; bench run ``test=edges`` with this
       case and a perfect match elsewhere, against the model.
   * - R16
     - serious
     - The plan left the 24-bit to 16-bit operand conversion open: the top
       bits lose weak echoes, the low bits wrap strong ones.
     - ``CORR_SHIFT`` (0 to 8) with round-half-up and saturation, taken at the
       start of each correlation.
     - Model self-tests at both ends; bench run ``test=corr_shift`` at shifts
       8, 0 and 4 with lines that saturate.
   * - R17
     - serious
     - After three completed ring writes, a ring reset cleared the read pointer
       and the synchronized write pointer at different clock edges, so the
       main side saw an entry and wrote a stale value.
     - Each side learns of the other's reset through a synchronizer on its
       own clock, stops and clears its crossing state synchronously, and
       takes pointers and toggles through three stages, one more than the
       indicator.
     - Bench run ``test=crossing`` with ring resets after completed writes
       and register read-back; sign-off crossings report with the three-stage
       synchronizers.
   * - F1
     - serious
     - The channel arithmetic took 1.2 tracks for each net across a cut, but
       its own calibration (1,016 nets ending 61 over a 394 um section at a
       10% reserve) needs 1.32, so the bound of 900 nets was 45 too high.
     - The factor is 1.32 and the bound about 850 nets on a 349 um section
       (900 at a 5% reserve).
     - Floorplan section; runs/12.
   * - F2
     - serious
     - The demand table's totals did not add up (the east cut came to 1,047,
       not 967), and 444 and 329 nets stood as "other".
     - Every net is now counted by the unit that drives it, the anonymous
       cells by the unit of their named neighbours; the totals are 978 and 967
       with 8 and 1 left over.
     - ``make channel-cuts``; runs/12.
   * - F3
     - serious
     - The listed measures removed no more than the clock and scan rows, which
       leaves 935 and 911 nets, over the bound; the correlator, delay
       generator and "other" were left alone.
     - Three attempts at holding the units in place (runs/12). None gave a
       reliable route at 1.6:1, so the outline stays at 1.49:1, where a
       narrow cut takes about 1,000 nets.
     - runs/12; the README lists the 1.6:1 outline as a miss.
   * - F4
     - minor
     - The image bus's two register stages were not placed, so some bits
       seemed to cross a cut twice.
     - Counted by driving unit, the bus crosses each cut once (129 nets); the
       placer keeps both stages near x = 1,100 um, within the 5.66 ns that
       each end segment has.
     - ``make channel-cuts``; sign-off port budgets on ``img_*``.
   * - F5
     - minor
     - Lanes 1, 2, 5 and 6 take their 24-bit words from two macros, so one of
       the two parts travels from the next gap.
     - Listed as demand that the data flow sets.
     - Floorplan section.
   * - F6
     - minor
     - Port 1 of a sample-store macro has its address and clock at the
       macro's north end, 683 um from the channel, in the pin gap.
     - Stated in the Floorplan section; the pin gap is counted with them.
     - Floorplan section; sign-off setup on the sample-store port 1 paths.
   * - F7
     - minor
     - The gap widths were not derived from their pin counts.
     - A two-port accumulator gap carries about 150 pins and needs about
       55 um; the plan's shares give 59 um or more to each.
     - ``make floorplan-check``; Floorplan section.
   * - F8
     - moderate
     - The 0.37 um a pin was taken over a gap's whole width, halos included.
       By that measure B's sample store gaps passed, yet they overflowed, and
       E's ``u_acc5`` to ``u_acc2`` gap (78 pins in 30.3 um) is tighter than
       B's failing pin gap.
     - The gap table gives each gap's pins, need and width, and notes that
       the rule did not foresee B's overflow, which came from the sample
       macros' north-end pins and the west strip's mouth. ``u_acc5`` stands
       83 um taller than ``u_acc2``, so most of its port 0 faces the channel
       above the gap.
     - runs/16 (16a; run 16 routes that gap with no overflow and no
       violation).
   * - F9
     - moderate
     - The 10% margin does not hold in E's east section for every placement:
       the trials reached 1,052 nets against the 1,046 line, and the shipped
       layout leaves 27 nets. The ECO changes logic beside the accumulators
       under that section.
     - Listed as open in the README until release 1.3: the east section is
       where a later change runs out first. A taller section (440 um) costs
       area that the 45% utilization and the area goal do not leave, and a
       change of the peak unit's bank multiplexer is an RTL change. With
       fewer added cells, run 21's trials gave 966 and 970 nets there and
       release 1.3's first base gave 985 (west section 963) and its final
       base gives 983 (west section 965, run 23), under the line in every
       section.
     - runs/16, runs/21, runs/22, runs/23; ``make channel-cuts``.
   * - F10
     - minor
     - One south gap was 14.7 um, under its two halos, because the left-edge
       rule moved each turned macro and the last gap took the sum.
     - A turned macro now moves only within its own gaps, a site per macro is
       kept back for rounding, and every gap has at least its two halos.
     - ``flow/plan.tcl``; run 16's floorplan log.
   * - F11
     - minor
     - A south top edge 0.8 um past a gcell line left 0.26 um of its 1.06 um
       pins in the macro's own gcell.
     - South top edges and turned macros' left edges stand 1.1 to 1.5 um past
       a line, as the north bottom edges do.
     - ``flow/plan.tcl``; run 16's floorplan log.
   * - E1
     - serious
     - ECO revision: a flagged ``chan_last`` that cut an emission early, taken
       while an older sequence end was still in the beamformer, voided the
       older sequence and not its own.
     - The flag counts only on the kept beat at count 8,191, which always
       belongs to the sequence that ends next.
     - Model self-tests ``test_flag_that_cuts_an_emission`` and
       ``test_flag_on_beat_8191_without_chan_last``; bench run ``eco/voids``.
   * - E2
     - minor
     - A flag on beat 8,191 without ``chan_last`` ended an emission but was
       ignored.
     - Covered by the E1 fix.
     - Model self-test ``test_flag_on_beat_8191_without_chan_last``; bench run
       ``eco/voids``.
   * - E3
     - minor
     - After a void, an empty sequence was correlated with the voided
       sequence's lines.
     - The held flag clears only when the next sequence beamforms its first
       channel, so an empty sequence after a void is voided too.
     - Model self-test ``test_empty_sequence_after_a_void``; bench run
       ``eco/voids``.
   * - E4
     - minor
     - The new flops lengthen scan chains, so the ECO revision is not the base
       revision in shift mode.
     - The interface note limits "same as base" to functional mode; the
       integration notes give the ECO revision's chains.
     - Scan flush on the ECO netlist.
   * - E5
     - minor
     - ``voided`` was set a cycle before ``SEQUENCES`` counted the voided
       sequence, so a ``clear`` between them left a count without the bit.
     - ``voided`` is set with the ``SEQUENCES`` count; a ``clear`` in that cycle
       clears both.
     - Bench run ``eco/voids`` (register reads after voids).
   * - V1
     - serious
     - The Throughput section promised at most about 264 beamformer cycles
       and 8 cycles of ingress wait a channel. Run ``test=edges`` waited 19
       cycles, and with ``DELAY_STEP`` at 0xFFFF and seeds of slope 1 every
       point takes eight window cycles: waits of 271 cycles and 16,392
       cycles an emission, over the front end's 8,700.
     - The Throughput section derives the schedule from the RTL (a channel's
       buffer is free W + 15 cycles after its last beat, waits of up to
       W - 241) and states the worst legal figures. The interface states the
       delay slope of at most 16 samples a point within which the 8,700
       cycles hold. The RTL is unchanged. The Throughput section then bounds
       every table of lines in the 1,024-sample record to W of at most 264
       (8,561 cycles an emission), with 263 and 8,544 at the steepest, 16.24
       samples a point, so the 8,700 hold for every real line. The interface
       states the steeper register settings, which describe no line, as an
       integration rule at up to 16,392 cycles.
     - Bench bounds of 271 cycles a wait and 16,392 an emission in every run
       with a ready result stream; exact derived waits in the three parts of
       ``test=edges``; faults ``beamformer_late_seed`` and
       ``window_slow_first_point``; run 18. The steepest table of the record
       in ``test=steep`` (base) and ``test=crossing_steep`` (ECO), with exact
       waits and the 8,700-cycle emission check; faults
       ``window_slow_first_point`` and ``eco_window_slow_first_point`` on
       those runs; run 20.
   * - V2
     - minor
     - The beamformer mutant that reads seeds 4 to 6 cycles late survived,
       because ingress hid the delay in every run.
     - Covered by V1: the exact waits of ``test=edges`` at the range clamp
       see a late seed read.
     - Sign-off ``mutants`` (caught by ``test=edges``); fault
       ``beamformer_late_seed``.
   * - V3
     - minor
     - The mutant that opens the peak unit's upper gate of angle 5 also at a
       lag that is itself a new best changes only the power, so every port
       and the sign-off's mutant check missed it.
     - The specification states the load cycles of every clock-gated register
       bank of the peak unit. Checkers bound to the peak unit, its divider and
       result FIFO, and the configuration assert each of 68 gates against
       them over every run of the base bench.
     - ``make clock-gate-check`` in ``make ci`` and ``make signoff``; fault
       ``peak_upper_gate_open``; run 18. The sign-off still counts the mutant
       as a survivor.
   * - V4
     - minor
     - The mutant that removes the reset of the correlator's ``point``
       counter survived every run.
     - None possible: every cycle that uses ``point`` follows a load by
       ``correlation_start``, and otherwise it reaches only a deselected
       macro's address pins (specification, Verification notes).
     - Listed as a survivor in the README.
   * - E6
     - minor
     - The ECO bench never placed a ``clear`` in the exact cycle in which a
       void counts ``SEQUENCES`` and sets ``CONTROL.voided``. A void whose set
       won over that clear, or a bit set a cycle before the count (E5),
       passed every run.
     - Run ``eco/voids`` sweeps a clear over ten voided one-beat sequences at
       two ring phases, before, in and after the cycle of the count, and
       every read-back must show the void in both registers or in neither.
     - Bench run ``eco/voids``; faults ``eco_clear_loses_to_void`` and
       ``eco_voided_before_count``.
   * - E7
     - minor
     - With results flowing, a void's end that held the beamformer for a few
       cycles passed every run, because with the model's tables the
       beamformer keeps ahead of ingress.
     - Run ``eco/voids`` beamforms its first eight emissions on the direct
       table, which keeps the beamformer behind ingress, and the emissions
       after two voided ends must take the cycles of the one after a plain
       end, with ``chan_ready`` low in the same cycles. A hold that ends
       within the end's four-cycle drain is not seen at the ports.
     - Bench run ``eco/voids``; fault ``eco_void_holds_beamformer``.
   * - E8
     - minor
     - An ECO RTL whose ``chan_ready`` also drops at counts 8,190 and 8,191
       changes the ECO revision with the flag never set, yet passes the
       bench on 8 of its 10 base runs, the workload included.
     - ``make eco-cycle-equal`` runs every base run of the bench on both
       revisions with the same seed and compares every output port in every
       ``clk`` and ``ring_clk`` cycle.
     - ``make eco-cycle-equal`` in ``make ci`` and ``make eco-signoff``; fault
       ``eco_ready_count_top``; run 18.
   * - M1
     - serious
     - Spares grouped only at the accumulator ports: the flag is detected and
       held in ingress and read back through the configuration registers,
       far from the sequence control, so the ECO would pull ``chan_user[1]``
       east or borrow flops far from it, with no spare buffers on the way.
     - Sites found from the ECO's cones (``flow/spares.tcl``): full groups
       at the ``chan_user[1]`` pin, the ingress count, ``u_seqctl`` and the
       bridge registers, buffer groups on the lines between them, a grid
       elsewhere (specification, Spare cells).
     - Run 24: the patch's 22 cells on spares of the full groups, and 9
       spare buffers on its long wires, each spare with its distance from
       the logic it serves (trial E7); the ECO's slew and setup on its own
       extraction and at sign-off.
   * - M2
     - serious
     - Spare flops of the design's own type on an existing leaf: near the
       accumulator ports nearly every leaf is gated, so a held flag would
       clock only in that gate's load cycles, or lack the main reset, and
       the scan flush would not see it.
     - Spare flops are ``sdfrtp_1`` with the reset tied inactive, inserted on
       the free-running ``clk`` before the tree and stitched into the chains,
       two at the ingress count, ``u_seqctl`` and the bridge registers.
     - Run 24: sign-off ``rtl`` and ``equiv`` on the ECO, ``frozen`` with
       ``clock_tree`` kept and no exception, and the scan flush of both
       revisions.
   * - M3
     - serious
     - A metal-only change can add no diode, the router's antenna repair
       adds them, and met3 and met4 in the channel are full, so an ECO net
       over its ratio would fail ``antenna`` or break ``base_layers``.
     - Each group holds unconnected diodes, and the ECO script hooks the
       nearest free one to a net over its ratio; the router's repair is not
       called.
     - Run 24: sign-off ``antenna`` and ``frozen`` (``base_layers``) on the
       ECO. On trial E7 one touched net (the input of ``spare_ingress_12``) went
       over its ratio and took the ingress group's spare diode 4 um away.
   * - M4
     - serious
     - A metal-only ECO cannot resize or legalize, and the sign-off's
       extraction read 0.756 ns on ECO pins that the layout tool read under
       0.75 ns (run 15), so a spare chain sized to 0.75 ns fails
       ``electrical``.
     - The spare buffers' reach and spacing are derived at the 0.71 ns aim
       (``make spare-plan``), the slew ECO holds the nets that the patch
       reads at 0.55 ns, and the script stops with the failing pins listed.
     - Run 24: sign-off ``electrical`` and ``slack`` on the ECO; trials E1 to
       E4 stopped with their failing pins listed, and ``make
       eco-layout-bad`` stops on its planted case.
   * - M5
     - serious
     - Falling back to release 1.3's script on the new base: the room beside
       ``u_seqctl`` is full of fixed spares, so new cells land further out
       and need more buffers than the 98 of run 23.
     - The fallback maps onto spares first and adds only what they lack,
       within 200 cells added or moved.
     - Not needed: the metal-only ECO met every target (run 24), so no
       fallback was written or run.

The review checked these and found them sound: about 8,450 cycles an emission against
8,700 (which V1 later showed for every delay table of a line in the record, and not for register settings that describe no line); correlation reads in the slots the lanes leave free; the lanes'
read-modify-write against the macros' falling-edge read; 24-bit headroom for
eight emissions and 36-bit correlation sums; 2.28 mm2 of macros in a 2,350 by
1,480 um outline; 198 west, 163 east and 56 north pins; stage timing at the
slow corner; the cell estimate.
