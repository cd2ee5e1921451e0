# Directed case generator

# Stimulus line format, one line per core cycle, read with $readmemh into logic [160:0]:
#   {fs_valid, fs_data[15:0], ts_valid[15:0], ts_bin[127:0]}
# written as 1, 4, 4 and 32 hex digits joined by underscores, with lane l of ts_bin in bits
# 8l+7:8l. Expected lines are 32-bit readout words, frames in order, and each mask line has a 1
# in every bit that the testbench compares against the expected word on the same line.

import random
import sys
from pathlib import Path

import hmg_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
RESET_RELEASE = 16
FIRST_START = 400
GAP = 320
TAIL = 16
SHAPE = (1, 2, 4, 2, 1)


def start_word(number):
    return model.WORD_FRAME_START << 12 | number


def end_word():
    return model.WORD_FRAME_END << 12


def address_word(address):
    return model.WORD_CFG_ADDR << 12 | address


def data_word(value):
    return model.WORD_CFG_DATA << 12 | value & 0xFF


class Stimulus:

    def __init__(self):
        self.cycles = []

    def at(self, index):
        while len(self.cycles) <= index:
            self.cycles.append(model.Cycle())
        return self.cycles[index]

    def word(self, index, data):
        cycle = self.at(index)
        assert not cycle.fs_valid
        cycle.fs_valid = 1
        cycle.fs_data = data

    def event(self, index, lane, bin_value):
        cycle = self.at(index)
        assert not cycle.ts_valid >> lane & 1
        cycle.ts_valid |= 1 << lane
        cycle.ts_bin[lane] = bin_value

    def frame(self, start, length, number):
        self.word(start, start_word(number))
        self.word(start + length, end_word())
        return range(start + model.FRAME_DELAY, start + length + model.FRAME_DELAY)

    def configure(self, index, address, value, spacing=1):
        self.word(index, address_word(address))
        self.word(index + spacing, data_word(value))

    # Drive random bins on idle lanes, which the block must ignore
    def scramble_idle_lanes(self, rng):
        for cycle in self.cycles:
            for lane in range(model.LANES):
                if not cycle.ts_valid >> lane & 1:
                    cycle.ts_bin[lane] = rng.randrange(model.BINS)


# Place shaped five-bin clusters at random cycles of a window
def fill_clusters(stimulus, rng, window, lane, centers, scales):
    bins = []
    for center, scale in zip(centers, scales):
        for delta, weight in zip(range(-2, 3), SHAPE):
            bins += [center + delta] * weight * scale
    rng.shuffle(bins)
    free = [index for index in window if not stimulus.at(index).ts_valid >> lane & 1]
    assert len(bins) <= len(free)
    for index, bin_value in zip(sorted(rng.sample(free, len(bins))), bins):
        stimulus.event(index, lane, bin_value)


# Cases

def sustained_case():
    stimulus = Stimulus()
    rng = random.Random(1)
    grid = [8 + 12 * step for step in range(21)]
    start = FIRST_START
    for frame_index in range(3):
        window = stimulus.frame(start, 1000, 0x100 + frame_index)
        for lane in range(model.LANES):
            fill_clusters(stimulus, rng, window, lane, rng.sample(grid, 3), (50, 30, 20))
        start += 1000 + GAP
    return stimulus


def forwarding_patterns(base):
    patterns = []
    for other in (None, base + 1, base - 1):
        for distance in range(1, 6):
            patterns.append([base] + [other] * (distance - 1) + [base])
        patterns.append([base, base, other, base])
        patterns.append([base, other, base, base])
    patterns.append([base, base + 1, base + 2, base])
    patterns.append([base] * 8)
    return patterns


def forwarding_case():
    stimulus = Stimulus()
    rng = random.Random(2)
    window = stimulus.frame(FIRST_START, 600, 0x200)
    for lane in range(model.LANES):
        base = 20 + 14 * lane
        index = window[0] + lane
        for _ in range(2):
            for pattern in forwarding_patterns(base):
                for bin_value in pattern:
                    if bin_value is not None:
                        stimulus.event(index, lane, bin_value)
                    index += 1
                index += 4 + lane % 4

        # Keep events in flight into the sweep of bins 0 and 255
        tail_bin = base
        if lane < 2:
            tail_bin = 0
        elif lane >= model.LANES - 2:
            tail_bin = model.BINS - 1
        assert index < window[-1] - 4
        for last in range(window[-1] - 3, window[-1] + 1):
            stimulus.event(last, lane, tail_bin)
    stimulus.scramble_idle_lanes(rng)
    return stimulus


OFFSETS = [0, 1, -1, 2, -3, 7, -12, 25, -33, 50, -64, 77, -99, 110, 127, -128]


def offset_events(stimulus, rng, window, offsets):
    for lane in range(model.LANES):
        fill_clusters(stimulus, rng, window, lane, [128], [20])
        if -33 < offsets[lane] < 50:
            continue
        out_of_range = 250 if offsets[lane] > 0 else 3
        free = [index for index in window if not stimulus.at(index).ts_valid >> lane & 1]
        for index in rng.sample(free, 5):
            stimulus.event(index, lane, out_of_range)


def offsets_case():
    stimulus = Stimulus()
    rng = random.Random(3)

    # Program all lanes in a scrambled order, lane 5 twice
    lanes = list(range(model.LANES))
    rng.shuffle(lanes)
    index = FIRST_START - 100
    stimulus.configure(index - 4, 5, 99)
    for lane in lanes:
        stimulus.configure(index, lane, OFFSETS[lane], spacing=1 + lane % 3)
        index += 4
    stimulus.configure(index, 0x10, 0x55)
    stimulus.configure(index + 2, 0x20, 0x7F)
    window = stimulus.frame(FIRST_START, 400, 0x300)
    offset_events(stimulus, rng, window, OFFSETS)

    # Reprogram with negated offsets between frames
    negated = [-offset if offset != -128 else 127 for offset in OFFSETS]
    negated[14] = -127
    index = window[-1] + 40
    for lane in range(model.LANES):
        stimulus.configure(index, lane, negated[lane])
        index += 2
    window = stimulus.frame(FIRST_START + 400 + GAP, 400, 0x301)
    offset_events(stimulus, rng, window, negated)
    return stimulus


def frame_edges_case():
    stimulus = Stimulus()
    start = FIRST_START
    for frame_index, length in enumerate((model.MIN_FRAME, 300)):
        window = stimulus.frame(start, length, 0x400 + frame_index)
        edges = (window[0] - 1, window[0], window[-1], window[-1] + 1)
        for lane, first_bin in ((0, 10), (8, 50)):
            for step, index in enumerate(edges):
                stimulus.event(index, lane, first_bin + 10 * step + 100 * frame_index)
        start += length + GAP
    return stimulus


def short_frames_case():
    stimulus = Stimulus()
    rng = random.Random(5)
    grid = [8 + 12 * step for step in range(16)]
    lengths = [300, 100, 300, 150, 300, 200, 300, 255, model.MIN_FRAME]
    start = FIRST_START
    for frame_index, length in enumerate(lengths):
        window = stimulus.frame(start, length, 0x500 + frame_index)
        for lane in range(model.LANES):
            if length < model.MIN_FRAME:
                fill_clusters(stimulus, rng, window, lane, [220, 240], (length // 20,) * 2)
            else:
                fill_clusters(stimulus, rng, window, lane, rng.sample(grid, 3), (6, 5, 4))
        start += length + model.MIN_GAP
    stimulus.scramble_idle_lanes(rng)
    return stimulus


def stream_errors_case():
    stimulus = Stimulus()
    rng = random.Random(6)

    # Refuse words outside a frame
    stimulus.word(130, 0x0000)
    stimulus.word(132, 0x5123)
    stimulus.word(134, 0xF0FF)
    stimulus.word(140, end_word())
    stimulus.word(150, data_word(0x11))

    # Truncate writes, then complete one across idle cycles
    stimulus.word(160, address_word(0))
    stimulus.word(161, address_word(1))
    stimulus.word(162, data_word(5))
    stimulus.word(170, address_word(2))
    stimulus.word(171, 0x7000)
    stimulus.configure(180, 3, -2, spacing=3)
    stimulus.word(200, address_word(4))
    stimulus.word(201, end_word())
    stimulus.word(400, address_word(5))

    # Refuse a start and a write inside a frame
    window = stimulus.frame(401, 400, 0x011)
    stimulus.word(450, start_word(0x1FF))
    stimulus.configure(470, 0, 0x10)
    stimulus.word(490, 0x8000)
    stimulus.word(500, data_word(0x22))
    stimulus.word(800, address_word(1))
    for lane in range(model.LANES):
        fill_clusters(stimulus, rng, window, lane, [100], [10])

    # Refuse a start in the busy time
    stimulus.word(801 + model.MIN_GAP - 1, start_word(0x012))
    window = stimulus.frame(801 + model.MIN_GAP, 300, 0x013)
    for lane in range(model.LANES):
        fill_clusters(stimulus, rng, window, lane, [100], [10])
    stimulus.word(1950, end_word())

    # Write lane 0 and an unused register, then check the write took effect
    stimulus.configure(1700, 0, 32)
    stimulus.configure(1710, 0x10, 0x77)
    window = stimulus.frame(2000, 300, 0x014)
    for lane in range(model.LANES):
        fill_clusters(stimulus, rng, window, lane, [100], [10])
    return stimulus


CASES = [
    ("sustained", "three 1000-cycle frames with all lanes valid in every in-frame cycle",
     sustained_case),
    ("forwarding", "same-bin events 1 to 5 cycles apart on one lane", forwarding_case),
    ("offsets", "sixteen different offsets, one frame on every lane, then negated",
     offsets_case),
    ("frame_edges", "events on lanes 0 and 8 at the four frame window edges",
     frame_edges_case),
    ("short_frames", "frames of 100, 150, 200 and 255 cycles at the minimum gap",
     short_frames_case),
    ("stream_errors", "unknown, misplaced and truncated frame-stream words", stream_errors_case),
]


# Latest release that leaves the output unchanged
def latest_release(cycles):
    first_word = next(index for index, cycle in enumerate(cycles) if cycle.fs_valid)
    first_start = next(index for index, cycle in enumerate(cycles)
                       if cycle.fs_valid and cycle.fs_data >> 12 == model.WORD_FRAME_START)
    return min(first_word, first_start - model.MIN_GAP)


def build(name, build_stimulus):
    stimulus = build_stimulus()
    stimulus.at(len(stimulus.cycles) + TAIL - 1)
    cycles = stimulus.cycles
    result = model.run(cycles, [(0, RESET_RELEASE)], overflow={})
    latest = latest_release(cycles)
    assert RESET_RELEASE <= latest
    check = model.run(cycles, [(0, latest)], overflow={})
    assert check.expected_words() == result.expected_words(), name

    # Every counted event must reach the list
    for frame in result.frames:
        counted = sum(map(sum, frame.histograms))
        listed = sum(total for _, total in frame.merged)
        assert counted == listed, (name, frame.number, counted, listed)
    return cycles, result, latest


def stimulus_line(cycle):
    packed = 0
    for lane in range(model.LANES):
        packed |= (cycle.ts_bin[lane] & 0xFF) << 8 * lane
    return f"{cycle.fs_valid:01x}_{cycle.fs_data:04x}_{cycle.ts_valid:04x}_{packed:032x}"


def write_case(name, description, cycles, result, latest):
    banner = "// generated by model/gen_cases.py, do not edit"
    words = result.expected_words()
    masks = result.expected_masks()

    # Write stimulus
    lines = [banner,
             f"// case {name}: {description}",
             f"// rst_n asserted at line 0, logic taking words from line {RESET_RELEASE} "
             f"(any line up to {latest} gives the same result)",
             f"// {len(cycles)} lines, drive idle inputs after the last line"]
    lines += [stimulus_line(cycle) for cycle in cycles]
    (CASES_DIR / f"{name}.stim.hex").write_text("\n".join(lines) + "\n")

    # Write expected words and masks
    frames = len(result.frames)
    lines = [banner,
             f"// case {name}: {frames} frames, {len(words)} words, K {model.K_CLUSTERS}, "
             "overflow 0 with rd_ready held high"]
    lines += [f"{word:08x}" for word in words]
    (CASES_DIR / f"{name}.expect.hex").write_text("\n".join(lines) + "\n")
    lines = [banner,
             f"// case {name}: compare mask for {name}.expect.hex, bits at 0 are not compared"]
    lines += [f"{mask:08x}" for mask in masks]
    (CASES_DIR / f"{name}.mask.hex").write_text("\n".join(lines) + "\n")


def main():
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    sizes = ["// generated by model/gen_cases.py, do not edit"]
    for name, description, build_stimulus in CASES:
        cycles, result, latest = build(name, build_stimulus)
        write_case(name, description, cycles, result, latest)
        words = len(result.expected_words())
        masked = sum(1 for mask in result.expected_masks() if mask != 0xFFFFFFFF)
        print(f"{name}: {len(cycles)} cycles, {len(result.frames)} frames, "
              f"{words} words, {masked} masked")

        # Record file lengths, because a two-state simulator fills unread lines with zero
        sizes.append(f"`define HMG_CASE_{name.upper()}_LINES {len(cycles)}")
        sizes.append(f"`define HMG_CASE_{name.upper()}_WORDS {words}")
    (CASES_DIR / "case_sizes.svh").write_text("\n".join(sizes) + "\n")
    print(f"wrote {len(CASES)} cases to {CASES_DIR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
