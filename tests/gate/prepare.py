#!/usr/bin/env python3
"""Simulation copies of the kit models, of the netlist and of the chain order."""

import argparse
import os
import re
import sys

# Every sequential cell and SRAM output gets this delay (ns). The kit's cell
# models are zero-delay, so without it a flop behind a clock buffer or gate
# samples data that a flop on an earlier branch of the tree has already
# changed in the same time step.
OUTPUT_DELAY = "0.1"

TIMESCALE = "`timescale 1ns/10ps\n"

# Cells without logic that a netlist can contain (bond pads, fill), and supply pins
# that a netlist written with power pins connects on logic cells
PHYSICAL_CELLS = re.compile(r"(sg13g2_fill|sg13g2_decap|bondpad)\w*$")
SUPPLY_PINS = {"VDD", "VSS", "VPWR", "VGND", "VDD!", "VSS!", "VDDARRAY", "VDDARRAY!"}

SRAM_CORES = (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)


def fail(message):
    print(f"prepare: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# Kit models

def cell_models(text):
    # Icarus rejects the kit's specify blocks. Without them the delayed_*
    # nets that the timing checks would drive are tied to their pins.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    modules = []
    for module in re.split(r"(?=\bmodule\s)", text):
        names = []
        for declaration in re.findall(r"\bwire\s+(delayed_[^;]*);", module):
            names += [name.strip() for name in declaration.split(",")]
        if names:
            assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
            module = re.sub(r"(\bwire\s+delayed_[^;]*;\n)", r"\1" + assigns, module, count=1)
        modules.append(module)
    text = "".join(modules)
    return re.sub(r"^(\s*ihp_(?:dff|latch)\w*)\s*\(", rf"\1 #({OUTPUT_DELAY}) (", text, flags=re.M)


def sram_core(text):
    text, count = re.subn(r"\bassign\s+(\w*DOUT)\s*=", rf"assign #({OUTPUT_DELAY}) \1 =", text)
    if count == 0:
        fail("no DOUT assignment in an SRAM core model")
    return text


def models(args):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    pads = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_io/verilog"
    srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    os.makedirs(args.out, exist_ok=True)
    files = []

    write(f"{args.out}/sg13g2_udp.v", TIMESCALE + read(f"{cells}/sg13g2_udp.v"))
    write(f"{args.out}/sg13g2_stdcell.v", TIMESCALE + cell_models(read(f"{cells}/sg13g2_stdcell.v")))
    pad_text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", read(f"{pads}/sg13g2_io.v"), flags=re.S)
    write(f"{args.out}/sg13g2_io.v", TIMESCALE + pad_text)
    files += ["sg13g2_udp.v", "sg13g2_stdcell.v", "sg13g2_io.v"]

    for core in SRAM_CORES:
        write(f"{args.out}/{core}", TIMESCALE + sram_core(read(f"{srams}/{core}")))
        files.append(core)
    for macro in args.macros:
        path = f"{srams}/{macro}.v"
        if not os.path.exists(path):
            fail(f"no kit model for {macro}")
        write(f"{args.out}/{macro}.v", TIMESCALE + read(path))
        files.append(f"{macro}.v")

    write(f"{args.out}/files.txt", "".join(f"{name}\n" for name in files))


# Netlist

def split_connections(body):
    parts = []
    depth = 0
    start = 0
    for position, character in enumerate(body):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(body[start:position])
            start = position + 1
    parts.append(body[start:])
    return [part for part in parts if part.strip()]


def pin_name(connection):
    match = re.match(r"\s*\.\s*\\?([\w!]+)", connection)
    return match.group(1) if match else None


INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def netlist(args):
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    text = read(args.netlist)
    if "endmodule" not in text:
        fail(f"{args.netlist} is cut short")
    statements = text.split(";\n")
    dropped = 0
    stripped = 0
    tied = 0
    kept = []
    macros = set()
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and match.group(2) not in KEYWORDS:
            cell = match.group(2)
            if cell.startswith("RM_IHPSG13_"):
                macros.add(cell)
            if PHYSICAL_CELLS.match(cell):
                dropped += 1
                continue
            connections = split_connections(match.group(4))
            signal = [c for c in connections if pin_name(c) not in SUPPLY_PINS]
            if len(signal) != len(connections):
                stripped += 1
            # A broken chain for the negative scan run
            if args.tie_scan_input and match.group(3).strip().lstrip("\\") == args.tie_scan_input:
                signal = [" .SCD(1'b0)" if pin_name(c) == "SCD" else c for c in signal]
                tied += 1
            if signal != connections:
                statement = f"{match.group(1)}{cell} {match.group(3)} ({','.join(signal)})"
        kept.append(statement)
    if args.tie_scan_input and tied != 1:
        fail(f"{tied} instances named {args.tie_scan_input} in {args.netlist}")
    write(args.out, ";\n".join(kept))
    write(args.out + ".macros", "".join(f"{macro}\n" for macro in sorted(macros)))
    print(f"prepare: {dropped} cells without logic left out, supply pins taken off {stripped} cells")
    if tied:
        print(f"prepare: scan input of {args.tie_scan_input} tied low")


# Chain order

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def chains(args):
    if not os.path.isfile(args.chains):
        fail(f"no chain file {args.chains}")
    headers = {}
    cells = {}
    for line in read(args.chains).splitlines():
        header = re.match(r"# chain (\d+): in (\S+), out (\S+), (\d+) flops, (\d+) lockup latches", line)
        if header:
            chain = int(header.group(1))
            headers[chain] = (header.group(2), header.group(3), int(header.group(4)), int(header.group(5)))
            cells[chain] = []
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"bad line in {args.chains}: {line}")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if chain not in cells or position != len(cells[chain]):
            fail(f"chain {chain} position {position} out of order in {args.chains}")
        cells[chain].append((instance, clock))

    if sorted(headers) != list(range(8)):
        fail(f"{args.chains} lists chains {sorted(headers)}, expected 0 to 7")

    # Spare flops stay off the chains
    scan_flops = len(re.findall(r"^\s*sg13g2_sdfrbp\w*\s+(?!spare_\d+_)\S", read(args.netlist), flags=re.M))
    listed = sum(headers[chain][2] for chain in headers)
    if scan_flops != listed:
        fail(f"the netlist holds {scan_flops} scan flops and {args.chains} lists {listed}")

    lengths = []
    drive = []
    sample = []
    checks = []
    for chain in range(8):
        in_pad, out_pad, flops, latches = headers[chain]
        entries = cells[chain]
        if not entries or entries[-1] != (out_pad, "pad"):
            fail(f"chain {chain} does not end at {out_pad}")
        body = entries[:-1]
        found_latches = sum(1 for name, _ in body if name.startswith("u_scan_lockup"))
        if len(body) - found_latches != flops or found_latches != latches:
            fail(f"chain {chain}: header gives {flops} flops and {latches} latches, lines give "
                 f"{len(body) - found_latches} and {found_latches}")
        lengths.append(flops)

        port = re.fullmatch(r"u_pad_(fe|be)_data_(\d+)", in_pad)
        if not port:
            fail(f"chain {chain} starts at {in_pad}, not a data input pad")
        drive.append(f"    {chain}: {port.group(1)}_data[{port.group(2)}] = value;")
        port = re.fullmatch(r"u_pad_sp_data_(\d+)", out_pad)
        if not port:
            fail(f"chain {chain} ends at {out_pad}, not a space-point data pad")
        sample.append(f"    {chain}: scan_out = sp_data[{port.group(1)}];")

        # A lockup latch is read while the clocks are low, when it passes the
        # flop before it, so it is checked against that flop's bit
        index = -1
        previous = None
        for position, (name, clock) in enumerate(body):
            latch = name.startswith("u_scan_lockup")
            if latch and index < 0:
                fail(f"chain {chain} begins with a lockup latch")
            if not latch:
                if previous not in (None, "latch", clock):
                    fail(f"chain {chain} changes from {previous} to {clock} at {name} without a lockup latch")
                index += 1
            previous = "latch" if latch else clock
            checks.append(f"    check_cell({chain}, {index}, {position}, dut.{verilog_name(name)}.Q, \"{name}\");")

    text = f"""function int chain_flops(input int chain);
  case (chain)
{chr(10).join(f"    {chain}: chain_flops = {length};" for chain, length in enumerate(lengths))}
    default: chain_flops = 0;
  endcase
endfunction

task set_scan_in(input int chain, input logic value);
  case (chain)
{chr(10).join(drive)}
    default: ;
  endcase
endtask

function logic scan_out(input int chain);
  case (chain)
{chr(10).join(sample)}
    default: scan_out = 1'bx;
  endcase
endfunction

task check_chain_cells();
{chr(10).join(checks)}
endtask
"""
    write(args.out, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("models")
    command.add_argument("out")
    command.add_argument("macros", nargs="*")
    command = commands.add_parser("netlist")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--tie-scan-input", metavar="INSTANCE")
    command = commands.add_parser("chains")
    command.add_argument("chains")
    command.add_argument("netlist")
    command.add_argument("out")
    args = parser.parse_args()
    {"models": models, "netlist": netlist, "chains": chains}[args.command](args)


if __name__ == "__main__":
    main()
