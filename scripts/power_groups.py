#!/usr/bin/env python3
"""Power tables by group, unit, clock tree and register group from the tables of power_groups.tcl."""
import collections
import json
import math
import os
import pathlib
import re
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.005
INDEX = re.compile(r"(\[\d+\])+$")
ANONYMOUS = re.compile(r"^(_\d+_|net\d+)$")
HOLD_BINS = [(0.0, 0.5), (0.5, 0.8), (0.8, 0.9), (0.9, 0.99), (0.99, 1.0001)]

GROUPS = [
    ("clock", "clock buffers and gates"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("combinational", "combinational"),
    ("macro", "SRAM macros"),
    ("pad", "pads"),
    ("fill", "fill and antenna cells"),
    ("no_model", "cells without a Liberty model"),
    ("clock_fed", "other cells on a clock net"),
]


class Failure(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: {text} is not finite")
    return value


def register_group(instance, output_net):
    path, _, leaf = instance.rpartition("/")
    base = leaf.split("$", 1)[0]
    if ANONYMOUS.match(base):
        net_path, _, net_leaf = output_net.rpartition("/")
        base = net_leaf if net_path == path and not ANONYMOUS.match(INDEX.sub("", net_leaf)) else "(unnamed)"
    return f"{path}/{INDEX.sub('', base)}" if path else INDEX.sub("", base)


def cell_text(value, fmt):
    text = fmt.format(value)
    return text[1:] if re.fullmatch(r"-0\.0*", text) else text


def table(title, columns, rows, formats):
    texts = [[cell_text(value, fmt) for value, fmt in zip(row, formats)] for row in rows]
    widths = [max(len(column), *(len(row[i]) for row in texts)) for i, column in enumerate(columns)]
    lines = [title, ""]
    for row in [columns, ["-" * width for width in widths]] + texts:
        lines.append("  ".join(f"{text:<{width}}" if i == 0 else f"{text:>{width}}"
                               for i, (text, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines) + "\n"


def main():
    run_name = os.environ.get("SIGNOFF_RUN", "build/signoff/ossining_chip")
    run_dir = pathlib.Path(run_name if "SIGNOFF_RUN" in os.environ else PROJECT / run_name).resolve()
    tables_dir = pathlib.Path(os.environ.get("POWER_GROUPS_DIR", PROJECT / "build/power_groups")).resolve()

    # Session tables
    session_file = tables_dir / "session.txt"
    if not session_file.is_file():
        raise Failure(f"{session_file} is missing; power_groups.tcl did not finish")
    session = dict(line.split(" ", 1) for line in session_file.read_text().splitlines() if " " in line)
    for key in ("run", "database", "parasitics", "activity", "instances", "registers", "clock_cells", "annotated_pins"):
        if key not in session:
            raise Failure(f"{session_file} has no line {key}")
    if pathlib.Path(session["run"]).resolve() != run_dir:
        raise Failure(f"{tables_dir} holds the tables of {session['run']}, not of {run_dir}")
    instances = read_table(tables_dir / "instances.tsv", ["instance", "cell", "group", "unit", "internal_w",
                                                          "switching_w", "leakage_w", "clock_pin_internal_w"])
    registers = read_table(tables_dir / "registers.tsv", ["instance", "cell", "unit", "output_net", "clock_rate",
                                                          "output_rate"])
    clock_tree = read_table(tables_dir / "clock_tree.tsv", ["instance", "cell", "clock", "level", "direct_sinks",
                                                             "sinks", "weights"])
    for name, rows in (("instances", instances), ("registers", registers), ("clock_cells", clock_tree)):
        if session[name] != str(len(rows)):
            raise Failure(f"{tables_dir}: {len(rows)} rows in the {name} table, the session wrote {session[name]}")

    # Sign-off's own figures
    signoff_rows = read_table(run_dir / "power/instances.tsv", ["instance", "cell", "internal_w", "switching_w",
                                                                "leakage_w", "total_w"])
    report_file = run_dir / "report.json"
    if not report_file.is_file():
        raise Failure(f"{report_file} is missing")
    figures = json.loads(report_file.read_text()).get("figures", {})
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if name not in figures:
            raise Failure(f"{report_file} has no figure {name}")
    signoff_power = {}
    for row in signoff_rows:
        where = f"sign-off table, {row['instance']}"
        signoff_power[row["instance"]] = [number(row[key], where) for key in ("internal_w", "switching_w",
                                                                               "leakage_w", "total_w")]

    # Each instance against the sign-off table
    power = {}
    mismatched = []
    for row in instances:
        where = f"session table, {row['instance']}"
        internal, switching, leakage = (number(row[key], where) for key in ("internal_w", "switching_w", "leakage_w"))
        clock_pin = number(row["clock_pin_internal_w"], where) if row["group"] == "register" else 0.0
        power[row["instance"]] = (internal, switching, leakage, clock_pin)
        expected = signoff_power.get(row["instance"])
        if expected is not None and any(abs(ours - theirs) > 1e-6 * abs(theirs) + 1e-15 for ours, theirs in
                                        zip((internal, switching, leakage), expected)):
            mismatched.append(f"{row['instance']} {internal:.6e} {switching:.6e} {leakage:.6e} W, "
                              f"sign-off {expected[0]:.6e} {expected[1]:.6e} {expected[2]:.6e} W")
    missing = sorted(set(signoff_power) - set(power))
    extra = sorted(set(power) - set(signoff_power))
    if missing or extra or mismatched:
        raise Failure(f"instances differ from {run_dir}/power/instances.tsv: {len(missing)} only there "
                      f"{missing[:3]}, {len(extra)} only in the session {extra[:3]}, {len(mismatched)} "
                      f"with other power {mismatched[:3]}")

    # Groups
    known = {key for key, _ in GROUPS} | {"register"}
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])

    def add(group, *values):
        groups[group] = [total + value for total, value in zip(groups[group], values)]

    for row in instances:
        group = row["group"]
        if group not in known and not group.startswith("other:"):
            raise Failure(f"{row['instance']} is in no group ({group!r})")
        internal, switching, leakage, clock_pin = power[row["instance"]]
        if group == "register":
            add("register_clock", 1, clock_pin, 0.0, 0.0)
            add("register_data", 0, internal - clock_pin, switching, leakage)
        else:
            add(group, 1, internal, switching, leakage)
    labels = dict(GROUPS)
    order = [key for key, _ in GROUPS] + sorted(key for key in groups if key.startswith("other:"))
    sums = [sum(groups[key][i] for key in groups) * 1e3 for i in (1, 2, 3)]
    total_mw = sum(sums)
    checks = [("total", total_mw, sum(values[3] for values in signoff_power.values()) * 1e3, "sign-off instance table"),
              ("total", total_mw, figures["power_mw"], "sign-off figure power_mw"),
              ("internal", sums[0], figures["internal_power_mw"], "sign-off figure internal_power_mw"),
              ("switching", sums[1], figures["switching_power_mw"], "sign-off figure switching_power_mw"),
              ("leakage", sums[2], figures["leakage_power_mw"], "sign-off figure leakage_power_mw")]
    for name, ours, theirs, source in checks:
        if abs(ours - theirs) > TOLERANCE_MW:
            raise Failure(f"groups add up to {ours:.4f} mW {name}, the {source} is {theirs:.4f} mW")

    rows = []
    for key in order:
        count, internal, switching, leakage = groups.get(key, [0, 0.0, 0.0, 0.0])
        if count == 0 and key in ("clock_fed", "no_model") and internal + switching + leakage == 0.0:
            continue
        mw = (internal + switching + leakage) * 1e3
        rows.append([labels.get(key, key), count if key != "register_data" else "", internal * 1e3,
                     switching * 1e3, leakage * 1e3, mw, 100.0 * mw / total_mw])
    rows.append(["total", len(instances), *sums, total_mw, 100.0])
    out = []
    def inside(path):
        try:
            return str(pathlib.Path(path).resolve().relative_to(run_dir))
        except ValueError:
            return path

    out.append(f"Power by group and unit of the sign-off run in {run_name}, from scripts/power_groups.tcl and "
               f"scripts/power_groups.py\n"
               f"inputs: {inside(session['database'])}, {inside(session['parasitics'])}, "
               f"{inside(session['activity'])} ({session['annotated_pins']} pins annotated), power/ports.sdc, "
               f"clocks and case analysis of power/mode.sdc\n"
               f"Every instance matches power/instances.tsv, and the groups add up to report.json's "
               f"{figures['power_mw']:.2f} mW within {TOLERANCE_MW} mW.\n")
    out.append(table("Groups (mW)", ["group", "cells", "internal", "switching", "leakage", "total", "%"], rows,
                     ["{}", "{}", "{:.2f}", "{:.2f}", "{:.3f}", "{:.2f}", "{:.1f}"]))

    # Units, with each tree cell shared out by the sinks that it drives
    columns = ["clock", "register_clock", "register_data", "combinational", "macro", "pad", "rest"]
    units = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    cell_count = collections.Counter()
    tree_rows = {row["instance"]: row for row in clock_tree}
    for row in instances:
        internal, switching, leakage, clock_pin = power[row["instance"]]
        total = internal + switching + leakage
        if row["group"] == "clock":
            weights = {}
            for item in filter(None, tree_rows[row["instance"]]["weights"].split(";")):
                unit, _, count = item.rpartition(":")
                weights[unit] = int(count)
            if not weights:
                weights = {"clock tree, no sinks": 1}
            share = sum(weights.values())
            for unit, count in weights.items():
                units[unit]["clock"] += total * count / share
            continue
        unit = row["unit"]
        if row["group"] not in ("fill", "no_model"):
            cell_count[unit] += 1
        if row["group"] == "register":
            units[unit]["register_clock"] += clock_pin
            units[unit]["register_data"] += total - clock_pin
        elif row["group"] in columns:
            units[unit][row["group"]] += total
        else:
            units[unit]["rest"] += total
    unit_rows = []
    for unit in sorted(units):
        values = [units[unit][column] * 1e3 for column in columns]
        unit_rows.append([unit, cell_count[unit], *values, sum(values)])
    unit_sums = [sum(row[i] for row in unit_rows) for i in range(2, len(columns) + 3)]
    unit_rows.append(["total", sum(cell_count.values()), *unit_sums])
    if abs(unit_sums[-1] - total_mw) > TOLERANCE_MW:
        raise Failure(f"units add up to {unit_sums[-1]:.4f} mW, groups to {total_mw:.4f} mW")
    top_units = collections.defaultdict(lambda: [0] + [0.0] * (len(columns) + 1))
    for row in unit_rows[:-1]:
        top = top_units[row[0].split("/")[0]]
        top_units[row[0].split("/")[0]] = [a + b for a, b in zip(top, row[1:])]
    top_rows = [[unit, *values] for unit, values in sorted(top_units.items())] + [unit_rows[-1]]
    out.append(table("Units (mW); each tree cell is shared out by the register and SRAM clock pins that it drives, "
                     "and cells count neither the tree nor fill",
                     ["unit", "cells", "clock tree", "reg clock pin", "reg data", "comb", "SRAM", "pads", "rest",
                      "total"], unit_rows, ["{}", "{}"] + ["{:.3f}"] * 8))
    out.append(table("Units by first level (mW)", ["unit", "cells", "clock tree", "reg clock pin", "reg data", "comb",
                                                   "SRAM", "pads", "rest", "total"],
                     top_rows, ["{}", "{}"] + ["{:.2f}"] * 8))

    # Clock tree by master, role and level
    # A leaf drives register or SRAM clock pins, a trunk cell only other
    # tree cells, and a dummy load no sink at all.
    masters = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    roles = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    levels = collections.defaultdict(lambda: [0, 0, 0.0])
    for row in clock_tree:
        internal, switching, leakage, _ = power[row["instance"]]
        total = (internal + switching + leakage) * 1e3
        buf_16 = row["cell"] == "sg13g2_buf_16"
        direct = int(row["direct_sinks"])
        if int(row["sinks"]) == 0:
            role = "dummy load"
        elif direct > 0:
            role = "leaf"
        else:
            role = "trunk"
        idle = role == "dummy load"
        masters[row["cell"]] = [a + b for a, b in zip(masters[row["cell"]], (1, idle, total, total * idle))]
        roles[(row["clock"], role)] = [a + b for a, b in zip(roles[(row["clock"], role)], (1, buf_16, direct, total))]
        level = (row["clock"], int(row["level"]))
        levels[level] = [a + b for a, b in zip(levels[level], (1, buf_16, total))]
    master_rows = [[cell, *values] for cell, values in sorted(masters.items(), key=lambda item: -item[1][2])]
    master_rows.append(["total", *(sum(row[i] for row in master_rows) for i in range(1, 5))])
    out.append(table("Clock tree by master (mW)", ["master", "cells", "dummy loads", "mW", "dummy loads mW"],
                     master_rows, ["{}", "{}", "{}", "{:.3f}", "{:.3f}"]))
    role_rows = [[clock, role, count, buf_16, pins / count, mw] for (clock, role), (count, buf_16, pins, mw) in
                 sorted(roles.items())]
    out.append(table("Clock tree by role (mW)", ["clock", "role", "cells", "buf_16", "pins per cell", "mW"],
                     role_rows, ["{}", "{}", "{}", "{}", "{:.1f}", "{:.3f}"]))
    clocks = collections.defaultdict(lambda: [0, 0, 0.0])
    for (clock, _), values in levels.items():
        clocks[clock] = [total + value for total, value in zip(clocks[clock], values)]
    clock_rows = [[clock, *values] for clock, values in sorted(clocks.items())]
    out.append(table("Clock tree by clock (mW)", ["clock", "cells", "buf_16", "mW"], clock_rows,
                     ["{}", "{}", "{}", "{:.3f}"]))
    level_rows = [[clock, level, *values] for (clock, level), values in sorted(levels.items())]
    out.append(table("Clock tree by level from the clock pad (mW)", ["clock", "level", "cells", "buf_16", "mW"],
                     level_rows, ["{}", "{}", "{}", "{}", "{:.3f}"]))

    # Register groups
    # The per-bit hold share counts the rising clock edges that reach a flop
    # at which its output does not change.
    register_groups = collections.defaultdict(lambda: {"flops": 0, "shares": [], "clock": 0.0, "data": 0.0,
                                                       "unit": ""})
    bins = [[0, 0.0] for _ in HOLD_BINS]
    stopped = [0, 0.0]
    for row in registers:
        where = f"register table, {row['instance']}"
        clock_rate = number(row["clock_rate"], where)
        output_rate = number(row["output_rate"], where)
        internal, switching, leakage, clock_pin = power[row["instance"]]
        group = register_groups[register_group(row["instance"], row["output_net"])]
        group["flops"] += 1
        group["unit"] = row["unit"]
        group["clock"] += clock_pin * 1e3
        group["data"] += (internal + switching + leakage - clock_pin) * 1e3
        if clock_rate <= 0.0:
            stopped[0] += 1
            stopped[1] += clock_pin * 1e3
            continue
        share = 1.0 - output_rate / (clock_rate / 2.0)
        if share < -1e-6:
            raise Failure(f"{row['instance']}: output rate {output_rate:g} above its clock's edge rate "
                          f"{clock_rate / 2:g}")
        group["shares"].append(share)
        for index, (low, high) in enumerate(HOLD_BINS):
            if low <= share < high:
                bins[index][0] += 1
                bins[index][1] += clock_pin * 1e3

    def mean(values):
        return sum(values) / len(values) if values else float("nan")

    ranked = sorted(register_groups.items(), key=lambda item: -item[1]["clock"])
    group_rows = [[name, entry["flops"], mean(entry["shares"]), entry["clock"], entry["data"],
                   entry["clock"] + entry["data"]] for name, entry in ranked[:40]]
    out.append(table(f"Register groups by clock-pin power, top 40 of {len(register_groups)} (mW); hold share is "
                     "per bit, an upper bound of the group's own", ["register group", "flops", "hold per-bit",
                                                                    "clock pin", "data", "total"],
                     group_rows, ["{}", "{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}"]))
    by_unit = collections.defaultdict(lambda: {"flops": 0, "shares": [], "clock": 0.0, "data": 0.0, "groups": 0})
    for entry in register_groups.values():
        summary = by_unit[entry["unit"]]
        summary["flops"] += entry["flops"]
        summary["groups"] += 1
        summary["shares"] += entry["shares"]
        summary["clock"] += entry["clock"]
        summary["data"] += entry["data"]
    summary_rows = [[unit, entry["groups"], entry["flops"], mean(entry["shares"]), entry["clock"], entry["data"]]
                    for unit, entry in sorted(by_unit.items())]
    out.append(table("Registers by unit (mW); hold share is the mean per bit", ["unit", "groups", "flops",
                                                                               "hold per-bit", "clock pin", "data"],
                     summary_rows, ["{}", "{}", "{}", "{:.3f}", "{:.3f}", "{:.3f}"]))
    bin_rows = [[f"{low:.2f} to {min(high, 1.0):.2f}", count, mw] for (low, high), (count, mw) in zip(HOLD_BINS, bins)]
    bin_rows.append(["clock never toggles", *stopped])
    out.append(table("Flops by per-bit hold share (clock-pin mW)", ["hold share", "flops", "clock pin"], bin_rows,
                     ["{}", "{}", "{:.3f}"]))

    text = "\n".join(out)
    print(text, end="")
    report = tables_dir / "power_groups.txt"
    report.write_text(text)
    print(f"report: {report}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"Error: power_groups.py: {failure}", file=sys.stderr)
        sys.exit(1)
