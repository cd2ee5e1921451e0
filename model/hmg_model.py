# Foxtrot-HMG reference model

from dataclasses import dataclass, field

# Parameters
K_CLUSTERS = 4
FRAME_DELAY = 8
MIN_FRAME = 256
MIN_GAP = 272
LIST_LIMIT = 560

# Sizes and widths
LANES = 16
TILES = 4
PIXELS_PER_TILE = 4
BINS = 256
COUNT_MAX = 0xFFFF
COUNTER_MAX = 0xFF
PEAK_SLOTS = 4

# Frame-stream word types
WORD_FRAME_START = 0x1
WORD_FRAME_END = 0x2
WORD_CFG_ADDR = 0x3
WORD_CFG_DATA = 0x4
HEADER_MARK = 0xA


@dataclass
class Cycle:
    fs_valid: int = 0
    fs_data: int = 0
    ts_valid: int = 0
    ts_bin: list = field(default_factory=lambda: [0] * LANES)


def to_signed(byte):
    return byte - 0x100 if byte & 0x80 else byte


# Histograms

def add_event(counts, bin_value, offset):
    corrected = bin_value + offset
    if 0 <= corrected < BINS:
        counts[corrected] = min(counts[corrected] + 1, COUNT_MAX)


def build_histograms(cycles, first, last, offsets):
    histograms = [[0] * BINS for _ in range(LANES)]
    for index in range(first, min(last, len(cycles))):
        cycle = cycles[index]
        for lane in range(LANES):
            if cycle.ts_valid >> lane & 1:
                add_event(histograms[lane], cycle.ts_bin[lane], offsets[lane])
    return histograms


# Clusters

def window_sums(counts):
    padded = [0, 0] + list(counts) + [0, 0]
    return [sum(padded[b:b + 5]) for b in range(BINS)]


def candidates(sums):
    found = []
    for b in range(BINS):
        left = sums[b - 1] if b > 0 else 0
        right = sums[b + 1] if b < BINS - 1 else 0
        if sums[b] > 0 and sums[b] > left and sums[b] >= right:
            found.append(b)
    return found


def select_clusters(sums, found, k=K_CLUSTERS):
    ranked = sorted(found, key=lambda b: (-sums[b], b))
    return sorted(ranked[:k])


def pixel_stream(counts, k=K_CLUSTERS):
    sums = window_sums(counts)
    covered = set()
    for center in select_clusters(sums, candidates(sums), k):
        covered.update(range(max(center - 2, 0), min(center + 2, BINS - 1) + 1))
    return [(b, counts[b]) for b in sorted(covered) if counts[b] > 0]


# Merges

def merge_lists(lists):
    totals = {}
    for entries in lists:
        for b, count in entries:
            totals[b] = totals.get(b, 0) + count
    return sorted(totals.items())


def tile_merge(streams):
    assert len(streams) == PIXELS_PER_TILE
    merged = merge_lists(streams)
    assert all(count < 1 << 18 for _, count in merged)
    return merged


def top_merge(tile_lists):
    assert len(tile_lists) == TILES
    merged = merge_lists(tile_lists)
    assert all(total < 1 << 20 for _, total in merged)
    assert len(merged) <= BINS
    return merged


def frame_list(histograms, k=K_CLUSTERS):
    streams = [pixel_stream(counts, k) for counts in histograms]
    tile_lists = []
    for tile in range(TILES):
        first = tile * PIXELS_PER_TILE
        tile_lists.append(tile_merge(streams[first:first + PIXELS_PER_TILE]))
    return top_merge(tile_lists)


# Peaks

def find_peaks(merged):
    sums = dict(merged)
    peaks = [(b, total) for b, total in merged
             if total > sums.get(b - 1, 0) and total >= sums.get(b + 1, 0)]
    peaks.sort(key=lambda peak: (-peak[1], peak[0]))
    return peaks[:PEAK_SLOTS]


# Readout words

def header_word(number, entries):
    return HEADER_MARK << 28 | (number & 0xFFF) << 16 | entries << 7


def counts_word(short_frames, overflow, errors):
    return short_frames << 24 | overflow << 16 | errors << 8


def peak_word(peak):
    if peak is None:
        return 0
    b, total = peak
    return 1 << 31 | b << 20 | total


def list_word(entry):
    b, total = entry
    return b << 20 | total


def readout_words(number, merged, peaks, short_frames, overflow, errors):
    words = [header_word(number, len(merged)),
             counts_word(short_frames, overflow, errors)]
    slots = list(peaks) + [None] * (PEAK_SLOTS - len(peaks))
    words += [peak_word(peak) for peak in slots]
    words += [list_word(entry) for entry in merged]
    return words


# Frame decoder

@dataclass
class FrameWindow:
    number: int
    start: int
    end: int
    offsets: list
    discarded: bool


class FrameDecoder:

    def __init__(self):
        self.history = []
        self.windows = []
        self.assert_reset(0)

    def assert_reset(self, cycle):
        self.in_reset = True
        self.in_frame = False
        self.start = None
        self.number = 0
        self.frame_offsets = None
        self.pending_address = None
        self.busy_from = None
        self.offsets = [0] * LANES
        self.errors = 0
        self.short_frames = 0
        self.history.append((cycle, 0, 0))

    # The release cycle is the first cycle whose fs word is decoded, and the busy time counts from it.
    def release_reset(self, cycle):
        self.in_reset = False
        self.busy_from = cycle

    def record(self, cycle):
        self.history.append((cycle, self.short_frames, self.errors))

    def count_error(self, cycle):
        self.errors = min(self.errors + 1, COUNTER_MAX)
        self.record(cycle)

    def take(self, cycle, data):
        if self.in_reset:
            return
        kind = data >> 12

        # Complete or drop a pending configuration write
        if self.pending_address is not None:
            address = self.pending_address
            self.pending_address = None
            if kind == WORD_CFG_DATA:
                if self.in_frame:
                    self.count_error(cycle)
                elif address < LANES:
                    self.offsets[address] = to_signed(data & 0xFF)
                return
            self.count_error(cycle)

        # Decode the word
        if kind == WORD_FRAME_START:
            if self.in_frame or cycle - self.busy_from < MIN_GAP:
                self.count_error(cycle)
                return
            self.in_frame = True
            self.start = cycle
            self.number = data & 0xFFF
            self.frame_offsets = list(self.offsets)
        elif kind == WORD_FRAME_END:
            if not self.in_frame:
                self.count_error(cycle)
                return
            discarded = cycle - self.start < MIN_FRAME
            if discarded:
                self.short_frames = min(self.short_frames + 1, COUNTER_MAX)
                self.record(cycle)
            self.windows.append(FrameWindow(self.number, self.start, cycle,
                                            self.frame_offsets, discarded))
            self.in_frame = False
            self.busy_from = cycle
        elif kind == WORD_CFG_ADDR:
            self.pending_address = data & 0xFF
        else:
            self.count_error(cycle)

    def counters_at(self, cycle):
        short_frames, errors = 0, 0
        for changed, short_value, error_value in self.history:
            if changed > cycle:
                break
            short_frames, errors = short_value, error_value
        return short_frames, errors


# Whole-block run

@dataclass
class Frame:
    ordinal: int
    number: int
    start: int
    end: int
    histograms: list
    merged: list
    peaks: list
    short_frames: int
    overflow: int
    errors: int
    short_exact: bool
    overflow_exact: bool
    errors_exact: bool
    dropped: bool = False
    reset_after: int = None

    def words(self):
        return readout_words(self.number, self.merged, self.peaks,
                             self.short_frames, self.overflow, self.errors)

    def mask_words(self):
        counts_mask = 0xFFFFFFFF
        if not self.short_exact:
            counts_mask &= ~(0xFF << 24)
        if not self.overflow_exact:
            counts_mask &= ~(0xFF << 16)
        if not self.errors_exact:
            counts_mask &= ~(0xFF << 8)
        masks = [0xFFFFFFFF] * len(self.words())
        masks[1] = counts_mask
        return masks


@dataclass
class Result:
    frames: list
    decoder: FrameDecoder

    def expected_words(self):
        return [word for frame in self.frames if not frame.dropped for word in frame.words()]

    def expected_masks(self):
        return [mask for frame in self.frames if not frame.dropped for mask in frame.mask_words()]


# Resets are (assert, release) pairs of pin cycles. The logic ignores fs words and ts events
# at cycles assert..release-1 and takes them again from the release cycle, so the testbench
# must convert its rst_n timing and the RTL reset latency into that cycle. Power-up counts as
# reset until the first release.
# Overflow counts, dropped frames and hand-over cycles are keyed by frame ordinal (the frames
# that give a list, from 0) because they depend on readout timing. Without overflow counts the
# overflow field is left out of the compare mask.
def run(cycles, resets, k=K_CLUSTERS, overflow=None, dropped=(), handover=None):
    resets = sorted(resets)
    for assert_cycle, release_cycle in resets:
        assert assert_cycle <= release_cycle
    for (_, release_cycle), (next_assert, _) in zip(resets, resets[1:]):
        assert release_cycle <= next_assert
    asserts = sorted(assert_cycle for assert_cycle, _ in resets)
    releases = {release_cycle for _, release_cycle in resets}

    # Decode the frame stream
    decoder = FrameDecoder()
    for index, cycle in enumerate(cycles):
        if index in asserts:
            decoder.assert_reset(index)
        if index in releases:
            decoder.release_reset(index)
        if cycle.fs_valid:
            decoder.take(index, cycle.fs_data)

    # Build each accepted frame
    frames = []
    for window in decoder.windows:
        if window.discarded:
            continue
        later_resets = [a for a in asserts if a > window.end]
        reset_after = later_resets[0] - window.end if later_resets else None

        # Drop a frame whose ingress window a reset cuts short
        if reset_after is not None and reset_after < FRAME_DELAY:
            continue

        first = window.start + FRAME_DELAY
        last = window.end + FRAME_DELAY
        histograms = build_histograms(cycles, first, last, window.offsets)
        merged = frame_list(histograms, k)
        ordinal = len(frames)

        # Sample the counters at the accepted frame end, as the decoder's snapshot does
        sample = window.end
        if handover is not None and ordinal in handover:
            sample = handover[ordinal]
        short_frames, errors = decoder.counters_at(sample)

        overflow_value = 0
        if overflow is not None:
            overflow_value = overflow.get(ordinal, 0)

        frames.append(Frame(ordinal, window.number, window.start, window.end, histograms,
                            merged, find_peaks(merged), short_frames, overflow_value, errors,
                            True, overflow is not None, True,
                            ordinal in dropped, reset_after))
    return Result(frames, decoder)


def events_per_cycle(result):
    events = sum(total for frame in result.frames for _, total in frame.merged)
    cycles = sum(frame.end - frame.start for frame in result.frames)
    return events / cycles if cycles else 0.0
