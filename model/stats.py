"""Pair efficiency, auction and window statistics of the Ossining-SPM model."""

import argparse
import random
import statistics

import ossining_model as model
from gen_cases import Streams, deposit, full_group, pair, uniform_frame
from ossining_model import (PROPOSED_AUCTION, SPECIFIED_AUCTION, AuctionRule,
                            short_doubling_auction, short_group_start, specified_start)


def optimal_total(cost, rows):
    """Lowest total cost over assignments of the rows to distinct columns."""
    best = {0: 0}
    for row in range(rows):
        following = {}
        for used, total in best.items():
            for column in range(model.GROUP_SIZE):
                if used >> column & 1:
                    continue
                key = used | 1 << column
                value = total + cost[row][column]
                if value < following.get(key, 1 << 30):
                    following[key] = value
        best = following
    return min(best.values())


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


# pair efficiency and window overflow

def uniform_run(rng, frames, width_code):
    streams = Streams()
    streams.front_write(model.REGION_WIDTH, width_code)
    for number in range(1, frames + 1):
        streams.frame(number, *uniform_frame(rng))
    chip = model.run(streams.front, streams.back)
    points = [point for group in chip.groups for point in group.points]
    true_points = sum((p.front.source, p.back.source) in streams.truth for p in points)
    groups = chip.groups
    figures = (
        (8, 16, 32)[width_code],
        percent(true_points, len(streams.truth)),
        percent(len(points) - true_points, len(points)),
        f"{len(groups) / frames:.0f}",
        percent(sum(g.overflow > 0 for g in groups), len(groups)),
        f"{sum(g.overflow for g in groups) / frames:.1f}",
    )
    full = [(g.fronts, g.backs, streams.truth) for g in groups if len(g.fronts) == 8]
    return figures, full


# auction

def synthetic_group(rng, backs_kept, ghost_heavy):
    """Eight fronts and a subset of their partners; ghost-heavy groups share one crossing and
    nearly one charge, the others are the full groups of the workload's last frames."""
    if ghost_heavy:
        charge = deposit(rng)
        pairs = [pair(rng, 4 * (160 + strip) + rng.randint(0, 3), 500, charge=charge)
                 for strip in range(8)]
    else:
        pairs = full_group(rng, 20)
    fronts = [model.Cluster(*front, index) for index, (front, _) in enumerate(pairs)]
    backs = [model.Cluster(*back, 100 + index) for index, (_, back) in enumerate(pairs)]
    backs = sorted(rng.sample(backs, backs_kept), key=lambda cluster: cluster.centroid)
    truth = {(index, 100 + index) for index in range(8)}
    return fronts, backs, truth


def auction_figures(groups, settings):
    """Iterations, limit and quality of the auction over (fronts, backs, truth) groups."""
    iterations = []
    limited = 0
    above_optimum = 0
    true_found = 0
    true_offered = 0
    cut = settings[model.COST_CUT]
    for fronts, backs, truth in groups:
        cost = model.cost_matrix(fronts, backs, settings)
        pairs, used, at_limit = model.solve_group(fronts, backs, settings)
        iterations.append(used)
        limited += at_limit
        total = sum(c for _, _, c in pairs) + cut * (len(fronts) - len(pairs))
        above_optimum += total > optimal_total(cost, len(fronts))
        true_found += sum((fronts[row].source, backs[column].source) in truth
                          for row, column, _ in pairs)
        true_offered += sum((front.source, back.source) in truth
                            for front in fronts for back in backs)
    return (
        len(groups),
        f"{statistics.mean(iterations):.1f}",
        max(iterations),
        percent(limited, len(groups)),
        percent(above_optimum, len(groups)),
        percent(true_found, true_offered),
    )


def f1_f2_f3():
    settings = list(model.SETTING_RESET)
    fronts = [model.Cluster(400, 100, 500, 1), model.Cluster(404, 100, 500, 2),
              model.Cluster(408, 110, 500, 3)]
    backs = [model.Cluster(402, 100, 500, 0), model.Cluster(410, 100, 500, 0)]
    rows = []
    for best_table in (False, True):
        pairs, iterations, _ = model.solve_group(fronts, backs, settings, best_table)
        names = ", ".join(f"F{row + 1}-{'AB'[column]} ({cost})" for row, column, cost in pairs)
        rows.append(("best table" if best_table else "last table", iterations, names))
    return rows


def short_group(rng, ghost_heavy):
    """Two to seven fronts and fewer of their partners than fronts."""
    fronts_kept = rng.randint(2, 7)
    fronts, backs, truth = synthetic_group(rng, 8, ghost_heavy)
    partners = [back for back in backs if back.source - 100 < fronts_kept]
    backs = rng.sample(partners, rng.randint(1, fronts_kept - 1))
    return fronts[:fronts_kept], sorted(backs, key=lambda cluster: cluster.centroid), truth


# auction rules

def optimal_pairs(cost, rows, cut):
    """(row, column) pairs under the cut of one cheapest assignment."""
    best = {0: (0, ())}
    for row in range(rows):
        following = {}
        for used, (total, columns) in best.items():
            for column in range(model.GROUP_SIZE):
                if used >> column & 1:
                    continue
                key = used | 1 << column
                value = total + cost[row][column]
                if key not in following or value < following[key][0]:
                    following[key] = (value, columns + (column,))
        best = following
    _, columns = min(best.values())
    return [(row, column) for row, column in enumerate(columns) if cost[row][column] < cut]


def epsilon_rule(function):
    return AuctionRule(specified_start, function)


RULES = [
    ("as specified", SPECIFIED_AUCTION),
    *[(f"max(eps, cut >> {k})", epsilon_rule(lambda e, cut, t, k=k: max(e or 1, cut >> k)))
      for k in (2, 3, 4, 5)],
    ("eps << (t / 8)", epsilon_rule(lambda e, cut, t: (e or 1) << (t // 8))),
    ("eps << (t / 4)", epsilon_rule(model.doubling_epsilon)),
    *[(f"max(eps, (cut >> {k}) >> (t / 8))",
       epsilon_rule(lambda e, cut, t, k=k: max(e or 1, (cut >> k) >> (t // 8)))) for k in (2, 3)],
    ("short-group start, eps", AuctionRule(short_group_start, model.specified_epsilon)),
    ("proposed: short-group start, eps << (t / 4)", PROPOSED_AUCTION),
]


def rule_figures(groups, settings, rules):
    """Per rule: stopped at 24 (%), above optimum (%), mean excess, true pairs found (%),
    mean iterations; and the true pairs found by the optimum."""
    cut = settings[model.COST_CUT]
    prepared = []
    for fronts, backs, truth in groups:
        cost = model.cost_matrix(fronts, backs, settings)
        optimum = optimal_total(cost, len(fronts))
        offered = sum((front.source, back.source) in truth for front in fronts for back in backs)
        prepared.append((fronts, backs, truth, cost, optimum, offered))
    offered_total = sum(item[5] for item in prepared)

    def true_found(fronts, backs, truth, pairs):
        return sum((fronts[row].source, backs[column].source) in truth for row, column in pairs)

    found = sum(true_found(f, b, t, optimal_pairs(c, len(f), cut)) for f, b, t, c, _, _ in prepared)
    figures = {"optimum": (None, None, None, percent(found, offered_total), None)}
    for name, rule in rules:
        limited = above = excess = found = iterations = 0
        for fronts, backs, truth, cost, optimum, _ in prepared:
            group_rule = rule if isinstance(rule, AuctionRule) else rule(cost, len(fronts), cut)
            table, used, at_limit = model.auction(cost, len(fronts), cut, settings[model.EPSILON],
                                                  True, group_rule)
            pairs = [(row, column) for row, column in enumerate(table)
                     if column is not None and cost[row][column] < cut]
            total = sum(cost[row][column] for row, column in pairs) + cut * (len(fronts) - len(pairs))
            limited += at_limit
            above += total > optimum
            excess += total - optimum
            found += true_found(fronts, backs, truth, pairs)
            iterations += used
        count = len(prepared)
        figures[name] = (percent(limited, count), percent(above, count), f"{excess / count:.2f}",
                         percent(found, offered_total), f"{iterations / count:.1f}")
    return figures


def rule_groups(rng, count, frames):
    _, uniform = uniform_run(rng, frames, 2)
    sets = [("uniform, 32-strip", uniform)]
    for label, ghost_heavy in (("full", False), ("ghost-heavy", True)):
        for backs_kept in (8, 6):
            sets.append((f"{label} 8x{backs_kept}",
                         [synthetic_group(rng, backs_kept, ghost_heavy) for _ in range(count)]))
    sets.append(("short", [short_group(rng, False) for _ in range(count)]))
    return sets


def rule_tables(seed, count, frames):
    rng = random.Random(seed)
    sets = rule_groups(rng, count, frames)
    names = [label for label, _ in sets]
    settings = list(model.SETTING_RESET)
    results = [rule_figures(groups, settings, RULES) for _, groups in sets]
    metrics = ("stopped at 24 (%)", "total above optimum (%)", "mean excess cost over optimum",
               "true pairs found (%)", "mean iterations")
    for index, metric in enumerate(metrics):
        rows = []
        for name in (["optimum"] if index == 3 else []) + [name for name, _ in RULES]:
            rows.append((name, *[result[name][index] for result in results]))
        print(f"\n{metric}, cut 200, epsilon 1\n")
        print(table(("rule", *names), rows))

    rows = []
    compared = [RULES[0], RULES[1], RULES[-1]]
    for cut in (30, 60, 1023):
        settings[model.COST_CUT] = cut
        results = [rule_figures(groups[:count // 4], settings, compared) for _, groups in sets]
        for name, _ in compared:
            rows.append((cut, name, *[f"{result[name][2]} ({result[name][0]})"
                                      for result in results]))
    print(f"\nmean excess cost over optimum (stopped at 24, %), epsilon 1, "
          f"{count // 4} groups a set\n")
    print(table(("cut", "rule", *names), rows))


# doubling epsilon in balanced groups

DOUBLING_RULES = [
    ("proposed", PROPOSED_AUCTION),
    ("doubling in short groups only", short_doubling_auction),
]


def doubling_tables(seed, count, frames):
    """The proposed rule against doubling only in short groups, on the balanced sets of the
    rule comparison at larger epsilons."""
    rng = random.Random(seed)
    sets = [(label, groups) for label, groups in rule_groups(rng, count, frames)
            if label in ("full 8x8", "ghost-heavy 8x8")]
    rows = []
    optimum_rows = []
    for cut in (200, 1023):
        for label, groups in sets:
            for epsilon in (1, 4, 15):
                settings = list(model.SETTING_RESET)
                settings[model.COST_CUT] = cut
                settings[model.EPSILON] = epsilon
                figures = rule_figures(groups, settings, DOUBLING_RULES)
                for name, _ in DOUBLING_RULES:
                    limited, _, excess, found, iterations = figures[name]
                    rows.append((label, cut, epsilon, name, limited, iterations, found, excess))
            optimum_rows.append((label, cut, figures["optimum"][3]))
    print(f"\nDoubling epsilon in balanced groups, {count} groups a set\n")
    print(table(("groups", "cut", "epsilon", "rule", "stopped at 24 (%)", "mean iterations",
                 "true pairs found (%)", "mean excess"), rows))
    print("\nTrue pairs found by the cheapest assignment (%)\n")
    print(table(("groups", "cut", "true pairs found (%)"), optimum_rows))


def main():
    parser = argparse.ArgumentParser(description="Print the model statistics as tables.")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--frames", type=int, default=40, help="uniform frames per region width")
    parser.add_argument("--groups", type=int, default=20000, help="synthetic groups per row")
    parser.add_argument("--rules", action="store_true",
                        help="compare epsilon and starting-price rules instead")
    parser.add_argument("--rule-groups", type=int, default=10000,
                        help="synthetic groups per set in the rule comparison")
    parser.add_argument("--doubling", action="store_true",
                        help="cost of the doubling epsilon in balanced groups at epsilon 1, 4, 15")
    arguments = parser.parse_args()
    if arguments.doubling:
        print(f"Auction rules, seed {arguments.seed}")
        doubling_tables(arguments.seed, arguments.rule_groups, arguments.frames)
        return
    if arguments.rules:
        print(f"Auction rules, seed {arguments.seed}, {arguments.rule_groups} groups a set")
        rule_tables(arguments.seed, arguments.rule_groups, arguments.frames)
        return
    rng = random.Random(arguments.seed)
    settings = list(model.SETTING_RESET)

    rows = []
    full_groups = {}
    for width_code, width in enumerate((8, 16, 32)):
        figures, full_groups[width] = uniform_run(rng, arguments.frames, width_code)
        rows.append(figures)
    print(f"Uniform frames of 480 true pairs and 32 noise clusters a side, "
          f"{arguments.frames} frames a width, seed {arguments.seed}\n")
    print(table(("region width", "true pairs found (%)", "false points (%)", "groups a frame",
                 "groups with overflow (%)", "overflow a frame"), rows))

    rows = []
    for width in (8, 32):
        rows.append((f"uniform, {width}-strip regions, 8 fronts",
                     *auction_figures(full_groups[width], settings)))
    for label, ghost_heavy in (("full group", False), ("ghost-heavy", True)):
        for backs_kept in (8, 6):
            groups = [synthetic_group(rng, backs_kept, ghost_heavy)
                      for _ in range(arguments.groups)]
            rows.append((f"{label}, 8 fronts, {backs_kept} backs",
                         *auction_figures(groups, settings)))
    print("\nAuction at reset settings (cut 200, epsilon 1)\n")
    print(table(("groups", "count", "mean iterations", "max", "stopped at 24 (%)",
                 "total above optimum (%)", "true pairs found (%)"), rows))

    print("\nF1, F2, F3 (charges 100, 100, 110) against A and B (100, 100), cut 200, epsilon 1\n")
    print(table(("points from", "iterations", "pairs (cost)"), f1_f2_f3()))


if __name__ == "__main__":
    main()
