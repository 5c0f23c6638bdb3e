import math
import sys
from dataclasses import replace

from model.delay_table import DEFAULT
from model.vfe_model import MAX_DELAY_Q, POINTS

RECORD_TOP = MAX_DELAY_Q / 16        # 1,022 and 15/16 samples
FIRST_POINT_WORDS = 8


def line_delays(geometry, start_mm, pitch_mm, angle_deg, element_mm):
    """Exact two-way delays in samples of the 64 points of one line, for one element."""
    samples_per_mm = geometry.sample_rate_mhz / geometry.sound_speed_mm_per_us
    theta = math.radians(angle_deg)
    delays = []
    for point in range(POINTS):
        depth = start_mm + point * pitch_mm
        x = depth * math.sin(theta)
        z = depth * math.cos(theta)
        if math.isinf(geometry.source_mm):
            transmit = z
        else:
            transmit = math.hypot(x, z + geometry.source_mm) - geometry.source_mm
        delays.append((transmit + math.hypot(x - element_mm, z)) * samples_per_mm)
    return delays


def window_cycles(lanes):
    """Window time of a channel from its lanes' exact delays, by the window's fetch rule."""
    words = [min(int(lane[point] * 16 + 0.5) >> 4 for lane in lanes) >> 2 for point in range(POINTS)]
    moves = [min(abs(after - before), 8) for before, after in zip(words, words[1:])]
    return FIRST_POINT_WORDS + sum(max(2, move) for move in moves)


def in_record(lanes):
    return all(0 <= delay <= RECORD_TOP for lane in lanes for delay in lane)


def angles(geometry):
    return [geometry.first_angle_deg + lane * geometry.angle_step_deg for lane in range(8)]


def elements(geometry):
    centre = (geometry.elements - 1) / 2
    return [(channel - centre) * geometry.pitch_mm for channel in range(geometry.elements)]


def table_lanes(geometry, start_mm, pitch_mm):
    return [[line_delays(geometry, start_mm, pitch_mm, angle, element) for angle in angles(geometry)]
            for element in elements(geometry)]


def widest_pitch(fits, low=0.01, high=3.0):
    """Largest point pitch for which fits(pitch) holds, by bisection."""
    for _ in range(30):
        middle = (low + high) / 2
        if fits(middle):
            low = middle
        else:
            high = middle
    return low


def steepest_step(channels):
    return max(max(after - before for before, after in zip(lowest, lowest[1:]))
               for lowest in ([min(values) for values in zip(*lanes)] for lanes in channels))


# MODEL GEOMETRY

def model_geometry_worst(geometry=DEFAULT):
    """Largest window time of any table of the geometry's lines with every delay in the record.

    The start depth runs from the array face to 40 mm in 1 mm steps; at each the point pitch runs up
    to the widest that keeps the record, and a little below it, since rounding can make a slightly
    narrower pitch slower.
    """
    worst = None
    for start in range(0, 41):
        widest = widest_pitch(lambda pitch: in_record([lane for lanes in table_lanes(geometry, start, pitch)
                                                       for lane in lanes]))
        for fraction in (1.0, 0.998, 0.995, 0.99):
            channels = table_lanes(geometry, start, widest * fraction)
            figure = (max(window_cycles(lanes) for lanes in channels), start, widest * fraction,
                      steepest_step(channels))
            if worst is None or figure[0] > worst[0]:
                worst = figure
    return worst


# ANY ARRAY, SOURCE AND ANGLE

def general_worst():
    """Largest window time of a single line over a grid of angles, element positions, virtual
    sources and start depths, each at the widest point pitch that keeps it in the record."""
    worst = None
    steepest = None
    for source in (0.0, 1.0, 3.0, 10.0, 30.0, 100.0, math.inf):
        geometry = replace(DEFAULT, source_mm=source)
        for angle in range(0, 46, 5):
            for element in (0.0, 0.15, 2.5, 4.65, 10.0, 20.0, 40.0):
                for start in (0.0, 1.0, 4.0, 16.0, 32.0):
                    def fits(pitch):
                        return in_record([line_delays(geometry, start, pitch, angle, element)])
                    widest = widest_pitch(fits)
                    for fraction in (1.0, 0.997, 0.99):
                        lane = line_delays(geometry, start, widest * fraction, angle, element)
                        if not in_record([lane]):
                            continue
                        cycles = window_cycles([lane])
                        step = max(after - before for before, after in zip(lane, lane[1:]))
                        case = (cycles, angle, element, source, start, widest * fraction, step)
                        if worst is None or cycles > worst[0]:
                            worst = case
                        if steepest is None or step > steepest[6]:
                            steepest = case
    return worst, steepest


def main():
    cycles, start, pitch, step = model_geometry_worst()
    print("model geometry: window time %d cycles at start %.1f mm, pitch %.4f mm, lowest lane step %.3f samples"
          % (cycles, start, pitch, step))
    for label, case in zip(("largest window time", "steepest step"), general_worst()):
        print("any geometry, %s: %d cycles, angle %d deg, element %.2f mm, source %s mm, start %.1f mm, "
              "pitch %.4f mm, step %.3f samples" % ((label,) + case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
