#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from typing import NamedTuple

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import phecda_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

# TIMING OF THE BENCH AND THE CORE

BASE_PERIOD_PS = 8695  # clk_core at 115 MHz
SYNC_PS = 80_000
ARRIVAL_PS = 120_000
START_HIGH_NS = 200
LANE_PERIODS_PS = (20_000, 19_998)
FIRST_EDGES_PS = (6_000, 13_100)
FIXED_PARAMS = 16

# Two extra core cycles on each exposure boundary cover the unknown phase of
# the core clock against t0.
MARGIN_CYCLES = 2

# The specification bounds neither the pass after a stream wait nor the pauses
# of the depth stream. Frame starts assume the 2,300-cycle pass limit after the
# later of the exposure end and the stream end, and 128 cycles of pauses.
DRAIN_CYCLES = 40
PASS_MIN_CYCLES = 1024
PASS_MAX_CYCLES = 2300
STREAM_CYCLES = 12288
STREAM_PAUSE_CYCLES = 128

IN = "in"
OUT = "out"
UNCERTAIN = "uncertain"


def cycles_ps(cycles, period_ps):
    return cycles * period_ps


def arrival_ps(lane, slot, periods=LANE_PERIODS_PS, first_edges=FIRST_EDGES_PS):
    return first_edges[lane] + (slot + 1) * periods[lane]


def classify(arrival, starts_ps, exposure_ps, period_ps):
    latest = arrival + ARRIVAL_PS
    margin = cycles_ps(MARGIN_CYCLES, period_ps)
    for frame, start in enumerate(starts_ps):
        sure_start = start + SYNC_PS + margin
        sure_end = start + exposure_ps - margin
        if arrival >= sure_start and latest <= sure_end:
            return IN, frame
        if latest >= start - margin and arrival <= start + SYNC_PS + exposure_ps + margin:
            return UNCERTAIN, frame
    return OUT, None


class FrameTiming(NamedTuple):
    start_ps: int
    done_min_ps: int
    done_max_ps: int
    stream_wait: str


def frame_timing(starts_ps, exposure, period_ps):
    exposure_ps = cycles_ps(exposure, period_ps)
    timings = []
    stream_end_min = None
    stream_end_max = None
    for start in starts_ps:
        end_min = start + exposure_ps
        end_max = start + SYNC_PS + exposure_ps + period_ps
        if stream_end_max is None or stream_end_max <= end_min:
            wait = "no"
        elif end_max + cycles_ps(DRAIN_CYCLES, period_ps) < stream_end_min:
            wait = "yes"
        else:
            wait = "maybe"
        done_min = max(end_min, stream_end_min or 0) + cycles_ps(PASS_MIN_CYCLES, period_ps)
        done_max = max(end_max, stream_end_max or 0) + cycles_ps(PASS_MAX_CYCLES, period_ps)
        timings.append(FrameTiming(start, done_min, done_max, wait))
        stream_end_min = done_min + cycles_ps(STREAM_CYCLES, period_ps)
        stream_end_max = done_max + cycles_ps(STREAM_CYCLES + STREAM_PAUSE_CYCLES, period_ps)
    return timings


def check_frame_timing(starts_ps, exposure, period_ps):
    problems = []
    if exposure < 16:
        problems.append("exposure below 16 cycles")
    timings = frame_timing(starts_ps, exposure, period_ps)
    for frame in range(1, len(timings)):
        earliest = timings[frame - 1].done_max_ps + cycles_ps(4, period_ps)
        if starts_ps[frame] < earliest:
            problems.append(f"frame {frame} starts before frame {frame - 1} is surely done")
        if starts_ps[frame] - starts_ps[frame - 1] < START_HIGH_NS * 1000 + cycles_ps(4, period_ps):
            problems.append(f"frame {frame} starts inside the previous start pulse")
    return timings, problems


def after_done(starts_ps, exposure, gap_cycles, period_ps):
    done = frame_timing(starts_ps, exposure, period_ps)[-1].done_max_ps + cycles_ps(gap_cycles, period_ps)
    return starts_ps + [-(-done // 1000) * 1000]


def schedule(first_ns, exposure, gaps_cycles, period_ps):
    starts_ps = [first_ns * 1000]
    for gap in gaps_cycles:
        starts_ps = after_done(starts_ps, exposure, gap, period_ps)
    return starts_ps


# SCENES

class Return(NamedTuple):
    code: float
    weight: float
    spread: float = 3.0


def draw_timestamp(rng, returns, background):
    total = background + sum(item.weight for item in returns)
    pick = rng.random() * total
    if pick < background or not returns:
        return rng.randrange(model.CODES)
    pick -= background
    for item in returns:
        if pick < item.weight:
            code = round(rng.gauss(item.code, item.spread))
            return max(0, min(model.CODES - 1, code))
        pick -= item.weight
    return max(0, min(model.CODES - 1, round(returns[-1].code)))


def sustained_scene(frame, row, column):
    bump = 700 * math.exp(-((row - 15) ** 2 + (column - 10) ** 2) / 60)
    returns = [Return(2600 + 45 * row + 20 * column + bump + 12 * frame, 1.0)]
    if 4 <= row < 12 and 18 <= column < 30:
        returns.append(Return(6400 + 10 * row, 0.8))
    return returns, 0.15


def tracking_scene(frame, row, column):
    returns = []
    if column < 16:
        if not (row < 5 and frame >= 2) and not (row < 10 and frame >= 3):
            returns.append(Return(2000 + 25 * row + 60 * frame, 1.0))
    else:
        returns.append(Return(4600 + 12 * column, 1.0))
        if 8 <= row < 24 and frame >= 2:
            returns.append(Return(6800, 0.9))
    return returns, 0.12


def window_edges_scene(frame, row, column):
    if row < 8:
        return [Return((32 * row + column) % 21, 1.0, 1.0)], 0.1
    if row >= 24:
        return [Return(8170 + (32 * row + column) % 22, 1.0, 1.0)], 0.1
    return [Return(1000, 1.0, 2.0), Return(7000, 0.6, 2.0)], 0.1


def hot_pixel_scene(frame, row, column):
    return [Return(3000 + 30 * row - 10 * column, 1.0)], 0.15


def frames_scene(frame, row, column):
    return [Return(5000 + 20 * row, 1.0)], 0.2


# CASES

class Case(NamedTuple):
    name: str
    seed: int
    starts_ps: list
    exposure: int
    writes: list
    scene: object
    period_ps: int = BASE_PERIOD_PS
    flags: int = 0
    occupancy: float = 1.0
    hot_pixel: int = -1
    hot_codes: tuple = ()
    hot_period: int = 20
    hot_burst: int = 4
    tail_cycles: int = 400


def setup_writes(exposure, tolerance=None, thresholds=None):
    writes = [(model.ADDRESS_EXPOSURE, exposure)]
    if tolerance is not None:
        writes.append((model.ADDRESS_TOLERANCE, tolerance))
    if thresholds is not None:
        writes.append((model.ADDRESS_THRESHOLDS, thresholds))
    return writes


def case_list():
    cases = []

    exposure = 9400
    starts = [2_000_000 + frame * 130_000_000 for frame in range(3)]
    cases.append(Case("sustained", 101, starts, exposure,
                      setup_writes(exposure, 0x6000, 0x303), sustained_scene, flags=1))

    # 125 MHz grade, played with +period_ns=8.0
    cases.append(Case("sustained_125", 606, starts, exposure,
                      setup_writes(exposure, 0x6000, 0x303), sustained_scene, period_ps=8000, flags=1))

    exposure = 12000
    starts = schedule(1_000, exposure, [200] * 4, BASE_PERIOD_PS)
    cases.append(Case("tracking", 202, starts, exposure,
                      setup_writes(exposure, 0x4000), tracking_scene, occupancy=0.9))

    exposure = 11000
    starts = schedule(1_000, exposure, [200] * 4, BASE_PERIOD_PS)
    cases.append(Case("window_edges", 303, starts, exposure,
                      setup_writes(exposure, 0x4000, 0x303), window_edges_scene))

    exposure = 9000
    starts = schedule(1_500, exposure, [200], BASE_PERIOD_PS)
    cases.append(Case("hot_pixel", 404, starts, exposure,
                      setup_writes(exposure, 0x6000), hot_pixel_scene,
                      hot_pixel=16 * 32 + 20, hot_codes=(3100, 3100 + 512)))

    exposure = 16
    starts = schedule(0, exposure, [40], BASE_PERIOD_PS)
    starts = after_done(starts, exposure, STREAM_CYCLES + STREAM_PAUSE_CYCLES + 2000, BASE_PERIOD_PS)
    starts = after_done(starts, exposure, 40, BASE_PERIOD_PS)
    cases.append(Case("frames", 505, starts, exposure, setup_writes(exposure), frames_scene))
    return cases


# EVENT GENERATION

class Slot(NamedTuple):
    arrival: int
    lane: int
    index: int


def lane_slots(case):
    timings = frame_timing(case.starts_ps, case.exposure, case.period_ps)
    end_ps = timings[-1].done_max_ps + cycles_ps(case.tail_cycles, case.period_ps)
    count = min((end_ps - FIRST_EDGES_PS[lane]) // LANE_PERIODS_PS[lane] for lane in (0, 1))
    return count


def pixel_schedule(rng):
    while True:
        order = list(range(model.PIXELS))
        rng.shuffle(order)
        yield from order


def free_segments(word):
    covered = []
    for hypothesis in model.decode_state(word):
        base, zoom = model.window(hypothesis)
        covered.append((base, base + (model.BINS << zoom)))
    covered.sort()
    segments = []
    position = 0
    for low, high in covered:
        if low > position:
            segments.append((position, low))
        position = max(position, high)
    if position < model.CODES:
        segments.append((position, model.CODES))
    return segments


def bin_codes(word, index, bin_index):
    hypotheses = model.decode_state(word)
    base, zoom = model.window(hypotheses[index])
    low = base + (bin_index << zoom)
    high = low + (1 << zoom)
    other_base, other_zoom = model.window(hypotheses[1 - index])
    preferred = (zoom, index) < (other_zoom, 1 - index)
    if preferred:
        return [(low, high)]
    other_high = other_base + (model.BINS << other_zoom)
    pieces = []
    if low < other_base:
        pieces.append((low, min(high, other_base)))
    if high > other_high:
        pieces.append((max(low, other_high), high))
    return pieces


def pick_code(rng, segments):
    total = sum(high - low for low, high in segments)
    pick = rng.randrange(total)
    for low, high in segments:
        if pick < high - low:
            return low + pick
        pick -= high - low
    raise AssertionError("empty segments")


def harmless(counts, extra, peak_threshold):
    final = [min(model.SATURATION, count + extra.get(b, 0)) for b, count in enumerate(counts)]
    added = sum(extra.values())
    top = model.find_peak(counts, peak_threshold)
    height = counts[top.bin]
    far = all(abs(b - top.bin) >= 2 and final[b] < height - added for b in extra)
    quiet = not top.valid and max(final) < peak_threshold
    return far or quiet


class Ledger:
    def __init__(self, state, histograms, config):
        self.state = state
        self.histograms = histograms
        self.config = config
        self.extra = {}

    def options(self, pixel):
        word = self.state[pixel]
        choices = []
        for index in (0, 1):
            key = 2 * pixel + index
            extra = self.extra.get(key, {})
            for bin_index in range(model.BINS):
                segments = [s for s in bin_codes(word, index, bin_index) if s[1] > s[0]]
                if not segments:
                    continue
                trial = dict(extra)
                trial[bin_index] = trial.get(bin_index, 0) + 1
                if harmless(self.histograms[key], trial, self.config.peak_threshold):
                    count = self.histograms[key][bin_index] + trial[bin_index]
                    choices.append((count, index, bin_index, segments))
        return choices

    def place(self, rng, pixel):
        segments = free_segments(self.state[pixel])
        if segments:
            return pick_code(rng, segments)
        choices = self.options(pixel)
        if not choices:
            return None
        lowest = min(choice[0] for choice in choices)
        count, index, bin_index, segments = rng.choice([c for c in choices if c[0] == lowest])
        key = 2 * pixel + index
        bins = self.extra.setdefault(key, {})
        bins[bin_index] = bins.get(bin_index, 0) + 1
        return pick_code(rng, segments)


def generate(case):
    rng = random.Random(case.seed)
    config = model.config_from_writes(case.writes)
    exposure_ps = cycles_ps(case.exposure, case.period_ps)
    length = lane_slots(case)

    slots = [Slot(arrival_ps(lane, index), lane, index) for lane in (0, 1) for index in range(length)]
    slots.sort()
    kinds = {}
    for slot in slots:
        kinds[slot] = classify(slot.arrival, case.starts_ps, exposure_ps, case.period_ps)

    events = {}
    pixels = pixel_schedule(rng)
    for slot in slots:
        kind, frame = kinds[slot]
        hot = (case.hot_pixel >= 0 and kind == IN
               and slot.index % case.hot_period < case.hot_burst
               and kinds[Slot(arrival_ps(1 - slot.lane, slot.index), 1 - slot.lane, slot.index)][0] == IN)
        if hot:
            code = case.hot_codes[(slot.index // case.hot_period) % len(case.hot_codes)]
            events[slot] = (case.hot_pixel, code)
            continue
        if rng.random() >= case.occupancy:
            continue
        events[slot] = (next(pixels), None)

    scene_frames = len(case.starts_ps)
    for slot in slots:
        if slot not in events or events[slot][1] is not None:
            continue
        kind, frame = kinds[slot]
        if kind == UNCERTAIN:
            continue
        if frame is None:
            frame = min(scene_frames - 1, sum(1 for start in case.starts_ps if start <= slot.arrival))
        pixel = events[slot][0]
        returns, background = case.scene(frame, pixel // model.COLUMNS, pixel % model.COLUMNS)
        flux = background + sum(item.weight for item in returns)
        if rng.random() * (background + 1.0) >= flux:
            del events[slot]
            continue
        events[slot] = (pixel, draw_timestamp(rng, returns, background))

    state = model.init_state()
    moved = 0
    for frame in range(len(case.starts_ps)):
        certain = [events[s] for s in slots if s in events and kinds[s] == (IN, frame)]
        histograms, _, _ = model.bin_events(state, certain)
        ledger = Ledger(state, histograms, config)
        for slot in slots:
            if slot not in events or kinds[slot] != (UNCERTAIN, frame):
                continue
            pixel = events[slot][0]
            code = ledger.place(rng, pixel)
            while code is None:
                moved += 1
                pixel = rng.randrange(model.PIXELS)
                code = ledger.place(rng, pixel)
            events[slot] = (pixel, code)
        uncertain = [events[s] for s in slots if s in events and kinds[s] == (UNCERTAIN, frame)]
        state = model.frame_step(state, certain + uncertain, config).state

    lanes = [[0] * length, [0] * length]
    for slot, (pixel, code) in events.items():
        lanes[slot.lane][slot.index] = (1 << 23) | (pixel << 13) | code
    return lanes, moved


# PROOF OF THE EXPECTED RESULTS

class Expected(NamedTuple):
    depth: bytes
    accepted: tuple
    gated: tuple
    outside: tuple
    sent: int
    frame_events: list
    states: list


def run_frames(config, frames):
    state = model.init_state()
    depth = bytearray()
    accepted = 0
    gated = 0
    states = []
    for events in frames:
        result = model.frame_step(state, events, config)
        state = result.state
        accepted += result.accepted
        gated += result.gated
        depth += model.depth_bytes(state)
        states.append(state)
    return bytes(depth), accepted, gated, states


def expected_results(starts_ps, exposure, period_ps, writes, lanes, subsets=2, seed=0):
    config = model.config_from_writes(writes)
    exposure_ps = cycles_ps(exposure, period_ps)
    frames = len(starts_ps)
    certain = [[] for _ in range(frames)]
    uncertain = [[] for _ in range(frames)]
    outside = 0
    sent = 0
    for lane in (0, 1):
        for index, word in enumerate(lanes[lane]):
            if not word >> 23:
                continue
            sent += 1
            event = ((word >> 13) & 0x3FF, word & 0x1FFF)
            kind, frame = classify(arrival_ps(lane, index), starts_ps, exposure_ps, period_ps)
            if kind == IN:
                certain[frame].append(event)
            elif kind == UNCERTAIN:
                uncertain[frame].append(event)
            else:
                outside += 1

    included = run_frames(config, [c + u for c, u in zip(certain, uncertain)])
    excluded = run_frames(config, certain)
    if included[0] != excluded[0] or included[3] != excluded[3]:
        raise AssertionError("uncertain events change the result")

    rng = random.Random(seed)
    for _ in range(subsets):
        mixed = [c + [e for e in u if rng.random() < 0.5] for c, u in zip(certain, uncertain)]
        if run_frames(config, mixed)[3] != included[3]:
            raise AssertionError("a subset of the uncertain events changes the result")

    total_uncertain = sum(len(u) for u in uncertain)
    frame_events = [(len(c), len(u)) for c, u in zip(certain, uncertain)]
    return Expected(
        depth=included[0],
        accepted=(excluded[1], included[1]),
        gated=(excluded[2], included[2]),
        outside=(outside, outside + total_uncertain),
        sent=sent,
        frame_events=frame_events,
        states=included[3],
    )


# FILES

def params_words(case_flags, starts_ps, length, writes, expected):
    words = [
        len(starts_ps),
        length,
        LANE_PERIODS_PS[0],
        LANE_PERIODS_PS[1],
        FIRST_EDGES_PS[0],
        FIRST_EDGES_PS[1],
        len(writes),
        case_flags,
        expected.accepted[0],
        expected.accepted[1],
        expected.gated[0],
        expected.gated[1],
        expected.outside[0],
        expected.outside[1],
        0,
        expected.sent,
    ]
    words += [start // 1000 for start in starts_ps]
    return words


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, lanes, expected):
    folder = os.path.join(CASES_DIRECTORY, case.name)
    os.makedirs(folder, exist_ok=True)
    length = len(lanes[0])
    words = params_words(case.flags, case.starts_ps, length, case.writes, expected)
    write_lines(os.path.join(folder, "params.hex"), [f"{word:08x}" for word in words])
    write_lines(os.path.join(folder, "setup.hex"), [f"{address:02x}{data:08x}" for address, data in case.writes])
    for lane in (0, 1):
        write_lines(os.path.join(folder, f"lane{lane}.hex"), [f"{word:06x}" for word in lanes[lane]])
    write_lines(os.path.join(folder, "depth.hex"), [f"{byte:02x}" for byte in expected.depth])
    notes = [
        "Generated by python3 model/gen_cases.py from the Phecda-DSP frame model.",
        "Change the generator or the model and rerun it, never these files.",
    ]
    if case.period_ps != BASE_PERIOD_PS:
        notes.append(f"The counter ranges hold for a core clock of {case.period_ps / 1000} ns "
                     f"(+period_ns={case.period_ps / 1000}).")
    write_lines(os.path.join(folder, "notes.txt"), notes)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_folder(folder, period_ps):
    params = read_hex(os.path.join(folder, "params.hex"))
    frames = params[0]
    length = params[1]
    if tuple(params[2:4]) != LANE_PERIODS_PS or tuple(params[4:6]) != FIRST_EDGES_PS:
        raise AssertionError("lane timing differs from the generator's")
    starts_ps = [ns * 1000 for ns in params[FIXED_PARAMS:FIXED_PARAMS + frames]]
    setup = read_hex(os.path.join(folder, "setup.hex"))
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in setup]
    config = model.config_from_writes(writes)
    lanes = [read_hex(os.path.join(folder, f"lane{lane}.hex")) for lane in (0, 1)]
    depth = bytes(read_hex(os.path.join(folder, "depth.hex")))
    problems = []
    if len(params) != FIXED_PARAMS + frames or len(writes) != params[6]:
        problems.append("params.hex length or write count")
    if any(len(lane) != length for lane in lanes):
        problems.append("lane file length")
    _, timing_problems = check_frame_timing(starts_ps, config.exposure, period_ps)
    problems += timing_problems
    try:
        expected = expected_results(starts_ps, config.exposure, period_ps, writes, lanes, subsets=4, seed=1)
    except AssertionError as error:
        return None, problems + [str(error)]
    if expected.depth != depth:
        problems.append("depth.hex differs from the model")
    if params[8:16] != [*expected.accepted, *expected.gated, *expected.outside, 0, expected.sent]:
        problems.append("counter ranges differ from the model")
    return expected, problems


# REPORT

def describe(case, lanes, expected):
    timings = frame_timing(case.starts_ps, case.exposure, case.period_ps)
    lines = [f"{case.name}: {len(case.starts_ps)} frames, exposure {case.exposure} cycles, "
             f"{len(lanes[0])} slots a lane, {expected.sent} events"]
    for frame, (timing, counts) in enumerate(zip(timings, expected.frame_events)):
        states = [model.decode_state(word) for word in expected.states[frame]]
        valid = [sum(h[i].valid for h in states) for i in (0, 1)]
        peaks = [sum(h[i].peak for h in states) for i in (0, 1)]
        zooms = sorted({h[0].zoom for h in states})
        confidence = max(h[i].confidence for h in states for i in (0, 1))
        lines.append(
            f"  frame {frame}: start {timing.start_ps // 1000} ns, certain {counts[0]}, uncertain {counts[1]}, "
            f"stream wait {timing.stream_wait}, peaks {peaks}, valid {valid}, zoom0 {zooms}, max conf {confidence}")
    lines.append(f"  accepted {expected.accepted}, gated {expected.gated}, outside {expected.outside}")
    end_cycles = timings[-1].done_max_ps // case.period_ps + STREAM_CYCLES
    lines.append(f"  about {end_cycles} core cycles to the last depth byte")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the frame model")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--check", nargs="*", help="case folders to check against the model")
    parser.add_argument("--period-ns", type=float,
                        help="core clock of the checked folders; default: that of the case of the same name")
    arguments = parser.parse_args()

    if arguments.check is not None:
        periods = {case.name: case.period_ps for case in case_list()}
        failed = False
        for folder in arguments.check:
            name = os.path.basename(os.path.normpath(folder))
            if arguments.period_ns is not None:
                period_ps = round(arguments.period_ns * 1000)
            elif name in periods:
                period_ps = periods[name]
            else:
                print(f"FAIL {folder} no case named {name}, so give its core clock with --period-ns")
                failed = True
                continue
            _, problems = check_folder(folder, period_ps)
            print(f"{'FAIL' if problems else 'PASS'} {folder} {'; '.join(problems)}")
            failed |= bool(problems)
        return 1 if failed else 0

    failed = False
    for case in case_list():
        if arguments.only and case.name not in arguments.only:
            continue
        _, problems = check_frame_timing(case.starts_ps, case.exposure, case.period_ps)
        if problems:
            print(f"FAIL {case.name}: {'; '.join(problems)}")
            failed = True
            continue
        lanes, moved = generate(case)
        expected = expected_results(case.starts_ps, case.exposure, case.period_ps, case.writes, lanes)
        write_case(case, lanes, expected)
        print(describe(case, lanes, expected))
        if moved:
            print(f"  {moved} uncertain events moved to another pixel")
        _, problems = check_folder(os.path.join(CASES_DIRECTORY, case.name), case.period_ps)
        print(f"{'FAIL' if problems else 'PASS'} {case.name} {'; '.join(problems)}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
