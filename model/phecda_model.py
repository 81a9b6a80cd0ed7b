#!/usr/bin/env python3
import argparse
import sys
from typing import NamedTuple

ROWS = 32
COLUMNS = 32
PIXELS = ROWS * COLUMNS
BINS = 16
CODES = 8192
MAX_ZOOM = 9
SATURATION = 255
FRACTION_BITS = 7
BYTES_PER_PIXEL = 6
STREAM_BYTES = BYTES_PER_PIXEL * PIXELS

# REGISTERS

ADDRESS_CONTROL = 0x01
ADDRESS_EXPOSURE = 0x02
ADDRESS_TOLERANCE = 0x03
ADDRESS_THRESHOLDS = 0x04

RESET_VALUES = {
    ADDRESS_CONTROL: 0x00000018,
    ADDRESS_EXPOSURE: 0x00002000,
    ADDRESS_TOLERANCE: 0x00000200,
    ADDRESS_THRESHOLDS: 0x00000304,
}

WRITE_MASKS = {
    ADDRESS_CONTROL: 0x0000001F,
    ADDRESS_EXPOSURE: 0x00FFFFFF,
    ADDRESS_TOLERANCE: 0x000FFFFF,
    ADDRESS_THRESHOLDS: 0x0000FFFF,
}


class Config(NamedTuple):
    exposure: int
    tolerance: int
    peak_threshold: int
    vote_threshold: int
    finest_zoom: int


class Registers:
    def __init__(self):
        self.values = dict(RESET_VALUES)

    def write(self, address, data):
        if address in WRITE_MASKS:
            self.values[address] = data & WRITE_MASKS[address]

    def config(self):
        thresholds = self.values[ADDRESS_THRESHOLDS]
        return Config(
            exposure=self.values[ADDRESS_EXPOSURE],
            tolerance=self.values[ADDRESS_TOLERANCE],
            peak_threshold=thresholds & 0xFF,
            vote_threshold=(thresholds >> 8) & 0xF,
            finest_zoom=(thresholds >> 12) & 0xF,
        )


def config_from_writes(writes):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    return registers.config()


# STATE WORDS

class Hypothesis(NamedTuple):
    range: int = 0
    zoom: int = MAX_ZOOM
    confidence: int = 0
    valid: bool = False
    peak: bool = False


def encode_hypothesis(hypothesis):
    word = hypothesis.range & 0xFFFFF
    word |= (hypothesis.zoom & 0xF) << 20
    word |= (hypothesis.confidence & 0xF) << 24
    word |= int(hypothesis.valid) << 28
    word |= int(hypothesis.peak) << 29
    return word


def decode_hypothesis(word):
    return Hypothesis(
        range=word & 0xFFFFF,
        zoom=(word >> 20) & 0xF,
        confidence=(word >> 24) & 0xF,
        valid=bool((word >> 28) & 1),
        peak=bool((word >> 29) & 1),
    )


def encode_state(hypotheses):
    return encode_hypothesis(hypotheses[0]) | (encode_hypothesis(hypotheses[1]) << 32)


def decode_state(word):
    return (decode_hypothesis(word & 0xFFFFFFFF), decode_hypothesis(word >> 32))


DEFAULT_WORD = encode_state((Hypothesis(), Hypothesis()))


def init_state():
    return [DEFAULT_WORD] * PIXELS


# GATING AND BINNING

def window(hypothesis):
    zoom = min(hypothesis.zoom, MAX_ZOOM)
    width = 1 << zoom
    base = (hypothesis.range >> FRACTION_BITS) - 8 * width
    base = max(0, min(base, CODES - BINS * width))
    return base, zoom


def gate(word, timestamp):
    hits = []
    for index, hypothesis in enumerate(decode_state(word)):
        base, zoom = window(hypothesis)
        if base <= timestamp < base + (BINS << zoom):
            hits.append((zoom, index, (timestamp - base) >> zoom))
    if not hits:
        return None
    zoom, index, bin_index = min(hits)
    return index, bin_index


def new_histograms():
    return [[0] * BINS for _ in range(2 * PIXELS)]


def bin_events(state, events, histograms=None):
    if histograms is None:
        histograms = new_histograms()
    accepted = 0
    gated = 0
    for pixel, timestamp in events:
        hit = gate(state[pixel], timestamp)
        if hit is None:
            gated += 1
            continue
        index, bin_index = hit
        counts = histograms[2 * pixel + index]
        if counts[bin_index] < SATURATION:
            counts[bin_index] += 1
        accepted += 1
    return histograms, accepted, gated


# PEAK EXTRACTION

class Peak(NamedTuple):
    valid: bool
    bin: int
    offset: int
    position: int


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def find_peak(counts, peak_threshold):
    top = 0
    for bin_index in range(1, BINS):
        if counts[bin_index] > counts[top]:
            top = bin_index
    height = counts[top]
    valid = height > 0 and height >= peak_threshold
    left = counts[top - 1] if top > 0 else 0
    right = counts[top + 1] if top < BINS - 1 else 0
    total = left + height + right
    offset = divide_toward_zero(128 * (right - left), total) if total else 0
    return Peak(valid, top, offset, 128 * top + 64 + offset)


def measured_range(hypothesis, peak):
    base, zoom = window(hypothesis)
    return (base << FRACTION_BITS) + (peak.position << zoom)


# VOTE AND NEW STATE

def neighbours(pixel):
    row, column = divmod(pixel, COLUMNS)
    result = []
    for row_step in (-1, 0, 1):
        for column_step in (-1, 0, 1):
            if row_step == 0 and column_step == 0:
                continue
            r = row + row_step
            c = column + column_step
            if 0 <= r < ROWS and 0 <= c < COLUMNS:
                result.append(COLUMNS * r + c)
    return result


NEIGHBOURS = [neighbours(pixel) for pixel in range(PIXELS)]


class FrameResult(NamedTuple):
    state: list
    accepted: int
    gated: int
    histograms: list
    peaks: list


def update(state, histograms, config):
    old = [decode_state(word) for word in state]
    peaks = []
    candidates = []
    for pixel in range(PIXELS):
        pixel_peaks = []
        pixel_candidates = []
        for index in (0, 1):
            hypothesis = old[pixel][index]
            peak = find_peak(histograms[2 * pixel + index], config.peak_threshold)
            if peak.valid:
                candidate = (True, measured_range(hypothesis, peak))
            else:
                candidate = (hypothesis.valid, hypothesis.range)
            pixel_peaks.append(peak)
            pixel_candidates.append(candidate)
        peaks.append(pixel_peaks)
        candidates.append(pixel_candidates)

    finest = min(config.finest_zoom, MAX_ZOOM)
    new_state = []
    for pixel in range(PIXELS):
        hypotheses = []
        for index in (0, 1):
            hypothesis = old[pixel][index]
            peak = peaks[pixel][index]
            candidate_valid, candidate_range = candidates[pixel][index]

            score = 0
            if candidate_valid:
                for neighbour in NEIGHBOURS[pixel]:
                    for other_valid, other_range in candidates[neighbour]:
                        if other_valid and abs(other_range - candidate_range) <= config.tolerance:
                            score += 1
                            break

            confidence = hypothesis.confidence
            if peak.valid:
                if score >= config.vote_threshold:
                    confidence = min(confidence + 1, 15)
            else:
                confidence = max(confidence - 1, 0)
            valid = peak.valid or (hypothesis.valid and confidence > 0)

            hypotheses.append(Hypothesis(
                range=candidate_range if valid else 0,
                zoom=max(finest, MAX_ZOOM - confidence),
                confidence=confidence,
                valid=valid,
                peak=peak.valid,
            ))
        new_state.append(encode_state(hypotheses))
    return new_state, peaks


def frame_step(state, events, config):
    histograms, accepted, gated = bin_events(state, events)
    new_state, peaks = update(state, histograms, config)
    return FrameResult(new_state, accepted, gated, histograms, peaks)


# DEPTH PORT

def depth_bytes(state):
    stream = bytearray()
    for word in state:
        for hypothesis in decode_state(word):
            value = (hypothesis.confidence << 20) | hypothesis.range
            stream += value.to_bytes(3, "big")
    return bytes(stream)


# SELF-TEST

def one_frame(events, writes=(), state=None):
    if state is None:
        state = init_state()
    return frame_step(state, events, config_from_writes(writes))


def with_hypotheses(state, pixel, first, second=Hypothesis()):
    state = list(state)
    state[pixel] = encode_state((first, second))
    return state


def check_single_photon():
    result = one_frame([(0, 1000)], writes=[(ADDRESS_THRESHOLDS, 0x001)])
    expected = Hypothesis(range=98304, zoom=8, confidence=1, valid=True, peak=True)
    return [
        ("accepted", result.accepted, 1),
        ("gated", result.gated, 0),
        ("hypothesis 0", decode_state(result.state[0])[0], expected),
        ("hypothesis 1", decode_state(result.state[0])[1], Hypothesis()),
        ("depth bytes", depth_bytes(result.state)[:6].hex(), "118000000000"),
        ("other pixels", result.state[1:], [DEFAULT_WORD] * (PIXELS - 1)),
    ]


def check_edge_centroid():
    state = init_state()
    state = with_hypotheses(state, 0, Hypothesis(range=0, zoom=4, confidence=5, valid=True))
    state = with_hypotheses(state, 1023, Hypothesis(range=8191 << 7, zoom=4, confidence=5, valid=True))
    events = [(0, 3)] * 5 + [(0, 20)] * 2 + [(1023, 8191)] * 5 + [(1023, 8170)] * 2
    result = one_frame(events, state=state)
    return [
        ("low peak", result.peaks[0][0], Peak(True, 0, 36, 100)),
        ("high peak", result.peaks[1023][0], Peak(True, 15, -36, 1948)),
        ("low range", decode_state(result.state[0])[0].range, 1600),
        ("high range", decode_state(result.state[1023])[0].range, 1046976),
        ("depth bytes", depth_bytes(result.state)[:3].hex() + depth_bytes(result.state)[-6:-3].hex(), "5006405ff9c0"),
    ]


def check_tie():
    events = [(0, 3 * 512 + 10)] * 4 + [(0, 7 * 512 + 10)] * 4 + [(0, 8 * 512 + 10)]
    result = one_frame(events)
    return [
        ("peak", result.peaks[0][0], Peak(True, 3, 0, 448)),
        ("depth bytes", depth_bytes(result.state)[:3].hex(), "038000"),
    ]


def check_saturated_bin():
    events = [(0, 4 * 512)] * 10 + [(0, 5 * 512)] * 300 + [(0, 6 * 512)] * 260
    result = one_frame(events)
    return [
        ("accepted", result.accepted, 570),
        ("counts", result.histograms[0][4:7], [10, 255, 255]),
        ("peak", result.peaks[0][0], Peak(True, 5, 60, 764)),
        ("range", decode_state(result.state[0])[0].range, 391168),
    ]


def check_clamp():
    low = encode_state((Hypothesis(range=20 << 7, zoom=5, valid=True, confidence=4), Hypothesis(range=0, zoom=5)))
    high = encode_state((Hypothesis(range=8180 << 7, zoom=5, valid=True, confidence=4), Hypothesis(range=8180 << 7, zoom=5)))
    wide = encode_state((Hypothesis(range=1000 << 7, zoom=9, valid=True), Hypothesis(range=1000 << 7, zoom=9)))
    return [
        ("low base", window(decode_state(low)[0]), (0, 5)),
        ("low code 0", gate(low, 0), (0, 0)),
        ("low code 512", gate(low, 512), None),
        ("high base", window(decode_state(high)[0]), (7680, 5)),
        ("high code 8191", gate(high, 8191), (0, 15)),
        ("high code 7679", gate(high, 7679), None),
        ("zoom 9 at 1000, code 7000", gate(wide, 7000), (0, 13)),
    ]


def check_window_choice():
    narrow_first = encode_state((Hypothesis(range=4000 << 7, zoom=6), Hypothesis(range=4100 << 7, zoom=8)))
    narrow_second = encode_state((Hypothesis(range=4100 << 7, zoom=8), Hypothesis(range=4000 << 7, zoom=6)))
    return [
        ("both, window 0 narrower", gate(narrow_first, 4000), (0, 8)),
        ("window 1 only", gate(narrow_first, 5000), (1, 11)),
        ("neither", gate(narrow_first, 7000), None),
        ("both, window 1 narrower", gate(narrow_second, 4000), (1, 8)),
        ("both, equal zoom", gate(DEFAULT_WORD, 4000), (0, 7)),
    ]


def check_vote():
    measured = 98304
    state = init_state()
    state = with_hypotheses(state, 0, Hypothesis(range=measured + 512, zoom=8, confidence=1, valid=True))
    state = with_hypotheses(state, 1, Hypothesis(range=measured - 512, zoom=6, confidence=3, valid=True))
    state = with_hypotheses(state, 2, Hypothesis(range=measured + 513, zoom=8, confidence=1, valid=True))
    state = with_hypotheses(state, 32, Hypothesis(), Hypothesis(range=measured - 100, zoom=7, confidence=2, valid=True))
    result = one_frame([(33, 700)] * 6, state=state)
    return [
        ("centre", decode_state(result.state[33])[0], Hypothesis(range=measured, zoom=8, confidence=1, valid=True, peak=True)),
        ("falls to invalid", decode_state(result.state[0])[0], Hypothesis()),
        ("falls and holds", decode_state(result.state[1])[0], Hypothesis(range=measured - 512, zoom=7, confidence=2, valid=True)),
        ("second hypothesis", decode_state(result.state[32])[1], Hypothesis(range=measured - 100, zoom=8, confidence=1, valid=True)),
    ]


SELF_TESTS = [
    ("single photon", check_single_photon),
    ("centroid at edge bins", check_edge_centroid),
    ("tie", check_tie),
    ("saturated bin", check_saturated_bin),
    ("clamp at both ends", check_clamp),
    ("window choice", check_window_choice),
    ("vote and confidence", check_vote),
]


def selftest():
    failures = 0
    for name, check in SELF_TESTS:
        wrong = [(label, got, want) for label, got, want in check() if got != want]
        print(f"{'FAIL' if wrong else 'PASS'} {name}")
        for label, got, want in wrong:
            print(f"    {label}: got {got}, expected {want}")
        failures += bool(wrong)
    print(f"selftest: {len(SELF_TESTS) - failures} of {len(SELF_TESTS)} checks pass")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Phecda-DSP frame model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
