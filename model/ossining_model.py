"""Bit-accurate, untimed reference model of Ossining-SPM at its ports."""

import argparse
import random
import sys
from collections import deque
from contextlib import contextmanager
from dataclasses import dataclass, field

SLOTS = 2
FRONT_QUEUE = 8
OWED_MAX = 7
NEAR_LIMIT = 256
QUARTER_DEPTH = 512
GROUP_SIZE = 8
AUCTION_LIMIT = 24
PRICE_BITS = 15
VERSION = 0x0008

# register addresses
GAIN_FRONT = 0x00
GAIN_BACK = 0x04
TIME_WINDOW = 0x08
OFFSET_LOW = 0x09
OFFSET_HIGH = 0x0A
REGION_WIDTH = 0x0B
EPSILON = 0x0C
COST_CUT = 0x0D
STEREO_SCALE = 0x0E
LANE_ENABLE = 0x0F
FRONT_OUT_OF_ORDER = 0x10
BACK_OUT_OF_ORDER = 0x11
FRONT_FULL_QUARTER = 0x12
BACK_FULL_QUARTER = 0x13
FRONT_UNEXPECTED_MARKERS = 0x14
BACK_UNEXPECTED_MARKERS = 0x15
FRONT_FRAMES_UNMATCHED = 0x16
BACK_FRAMES_UNMATCHED = 0x17
WINDOW_OVERFLOW = 0x18
BACK_CONFIG_WORDS = 0x19
FRONT_PASSED = 0x1A
BACK_PASSED = 0x1B
VERSION_ADDRESS = 0x1F

SETTING_RESET = [0x80] * 8 + [4, 0xFC, 0x04, 0, 1, 200, 64]
SETTING_MASK = [0xFF] * 8 + [0x3FF, 0xFF, 0xFF, 0x3, 0xF, 0x3FF, 0xFF]

COUNTER_NAMES = {
    FRONT_OUT_OF_ORDER: "front_out_of_order",
    BACK_OUT_OF_ORDER: "back_out_of_order",
    FRONT_FULL_QUARTER: "front_full_quarter",
    BACK_FULL_QUARTER: "back_full_quarter",
    FRONT_UNEXPECTED_MARKERS: "front_unexpected_markers",
    BACK_UNEXPECTED_MARKERS: "back_unexpected_markers",
    FRONT_FRAMES_UNMATCHED: "front_frames_unmatched",
    BACK_FRAMES_UNMATCHED: "back_frames_unmatched",
    WINDOW_OVERFLOW: "window_overflow",
    BACK_CONFIG_WORDS: "back_config_words",
}


# word encoding

def cluster_word(centroid, charge, time):
    return (centroid & 0xFFF) << 18 | (charge & 0xFF) << 10 | (time & 0x3FF)


def marker_word(number):
    return 0x40000000 | (number & 0xFFFF)


def write_word(address, data):
    return 0x80000000 | (address & 0xFF) << 16 | (data & 0xFFFF)


def read_word(address):
    return 0xC0000000 | (address & 0xFF) << 16


def point_word(u, v, time, shared, weak):
    return (u & 0xFFF) << 19 | (v & 0x7F) << 12 | (time & 0x3FF) << 2 | shared << 1 | weak


def trailer_word(number, count, unmatched):
    return 0x80000000 | unmatched << 29 | (count & 0x1FFF) << 16 | (number & 0xFFFF)


def register_word(address, data):
    return 0xC0000000 | (address & 0xFF) << 16 | (data & 0xFFFF)


def word_kind(word):
    if word >> 31 == 0:
        return "point"
    return "trailer" if word >> 30 == 2 else "register"


def decode_point(word):
    return {
        "u": word >> 19 & 0xFFF,
        "v": word >> 12 & 0x7F,
        "time": word >> 2 & 0x3FF,
        "shared": word >> 1 & 1,
        "weak": word & 1,
    }


def decode_trailer(word):
    return {"unmatched": word >> 29 & 1, "count": word >> 16 & 0x1FFF, "number": word & 0xFFFF}


def signed8(value):
    return value - 256 if value & 0x80 else value


def at_or_after(a, b):
    """Serial comparison of frame numbers; a number not yet set is never at or after."""
    if a is None:
        return False
    return (a - b) % 65536 < 32768


def after(a, b):
    return at_or_after(a, b) and a != b


def near(a, b):
    """Whether two restart numbers are the same or one apart, which is how close a lost marker
    can move one of them."""
    return (a - b) % 65536 in (0, 1, 65535)


def within_reach(number, tally):
    """Whether a marker lies no more than NEAR_LIMIT after a tally, which is as far as lost
    markers can carry a numbering. Corrupted numbers land anywhere."""
    return not after(number, (tally + NEAR_LIMIT) & 0xFFFF)


def back_at_or_after(back, front):
    """Serial comparison across the sides, where a difference of exactly 32768 makes the back
    number the later one."""
    if back is None or front is None:
        return False
    return (back - front) % 65536 <= 32768


def back_after(back, front):
    return back_at_or_after(back, front) and back != front


def counter_cycle(value, cleared, events):
    """A status counter after one cycle. A clear starts it again from the events of its own
    cycle, so a clear that meets an event leaves 1."""
    start = 0 if cleared else value
    return min(0xFFFF, start + events)


@dataclass
class Cluster:
    centroid: int
    charge: int
    time: int
    source: int

    @property
    def strip(self):
        return self.centroid >> 2

    @property
    def quarter(self):
        return self.centroid >> 10


@dataclass
class Frame:
    settings: list = None
    clusters: list = field(default_factory=list)
    fill: list = field(default_factory=lambda: [0] * 4)
    last_strip: int = -1
    number: int = None
    discarded: bool = False
    released: bool = False


@dataclass
class Withdrawal:
    """Counts and flags as a restart found them, kept until its side's next accepted
    marker, which can withdraw the restart."""
    passed: int
    tally: int
    owed: tuple
    restart_number: int
    unanswered: bool
    other_unanswered: bool
    blocked: bool


@dataclass
class Side:
    open: Frame = None
    closed: deque = field(default_factory=deque)
    expected: int = None
    passed: int = None
    settled: bool = False
    owed: int = 0
    restart_number: int = 0
    unanswered: bool = False
    after_unexpected: bool = False
    kept: int = None
    far: bool = False
    target: int = None
    tally: int = None
    received: int = 0
    run_number: int = None
    withdrawal: Withdrawal = None


@dataclass
class Step:
    """A restart, or a hidden restart (seen=False), as the owed counts see it. The tally is
    that of the numbering before a restart, its marker counted."""
    number: int
    seen: bool
    settled: bool
    previous: int
    frame: Frame
    tally: int = None


@dataclass
class Group:
    frame: int
    region: int
    fronts: list
    backs: list
    overflow: int
    iterations: int
    at_limit: bool
    points: list


@dataclass
class Point:
    front: Cluster
    back: Cluster
    cost: int
    word: int


# lane

def corrected_charge(cluster, gains):
    return (cluster.charge * gains[cluster.quarter]) >> 7


def may_pair(front, back, settings):
    low = signed8(settings[OFFSET_LOW])
    high = signed8(settings[OFFSET_HIGH])
    difference = back.centroid - front.centroid
    if not 4 * low <= difference <= 4 * high:
        return False
    return abs(back.time - front.time) <= settings[TIME_WINDOW]


def cost_matrix(fronts, backs, settings):
    cut = settings[COST_CUT]
    gain_front = settings[GAIN_FRONT:GAIN_FRONT + 4]
    gain_back = settings[GAIN_BACK:GAIN_BACK + 4]
    cost = [[cut] * GROUP_SIZE for _ in range(GROUP_SIZE)]
    for i, front in enumerate(fronts):
        front_charge = corrected_charge(front, gain_front)
        for j, back in enumerate(backs):
            if not may_pair(front, back, settings):
                continue
            difference = abs(front_charge - corrected_charge(back, gain_back))
            if difference < cut:
                cost[i][j] = difference
    return cost


@dataclass(frozen=True)
class AuctionRule:
    start: object
    epsilon: object


def specified_start(cost, rows, cut):
    """Starting prices and the number of rows that bid."""
    return [0] * GROUP_SIZE, rows


def specified_epsilon(epsilon, cut, iteration):
    return epsilon or 1


def short_group_start(cost, rows, cut):
    """A group with fewer columns than rows that can pair bids with all eight rows, empty
    rows at the cut, from column prices of the cut less the column's lowest cost."""
    rows_pairing = sum(min(cost[i]) < cut for i in range(rows))
    columns_pairing = sum(min(column) < cut for column in zip(*cost))
    if 0 < columns_pairing < rows_pairing:
        return [cut - min(column) for column in zip(*cost)], GROUP_SIZE
    return [0] * GROUP_SIZE, rows


def doubling_epsilon(epsilon, cut, iteration):
    return (epsilon or 1) << (iteration // 4)


SPECIFIED_AUCTION = AuctionRule(specified_start, specified_epsilon)
PROPOSED_AUCTION = AuctionRule(short_group_start, doubling_epsilon)


def short_doubling_auction(cost, rows, cut):
    """Rule for one group when only groups that take the short-group start double epsilon.
    For comparison only, the lane doubles epsilon in every group."""
    prices, _ = short_group_start(cost, rows, cut)
    return PROPOSED_AUCTION if any(prices) else SPECIFIED_AUCTION


# The specification's rule (Lanes, Auction)
AUCTION_RULE = PROPOSED_AUCTION


def auction(cost, rows, cut, epsilon, best_table=True, rule=None):
    """Return (assignment row -> column or None, iterations, stopped at the limit)."""
    rule = rule or AUCTION_RULE
    price, bidders = rule.start(cost, rows, cut)
    owner = [None] * GROUP_SIZE
    holds = [None] * bidders
    total = rows * cut
    best = list(holds)
    best_total = total
    iterations = 0

    while iterations < AUCTION_LIMIT:
        bidder = next((i for i in range(bidders) if holds[i] is None), None)
        if bidder is None:
            break

        # bid
        value = [cost[bidder][j] + price[j] for j in range(GROUP_SIZE)]
        first = min(value)
        column = value.index(first)
        second = min(value[j] for j in range(GROUP_SIZE) if j != column)
        price[column] = second - cost[bidder][column] + rule.epsilon(epsilon, cut, iterations)
        assert max(value) < 1 << PRICE_BITS and price[column] < 1 << PRICE_BITS

        # owner table and running total
        loser = owner[column]
        total += cost[bidder][column] - cut
        if loser is not None:
            total += cut - cost[loser][column]
            holds[loser] = None
        owner[column] = bidder
        holds[bidder] = column
        iterations += 1

        if total <= best_total:
            best = list(holds)
            best_total = total

    at_limit = any(column is None for column in holds)
    table = best if best_table else holds
    return table[:rows], iterations, at_limit


def solve_group(fronts, backs, settings, best_table=True, rule=None):
    """Cost matrix and auction of one group: (row, column, cost) per point, iterations, limit."""
    cut = settings[COST_CUT]
    cost = cost_matrix(fronts, backs, settings)
    table, iterations, at_limit = auction(cost, len(fronts), cut, settings[EPSILON], best_table,
                                          rule)
    pairs = []
    for row, column in enumerate(table):
        if column is not None and cost[row][column] < cut:
            pairs.append((row, column, cost[row][column]))
    return pairs, iterations, at_limit


# dispatch

def region_width(settings):
    return (8, 16, 32, 32)[settings[REGION_WIDTH] & 3]


def match_frame(fronts, backs, settings, number=0, best_table=True):
    """Cut a matched frame into groups and solve them; returns (points, groups, overflow)."""
    width = region_width(settings)
    low = signed8(settings[OFFSET_LOW])
    high = signed8(settings[OFFSET_HIGH])
    scale = settings[STEREO_SCALE]
    points = []
    groups = []
    overflow = 0

    # front clusters by region, in stored order
    regions = []
    for front in fronts:
        region = front.strip // width
        if regions and regions[-1][0] == region:
            regions[-1][1].append(front)
        else:
            regions.append((region, [front]))

    for region, members in regions:
        base = region * width
        window = [back for back in backs
                  if 4 * (base + low) <= back.centroid <= 4 * (base + width + high) - 1]
        cut_region = len(members) > GROUP_SIZE

        for start in range(0, len(members), GROUP_SIZE):
            group = members[start:start + GROUP_SIZE]
            candidates = [back for back in window
                          if any(may_pair(front, back, settings) for front in group)]
            slots = candidates[:GROUP_SIZE]
            dropped = len(candidates) - len(slots)
            overflow += dropped

            pairs, iterations, at_limit = solve_group(group, slots, settings, best_table)
            group_points = []
            for row, column, cost in pairs:
                front = group[row]
                back = slots[column]
                difference = back.centroid - front.centroid - 4 * low
                v = min(127, (difference * scale) >> 6)
                shared = int(cut_region
                             or back.centroid < 4 * (base + high)
                             or back.centroid >= 4 * (base + width + low))
                weak = int(2 * cost >= settings[COST_CUT])
                word = point_word(front.centroid, v, front.time, shared, weak)
                group_points.append(Point(front, back, cost, word))
            points += group_points
            groups.append(Group(number, region, group, slots, dropped, iterations, at_limit,
                                group_points))

    return points, groups, overflow


# chip

class Chip:
    """Port-level state: writers, frame pairing, settings, status and the output stream."""

    def __init__(self, lanes=4, best_table=True):
        self.lanes = lanes
        self.best_table = best_table
        self.lane_enable = (1 << lanes) - 1
        self.counters = {address: 0 for address in COUNTER_NAMES}
        self.front = Side()
        self.back = Side()
        self.last_settings = list(SETTING_RESET)
        self.output = []
        self.groups = []
        self.front_index = 0
        self.back_index = 0
        self.front_stalled = False
        self.back_stalled = False
        self.cycle_open = False
        self.cycle_owed = (0, 0)
        self.cycle_restart = None
        self.steps = {}
        self.withdrawn = {}
        self.cycle_clears = set()
        self.cycle_events = {}
        self.meets = []

    # counters

    def count(self, address, amount=1):
        self.cycle_events[address] = self.cycle_events.get(address, 0) + amount
        if not self.cycle_open:
            self.close_cycle()

    def clear(self, address):
        self.cycle_clears.add(address)
        if not self.cycle_open:
            self.close_cycle()

    def close_cycle(self):
        for address in sorted(self.cycle_clears | set(self.cycle_events)):
            events = self.cycle_events.get(address, 0)
            if address in self.cycle_clears and events:
                self.meets.append((address, self.front_index - 1))
            self.counters[address] = counter_cycle(self.counters[address],
                                                   address in self.cycle_clears, events)
        self.cycle_clears.clear()
        self.cycle_events.clear()

    @contextmanager
    def cycle(self):
        """Clears and events inside take effect together, at the end of one cycle."""
        self.cycle_open = True
        self.cycle_owed = (self.front.owed, self.back.owed)
        self.drop_kept()
        self.cycle_restart = None
        try:
            yield
        finally:
            self.cycle_open = False
            self.count_restarts()
            self.drop_kept()
            self.cycle_restart = None
            self.close_cycle()

    def step(self, front, back):
        """One word of each side in one cycle, as when both ports carry their words in step.
        A read returns its register as it stood before the cycle. Returns False when either
        writer stalls."""
        with self.cycle():
            taken = self.front_word(front) if front is not None else True
            taken = (self.back_word(back) if back is not None else True) and taken
        return taken

    # writers

    def open_frame(self, side):
        if side.open is None:
            if sum(not frame.released for frame in side.closed) >= SLOTS:
                return False
            if side is self.front and len(side.closed) >= FRONT_QUEUE:
                return False
            side.open = Frame(settings=list(self.last_settings) if side is self.front else None)
        return True

    def front_word(self, word):
        """Handle one front word; False when the writer stalls for a free slot."""
        if not self.open_frame(self.front):
            return False
        kind = word >> 30
        if kind == 0:
            self.store(self.front, word, FRONT_OUT_OF_ORDER, FRONT_FULL_QUARTER, self.front_index)
        elif kind == 1:
            self.marker(self.front, word & 0xFFFF)
        elif kind == 2:
            self.write(word >> 16 & 0xFF, word & 0xFFFF)
        else:
            self.read(word >> 16 & 0xFF)
        self.front_index += 1
        return True

    def back_word(self, word):
        if not self.open_frame(self.back):
            return False
        kind = word >> 30
        if kind == 0:
            self.store(self.back, word, BACK_OUT_OF_ORDER, BACK_FULL_QUARTER, self.back_index)
        elif kind == 1:
            self.marker(self.back, word & 0xFFFF)
        else:
            self.count(BACK_CONFIG_WORDS)
        self.back_index += 1
        return True

    def store(self, side, word, out_of_order, full_quarter, source):
        cluster = Cluster(word >> 18 & 0xFFF, word >> 10 & 0xFF, word & 0x3FF, source)
        frame = side.open
        if cluster.strip < frame.last_strip:
            self.count(out_of_order)
            return
        if frame.fill[cluster.quarter] >= QUARTER_DEPTH:
            self.count(full_quarter)
            return
        frame.fill[cluster.quarter] += 1
        frame.last_strip = cluster.strip
        frame.clusters.append(cluster)

    def marker(self, side, number):
        frame = side.open
        side.open = None
        frame.number = number
        if not self.cycle_open:
            self.drop_kept()

        # tallies count every marker, this one included
        side.received += 1
        if side.kept is not None:
            side.tally = (side.tally + 1) & 0xFFFF
        if side.withdrawal is not None:
            side.withdrawal.tally = (side.withdrawal.tally + 1) & 0xFFFF

        if side.expected is None or number == side.expected:
            previous = side.passed
            keeps = side.kept is not None
            goes_back = previous is not None and not after(number, previous)
            skips = (not goes_back and previous is not None
                     and after(number, (previous + 1) & 0xFFFF))
            ahead = keeps and (skips or goes_back) and not within_reach(number, side.tally)
            returns = (goes_back and keeps and not ahead and after(number, side.kept)
                       and (side.far or at_or_after(number, side.tally)))
            restart = goes_back and not returns and not ahead
            first_skip = skips and not keeps
            tally = (previous + side.received) & 0xFFFF if restart or first_skip else None
            step_number = number if side.run_number is None else side.run_number

            # the previous restart withdrawn
            withdrawal, side.withdrawal = side.withdrawal, None
            withdraws = (withdrawal is not None and after(number, withdrawal.passed)
                         and at_or_after(number, withdrawal.tally)
                         and within_reach(number, withdrawal.tally))
            if withdraws:
                self.withdrawn[side is self.back] = (withdrawal, frame)

            hidden = (not goes_back and not ahead and not withdraws and side.after_unexpected
                      and self.owed_in_cycle(side)
                      and not self.later_across(side, number, self.other(side).restart_number))
            frees = restart and self.frees(side, step_number)
            settled = side.settled
            side.settled = previous is not None

            # number kept from before a skip
            if ahead:
                side.far = True
                side.target = number
            elif goes_back:
                side.kept = None
            elif first_skip:
                side.kept = previous
                side.far = not within_reach(number, tally)
                side.target = number
                side.tally = tally
            side.run_number = None
            side.received = 0

            if frees:
                self.release_restart(side, number)

            # A corrupted number ahead is freed at its marker. Holding it as well would take
            # the last slot and stall the writer ahead of the marker that returns.
            if self.beyond_restart_in_cycle(side, number) or ahead or (
                    not restart and not hidden and self.owed_in_cycle(side)):
                frame.released = True
            side.passed = number
            self.release_passed(side, number)
            if restart or hidden:
                self.steps[side is self.back] = Step(step_number, restart, settled, previous,
                                                     frame, tally if restart else None)
            if frees and self.cycle_open:
                self.cycle_restart = (side, number)
            side.after_unexpected = False
        else:
            frame.discarded = True
            frame.released = True
            self.count(FRONT_UNEXPECTED_MARKERS if side is self.front else BACK_UNEXPECTED_MARKERS)
            side.after_unexpected = True
            if not at_or_after(number, side.expected):
                side.run_number = (number + 1) & 0xFFFF
        side.expected = (number + 1) & 0xFFFF

        if side is self.front:
            self.last_settings = frame.settings
            side.closed.append(frame)
        elif frame.released:
            self.count(BACK_FRAMES_UNMATCHED)
        else:
            side.closed.append(frame)
        if not self.cycle_open:
            self.count_restarts()
            self.drop_kept()

    def other(self, side):
        return self.back if side is self.front else self.front

    def later_across(self, side, number, other_number):
        """Whether number of side is after other_number of the other side; at a difference of
        exactly 32768 the back number is the later one."""
        if side is self.back:
            return back_after(number, other_number)
        return other_number is not None and not back_at_or_after(other_number, number)

    def owed_in_cycle(self, side):
        """The restarts the side owed when the cycle began."""
        if self.cycle_open:
            return self.cycle_owed[side is self.back]
        return side.owed

    def beyond_restart_in_cycle(self, side, number):
        """A frame whose marker meets a freeing restart of the other side in one cycle and lies
        beyond it is freed as if it had been held."""
        if self.cycle_restart is None or self.cycle_restart[0] is side:
            return False
        return self.later_across(side, number, self.cycle_restart[1])

    def answers(self, side, number):
        """Whether a step of side with this restart number answers the other side's latest
        restart. A side that owes more than one restart is still working through older
        restarts of the other side, so its step answers nothing."""
        other = self.other(side)
        return (other.unanswered and near(other.restart_number, number)
                and self.owed_in_cycle(side) <= 1)

    def frees(self, side, number):
        """Whether a restart of side frees the other side's frames beyond it. One that answers
        the other side's latest restart, or pays the last restart its side owes, leaves both
        sides in one numbering. Both tests take the state at the start of the cycle."""
        return not self.answers(side, number) and self.owed_in_cycle(side) != 1

    def reached(self, side):
        """How far the side has come, as the other side's kept number sees it. After a far
        skip the side's passed is a corrupted number, so the side stands at its kept number."""
        if side.kept is not None and side.far:
            return side.kept
        return side.passed

    def drop_kept(self):
        """Drop a number kept from before a skip once the other side has reached its target.
        Both sides are judged on the same reached numbers, and a drop that lets the other
        side's kept number go too is followed at once."""
        while True:
            front_reached = self.reached(self.front)
            back_reached = self.reached(self.back)
            dropped = False
            if self.front.kept is not None and back_at_or_after(back_reached,
                                                                self.front.target):
                self.front.kept = None
                dropped = True
            if self.back.kept is not None and front_reached is not None and not back_after(
                    self.back.target, front_reached):
                self.back.kept = None
                dropped = True
            if not dropped:
                return

    def count_due(self, side, step):
        """Whether a restart of side, with neither side owing, sets a count on the other side.
        At the side's second accepted marker its previous number is its first marker, which
        the other side must have reached."""
        other = self.other(side)
        if other.passed is None:
            return False
        return step.settled or not self.later_across(side, step.previous, other.passed)

    def count_restarts(self):
        """Owed counts and latest restarts after the steps of one cycle. A side that owes pays
        one with its own step. One that owes none adds one to the other side's count if that
        side owes. With neither owing, a restart that answers the other side's latest restart
        sets no count, and any other sets the other side's count to one (see count_due).
        Steps of both sides in one cycle leave both counts. A step frame of a side that still
        owes is freed.

        A withdrawn restart is undone first, unless the other side has stepped since it or
        steps in this cycle, and the frame of the marker that withdrew it is then judged with
        the counts put back."""
        steps, self.steps = self.steps, {}
        withdrawn, self.withdrawn = self.withdrawn, {}

        # withdrawn restarts
        for is_back, (withdrawal, frame) in withdrawn.items():
            if withdrawal.blocked or (not is_back) in steps:
                continue
            side = self.back if is_back else self.front
            self.front.owed, self.back.owed = withdrawal.owed
            side.restart_number = withdrawal.restart_number
            side.unanswered = withdrawal.unanswered
            self.other(side).unanswered = withdrawal.other_unanswered
            if side.owed:
                self.free_at_marker(side, frame)

        # state before each restart
        for is_back, step in steps.items():
            side = self.back if is_back else self.front
            other = self.other(side)
            if other.withdrawal is not None:
                other.withdrawal.blocked = True
            if step.seen:
                side.withdrawal = Withdrawal(step.previous, step.tally,
                                             (self.front.owed, self.back.owed),
                                             side.restart_number, side.unanswered,
                                             other.unanswered, (not is_back) in steps)

        answering = {is_back: self.answers(self.back if is_back else self.front, step.number)
                     for is_back, step in steps.items()}
        can_answer = {is_back: self.owed_in_cycle(self.back if is_back else self.front) <= 1
                      for is_back in (False, True)}

        if len(steps) == 1:
            (is_back, step), = steps.items()
            side = self.back if is_back else self.front
            other = self.other(side)
            if side.owed:
                side.owed -= 1
            elif other.owed:
                other.owed = min(other.owed + 1, OWED_MAX)
            elif not answering[is_back] and self.count_due(side, step):
                other.owed = 1

        # latest restart markers
        unanswered = {}
        for is_back in (False, True):
            step = steps.get(is_back)
            other_step = steps.get(not is_back)
            if step is not None and step.seen:
                if other_step is not None and other_step.seen:
                    unanswered[is_back] = not (near(step.number, other_step.number)
                                               and can_answer[not is_back])
                else:
                    unanswered[is_back] = not answering[is_back]
            elif other_step is not None and answering[not is_back]:
                unanswered[is_back] = False
        for is_back, flag in unanswered.items():
            side = self.back if is_back else self.front
            side.unanswered = flag
            step = steps.get(is_back)
            if step is not None and step.seen:
                side.restart_number = step.number

        for is_back, step in steps.items():
            side = self.back if is_back else self.front
            if side.owed:
                self.free_at_marker(side, step.frame)

    def free_at_marker(self, side, frame):
        """Free a frame that its own marker has just closed, if it is still held."""
        if frame.released:
            return
        frame.released = True
        if side is self.back and any(held is frame for held in side.closed):
            side.closed = deque(held for held in side.closed if held is not frame)
            self.count(BACK_FRAMES_UNMATCHED)

    def release_restart(self, side, number):
        """The side has restarted at marker number: free every held frame of the other side
        whose number is after it."""
        if side is self.back:
            for held in self.front.closed:
                if not held.released and after(held.number, number):
                    held.released = True
        else:
            for held in list(self.back.closed):
                if back_after(held.number, number):
                    self.back.closed.remove(held)
                    self.count(BACK_FRAMES_UNMATCHED)

    def release_passed(self, side, number):
        """Free every held frame of the side whose number the accepted marker is not after."""
        for held in list(side.closed):
            if held.released or after(number, held.number):
                continue
            if side is self.front:
                held.released = True
            else:
                side.closed.remove(held)
                self.count(BACK_FRAMES_UNMATCHED)

    # registers

    def write(self, address, data):
        if address < LANE_ENABLE:
            self.front.open.settings[address] = data & SETTING_MASK[address]
        elif address == LANE_ENABLE:
            self.lane_enable = data & ((1 << self.lanes) - 1)
        elif address in self.counters:
            self.clear(address)

    def register(self, address):
        if address < LANE_ENABLE:
            return self.front.open.settings[address]
        if address == LANE_ENABLE:
            return self.lane_enable
        if address in self.counters:
            return self.counters[address]
        if address == FRONT_PASSED:
            return self.front.passed or 0
        if address == BACK_PASSED:
            return self.back.passed or 0
        if address == VERSION_ADDRESS:
            return VERSION
        return 0

    def read(self, address):
        self.output.append(register_word(address, self.register(address)))

    # frame pairing

    def settle(self):
        """Apply the pairing rules until nothing more can be freed."""
        progress = True
        while progress:
            progress = self.settle_front() or self.settle_back()

    def settle_front(self):
        if not self.front.closed:
            return False
        frame = self.front.closed[0]
        if frame.released:
            self.free_unmatched(frame)
            return True
        partner = next((back for back in self.back.closed if back.number == frame.number), None)
        if partner is not None:
            self.front.closed.popleft()
            self.back.closed.remove(partner)
            points, groups, overflow = match_frame(frame.clusters, partner.clusters, frame.settings,
                                                   frame.number, self.best_table)
            self.count(WINDOW_OVERFLOW, overflow)
            self.groups += groups
            self.output += [point.word for point in points]
            self.output.append(trailer_word(frame.number, len(points), 0))
            return True
        if back_at_or_after(self.back.passed, frame.number):
            self.free_unmatched(frame)
            return True
        if len(self.front.closed) >= FRONT_QUEUE and all(behind.released for behind in
                                                         list(self.front.closed)[1:]):
            # The front writer would wait for a place in the queue only, behind frames that
            # are all freed already, so the oldest frame gives way.
            frame.released = True
            return True
        return False

    def free_unmatched(self, frame):
        self.front.closed.popleft()
        self.count(FRONT_FRAMES_UNMATCHED)
        self.output.append(trailer_word(frame.number, 0, 1))

    def settle_back(self):
        if not self.back.closed:
            return False
        frame = self.back.closed[0]
        if not at_or_after(self.front.passed, frame.number):
            return False
        if any(front.number == frame.number and not front.released for front in self.front.closed):
            return False
        self.back.closed.popleft()
        self.count(BACK_FRAMES_UNMATCHED)
        return True

    def pending(self):
        """Frames still held or open at the end of the streams."""
        held = len(self.front.closed) + len(self.back.closed)
        partial = sum(1 for side in (self.front, self.back)
                      if side.open is not None and side.open.clusters)
        return held + partial


SCHEDULES = ("lockstep", "front_first", "back_first", "random")


def run(front, back, schedule="lockstep", eager=True, seed=1, lanes=4, best_table=True):
    """Feed both word streams into a Chip in one legal interleaving and return it.

    The schedule picks which side moves next. With eager=False frames are paired only when
    both writers are stalled or done, which is the latest the chip could pair them.
    """
    chip = Chip(lanes, best_table)
    rng = random.Random(seed)
    streams = {"front": (front, chip.front_word), "back": (back, chip.back_word)}
    position = {"front": 0, "back": 0}
    burst_side = "front"
    burst = 0
    step = 0

    def preferred():
        nonlocal burst_side, burst
        if schedule == "lockstep":
            return ("front", "back") if step % 2 == 0 else ("back", "front")
        if schedule == "front_first":
            return ("front", "back")
        if schedule == "back_first":
            return ("back", "front")
        if burst == 0:
            burst_side = rng.choice(("front", "back"))
            burst = rng.randint(1, 400)
        burst -= 1
        return (burst_side, "back" if burst_side == "front" else "front")

    def advance(name):
        words, handler = streams[name]
        if position[name] >= len(words):
            return False
        if not handler(words[position[name]]):
            return False
        position[name] += 1
        return True

    while True:
        moved = False
        for name in preferred():
            if advance(name):
                moved = True
                break
        if moved:
            if eager:
                chip.settle()
            step += 1
            continue
        before = len(chip.output), len(chip.front.closed), len(chip.back.closed)
        chip.settle()
        if (len(chip.output), len(chip.front.closed), len(chip.back.closed)) == before:
            break

    chip.settle()
    chip.front_stalled = position["front"] < len(front)
    chip.back_stalled = position["back"] < len(back)
    return chip


def run_in_step(front, back, lanes=4, best_table=True):
    """Feed word n of both streams in one cycle, as the bench plays a case with both ports in
    step, and pair frames after each cycle. Returns None when a writer stalls, because the
    streams then fall out of step."""
    chip = Chip(lanes, best_table)
    for position in range(max(len(front), len(back))):
        if not chip.step(front[position] if position < len(front) else None,
                         back[position] if position < len(back) else None):
            return None
        chip.settle()
    chip.settle()
    return chip


def signature(chip, timed=()):
    """What the testbench compares: trailers in order, points per frame as a multiset,
    register words in order, and the final counters. Counters named in timed, and their
    reads, are left out."""
    frames = []
    registers = []
    points = []
    for word in chip.output:
        kind = word_kind(word)
        if kind == "point":
            points.append(word)
        elif kind == "trailer":
            frames.append((word, tuple(sorted(points))))
            points = []
        elif (word >> 16 & 0xFF) not in timed:
            registers.append(word)
    counters = tuple(item for item in sorted(chip.counters.items()) if item[0] not in timed)
    return (tuple(frames), tuple(points), tuple(registers), counters, chip.pending(),
            chip.front_stalled, chip.back_stalled)


def interleaving_differences(front, back, seeds=(1, 2, 3), timed=()):
    """Run the streams under several interleavings; return the names of those that differ
    from lockstep with eager pairing, apart from the counters named in timed."""
    reference = signature(run(front, back), timed)
    differing = []
    for schedule in SCHEDULES:
        for eager in (True, False):
            for seed in (seeds if schedule == "random" else seeds[:1]):
                if signature(run(front, back, schedule, eager, seed), timed) != reference:
                    differing.append(f"{schedule}/{'eager' if eager else 'lazy'}/{seed}")
    return differing


# memory files

def read_mem(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    lines = [line for line in lines if line]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if len(words) != count:
        raise ValueError(f"{path}: header says {count} words, file holds {len(words)}")
    return words


def write_mem(path, words):
    with open(path, "w") as handle:
        handle.write(f"{len(words):08x}\n")
        for word in words:
            handle.write(f"{word:08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the Ossining-SPM model on two port streams.")
    parser.add_argument("front", help="front port words (.mem)")
    parser.add_argument("back", help="back port words (.mem)")
    parser.add_argument("-o", "--output", help="write the output words here (.mem)")
    parser.add_argument("--groups", action="store_true", help="list every group's auction")
    arguments = parser.parse_args()

    chip = run(read_mem(arguments.front), read_mem(arguments.back))
    if arguments.output:
        write_mem(arguments.output, chip.output)
    else:
        for word in chip.output:
            print(f"{word:08x}")
    if arguments.groups:
        for group in chip.groups:
            print(f"frame {group.frame} region {group.region} fronts {len(group.fronts)} "
                  f"backs {len(group.backs)} overflow {group.overflow} "
                  f"iterations {group.iterations} limit {int(group.at_limit)} "
                  f"points {len(group.points)}", file=sys.stderr)
    if chip.pending():
        print(f"{chip.pending()} frames left unresolved", file=sys.stderr)


if __name__ == "__main__":
    main()
