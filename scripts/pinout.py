# Pinout of the routed chip, read from the final database and held to the
# floorplan's pad lists. Runs in OpenROAD's Python:
#
#   FINAL_ODB=build/chip/final.odb SCAN_CHAINS=build/chip/final_scan_chains.txt \
#   HANDOFF_DIR=build/handoff openroad -python -no_splash -exit scripts/pinout.py
#
# FLOORPLAN (default flow/floorplan.tcl) and SIGNOFF_CONFIG (default
# signoff/chip_setup.toml, the modes of both levels) can point elsewhere.
import csv
import os
import re
import sys
import tomllib

import odb

final_odb = os.environ["FINAL_ODB"]
chain_file = os.environ["SCAN_CHAINS"]
out_dir = os.environ["HANDOFF_DIR"]
floorplan_file = os.environ.get("FLOORPLAN", "flow/floorplan.tcl")
signoff_config = os.environ.get("SIGNOFF_CONFIG", "signoff/chip_setup.toml")

SIDES = ("west", "east", "south", "north")

FUNCTIONS = [
    (r"fe_data\[(\d+)\]", "front data bit {0}"),
    (r"fe_valid", "front valid"),
    (r"fe_throttle", "front throttle"),
    (r"be_data\[(\d+)\]", "back data bit {0}"),
    (r"be_valid", "back valid"),
    (r"be_throttle", "back throttle"),
    (r"sp_data\[(\d+)\]", "space-point data bit {0}"),
    (r"sp_valid", "space-point valid"),
    (r"sp_throttle", "space-point throttle"),
    (r"clk_core", "core clock"),
    (r"clk_io", "I/O clock"),
    (r"rst_n", "reset, active low"),
    (r"tck", "JTAG clock"),
    (r"tms", "JTAG mode select"),
    (r"tdi", "JTAG data in"),
    (r"tdo", "JTAG data out"),
    (r"test_mode", "test mode"),
    (r"VDD", "core supply"),
    (r"VSS", "core ground"),
    (r"IOVDD", "pad supply"),
    (r"IOVSS", "pad ground"),
]

errors = []


def fail(message):
    print(f"pinout: {message}", file=sys.stderr)
    sys.exit(1)


def function_of(signal):
    for pattern, text in FUNCTIONS:
        match = re.fullmatch(pattern, signal)
        if match:
            return text.format(*match.groups())
    fail(f"no function known for {signal}")


def opening_centre(bond_box, pad_box):
    """Centre of the bond pad's opening: a square as wide as the bond pad cell
    at its end away from the pad cell (flow/bondpad.py puts the exit metal
    at the pad cell's end)"""
    x1, y1, x2, y2 = bond_box.xMin(), bond_box.yMin(), bond_box.xMax(), bond_box.yMax()
    width, height = x2 - x1, y2 - y1
    if height > width:
        if y1 >= pad_box.yMax():
            y1 = y2 - width
        elif y2 <= pad_box.yMin():
            y2 = y1 + width
        else:
            errors.append(f"bond pad at {bond_box.xMin()} {bond_box.yMin()} is beside no end of its pad cell")
    elif width > height:
        if x1 >= pad_box.xMax():
            x1 = x2 - height
        elif x2 <= pad_box.xMin():
            x2 = x1 + height
        else:
            errors.append(f"bond pad at {bond_box.xMin()} {bond_box.yMin()} is beside no end of its pad cell")
    return (x1 + x2) / 2, (y1 + y2) / 2


def micron(value, dbu):
    return f"{value / dbu:.2f}"


# Database
db = odb.dbDatabase.create()
odb.read_db(db, final_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Port pins by shape, to find the port on each bond pad
pins_by_box = {}
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            pins_by_box.setdefault(key, []).append(bterm)

# Pads, each with its side, bond pad and port
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
        continue
    name = inst.getName()
    box = inst.getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": centre_x - die.xMin(),
        "east": die.xMax() - centre_x,
        "south": centre_y - die.yMin(),
        "north": die.yMax() - centre_y,
    }
    side = min(distances, key=distances.get)

    bond = block.findInst(f"IO_BOND_{name}")
    if bond is None or not bond.getMaster().getName().startswith("bondpad"):
        errors.append(f"{name} has no bond pad")
        continue
    bond_box = bond.getBBox()
    matches = pins_by_box.get((bond_box.xMin(), bond_box.yMin(), bond_box.xMax(), bond_box.yMax()), [])
    if len(matches) != 1:
        errors.append(f"{name}: {len(matches)} port pins on its bond pad, expected 1")
        continue
    bterm = matches[0]
    signal = bterm.getName()
    net = bterm.getNet()

    # The port's net must reach the pad cell: the pad pin of a signal pad,
    # the rail of its own name on a supply pad
    if bterm.getSigType() in ("POWER", "GROUND"):
        direction = bterm.getSigType().lower()
        rail = inst.findITerm(signal.lower())
        if rail is None or rail.getNet() is None or rail.getNet().getName() != net.getName():
            errors.append(f"{name}: rail {signal.lower()} is not on net {net.getName()}")
    else:
        direction = bterm.getIoType().lower()
        if "Tri" in master.getName():
            direction = "tri-state output"
        pad_pin = inst.findITerm("pad")
        if pad_pin is None or pad_pin.getNet() is None or pad_pin.getNet().getName() != net.getName():
            errors.append(f"{name}: pad pin is not on the net of port {signal}")

    centre_x, centre_y = opening_centre(bond_box, box)
    pads.append({
        "pad": name,
        "cell": master.getName(),
        "side": side,
        "x": centre_x,
        "y": centre_y,
        "signal": signal,
        "direction": direction,
        "instance": inst,
    })

# Every signal port sits on exactly one bond pad, every supply port on its pads
signals_on_pads = [pad["signal"] for pad in pads]
for bterm in block.getBTerms():
    count = signals_on_pads.count(bterm.getName())
    if bterm.getSigType() in ("POWER", "GROUND"):
        if count == 0:
            errors.append(f"supply port {bterm.getName()} is on no bond pad")
    elif count != 1:
        errors.append(f"port {bterm.getName()} is on {count} bond pads")

# Sides in the floorplan's order: west and east from south to north, south
# and north from west to east
order_key = {"west": "y", "east": "y", "south": "x", "north": "x"}
found = {}
for side in SIDES:
    on_side = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad[order_key[side]])
    for position, pad in enumerate(on_side, start=1):
        pad["order"] = position
    found[side] = [pad["pad"] for pad in on_side]

# Pad lists of the floorplan
with open(floorplan_file) as source:
    floorplan_text = source.read()
for side in SIDES:
    match = re.search(r"set pads_%s \{([^}]*)\}" % side, floorplan_text)
    if not match:
        errors.append(f"no pad list for the {side} side in {floorplan_file}")
        continue
    planned = match.group(1).split()
    if planned == found[side]:
        continue
    missing = [name for name in planned if name not in found[side]]
    extra = [name for name in found[side] if name not in planned]
    if missing:
        errors.append(f"{side}: planned but not on this side of the database: {' '.join(missing)}")
    if extra:
        errors.append(f"{side}: on this side of the database but not planned there: {' '.join(extra)}")
    if not missing and not extra:
        for position, (plan, placed) in enumerate(zip(planned, found[side]), start=1):
            if plan != placed:
                errors.append(f"{side}: position {position} holds {placed}, the floorplan has {plan}")
                break

# Scan chains: input and output pad of each chain
scan_in = {}
scan_out = {}
with open(chain_file) as source:
    for line in source:
        header = re.match(r"# chain (\d+): in (\S+), out (\S+),", line)
        if header:
            scan_in[header.group(2)] = int(header.group(1))
            scan_out[header.group(3)] = int(header.group(1))
if len(scan_in) != 8 or len(scan_out) != 8:
    errors.append(f"{chain_file} gives {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, expected 8 and 8")

# Mode settings as sign-off reads them: case analysis and clocks of each mode
with open(signoff_config, "rb") as source:
    modes = [(mode["name"], mode["sdc"]) for mode in tomllib.load(source)["mode"]]


def read_sdc_text(path):
    text = open(path).read()
    directory = os.path.dirname(path)

    def inline(match):
        return read_sdc_text(os.path.join(directory, match.group(1)))

    return re.sub(r"^source \$sdc_dir/(\S+)$", inline, text, flags=re.MULTILINE)


settings = {}
for mode, files in modes:
    text = "\n".join(read_sdc_text(path) for path in files)
    cases = {port: int(value) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports (\w+)\]", text)}
    clocks = {port: float(period) for period, port in re.findall(r"create_clock -name \w+ -period ([\d.]+) \[get_ports (\w+)\]", text)}
    settings[mode] = (cases, clocks)
for mode in ("func", "shift", "capture", "bist"):
    if mode not in settings:
        fail(f"no mode {mode} in {signoff_config}")


# Scan enable: of the input pads whose logic reaches the scan enable pin
# (SCE) of every scan flop, the one that capture holds low and shift leaves
# free, so that its tree is timed there. Test mode reaches them too, but is
# held high in both.
def scan_flops_reached(pad_inst):
    reached = set()
    pad_output = pad_inst.findITerm("p2c")
    if pad_output is None or pad_output.getNet() is None:
        return reached
    nets = [pad_output.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCE":
                if master.startswith("sg13g2_sdf"):
                    reached.add(inst.getName())
                continue
            if inst.getMaster().getType() != "CORE" or re.search(r"_(s?df|dll|dlh|s?lgcp)", master):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return reached


# Spare flops (spare_*, flow/place.tcl) have every input tied and stay off
# the chains, so no pad reaches them.
scan_flops = sum(1 for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("sg13g2_sdf") and not inst.getName().startswith("spare_"))
shift_cases = settings["shift"][0]
capture_cases = settings["capture"][0]
scan_enable_pads = []
for pad in pads:
    if pad["direction"] != "input" or len(scan_flops_reached(pad["instance"])) != scan_flops:
        continue
    signal = pad["signal"]
    if capture_cases.get(signal) == 0 and signal not in shift_cases:
        scan_enable_pads.append(pad["pad"])
if scan_flops == 0 or len(scan_enable_pads) != 1:
    errors.append(f"scan enable found on {len(scan_enable_pads)} pads ({' '.join(scan_enable_pads)}), expected 1")
print(f"pinout: scan enable on {' '.join(scan_enable_pads)}, {scan_flops} scan flops")

pad_names = {pad["pad"]: pad for pad in pads}
for name in list(scan_in) + list(scan_out):
    if name not in pad_names:
        errors.append(f"{chain_file} names {name}, which is no pad of the database")
for name in scan_in:
    if name in pad_names and pad_names[name]["direction"] != "input":
        errors.append(f"scan input {name} is not an input pad")
for name in scan_out:
    if name in pad_names and pad_names[name]["direction"] != "output":
        errors.append(f"scan output {name} is not an output pad")

if errors:
    for error in errors:
        print(f"pinout: {error}", file=sys.stderr)
    fail(f"{len(errors)} differences between the database and the floorplan, chain file or constraints")


def use_in(mode, pad):
    signal = pad["signal"]
    function = function_of(signal)
    cases, clocks = settings[mode]
    test = cases.get("test_mode") == 1
    if pad["direction"] in ("power", "ground"):
        return function
    if pad["pad"] in scan_enable_pads and test:
        if signal not in cases:
            return "scan enable, high while shifting"
        return f"scan enable, held {'high' if cases[signal] else 'low'}"
    if signal in cases:
        return f"{function}, held {'high' if cases[signal] else 'low'}"
    if signal in clocks:
        return f"{function}, {clocks[signal]:g} ns"
    if test and pad["pad"] in scan_out:
        return f"scan out {scan_out[pad['pad']]}"
    if mode == "shift":
        return f"scan in {scan_in[pad['pad']]}" if pad["pad"] in scan_in else "not used"
    return function


# Tables
rows = []
for side in SIDES:
    for pad in sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["order"]):
        rows.append([
            pad["pad"], pad["cell"], side, str(pad["order"]),
            micron(pad["x"], dbu), micron(pad["y"], dbu),
            pad["signal"], pad["direction"],
            use_in("func", pad), use_in("shift", pad), use_in("capture", pad), use_in("bist", pad),
        ])
header = ["pad", "cell", "side", "order", "x (um)", "y (um)", "signal", "direction", "func", "shift", "capture", "bist"]
origin = f"Generated by scripts/pinout.py from {final_odb} and {chain_file}; do not edit."

with open(os.path.join(out_dir, "pinout.csv"), "w", newline="") as out:
    out.write(f"# {origin}\n")
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)

with open(os.path.join(out_dir, "pinout.rst"), "w") as out:
    out.write(f".. {origin}\n")
    out.write("   Centres of the bond-pad openings, in um from the lower left corner of the die.\n\n")
    out.write(".. list-table:: Pads\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        cells = [f"``{value}``" if index in (0, 1, 6) and row is not header else value for index, value in enumerate(row)]
        out.write(f"   * - {cells[0]}\n")
        for cell in cells[1:]:
            out.write(f"     - {cell}\n")

print(f"pinout: {len(rows)} pads, {sum(1 for pad in pads if pad['direction'] not in ('power', 'ground'))} signals, "
      f"sides and order as in {floorplan_file}")
