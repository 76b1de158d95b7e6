"""Directed tests of the Ossining-SPM reference model."""

import random
import subprocess
import sys
from collections import deque
from pathlib import Path

import pytest

import gen_cases
import ossining_model as model
from ossining_model import (COST_CUT, Cluster, REGION_WIDTH, cluster_word, marker_word, read_word,
                            write_word)

HERE = Path(__file__).resolve().parent


def front_cluster(strip, charge, time=500, fraction=0):
    return (4 * strip + fraction, charge, time)


def run_frames(frames, prefix=()):
    """frames: list of (number, pairs); returns the chip after lockstep with eager pairing."""
    streams = gen_cases.Streams()
    streams.front += list(prefix)
    for number, pairs in frames:
        streams.frame(number, pairs)
    return model.run(streams.front, streams.back), streams


def trailers(chip):
    return [model.decode_trailer(word) for word in chip.output
            if model.word_kind(word) == "trailer"]


def points(chip):
    return [model.decode_point(word) for word in chip.output if model.word_kind(word) == "point"]


def registers(chip):
    return [(word >> 16 & 0xFF, word & 0xFFFF) for word in chip.output
            if model.word_kind(word) == "register"]


def simple_pair(strip, charge=100, time=500, shift=1):
    return (front_cluster(strip, charge, time), front_cluster(strip + shift, charge, time))


# formats

def test_word_formats():
    assert cluster_word(0xFFF, 0xFF, 0x3FF) == 0x3FFFFFFF
    assert marker_word(0x1234) == 0x40001234
    assert write_word(0x0D, 0x00C8) == 0x800D00C8
    assert read_word(0x1F) == 0xC01F0000
    assert model.point_word(0xFFF, 127, 0x3FF, 1, 1) == 0x7FFFFFFF
    assert model.trailer_word(0xBEEF, 5, 1) == 0xA005BEEF
    assert model.word_kind(0x7FFFFFFF) == "point"
    assert model.word_kind(0xA005BEEF) == "trailer"
    assert model.word_kind(0xC01F0001) == "register"


def test_corrected_charge_limit():
    cluster = Cluster(0, 255, 0, 0)
    assert model.corrected_charge(cluster, [255] * 4) == 508
    assert model.corrected_charge(cluster, [0x80] * 4) == 255


def test_mem_round_trip(tmp_path):
    path = tmp_path / "words.mem"
    model.write_mem(path, [0, 0xFFFFFFFF, 0x12345678])
    assert path.read_text().splitlines()[0] == "00000003"
    assert model.read_mem(path) == [0, 0xFFFFFFFF, 0x12345678]
    path.write_text("00000002\n00000001\n")
    with pytest.raises(ValueError):
        model.read_mem(path)


# auction

def test_best_table_keeps_f1_f2():
    settings = list(model.SETTING_RESET)
    fronts = [Cluster(400, 100, 500, 1), Cluster(404, 100, 500, 2), Cluster(408, 110, 500, 3)]
    backs = [Cluster(402, 100, 500, 0), Cluster(410, 100, 500, 0)]
    specified = model.SPECIFIED_AUCTION
    best, iterations, at_limit = model.solve_group(fronts, backs, settings, rule=specified)
    last, _, _ = model.solve_group(fronts, backs, settings, best_table=False, rule=specified)
    assert iterations == 24 and at_limit
    assert sorted(row for row, _, _ in best) == [0, 1]
    assert 2 in [row for row, _, _ in last]


def test_auction_one_cluster_and_no_partner():
    settings = list(model.SETTING_RESET)
    front = [Cluster(400, 100, 500, 0)]
    pairs, iterations, at_limit = model.solve_group(front, [Cluster(404, 90, 500, 0)], settings)
    assert pairs == [(0, 0, 10)] and iterations == 1 and not at_limit
    pairs, iterations, _ = model.solve_group(front, [Cluster(404, 90, 600, 0)], settings)
    assert pairs == [] and iterations == 1


def test_auction_widths_hold_at_largest_cut_and_epsilon():
    settings = list(model.SETTING_RESET)
    settings[COST_CUT] = 0x3FF
    settings[model.EPSILON] = 15
    rng = random.Random(7)
    for _ in range(300):
        fronts = [Cluster(4 * 160 + rng.randint(0, 31), rng.randint(0, 255), 500, 0)
                  for _ in range(8)]
        backs = [Cluster(4 * 160 + rng.randint(0, 31), rng.randint(0, 255), 500, 0)
                 for _ in range(rng.randint(1, 8))]
        _, iterations, _ = model.solve_group(fronts, backs, settings)
        assert iterations <= 24


def test_epsilon_zero_acts_as_one():
    settings = list(model.SETTING_RESET)
    fronts = [Cluster(400, 100, 500, 1), Cluster(404, 100, 500, 2), Cluster(408, 110, 500, 3)]
    backs = [Cluster(402, 100, 500, 0), Cluster(410, 100, 500, 0)]
    reference = model.solve_group(fronts, backs, settings)
    settings[model.EPSILON] = 0
    assert model.solve_group(fronts, backs, settings) == reference


def test_default_auction_is_the_proposed_one():
    assert model.AUCTION_RULE is model.PROPOSED_AUCTION


def test_proposed_auction_settles_a_ghost_8x6_group():
    settings = list(model.SETTING_RESET)
    fronts = [Cluster(4 * 160 + 4 * i, 100 + i % 2, 500, i) for i in range(8)]
    backs = [Cluster(4 * 161 + 4 * j, 100, 500, 0) for j in range(6)]
    specified = model.solve_group(fronts, backs, settings, rule=model.SPECIFIED_AUCTION)
    proposed = model.solve_group(fronts, backs, settings, rule=model.PROPOSED_AUCTION)
    assert specified[1] == 24 and specified[2]
    assert proposed[1] < 24 and not proposed[2]
    assert len(proposed[0]) == 6 and sum(cost for _, _, cost in proposed[0]) == 2


def test_proposed_auction_keeps_f1_f2_and_one_cluster_budget():
    settings = list(model.SETTING_RESET)
    fronts = [Cluster(400, 100, 500, 1), Cluster(404, 100, 500, 2), Cluster(408, 110, 500, 3)]
    backs = [Cluster(402, 100, 500, 0), Cluster(410, 100, 500, 0)]
    pairs, iterations, at_limit = model.solve_group(fronts, backs, settings,
                                                    rule=model.PROPOSED_AUCTION)
    assert sorted(row for row, _, _ in pairs) == [0, 1] and iterations == 8 and not at_limit
    for partners in ([], [Cluster(404, 90, 500, 0)]):
        _, iterations, _ = model.solve_group(fronts[:1], partners, settings,
                                             rule=model.PROPOSED_AUCTION)
        assert iterations == 1


def test_proposed_auction_prices_fit_15_bits():
    settings = list(model.SETTING_RESET)
    settings[COST_CUT] = 0x3FF
    settings[model.EPSILON] = 15
    rng = random.Random(11)
    for _ in range(300):
        charge = rng.randint(0, 255)
        fronts = [Cluster(4 * 160 + rng.randint(0, 31), charge + rng.randint(0, 2), 500, 0)
                  for _ in range(rng.randint(2, 8))]
        backs = [Cluster(4 * 160 + rng.randint(0, 31), charge + rng.randint(0, 2), 500, 0)
                 for _ in range(rng.randint(1, 8))]
        model.solve_group(fronts, backs, settings, rule=model.PROPOSED_AUCTION)

    # An epsilon that doubles at every bid overruns the 15-bit prices.
    fast = model.AuctionRule(model.specified_start, lambda e, cut, t: e << t)
    fronts = [Cluster(4 * 160 + 4 * i, 100, 500, i) for i in range(8)]
    backs = [Cluster(4 * 161 + 4 * j, 100, 500, 0) for j in range(6)]
    with pytest.raises(AssertionError):
        model.solve_group(fronts, backs, settings, rule=fast)


# points

def test_point_fields_v_weak_and_cut():
    # offsets -4..4: d = c_b - c_f + 16, v = d at scale 64
    chip, _ = run_frames([(1, [simple_pair(100, 100, shift=1),
                               ((4 * 300, 200, 10), (4 * 300 + 16, 100, 10)),
                               ((4 * 500, 250, 900), (4 * 500 - 16, 20, 900))])])
    found = sorted((p["u"], p["v"], p["time"], p["weak"]) for p in points(chip))
    assert found == [(400, 20, 500, 0), (1200, 32, 10, 1)]
    assert trailers(chip) == [{"unmatched": 0, "count": 2, "number": 1}]


def test_v_saturates_at_127():
    prefix = [write_word(model.OFFSET_HIGH, 20), write_word(model.STEREO_SCALE, 0xFF)]
    chip, _ = run_frames([(1, [((4 * 100, 90, 5), (4 * 120, 90, 5))])], prefix)
    assert points(chip)[0]["v"] == 127


def test_may_pair_edges_are_inclusive():
    settings = list(model.SETTING_RESET)
    front = Cluster(400, 100, 500, 0)
    assert model.may_pair(front, Cluster(384, 100, 504, 0), settings)
    assert model.may_pair(front, Cluster(416, 100, 496, 0), settings)
    assert not model.may_pair(front, Cluster(383, 100, 500, 0), settings)
    assert not model.may_pair(front, Cluster(417, 100, 500, 0), settings)
    assert not model.may_pair(front, Cluster(400, 100, 505, 0), settings)


def test_window_overflow_keeps_first_eight():
    settings = list(model.SETTING_RESET)
    fronts = [Cluster(4 * 100, 100, 500, 0)]
    backs = [Cluster(4 * 97 + j, 100 - j, 500, j) for j in range(10)]
    found, groups, overflow = model.match_frame(fronts, backs, settings)
    assert overflow == 2
    assert [back.source for back in groups[0].backs] == list(range(8))


def test_region_cut_into_groups_and_shared():
    prefix = [write_word(REGION_WIDTH, 1)]
    charges = [80, 120, 95, 60, 100, 140, 70, 85, 110, 90]
    fronts = [(4 * (164 + i // 2) + 2 * (i % 2), c, 300) for i, c in enumerate(charges)]
    backs = [(660, 81, 300), (665, 99, 300), (670, 111, 300)]
    pairs = [(fronts[0], backs[0]), (fronts[4], backs[1]), (fronts[8], backs[2])]
    streams = gen_cases.Streams()
    streams.front += prefix
    streams.frame(1, pairs, front_noise=[f for i, f in enumerate(fronts) if i not in (0, 4, 8)])
    chip = model.run(streams.front, streams.back)
    assert [len(group.fronts) for group in chip.groups] == [8, 2]
    assert all(len(group.backs) == 3 for group in chip.groups)
    assert all(p["shared"] for p in points(chip))
    used = [point.back.centroid for group in chip.groups for point in group.points]
    assert len(used) > len(set(used))


def test_shared_only_in_window_overlap():
    prefix = [write_word(REGION_WIDTH, 1)]
    shared_back = (4 * 334 + 2, 100, 500)
    streams = gen_cases.Streams()
    streams.front += prefix
    streams.frame(1, [((4 * 333 + 1, 101, 500), shared_back),
                      ((4 * 488 + 2, 100, 700), (4 * 489, 100, 700))],
                  front_noise=[(4 * 336 + 3, 99, 500)])
    chip = model.run(streams.front, streams.back)
    flags = sorted((p["u"], p["shared"]) for p in points(chip))
    assert flags == [(1333, 1), (1347, 1), (1954, 0)]


def test_default_settings_mark_every_point_shared():
    # With 8-strip regions and offsets -4..4 every back centroid lies in two windows.
    chip, _ = run_frames([(1, [simple_pair(8 * r + 3) for r in range(1, 100, 7)])])
    assert points(chip) and all(p["shared"] for p in points(chip))


# writers

def test_out_of_order_and_full_quarter():
    pairs = [simple_pair(10 + i // 4, 100, time=(i * 37) % 1000) for i in range(513)]
    streams = gen_cases.Streams()
    streams.frame(1, pairs, front_inserts=[(100, cluster_word(4 * 3, 50, 3))])
    chip = model.run(streams.front, streams.back)
    assert chip.counters[model.FRONT_OUT_OF_ORDER] == 1
    assert chip.counters[model.FRONT_FULL_QUARTER] == 1
    assert chip.counters[model.BACK_FULL_QUARTER] == 1
    assert trailers(chip)[0]["count"] <= 512


def test_out_of_order_counted_ahead_of_full_quarter():
    pairs = [simple_pair(10 + i // 4, 100, time=(i * 37) % 1000) for i in range(512)]
    streams = gen_cases.Streams()
    streams.frame(1, pairs, front_inserts=[(512, cluster_word(4 * 3, 50, 3))])
    chip = model.run(streams.front, streams.back)
    assert chip.counters[model.FRONT_OUT_OF_ORDER] == 1
    assert chip.counters[model.FRONT_FULL_QUARTER] == 0


def test_order_compares_strips_not_fractions():
    streams = gen_cases.Streams()
    streams.front += [cluster_word(4 * 50 + 3, 100, 10), cluster_word(4 * 50, 100, 20),
                      cluster_word(4 * 49 + 3, 100, 30), marker_word(1)]
    streams.back += [marker_word(1)]
    chip = model.run(streams.front, streams.back)
    assert chip.counters[model.FRONT_OUT_OF_ORDER] == 1


# markers and pairing

def streams_of(streams):
    return streams.front, streams.back


def clean_frames(numbers, rng, options_by_number=None):
    streams = gen_cases.Streams()
    for number in numbers:
        pairs, _, _ = gen_cases.uniform_frame(rng, clusters=6, true_pairs=6)
        streams.frame(number, pairs, **(options_by_number or {}).get(number, {}))
    return streams


def test_first_marker_accepted_whatever_number():
    streams = clean_frames([500, 501], random.Random(1))
    chip = model.run(streams.front, streams.back)
    assert [t["unmatched"] for t in trailers(chip)] == [0, 0]
    assert chip.counters[model.FRONT_UNEXPECTED_MARKERS] == 0


def test_lost_front_marker_costs_two_frames():
    streams = clean_frames(range(1, 7), random.Random(2), {3: {"front_marker": False}})
    chip = model.run(streams.front, streams.back)
    assert [(t["number"], t["unmatched"]) for t in trailers(chip)] == [
        (1, 0), (2, 0), (4, 1), (5, 0), (6, 0)]
    assert chip.counters[model.FRONT_UNEXPECTED_MARKERS] == 1
    assert chip.counters[model.FRONT_FRAMES_UNMATCHED] == 1
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 2
    assert chip.counters[model.FRONT_OUT_OF_ORDER] > 0


def test_corrupted_front_marker_74_for_10():
    streams = clean_frames(range(8, 15), random.Random(3), {10: {"front_number": 74}})
    chip = model.run(streams.front, streams.back)
    assert [(t["number"], t["unmatched"]) for t in trailers(chip)] == [
        (8, 0), (9, 0), (74, 1), (11, 1), (12, 0), (13, 0), (14, 0)]
    assert chip.counters[model.FRONT_UNEXPECTED_MARKERS] == 2
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 2
    assert chip.register(model.FRONT_PASSED) == 14


def test_lost_back_marker():
    streams = clean_frames(range(1, 7), random.Random(4), {3: {"back_marker": False}})
    chip = model.run(streams.front, streams.back)
    assert [(t["number"], t["unmatched"]) for t in trailers(chip)] == [
        (1, 0), (2, 0), (3, 1), (4, 1), (5, 0), (6, 0)]
    assert chip.counters[model.BACK_UNEXPECTED_MARKERS] == 1
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 1
    assert chip.counters[model.FRONT_FRAMES_UNMATCHED] == 2


def test_corrupted_first_front_marker_131_for_30():
    streams = clean_frames(range(30, 36), random.Random(9), {30: {"front_number": 131}})
    chip = model.run(streams.front, streams.back)
    assert [(t["number"], t["unmatched"]) for t in trailers(chip)] == [
        (131, 1), (31, 1), (32, 0), (33, 0), (34, 0), (35, 0)]
    assert chip.counters[model.FRONT_UNEXPECTED_MARKERS] == 1
    assert chip.counters[model.FRONT_FRAMES_UNMATCHED] == 2
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 2
    assert chip.pending() == 0 and not chip.front_stalled and not chip.back_stalled


def test_corrupted_first_back_marker_285_for_16():
    streams = clean_frames(range(16, 22), random.Random(9), {16: {"back_number": 285}})
    chip = model.run(streams.front, streams.back)
    assert [(t["number"], t["unmatched"]) for t in trailers(chip)] == [
        (16, 1), (17, 1), (18, 1), (19, 0), (20, 0), (21, 0)]
    assert chip.counters[model.BACK_UNEXPECTED_MARKERS] == 1
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 3
    assert chip.pending() == 0 and not chip.front_stalled and not chip.back_stalled


def test_corrupted_first_marker_never_deadlocks():
    # Which frames are lost depends on the port skew, so only progress is checked here.
    for options in ({30: {"front_number": 131}}, {30: {"back_number": 285}}):
        streams = clean_frames(range(30, 40), random.Random(10), options)
        for schedule in model.SCHEDULES:
            for eager in (True, False):
                chip = model.run(streams.front, streams.back, schedule, eager)
                assert chip.pending() == 0 and not chip.front_stalled and not chip.back_stalled
                assert [t["number"] for t in trailers(chip)][2:] == list(range(32, 40))


def test_held_frame_freed_when_own_side_accepts_an_earlier_number():
    chip = model.Chip()
    for number in (7, 3, 4):
        assert chip.front_word(marker_word(number))
    chip.settle()
    assert [(t["number"], t["unmatched"]) for t in trailers(chip)] == [(7, 1), (3, 1)]
    chip.back_word(marker_word(4))
    chip.settle()
    assert [(t["number"], t["unmatched"]) for t in trailers(chip)] == [(7, 1), (3, 1), (4, 0)]
    assert chip.counters[model.FRONT_FRAMES_UNMATCHED] == 2


def test_unset_passed_is_after_no_number():
    chip = model.Chip()
    for number in (65535, 0):
        assert chip.back_word(marker_word(number))
    chip.settle()
    assert not chip.back_word(marker_word(1))
    assert chip.register(model.FRONT_PASSED) == 0
    chip.front_word(marker_word(0))
    chip.settle()
    assert chip.back_word(marker_word(1))
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 1


def test_serial_comparison():
    assert model.at_or_after(5, 5)
    assert model.at_or_after(2, 65535)
    assert not model.at_or_after(65535, 2)
    assert not model.at_or_after(None, 0)


def test_writers_stall_on_two_slots():
    chip = model.Chip()
    for number in (1, 2):
        assert chip.front_word(marker_word(number))
    assert not chip.front_word(marker_word(3))
    assert chip.back_word(marker_word(1))
    chip.settle()
    assert chip.front_word(marker_word(3))


# settings and registers

def test_write_after_marker_changes_next_frame_only():
    pair = ((4 * 100, 150, 40), (4 * 101, 100, 40))
    streams = gen_cases.Streams()
    streams.frame(1, [pair])
    streams.front_write(COST_CUT, 40)
    streams.front_read(COST_CUT)
    streams.frame(2, [pair])
    chip = model.run(streams.front, streams.back)
    assert [t["count"] for t in trailers(chip)] == [1, 0]
    assert registers(chip) == [(COST_CUT, 40)]


def test_mid_frame_write_applies_to_open_frame():
    pair = ((4 * 100, 150, 40), (4 * 101, 100, 40))
    streams = gen_cases.Streams()
    streams.frame(1, [pair, simple_pair(300)], front_inserts=[(1, write_word(COST_CUT, 40))])
    chip = model.run(streams.front, streams.back)
    assert trailers(chip)[0]["count"] == 1


def test_gain_uses_matched_frames_setting_for_any_skew():
    streams = gen_cases.Streams()
    streams.front_write(COST_CUT, 30)
    pair = ((4 * 300, 200, 40), (4 * 301, 160, 40))
    streams.frame(1, [pair])
    streams.frame(2, [pair])
    streams.front_write(model.GAIN_BACK + 1, 0xA0)
    streams.frame(3, [pair])
    streams.frame(4, [pair])
    chip = model.run(streams.front, streams.back)
    assert [t["count"] for t in trailers(chip)] == [0, 0, 1, 1]
    assert model.interleaving_differences(streams.front, streams.back) == []


def test_register_reads_masks_and_version():
    chip = model.Chip()
    for word in (write_word(model.TIME_WINDOW, 0xFFFF), write_word(0x1F, 5), write_word(0x1C, 7),
                 read_word(model.TIME_WINDOW), read_word(model.OFFSET_LOW),
                 read_word(model.LANE_ENABLE), read_word(0x1F), read_word(0x1C),
                 read_word(model.FRONT_PASSED)):
        assert chip.front_word(word)
    assert registers(chip) == [(0x08, 0x3FF), (0x09, 0xFC), (0x0F, 0xF), (0x1F, 8), (0x1C, 0),
                               (0x1A, 0)]


def test_settings_copied_at_front_marker():
    chip = model.Chip()
    for word in (write_word(COST_CUT, 99), marker_word(1), read_word(COST_CUT),
                 write_word(COST_CUT, 77), read_word(COST_CUT)):
        assert chip.front_word(word)
    assert registers(chip) == [(COST_CUT, 99), (COST_CUT, 77)]
    assert chip.front.closed[0].settings[COST_CUT] == 99


def test_counters_saturate_and_clear_on_write():
    chip = model.Chip()
    for _ in range(0x10005):
        chip.back_word(write_word(0, 0))
    assert chip.counters[model.BACK_CONFIG_WORDS] == 0xFFFF
    chip.front_word(write_word(model.BACK_CONFIG_WORDS, 0x1234))
    chip.front_word(read_word(model.BACK_CONFIG_WORDS))
    assert registers(chip) == [(model.BACK_CONFIG_WORDS, 0)]


def test_counter_cycle_rule():
    assert model.counter_cycle(7, False, 1) == 8
    assert model.counter_cycle(7, True, 0) == 0
    assert model.counter_cycle(7, True, 1) == 1
    assert model.counter_cycle(0xFFFF, False, 1) == 0xFFFF
    assert model.counter_cycle(0xFFFF, True, 1) == 1
    assert model.counter_cycle(3, False, 0) == 3


@pytest.mark.parametrize("address", sorted(model.COUNTER_NAMES))
def test_clear_meeting_an_event_leaves_one(address):
    other = 0x10 if address != 0x10 else 0x11
    chip = model.Chip()
    chip.counters[address] = 9
    chip.counters[other] = 4
    with chip.cycle():
        chip.clear(address)
        chip.count(address)
        chip.count(other)
    assert chip.counters[address] == 1
    assert chip.counters[other] == 5
    assert [meet[0] for meet in chip.meets] == [address]

    with chip.cycle():
        chip.clear(address)
    assert chip.counters[address] == 0
    chip.count(address)
    assert chip.counters[address] == 1


def test_clear_in_step_with_back_drops():
    low = cluster_word(0, 40, 20)
    front = [read_word(model.TIME_WINDOW), write_word(model.BACK_CONFIG_WORDS, 0),
             write_word(model.BACK_OUT_OF_ORDER, 0), read_word(model.BACK_CONFIG_WORDS),
             read_word(model.BACK_OUT_OF_ORDER)]
    back = [cluster_word(400, 40, 20), write_word(COST_CUT, 1), low, read_word(COST_CUT)]
    chip = model.run_in_step(front, back)
    assert [meet[0] for meet in chip.meets] == [model.BACK_CONFIG_WORDS, model.BACK_OUT_OF_ORDER]
    assert registers(chip) == [(model.TIME_WINDOW, 4), (model.BACK_CONFIG_WORDS, 1),
                               (model.BACK_OUT_OF_ORDER, 1)]
    assert chip.counters[model.BACK_CONFIG_WORDS] == 2


def test_read_in_step_returns_count_before_its_cycle():
    chip = model.run_in_step([read_word(model.BACK_CONFIG_WORDS)], [write_word(COST_CUT, 1)])
    assert registers(chip) == [(model.BACK_CONFIG_WORDS, 0)]
    assert chip.counters[model.BACK_CONFIG_WORDS] == 1


def test_saturated_counter_in_step():
    chip = model.Chip()
    chip.counters[model.BACK_CONFIG_WORDS] = 0xFFFF
    chip.counters[model.BACK_OUT_OF_ORDER] = 0xFFFF
    assert chip.step(write_word(model.BACK_CONFIG_WORDS, 0), write_word(COST_CUT, 1))
    assert chip.counters[model.BACK_CONFIG_WORDS] == 1
    assert chip.step(cluster_word(400, 40, 20), cluster_word(400, 40, 20))
    assert chip.step(read_word(model.BACK_OUT_OF_ORDER), cluster_word(0, 40, 20))
    assert chip.counters[model.BACK_OUT_OF_ORDER] == 0xFFFF
    assert registers(chip) == [(model.BACK_OUT_OF_ORDER, 0xFFFF)]


def test_run_in_step_refuses_a_stalled_writer():
    streams = clean_frames([1, 2, 3], random.Random(9))
    back = [word for word in streams.back if word >> 30 != 1]
    assert model.run_in_step(streams.front, back) is None


def test_clearmeet_case_meets_three_counters():
    streams = gen_cases.case_clearmeet(random.Random(gen_cases.CASES["clearmeet"][1]))
    chip = model.run_in_step(streams.front, streams.back)
    assert sorted(meet[0] for meet in chip.meets) == [model.BACK_OUT_OF_ORDER,
                                                      model.BACK_FULL_QUARTER,
                                                      model.BACK_CONFIG_WORDS]
    for address, position in chip.meets:
        assert streams.front[position] == write_word(address, streams.front[position] & 0xFFFF)
    reads = registers(chip)
    assert reads[:4] == [(model.FRONT_OUT_OF_ORDER, 1), (model.BACK_OUT_OF_ORDER, 1),
                         (model.BACK_CONFIG_WORDS, 2), (model.BACK_FULL_QUARTER, 5)]
    assert model.interleaving_differences(streams.front, streams.back)
    assert model.interleaving_differences(streams.front, streams.back,
                                          timed={meet[0] for meet in chip.meets}) == []


def test_clearmeet_full_quarter_clear_sits_inside_nine_drops():
    streams = gen_cases.case_clearmeet(random.Random(gen_cases.CASES["clearmeet"][1]))
    chip = model.run_in_step(streams.front, streams.back)
    position = dict(chip.meets)[model.BACK_FULL_QUARTER]
    beyond = [streams.back[n] >> 18 & 0xFFF for n in range(position - 4, position + 5)]
    assert beyond == [4 * 1023 + 3] * 9


def test_clearstall_reads_no_core_timed_counter():
    streams = gen_cases.case_clearstall(random.Random(gen_cases.CASES["clearstall"][1]))
    timed = gen_cases.CORE_TIMED["clearstall"]
    chip = model.run(streams.front, streams.back)
    assert chip.pending() == 0 and not chip.front_stalled and not chip.back_stalled
    assert not {address for address, _ in registers(chip)} & timed
    cleared = {word >> 16 & 0xFF for word in streams.front if word >> 30 == 2}
    assert timed <= cleared
    assert model.interleaving_differences(streams.front, streams.back, timed=timed) == []


def test_clearstall_backlogs_line_up_drops_with_clears():
    # The writers drain both backlogs from one cycle on, so front word n of frame 5 meets
    # back word n while neither side stalls
    streams = gen_cases.case_clearstall(random.Random(gen_cases.CASES["clearstall"][1]))
    front = streams.front[streams.front.index(marker_word(4)) + 1:]
    back = streams.back[streams.back.index(marker_word(4)) + 1:]
    for address, kind in ((model.BACK_OUT_OF_ORDER, 0), (model.BACK_CONFIG_WORDS, 2)):
        clears = [n for n in range(25) if front[n] == write_word(address, 0)]
        assert clears and all(back[n] >> 30 == kind for n in range(clears[0] - 2, clears[-1] + 3))
    assert all(back[n] >> 20 & 0x3FF < back[0] >> 20 & 0x3FF for n in range(1, 13))


def test_lane_enable_zero_acts_as_all_ones():
    reference = model.run(*streams_of(clean_frames([1, 2], random.Random(6))))
    streams = clean_frames([1, 2], random.Random(6))
    streams.front[0:0] = [write_word(model.LANE_ENABLE, 0), read_word(model.LANE_ENABLE)]
    chip = model.run(streams.front, streams.back)
    assert registers(chip) == [(model.LANE_ENABLE, 0)]
    assert chip.output[1:] == reference.output and chip.pending() == 0


# interleavings and generated cases

def test_interleaving_check_flags_a_skew_dependent_read():
    streams = clean_frames(range(1, 5), random.Random(8))
    position = streams.front.index(marker_word(2)) + 1
    streams.front.insert(position, read_word(model.BACK_PASSED))
    assert model.interleaving_differences(streams.front, streams.back)


def test_committed_cases_match_the_model():
    result = subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def feed(chip, side, numbers):
    handler = chip.front_word if side == "front" else chip.back_word
    for number in numbers:
        assert handler(marker_word(number))
        chip.settle()


def unmatched(chip):
    return [(trailer["number"], trailer["unmatched"]) for trailer in trailers(chip)]


def test_discarded_front_marker_before_a_held_frame_keeps_it():
    # Marker 5 corrupted to 2 while frame 4 waits for its back side
    chip = model.Chip()
    for number in (1, 2, 3):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    feed(chip, "front", [4, 2, 6, 7])
    assert unmatched(chip) == [(1, 0), (2, 0), (3, 0)]
    assert [(frame.number, frame.released) for frame in chip.front.closed] == [
        (4, False), (2, True), (6, True), (7, False)]
    feed(chip, "back", [4, 5, 6, 7])
    assert unmatched(chip)[3:] == [(4, 0), (2, 1), (6, 1), (7, 0)]
    assert chip.counters[model.FRONT_UNEXPECTED_MARKERS] == 2
    assert chip.counters[model.FRONT_FRAMES_UNMATCHED] == 2
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 2


def test_discarded_front_marker_equal_to_a_held_frame_keeps_it():
    chip = model.Chip()
    feed(chip, "front", [6, 70, 6])
    assert unmatched(chip) == []
    feed(chip, "back", [6])
    assert unmatched(chip) == [(6, 0), (70, 1), (6, 1)]


def test_back_restart_frees_held_front_frames_beyond_it():
    chip = model.Chip()
    feed(chip, "front", [99])
    feed(chip, "back", [99])
    feed(chip, "front", [100, 101])
    feed(chip, "back", [50])
    assert len(unmatched(chip)) == 1
    feed(chip, "back", [51])
    assert unmatched(chip) == [(99, 0), (100, 1), (101, 1)]


def test_front_restart_frees_held_back_frames_beyond_it():
    chip = model.Chip()
    feed(chip, "back", [99])
    feed(chip, "front", [99])
    feed(chip, "back", [100, 101])
    feed(chip, "front", [50])
    assert len(chip.back.closed) == 2
    feed(chip, "front", [51])
    assert len(chip.back.closed) == 0
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 2


def test_numbers_half_the_range_apart_make_the_back_number_later():
    for first in (0x0123, 0x8123):
        chip = model.Chip()
        feed(chip, "front", [first, first + 1])
        feed(chip, "back", [(first + 32768) & 0xFFFF, (first + 32769) & 0xFFFF])
        assert unmatched(chip) == [(first, 1), (first + 1, 1)]
        assert len(chip.back.closed) == 2


# front queue

def held_front_1001():
    """Front frame 1001 held behind discarded frame 1000, with the back side's passed at 3."""
    chip = model.Chip()
    for number in (1, 2, 3):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    feed(chip, "front", [1000, 1001])
    assert unmatched(chip)[3:] == [(1000, 1)]
    return chip


@pytest.mark.parametrize("discarded", [[1500, 1600, 1700, 40], [1500, 1600, 1700, 1800, 1900, 40]])
def test_accepted_marker_after_a_discarded_run_frees_the_held_frame(discarded):
    chip = held_front_1001()
    feed(chip, "front", discarded)
    assert unmatched(chip)[4:] == []
    assert len(chip.front.closed) == 1 + len(discarded)
    feed(chip, "front", [41])
    assert unmatched(chip)[4:] == [(1001, 1)] + [(number, 1) for number in discarded]
    assert [frame.number for frame in chip.front.closed] == [41]

    # Marker 1001 skipped ahead from 3, so marker 41 is a return and sets no count. Frame 41 is
    # paired once the back side reaches it.
    assert chip.back.owed == 0 and chip.front.owed == 0
    feed(chip, "back", range(4, 42))
    assert unmatched(chip)[-1] == (41, 0)
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 41 - 4
    for number in (42, 43):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    assert unmatched(chip)[-2:] == [(42, 0), (43, 0)] and chip.back.owed == 0


def test_full_queue_frees_the_held_frame():
    chip = held_front_1001()
    discarded = [1500 + 100 * index for index in range(7)]
    feed(chip, "front", discarded[:6])
    assert unmatched(chip)[4:] == []
    feed(chip, "front", discarded[6:])
    assert unmatched(chip)[4:] == [(1001, 1)] + [(number, 1) for number in discarded]
    assert not chip.front.closed

    # The writer goes on through any run. Marker 3801 is a corrupted number ahead while 3 is
    # kept, so its frame is freed at its marker.
    feed(chip, "front", [3000 + 100 * index for index in range(9)] + [3801, 3802])
    assert len(unmatched(chip)) == 3 + 2 + 7 + 9 + 1
    assert [frame.number for frame in chip.front.closed] == [3802]
    assert chip.counters[model.FRONT_FRAMES_UNMATCHED] == 1 + 1 + 7 + 9 + 1


def test_second_held_frame_in_a_full_queue_waits_for_a_slot():
    # Frame 4 is held without a skip, so the skip at 2001 is the first and holds its frame.
    chip = model.Chip()
    for number in (1, 2, 3):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    feed(chip, "front", [4, 1500, 1600, 1700, 1800, 1900, 2000, 2001])
    assert len(chip.front.closed) == model.FRONT_QUEUE
    assert unmatched(chip)[3:] == []
    assert not chip.front_word(marker_word(2002))
    feed(chip, "back", range(4, 1002))
    assert unmatched(chip)[3:] == [(4, 0)] + [(number, 1) for number in range(1500, 2001, 100)]
    feed(chip, "front", [2002])
    assert [frame.number for frame in chip.front.closed] == [2001, 2002]


# numbering restarts

def other_side(side):
    return "back" if side == "front" else "front"


def restart_with_frames_in_the_writer(held):
    """Frames 100 and 101 of one side held, 102 waiting in its writer, and the other side's
    numbering going back to 51."""
    other = other_side(held)
    chip = model.Chip()
    for number in (98, 99):
        feed(chip, held, [number])
        feed(chip, other, [number])
    feed(chip, held, [100, 101])
    handler = chip.front_word if held == "front" else chip.back_word
    assert not handler(marker_word(102))
    feed(chip, other, [50, 51])
    return chip, getattr(chip, held), getattr(chip, other)


@pytest.mark.parametrize("held", ["front", "back"])
def test_frames_of_the_old_numbering_freed_at_their_markers(held):
    chip, behind, restarted = restart_with_frames_in_the_writer(held)
    assert behind.owed == 1 and restarted.owed == 0
    feed(chip, held, [102, 103])
    if held == "front":
        assert unmatched(chip) == [(98, 0), (99, 0), (100, 1), (101, 1), (102, 1), (103, 1)]
    else:
        assert unmatched(chip) == [(98, 0), (99, 0), (50, 1), (51, 1)]
        assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 4
    assert not chip.front.closed and not chip.back.closed

    # the own restart pays the count
    feed(chip, held, [50, 51])
    assert behind.owed == 0 and restarted.owed == 0
    feed(chip, held, [52])
    feed(chip, other_side(held), [52])
    assert unmatched(chip)[-1] == (52, 0)


@pytest.mark.parametrize("held", ["front", "back"])
def test_owed_restart_outlasts_the_old_passed_number(held):
    chip, behind, _ = restart_with_frames_in_the_writer(held)
    feed(chip, held, [102, 103])
    feed(chip, other_side(held), range(52, 104))
    assert behind.owed == 1
    feed(chip, held, [104, 105])
    assert not behind.closed
    feed(chip, other_side(held), [104, 105])
    assert unmatched(chip)[-2:] == [(104, 1), (105, 1)]
    assert behind.owed == 1 and chip.pending() == 0


def test_new_restart_adds_to_the_count():
    chip, behind, _ = restart_with_frames_in_the_writer("front")
    feed(chip, "front", [102, 103, 104])
    feed(chip, "back", range(52, 80))
    feed(chip, "back", [20, 21])
    assert behind.owed == 2
    feed(chip, "front", [105])
    assert unmatched(chip)[-1] == (105, 1)

    # The first own restart leaves one owed, so its frame is freed at its marker.
    feed(chip, "front", [50, 51])
    assert behind.owed == 1 and unmatched(chip)[-2:] == [(50, 1), (51, 1)]
    feed(chip, "front", [20, 21])
    assert behind.owed == 0
    feed(chip, "front", [22])
    feed(chip, "back", [22])
    assert unmatched(chip)[-1] == (22, 0)


def test_restart_with_the_other_side_behind_sets_a_count():
    chip = model.Chip()
    feed(chip, "front", [10])
    feed(chip, "back", [10])
    feed(chip, "front", [11, 10, 11])
    assert chip.front.owed == 0 and chip.back.owed == 1
    feed(chip, "back", [11])
    assert unmatched(chip) == [(10, 0), (11, 1), (10, 1), (11, 1)]

    # the same restart of the back side pays it
    feed(chip, "back", [10, 11])
    assert chip.front.owed == 0 and chip.back.owed == 0
    feed(chip, "front", [12])
    feed(chip, "back", [12])
    assert unmatched(chip)[-1] == (12, 0)


def step_markers(chip, pairs):
    """Front and back markers in one step each, None for no word."""
    for front, back in pairs:
        assert chip.step(None if front is None else marker_word(front),
                         None if back is None else marker_word(back))
        chip.settle()


def test_marker_in_the_same_step_as_a_restart_counts_as_passed():
    def restart_pending():
        chip = model.Chip()
        for number in (9, 10):
            feed(chip, "front", [number])
            feed(chip, "back", [number])
        feed(chip, "front", [11, 9])
        return chip

    chip = restart_pending()
    step_markers(chip, [(10, 11)])
    assert chip.back.owed == 1 and not chip.back.closed
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 1
    step_markers(chip, [(None, 12)])
    assert not chip.back.closed
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 2

    # back marker 11 one step later is freed as a frame of the numbering that the front left
    chip = restart_pending()
    step_markers(chip, [(10, None)])
    assert chip.back.owed == 1
    step_markers(chip, [(None, 11)])
    assert not chip.back.closed
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == 1


@pytest.mark.parametrize("together", [True, False])
def test_first_marker_in_the_same_step_as_a_second_marker_restart_counts_as_passed(together):
    # Front restart at its second accepted marker while the back side has passed nothing
    chip = model.Chip()
    feed(chip, "front", [10, 9])
    if together:
        step_markers(chip, [(10, 10)])
    else:
        step_markers(chip, [(10, None), (None, 10)])
    assert chip.front.owed == 0 and chip.back.owed == (1 if together else 0)


def test_numbers_half_the_range_apart_at_a_restart():
    # A settled side's restart sets a count whatever the other side's number.
    for restarted in ("front", "back"):
        chip = model.Chip()
        for number in (33767, 33768):
            feed(chip, "front", [number])
            feed(chip, "back", [number])
        feed(chip, restarted, [999, 1000])
        assert getattr(chip, other_side(restarted)).owed == 1
        assert getattr(chip, restarted).owed == 0

    # At a second accepted marker the other side must be at or after the first marker. The
    # back number is the later one, so a back passed 32768 after a front first marker is at
    # or after it, while a front passed 32768 after a back first marker is not.
    chip = model.Chip()
    feed(chip, "front", [1000])
    feed(chip, "back", [33768])
    feed(chip, "front", [999, 1000])
    assert chip.back.owed == 1 and chip.front.owed == 0
    chip = model.Chip()
    feed(chip, "back", [1000])
    feed(chip, "front", [33768])
    feed(chip, "back", [999, 1000])
    assert chip.back.passed == 1000 and chip.front.owed == 0 and chip.back.owed == 0


FOUR_PAIRS = [simple_pair(strip) for strip in (100, 300, 600, 900)]


def send(chip, side, numbers):
    """Frames of four true pairs, the same on both sides, closed by the given markers."""
    handler = chip.front_word if side == "front" else chip.back_word
    for number in numbers:
        for pair in FOUR_PAIRS:
            assert handler(cluster_word(*pair[side == "back"]))
        assert handler(marker_word(number))
        chip.settle()


def send_both(chip, numbers):
    for number in numbers:
        send(chip, "front", [number])
        send(chip, "back", [number])


def results(chip):
    return [(trailer["number"], trailer["unmatched"], trailer["count"])
            for trailer in trailers(chip)]


UNMATCHED = {"front": model.FRONT_FRAMES_UNMATCHED, "back": model.BACK_FRAMES_UNMATCHED}


@pytest.mark.parametrize("first", ["front", "back"])
def test_two_restarts_before_the_other_sides_first(first):
    lagging_name = other_side(first)
    chip = model.Chip()
    lagging = getattr(chip, lagging_name)
    send_both(chip, range(97, 101))
    send(chip, first, [59, 60])
    assert lagging.owed == 1
    send(chip, first, [61, 62, 19, 20])
    assert lagging.owed == 2
    send(chip, first, [21, 22])

    # frames of the first two numberings freed at their markers
    for numbers, owed in (([101, 102], 2), ([59, 60], 1), ([61, 62], 1), ([19, 20], 0),
                          ([21, 22], 0)):
        send(chip, lagging_name, numbers)
        assert lagging.owed == owed and not lagging.closed
    assert getattr(chip, first).owed == 0

    send_both(chip, range(23, 41))
    middle = [101, 102] if first == "back" else []
    middle += [59, 60, 61, 62, 19, 20, 21, 22]
    assert results(chip) == ([(number, 0, 4) for number in range(97, 101)]
                             + [(number, 1, 0) for number in middle]
                             + [(number, 0, 4) for number in range(23, 41)])
    assert chip.counters[UNMATCHED[first]] == 8
    assert chip.counters[UNMATCHED[lagging_name]] == 10
    assert chip.pending() == 0


@pytest.mark.parametrize("held", ["front", "back"])
def test_frames_behind_a_stalled_writer_freed_after_the_restarted_side_reaches_them(held):
    restarted = other_side(held)
    chip = model.Chip()
    send_both(chip, range(97, 100))
    send(chip, held, [100, 101])
    handler = chip.front_word if held == "front" else chip.back_word
    assert not handler(cluster_word(*FOUR_PAIRS[0][held == "back"]))
    send(chip, restarted, [97, 98])
    assert getattr(chip, held).owed == 1
    send(chip, restarted, range(99, 104))
    send(chip, held, [102, 103])
    assert getattr(chip, held).owed == 1
    assert not chip.front.closed and not chip.back.closed

    later = range(100, 104) if held == "front" else range(97, 104)
    assert results(chip) == ([(number, 0, 4) for number in range(97, 100)]
                             + [(number, 1, 0) for number in later])
    assert chip.counters[UNMATCHED[held]] == 4
    assert chip.counters[UNMATCHED[restarted]] == 7


@pytest.mark.parametrize("side", ["front", "back"])
@pytest.mark.parametrize("other_passed, first_paired", [(40, 41), (29, 32)])
def test_corrected_first_marker_sets_no_count(side, other_passed, first_paired):
    other = other_side(side)
    chip = model.Chip()
    send(chip, side, [131])
    send(chip, other, range(28, other_passed + 1))
    send(chip, side, [31, 32])
    assert chip.front.owed == 0 and chip.back.owed == 0
    for number in range(30, 45):
        if number > 32:
            send(chip, side, [number])
        if number > other_passed:
            send(chip, other, [number])
    assert [result for result in results(chip) if not result[1]] == [
        (number, 0, 4) for number in range(first_paired, 45)]
    assert chip.front.owed == 0 and chip.back.owed == 0 and chip.pending() == 0


def test_restarts_of_both_sides_in_one_step_leave_the_counts():
    # Back restart 60 alone would leave the front side owing one, since front passed 80 is
    # after it.
    chip = model.Chip()
    for number in (99, 100):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    step_markers(chip, [(79, 59), (80, 60)])
    assert chip.front.owed == 0 and chip.back.owed == 0
    assert unmatched(chip)[-2:] == [(79, 1), (80, 1)]
    step_markers(chip, [(None, number) for number in range(61, 81)] + [(81, 81)])
    assert chip.front.owed == 0 and chip.back.owed == 0
    assert unmatched(chip)[-1] == (81, 0) and chip.pending() == 0

    # The back side still owes one, so its restart frame is freed at its marker.
    chip = model.Chip()
    for number in (99, 100):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    feed(chip, "front", [59, 60])
    assert chip.back.owed == 1
    freed = chip.counters[model.BACK_FRAMES_UNMATCHED]
    step_markers(chip, [(30, 59), (31, 60)])
    assert chip.front.owed == 0 and chip.back.owed == 1
    assert not chip.back.closed
    assert chip.counters[model.BACK_FRAMES_UNMATCHED] == freed + 2
    step_markers(chip, [(None, 61), (None, 30)])
    assert chip.back.owed == 1 and not chip.back.closed
    step_markers(chip, [(None, 31), (32, 32)])
    assert chip.back.owed == 0
    assert unmatched(chip)[-1] == (32, 0) and chip.pending() == 0


def test_restarts_of_both_sides_in_one_step_answer_each_other_only_with_near_numbers():
    # Markers 60 and 80 leave both restarts unanswered, so a later back restart to 60 answers
    # the front's and sets no count.
    chip = model.Chip()
    for number in (99, 100):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    step_markers(chip, [(59, 79), (60, 80)])
    feed(chip, "back", [59, 60])
    assert chip.front.owed == 0 and chip.back.owed == 0
    step_markers(chip, [(61, 61)])
    assert unmatched(chip)[-1] == (61, 0)

    # Numbers the same or one apart answer each other, so a later restart to 60 of either side
    # answers nothing.
    for back in (60, 61):
        for later in ("front", "back"):
            chip = model.Chip()
            for number in (99, 100):
                feed(chip, "front", [number])
                feed(chip, "back", [number])
            step_markers(chip, [(59, back - 1), (60, back)])
            feed(chip, later, [59, 60])
            assert getattr(chip, later).owed == 0 and getattr(chip, other_side(later)).owed == 1


@pytest.mark.parametrize("restarted", ["front", "back"])
def test_owed_count_held_at_seven(restarted):
    lagging_name = other_side(restarted)
    chip = model.Chip()
    lagging = getattr(chip, lagging_name)
    for number in (999, 1000):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    for index in range(8):
        number = 900 - 100 * index
        feed(chip, restarted, [number - 1, number])
        assert lagging.owed == min(index + 1, model.OWED_MAX)
    assert lagging.owed == 7

    # The eighth restart is lost at the limit, so after seven own restarts frame 300 waits
    # for the other side, which counts on from 200.
    for index in range(7):
        number = 900 - 100 * index
        feed(chip, lagging_name, [number - 1, number])
        assert lagging.owed == 6 - index
        assert [frame.number for frame in lagging.closed] == ([300] if index == 6 else [])


@pytest.mark.parametrize("restarted", ["front", "back"])
def test_third_restart_while_owing_two(restarted):
    lagging_name = other_side(restarted)
    chip = model.Chip()
    lagging = getattr(chip, lagging_name)
    send_both(chip, [99, 100])
    for owed, number in enumerate((60, 40, 20), start=1):
        send(chip, restarted, [number - 1, number, number + 1])
        assert lagging.owed == owed
    send(chip, lagging_name, [101])
    assert lagging.owed == 3 and not lagging.closed
    for owed, number in ((2, 60), (1, 40), (0, 20)):
        send(chip, lagging_name, [number - 1, number, number + 1])
        assert lagging.owed == owed and not lagging.closed
    send_both(chip, [22, 23])
    assert results(chip)[-2:] == [(22, 0, 4), (23, 0, 4)]
    assert chip.pending() == 0


def test_corrupted_first_front_marker_131_counts_at_marker_32():
    chip = model.Chip()
    feed(chip, "front", [131])
    feed(chip, "back", [30])
    feed(chip, "front", [31])
    assert chip.counters[model.FRONT_FRAMES_UNMATCHED] == 0
    feed(chip, "back", [31])
    feed(chip, "front", [32])
    assert chip.counters[model.FRONT_FRAMES_UNMATCHED] == 2
    assert unmatched(chip) == [(131, 1), (31, 1)]
    feed(chip, "back", [32])
    assert unmatched(chip)[-1] == (32, 0)


# restarts of both front-ends

class Ports:
    """A chip with both port streams. Words that a stalled writer cannot take wait, and the
    side that has waited longer moves first once its writer can go on."""

    def __init__(self):
        self.chip = model.Chip()
        self.waiting = {"front": deque(), "back": deque()}
        self.since = {"front": 0, "back": 0}
        self.clock = 0
        self.markers = []

    def send(self, side, numbers, time=500):
        """Frames of four true pairs closed by the given markers, None for a lost marker."""
        if not self.waiting[side]:
            self.clock += 1
            self.since[side] = self.clock
        for number in numbers:
            self.waiting[side] += [cluster_word(*pair[side == "back"][:2], time)
                                   for pair in FOUR_PAIRS]
            if number is not None:
                self.waiting[side].append(marker_word(number))
                if side == "front":
                    self.markers.append(number)
        self.flow()

    def together(self, numbers, time=500):
        for number in numbers:
            self.send("front", [number], time)
            self.send("back", [number], time)

    def flow(self):
        handlers = {"front": self.chip.front_word, "back": self.chip.back_word}
        moved = True
        while moved:
            moved = False
            for side in sorted(self.waiting, key=self.since.get):
                if self.waiting[side] and handlers[side](self.waiting[side][0]):
                    self.waiting[side].popleft()
                    self.chip.settle()
                    moved = True
                    break

    def owed(self, side):
        return getattr(self.chip, side).owed

    def back_freed(self):
        """Whether every back frame sent so far has been freed or matched."""
        return not self.waiting["back"] and not self.chip.back.closed

    def outcome(self):
        """(number, matched) per front trailer, after checking that every front marker gave one
        trailer in order and that nothing is left waiting or owed."""
        found = results(self.chip)
        assert [number for number, _, _ in found] == self.markers
        assert not any(self.waiting.values()) and self.chip.pending() == 0
        assert self.chip.front.owed == 0 and self.chip.back.owed == 0
        for _, unmatched, count in found:
            assert count == (0 if unmatched else 4)
        return [(number, not unmatched) for number, unmatched, _ in found]


def all_matched(numbers):
    return [(number, True) for number in numbers]


@pytest.mark.parametrize("first", ["back", "front"])
def test_both_sides_restart_once_to_the_same_numbering(first):
    ports = Ports()
    ports.together(range(97, 100))
    ports.send(first, [100, 99, 100, 101])
    assert ports.owed(other_side(first)) == 1
    ports.send(other_side(first), [100])
    assert first == "back" or ports.back_freed()
    ports.send(other_side(first), [99, 100, 101])
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    ports.together(range(102, 122))
    outcome = ports.outcome()
    assert outcome[3] == (100, False)
    assert outcome[-20:] == all_matched(range(102, 122))


@pytest.mark.parametrize("first", ["back", "front"])
def test_restart_at_a_second_accepted_marker_after_a_shared_frame(first):
    ports = Ports()
    ports.together([100])
    ports.send(first, [59, 60, 61, 62])
    assert ports.owed(other_side(first)) == 1
    ports.send(other_side(first), [101, 102])
    assert first == "back" or ports.back_freed()
    ports.send(other_side(first), [59, 60, 61, 62])
    ports.together(range(63, 111))
    ports.together(range(111, 131))
    outcome = ports.outcome()
    if first == "back":
        assert outcome[1:3] == [(101, False), (102, False)]
    assert outcome[-68:] == all_matched(range(63, 131))


@pytest.mark.parametrize("first", ["back", "front"])
def test_two_restarts_of_each_side_the_first_to_a_number_not_passed(first):
    ports = Ports()
    ports.together(range(97, 100))
    ports.send(first, [100, 99, 100, 49, 50])
    assert ports.owed(other_side(first)) == 2
    ports.send(other_side(first), [100, 99, 100, 101, 102])
    assert first == "back" or ports.back_freed()
    ports.send(other_side(first), [49, 50])
    ports.together(range(51, 111))
    ports.together(range(111, 131))
    outcome = ports.outcome()
    assert outcome[3] == (100, False)
    if first == "back":
        assert outcome[5:8] == [(100, False), (101, False), (102, False)]
    assert outcome[-80:] == all_matched(range(51, 131))


@pytest.mark.parametrize("hiding", ["front", "back"])
def test_lost_markers_hide_one_of_two_restarts(hiding):
    # Frames 60 to 62 of the middle numbering can meet frames of the newest one, so frames
    # before 63 are not checked.
    ports = Ports()
    ports.together(range(97, 101))
    ports.send(hiding, [59, None, None, None, 19, 20, 21, 22])
    assert ports.owed(other_side(hiding)) == 1
    ports.send(other_side(hiding), [101, 102, 59, 60, 61, 62, 19, 20, 21, 22])
    ports.together(range(23, 111))
    ports.together(range(111, 131))
    outcome = ports.outcome()
    assert outcome[-68:] == all_matched(range(63, 131))


@pytest.mark.parametrize("hiding", ["front", "back"])
def test_lost_marker_hides_a_restart(hiding):
    ports = Ports()
    ports.together(range(97, 100))
    ports.send(other_side(hiding), [100, 99, 100, 101])
    ports.send(hiding, [None, 99, 100, 101])
    ports.together(range(102, 122))
    outcome = ports.outcome()
    assert outcome[-22:] == all_matched(range(100, 122))


# skips, returns and restart numbers

@pytest.mark.parametrize("corrupted", ["front", "back"])
def test_two_corrupted_markers_in_a_row_make_a_return(corrupted):
    ports = Ports()
    side = getattr(ports.chip, corrupted)
    ports.together(range(1, 4))
    ports.send(corrupted, [1000, 1001, 6, 7])
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    assert not side.unanswered
    ports.send(other_side(corrupted), [4, 5, 6, 7])
    ports.together(range(8, 21))
    ports.together(range(21, 41))
    outcome = ports.outcome()
    assert outcome[:3] == all_matched(range(1, 4))
    assert outcome[3:6] == [(number, False) for number in
                            ([1000, 1001, 6] if corrupted == "front" else [4, 5, 6])]
    assert outcome[6:] == all_matched(range(7, 41))


@pytest.mark.parametrize("first", ["front", "back"])
def test_restart_moved_by_a_lost_marker_keeps_its_number(first):
    second = other_side(first)
    ports = Ports()
    ports.together(range(97, 101))
    ports.send(first, [59, 60, 61, 62])
    assert ports.owed(second) == 1
    ports.send(second, [59, None, 61, 62])
    assert getattr(ports.chip, second).restart_number == 60
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    assert not ports.chip.front.unanswered and not ports.chip.back.unanswered
    ports.together(range(63, 71))

    # both sides restart to 60 again, the other side first
    ports.send(second, [59, 60, 61, 62])
    assert ports.owed(first) == 1
    ports.send(first, [59, 60, 61, 62])
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    ports.together(range(63, 91))
    ports.together(range(91, 111))
    outcome = ports.outcome()
    start = ports.markers.index(63)
    assert outcome[start:start + 8] == all_matched(range(63, 71))
    assert outcome[-48:] == all_matched(range(63, 111))


@pytest.mark.parametrize("hiding", ["front", "back"])
def test_answering_restart_keeps_the_held_frames_of_the_shared_numbering(hiding):
    # The other side's frames 19 and 20 are long, so the hiding side closes frames 63 and 64
    # before the other side's restart at 20 answers its own.
    other = other_side(hiding)
    ports = Ports()
    held = getattr(ports.chip, hiding)
    ports.together(range(97, 101))
    ports.send(hiding, [59, None, None, None, 19, 20, 21, 22])
    ports.send(other, [101, 102, 59, 60, 61, 62])
    ports.send(hiding, range(23, 65))
    assert [frame.number for frame in held.closed if not frame.released] == [63, 64]
    ports.send(other, [19, 20, 21, 22])
    assert [frame.number for frame in held.closed if not frame.released] == [63, 64]
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    ports.send(other, range(23, 65))
    ports.together(range(65, 111))
    outcome = ports.outcome()
    assert outcome[-48:] == all_matched(range(63, 111))


@pytest.mark.parametrize("first", ["back", "front"])
def test_restart_that_pays_and_answers_keeps_the_held_frame(first):
    # Both sides at 99. The first side's frame 101 is held when the other side's restart at
    # the second 100 pays its count and answers, so frames from 101 on are paired.
    second = other_side(first)
    ports = Ports()
    ports.together(range(97, 100))
    ports.send(first, [100, 99, 100, 101])
    assert ports.owed(second) == 1
    ports.send(second, [100, 99, 100])
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    held = getattr(ports.chip, first)
    assert [frame.number for frame in held.closed if not frame.released] == [101]
    ports.send(second, [101])
    ports.together(range(102, 122))
    outcome = ports.outcome()
    assert outcome[3:6] == [(100, False), (99, False), (100, False)]
    assert outcome[6:] == all_matched(range(101, 122))


@pytest.mark.parametrize("first", ["front", "back"])
def test_restarts_one_apart_answer_each_other(first):
    # Marker 59 of the second side is lost, so its restart has number 61.
    second = other_side(first)
    ports = Ports()
    ports.together(range(97, 101))
    ports.send(first, [59, 60, 61, 62])
    ports.send(second, [None, 60, 61, 62])
    assert getattr(ports.chip, second).restart_number == 61
    assert not ports.chip.front.unanswered and not ports.chip.back.unanswered
    ports.together(range(63, 71))

    # both sides restart to 60 again, the second side first
    ports.send(second, [59, 60, 61, 62])
    assert ports.owed(first) == 1
    ports.send(first, [59, 60, 61, 62])
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    ports.together(range(63, 91))
    ports.together(range(91, 111))
    outcome = ports.outcome()
    assert outcome[-20:] == all_matched(range(91, 111))


@pytest.mark.parametrize("first", ["front", "back"])
def test_restart_into_skipped_numbers_is_no_return(first):
    # Frames of the new numbering carry another time, so a frame matched across the two
    # numberings gives no points and fails the outcome check.
    second = other_side(first)
    ports = Ports()
    ports.together(range(90, 98))
    ports.send(first, [None, 99, 100])
    assert getattr(ports.chip, first).kept == 97
    ports.send(first, [99, 100, 101], time=800)
    assert ports.owed(second) == 1
    ports.send(second, [98, 99, 100])
    ports.send(second, [99, 100, 101], time=800)
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    ports.together(range(102, 111), time=800)
    ports.together(range(111, 131), time=800)
    outcome = ports.outcome()
    assert outcome[-20:] == all_matched(range(111, 131))


@pytest.mark.parametrize("later, owed", [([6, 7], 0), ([1000, 1001], 1)])
@pytest.mark.parametrize("corrupted", ["front", "back"])
def test_two_corrupted_markers_before_passed_withdraw_their_restart(corrupted, later, owed):
    # Marker 1001 reaches the tally of 7 but lies more than 256 after it, so it leaves the
    # restart in place. The other side then owes a restart that no front-end makes, and the
    # case ends there.
    ports = Ports()
    side = getattr(ports.chip, corrupted)
    ports.together(range(1, 4))
    ports.send(corrupted, [1, 2])
    assert ports.owed(other_side(corrupted)) == 1 and side.unanswered
    ports.send(corrupted, later)
    assert ports.owed(other_side(corrupted)) == owed and ports.owed(corrupted) == 0
    assert side.unanswered == bool(owed)
    if owed:
        return
    ports.send(other_side(corrupted), [4, 5, 6, 7])
    ports.together(range(8, 21))
    ports.together(range(21, 41))
    outcome = ports.outcome()
    assert outcome[-20:] == all_matched(range(21, 41))


@pytest.mark.parametrize("markers", [[1000, 1001, 2000, 2001, 8, 9],
                                     [1000, 1001, 2000, 2001, 1500, 1501, 8, 9]])
@pytest.mark.parametrize("corrupted", ["front", "back"])
def test_corrupted_numbers_ahead_are_freed_at_their_markers(corrupted, markers):
    # Markers 2001 and 1501 lie far beyond the tally while 3 is kept, so neither holds a slot
    # and 1501 is no return. In the longer run marker 9 returns below the tally of 11, which
    # the far skip allows.
    ports = Ports()
    side = getattr(ports.chip, corrupted)
    ports.together(range(1, 4))
    ports.send(corrupted, markers[:-2])
    assert not ports.waiting[corrupted]
    assert side.kept == 3 and side.far and side.target == markers[-3]
    assert [frame.number for frame in side.closed if not frame.released] == [1001]
    ports.send(corrupted, markers[-2:])
    assert side.kept is None and [frame.number for frame in side.closed] == [9]
    ports.send(other_side(corrupted), range(4, 10))
    assert not ports.waiting["front"] and not ports.waiting["back"]
    ports.together(range(10, 21))
    ports.together(range(21, 41))
    outcome = ports.outcome()
    start = ports.markers.index(9)
    assert outcome[start:] == all_matched(range(9, 41))


@pytest.mark.parametrize("skipped", ["front", "back"])
def test_near_skip_while_a_number_is_kept_is_held(skipped):
    # Markers 98 and 101 are lost. Marker 103 skips while 97 is kept, 2 after the tally, so
    # its frame waits for the other side like any other.
    ports = Ports()
    side = getattr(ports.chip, skipped)
    ports.together(range(95, 98))
    ports.send(skipped, [None, 99, 100, None, 102, 103, 104])
    assert side.kept == 97 and not side.far and side.target == 100
    assert [frame.number for frame in side.closed if not frame.released] == [100, 103]
    ports.send(other_side(skipped), range(98, 105))
    ports.together(range(105, 121))
    outcome = ports.outcome()
    expected = {"front": [(97, True), (99, False), (100, True), (102, False), (103, True)],
                "back": [(97, True), (98, False), (99, False), (100, True), (101, False),
                         (102, False), (103, True)]}
    assert outcome[2:2 + len(expected[skipped])] == expected[skipped]
    assert outcome[-17:] == all_matched(range(104, 121))


def test_frames_after_a_near_skip_past_a_discarded_run_are_matched():
    ports = Ports()
    ports.send("front", [1, 50, 60, 70, 80, 90, 100, 101, 102, 103])
    assert ports.chip.front.kept == 1 and not ports.chip.front.far
    ports.send("back", [1, 100, 101, 102, 103])
    outcome = ports.outcome()
    assert outcome == ([(1, True)] + [(number, False) for number in range(50, 101, 10)]
                       + all_matched(range(101, 104)))


@pytest.mark.parametrize("first", ["front", "back"])
def test_far_skips_of_both_sides_keep_each_other(first):
    # Each side stands at its kept number 3 for the other, so neither reaches 1001 or 2001,
    # and markers 7 return on both sides. Pairing still reads passed, so the first side's
    # frame 7 meets the other side's corrupted number and is freed.
    corrupted = {"front": [1000, 1001], "back": [2000, 2001]}
    ports = Ports()
    ports.together(range(1, 4))
    ports.send(first, corrupted[first])
    ports.send(other_side(first), corrupted[other_side(first)])
    assert ports.chip.front.kept == 3 and ports.chip.back.kept == 3
    assert ports.chip.reached(ports.chip.front) == 3 and ports.chip.reached(ports.chip.back) == 3
    ports.send(first, [6, 7])
    ports.send(other_side(first), [6, 7])
    assert ports.owed("front") == 0 and ports.owed("back") == 0
    ports.together(range(8, 21))
    ports.together(range(21, 41))
    outcome = ports.outcome()
    assert outcome[:3] == all_matched(range(1, 4))
    assert outcome[3:7] == [(1000, False), (1001, False), (6, False), (7, False)]
    assert outcome[7:] == all_matched(range(8, 41))


@pytest.mark.parametrize("first", ["front", "back"])
def test_restart_of_a_side_owing_two_answers_nothing(first):
    # The second side's first restart to 60 makes the first side's first restart, so only its
    # second restart answers the first side's latest. A third restart of the first side then
    # answers nothing and is owed again.
    second = other_side(first)
    ports = Ports()
    ports.together(range(99, 101))
    ports.send(first, [59, 60, 61, 62, 59, 60, 61, 62])
    assert ports.owed(second) == 2
    ports.send(second, [59, 60, 61, 62])
    assert ports.owed(second) == 1 and getattr(ports.chip, first).unanswered
    ports.send(second, [59, 60])
    assert ports.owed(second) == 0
    assert not ports.chip.front.unanswered and not ports.chip.back.unanswered
    ports.send(second, [61, 62])
    ports.together(range(63, 71))

    ports.send(first, [59, 60, 61, 62])
    assert ports.owed(second) == 1
    ports.send(second, [59, 60, 61, 62])
    ports.together(range(63, 91))
    outcome = ports.outcome()
    assert outcome[-28:] == all_matched(range(63, 91))


def owing_side_withdraws(chip, side, together=False):
    """The other side restarts three times to 100, the side restarts to 10 and to 5, and its
    marker 20 after the unexpected 19 withdraws the restart to 5. With together, the other side
    restarts again in the cycle of marker 20."""
    other = other_side(side)
    for number in (99, 100):
        feed(chip, "front", [number])
        feed(chip, "back", [number])
    feed(chip, other, [99, 100] * 3)
    feed(chip, side, [9, 10, 11, 12, 4, 5, 19])
    assert getattr(chip, side).owed == 1
    if together:
        feed(chip, other, [99])
        step_markers(chip, [(20, 100) if side == "front" else (100, 20)])
    else:
        feed(chip, side, [20])


@pytest.mark.parametrize("together", [False, True])
@pytest.mark.parametrize("side", ["front", "back"])
def test_marker_that_withdraws_a_restart_is_no_hidden_restart(side, together):
    # Marker 20 follows an unexpected marker while the side owes, and it is not after the other
    # side's latest restart number, but it withdraws the restart instead of paying a hidden one.
    # A restart of the other side in its cycle stops the withdrawal and adds one to the count.
    chip = model.Chip()
    owing_side_withdraws(chip, side, together)
    assert getattr(chip, side).owed == 2
    assert getattr(chip, other_side(side)).owed == 0
