# Reference model unit tests

import pytest

import gen_cases
import hmg_model as model
from hmg_model import BINS, FRAME_DELAY, MIN_FRAME, MIN_GAP

RELEASE = 4
START = RELEASE + MIN_GAP


def histogram(entries):
    counts = [0] * BINS
    for b, count in entries.items():
        counts[b] = count
    return counts


def stream_cycles(length, words=(), events=()):
    cycles = [model.Cycle() for _ in range(length)]
    for index, data in words:
        cycles[index].fs_valid = 1
        cycles[index].fs_data = data
    for index, lane, bin_value in events:
        cycles[index].ts_valid |= 1 << lane
        cycles[index].ts_bin[lane] = bin_value
    return cycles


def start_word(number=0):
    return 0x1000 | number


END_WORD = 0x2000


def decode(words, release=RELEASE):
    decoder = model.FrameDecoder()
    decoder.release_reset(release)
    for index, data in words:
        decoder.take(index, data)
    return decoder


# Window sums

def test_window_sum_middle():
    sums = model.window_sums(histogram({100: 3}))
    assert sums[97] == 0
    assert sums[98:103] == [3] * 5
    assert sums[103] == 0


def test_window_sum_edges():
    sums = model.window_sums(histogram({0: 2, 255: 5}))
    assert sums[:4] == [2, 2, 2, 0]
    assert sums[252:] == [0, 5, 5, 5]


def test_window_sum_width():
    sums = model.window_sums([model.COUNT_MAX] * BINS)
    assert max(sums) == 5 * model.COUNT_MAX
    assert max(sums) < 1 << 19


# Candidates

def test_candidate_peak():
    counts = histogram({48: 1, 49: 2, 50: 4, 51: 2, 52: 1})
    assert model.candidates(model.window_sums(counts)) == [50]


def test_candidate_plateau_leftmost():
    sums = model.window_sums(histogram({60: 7}))
    assert model.candidates(sums) == [58]


def test_candidate_edge_bins():
    sums = model.window_sums(histogram({0: 1, 255: 1}))
    assert model.candidates(sums) == [0, 253]


def test_candidate_rising_into_edge():
    sums = [0] * BINS
    sums[254] = 1
    sums[255] = 2
    assert model.candidates(sums) == [255]


def test_candidate_needs_positive_sum():
    assert model.candidates([0] * BINS) == []


def test_candidate_ties_between_clusters():
    sums = model.window_sums(histogram({20: 3, 40: 3}))
    assert model.candidates(sums) == [18, 38]


# Top-K selection

def test_select_largest():
    sums = model.window_sums(histogram({20: 5, 40: 9, 60: 1, 80: 7}))
    found = model.candidates(sums)
    assert model.select_clusters(sums, found, 3) == [18, 38, 78]


def test_select_ties_lower_bin():
    sums = model.window_sums(histogram({20: 4, 40: 4, 60: 4, 80: 4}))
    found = model.candidates(sums)
    assert model.select_clusters(sums, found, 3) == [18, 38, 58]
    assert model.select_clusters(sums, found, 2) == [18, 38]


def test_select_fewer_than_k():
    sums = model.window_sums(histogram({20: 4}))
    assert model.select_clusters(sums, model.candidates(sums), 4) == [18]


# Pixel streams

def test_stream_drops_zero_bins():
    counts = histogram({98: 1, 100: 6, 101: 2})
    assert model.pixel_stream(counts) == [(98, 1), (100, 6), (101, 2)]


def test_stream_overlap_output_once():
    counts = histogram({10: 4, 14: 4, 18: 4})
    sums = model.window_sums(counts)
    assert model.candidates(sums) == [8, 12, 16]
    assert model.pixel_stream(counts, 3) == [(10, 4), (14, 4), (18, 4)]
    assert model.pixel_stream(counts, 2) == [(10, 4), (14, 4), (18, 4)]


def test_stream_clips_edges():
    counts = histogram({0: 3, 1: 1, 254: 1, 255: 3})
    assert model.pixel_stream(counts) == [(0, 3), (1, 1), (254, 1), (255, 3)]


def test_stream_loses_weak_cluster():
    counts = histogram({20: 9, 60: 8, 100: 7, 140: 6})
    assert model.pixel_stream(counts, 3) == [(20, 9), (60, 8), (100, 7)]


# Saturation

def test_count_saturates():
    counts = [0] * BINS
    counts[7] = model.COUNT_MAX - 1
    model.add_event(counts, 7, 0)
    model.add_event(counts, 7, 0)
    assert counts[7] == model.COUNT_MAX


def test_offset_range_drop():
    counts = [0] * BINS
    model.add_event(counts, 200, 56)
    model.add_event(counts, 10, -11)
    model.add_event(counts, 10, -10)
    model.add_event(counts, 128, 127)
    assert sum(counts) == 2
    assert counts[0] == 1
    assert counts[255] == 1


# Merges

def test_tile_merge_sums():
    streams = [[(5, 1), (9, 2)], [(9, 3)], [], [(4, 7), (5, 1)]]
    assert model.tile_merge(streams) == [(4, 7), (5, 2), (9, 5)]


def test_tile_merge_width():
    full = [[(3, model.COUNT_MAX)]] * 4
    assert model.tile_merge(full) == [(3, 4 * model.COUNT_MAX)]


def test_top_merge_sums():
    tile_lists = [[(1, 10)], [(1, 5), (200, 1)], [], [(0, 2), (200, 4)]]
    assert model.top_merge(tile_lists) == [(0, 2), (1, 15), (200, 5)]


def test_top_merge_width():
    tile_lists = [[(255, 4 * model.COUNT_MAX)]] * 4
    assert model.top_merge(tile_lists) == [(255, 16 * model.COUNT_MAX)]
    assert 16 * model.COUNT_MAX < 1 << 20


def test_empty_lists():
    assert model.top_merge([[]] * 4) == []
    assert model.frame_list([[0] * BINS] * model.LANES) == []


# Peaks

def test_peaks_rule():
    merged = [(10, 5), (11, 5), (12, 2), (20, 3), (30, 1), (31, 4)]
    assert model.find_peaks(merged) == [(10, 5), (31, 4), (20, 3)]


def test_peaks_ties_lower_bin():
    merged = [(50, 6), (70, 6), (90, 6), (110, 6), (30, 6)]
    merged.sort()
    assert model.find_peaks(merged) == [(30, 6), (50, 6), (70, 6), (90, 6)]


def test_peaks_fewer_than_four():
    words = model.readout_words(3, [(40, 9)], model.find_peaks([(40, 9)]), 0, 0, 0)
    assert words[2:6] == [0x80000000 | 40 << 20 | 9, 0, 0, 0]


# Readout words

def test_header_and_counts_words():
    assert model.header_word(0xABC, 256) == 0xAABC8000
    assert model.header_word(0x1001, 0) == 0xA0010000
    assert model.counts_word(1, 2, 3) == 0x01020300


def test_frame_words_order():
    merged = [(2, 1), (3, 0xFFFFF)]
    words = model.readout_words(5, merged, model.find_peaks(merged), 0, 0, 0)
    assert words == [0xA0050100, 0, 0x803FFFFF, 0, 0, 0, 0x00200001, 0x003FFFFF]


# Decoder

def test_decoder_unknown_types():
    decoder = decode([(300, 0x0000), (301, 0x5000), (302, 0xF123)])
    assert decoder.errors == 3


def test_decoder_misplaced_frame_words():
    decoder = decode([(300, END_WORD), (START, start_word(1)), (400, start_word(2)),
                      (START + MIN_FRAME, END_WORD), (START + MIN_FRAME + 1, END_WORD)])
    assert decoder.errors == 3
    assert [window.number for window in decoder.windows] == [1]


def test_decoder_busy_after_reset():
    decoder = decode([(START - 1, start_word(1)), (START, start_word(2))])
    assert decoder.errors == 1
    assert decoder.start == START
    assert decoder.number == 2


def test_decoder_busy_after_frame_end():
    end = START + MIN_FRAME
    decoder = decode([(START, start_word()), (end, END_WORD),
                      (end + MIN_GAP - 1, start_word()), (end + MIN_GAP, start_word())])
    assert decoder.errors == 1
    assert decoder.in_frame
    assert decoder.start == end + MIN_GAP


def test_decoder_busy_after_discarded_frame():
    end = START + 10
    decoder = decode([(START, start_word()), (end, END_WORD),
                      (end + MIN_GAP - 1, start_word()), (end + MIN_GAP, start_word())])
    assert decoder.errors == 1
    assert decoder.short_frames == 1
    assert decoder.windows[0].discarded


def test_decoder_configuration_write():
    decoder = decode([(10, 0x3005), (11, 0x40F0), (12, 0x3006), (20, 0x4F7F)])
    assert decoder.offsets[5] == -16
    assert decoder.offsets[6] == 127
    assert decoder.errors == 0


def test_decoder_high_registers_ignored():
    decoder = decode([(10, 0x3010), (11, 0x4001), (12, 0x30FF), (13, 0x4001)])
    assert decoder.offsets == [0] * model.LANES
    assert decoder.errors == 0


def test_decoder_truncated_write():
    decoder = decode([(10, 0x3001), (11, 0x3002), (12, 0x4009), (20, 0x3003), (21, 0x9000),
                      (30, 0x3004), (START, start_word(7))])
    assert decoder.offsets[1] == 0
    assert decoder.offsets[2] == 9
    assert decoder.offsets[4] == 0
    assert decoder.errors == 4
    assert decoder.in_frame
    assert decoder.number == 7


def test_decoder_data_without_address():
    decoder = decode([(10, 0x4005), (11, 0x3001), (12, 0x4003), (13, 0x4004)])
    assert decoder.offsets[1] == 3
    assert decoder.errors == 2


def test_decoder_write_in_frame_refused():
    decoder = decode([(START, start_word()), (START + 5, 0x3002), (START + 6, 0x4011),
                      (START + 300, END_WORD)])
    assert decoder.offsets[2] == 0
    assert decoder.errors == 1


def test_decoder_offsets_latched_at_start():
    decoder = decode([(10, 0x3000), (11, 0x4003), (START, start_word()),
                      (START + 300, END_WORD), (START + 310, 0x3000), (START + 311, 0x4004)])
    assert decoder.windows[0].offsets[0] == 3
    assert decoder.offsets[0] == 4


def test_decoder_error_count_saturates():
    decoder = decode([(10 + index, 0x0000) for index in range(300)])
    assert decoder.errors == model.COUNTER_MAX


def test_decoder_short_count_saturates():
    words = []
    start = START
    for _ in range(260):
        words += [(start, start_word()), (start + 1, END_WORD)]
        start += 1 + MIN_GAP
    decoder = decode(words)
    assert decoder.short_frames == model.COUNTER_MAX
    assert decoder.errors == 0


def test_decoder_ignores_words_in_reset():
    decoder = model.FrameDecoder()
    decoder.take(0, 0x0000)
    decoder.release_reset(5)
    decoder.take(6, 0x0000)
    assert decoder.errors == 1


# Frame window and short frames

def frame_run(length, events, resets=((0, RELEASE),), extra_words=()):
    end = START + length
    words = [(START, start_word(0x123)), (end, END_WORD)] + list(extra_words)
    cycles = stream_cycles(end + FRAME_DELAY + 4 + 600, words, events)
    return model.run(cycles, resets, overflow={})


def test_frame_window_edges():
    end = START + 300
    events = [(START + FRAME_DELAY - 1, 0, 10), (START + FRAME_DELAY, 0, 20),
              (end + FRAME_DELAY - 1, 8, 30), (end + FRAME_DELAY, 8, 40)]
    result = frame_run(300, events)
    assert len(result.frames) == 1
    assert result.frames[0].merged == [(20, 1), (30, 1)]


def test_frame_minimum_length_kept():
    result = frame_run(MIN_FRAME, [(START + 20, 3, 77)])
    assert [frame.merged for frame in result.frames] == [[(77, 1)]]
    assert result.decoder.short_frames == 0


def test_short_frame_discarded():
    result = frame_run(MIN_FRAME - 1, [(START + 20, 3, 77)])
    assert result.frames == []
    assert result.expected_words() == []
    assert result.decoder.short_frames == 1


def test_frame_uses_offsets():
    writes = [(10, 0x3005), (11, 0x40FE), (12, 0x300F), (13, 0x4001)]
    events = [(START + 20, 5, 100), (START + 20, 15, 100), (START + 21, 15, 255)]
    result = frame_run(300, events, extra_words=writes)
    assert result.frames[0].merged == [(98, 1), (101, 1)]


def test_counts_snapshot_at_frame_end():
    end = START + 300
    late_error = (end + 10, 0x0000)
    result = frame_run(300, [(START + 20, 0, 50)], extra_words=[late_error])
    frame = result.frames[0]
    assert frame.words() == [0xA1230080, 0, 0x83200001, 0, 0, 0, 0x03200001]
    assert frame.mask_words()[1] == 0xFFFFFFFF
    assert result.decoder.counters_at(end + 11)[1] == 1


def test_overflow_input_and_unknown():
    end = START + 300
    words = [(START, start_word(1)), (end, END_WORD)]
    stream = stream_cycles(end + FRAME_DELAY + 4, words, [(START + 20, 0, 50)])
    given = model.run(stream, [(0, RELEASE)], overflow={0: 7})
    assert given.frames[0].words()[1] == 0x00070000
    unknown = model.run(stream, [(0, RELEASE)])
    assert unknown.frames[0].mask_words()[1] == 0xFF00FFFF


def test_dropped_frame_omitted():
    end = START + 300
    words = [(START, start_word(1)), (end, END_WORD)]
    stream = stream_cycles(end + FRAME_DELAY + 4, words, [(START + 20, 0, 50)])
    result = model.run(stream, [(0, RELEASE)], overflow={0: 1}, dropped={0})
    assert result.expected_words() == []


# Core reset

def test_reset_mid_frame_loses_frame():
    events = [(START + 20, 0, 50)]
    result = frame_run(300, events, resets=[(0, RELEASE), (START + 100, START + 120)],
                       extra_words=[(300, 0x0000)])
    assert result.frames == []
    assert result.decoder.errors == 1


def test_reset_clears_counters_and_restarts_busy():
    release = 1000
    words = [(20, 0x0000), (21, 0x3000), (22, 0x4005),
             (release + MIN_GAP - 1, start_word(1)), (release + MIN_GAP, start_word(2)),
             (release + MIN_GAP + 300, END_WORD)]
    length = release + MIN_GAP + 300 + FRAME_DELAY + 4
    events = [(release + MIN_GAP + 30, 0, 60)]
    result = model.run(stream_cycles(length, words, events), [(0, RELEASE), (900, release)],
                       overflow={})
    frame = result.frames[0]
    assert frame.number == 2
    assert frame.errors == 1
    assert frame.merged == [(60, 1)]


def test_reset_just_after_frame_end():
    end = START + 300
    result = frame_run(300, [(START + 20, 0, 50)],
                       resets=[(0, RELEASE), (end + FRAME_DELAY - 1, end + 50)])
    assert result.frames == []
    result = frame_run(300, [(START + 20, 0, 50)],
                       resets=[(0, RELEASE), (end + FRAME_DELAY, end + 50)])
    assert result.frames[0].reset_after == FRAME_DELAY


# Directed cases

def test_sustained_case_rate():
    cycles, result, _ = gen_cases.build("sustained", gen_cases.sustained_case)
    assert model.events_per_cycle(result) == pytest.approx(16.0)
    assert all(frame.mask_words()[1] == 0xFFFFFFFF for frame in result.frames)
