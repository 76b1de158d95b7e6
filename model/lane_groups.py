"""Write 8x6 groups drawn by the model, with the model's auction result, for the lane testbench."""

import argparse
import random
from pathlib import Path

import ossining_model as model
from stats import optimal_total, synthetic_group

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "lane_8x6"
FULL_GROUPS = 200
GHOST_GROUPS = 100
NO_COLUMN = 0xF


def group_words(fronts, backs, settings):
    """Header, eight front and eight back slots, result and table of one group."""
    cut = settings[model.COST_CUT]
    cost = model.cost_matrix(fronts, backs, settings)
    table, iterations, at_limit = model.auction(cost, len(fronts), cut, settings[model.EPSILON])
    total = sum(cut if column is None else cost[row][column] for row, column in enumerate(table))
    optimum = optimal_total(cost, len(fronts))

    header = cut << 22 | settings[model.EPSILON] << 18 | len(fronts) << 4 | len(backs)
    slots = [model.cluster_word(c.centroid, c.charge, c.time) for c in fronts]
    slots += [0] * (model.GROUP_SIZE - len(fronts))
    slots += [model.cluster_word(c.centroid, c.charge, c.time) for c in backs]
    slots += [0] * (model.GROUP_SIZE - len(backs))
    result = iterations << 27 | at_limit << 26 | total << 13 | optimum
    columns = 0
    for row, column in enumerate(table):
        columns |= (NO_COLUMN if column is None else column) << (4 * row)
    return [header] + slots + [result, columns]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=86)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    settings = list(model.SETTING_RESET)
    words = []
    at_limit = 0
    above_optimum = 0
    for count, ghost_heavy in ((FULL_GROUPS, False), (GHOST_GROUPS, True)):
        for _ in range(count):
            fronts, backs, _ = synthetic_group(rng, 6, ghost_heavy)
            group = group_words(fronts, backs, settings)
            at_limit += group[-2] >> 26 & 1
            above_optimum += (group[-2] >> 13 & 0x1FFF) > (group[-2] & 0x1FFF)
            words += group

    arguments.output.mkdir(parents=True, exist_ok=True)
    model.write_mem(arguments.output / "groups.mem", words)
    groups = FULL_GROUPS + GHOST_GROUPS
    (arguments.output / "info.txt").write_text(
        f"seed {arguments.seed}\ngroups {groups}\nfull {FULL_GROUPS}\nghost_heavy {GHOST_GROUPS}\n"
        f"groups_at_limit {at_limit}\ngroups_above_optimum {above_optimum}\n")
    print(f"{groups} groups, {at_limit} at the iteration limit, {above_optimum} above the optimum")


if __name__ == "__main__":
    main()
