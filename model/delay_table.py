import math
import sys
from dataclasses import dataclass, replace

from model.vfe_model import ANGLES, CHANNELS, DEFAULTS, DELAY_STEP, SEGMENT_POINTS, SEGMENTS, WINDOW_REACH
from model.vfe_model import lane_delays, pack_seed, seed_track

ERROR_LIMIT = 1 / 32                  # half of the 1/16-sample interpolation step
SEARCH = 3                            # slope and curve steps tried each side of the fit


@dataclass(frozen=True)
class Geometry:
    elements: int = CHANNELS
    pitch_mm: float = 0.3
    source_mm: float = 10.0           # virtual source behind the array centre
    sample_rate_mhz: float = 20.0
    sound_speed_mm_per_us: float = 1.54
    first_angle_deg: float = -7.0
    angle_step_deg: float = 2.0
    first_depth_mm: float = 14.0
    point_pitch_mm: float = 0.36
    offset_samples: float = 0.0       # added to every delay, for test tables
    delay_step: int = DEFAULTS[DELAY_STEP]


DEFAULT = Geometry()

# Lines 10 degrees apart spread the eight angles of a near point over more than the window.
WIDE_ANGLES = Geometry(first_angle_deg=-35.0, angle_step_deg=10.0)

# Every delay 100 samples later, so the deep points pass sample 1,022.
LATE = Geometry(offset_samples=100.0)


def seed_index(channel, segment, angle):
    return (channel * SEGMENTS + segment) * ANGLES + angle


# EXACT DELAYS

def exact_delays(geometry=DEFAULT):
    """Exact delays in samples, as a list of 16 points for every seed index."""
    samples_per_mm = geometry.sample_rate_mhz / geometry.sound_speed_mm_per_us
    centre = (geometry.elements - 1) / 2
    delays = []
    for channel in range(geometry.elements):
        element_x = (channel - centre) * geometry.pitch_mm
        for segment in range(SEGMENTS):
            for angle in range(ANGLES):
                theta = math.radians(geometry.first_angle_deg + angle * geometry.angle_step_deg)
                points = []
                for k in range(SEGMENT_POINTS):
                    depth = geometry.first_depth_mm + (segment * SEGMENT_POINTS + k) * geometry.point_pitch_mm
                    x = depth * math.sin(theta)
                    z = depth * math.cos(theta)
                    transmit = math.hypot(x, z + geometry.source_mm) - geometry.source_mm
                    receive = math.hypot(x - element_x, z)
                    points.append((transmit + receive) * samples_per_mm + geometry.offset_samples)
                delays.append(points)
    return delays


# SEED FIT

def _least_squares_matrix():
    basis = [(1.0, float(k), k * (k - 1) / 2) for k in range(SEGMENT_POINTS)]
    normal = [[sum(row[i] * row[j] for row in basis) for j in range(3)] for i in range(3)]

    # Invert the 3x3 normal matrix by cofactors.
    (a, b, c), (d, e, f), (g, h, i) = normal
    cofactors = [
        [e * i - f * h, c * h - b * i, b * f - c * e],
        [f * g - d * i, a * i - c * g, c * d - a * f],
        [d * h - e * g, b * g - a * h, a * e - b * d],
    ]
    determinant = a * cofactors[0][0] + b * cofactors[1][0] + c * cofactors[2][0]
    inverse = [[value / determinant for value in row] for row in cofactors]
    return [[sum(inverse[r][j] * basis[k][j] for j in range(3)) for k in range(SEGMENT_POINTS)] for r in range(3)]


_PROJECTION = _least_squares_matrix()


def fit_seed(exact, delay_step):
    """Seed whose delays come nearest the exact ones, and its worst error in samples."""
    offset, gradient, bend = (sum(weight * value for weight, value in zip(row, exact)) for row in _PROJECTION)
    slope_fit = round((gradient * 2048 - delay_step) / 4)
    curve_fit = round(bend * 2048)

    best = None
    for slope in range(slope_fit - SEARCH, slope_fit + SEARCH + 1):
        if not -512 <= slope < 512:
            continue
        for curve in range(curve_fit - SEARCH, curve_fit + SEARCH + 1):
            if not -64 <= curve < 64:
                continue
            residual = [value / 2048 - target for value, target in zip(seed_track(pack_seed(0, slope, curve), delay_step), exact)]

            # The start that balances the largest errors either side, and its neighbour.
            centre = -(max(residual) + min(residual)) / 2 * 32
            for start in (math.floor(centre), math.floor(centre) + 1):
                start = min(max(start, 0), (1 << 15) - 1)
                error = max(abs(start / 32 + value) for value in residual)
                if best is None or error < best[0]:
                    best = (error, pack_seed(start, slope, curve))
    if best is None:
        raise ValueError("no seed fits delays starting at %.3f samples" % exact[0])
    return best[1], best[0]


def generate(geometry=DEFAULT):
    """Seeds of the whole table and the worst delay error in samples."""
    seeds = []
    worst = 0.0
    for exact in exact_delays(geometry):
        seed, error = fit_seed(exact, geometry.delay_step)
        seeds.append(seed)
        worst = max(worst, error)
    return seeds, worst


# TEST TABLES

def range_clamp_table():
    seeds, _ = generate(LATE)
    return seeds


def window_clamp_table():
    seeds, _ = generate(WIDE_ANGLES)
    return seeds


def zero_table():
    return [0] * (CHANNELS * SEGMENTS * ANGLES)


def uniform_table(start, slope, curve):
    return [pack_seed(start, slope, curve)] * (CHANNELS * SEGMENTS * ANGLES)


def clamp_counts(seeds, delay_step=DEFAULTS[DELAY_STEP]):
    """Range and window clamps of one emission beamformed with these seeds."""
    range_clamps = 0
    window_clamps = 0
    for channel in range(CHANNELS):
        _, ranges, windows = lane_delays(seeds, channel, delay_step)
        range_clamps += ranges
        window_clamps += windows
    return range_clamps, window_clamps


def main():
    seeds, worst = generate()
    ranges, windows = clamp_counts(seeds)
    print("worst delay error %.4f sample (limit %.5f)" % (worst, ERROR_LIMIT))
    print("clamps in one emission: range %d, window %d" % (ranges, windows))
    if worst >= ERROR_LIMIT:
        print("FAIL: the delay error is not below 1/32 sample")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
