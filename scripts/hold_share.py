#!/usr/bin/env python3
"""Share of clock edges at which each register group holds, on one run of the top-level testbench.

    python3 scripts/hold_share.py [--out DIR] [--rtl DIR] [--run "+test=workload"] [--rows 40]
"""
import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOPS = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$mem", "$mem_v2", "$ff"}
GATE_CELL = "sg13g2_slgcp_1"
PAD_CELL = "sg13g2_IOPadIn"


def fail(message):
    print(f"hold_share: {message}", file=sys.stderr)
    sys.exit(1)


def design_files(design, rtl_dir):
    return [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name for name in design["files"]]


def run(command, log, **options):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as output:
            lines = output.read().splitlines()
        errors = [line for line in lines if "rror" in line][:20] or lines[-20:]
        fail(f"{command[0]} failed ({log}):\n" + "\n".join(errors))


# Register list
def list_registers(design, rtl_dir, out):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    files = design_files(design, rtl_dir)
    macros = " ".join(os.path.join(sram, f"{macro}.v") for macro in design["macros"])
    netlist = os.path.join(out, "registers.json")
    script = os.path.join(out, "registers.ys")
    with open(script, "w") as text:
        text.write(f"read_liberty -lib {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib\n")
        text.write(f"read_liberty -lib {kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib\n")
        text.write(f"read_verilog -lib -DFUNCTIONAL {macros}\n")
        text.write(f"read_slang --keep-hierarchy --ignore-assertions {' '.join(files)}\n")
        text.write(f"hierarchy -check -top {design['top']}\n")
        text.write("proc\n")
        text.write("flatten\n")
        text.write(f"write_json {netlist}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "registers.log"), cwd=ROOT)

    module = json.load(open(netlist))["modules"][design["top"]]
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell)

    # A bit of a vector is named with its index, as the monitor reads it
    def public_name(bit):
        candidates = [name for name in names[bit] if "$" not in name]
        if not candidates:
            fail(f"net {bit} has no name")
        name = min(candidates, key=lambda name: (name.count("."), len(name)))
        net = module["netnames"][name]
        if len(net["bits"]) == 1:
            return name
        position = net["bits"].index(bit)
        offset = int(net.get("offset", 0))
        if int(net.get("upto", 0)):
            return f"{name}[{offset + len(net['bits']) - 1 - position}]"
        return f"{name}[{offset + position}]"

    # Clock of a register: a pad, or a clock gate on another clock
    clocks = {}

    def trace_clock(bit):
        if bit in clocks:
            return clocks[bit]
        driver = drivers.get(bit)
        if driver is None:
            fail(f"clock net {names[bit][:1]} has no driver")
        name, cell = driver
        if cell["type"] == PAD_CELL:
            pad = cell["connections"]["pad"][0]
            clock = {"name": public_name(pad), "root": public_name(pad), "parent": None, "reference": public_name(pad)}
        elif cell["type"] == GATE_CELL:
            parent = trace_clock(cell["connections"]["CLK"][0])
            clock = {"name": name.replace("\\", ""), "root": parent["root"], "parent": parent["name"],
                     "reference": public_name(bit)}
        elif cell["type"] == "$buf":
            clock = trace_clock(cell["connections"]["A"][0])
        else:
            fail(f"clock net {public_name(bit)} is driven by {cell['type']} {name}, which this script does not trace")
        clocks[bit] = clock
        return clock

    readers = set()
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                readers.update(bit for bit in cell["connections"][port] if isinstance(bit, int))

    groups = collections.OrderedDict()
    unread = []
    for name, cell in module["cells"].items():
        if cell["type"] in UNSUPPORTED:
            fail(f"{cell['type']} {name} is not a flip-flop, and its hold share cannot be measured")
        if cell["type"] not in FLOPS:
            continue
        plain = name.replace("$flatten", "").replace("\\", "")
        if "$driver$" not in plain:
            fail(f"register cell {name} does not name its variable")
        instance, local = plain.split("$driver$", 1)
        instance = instance.rstrip(".")
        # A variable of an unnamed block has no hierarchical name. Yosys makes
        # a flop of it only when it is written before it is read, so nothing
        # reads that flop and synthesis removes it.
        if local.startswith("$"):
            if readers.intersection(bit for bit in cell["connections"]["Q"] if isinstance(bit, int)):
                fail(f"register {plain} in an unnamed block is read, and the monitor cannot reach it")
            unread.append(plain)
            continue
        # The variable is the shortest prefix of the flop's name that names a
        # net, which skips array elements and struct fields but keeps the
        # generate block that a variable may be declared in.
        cuts = [index for index, character in enumerate(local) if character in ".["] + [len(local)]
        variable = next((local[:cut] for cut in cuts if f"{instance}.{local[:cut]}" in module["netnames"]), None)
        if variable is None:
            fail(f"register cell {plain} matches no variable")
        clock = trace_clock(cell["connections"]["CLK"][0])
        edge = "posedge" if int(cell["parameters"]["CLK_POLARITY"], 2) else "negedge"
        key = (instance, variable)
        group = groups.setdefault(key, {"instance": instance, "register": variable, "bits": 0,
                                        "clock": clock, "edge": edge, "module": cell["attributes"].get("src", "")})
        if group["clock"]["name"] != clock["name"] or group["edge"] != edge:
            fail(f"{instance}.{variable} is split over two clocks or edges")
        group["bits"] += len(cell["connections"]["Q"])
    if not groups:
        fail("no register found")
    return list(groups.values()), {clock["name"]: clock for clock in clocks.values()}, unread


# Monitor
# Each group is sampled at the opposite edge of its root clock, when every
# register on that root has settled. A gated group counts an edge of its own
# clock when the gate's pulse count moved since the last sample.
def write_monitor(groups, clocks, bench_top, path):
    lines = ["// Generated by scripts/hold_share.py: hold share of every register group", "`timescale 1ns / 1ps", "",
             "module hold_share_top;", "", f"  {bench_top} bench ();", ""]
    reset = "bench.dut.rst_n"
    gated = sorted(name for name, clock in clocks.items() if clock["parent"] is not None)
    for index, name in enumerate(gated):
        lines += [f"  longint unsigned gate_pulses_{index} = 0;",
                  f"  always @(posedge bench.dut.{clocks[name]['reference']}) gate_pulses_{index}++;", ""]
    gate_index = {name: index for index, name in enumerate(gated)}

    domains = collections.defaultdict(list)
    for index, group in enumerate(groups):
        sample_edge = "negedge" if group["edge"] == "posedge" else "posedge"
        domains[(group["clock"]["root"], sample_edge)].append(index)

    for index, group in enumerate(groups):
        lines.append(f"  logic [{group['bits'] - 1}:0] previous_{index};")
        lines.append(f"  longint unsigned held_{index} = 0;")
        lines.append(f"  longint unsigned held_pulsed_{index} = 0;")
        lines.append(f"  longint unsigned pulsed_{index} = 0;")
    lines.append("")

    # Width check, so that a group read only in part fails the run
    lines.append("  initial begin")
    for index, group in enumerate(groups):
        reference = f"bench.dut.{group['instance']}.{group['register']}"
        lines.append(f"    if ($bits({reference}) != {group['bits']}) $display(\"HOLD_WIDTH {index} %0d\", $bits({reference}));")
    lines += ["  end", ""]

    for domain_index, ((root, sample_edge), members) in enumerate(sorted(domains.items())):
        lines += [f"  longint unsigned samples_{domain_index} = 0;",
                  f"  logic primed_{domain_index} = 1'b0;"]
        for name in gated:
            if clocks[name]["root"] == root:
                lines.append(f"  longint unsigned gate_seen_{domain_index}_{gate_index[name]} = 0;")
        lines += [f"  always @({sample_edge} bench.dut.{root}) begin", "    logic pulse;"]
        lines.append(f"    if ({reset} !== 1'b1) begin")
        lines.append(f"      primed_{domain_index} = 1'b0;")
        lines.append(f"    end else if (!primed_{domain_index}) begin")
        lines.append(f"      primed_{domain_index} = 1'b1;")
        for name in gated:
            if clocks[name]["root"] == root:
                lines.append(f"      gate_seen_{domain_index}_{gate_index[name]} = gate_pulses_{gate_index[name]};")
        for index in members:
            group = groups[index]
            lines.append(f"      previous_{index} = bench.dut.{group['instance']}.{group['register']};")
        lines.append("    end else begin")
        lines.append(f"      samples_{domain_index}++;")
        for index in members:
            group = groups[index]
            reference = f"bench.dut.{group['instance']}.{group['register']}"
            clock = group["clock"]
            if clock["parent"] is None:
                lines.append("      pulse = 1'b1;")
            else:
                seen = f"gate_seen_{domain_index}_{gate_index[clock['name']]}"
                lines.append(f"      pulse = gate_pulses_{gate_index[clock['name']]} != {seen};")
            lines.append(f"      if (pulse) pulsed_{index}++;")
            lines.append(f"      if ({reference} === previous_{index}) begin")
            lines.append(f"        held_{index}++;")
            lines.append(f"        if (pulse) held_pulsed_{index}++;")
            lines.append("      end")
            lines.append(f"      previous_{index} = {reference};")
        for name in gated:
            if clocks[name]["root"] == root:
                lines.append(f"      gate_seen_{domain_index}_{gate_index[name]} = gate_pulses_{gate_index[name]};")
        lines += ["    end", "  end", ""]

    lines.append("  final begin")
    for domain_index, ((root, sample_edge), members) in enumerate(sorted(domains.items())):
        lines.append(f"    $display(\"HOLD_SAMPLES {domain_index} %0d\", samples_{domain_index});")
    for index in range(len(groups)):
        lines.append(f"    $display(\"HOLD_GROUP {index} %0d %0d %0d\", held_{index}, held_pulsed_{index}, pulsed_{index});")
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as text:
        text.write("\n".join(lines))
    return {index: domain_index for domain_index, (key, members) in enumerate(sorted(domains.items())) for index in members}


# Simulation
def simulate(design, rtl_dir, monitor, out, run_args, jobs):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    models = [os.path.join(sram, f"{macro}.v") for macro in design["macros"]]
    models += sorted(os.path.join(sram, name) for name in os.listdir(sram) if "_core_behavioral" in name and name.endswith(".v"))
    models += [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
               os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
               os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]
    files = design_files(design, rtl_dir)
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "+define+FUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "hold_share_top",
               "--Mdir", objects, "-o", "hold_share", f"-I{rtl_dir}"]
    command += models + files + design["bench"]["files"] + [monitor]
    run(command, os.path.join(out, "build.log"), cwd=ROOT)

    period = design["clocks"][0]["period_ns"]
    log = os.path.join(out, "run.log")
    with open(log, "w") as output:
        subprocess.run([os.path.join(objects, "hold_share"), "+verilator+seed+1"] + run_args.split() + [f"+period_ns={period}"],
                       stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = open(log).read().splitlines()
    bench_lines = [line for line in lines if line.strip() and not line.startswith(("HOLD_", "FIGURE ", "- "))]
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any(re.search(r"BENCH FAIL|%Error|%Fatal", line) for line in lines):
        fail(f"the run did not end with BENCH PASS ({log})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "hold_share"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that stands in for rtl/")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the testbench run")
    parser.add_argument("--rows", type=int, default=40, help="groups printed")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    rtl_dir = os.path.abspath(options.rtl)
    design = json.load(open(os.path.join(ROOT, "design.json")))

    groups, clocks, unread = list_registers(design, rtl_dir, out)
    monitor = os.path.join(out, "hold_share_top.sv")
    domain_of = write_monitor(groups, clocks, design["bench"]["top"], monitor)
    lines = simulate(design, rtl_dir, monitor, out, options.run, options.jobs)

    # Results
    samples = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "HOLD_WIDTH":
            group = groups[int(fields[1])]
            fail(f"{group['instance']}.{group['register']} has {fields[2]} bits in simulation and {group['bits']} in yosys")
        if fields[0] == "HOLD_SAMPLES":
            samples[int(fields[1])] = int(fields[2])
        if fields[0] == "HOLD_GROUP":
            group = groups[int(fields[1])]
            group["held"], group["held_pulsed"], group["pulsed"] = (int(value) for value in fields[2:5])
    for index, group in enumerate(groups):
        if "held" not in group:
            fail(f"no result for {group['instance']}.{group['register']}")
        edges = samples[domain_of[index]]
        if edges == 0:
            fail(f"no edge of {group['clock']['root']} counted")
        group["edges"] = edges
        group["active"] = group["pulsed"] / edges
        group["hold"] = group["held_pulsed"] / group["pulsed"] if group["pulsed"] else 1.0
        group["potential"] = group["bits"] * group["held_pulsed"] / edges
        clock = group["clock"]
        group["clock_name"] = clock["root"] if clock["parent"] is None else f"{clock['reference'].rsplit('.', 1)[-1]} ({clock['root']})"
        if group["edge"] == "negedge":
            group["clock_name"] += " falling"
    groups.sort(key=lambda group: (-group["potential"], group["instance"], group["register"]))

    with open(os.path.join(out, "hold_share.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["instance", "register", "bits", "clock", "root_edges", "clock_active", "hold_share", "potential_flops"])
        for group in groups:
            writer.writerow([group["instance"], group["register"], group["bits"], group["clock_name"], group["edges"],
                             f"{group['active']:.4f}", f"{group['hold']:.4f}", f"{group['potential']:.2f}"])

    instances = collections.OrderedDict()
    for group in sorted(groups, key=lambda group: group["instance"]):
        entry = instances.setdefault(group["instance"], {"bits": 0, "held": 0.0, "pulsed": 0.0, "potential": 0.0, "clocks": set()})
        entry["bits"] += group["bits"]
        entry["held"] += group["bits"] * group["held_pulsed"] / group["edges"]
        entry["pulsed"] += group["bits"] * group["pulsed"] / group["edges"]
        entry["potential"] += group["potential"]
        entry["clocks"].add(group["clock_name"])
    total_bits = sum(group["bits"] for group in groups)
    total_potential = sum(group["potential"] for group in groups)

    report = [f"# Generated by scripts/hold_share.py, run {options.run.strip()} of {design['bench']['top']}",
              f"# {len(groups)} register groups, {total_bits} flops; edges counted after rst_n rises",
              "# active: share of the root clock's edges at which the group's clock pulses",
              "# hold: share of the group's own clock pulses at which its whole value stays",
              "# potential: bits x active x hold, the flop pulses a gate could save per root edge"]
    for name in unread:
        report.append(f"# not measured, a variable of an unnamed block that nothing reads: {name}")
    report.append("")
    for root in sorted({group["clock"]["root"] for group in groups}):
        members = [group for group in groups if group["clock"]["root"] == root]
        edges = max(group["edges"] for group in members)
        flops = sum(group["bits"] for group in members)
        pulses = sum(group["bits"] * group["active"] for group in members)
        report.append(f"# {root}: {edges} edges counted, {flops} flops, {pulses:.1f} flop clock pulses per edge")
    report += ["", "Register groups, by potential", ""]
    header = f"{'instance':<44} {'register':<26} {'bits':>5} {'clock':<24} {'active':>7} {'hold':>7} {'potential':>9}"
    report.append(header)
    for group in groups:
        report.append(f"{group['instance']:<44} {group['register']:<26} {group['bits']:>5} {group['clock_name']:<24} "
                      f"{group['active']:>7.3f} {group['hold']:>7.3f} {group['potential']:>9.1f}")
    report += ["", "Instances, by potential", ""]
    report.append(f"{'instance':<44} {'flops':>6} {'active':>7} {'hold':>7} {'potential':>9} {'share':>6}")
    for name, entry in sorted(instances.items(), key=lambda item: -item[1]["potential"]):
        active = entry["pulsed"] / entry["bits"]
        hold = entry["held"] / entry["pulsed"] if entry["pulsed"] else 1.0
        report.append(f"{name:<44} {entry['bits']:>6} {active:>7.3f} {hold:>7.3f} {entry['potential']:>9.1f} "
                      f"{100.0 * entry['potential'] / total_potential:>5.1f}%")
    report.append(f"{'total':<44} {total_bits:>6} {'':>7} {'':>7} {total_potential:>9.1f}")
    with open(os.path.join(out, "hold_share.txt"), "w") as output:
        output.write("\n".join(report) + "\n")

    shown = report[:report.index(header) + 1 + options.rows]
    print("\n".join(shown))
    print("...")
    print("\n".join(report[report.index("Instances, by potential"):]))
    print(f"hold_share: {len(groups)} groups measured, report in {out}/hold_share.txt")


if __name__ == "__main__":
    main()
