CHANNELS = 32
POINTS = 64
ANGLES = 8
SEGMENTS = 4
SEGMENT_POINTS = 16
MAX_LAG = 8
BEATS_PER_CHANNEL = 256
BEATS_PER_EMISSION = CHANNELS * BEATS_PER_CHANNEL
SAMPLES_PER_CHANNEL = 1024
SEEDS = CHANNELS * SEGMENTS * ANGLES
SETS = 3

# REGISTER MAP
CONTROL = 0x0000
SEQ_LEN = 0x0001
CORR_SHIFT = 0x0002
VEL_SCALE = 0x0003
DELAY_STEP = 0x0004
FRAMING_ERRORS = 0x0010
RANGE_CLAMPS = 0x0011
WINDOW_CLAMPS = 0x0012
SEQUENCES = 0x0013
RESULTS = 0x0014
IDENT = 0x0020
WEIGHT_BASE = 0x0100
DELAY_BASE = 0x1000

IDENT_VALUE = 0x5646
WEIGHT_ONE = 0x8000
MAX_SEQ_LEN = 8
MAX_CORR_SHIFT = 8
MAX_DELAY_Q = 16367                 # 1,022 and 15/16 samples
WINDOW_REACH = 30

DEFAULTS = {
    CONTROL: 0x0001,
    SEQ_LEN: 0x0001,
    CORR_SHIFT: 0x0000,
    VEL_SCALE: 0x0100,
    DELAY_STEP: 0x4A00,
}

# Revisions and the status bit of the ECO revision
REVISIONS = ("base", "eco")
VOIDED = 1 << 2                     # CONTROL bit 2

COUNTERS = ("FRAMING_ERRORS", "RANGE_CLAMPS", "WINDOW_CLAMPS", "SEQUENCES", "RESULTS")
COUNTER_ADDRESSES = dict(zip((FRAMING_ERRORS, RANGE_CLAMPS, WINDOW_CLAMPS, SEQUENCES, RESULTS), COUNTERS))


# FIXED-POINT HELPERS

def signed(value, bits):
    sign = 1 << (bits - 1)
    return ((value & ((1 << bits) - 1)) ^ sign) - sign


def sat16(value):
    return max(-32768, min(32767, value))


def apodize(sample, weight):
    return (sample * weight) >> 15


# DELAY GENERATION

def unpack_seed(seed):
    start = seed >> 17
    slope = signed(seed >> 7, 10)
    curve = signed(seed, 7)
    return start, slope, curve


def pack_seed(start, slope, curve):
    if not (0 <= start < 1 << 15 and -512 <= slope < 512 and -64 <= curve < 64):
        raise ValueError("seed field out of range: start %d slope %d curve %d" % (start, slope, curve))
    return (start << 17) | ((slope & 0x3FF) << 7) | (curve & 0x7F)


def seed_track(seed, delay_step):
    """Delays d(k) of the 16 points of a segment, in units of 2^-11 sample."""
    start, slope, curve = unpack_seed(seed)
    delay = start * 64
    step = delay_step + slope * 4
    track = []
    for _ in range(SEGMENT_POINTS):
        track.append(delay)
        delay += step
        step += curve
    return track


def quantize_delay(delay):
    """Delay in 1/16 sample, rounded and clamped; returns (q, clamped)."""
    q = (delay + 64) >> 7
    if q < 0:
        return 0, True
    if q > MAX_DELAY_Q:
        return MAX_DELAY_Q, True
    return q, False


def lane_delays(seeds, channel, delay_step):
    """Integer delay and fraction of every point and lane of one channel.

    Returns (taps, range_clamps, window_clamps), where taps[point][angle] is (D, f).
    """
    range_clamps = 0
    window_clamps = 0
    taps = []
    for segment in range(SEGMENTS):
        first_seed = (channel * SEGMENTS + segment) * ANGLES
        tracks = []
        for angle in range(ANGLES):
            seed = seeds[first_seed + angle]
            if seed is None:
                raise ValueError("delay seed %d is used before it was written" % (first_seed + angle))
            tracks.append(seed_track(seed, delay_step))

        for k in range(SEGMENT_POINTS):
            quantized = []
            for angle in range(ANGLES):
                q, clamped = quantize_delay(tracks[angle][k])
                range_clamps += clamped
                quantized.append(q)

            base = (min(quantized) >> 4) & ~3
            limit = base + WINDOW_REACH
            point_taps = []
            for q in quantized:
                integer = q >> 4
                if integer > limit:
                    integer = limit
                    window_clamps += 1
                point_taps.append((integer, q & 15))
            taps.append(point_taps)
    return taps, range_clamps, window_clamps


def interpolate(samples, integer, fraction):
    return (samples[integer] * (16 - fraction) + samples[integer + 1] * fraction + 8) >> 4


# CORRELATION

def operand(value, shift):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return sat16((value + rounding) >> shift)


def correlate_segment(newest, previous, segment):
    """Sums (C, En, Em) of lags -8 to +8 for one segment of one angle."""
    sums = []
    first = segment * SEGMENT_POINTS
    for lag in range(-MAX_LAG, MAX_LAG + 1):
        correlation = 0
        newest_energy = 0
        previous_energy = 0
        for i in range(first, first + SEGMENT_POINTS):
            j = i + lag
            if 0 <= j < POINTS:
                correlation += newest[i] * previous[j]
                newest_energy += newest[i] * newest[i]
                previous_energy += previous[j] * previous[j]
        sums.append((correlation, newest_energy, previous_energy))
    return sums


def best_lag(correlations):
    """Lag of the largest C; ties go to the lag nearest 0, then to the negative one."""
    best = 0
    for lag in range(-MAX_LAG, MAX_LAG + 1):
        value = correlations[lag + MAX_LAG]
        top = correlations[best + MAX_LAG]
        if value > top or (value == top and (abs(lag), lag) < (abs(best), best)):
            best = lag
    return best


def mantissa(value):
    shift = max(0, value.bit_length() - 16)
    return value >> shift, shift


def score(correlation, newest_energy, previous_energy):
    if correlation <= 0 or newest_energy == 0 or previous_energy == 0:
        return 0
    c, tc = mantissa(correlation)
    e, te = mantissa(newest_energy)
    m, tm = mantissa(previous_energy)
    exponent = 16 + 2 * tc - te - tm
    if exponent >= 0:
        value = (c * c << exponent) // (e * m)
    else:
        value = (c * c) // ((e * m) << -exponent)
    return min(65535, value)


def refine(correlations, lag, lag_score):
    """Parabolic offset in 1/256 lag; returns (offset, integer_lag)."""
    if not (-MAX_LAG < lag < MAX_LAG) or lag_score == 0:
        return 0, True
    below = correlations[lag - 1 + MAX_LAG]
    peak = correlations[lag + MAX_LAG]
    above = correlations[lag + 1 + MAX_LAG]
    if below - 2 * peak + above >= 0:
        return 0, True
    difference = above - below
    curvature = 2 * peak - below - above
    offset = abs(difference) * 128 // curvature
    return (-offset if difference < 0 else offset), False


def velocity(lag, offset, scale):
    return sat16(((256 * lag + offset) * scale) >> 8)


def result_word(speed, angle, segment, integer_lag, no_match, parity, angle_score):
    return ((speed & 0xFFFF)
            | angle << 16
            | segment << 19
            | int(integer_lag) << 21
            | int(no_match) << 22
            | (parity & 1) << 23
            | (angle_score >> 8) << 24)


def segment_result(newest_lines, previous_lines, segment, scale, parity):
    """Result word of one segment from the operand lines of every angle."""
    winner = None
    for angle in range(ANGLES):
        sums = correlate_segment(newest_lines[angle], previous_lines[angle], segment)
        correlations = [entry[0] for entry in sums]
        lag = best_lag(correlations)
        angle_score = score(*sums[lag + MAX_LAG])
        if winner is None or angle_score > winner[1]:
            winner = (angle, angle_score, lag, correlations)

    angle, angle_score, lag, correlations = winner
    offset, integer_lag = refine(correlations, lag, angle_score)
    speed = velocity(lag, offset, scale)
    return result_word(speed, angle, segment, integer_lag, angle_score == 0, parity, angle_score)


# TRANSACTION MODEL

class VfeModel:
    def __init__(self, delay_table=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("revision is one of %s" % ", ".join(REVISIONS))
        self.revision = revision
        if delay_table is None:
            self.delay_table = [None] * SEEDS
        else:
            if len(delay_table) != SEEDS:
                raise ValueError("a delay table has %d seeds" % SEEDS)
            self.delay_table = [None if seed is None else seed & 0xFFFFFFFF for seed in delay_table]
        self._partial_seeds = {}              # one half written, the other still unknown

        # Power-up leaves the accumulator words unknown; None marks them.
        self.accumulators = [[None] * (POINTS * ANGLES) for _ in range(SETS)]

        # A result word that depends on unknown accumulator words is None.
        self.results = []

        # Reads reach sample 1,051 at most, and the padding past 1,023 stays 0.
        self._buffer = [0] * (SAMPLES_PER_CHANNEL + 32)
        self.main_reset()

    def main_reset(self):
        self.registers = dict(DEFAULTS)
        self.weights = [WEIGHT_ONE] * CHANNELS
        self.counters = dict.fromkeys(COUNTERS, 0)

        self._count = None                    # None while waiting for chan_user[0]
        self._weight = WEIGHT_ONE
        self._emissions = 0                   # emissions ended in the current sequence
        self._sequence_length = 1
        self._sequence_written = False
        self._set = 0
        self._previous_valid = False
        self._correlations = 0
        self._abort = False                   # held from a flagged beat 8,191 to the next channel beamformed
        self.voided = False

    # Register ring

    def ring_write(self, address, value):
        if not 0 <= value <= 0xFFFF:
            raise ValueError("ring data is 16 bits")
        if address in (CONTROL, SEQ_LEN, CORR_SHIFT, VEL_SCALE, DELAY_STEP):
            if address == CONTROL:
                if value & 2:
                    self.counters = dict.fromkeys(COUNTERS, 0)
                    self.voided = False
                value &= 1
            elif address == SEQ_LEN:
                value = min(MAX_SEQ_LEN, max(1, value))
            elif address == CORR_SHIFT:
                value = min(MAX_CORR_SHIFT, value)
            self.registers[address] = value
            return False
        if WEIGHT_BASE <= address < WEIGHT_BASE + CHANNELS:
            self.weights[address - WEIGHT_BASE] = min(WEIGHT_ONE, value)
            return False
        if DELAY_BASE <= address < DELAY_BASE + 2 * SEEDS:
            index, half = divmod(address - DELAY_BASE, 2)
            seed = self.delay_table[index]
            if seed is None:
                halves = self._partial_seeds.setdefault(index, [None, None])
                halves[half] = value
                if None not in halves:
                    self.delay_table[index] = halves[1] << 16 | halves[0]
                    del self._partial_seeds[index]
            elif half:
                self.delay_table[index] = value << 16 | (seed & 0xFFFF)
            else:
                self.delay_table[index] = (seed & 0xFFFF0000) | value
            return False
        return True

    def ring_read(self, address):
        if address == CONTROL and self.voided:
            return self.registers[CONTROL] | VOIDED, False
        if address in self.registers:
            return self.registers[address], False
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]], False
        if address == IDENT:
            return IDENT_VALUE, False
        if WEIGHT_BASE <= address < WEIGHT_BASE + CHANNELS:
            return self.weights[address - WEIGHT_BASE], False
        if DELAY_BASE <= address < DELAY_BASE + 2 * SEEDS:
            index, half = divmod(address - DELAY_BASE, 2)
            seed = self.delay_table[index]
            if seed is None:
                return self._partial_seeds.get(index, [None, None])[half], False
            return (seed >> 16 * half) & 0xFFFF, False
        return 0, True

    def status(self):
        return dict(self.counters)

    # Channel stream

    def beat(self, data, first, last, abort=False):
        """Takes one accepted beat and returns whether it was kept at count 8,191."""
        if self._count is None:
            if not first:
                return False
            self._count = 0

        if first and self._count != 0:
            self._saturate("FRAMING_ERRORS", 1)
            self._end_emission()
            self._count = 0

        count = self._count
        if count == 0 and self._emissions == 0:
            self._sequence_length = self.registers[SEQ_LEN]

        channel, word = divmod(count, BEATS_PER_CHANNEL)
        if word == 0:
            self._weight = self.weights[channel]
        weight = self._weight
        buffer = self._buffer
        index = 4 * word
        for lane in range(4):
            buffer[index + lane] = apodize(signed(data >> 16 * lane, 16), weight)
        if word == BEATS_PER_CHANNEL - 1:
            self._beamform(channel)

        # Only the regular last beat carries the flag, with or without chan_last. It is set after
        # the channel above is beamformed, because a new flag wins over that channel's clear.
        regular_last = count == BEATS_PER_EMISSION - 1
        if regular_last and abort and self.revision == "eco":
            self._abort = True

        if last and not regular_last:
            self._saturate("FRAMING_ERRORS", 1)
            self._end_emission()
            self._count = 0
        elif regular_last:
            self._end_emission()
            self._count = 0
        else:
            self._count = count + 1
        return regular_last

    def _saturate(self, name, amount):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    def _beamform(self, channel):
        taps, range_clamps, window_clamps = lane_delays(self.delay_table, channel, self.registers[DELAY_STEP])
        self._saturate("RANGE_CLAMPS", range_clamps)
        self._saturate("WINDOW_CLAMPS", window_clamps)

        samples = self._buffer
        lines = self.accumulators[self._set]
        overwrite = not self._sequence_written
        if overwrite:
            self._abort = False
        index = 0
        for point_taps in taps:
            for integer, fraction in point_taps:
                value = interpolate(samples, integer, fraction)
                if overwrite:
                    lines[index] = value
                else:
                    lines[index] = ((lines[index] + value + 0x800000) & 0xFFFFFF) - 0x800000
                index += 1
        self._sequence_written = True

    # Sequences

    def _end_emission(self):
        self._emissions += 1
        if self._emissions < self._sequence_length:
            return

        self.counters["SEQUENCES"] = (self.counters["SEQUENCES"] + 1) & 0xFFFF
        self._emissions = 0
        self._sequence_written = False

        # A voided sequence keeps its set, which the next channel beamformed overwrites. The flag
        # stays held until then, so an empty sequence in between is voided too.
        if self._abort:
            self.voided = True
            return

        if self._previous_valid:
            self._correlate()
        self._previous_valid = True
        self._set = (self._set + 1) % SETS

    def _correlate(self):
        shift = self.registers[CORR_SHIFT]
        scale = signed(self.registers[VEL_SCALE], 16)
        newest = self.accumulators[self._set]
        previous = self.accumulators[(self._set - 1) % SETS]
        parity = self._correlations & 1

        newest_lines = self._operand_lines(newest, shift)
        previous_lines = self._operand_lines(previous, shift)
        for segment in range(SEGMENTS):
            first = segment * SEGMENT_POINTS
            used_newest = range(first, first + SEGMENT_POINTS)
            used_previous = range(max(0, first - MAX_LAG), min(POINTS, first + SEGMENT_POINTS + MAX_LAG))
            unknown = any(line[i] is None for line in newest_lines for i in used_newest) or \
                any(line[i] is None for line in previous_lines for i in used_previous)
            if unknown:
                self.results.append(None)
            else:
                self.results.append(segment_result(newest_lines, previous_lines, segment, scale, parity))
            self.counters["RESULTS"] = (self.counters["RESULTS"] + 1) & 0xFFFF
        self._correlations += 1

    @staticmethod
    def _operand_lines(words, shift):
        lines = []
        for angle in range(ANGLES):
            line = []
            for point in range(POINTS):
                value = words[point * ANGLES + angle]
                line.append(None if value is None else operand(value, shift))
            lines.append(line)
        return lines
