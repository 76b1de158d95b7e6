#!/usr/bin/env python3
"""Nets of release 1.2's final netlist that revision 2's gates connect to.

    python3 eco/rev2/find_nets.py build/chip/final.v build/rev2/eco_nets.txt

Synthesis leaves few RTL names on combinational nets, so each net is found
by its function. The combinational logic is simulated from random values
on every register output and port, and a net is a candidate when it equals
the wanted function on every vector. Random vectors miss terms that almost
never rise (a saturated counter, say), so a candidate must also depend on
no other inputs than the wanted function, and it must equal that function
on every combination of them. Every net that passes is listed (buffered
copies among them), so the ECO script can take the one nearest a spare.
The equivalence checks of sign-off prove the result again.
"""
import os
import random
import re
import sys

VECTORS = 8192
LIBERTY = os.path.join(os.environ["PDK_ROOT"],
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

COUNTER_EVENTS = ["front_drop_order", "back_drop_order", "front_drop_full", "back_drop_full",
                  "front_unexpected", "back_unexpected", "front_freed", "back_freed",
                  "window_overflow", "back_drop_config"]
STATUS = "u_core/u_status_regs"
CONFIG = "u_core/u_config_regs"
TAP = "u_core/u_jtag_tap"


def fail(message):
    print(f"find_nets: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty functions of the kit's cells
def liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


# Instances of the flat netlist
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


class Simulator:
    def __init__(self, instances, functions, seed, vectors=VECTORS):
        self.instances = instances
        self.functions = functions
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.driver = {}
        self.compiled = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in functions.get(cell, {}) or cell.startswith("RM_") and pin.endswith("DOUT"):
                    self.driver[net] = (name, pin)

    def set(self, net, value):
        self.values[net] = value & self.mask

    def random_word(self):
        return self.random.getrandbits(self.vectors)

    def combinational(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        cell, pins = self.instances[source[0]]
        function = self.functions.get(cell, {}).get(source[1])
        if function is None or "IQ" in function or "tie" in cell:
            return None
        inputs = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", function)))
        return [pins[pin] for pin in inputs]

    # Register outputs, ports and ties the net's logic reads, or the given stops
    def support(self, net, stops):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            inputs = None if current in stops else self.combinational(current)
            if inputs is None:
                source = self.driver.get(current)
                if not (source and "tie" in self.instances[source[0]][0]):
                    leaves.add(current)
            else:
                stack.extend(inputs)
        return leaves

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            cell, pins = self.instances[source[0]] if source else (None, None)
            function = self.functions.get(cell, {}).get(source[1]) if source else None
            if cell and cell.startswith("sg13g2_tiehi"):
                self.values[current] = self.mask
            elif cell and cell.startswith("sg13g2_tielo"):
                self.values[current] = 0
            elif function is None or "IQ" in function:
                self.values[current] = self.random_word()
            else:
                inputs = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", function)))
                missing = [pins[pin] for pin in inputs if pins[pin] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell, source[1])
                if key not in self.compiled:
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
                    self.compiled[key] = compile(expression, cell, "eval")
                values = {pin: self.values[pins[pin]] for pin in inputs}
                self.values[current] = eval(self.compiled[key], {}, {"v": values}) & self.mask
            stack.pop()
        return self.values[net]

    def nets_equal_to(self, target, prefixes):
        found = []
        for net in self.driver:
            if net.startswith(prefixes) or net.startswith("net"):
                try:
                    if self.value(net) == target:
                        found.append(net)
                except KeyError:
                    continue
        return sorted(found)


# Candidates that read only the inputs and equal the function on all their values
def exact(instances, functions, candidates, inputs, function):
    width = 1 << len(inputs)
    simulator = Simulator(instances, functions, seed=0, vectors=width)
    for position, net in enumerate(inputs):
        simulator.set(net, sum(1 << vector for vector in range(width) if (vector >> position) & 1))
    wanted = function(simulator) & simulator.mask
    kept = []
    for net in candidates:
        if simulator.support(net, set(inputs)) <= set(inputs) and simulator.value(net) == wanted:
            kept.append(net)
    return kept


def address_is(simulator, address, bits, value):
    result = simulator.mask
    for bit in bits:
        word = address[bit]
        result &= word if (value >> bit) & 1 else ~word
    return result & simulator.mask


def main():
    if len(sys.argv) != 3:
        fail("usage: find_nets.py FINAL_NETLIST OUT")
    netlist, out = sys.argv[1:]
    instances = read_netlist(netlist)
    functions = liberty_functions(LIBERTY)
    if len(instances) < 1000:
        fail(f"{netlist} holds only {len(instances)} instances")
    lines = []

    # Counter clears: the clear strobe is free, so every counter address is met
    simulator = Simulator(instances, functions, seed=1)
    simulator.set("u_core/status_clear", simulator.random_word())
    address = [simulator.value(f"u_core/config_address[{bit}]") for bit in range(8)]
    clear = simulator.value("u_core/status_clear")
    address_nets = [f"u_core/config_address[{bit}]" for bit in range(8)]
    for index, event in enumerate(COUNTER_EVENTS):
        flop = f"{STATUS}/count[{16 * index}]$_DFFE_PN0P_"
        if flop not in instances:
            fail(f"no flop {flop}")
        data = instances[flop][1]["D"]
        clear_nets = simulator.nets_equal_to(clear & address_is(simulator, address, range(8), 0x10 + index),
                                             (STATUS, CONFIG))
        clear_nets = exact(instances, functions, clear_nets, ["u_core/status_clear"] + address_nets,
                           lambda exhaustive, index=index: exhaustive.value("u_core/status_clear")
                           & address_is(exhaustive, [exhaustive.value(net) for net in address_nets],
                                        range(8), 0x10 + index))
        inverted_nets = simulator.nets_equal_to(
            ~(clear & address_is(simulator, address, range(8), 0x10 + index)) & simulator.mask, (STATUS, CONFIG))
        inverted_nets = exact(instances, functions, inverted_nets, ["u_core/status_clear"] + address_nets,
                              lambda exhaustive, index=index: ~(exhaustive.value("u_core/status_clear")
                              & address_is(exhaustive, [exhaustive.value(net) for net in address_nets],
                                           range(8), 0x10 + index)))
        event_net = f"u_core/{event}"
        event_nets = simulator.nets_equal_to(simulator.value(event_net), ("u_core/",))
        event_nets = exact(instances, functions, event_nets, [event_net],
                           lambda exhaustive, net=event_net: exhaustive.value(net))
        if not clear_nets or not event_nets:
            fail(f"counter {index}: clear {clear_nets}, event {event_nets}")
        lines.append(f"counter {index} {{{flop}}} {{{data}}} {{{' '.join(clear_nets)}}} {{{' '.join(event_nets)}}} "
                     f"{{{' '.join(inverted_nets)}}}")

    # Register read of 0x1F: the load strobe and the two halves of the address decode
    simulator = Simulator(instances, functions, seed=2)
    address = [simulator.value(net) for net in address_nets]
    load_nets = simulator.nets_equal_to(simulator.value("u_core/config_read_ready"), (CONFIG, "u_core/"))
    load_inputs = sorted(simulator.support("u_core/config_read_ready", set()))
    load_nets = exact(instances, functions, load_nets, load_inputs,
                      lambda exhaustive: exhaustive.value("u_core/config_read_ready"))
    not_high = simulator.nets_equal_to(~address_is(simulator, address, range(4, 8), 0x10) & simulator.mask,
                                       (CONFIG, STATUS))
    not_high = exact(instances, functions, not_high, address_nets[4:],
                     lambda exhaustive: ~address_is(exhaustive, [None] * 4 + [exhaustive.value(net) for net in address_nets[4:]],
                                                    range(4, 8), 0x10))
    not_low = simulator.nets_equal_to(~address_is(simulator, address, range(4), 0xF) & simulator.mask,
                                      (CONFIG, STATUS))
    not_low = exact(instances, functions, not_low, address_nets[:4],
                    lambda exhaustive: ~address_is(exhaustive, [exhaustive.value(net) for net in address_nets[:4]],
                                                   range(4), 0xF))
    if not load_nets or not not_high or not not_low:
        fail(f"0x1F read: load {load_nets}, not high {not_high}, not low {not_low}")
    flops = []
    for bit in (0, 1):
        flop = f"{CONFIG}/register_data[{bit}]$_DFFE_PN0P_"
        if flop not in instances:
            fail(f"no flop {flop}")
        flops.append(f"{{{flop}}} {{{instances[flop][1]['D']}}}")
    lines.append(f"version_read {' '.join(flops)} {{{' '.join(load_nets)}}} {{{' '.join(not_high)}}} {{{' '.join(not_low)}}}")

    # IDCODE version ties
    for bit in range(4):
        tie = f"{TAP}/u_version_tie_{bit}"
        if tie not in instances:
            fail(f"no tie cell {tie}")
        cell, pins = instances[tie]
        lines.append(f"version_tie {bit} {{{tie}}} {cell} {{{next(iter(pins.values()))}}}")

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
