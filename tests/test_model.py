import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import delay_table
from model.vfe_model import (
    ANGLES, CONTROL, CORR_SHIFT, DELAY_STEP, POINTS, SEQ_LEN, VEL_SCALE, VOIDED, WEIGHT_BASE, VfeModel,
    apodize, best_lag, lane_delays, operand, pack_seed, refine, score, correlate_segment, velocity,
)

# Angle a of point p reads sample 8p + a of each channel with no fraction, so a test sets
# every line value directly through the samples of one channel.
LINE_STEP = 0x4000


def line_table():
    seeds = []
    for channel in range(32):
        for segment in range(4):
            for angle in range(ANGLES):
                seeds.append(pack_seed((128 * segment + angle) * 32, 0, 0))
    return seeds


def zero_lines():
    return [[0] * POINTS for _ in range(ANGLES)]


def channel_samples(lines):
    samples = [0] * 1024
    for angle in range(ANGLES):
        for point in range(POINTS):
            samples[8 * point + angle] = lines[angle][point]
    return samples


def pack(samples):
    return sum((sample & 0xFFFF) << 16 * lane for lane, sample in enumerate(samples))


def emission_beats(channels):
    """Beats of one emission; channels maps a channel number to its 1,024 samples."""
    beats = []
    for channel in range(32):
        samples = channels.get(channel, [0] * 1024)
        for word in range(256):
            beat = 256 * channel + word
            beats.append((pack(samples[4 * word:4 * word + 4]), beat == 0, beat == 8191))
    return beats


def send(model, beats):
    for beat in beats:
        model.beat(*beat)


def flagged(beats, index=-1):
    """The beats with chan_user[1] set on one of them, the last by default."""
    beats = list(beats)
    beats[index] = beats[index][:3] + (True,)
    return beats


def correlate_lines(previous, newest, copies=1, **registers):
    model = VfeModel(delay_table=line_table())
    model.ring_write(DELAY_STEP, LINE_STEP)
    for address, value in registers.items():
        assert not model.ring_write(globals()[address], value)
    for lines in (previous, newest):
        samples = channel_samples(lines)
        send(model, emission_beats({channel: samples for channel in range(copies)}))
    assert len(model.results) == 4
    return model


def fields(word):
    speed = word & 0xFFFF
    return {
        "velocity": speed - 0x10000 if speed & 0x8000 else speed,
        "angle": word >> 16 & 7,
        "segment": word >> 19 & 3,
        "integer_lag": word >> 21 & 1,
        "no_match": word >> 22 & 1,
        "parity": word >> 23 & 1,
        "score": word >> 24,
    }


# NORMALIZATION

def test_normalization_example():
    previous = zero_lines()
    newest = zero_lines()
    previous[0][16] = 40
    previous[0][32] = 1000
    for point in range(16, 32):
        newest[0][point] = 100

    # Point 32 pairs with one point of the segment at every lag from +1 to +8.
    sums = correlate_segment(newest[0], previous[0], 1)
    assert [entry[0] for entry in sums] == [4000] * 9 + [100000] * 8
    assert sums[8 + 1] == (100000, 160000, 1000000)
    assert sums[8 + 0] == (4000, 160000, 1600)
    assert score(*sums[8 + 1]) == 4096

    # Alone, the example wins segment 1 at lag +1, and its flat side gives an offset of +128.
    result = fields(correlate_lines(previous, newest).results[1])
    assert result == {"velocity": 384, "angle": 0, "segment": 1, "integer_lag": 0,
                      "no_match": 0, "parity": 0, "score": 0x10}

    # A perfect match at lag 0 on angle 5 beats it, with a symmetric peak.
    pattern = [3, 1, 4, 1, 5, 9, 2, 6, 5, 3, 5, 8, 9, 7, 9, 3]
    for k, value in enumerate(pattern):
        previous[5][16 + k] = 100 * value
        newest[5][16 + k] = 100 * value
    result = fields(correlate_lines(previous, newest).results[1])
    assert result == {"velocity": 0, "angle": 5, "segment": 1, "integer_lag": 0,
                      "no_match": 0, "parity": 0, "score": 0xFF}


# OPERANDS

def test_corr_shift_rounding_and_saturation():
    assert [operand(value, 0) for value in (5, -5, 32767, 32768, -32768, -32769)] == \
        [5, -5, 32767, 32767, -32768, -32768]
    assert [operand(value, 1) for value in (1, -1, 3, -3)] == [1, 0, 2, -1]
    assert [operand(value, 4) for value in (7, 8, -8, -9)] == [0, 1, 0, -1]
    assert [operand(value, 8) for value in (383, 384, -384, -385)] == [1, 2, -1, -2]
    assert [operand(value, 8) for value in (0x7FFF7F, 0x7FFF80, 0x7FFFFF, -0x800000)] == \
        [32767, 32767, 32767, -32768]

    model = VfeModel()
    assert not model.ring_write(CORR_SHIFT, 9)
    assert model.ring_read(CORR_SHIFT) == (8, False)
    assert not model.ring_write(SEQ_LEN, 0)
    assert model.ring_read(SEQ_LEN) == (1, False)

    # Two channels of 20,000 make line values of 40,000, which shift 0 saturates.
    previous = zero_lines()
    newest = zero_lines()
    previous[1][40] = 20000
    newest[1][40] = 20000
    newest[1][41] = 10000
    model = correlate_lines(previous, newest, copies=2, CORR_SHIFT=0)
    assert model.accumulators[1][40 * ANGLES + 1] == 40000
    result = fields(model.results[2])
    assert (result["angle"], result["score"]) == (1, 0xBA)

    model = correlate_lines(previous, newest, copies=2, CORR_SHIFT=1)
    result = fields(model.results[2])
    assert (result["angle"], result["score"]) == (1, 0xCC)


# REFINEMENT

def test_parabola_offset():
    correlations = [0] * 17
    correlations[8 + 2:8 + 5] = [10, 30, 10]
    assert refine(correlations, 3, 100) == (0, False)

    correlations[8 + 2:8 + 5] = [10, 30, 20]
    assert refine(correlations, 3, 100) == (42, False)

    correlations[8 + 2:8 + 5] = [20, 30, 10]
    assert refine(correlations, 3, 100) == (-42, False)

    correlations[8 + 2:8 + 5] = [20, 20, 10]
    assert refine(correlations, 3, 100) == (-128, False)

    correlations[8 + 2:8 + 5] = [30, 30, 30]
    assert refine(correlations, 3, 100) == (0, True)
    assert refine(correlations, 3, 0) == (0, True)

    assert velocity(3, -42, 0x100) == 3 * 256 - 42
    assert velocity(3, 42, -0x80) == -(3 * 256 + 42) // 2
    assert velocity(8, 0, 0x7FFF) == 32767
    assert velocity(-8, 0, 0x7FFF) == -32768


# TIES

def test_tie_rules():
    correlations = [0] * 17
    assert best_lag(correlations) == 0

    correlations[8 - 2] = correlations[8 + 2] = 50
    assert best_lag(correlations) == -2

    correlations[8 + 1] = correlations[8 - 3] = 60
    assert best_lag(correlations) == 1

    correlations = [0] * 17
    correlations[0] = correlations[16] = 5
    assert best_lag(correlations) == -8

    # Two angles with the same lines tie, and the lower one wins.
    previous = zero_lines()
    newest = zero_lines()
    for angle in (2, 6):
        for point in range(48, 64):
            previous[angle][point] = point * 7 - 300
            newest[angle][point] = point * 7 - 300
    result = fields(correlate_lines(previous, newest).results[3])
    assert (result["angle"], result["score"], result["velocity"]) == (2, 0xFF, 0)


def test_all_zero_segment():
    assert score(0, 0, 0) == 0
    assert score(5, 0, 9) == 0
    assert score(5, 4, 0) == 0
    assert score(-5, 4, 9) == 0

    result = fields(correlate_lines(zero_lines(), zero_lines()).results[2])
    assert result == {"velocity": 0, "angle": 0, "segment": 2, "integer_lag": 1,
                      "no_match": 1, "parity": 0, "score": 0}


def test_edge_lags():
    pattern = [12, -40, 77, 5, -90, 33, 61, -8, 25, 70, -66, 14, 48, -21, 90, 3]
    previous = zero_lines()
    newest = zero_lines()
    for k, value in enumerate(pattern):
        newest[3][16 + k] = value
        previous[3][24 + k] = value
        newest[4][32 + k] = value
        previous[4][24 + k] = value

    model = correlate_lines(previous, newest, VEL_SCALE=0xFF00)
    plus = fields(model.results[1])
    minus = fields(model.results[2])
    assert plus == {"velocity": -2048, "angle": 3, "segment": 1, "integer_lag": 1,
                    "no_match": 0, "parity": 0, "score": 0xFF}
    assert minus == {"velocity": 2048, "angle": 4, "segment": 2, "integer_lag": 1,
                     "no_match": 0, "parity": 0, "score": 0xFF}


# INGRESS

def test_full_weight_passes_samples():
    assert all(apodize(sample, 0x8000) == sample for sample in range(-32768, 32768, 97))
    assert apodize(-32768, 0x8000) == -32768
    assert apodize(32767, 0x8000) == 32767
    assert apodize(-3, 0x4000) == -2

    model = VfeModel(delay_table=line_table())
    model.ring_write(DELAY_STEP, LINE_STEP)
    assert not model.ring_write(WEIGHT_BASE + 1, 0x9000)
    assert model.ring_read(WEIGHT_BASE + 1) == (0x8000, False)
    assert not model.ring_write(WEIGHT_BASE + 2, 0x4000)

    lines = zero_lines()
    lines[0][0] = -32768
    lines[7][63] = 32767
    lines[3][10] = -3
    samples = channel_samples(lines)
    beats = emission_beats({1: samples, 2: samples})

    # A weight written after its channel's first beat waits for the next emission.
    send(model, beats[:257])
    model.ring_write(WEIGHT_BASE + 1, 0)
    send(model, beats[257:])
    line = model.accumulators[0]
    assert line[0 * ANGLES + 0] == -32768 - 16384
    assert line[63 * ANGLES + 7] == 32767 + 16383
    assert line[10 * ANGLES + 3] == -3 - 2


def test_framing_error():
    previous = zero_lines()
    newest = zero_lines()
    for point in range(64):
        previous[6][point] = (point * 37) % 101 - 50
        newest[6][point] = ((point - 2) * 37) % 101 - 50
    reference = correlate_lines(previous, newest).results

    # The cut emission keeps channel 0, drops its half-received channel 1 and ends the sequence.
    model = VfeModel(delay_table=line_table())
    model.ring_write(DELAY_STEP, LINE_STEP)
    noise = [25000] * 1024
    send(model, [(pack([7, 7, 7, 7]), False, False)] * 5)
    send(model, emission_beats({0: channel_samples(previous)}))
    send(model, emission_beats({0: channel_samples(newest), 1: noise})[:256 + 100])
    assert model.results == []
    send(model, emission_beats({})[:1])
    assert model.status()["FRAMING_ERRORS"] == 1
    assert model.status()["SEQUENCES"] == 2
    assert model.results == reference

    # A last beat in channel 2 ends the next emission, and the beat after it is beat 0.
    send(model, emission_beats({0: channel_samples(previous), 2: noise})[1:600])
    model.beat(0, False, True)
    assert model.status()["FRAMING_ERRORS"] == 2
    assert model.status()["SEQUENCES"] == 3
    swapped = correlate_lines(newest, previous).results
    assert model.results[4:] == [word | 1 << 23 for word in swapped]
    send(model, emission_beats({}))
    assert model.status() == {"FRAMING_ERRORS": 2, "RANGE_CLAMPS": 0, "WINDOW_CLAMPS": 0,
                              "SEQUENCES": 4, "RESULTS": 12}


# SEQUENCES

def test_sequence_length_and_main_reset():
    first = zero_lines()
    second = zero_lines()
    for point in range(64):
        first[2][point] = (point * 53) % 97 - 48
        second[2][point] = ((point + 3) * 53) % 97 - 48
    doubled = [[2 * value for value in line] for line in first]

    # SEQ_LEN written during the first emission acts from the next sequence.
    model = VfeModel(delay_table=line_table())
    model.ring_write(DELAY_STEP, LINE_STEP)
    model.ring_write(SEQ_LEN, 2)
    beats = emission_beats({0: channel_samples(first)})
    send(model, beats[:1000])
    model.ring_write(SEQ_LEN, 1)
    send(model, beats[1000:])
    send(model, beats)
    assert model.status()["SEQUENCES"] == 1 and model.results == []
    later = emission_beats({0: channel_samples(second)})
    send(model, later)
    assert model.results == correlate_lines(doubled, second).results

    # After a main reset the rest of the emission is dropped and the next sequence only fills a set.
    send(model, later[:3000])
    model.main_reset()
    model.ring_write(DELAY_STEP, LINE_STEP)
    send(model, later[3000:])
    assert model.status() == dict.fromkeys(model.status(), 0)
    send(model, beats)
    assert len(model.results) == 4
    send(model, later)
    assert model.results[4:] == correlate_lines(first, second).results


# DELAYS

def test_delay_rounding_and_clamps():
    # 1,000 and 17/32 samples is q = 16,008.5, which rounds up.
    seeds = [pack_seed(1000 * 32 + 17, 0, 0)] * 1024
    taps, ranges, windows = lane_delays(seeds, 0, 0)
    assert taps[0][0] == (1000, 9)
    assert (ranges, windows) == (0, 0)

    # Start 1,023.97 rounds to q = 16,384 and is held at 1,022 and 15/16.
    seeds = [pack_seed(0x7FFF, 0, 0)] * 1024
    taps, ranges, windows = lane_delays(seeds, 5, 0)
    assert taps[0][0] == (1022, 15)
    assert ranges == 64 * 8

    # A falling track crosses zero at point 1 of every segment.
    seeds = [pack_seed(0, -512, 0)] * 1024
    taps, ranges, windows = lane_delays(seeds, 0, 64)
    assert taps[0][0] == (0, 0) and taps[1][0] == (0, 0)
    assert ranges == 4 * 15 * 8

    # Angle 7 lies 31 samples above a base of 100 and is held at 130 with its fraction.
    seeds = [pack_seed(103 * 32, 0, 0)] * 7 + [pack_seed(131 * 32 + 4, 0, 0)]
    taps, ranges, windows = lane_delays(seeds * 128, 0, 0)
    assert taps[0][0] == (103, 0)
    assert taps[0][7] == (130, 2)
    assert (ranges, windows) == (0, 64)


def test_delay_tables():
    seeds, worst = delay_table.generate()
    assert worst < 1 / 32
    assert delay_table.clamp_counts(seeds) == (0, 0)
    assert delay_table.clamp_counts(delay_table.range_clamp_table())[0] > 0
    assert delay_table.clamp_counts(delay_table.window_clamp_table())[1] > 0
    assert delay_table.clamp_counts(delay_table.zero_table()) == (0, 0)


# ECO REVISION

def voided_runs():
    """Lines of four sequences, each one point further along angle 4."""
    sequences = []
    for shift in range(4):
        lines = zero_lines()
        for point in range(64):
            lines[4][point] = ((point + shift) * 41) % 89 - 44
        sequences.append(lines)
    return sequences


def line_model(revision, sequence_length=1):
    model = VfeModel(delay_table=line_table(), revision=revision)
    model.ring_write(DELAY_STEP, LINE_STEP)
    model.ring_write(SEQ_LEN, sequence_length)
    return model


def test_void_on_each_emission_of_a_sequence():
    first, second, third, _ = voided_runs()
    tripled = [[3 * value for value in line] for line in first]
    reference = correlate_lines(tripled, [[3 * value for value in line] for line in third]).results

    for aborted in range(3):
        model = line_model("eco", 3)
        for _ in range(3):
            send(model, emission_beats({0: channel_samples(first)}))
        assert model.ring_read(CONTROL) == (1, False)

        # The flag on emission 0, 1 or 2 of the second sequence voids it at its end.
        for emission in range(3):
            beats = emission_beats({0: channel_samples(second)})
            send(model, flagged(beats) if emission == aborted else beats)
            if emission < 2:
                assert model.ring_read(CONTROL) == (1, False)
        assert model.status()["SEQUENCES"] == 2 and model.results == []
        assert model.ring_read(CONTROL) == (1 | VOIDED, False)

        # The third sequence overwrites set 1 and pairs with the first.
        for _ in range(3):
            send(model, emission_beats({0: channel_samples(third)}))
        assert model.results == reference, aborted
        assert model.accumulators[1][10 * ANGLES + 4] == 3 * third[4][10]
        assert model.status()["SEQUENCES"] == 3 and model.status()["RESULTS"] == 4


def test_flag_off_beat_8191_is_ignored():
    sequences = voided_runs()
    reference = line_model("base")
    for lines in sequences:
        send(reference, emission_beats({0: channel_samples(lines)}))

    # Flags on a last beat that is dropped after reset, on the first beat and in channel 0
    # change nothing.
    model = line_model("eco")
    send(model, emission_beats({})[1:300] + [(0, False, True, True)])
    for lines in sequences:
        beats = emission_beats({0: channel_samples(lines)})
        send(model, flagged(flagged(beats, 0), 200))
    assert model.results == reference.results and len(model.results) == 12
    assert model.status() == reference.status()
    assert model.ring_read(CONTROL) == (1, False)


def test_flag_on_beat_8191_without_chan_last():
    first, second, third, _ = voided_runs()
    doubled = [[[2 * value for value in line] for line in lines] for lines in (first, third)]

    # Beat 8,191 ends the emission without chan_last, and its flag voids the sequence.
    for aborted in range(2):
        model = line_model("eco", 2)
        for _ in range(2):
            send(model, emission_beats({0: channel_samples(first)}))
        for emission in range(2):
            beats = emission_beats({0: channel_samples(second)})
            beats[8191] = beats[8191][:2] + (False,)
            send(model, flagged(beats) if emission == aborted else beats)
        assert model.status()["SEQUENCES"] == 2 and model.status()["FRAMING_ERRORS"] == 0
        assert model.results == [] and model.ring_read(CONTROL) == (1 | VOIDED, False)

        for _ in range(2):
            send(model, emission_beats({0: channel_samples(third)}))
        assert model.results == correlate_lines(*doubled).results, aborted


def test_empty_sequence_after_a_void():
    first, second, third, fourth = voided_runs()

    # The voided sequence's lines stay in set 1, and the empty sequence after it is voided too.
    model = line_model("eco")
    send(model, emission_beats({0: channel_samples(first)}))
    send(model, flagged(emission_beats({0: channel_samples(second)})))
    assert model.status()["SEQUENCES"] == 2 and model.ring_read(CONTROL) == (1 | VOIDED, False)
    assert not model.ring_write(CONTROL, 3)
    send(model, emission_beats({})[:100] + [(0, False, True)])
    assert model.status() == {"FRAMING_ERRORS": 1, "RANGE_CLAMPS": 0, "WINDOW_CLAMPS": 0,
                              "SEQUENCES": 1, "RESULTS": 0}
    assert model.ring_read(CONTROL) == (1 | VOIDED, False)
    assert model.accumulators[1][10 * ANGLES + 4] == second[4][10] and model.results == []

    # One channel received in full clears the flag, and its lines pair with the first sequence.
    beats = emission_beats({0: channel_samples(third)})[:301]
    beats[300] = beats[300][:2] + (True,)
    send(model, beats)
    assert model.results == correlate_lines(first, third).results

    # An empty sequence after a valid one pairs with what its set holds, as in the base revision.
    assert not model.ring_write(CONTROL, 3)
    send(model, emission_beats({0: channel_samples(fourth)}))
    send(model, emission_beats({})[:100] + [(0, False, True)])
    assert model.ring_read(CONTROL) == (1, False) and model.status()["SEQUENCES"] == 2
    assert model.results[8:] == correlate_lines(fourth, first).results


def test_main_reset_drops_a_held_flag():
    first, second, third, _ = voided_runs()
    model = line_model("eco")
    send(model, emission_beats({0: channel_samples(first)}))
    send(model, flagged(emission_beats({0: channel_samples(second)})))
    model.main_reset()
    model.ring_write(DELAY_STEP, LINE_STEP)

    # The empty sequence after the reset is not voided. It leaves set 0 as it was, and the next
    # sequence pairs with those lines.
    send(model, emission_beats({})[:100] + [(0, False, True)])
    assert model.ring_read(CONTROL) == (1, False) and model.status()["SEQUENCES"] == 1
    send(model, emission_beats({0: channel_samples(third)}))
    assert model.results == correlate_lines(first, third).results


def test_two_voided_sequences_in_a_row():
    first, second, third, fourth = voided_runs()
    model = line_model("eco")
    send(model, emission_beats({0: channel_samples(first)}))
    send(model, flagged(emission_beats({0: channel_samples(second)})))
    send(model, flagged(emission_beats({0: channel_samples(third)})))
    assert model.results == [] and model.status()["SEQUENCES"] == 3

    # The fourth sequence pairs with the first, and the one after it with the fourth.
    send(model, emission_beats({0: channel_samples(fourth)}))
    assert model.results == correlate_lines(first, fourth).results
    send(model, emission_beats({0: channel_samples(second)}))
    assert model.results[4:] == [word | 1 << 23 for word in correlate_lines(fourth, second).results]

    # CONTROL.clear clears the status bit with the counters.
    assert model.ring_read(CONTROL) == (1 | VOIDED, False)
    assert not model.ring_write(CONTROL, 3)
    assert model.ring_read(CONTROL) == (1, False)
    assert model.status()["SEQUENCES"] == 0


def test_voided_first_sequence_after_reset():
    first, second, third, _ = voided_runs()

    # A main reset clears the status bit and drops the flag of a sequence still in progress.
    model = line_model("eco")
    send(model, flagged(emission_beats({0: channel_samples(first)})))
    assert model.ring_read(CONTROL) == (1 | VOIDED, False)
    model.ring_write(SEQ_LEN, 2)
    send(model, flagged(emission_beats({0: channel_samples(second)})))
    later = emission_beats({0: channel_samples(second)})
    send(model, later[:3000])
    model.main_reset()
    model.ring_write(DELAY_STEP, LINE_STEP)
    assert model.ring_read(CONTROL) == (1, False)
    send(model, later[3000:])
    send(model, emission_beats({0: channel_samples(third)}))
    send(model, emission_beats({0: channel_samples(first)}))
    assert model.results == correlate_lines(third, first).results

    # A voided first sequence after a reset leaves the next one to fill a set only.
    model.main_reset()
    model.ring_write(DELAY_STEP, LINE_STEP)
    send(model, flagged(emission_beats({0: channel_samples(first)})))
    send(model, emission_beats({0: channel_samples(second)}))
    assert model.results[4:] == [] and model.status()["SEQUENCES"] == 2
    send(model, emission_beats({0: channel_samples(third)}))
    assert model.results[4:] == correlate_lines(second, third).results


def test_flag_that_cuts_an_emission():
    first, second, third, fourth = voided_runs()
    cases = []

    # Sequence two is cut at count 10 with the flag low, and sequence three by a flagged
    # chan_last at count 300, which is a framing error and no void.
    beats = emission_beats({0: channel_samples(first)})
    beats += emission_beats({0: channel_samples(second)})[:11]
    beats[-1] = beats[-1][:2] + (True,)
    cut = emission_beats({0: channel_samples(third)})[:301]
    beats += flagged(cut[:300] + [cut[300][:2] + (True,)])
    beats += emission_beats({0: channel_samples(fourth)})
    cases.append((beats, 2, 4, 8, correlate_lines(third, fourth).results))

    # A flagged beat with both markers cuts an emission at count 5,000 and forms a sequence of
    # one beat. Neither sequence is voided.
    beats = emission_beats({0: channel_samples(first)})
    beats += emission_beats({0: channel_samples(second)})[:5000]
    beats.append((0, True, True, True))
    beats += emission_beats({0: channel_samples(third)})
    cases.append((beats, 2, 4, 0, correlate_lines(first, second).results))

    for beats, errors, sequences, known, expected in cases:
        model = line_model("eco")
        reference = line_model("base")
        send(model, beats)
        send(reference, beats)
        assert model.status() == reference.status()
        assert model.status()["FRAMING_ERRORS"] == errors and model.status()["SEQUENCES"] == sequences
        assert model.results == reference.results and len(model.results) == 4 * (sequences - 1)
        assert model.results[known:known + 4] == expected
        assert model.ring_read(CONTROL) == (1, False)


def test_base_ignores_the_flag():
    sequences = voided_runs()
    plain = line_model("base")
    marked = line_model("base")
    for lines in sequences:
        beats = emission_beats({0: channel_samples(lines)})
        send(plain, beats)
        send(marked, flagged(beats))
    assert marked.results == plain.results and len(plain.results) == 12
    assert marked.status() == plain.status()
    assert marked.ring_read(CONTROL) == (1, False)

    try:
        VfeModel(revision="eco2")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown revision was taken")


if __name__ == "__main__":
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
