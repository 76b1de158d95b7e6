"""Write the top-level test vectors in tests/cases/ from the reference model."""

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

import ossining_model as model
from ossining_model import (BACK_CONFIG_WORDS, BACK_FRAMES_UNMATCHED, BACK_FULL_QUARTER,
                            BACK_OUT_OF_ORDER, BACK_UNEXPECTED_MARKERS, COST_CUT, EPSILON,
                            FRONT_FRAMES_UNMATCHED, FRONT_OUT_OF_ORDER, GAIN_BACK, GAIN_FRONT,
                            OFFSET_HIGH, OFFSET_LOW, REGION_WIDTH, STEREO_SCALE, TIME_WINDOW,
                            WINDOW_OVERFLOW, cluster_word, marker_word, read_word, write_word)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
WORD_LIMIT = 20000
STRIPS = 1024
CENTROIDS = 4 * STRIPS


# cluster physics

def deposit(rng):
    """Charge of one hit: 62 counts plus an exponential tail of mean 22."""
    return min(250, int(62 + rng.expovariate(1 / 22) + rng.gauss(0, 4)))


def clamp(value, low, high):
    return max(low, min(high, value))


def pair(rng, front_centroid, time, low=-4, high=4, charge=None, spread=3):
    """A front cluster and its true back partner, placed at a random point along the strip."""
    charge = deposit(rng) if charge is None else charge
    shift_low = max(4 * low, -front_centroid)
    shift_high = min(4 * high, CENTROIDS - 1 - front_centroid)
    back_centroid = front_centroid + rng.randint(shift_low, shift_high)
    back_time = clamp(time + rng.choice((-1, 0, 0, 0, 1)), 0, 1023)
    front = (front_centroid, clamp(charge + round(rng.gauss(0, spread)), 1, 255), time)
    back = (back_centroid, clamp(charge + round(rng.gauss(0, spread)), 1, 255), back_time)
    return front, back


def noise(rng, low_centroid=0, high_centroid=CENTROIDS - 1):
    return (rng.randint(low_centroid, high_centroid), rng.randint(12, 45), rng.randint(0, 1023))


class Streams:
    """Front and back word lists with the true pairs recorded by word position."""

    def __init__(self):
        self.front = []
        self.back = []
        self.truth = set()

    def front_write(self, address, data):
        self.front.append(write_word(address, data))

    def front_read(self, address):
        self.front.append(read_word(address))

    def frame(self, number, pairs=(), front_noise=(), back_noise=(), front_number=None,
              back_number=None, front_marker=True, back_marker=True, front_inserts=(),
              back_inserts=()):
        """Append one frame to both streams.

        Clusters are sent in strip order. Inserts are (position, word) pairs placed among
        the frame's sorted cluster words before the marker.
        """
        fronts = [(cluster, index) for index, (cluster, _) in enumerate(pairs)]
        fronts += [(cluster, None) for cluster in front_noise]
        backs = [(cluster, index) for index, (_, cluster) in enumerate(pairs)]
        backs += [(cluster, None) for cluster in back_noise]
        front_positions = self.emit(self.front, fronts, front_inserts)
        back_positions = self.emit(self.back, backs, back_inserts)
        for index in range(len(pairs)):
            self.truth.add((front_positions[index], back_positions[index]))
        if front_marker:
            self.front.append(marker_word(number if front_number is None else front_number))
        if back_marker:
            self.back.append(marker_word(number if back_number is None else back_number))

    @staticmethod
    def emit(words, clusters, inserts):
        ordered = sorted(clusters, key=lambda item: item[0][0])
        body = [(cluster_word(*cluster), tag) for cluster, tag in ordered]
        for position, word in sorted(inserts, key=lambda item: -item[0]):
            body.insert(position, (word, None))
        positions = {}
        for word, tag in body:
            if tag is not None:
                positions[tag] = len(words)
            words.append(word)
        return positions


def sorted_words(clusters):
    return [cluster_word(*cluster) for cluster in sorted(clusters)]


# frame contents

def uniform_frame(rng, clusters=512, true_pairs=480, low=-4, high=4, quarter=None):
    """Pairs and noise spread uniformly over the strips (or one quarter) and the frame."""
    first = 0 if quarter is None else 1024 * quarter
    last = CENTROIDS - 1 if quarter is None else first + 1023
    pairs = []
    while len(pairs) < true_pairs:
        front, back = pair(rng, rng.randint(first, last), rng.randint(0, 1023), low, high)
        if first <= back[0] <= last:
            pairs.append((front, back))
    front_noise = [noise(rng, first, last) for _ in range(clusters - true_pairs)]
    back_noise = [noise(rng, first, last) for _ in range(clusters - true_pairs)]
    return pairs, front_noise, back_noise


def one_cluster_frame(rng, ghost_share=0.15):
    """One front cluster and its partner in each 8-strip region, some near a neighbour's time."""
    pairs = []
    time = rng.randint(0, 1023)
    for region in range(STRIPS // 8):
        if rng.random() < ghost_share:
            time = clamp(time + rng.randint(-2, 2), 0, 1023)
        else:
            time = rng.randint(0, 1023)
        pairs.append(pair(rng, 4 * (8 * region + rng.randint(0, 7)) + rng.randint(0, 3), time))
    return pairs


def full_group(rng, region):
    """Eight fronts, one on each strip of a region, within three crossings, with partners."""
    start = rng.randint(0, 1019)
    pairs = []
    for strip in range(8):
        centroid = 4 * (8 * region + strip) + rng.randint(0, 3)
        pairs.append(pair(rng, centroid, start + rng.randint(0, 2)))
    return pairs


def full_group_frame(rng):
    pairs = []
    for region in range(0, STRIPS // 8, 2):
        pairs += full_group(rng, region)
    return pairs


def unbalanced_group(rng, region, ghost_heavy):
    """Eight fronts and six of their partners, all on one crossing with nearly one charge, or
    spread like the workload's full groups. Returns the pairs and the two fronts left alone."""
    if ghost_heavy:
        charge = rng.randint(70, 120)
        time = rng.randint(0, 1023)
        pairs = []
        for strip in range(8):
            centroid = 4 * (8 * region + strip) + rng.randint(0, 3)
            pairs.append(pair(rng, centroid, time, charge=charge, spread=2))
    else:
        pairs = full_group(rng, region)
    kept = sorted(rng.sample(range(8), 6))
    return [pairs[i] for i in kept], [pairs[i][0] for i in range(8) if i not in kept]


# cases

def case_smoke(rng):
    streams = Streams()
    for number in range(1, 4):
        pairs, front_noise, back_noise = uniform_frame(rng, clusters=12, true_pairs=10)
        streams.frame(number, pairs, front_noise, back_noise[:1])
    return streams


def case_workload(rng):
    streams = Streams()
    for number in range(1, 25):
        streams.frame(number, one_cluster_frame(rng))
    for number in range(25, 29):
        streams.frame(number, full_group_frame(rng))
    return streams


def case_regions32(rng):
    streams = Streams()
    streams.front_write(REGION_WIDTH, 2)
    for number in range(1, 21):
        streams.frame(number, one_cluster_frame(rng))
    return streams


def case_uniform(rng):
    streams = Streams()
    for number in range(1, 11):
        streams.frame(number, *uniform_frame(rng))
    return streams


def case_markers(rng):
    streams = Streams()

    def clean(number, **options):
        pairs, front_noise, back_noise = uniform_frame(rng, clusters=24, true_pairs=20)
        streams.frame(number, pairs, front_noise, back_noise, **options)

    for number in range(1, 5):
        clean(number)
    clean(5, front_marker=False)
    for number in range(6, 10):
        clean(number)
    clean(10, front_number=74)
    for number in range(11, 16):
        clean(number)
    clean(16, back_marker=False)
    for number in range(17, 21):
        clean(number)
    return streams


def case_config(rng):
    streams = Streams()

    def frame(number, front_inserts=(), back_inserts=(), late=0, **options):
        pairs, front_noise, back_noise = uniform_frame(rng, clusters=40, true_pairs=36, **options)
        for index in range(late):
            front, back = pairs[index]
            pairs[index] = (front, (back[0], back[1], clamp(front[2] + 3, 0, 1023)))
        streams.frame(number, pairs, front_noise, back_noise, front_inserts=front_inserts,
                      back_inserts=back_inserts)

    # frame 1 at reset values, one configuration word on the back port
    streams.front_read(COST_CUT)
    frame(1, front_inserts=[(20, read_word(REGION_WIDTH))],
          back_inserts=[(5, write_word(COST_CUT, 10))])

    # right after marker 1: cut and epsilon for frame 2, then gains written mid-frame 2
    streams.front_write(COST_CUT, 40)
    streams.front_write(EPSILON, 0)
    streams.front_write(model.LANE_ENABLE, 0)
    streams.front_read(COST_CUT)
    streams.front_read(EPSILON)
    frame(2, front_inserts=[(20, write_word(GAIN_FRONT + 1, 0xC0)),
                            (21, write_word(GAIN_BACK + 2, 0x50)),
                            (22, read_word(GAIN_BACK + 2))])

    # offsets and 16-strip regions from frame 3, with a front cluster out of order
    streams.front_write(OFFSET_LOW, 0xFD)
    streams.front_write(OFFSET_HIGH, 0x05)
    streams.front_write(REGION_WIDTH, 1)
    frame(3, front_inserts=[(30, cluster_word(8, 90, 100))], late=6, low=-3, high=5)

    # every lane enabled again, then time window, scale and epsilon written mid-frame 4
    streams.front_write(model.LANE_ENABLE, 0xFFFF)
    frame(4, front_inserts=[(10, write_word(TIME_WINDOW, 0xFC02)),
                            (11, write_word(STEREO_SCALE, 80)),
                            (12, write_word(EPSILON, 3)),
                            (38, read_word(TIME_WINDOW)),
                            (39, read_word(STEREO_SCALE))], late=6, low=-3, high=5)

    # gains back to unity, 32-strip regions and the largest cut from frame 5
    streams.front_write(GAIN_FRONT + 1, 0x80)
    streams.front_write(GAIN_BACK + 2, 0x80)
    streams.front_write(REGION_WIDTH, 0xFFF3)
    streams.front_write(COST_CUT, 0x3FF)
    frame(5, low=-3, high=5)
    frame(6, low=-3, high=5)

    # every register, then clear counters and read them again
    # lane_enable (0x0F) is left out because its reset value depends on LANES, and
    # back_passed (0x1B) because its value here depends on the back port's skew.
    for address in list(range(0x00, 0x0F)) + list(range(0x10, 0x1B)) + [0x1C, 0x1F, 0xFF]:
        streams.front_read(address)
    streams.front_write(model.FRONT_OUT_OF_ORDER, 0x1234)
    streams.front_write(model.BACK_CONFIG_WORDS, 0)
    streams.front_write(COST_CUT, 200)
    streams.front_read(model.FRONT_OUT_OF_ORDER)
    streams.front_read(model.BACK_CONFIG_WORDS)
    frame(7, low=-3, high=5)
    frame(8, low=-3, high=5)
    return streams


def case_dense(rng):
    streams = Streams()
    streams.front_write(REGION_WIDTH, 1)

    # 10 fronts and 3 backs in the 16-strip region 160 to 175, all on one crossing
    front_charges = [80, 120, 95, 60, 100, 140, 70, 85, 110, 90]
    fronts = [(4 * (164 + index // 2) + 2 * (index % 2), charge, 300)
              for index, charge in enumerate(front_charges)]
    backs = [(660, 81, 300), (665, 99, 300), (670, 111, 300)]
    partners = [(fronts[0], backs[0]), (fronts[4], backs[1]), (fronts[8], backs[2])]
    lonely = [front for front in fronts if all(front is not p[0] for p in partners)]
    background, _, _ = uniform_frame(rng, clusters=20, true_pairs=20)
    background = [p for p in background if not 4 * 140 <= p[0][0] < 4 * 196]
    streams.frame(1, partners + background, front_noise=lonely)

    # back strip 334 lies in the windows of regions 320 and 336
    shared_back = (4 * 334 + 2, 100, 500)
    left = (4 * 333 + 1, 101, 500)
    right = (4 * 336 + 3, 99, 500)
    alone = pair(rng, 4 * 488 + 2, 700)
    streams.frame(2, [(left, shared_back), alone], front_noise=[right])

    pairs, front_noise, back_noise = uniform_frame(rng, clusters=30, true_pairs=28)
    streams.frame(3, pairs, front_noise, back_noise)
    return streams


def case_samequarter(rng):
    streams = Streams()
    for number in range(1, 7):
        streams.frame(number, *uniform_frame(rng, quarter=2))
    return streams


def case_order(rng):
    streams = Streams()

    # out-of-order words on both sides
    pairs, front_noise, back_noise = uniform_frame(rng, clusters=64, true_pairs=60)
    streams.frame(1, pairs, front_noise, back_noise,
                  front_inserts=[(40, cluster_word(40, 80, 10)),
                                 (50, cluster_word(4 * 200, 80, 10))],
                  back_inserts=[(30, cluster_word(4, 70, 20))])

    # 513 front clusters in quarter 0; the last in strip order is dropped as full, and a
    # cluster behind it is both out of order and beyond the full quarter
    pairs, front_noise, _ = uniform_frame(rng, clusters=512, true_pairs=480, quarter=0)
    front_noise.append((1023, 30, 600))
    streams.frame(2, pairs, front_noise, front_inserts=[(513, cluster_word(4 * 5, 40, 7))])

    # 513 back clusters in quarter 3
    pairs, _, back_noise = uniform_frame(rng, clusters=513, true_pairs=400, quarter=3)
    streams.frame(3, pairs, (), back_noise)

    for number in range(4, 7):
        pairs, front_noise, back_noise = uniform_frame(rng, clusters=40, true_pairs=36)
        streams.frame(number, pairs, front_noise, back_noise)
    for address in range(0x10, 0x14):
        streams.front_read(address)
    pairs, front_noise, back_noise = uniform_frame(rng, clusters=40, true_pairs=36)
    streams.frame(7, pairs, front_noise, back_noise)
    return streams


def case_auction(rng):
    streams = Streams()

    # front charges 100, 100, 110 against back 100, 100, one crossing, region 96 to 103
    fronts = [(4 * 100, 100, 500), (4 * 101, 100, 500), (4 * 102, 110, 500)]
    backs = [(4 * 100 + 2, 100, 500), (4 * 102 + 2, 100, 500)]
    background, _, _ = uniform_frame(rng, clusters=30, true_pairs=30)
    background = [p for p in background if not 4 * 88 <= p[0][0] < 4 * 112
                  and not 4 * 88 <= p[1][0] < 4 * 112]
    streams.frame(1, list(zip(fronts[:2], backs)) + background, front_noise=fronts[2:])

    # 8x6 groups in every fourth region, ghost-heavy in frame 2, spread in frame 3
    for number in (2, 3):
        pairs = []
        alone = []
        for region in range(number % 2, STRIPS // 8, 4):
            kept, fronts_alone = unbalanced_group(rng, region, number == 2)
            pairs += kept
            alone += fronts_alone
        streams.frame(number, pairs, front_noise=alone)

    pairs, front_noise, back_noise = uniform_frame(rng, clusters=40, true_pairs=36)
    streams.frame(4, pairs, front_noise, back_noise)
    return streams


def case_gainskew(rng):
    streams = Streams()
    streams.front_write(COST_CUT, 30)

    def frame(number):
        pairs = []
        for _ in range(40):
            charge = rng.randint(150, 250)
            front, back = pair(rng, rng.randint(4 * 260, 4 * 500), rng.randint(0, 1023),
                               charge=charge, spread=2)
            back = (back[0], clamp(round(back[1] * 0.8), 1, 255), back[2])
            pairs.append((front, back))
        plain, _, _ = uniform_frame(rng, clusters=20, true_pairs=20, quarter=0)
        streams.frame(number, pairs + plain)

    frame(1)
    frame(2)
    streams.front_write(GAIN_BACK + 1, 0xA0)
    for number in range(3, 7):
        frame(number)
    return streams



def case_corners(rng):
    streams = Streams()

    # pairs exactly at both ends of the crossing range and the time window, and a back
    # cluster one quarter strip beyond each end, for every region width
    settings = [(0, -4, 4, 4), (0, -2, 6, 3), (1, -3, 5, 4), (1, -7, 1, 2),
                (2, -4, 4, 6), (2, 0, 8, 1), (0, -8, -1, 5), (2, -6, 3, 0)]
    for number, (code, low, high, window) in enumerate(settings, start=1):
        streams.front_write(REGION_WIDTH, code)
        streams.front_write(OFFSET_LOW, low & 0xFF)
        streams.front_write(OFFSET_HIGH, high & 0xFF)
        streams.front_write(TIME_WINDOW, window)
        width = (8, 16, 32, 32)[code]
        count = STRIPS // width
        step = {8: 4, 16: 2, 32: 1}[width]
        edges = {256 // width * q + side for q in (1, 2, 3) for side in (-1, 0)}
        regions = sorted(set(range(number % step, count, step)) | edges)
        spacing = 1000 // len(regions)
        pairs = []
        back_noise = []
        for index, region in enumerate(regions):
            base = region * width
            time = 10 + spacing * index
            charge = rng.randint(60, 150)
            last = 4 * (base + width) - 1
            first = 4 * base
            if last + 4 * high + 1 < CENTROIDS:
                pairs.append(((last, charge, time), (last + 4 * high, charge + 1, time + window)))
                back_noise.append((last + 4 * high + 1, charge, time))
            if first + 4 * low - 1 >= 0:
                pairs.append(((first, charge + 3, time), (first + 4 * low, charge + 2, time - window)))
                back_noise.append((first + 4 * low - 1, charge + 3, time))
        streams.frame(number, pairs, (), back_noise)
    return streams


def cut_frame(rng, width, regions, first_region, low, high):
    """Consecutive regions of 9 to 16 front clusters in the low half of each region, with
    back partners, on a time band of their own."""
    pairs = []
    front_noise = []
    spacing = 1000 // regions
    for index in range(regions):
        base = (first_region + index) * width
        time = 10 + spacing * index
        members = rng.randint(9, 16)
        for member in range(members):
            centroid = 4 * base + rng.randint(0, 2 * width - 1)
            front = (centroid, rng.randint(50, 200), time + rng.randint(0, 2))
            if member >= 8 or rng.random() < 0.5:
                shift = rng.randint(4 * low, min(4 * high, 4 * low + 8))
                back_centroid = clamp(centroid + shift, 0, CENTROIDS - 1)
                back = (back_centroid, clamp(front[1] + rng.randint(-3, 3), 1, 255), front[2])
                pairs.append((front, back))
            else:
                front_noise.append(front)
    return pairs, front_noise


def case_cutting(rng):
    streams = Streams()
    plans = [(0, 36, 20, -4, 4), (1, 30, 10, -4, 4), (2, 28, 2, -4, 4),
             (0, 36, 70, -2, 6), (1, 30, 30, -6, 2), (2, 28, 3, -3, 5)]
    for number, (code, regions, first_region, low, high) in enumerate(plans, start=1):
        streams.front_write(REGION_WIDTH, code)
        streams.front_write(OFFSET_LOW, low & 0xFF)
        streams.front_write(OFFSET_HIGH, high & 0xFF)
        width = (8, 16, 32)[code]
        pairs, front_noise = cut_frame(rng, width, regions, first_region, low, high)
        while len(pairs) + len(front_noise) > 500:
            pairs.pop()
        streams.frame(number, pairs, front_noise)
    return streams


def case_nine(rng):
    streams = Streams()
    for number in range(1, 7):
        pairs = []
        for index in range(56):
            region = index * STRIPS // 8 // 56
            time = 3 + 18 * index
            for _ in range(9):
                centroid = 4 * (8 * region + rng.randint(0, 7)) + rng.randint(0, 3)
                pairs.append(pair(rng, centroid, time + rng.randint(0, 2)))
        streams.frame(number, pairs)
    return streams


def case_trailers(rng):
    streams = Streams()

    def clean(number, clusters=30, **options):
        pairs, front_noise, back_noise = uniform_frame(rng, clusters=clusters,
                                                       true_pairs=clusters - 4)
        streams.frame(number, pairs, front_noise, back_noise, **options)

    # front frames 2 to 7 close with unexpected markers, back frame 2 with one
    clean(1, clusters=60)
    for number, marker in enumerate((50, 60, 70, 80, 90, 100), start=2):
        clean(number, clusters=6, front_number=marker, back_marker=(number == 2),
              back_number=100)
    for number in range(101, 104):
        clean(number)
    return streams


def case_passed(rng):
    streams = Streams()

    # front marker 12 lost, so 13 is unexpected and back 12 and 13 are freed by 14
    for number in range(10, 16):
        pairs, front_noise, back_noise = uniform_frame(rng, clusters=24, true_pairs=20)
        streams.frame(number, pairs, front_noise, back_noise, front_marker=(number != 12))
    return streams


def case_counters(rng):
    streams = Streams()

    # out of order and full quarter on both sides, no pairs
    fronts = [(4 * 100, 40, 10), (4 * 50, 40, 10)]
    fronts += [(4 * rng.randint(100, 255), 40, rng.randint(0, 1023)) for _ in range(512)]
    backs = [(4 * 700, 40, 10), (4 * 650, 40, 10), (4 * 600, 40, 10)]
    backs += [(4 * rng.randint(768, 1023), 40, rng.randint(0, 1023)) for _ in range(513)]
    for words, clusters in ((streams.front, fronts), (streams.back, backs)):
        head = [cluster_word(*cluster) for cluster in clusters[:len(clusters) - 512 - (words is streams.back)]]
        tail = sorted(clusters[len(head):])
        words += head + [cluster_word(*cluster) for cluster in tail]
    streams.front.append(marker_word(1))
    streams.back.append(marker_word(1))

    # ten back clusters that may pair with one front, and configuration words on the back port
    backs = [(4 * 400 + 3 * index, 100 + index, 300) for index in range(10)]
    streams.frame(2, [((4 * 402, 100, 300), backs[0])], back_noise=backs[1:],
                  back_inserts=[(2, write_word(COST_CUT, 5)), (4, read_word(COST_CUT)),
                                (6, write_word(EPSILON, 2))])

    # unexpected markers on both sides and frames freed unmatched
    streams.frame(3, *uniform_frame(rng, clusters=10, true_pairs=8), front_number=7)
    streams.frame(8, *uniform_frame(rng, clusters=10, true_pairs=8), back_number=20)
    streams.frame(9, *uniform_frame(rng, clusters=10, true_pairs=8), back_number=21)
    streams.frame(21, *uniform_frame(rng, clusters=10, true_pairs=8))
    streams.frame(22, *uniform_frame(rng, clusters=10, true_pairs=8))
    return streams


def case_cutwrite(rng):
    """A short frame with a cut write opens in the slot of the oldest frame while a lane still
    matches that frame's last group."""
    streams = Streams()

    # frame 1: one full group of 8 fronts and 8 backs at costs 25 to 120, and back noise far
    # above it so that the back marker, and with it the matching, comes after every front word
    region = 20
    time = 400
    pairs = []
    for strip in range(8):
        charge = rng.randint(60, 120)
        front = (4 * (8 * region + strip) + rng.randint(0, 3), charge, time + rng.randint(0, 1))
        back_centroid = clamp(front[0] + rng.randint(-16, 16), 0, CENTROIDS - 1)
        back = (back_centroid, clamp(charge + rng.choice((-1, 1)) * rng.randint(25, 120), 1, 255),
                time + rng.randint(0, 1))
        pairs.append((front, back))
    back_noise = [(4 * rng.randint(8 * region + 40, 1000), rng.randint(12, 45), rng.randint(0, 1023))
                  for _ in range(24)]
    streams.frame(1, pairs, back_noise=back_noise)

    # frame 2: one pair at cost 50
    streams.frame(2, [((4 * 300 + 1, 100, 50), (4 * 301 + 2, 150, 50))])

    # frame 3: the cut write, a pair under the new cut and one over it
    streams.front_write(COST_CUT, 20)
    streams.frame(3, [((4 * 500, 100, 60), (4 * 501, 110, 60)),
                      ((4 * 600, 100, 70), (4 * 601, 150, 70))])

    # frame 4 keeps the new cut
    streams.frame(4, [((4 * 700, 100, 80), (4 * 700 + 2, 115, 80)),
                      ((4 * 800, 100, 90), (4 * 800 + 2, 140, 90))])
    return streams


def short_group(rng, region, time, cut):
    """Fronts on one crossing, partners for all but one of them, and the rest of eight backs
    in the window at charges that differ from every front by at least the cut."""
    while True:
        fronts = sorted((4 * (8 * region) + rng.randint(0, 31), rng.randint(80, 120), time)
                        for _ in range(rng.randint(2, 8)))
        pairs = []
        for index in rng.sample(range(len(fronts)), len(fronts) - 1):
            front = fronts[index]
            centroid = clamp(front[0] + rng.randint(-8, 8), 4 * (8 * region - 4),
                             4 * (8 * region + 12) - 1)
            pairs.append((front, (centroid, front[1] + rng.randint(1 - cut, cut - 1), time)))
        front_noise = [front for front in fronts if all(front is not p[0] for p in pairs)]
        back_noise = [(4 * (8 * region - 4) + rng.randint(0, 63),
                       rng.choice((rng.randint(1, 40), rng.randint(170, 255))), time)
                      for _ in range(8 - len(pairs))]
        backs = [p[1] for p in pairs] + back_noise
        if all(any(abs(back[0] - front[0]) <= 16 for front in fronts) for back in backs):
            return pairs, front_noise, back_noise


def case_shortgroups(rng):
    streams = Streams()
    cut = 30
    streams.front_write(COST_CUT, cut)

    # Each frame starts on one lane: lane 2, then 1, then lane 0 for the whole last frame.
    # Every group has eight backs, partners for all fronts but one and the rest at charges
    # a cut or more away from every front, so a wrong can-pair flag changes its start.
    for number, lanes in ((1, 4), (2, 2), (3, 1)):
        streams.front_write(model.LANE_ENABLE, lanes)
        pairs = []
        front_noise = []
        back_noise = []

        # Fronts 1 and 2 can pair only with back A, both at cost 20, and front 3 with back F.
        # Back H in slot 7 is in reach of front 3 at 80, above the cut. With A and F the only
        # columns that can pair this is a short group, whose start puts front 2 on A. A
        # can-pair flag set for H gives the plain start, which puts front 1 on A.
        fronts = [(4 * 97 + 3, 100, 500), (4 * 100, 100, 500), (4 * 101 + 3, 140, 508)]
        backs = [(4 * 97, 120, 500), (4 * 97 + 1, 200, 500), (4 * 98 + 3, 200, 500),
                 (4 * 99 + 3, 200, 500), (4 * 100 + 3, 200, 508), (4 * 102 + 2, 120, 508),
                 (4 * 102 + 3, 100, 508), (4 * 103 + 1, 60, 508)]
        pairs += [(fronts[1], backs[0]), (fronts[2], backs[5])]
        front_noise.append(fronts[0])
        back_noise += backs[1:5] + backs[6:]

        for index, region in enumerate(range(2, STRIPS // 8, 4)):
            group = short_group(rng, region, 10 + 30 * index, cut)
            pairs += group[0]
            front_noise += group[1]
            back_noise += group[2]
        streams.frame(number, pairs, front_noise, back_noise)
    return streams


def case_clearmeet(rng):
    """Counters cleared in mid-traffic. Word n of the front stream and word n of the back
    stream take one cycle, so a clear on the front port meets a drop on the back port."""
    streams = Streams()

    def in_step(front, back):
        assert len(front) == len(back)
        streams.front += front
        streams.back += back

    def true_pairs(pairs, front_start, back_start):
        for front, back in pairs:
            streams.truth.add((streams.front.index(cluster_word(*front), front_start),
                               streams.back.index(cluster_word(*back), back_start)))

    front_low = cluster_word(0, 40, 10)
    back_low = cluster_word(0, 40, 20)
    back_config = write_word(COST_CUT, 5)

    # frame 1: out-of-order drops on both sides and back configuration words around the
    # clears of their counters, two of which meet a drop
    pairs, _, _ = uniform_frame(rng, clusters=40, true_pairs=40)
    fronts = sorted_words(pair[0] for pair in pairs)
    backs = sorted_words(pair[1] for pair in pairs)
    in_step(fronts[:20], backs[:20])
    in_step([front_low, write_word(FRONT_OUT_OF_ORDER, 0x5A5A), front_low,
             write_word(BACK_OUT_OF_ORDER, 0), write_word(BACK_CONFIG_WORDS, 0xFFFF),
             read_word(FRONT_OUT_OF_ORDER), read_word(BACK_OUT_OF_ORDER),
             read_word(BACK_CONFIG_WORDS)],
            [back_low, back_config, backs[20], back_low, back_config, back_config, backs[21],
             back_low])
    in_step(fronts[20:], backs[22:] + [back_config, back_config])
    in_step([marker_word(1)], [marker_word(1)])
    true_pairs(pairs, 0, 0)

    # frame 2: back quarter 3 fills, and its clear meets the fifth of nine drops beyond it, so
    # that a few words of skew between the ports still leave a drop in its cycle; the fronts
    # stay more than a window below quarter 3, so no back cluster pairs
    fronts = sorted_words((4 * rng.randint(0, 759) + rng.randint(0, 3), rng.randint(12, 45),
                           rng.randint(0, 1023)) for _ in range(520))
    backs = sorted_words((4 * rng.randint(768, 1023) + rng.randint(0, 3), rng.randint(12, 45),
                          rng.randint(0, 1023)) for _ in range(512))
    back_beyond = [cluster_word(4 * 1023 + 3, 30, time) for time in range(100, 1000, 100)]
    in_step(fronts[:516], backs + back_beyond[:4])
    in_step([write_word(BACK_FULL_QUARTER, 0)] + fronts[516:], back_beyond[4:])
    in_step([marker_word(2)], [marker_word(2)])

    # frame 3 behind a read of the full-quarter count, then every counter
    pairs, _, _ = uniform_frame(rng, clusters=10, true_pairs=10)
    start = len(streams.front)
    in_step([read_word(BACK_FULL_QUARTER)] + sorted_words(pair[0] for pair in pairs),
            sorted_words(pair[1] for pair in pairs) + [back_config])
    in_step([marker_word(3)], [marker_word(3)])
    true_pairs(pairs, start, start)
    for address in range(0x10, 0x1A):
        streams.front_read(address)
    return streams


def case_clearstall(rng):
    """Clears that meet counter events whose cycle the core sets: the dispatcher counting out
    window overflow, backlogs that both writers start to drain in one cycle, and front frames
    freed one a cycle."""
    streams = Streams()
    filler = write_word(EPSILON, 1)

    # frame 1: eight regions of eight fronts, each with 72 backs in its window that may pair,
    # so that the dispatcher counts out window overflow in long runs. Fronts out of strip
    # order, dropped at once, keep the two ports in step up to marker 1.
    pairs = []
    backs = []
    for region in range(10, 128, 16):
        group = full_group(rng, region)
        time = group[0][0][2]
        pairs += group
        backs += [(4 * (8 * region - 4) + rng.randint(0, 63), rng.randint(30, 200),
                   time + rng.randint(0, 2)) for _ in range(64)]
    streams.frame(1, pairs, back_noise=backs, front_marker=False, back_marker=False)
    streams.front += [cluster_word(rng.randint(0, 39), 40, rng.randint(0, 1023))
                      for _ in range(len(streams.back) - len(streams.front))]
    streams.front.append(marker_word(1))
    streams.back.append(marker_word(1))

    # frame 2: a clear of the overflow count in every other front word while it is counted out
    pairs = [pair(rng, 4 * 8 * region + rng.randint(0, 31), rng.randint(0, 1023))
             for region in range(2, 128, 8)]
    body = [write_word(WINDOW_OVERFLOW, 0), filler] * 64
    body[1::8] = sorted_words(front for front, _ in pairs)
    streams.front += body
    streams.back += sorted_words(back for _, back in pairs)
    streams.front.append(marker_word(2))
    streams.back.append(marker_word(2))

    # frame 3: 24 full groups keep the lanes busy for several hundred cycles after marker 3,
    # and frame 4 takes the other slots, so both writers wait after marker 4 until frame 3's
    # slots are freed in one cycle. Each then drains its backlog, and word n of one meets
    # word n of the other.
    streams.frame(3, [pair for region in range(2, 98, 4) for pair in full_group(rng, region)])
    streams.frame(4, [pair(rng, 4 * 8 * 60, 500)])

    # frame 5: back drops, back configuration words and unexpected back markers at the head of
    # the backlogs, with clears of their counters on the front; the last marker makes 5 the
    # expected number again
    back = [cluster_word(4 * 1000, 50, 10)]
    back += [cluster_word(4 * rng.randint(0, 999), 40, rng.randint(0, 1023)) for _ in range(12)]
    back += [write_word(COST_CUT, 5)] * 12
    back += [marker_word(number) for number in (50, 60, 70, 80, 90, 4)]
    front = [filler] * 25
    front[3:11:2] = [write_word(BACK_OUT_OF_ORDER, 0)] * 4
    front[15:23:2] = [write_word(BACK_CONFIG_WORDS, 0)] * 4
    front += [write_word(BACK_UNEXPECTED_MARKERS, 0), write_word(BACK_FRAMES_UNMATCHED, 0)] * 6
    streams.front += front
    streams.back += back
    streams.frame(5, [pair(rng, 4 * 8 * 70, 600), pair(rng, 4 * 8 * 90, 700)])

    # Front frame 6 waits for its back side with five front frames closed by unexpected markers
    # behind it and the accepted frame 7, which holds the other slot, so the front writer
    # stalls with clears of front_frames_unmatched behind it. The back side loses marker 6, so
    # its marker 7 is unexpected and 8 passes both held front frames: the seven are freed one
    # a cycle, the first frees a slot, and the writer drains the clears in the same cycles.
    pairs = [pair(rng, 4 * 8 * region + rng.randint(0, 31), 300 + region)
             for region in range(20, 100, 20)]
    streams.front += sorted_words(front for front, _ in pairs)
    streams.front += [marker_word(number) for number in (6, 70, 80, 90, 100, 6, 7)]
    streams.front += [write_word(FRONT_FRAMES_UNMATCHED, 0)] * 8
    streams.back += sorted_words([back for _, back in pairs]
                                 + [noise(rng, 4 * 8 * 100, CENTROIDS - 1) for _ in range(60)])
    streams.back += [marker_word(7), marker_word(8)]
    streams.front.append(marker_word(8))
    streams.frame(9, [pair(rng, 4 * 8 * 40, 800), pair(rng, 4 * 8 * 110, 900)])

    # counters that the timing leaves alone
    for address in (FRONT_OUT_OF_ORDER, model.FRONT_FULL_QUARTER, BACK_FULL_QUARTER,
                    model.FRONT_UNEXPECTED_MARKERS, model.FRONT_PASSED):
        streams.front_read(address)
    return streams


def case_overflow(rng):
    """One region of 19 and then 40 groups whose window holds 240 back clusters that may pair,
    so that thousands of back clusters are counted as window overflow in one frame."""
    streams = Streams()
    streams.front_write(OFFSET_LOW, 0x81)
    streams.front_write(OFFSET_HIGH, 108)
    streams.front_write(TIME_WINDOW, 1023)
    backs = [(4 * (817 + index * 207 // 240), 100, 5) for index in range(240)]

    # Each count is read as the first word of front frame k + 2, the first read that must see
    # all of frame k's overflow. The first count is cleared after its read.
    for first, groups in ((1, 19), (4, 40)):
        fronts = [(4 * (944 + index // groups), 100, 5) for index in range(8 * groups)]
        streams.frame(first, front_noise=fronts, back_noise=backs)
        streams.frame(first + 1)
        streams.front_read(WINDOW_OVERFLOW)
        if first == 1:
            streams.front_write(WINDOW_OVERFLOW, 0)
        streams.frame(first + 2)
    return streams

CASES = {
    "smoke": (case_smoke, 101, "three small frames at reset settings"),
    "workload": (case_workload, 102, "24 one-cluster frames, then 4 full-group frames"),
    "regions32": (case_regions32, 103, "20 one-cluster frames at 32-strip regions"),
    "uniform": (case_uniform, 104, "10 uniform frames of 512 clusters a side, 480 true pairs"),
    "markers": (case_markers, 105, "front marker 5 lost, 74 for 10, back marker 16 lost"),
    "config": (case_config, 106, "settings written after markers and mid-frame, reads, "
                                 "lane enable 0"),
    "dense": (case_dense, 107, "10 fronts and 3 backs in one region, a back in two windows"),
    "samequarter": (case_samequarter, 108, "6 full frames with every cluster in quarter 2"),
    "order": (case_order, 109, "out-of-order clusters, 513 clusters in one quarter on each side"),
    "auction": (case_auction, 110, "the F1/F2/F3 group and 8x6 groups, ghost-heavy and spread"),
    "gainskew": (case_gainskew, 111, "back gain of quarter 1 written right after marker 2"),
    "corners": (case_corners, 112, "pairs at both ends of the crossing range and time window"),
    "cutting": (case_cutting, 113, "consecutive regions of 9 to 16 fronts at every width"),
    "nine": (case_nine, 114, "6 frames of 56 regions of 9 front clusters"),
    "trailers": (case_trailers, 115, "six front frames in a row closed by unexpected markers"),
    "passed": (case_passed, 116, "front marker 12 lost, back 12 and 13 freed by front 14"),
    "counters": (case_counters, 117, "every status counter above zero"),
    "cutwrite": (case_cutwrite, 118, "a cut write in a short frame that opens while a lane "
                                     "still matches the oldest frame"),
    "shortgroups": (case_shortgroups, 119, "groups of eight backs, one partner short of their "
                                           "fronts, the other backs at or above the cut"),
    "clearmeet": (case_clearmeet, 120, "counters cleared in mid-traffic, clears that meet a "
                                       "drop in their cycle"),
    "clearstall": (case_clearstall, 121, "clears that meet overflow, back drops, back markers "
                                         "and freed front frames, timed by the core"),
    "overflow": (case_overflow, 122, "window overflow of 4327 and 9100 back clusters in one "
                                     "frame, read in frame k + 2"),
}

# The bench plays these cases with both ports in step, so word n of each stream reaches the
# chip in one cycle. The model runs them the same way, and the counters on which a clear meets
# an event are left out of the interleaving check, since their reads rest on that timing.
IN_STEP = {"clearmeet"}

# Counters on which these cases make an event meet a clearing write in a cycle that the core
# sets. Their final values depend on that timing, so they are left out of the interleaving
# check and never read after such a clear. The status counter run's probe checks the meets.
CORE_TIMED = {"clearstall": {BACK_OUT_OF_ORDER, BACK_UNEXPECTED_MARKERS, FRONT_FRAMES_UNMATCHED,
                             BACK_FRAMES_UNMATCHED, WINDOW_OVERFLOW, BACK_CONFIG_WORDS}}


def info_lines(seed, streams, chip):
    words = chip.output
    trailers = [model.decode_trailer(w) for w in words if model.word_kind(w) == "trailer"]
    found = 0
    for group in chip.groups:
        for point in group.points:
            found += (point.front.source, point.back.source) in streams.truth
    facts = [
        ("seed", seed),
        ("front_words", len(streams.front)),
        ("back_words", len(streams.back)),
        ("output_words", len(words)),
        ("frames", len(trailers)),
        ("frames_unmatched", sum(t["unmatched"] for t in trailers)),
        ("points", sum(model.word_kind(w) == "point" for w in words)),
        ("registers", sum(model.word_kind(w) == "register" for w in words)),
        ("first_frame", trailers[0]["number"] if trailers else 0),
        ("last_frame", trailers[-1]["number"] if trailers else 0),
        ("groups", len(chip.groups)),
        ("groups_full", sum(len(g.fronts) == 8 and len(g.backs) == 8 for g in chip.groups)),
        ("auction_iterations_max", max((g.iterations for g in chip.groups), default=0)),
        ("groups_at_limit", sum(g.at_limit for g in chip.groups)),
        ("true_pairs", len(streams.truth)),
        ("true_pairs_found", found),
    ]
    for address, counter in sorted(model.COUNTER_NAMES.items()):
        facts.append((counter, chip.counters[address]))
    facts.append(("front_passed", chip.register(model.FRONT_PASSED)))
    facts.append(("back_passed", chip.register(model.BACK_PASSED)))
    return [f"{key} {value}" for key, value in facts]


def build(name, directory):
    function, seed, _ = CASES[name]
    streams = function(random.Random(seed))
    for side, words in (("front", streams.front), ("back", streams.back)):
        if len(words) > WORD_LIMIT:
            raise SystemExit(f"{name}: {len(words)} {side} words, above {WORD_LIMIT}")

    chip = model.run(streams.front, streams.back)
    if chip.pending() or chip.front_stalled or chip.back_stalled:
        raise SystemExit(f"{name}: {chip.pending()} frames unresolved at the end")
    timed = set(CORE_TIMED.get(name, ()))
    if name in IN_STEP:
        stepped = model.run_in_step(streams.front, streams.back)
        if stepped is None:
            raise SystemExit(f"{name}: a writer stalls, so the ports fall out of step")
        if model.signature(stepped) != model.signature(chip):
            raise SystemExit(f"{name}: the ports in step differ from lockstep")
        if not stepped.meets:
            raise SystemExit(f"{name}: no clear meets an event in its cycle")
        timed |= {address for address, _ in stepped.meets}
        chip = stepped
    differing = model.interleaving_differences(streams.front, streams.back, timed=timed)
    if differing:
        raise SystemExit(f"{name}: result depends on the interleaving ({', '.join(differing)})")

    folder = directory / name
    folder.mkdir(parents=True, exist_ok=True)
    model.write_mem(folder / "front.mem", streams.front)
    model.write_mem(folder / "back.mem", streams.back)
    model.write_mem(folder / "expect.mem", chip.output)
    lines = info_lines(seed, streams, chip)
    if name in IN_STEP:
        lines.append(f"clears_meeting_events {len(chip.meets)}")
    if timed:
        lines.append(f"meeting_counters {sum(1 << (address - 0x10) for address in timed)}")
    (folder / "info.txt").write_text("\n".join(lines) + "\n")
    return chip


def main():
    parser = argparse.ArgumentParser(description="Write the Ossining-SPM test vectors.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with the output folder")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)

    if not arguments.check:
        for name in names:
            build(name, arguments.output)
            print(f"{name}: {CASES[name][2]}")
        return

    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            build(name, Path(scratch))
            written = sorted(path.name for path in (Path(scratch) / name).iterdir())
            match, _, _ = filecmp.cmpfiles(Path(scratch) / name, arguments.output / name, written,
                                           shallow=False)
            if match != written:
                stale.append(name)
    if stale:
        print(f"stale cases: {' '.join(stale)}")
        sys.exit(1)
    print(f"{len(names)} cases match the model")


if __name__ == "__main__":
    main()
