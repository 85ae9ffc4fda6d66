import os
import random
import re

import pytest

import make_bist_detections
import make_cases
import make_variant_include
from hsync_model import (
    CAUSE_CARRIER, CAUSE_FRAME, CAUSE_LENGTH, CAUSE_TYPE, CAUSE_UNCONFIGURED,
    CONFIG, HSYNC, HSYNC64, LOCKED, READBACK, RESERVED, SEARCH, TURN, VARIANTS, VERIFY,
    Configuration, HsyncModel, LockTracker, ModelError,
    average_step, configuration_beats, decode_report, detection_word, error_word,
    is_detected, magnitude, pack_samples, patterns_from_codes, readback_beats,
    readback_word, segment_sum, select_report, signed32, tuser_of, turn_beats,
    unpack_samples,
)


# Helpers

def random_samples(rng, count, amplitude=200):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(count)]


def burst_samples(rng, count, codes, period, offset, amplitude=120, noise=40):
    """Noise with the UW, two samples a symbol, every period samples from offset."""
    samples = random_samples(rng, count, noise)
    for start in range(offset, count, period):
        for position in range(64):
            if start + position < count:
                i, q = samples[start + position]
                symbol = complex(0, 1) ** codes[position // 2] * amplitude
                samples[start + position] = (i + int(symbol.real), q + int(symbol.imag))
    return samples


def steady_samples(count, sample=(150, -70)):
    """One constant sample: the metric settles from below, so F = 1.0 detects every warm sample."""
    return [sample] * count


def configured_model(*carriers, variant=HSYNC):
    model = HsyncModel(variant=variant)
    for number, configuration in carriers:
        assert model.run(configuration_beats(number, configuration)) == []
    return model


def run_turns(model, carrier, samples, turns, first_turn=0):
    reports = []
    for turn in range(first_turn, first_turn + turns):
        reports += model.run(turn_beats(carrier, samples[64 * turn:64 * turn + 64]))
    return reports


def readback(model, carrier):
    words = model.run(readback_beats(carrier))
    return [decode_report(word)["payload"] for word in words]


def detections(reports):
    return [decode_report(word) for word in reports if decode_report(word)["kind"] == 0]


def reference_metrics(samples, codes):
    """m(n) written straight from the correlation formulas, for one unbroken stream."""
    def x(n):
        return samples[n] if n >= 0 else (0, 0)

    def segment_magnitude(segment, n):
        if n < 0:
            return 0
        real = imag = 0
        for k in range(8):
            i, q = x(n - 14 + 2 * k)
            code = codes[8 * segment + k]
            value = complex(i, q) * complex(0, -1) ** code
            real += int(value.real)
            imag += int(value.imag)
        larger, smaller = max(abs(real), abs(imag)), min(abs(real), abs(imag))
        return min(4095, larger + smaller // 4)

    return [segment_magnitude(3, n) + segment_magnitude(2, n - 16)
            + segment_magnitude(1, n - 32) + segment_magnitude(0, n - 48)
            for n in range(len(samples))]


RNG_CODES = random.Random(11)
CODES = [RNG_CODES.randrange(4) for _ in range(32)]
PATTERNS = patterns_from_codes(CODES)


# Samples and packing

def test_sample_packing_round_trip():
    assert pack_samples((1, 0), (0, 0)) == 1
    assert pack_samples((0, -1), (0, 0)) == 0x3FF << 10
    first, second = (-512, 511), (-1, 0)
    assert unpack_samples(pack_samples(first, second)) == (first, second)


# Magnitude

@pytest.mark.parametrize("code, sums", [
    (0, (-4096, -4096)), (1, (-4096, 4096)), (2, (4096, 4096)), (3, (4096, -4096)),
])
def test_negative_full_scale_sums(code, sums):
    taps = [(-512, -512)] * 8
    assert segment_sum(taps, [code] * 8) == sums
    assert magnitude(*sums) == 4095


def test_positive_full_scale_saturates():
    sums = segment_sum([(511, 511)] * 8, [1] * 8)
    assert sums == (4088, -4088)
    assert magnitude(*sums) == 4095


def test_term_sign_per_code():
    assert segment_sum([(5, 3)], [0]) == (5, 3)
    assert segment_sum([(5, 3)], [1]) == (3, -5)
    assert segment_sum([(5, 3)], [2]) == (-5, -3)
    assert segment_sum([(5, 3)], [3]) == (-3, 5)


@pytest.mark.parametrize("real, imag, expected", [
    (7, -3, 7), (-9, 13, 15), (4096, 0, 4095), (0, -4096, 4095),
    (4088, 28, 4095), (4088, 27, 4094), (4088, 32, 4095), (-4088, -27, 4094),
])
def test_magnitude_values(real, imag, expected):
    assert magnitude(real, imag) == expected


def test_full_scale_metric_in_model():
    codes = [0] * 8 + [1] * 8 + [2] * 8 + [3] * 8
    model = configured_model((3, Configuration(64, 256, patterns_from_codes(codes), 1, 0)))
    reports = run_turns(model, 3, [(-512, -512)] * 64 * 8, 8)
    found = detections(reports)
    assert [report["metric"] for report in found[-8:]] == [16380] * 8


# Noise average

@pytest.mark.parametrize("average, metric, expected", [
    (63, 0, 62), (64, 0, 63), (65, 0, 63), (0, 0, 0), (1, 0, 0),
    (0, 100, 100), (64000, 1000, 64000), (1048320, 16380, 1048320),
])
def test_average_step(average, metric, expected):
    assert average_step(average, metric) == expected


def test_average_step_is_floor_of_exact_step():
    rng = random.Random(3)
    for _ in range(2000):
        average = rng.randrange(1 << 20)
        metric = rng.randrange(16381)
        exact = average + (64 * metric - average) // 64
        assert average_step(average, metric) == exact


# Threshold

def test_threshold_equality_does_not_detect():
    assert not is_detected(100, 256, 64 * 100, True)
    assert is_detected(101, 256, 64 * 100, True)


def test_threshold_fractional_factor():
    assert not is_detected(4, 384, 192, True)
    assert is_detected(5, 384, 192, True)


def test_threshold_needs_warm():
    assert is_detected(1, 256, 0, True)
    assert not is_detected(0, 256, 0, True)
    assert not is_detected(1000, 256, 0, False)


# Factor below 1.0

@pytest.mark.parametrize("factor, expected", [(0, False), (1, False), (255, False), (256, True),
                                              (257, True), (0xFFFF, True)])
def test_factor_below_one_never_detects(factor, expected):
    assert is_detected(16380, factor, 0, True) == expected
    assert not is_detected(16380, factor, 0, False)


def test_factor_255_below_its_own_threshold_still_off():
    assert not is_detected(101, 255, 64 * 100, True)
    assert is_detected(101, 256, 64 * 100, True)
    assert not is_detected(100, 256, 64 * 100, True)


def test_factor_boundary_on_one_stream():
    rng = random.Random(41)
    samples = burst_samples(rng, 64 * 10, CODES, 128, 30)
    found = {}
    for factor in (0, 255, 256):
        model = configured_model((4, Configuration(128, factor, PATTERNS, 1, 0)))
        found[factor] = detections(run_turns(model, 4, samples, 10))
        if factor < 256:
            assert model.lock_state(4) == SEARCH
    assert found[0] == [] and found[255] == []
    assert len(found[256]) > 50
    assert {report["lock"] for report in found[256]} & {VERIFY, LOCKED}


def test_detect_off_keeps_average_count_and_readback():
    rng = random.Random(42)
    samples = burst_samples(rng, 64 * 9, CODES, 100, 12)
    states = {}
    for factor in (0, 255, 256):
        model = configured_model((11, Configuration(100, factor, PATTERNS, 1, 77)))
        reports = run_turns(model, 11, samples, 9)
        context = model.context(11)
        states[factor] = (context.averages, context.count, readback(model, 11))
        if factor < 256:
            assert reports == [] and model.lock_state(11) == SEARCH
        else:
            assert detections(reports) and len(detections(reports)) == len(reports)
    for factor in (0, 255):
        averages, count, payloads = states[factor]
        assert averages == states[256][0]
        assert count == states[256][1] == 64 * 77 + 64 * 9
        assert payloads[0] == 100 | factor << 20 | 1 << 36 | 1 << 37 | 1 << 38
        assert payloads[1] == states[256][2][1]
        assert payloads[2] == PATTERNS >> 48 | averages[-1] << 16 | SEARCH << 36
        assert payloads[3] == count


def test_detect_off_keeps_error_reports():
    rng = random.Random(43)
    model = configured_model((5, Configuration(64, 255, PATTERNS, 1, 3)))
    run_turns(model, 5, random_samples(rng, 64 * 7), 7)
    reports = model.run(turn_beats(5, random_samples(rng, 20), tlast_beat=9))
    assert reports == [error_word(tuser_of(5, TURN), 10, CAUSE_LENGTH)]
    assert readback(model, 5)[0] == 64 | 255 << 20 | 1 << 36 | 1 << 37
    assert readback(model, 5)[3] == 192


def test_threshold_uses_average_two_beats_back():
    rng = random.Random(5)
    samples = burst_samples(rng, 64 * 10, CODES, 100, 7)
    factor = 360
    model = configured_model((1, Configuration(100000, factor, PATTERNS, 1, 0)))
    reports = run_turns(model, 1, samples, 10)

    metrics = reference_metrics(samples, CODES)
    averages = []
    average = 0
    for beat in range(len(samples) // 2):
        for n in (2 * beat, 2 * beat + 1):
            average = average_step(average, metrics[n])
        averages.append(average)
    expected = []
    for beat in range(len(samples) // 2):
        threshold_average = averages[beat - 2] if beat >= 2 else 0
        hits = [(metrics[n], n) for n in (2 * beat, 2 * beat + 1)
                if beat >= 6 * 32 and metrics[n] * 16384 > factor * threshold_average]
        if hits:
            best = max(hits, key=lambda hit: (hit[0], -hit[1]))
            expected.append((best[1], best[0]))
    found = [(report["index"], report["metric"]) for report in detections(reports)]
    assert len(found) > 10
    assert found == expected


# Report selection

@pytest.mark.parametrize("results, expected", [
    ([(10, 50, True), (11, 60, True)], (11, 60)),
    ([(10, 60, True), (11, 50, True)], (10, 60)),
    ([(10, 60, True), (11, 60, True)], (10, 60)),
    ([(10, 90, False), (11, 60, True)], (11, 60)),
    ([(10, 60, True), (11, 95, False)], (10, 60)),
    ([(10, 90, False), (11, 95, False)], None),
])
def test_report_selection(results, expected):
    assert select_report(results) == expected


# Lock tracker

def tracker_at(state_samples, frame_length=100):
    tracker = LockTracker()
    for index, metric, detected in state_samples:
        tracker.step(index, metric, detected, frame_length)
    return tracker


def quiet(tracker, first, last, frame_length=100):
    for index in range(first, last):
        tracker.step(index, 10, False, frame_length)


def verify_tracker():
    return tracker_at([(1000, 500, True)])


def test_tracker_detection_starts_verify():
    tracker = verify_tracker()
    assert (tracker.state, tracker.hits, tracker.expected, tracker.anchor, tracker.refine) == \
        (VERIFY, 1, 1100, 500, 16)


def test_tracker_ignores_quiet_search():
    tracker = tracker_at([(1000, 500, False)])
    assert tracker.state == SEARCH


@pytest.mark.parametrize("offset", [-2, 2])
def test_tracker_hit_at_window_edge(offset):
    tracker = verify_tracker()
    quiet(tracker, 1001, 1100 + offset)
    tracker.step(1100 + offset, 400, True, 100)
    assert (tracker.state, tracker.hits, tracker.expected) == (VERIFY, 2, 1200 + offset)


def test_tracker_detection_before_window_ignored():
    tracker = verify_tracker()
    quiet(tracker, 1001, 1097)
    tracker.step(1097, 400, True, 100)
    assert (tracker.state, tracker.hits, tracker.expected) == (VERIFY, 1, 1100)


def test_tracker_miss_at_plus_three():
    tracker = verify_tracker()
    quiet(tracker, 1001, 1103)
    tracker.step(1103, 400, True, 100)
    assert (tracker.state, tracker.hits, tracker.refine) == (SEARCH, 0, 0)


def test_tracker_three_hits_lock():
    tracker = verify_tracker()
    quiet(tracker, 1001, 1100)
    tracker.step(1100, 400, True, 100)
    quiet(tracker, 1101, 1200)
    assert tracker.state == VERIFY
    tracker.step(1200, 400, True, 100)
    assert (tracker.state, tracker.hits) == (LOCKED, 3)


def locked_tracker():
    tracker = verify_tracker()
    for peak in (1100, 1200):
        quiet(tracker, peak - 99, peak)
        tracker.step(peak, 400, True, 100)
    return tracker


def test_tracker_four_misses_drop():
    tracker = locked_tracker()
    quiet(tracker, 1201, 1504)
    assert (tracker.state, tracker.misses, tracker.expected) == (LOCKED, 3, 1600)
    quiet(tracker, 1504, 1603)
    assert tracker.state == LOCKED
    tracker.step(1603, 400, True, 100)
    assert (tracker.state, tracker.misses, tracker.hits) == (SEARCH, 0, 0)


def test_tracker_hit_clears_misses():
    tracker = locked_tracker()
    quiet(tracker, 1201, 1600)
    assert tracker.misses == 3
    tracker.step(1600, 400, True, 100)
    assert (tracker.state, tracker.misses, tracker.hits, tracker.expected) == (LOCKED, 0, 3, 1700)


def test_tracker_refines_to_larger_metric():
    tracker = verify_tracker()
    tracker.step(1001, 499, True, 100)
    tracker.step(1002, 500, True, 100)
    assert tracker.expected == 1100
    tracker.step(1003, 900, False, 100)
    assert tracker.expected == 1100
    tracker.step(1005, 600, True, 100)
    assert (tracker.expected, tracker.anchor, tracker.hits, tracker.refine) == (1105, 600, 1, 12)


def test_tracker_hit_restarts_refine():
    tracker = verify_tracker()
    quiet(tracker, 1001, 1099)
    tracker.step(1099, 400, True, 100)
    assert (tracker.hits, tracker.expected, tracker.refine) == (2, 1199, 16)
    tracker.step(1100, 450, True, 100)
    assert (tracker.hits, tracker.expected, tracker.anchor) == (2, 1200, 450)


def test_tracker_refine_period_is_sixteen_samples():
    tracker = verify_tracker()
    quiet(tracker, 1001, 1016)
    tracker.step(1016, 900, True, 100)
    assert tracker.expected == 1116
    quiet(tracker, 1017, 1020)
    tracker.step(1020, 950, True, 100)
    assert (tracker.expected, tracker.refine, tracker.hits) == (1116, 0, 1)


def test_tracker_wraps_with_signed_window():
    last = (1 << 32) - 1
    tracker = tracker_at([(last - 10, 500, True)])
    assert tracker.expected == 89
    quiet(tracker, last - 9, last + 1)
    quiet(tracker, 0, 87)
    assert tracker.state == VERIFY
    tracker.step(87, 400, True, 100)
    assert (tracker.state, tracker.hits, tracker.expected) == (VERIFY, 2, 187)


def test_tracker_wrap_miss():
    tracker = tracker_at([((1 << 32) - 50, 500, True)])
    assert tracker.expected == 50
    quiet(tracker, (1 << 32) - 49, 1 << 32)
    quiet(tracker, 0, 52)
    assert tracker.state == VERIFY
    tracker.step(53, 10, False, 100)
    assert tracker.state == SEARCH


def test_signed32():
    assert signed32(5 - 10) == -5
    assert signed32(3 - ((1 << 32) - 2)) == 5
    assert signed32(1 << 31) == -(1 << 31)


# Report formats

def test_detection_word_layout():
    assert detection_word(39, 0xFEDCBA98, 16380, LOCKED) == \
        (39 << 56) | (0xFEDCBA98 << 24) | (16380 << 10) | (2 << 8)


def test_readback_word_layout():
    assert readback_word(5, 3, 0xABCDEF012345) == (1 << 62) | (5 << 56) | (3 << 54) | 0xABCDEF012345


def test_error_word_layout():
    assert error_word(tuser_of(63, RESERVED), 70, CAUSE_CARRIER | CAUSE_TYPE) == \
        (2 << 62) | (63 << 56) | (3 << 54) | 0x3
    assert error_word(tuser_of(7, TURN), 32, CAUSE_LENGTH) == (2 << 62) | (7 << 56) | (32 << 48) | 4
    assert error_word(tuser_of(7, RESERVED), 63, CAUSE_TYPE) == \
        (2 << 62) | (7 << 56) | (3 << 54) | (63 << 48) | 2


def test_detection_report_fields_in_model():
    model = configured_model((9, Configuration(64, 256, PATTERNS, 1, 100)))
    reports = run_turns(model, 9, steady_samples(64 * 7), 7)
    found = detections(reports)
    assert len(found) == 32
    assert found[0]["carrier"] == 9
    assert [report["index"] >> 1 for report in found] == list(range(3392, 3424))
    assert all(word >> 62 == 0 and word & 0xFF == 0 for word in reports)


# Packet errors

def error_report(words):
    assert len(words) == 1
    report = decode_report(words[0])
    assert report["kind"] == 2
    return report


def test_unconfigured_turn():
    model = HsyncModel()
    report = error_report(model.run(turn_beats(4, [(1, 1)] * 64)))
    assert (report["carrier"], report["type"], report["beats"], report["causes"]) == \
        (4, TURN, 32, CAUSE_UNCONFIGURED)


def test_unconfigured_short_turn():
    model = HsyncModel()
    report = error_report(model.run(turn_beats(4, [(1, 1)] * 6, tlast_beat=2)))
    assert (report["beats"], report["causes"]) == (3, CAUSE_UNCONFIGURED | CAUSE_LENGTH)


@pytest.mark.parametrize("carrier", [40, 63])
def test_carrier_out_of_range(carrier):
    model = HsyncModel()
    report = error_report(model.run(turn_beats(carrier, [(1, 1)] * 64)))
    assert (report["carrier"], report["beats"], report["causes"]) == (carrier, 32, CAUSE_CARRIER)
    report = error_report(model.run(readback_beats(carrier)))
    assert (report["type"], report["causes"]) == (READBACK, CAUSE_CARRIER)
    report = error_report(model.run(configuration_beats(carrier, Configuration(64, 1, 0, 1, 0))))
    assert (report["type"], report["beats"], report["causes"]) == (CONFIG, 4, CAUSE_CARRIER)


def test_reserved_packet_ends_at_tlast_only():
    model = configured_model((2, Configuration(64, 0, PATTERNS, 1, 0)))
    beats = [(tuser_of(2, RESERVED), 0, 0)]
    beats += [(tuser_of(2, TURN), 0, 0)] * 4 + [(tuser_of(2, CONFIG), 1, 0)]
    report = error_report(model.run(beats))
    assert (report["carrier"], report["type"], report["beats"], report["causes"]) == \
        (2, RESERVED, 6, CAUSE_TYPE)
    assert model.context(2) is None


def test_reserved_packet_of_64_beats_or_more():
    model = HsyncModel()
    for length in (63, 64, 70):
        beats = [(tuser_of(45, RESERVED), 0, 0)] * (length - 1) + [(tuser_of(45, RESERVED), 1, 0)]
        report = error_report(model.run(beats))
        assert (report["beats"], report["causes"]) == (length if length < 64 else 0,
                                                       CAUSE_CARRIER | CAUSE_TYPE)


def test_frame_length_below_64():
    model = configured_model((6, Configuration(64, 0, PATTERNS, 1, 0)))
    report = error_report(model.run(configuration_beats(6, Configuration(63, 5, 0, 1, 7))))
    assert (report["type"], report["beats"], report["causes"]) == (CONFIG, 4, CAUSE_FRAME)
    assert readback(model, 6)[0] == 64 | 1 << 36 | 1 << 37


def test_frame_length_below_64_with_enable_zero_removes():
    model = configured_model((6, Configuration(64, 0, PATTERNS, 1, 0)))
    assert model.run(configuration_beats(6, Configuration(10, 5, 0, 0, 7))) == []
    assert readback(model, 6) == [0, 0, 0, 0]
    report = error_report(model.run(turn_beats(6, [(0, 0)] * 64)))
    assert report["causes"] == CAUSE_UNCONFIGURED
    assert readback(model, 6) == [0, 0, 0, 0]


def test_configuration_without_tlast_does_nothing():
    model = configured_model((6, Configuration(64, 0, PATTERNS, 1, 0)))
    report = error_report(model.run(configuration_beats(6, Configuration(128, 9, 0, 1, 7),
                                                        tlast_beat=None)))
    assert (report["beats"], report["causes"]) == (4, CAUSE_LENGTH)
    assert readback(model, 6)[0] == 64 | 1 << 36 | 1 << 37


def test_configuration_short_then_next_packet():
    model = configured_model((6, Configuration(64, 0, PATTERNS, 1, 0)))
    beats = configuration_beats(6, Configuration(128, 9, 0, 1, 7), tlast_beat=1)[:2]
    words = model.run(beats + readback_beats(6))
    assert [decode_report(word)["kind"] for word in words] == [2, 1, 1, 1, 1]
    assert words[0] == (2 << 62) | (6 << 56) | (1 << 54) | (2 << 48) | 4
    assert readback(model, 6)[0] & 0xFFFFF == 64


def test_readback_without_tlast():
    model = configured_model((6, Configuration(64, 0, PATTERNS, 1, 0)))
    report = error_report(model.run(readback_beats(6, tlast=0)))
    assert (report["type"], report["beats"], report["causes"]) == (READBACK, 1, CAUSE_LENGTH)


def test_turn_without_tlast_keeps_context_and_next_turn():
    rng = random.Random(21)
    samples_a = random_samples(rng, 64 * 9)
    samples_b = random_samples(rng, 64 * 9)
    configurations = ((1, Configuration(64, 256, PATTERNS, 1, 0)),
                      (2, Configuration(64, 256, PATTERNS, 1, 0)))
    clean = configured_model(*configurations)
    faulty = configured_model(*configurations)
    for turn in range(9):
        part_a = samples_a[64 * turn:64 * turn + 64]
        part_b = samples_b[64 * turn:64 * turn + 64]
        expected = clean.run(turn_beats(1, part_a)) + clean.run(turn_beats(2, part_b))
        tlast_beat = None if turn == 7 else 31
        got = faulty.run(turn_beats(1, part_a, tlast_beat)) + faulty.run(turn_beats(2, part_b))
        if turn == 7:
            error = error_word(tuser_of(1, TURN), 32, CAUSE_LENGTH)
            position = len([word for word in expected if decode_report(word)["carrier"] == 1])
            expected.insert(position, error)
        assert got == expected


def test_short_turn_reports_then_clears():
    model = configured_model((5, Configuration(64, 256, PATTERNS, 1, 3)))
    run_turns(model, 5, steady_samples(64 * 7), 7)
    reports = model.run(turn_beats(5, steady_samples(20), tlast_beat=9))
    kinds = [decode_report(word)["kind"] for word in reports]
    assert kinds == [0] * 10 + [2]
    assert decode_report(reports[-1])["beats"] == 10
    assert readback(model, 5)[3] == 192
    assert readback(model, 5)[0] >> 38 == 0


@pytest.mark.parametrize("short_beats", [1, 2, 3])
def test_short_turn_between_other_carriers(short_beats):
    rng = random.Random(30 + short_beats)
    samples = {carrier: random_samples(rng, 64 * 10) for carrier in (0, 1, 2)}
    configurations = [(carrier, Configuration(64 + carrier, 256, PATTERNS, 1, carrier))
                      for carrier in (0, 1, 2)]
    clean = configured_model(*configurations)
    faulty = configured_model(*configurations)
    for turn in range(10):
        for carrier in (0, 2):
            part = samples[carrier][64 * turn:64 * turn + 64]
            expected = clean.run(turn_beats(carrier, part))
            assert faulty.run(turn_beats(carrier, part)) == expected
        part = samples[1][64 * turn:64 * turn + 64]
        if turn == 8:
            reports = faulty.run(turn_beats(1, part[:2 * short_beats], tlast_beat=short_beats - 1))
            assert decode_report(reports[-1])["causes"] == CAUSE_LENGTH
        else:
            faulty.run(turn_beats(1, part))
    assert faulty.context(1).turns == 1
    assert faulty.context(1).count == 128


def test_turn_of_31_beats_clears():
    model = configured_model((5, Configuration(64, 0, PATTERNS, 1, 3)))
    rng = random.Random(4)
    run_turns(model, 5, random_samples(rng, 64 * 2), 2)
    reports = model.run(turn_beats(5, random_samples(rng, 62), tlast_beat=30))
    assert reports == [error_word(tuser_of(5, TURN), 31, CAUSE_LENGTH)]
    assert readback(model, 5)[3] == 192


def test_error_report_follows_detections():
    model = configured_model((8, Configuration(64, 256, PATTERNS, 1, 0)))
    run_turns(model, 8, steady_samples(64 * 6), 6)
    reports = model.run(turn_beats(8, steady_samples(64), tlast_beat=None))
    assert [decode_report(word)["kind"] for word in reports] == [0] * 32 + [2]


# Configuration and readback

def test_readback_before_first_turn():
    model = configured_model((12, Configuration(300, 0x81A0, PATTERNS, 1, 0x3FFFFFF)))
    words = model.run(readback_beats(12))
    assert [decode_report(word)["word"] for word in words] == [0, 1, 2, 3]
    payloads = [decode_report(word)["payload"] for word in words]
    assert payloads == [300 | 0x81A0 << 20 | 1 << 36 | 1 << 37,
                        PATTERNS & ((1 << 48) - 1),
                        PATTERNS >> 48,
                        (64 * 0x3FFFFFF) & 0xFFFFFFFF]


def test_readback_after_turns():
    model = configured_model((12, Configuration(300, 0x1A0, PATTERNS, 1, 10)))
    rng = random.Random(9)
    run_turns(model, 12, random_samples(rng, 64 * 3), 3)
    payloads = readback(model, 12)
    context = model.context(12)
    assert payloads[0] >> 38 == 1
    assert payloads[2] >> 16 == context.average | context.tracker.state << 20
    assert context.average > 0
    assert payloads[3] == 640 + 192


def test_readback_of_locked_carrier():
    rng = random.Random(15)
    model = configured_model((20, Configuration(130, 600, PATTERNS, 1, 0)))
    reports = run_turns(model, 20, burst_samples(rng, 64 * 12, CODES, 130, 20), 12)
    assert decode_report(reports[-1])["lock"] == LOCKED
    payloads = readback(model, 20)
    assert payloads[2] == PATTERNS >> 48 | model.context(20).average << 16 | LOCKED << 36


def test_reconfiguration_clears_context():
    model = configured_model((12, Configuration(300, 0x1A0, PATTERNS, 1, 10)))
    rng = random.Random(9)
    run_turns(model, 12, random_samples(rng, 64 * 3), 3)
    model.run(configuration_beats(12, Configuration(400, 0x100, PATTERNS, 1, 20)))
    payloads = readback(model, 12)
    assert payloads[2] >> 16 == 0
    assert payloads[3] == 1280
    assert payloads[0] == 400 | 0x100 << 20 | 1 << 36 | 1 << 37


def unconfigured_words(carrier):
    return [readback_word(carrier, word, 0) for word in range(4)]


@pytest.mark.parametrize("carrier", [0, 17, 39])
def test_readback_never_configured(carrier):
    model = HsyncModel()
    words = model.run(readback_beats(carrier))
    assert words == unconfigured_words(carrier)
    assert [decode_report(word)["word"] for word in words] == [0, 1, 2, 3]
    assert all(decode_report(word)["kind"] == 1 for word in words)


def test_readback_after_enable_zero():
    rng = random.Random(16)
    configuration = Configuration(130, 0xA5C3, PATTERNS, 1, 0x155555)
    model = configured_model((21, configuration))
    run_turns(model, 21, burst_samples(rng, 64 * 8, CODES, 130, 20), 8)
    assert readback(model, 21)[0] >> 38 == 1
    removal = Configuration(200, 0xFFFF, (1 << 64) - 1, 0, (1 << 26) - 1)
    assert model.run(configuration_beats(21, removal)) == []
    assert model.run(readback_beats(21)) == unconfigured_words(21)
    error_report(model.run(turn_beats(21, [(0, 0)] * 64)))
    assert model.run(readback_beats(21)) == unconfigured_words(21)

    assert model.run(configuration_beats(21, configuration)) == []
    assert readback(model, 21) == [130 | 0xA5C3 << 20 | 1 << 36 | 1 << 37,
                                   PATTERNS & ((1 << 48) - 1),
                                   PATTERNS >> 48,
                                   64 * 0x155555]


def test_readback_of_unconfigured_between_turns():
    rng = random.Random(17)
    samples = {1: burst_samples(rng, 64 * 12, CODES, 96, 5), 2: random_samples(rng, 64 * 12)}
    configurations = ((1, Configuration(96, 640, PATTERNS, 1, 3)),
                      (2, Configuration(64, 256, PATTERNS, 1, 9)))
    alone = configured_model(*configurations)
    shared = configured_model(*configurations)
    expected = []
    got = []
    for turn in range(12):
        for carrier in (1, 2):
            expected += run_turns(alone, carrier, samples[carrier], 1, turn)
            got += shared.run(readback_beats(30))
            got += run_turns(shared, carrier, samples[carrier], 1, turn)
    readbacks = [word for word in got if decode_report(word)["kind"] == 1]
    assert readbacks == unconfigured_words(30) * 24
    assert [word for word in got if decode_report(word)["kind"] != 1] == expected
    assert len(detections(expected)) > 100


def test_reserved_configuration_bits_ignored():
    model = HsyncModel()
    word = Configuration(64, 1, 0, 1, 0).to_word() | ((1 << 33) - 1) << 127
    assert model.run(configuration_beats(0, None, word=word)) == []
    payloads = readback(model, 0)
    assert payloads[0] == 64 | 1 << 20 | 1 << 36 | 1 << 37
    assert payloads[3] == 0


# Warm-up

def test_warm_up_six_turns():
    samples = steady_samples(64 * 8)
    model = configured_model((0, Configuration(64, 256, PATTERNS, 1, 0)))
    per_turn = [len(detections(model.run(turn_beats(0, samples[64 * turn:64 * turn + 64]))))
                for turn in range(8)]
    assert per_turn == [0] * 6 + [32, 32]


def test_warm_up_restarts_after_configuration():
    samples = steady_samples(64 * 8)
    model = configured_model((0, Configuration(64, 256, PATTERNS, 1, 0)))
    run_turns(model, 0, samples, 7)
    model.run(configuration_beats(0, Configuration(64, 256, PATTERNS, 1, 0)))
    per_turn = [len(detections(model.run(turn_beats(0, samples[64 * turn:64 * turn + 64]))))
                for turn in range(7)]
    assert per_turn == [0] * 6 + [32]


# Stream continuity

def test_interleaved_turns_equal_unbroken_stream():
    rng = random.Random(13)
    codes_b = [rng.randrange(4) for _ in range(32)]
    configuration_a = Configuration(130, 600, PATTERNS, 1, 0)
    configuration_b = Configuration(64, 256, patterns_from_codes(codes_b), 1, 5)
    samples_a = burst_samples(rng, 64 * 12, CODES, 130, 20)
    samples_b = random_samples(rng, 64 * 12)

    alone = configured_model((1, configuration_a))
    unbroken = run_turns(alone, 1, samples_a, 12)

    shared = configured_model((1, configuration_a), (2, configuration_b))
    interleaved = []
    for turn in range(12):
        interleaved += run_turns(shared, 2, samples_b, 1, turn)
        interleaved += run_turns(shared, 1, samples_a, 1, turn)
        if turn % 3 == 0:
            interleaved += run_turns(shared, 2, samples_b[64:], 1, turn)
    mine = [word for word in interleaved if decode_report(word)["carrier"] == 1]
    assert decode_report(unbroken[-1])["lock"] == LOCKED
    assert mine == unbroken


def test_count_wraps():
    model = configured_model((7, Configuration(64, 256, PATTERNS, 1, (1 << 26) - 6)))
    reports = run_turns(model, 7, steady_samples(64 * 8), 8)
    assert [report["index"] >> 1 for report in detections(reports)] == list(range(64))
    assert readback(model, 7)[3] == 128


# Reset and BIST

def test_reset_unconfigures():
    model = configured_model((3, Configuration(64, 0, PATTERNS, 1, 0)))
    model.reset()
    report = error_report(model.run(turn_beats(3, [(0, 0)] * 64)))
    assert report["causes"] == CAUSE_UNCONFIGURED
    assert model.run(readback_beats(3)) == unconfigured_words(3)


def test_reset_drops_partial_packet():
    model = HsyncModel()
    model.run(configuration_beats(3, Configuration(64, 0, PATTERNS, 1, 0))[:2])
    model.reset()
    words = model.run(configuration_beats(3, Configuration(64, 0, PATTERNS, 1, 0))
                      + turn_beats(3, [(0, 0)] * 64))
    assert words == []


def test_bist_unconfigures():
    model = configured_model((3, Configuration(64, 0, PATTERNS, 1, 0)))
    model.run(turn_beats(3, [(0, 0)] * 64))
    model.bist()
    report = error_report(model.run(turn_beats(3, [(0, 0)] * 64)))
    assert report["causes"] == CAUSE_UNCONFIGURED
    assert model.run(readback_beats(3)) == unconfigured_words(3)


def test_bist_inside_packet_is_refused():
    model = configured_model((3, Configuration(64, 0, PATTERNS, 1, 0)))
    model.run(turn_beats(3, [(0, 0)] * 64)[:5])
    with pytest.raises(ModelError):
        model.bist()


def called_off_packets():
    return {
        "turn": turn_beats(3, [(0, 0)] * 64),
        "configuration": configuration_beats(4, Configuration(64, 256, PATTERNS, 1, 0)),
        "readback": readback_beats(3),
        "reserved": [(tuser_of(3, RESERVED), 1, 0)],
        "unconfigured turn": turn_beats(9, [(0, 0)] * 64),
    }


@pytest.mark.parametrize("name", sorted(called_off_packets()))
def test_called_off_packet_comes_whole_after_bist(name):
    beats = called_off_packets()[name]
    model = configured_model((3, Configuration(64, 0, PATTERNS, 1, 0)))
    model.run(turn_beats(3, [(0, 0)] * 64))
    model.bist()
    after_reset = HsyncModel()
    assert model.run(beats) == after_reset.run(beats)
    assert readback(model, 3) == readback(after_reset, 3)
    assert readback(model, 4) == readback(after_reset, 4)


@pytest.mark.parametrize("name", ["turn", "configuration", "unconfigured turn"])
def test_grant_after_a_stray_first_beat_is_refused(name):
    model = configured_model((3, Configuration(64, 0, PATTERNS, 1, 0)))
    model.run(called_off_packets()[name][:1])
    with pytest.raises(ModelError):
        model.bist()


# Memory variants

@pytest.mark.parametrize("variant, history, state, config, engine, bits", [
    (HSYNC, (0, 159), (160, 199), (200, 239), 240, 8),
    (HSYNC64, (0, 255), (256, 319), (320, 383), 384, 9),
])
def test_variant_rows(variant, history, state, config, engine, bits):
    last = variant.carriers - 1
    assert (variant.history_row(0, 0), variant.history_row(last, 3)) == history
    assert (variant.state_row(0), variant.state_row(last)) == state
    assert (variant.config_row(0), variant.config_row(last)) == config
    assert variant.engine_rows == engine and variant.address_bits == bits
    rows = [row for carrier in range(variant.carriers) for row in variant.rows(carrier)]
    assert sorted(rows) == list(range(engine))
    assert engine < variant.sram_rows == 1 << bits
    assert engine <= variant.free_row < variant.sram_rows


def test_hsync64_has_no_carrier_out_of_range():
    assert all(HSYNC64.in_range(carrier) for carrier in range(64))
    assert [carrier for carrier in range(64) if not HSYNC.in_range(carrier)] == list(range(40, 64))


@pytest.mark.parametrize("carrier", [40, 52, 63])
def test_hsync64_high_carrier_unconfigured(carrier):
    model = HsyncModel(variant=HSYNC64)
    report = error_report(model.run(turn_beats(carrier, [(1, 1)] * 64)))
    assert (report["carrier"], report["beats"], report["causes"]) == (carrier, 32, CAUSE_UNCONFIGURED)
    report = error_report(model.run(turn_beats(carrier, [(1, 1)] * 6, tlast_beat=2)))
    assert report["causes"] == CAUSE_UNCONFIGURED | CAUSE_LENGTH
    assert model.run(readback_beats(carrier)) == unconfigured_words(carrier)
    report = error_report(model.run(readback_beats(carrier, tlast=0)))
    assert (report["type"], report["causes"]) == (READBACK, CAUSE_LENGTH)


@pytest.mark.parametrize("carrier", [40, 63])
def test_hsync64_high_carrier_configured(carrier):
    rng = random.Random(carrier)
    configuration = Configuration(130, 600, PATTERNS, 1, 7)
    model = configured_model((carrier, configuration), variant=HSYNC64)
    reports = run_turns(model, carrier, burst_samples(rng, 64 * 12, CODES, 130, 20), 12)
    assert decode_report(reports[-1])["lock"] == LOCKED
    assert all(decode_report(word)["kind"] == 0 and decode_report(word)["carrier"] == carrier
               for word in reports)
    payloads = readback(model, carrier)
    assert payloads[0] == 130 | 600 << 20 | 1 << 36 | 1 << 37 | 1 << 38
    assert payloads[3] == 64 * 7 + 64 * 12


def test_hsync64_errors_without_the_carrier_cause():
    model = HsyncModel(variant=HSYNC64)
    beats = [(tuser_of(50, RESERVED), 0, 0), (tuser_of(50, READBACK), 1, 0)]
    report = error_report(model.run(beats))
    assert (report["carrier"], report["beats"], report["causes"]) == (50, 2, CAUSE_TYPE)
    report = error_report(model.run(configuration_beats(45, Configuration(10, 0x100, 0, 1, 3))))
    assert report["causes"] == CAUSE_FRAME
    report = error_report(model.run(configuration_beats(63, Configuration(64, 1, 0, 1, 0),
                                                        tlast_beat=None)))
    assert report["causes"] == CAUSE_LENGTH
    assert model.run(configuration_beats(63, Configuration(64, 1, 0, 1, 0))) == []


def test_low_carriers_alike_in_both_variants():
    rng = random.Random(23)
    samples = {1: burst_samples(rng, 64 * 10, CODES, 96, 5), 39: random_samples(rng, 64 * 10)}
    configurations = ((1, Configuration(96, 640, PATTERNS, 1, 3)),
                      (39, Configuration(64, 256, PATTERNS, 1, 9)))
    models = [configured_model(*configurations, variant=variant) for variant in (HSYNC, HSYNC64)]
    got = [[], []]
    for turn in range(10):
        for carrier in (1, 39):
            for number, model in enumerate(models):
                got[number] += run_turns(model, carrier, samples[carrier], 1, turn)
    assert got[0] == got[1]
    assert len(detections(got[0])) > 20


# Testbench include

def test_variant_include_is_generated():
    with open(make_variant_include.INCLUDE) as handle:
        committed = handle.read()
    assert committed == make_variant_include.include_text(), \
        "tb/hsync_variant.svh differs from the model: run python3 model/make_variant_include.py"


def test_bist_detections_include_is_generated():
    with open(make_bist_detections.INCLUDE) as handle:
        committed = handle.read()
    assert committed == make_bist_detections.include_text(), \
        "tb/hsync_bist_detections.svh differs from the model: run python3 model/make_bist_detections.py"


# Generated cases

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
CASE_NAMES = [build.__name__[len("case_"):] for build in make_cases.CASES]

# Each variant's cases by file name: its own, and the shared ones of the default variant.
VARIANT_FILES = []
for variant_name, builds in make_cases.VARIANT_CASES.items():
    own = [build.__name__[len("case_"):] for build in builds]
    for name in CASE_NAMES:
        if name in own:
            VARIANT_FILES.append((variant_name, make_cases.case_file_name(name, VARIANTS[variant_name])))
        else:
            VARIANT_FILES.append((variant_name, name))


def test_bench_names_the_variant_cases():
    """The testbench loads a variant's own cases by the names that the generator writes."""
    with open(os.path.join(CASE_DIR, os.pardir, os.pardir, "tb", "hsync_tb.sv")) as handle:
        bench = handle.read()
    body = re.search(r"function automatic string case_file\(.*?endfunction", bench, re.S)
    assert body
    names = re.findall(r'name == "(\w+)"', body.group(0))
    own = [build.__name__[len("case_"):] for build in make_cases.VARIANT_CASES["hsync64"]]
    assert sorted(names) == sorted(own)
    assert '{"hsync64_", name}' in body.group(0)


def read_case_file(path, digits, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == header
    values = []
    for line in lines:
        if line.startswith("//"):
            continue
        assert len(line) == digits and all(character in "0123456789ABCDEF" for character in line)
        values.append(int(line, 16))
    return values


@pytest.mark.parametrize("variant_name, name", VARIANT_FILES)
def test_case_files_match_model(variant_name, name):
    header = make_cases.HEADER
    if name.startswith(variant_name + "_"):
        header = make_cases.VARIANT_HEADER % variant_name
    stim = read_case_file(os.path.join(CASE_DIR, name + ".stim"), 13, header)
    expected = read_case_file(os.path.join(CASE_DIR, name + ".exp"), 16, header)
    assert len(stim) <= 65536 and len(expected) <= 65536

    model = HsyncModel(variant=VARIANTS[variant_name])
    reports = []
    for item in stim:
        tuser, code, tdata = item >> 44, (item >> 40) & 0xF, item & ((1 << 40) - 1)
        if code == make_cases.SYNC:
            assert tdata == len(reports)
        elif code == make_cases.PACING:
            assert tuser == 0 and tdata == 0
        else:
            assert code in (make_cases.BEAT, make_cases.LAST_BEAT)
            reports += model.beat(tuser, code, tdata)
    assert reports == expected
