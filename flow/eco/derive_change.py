#!/usr/bin/env python3
# ==========================================================================
# derive_change.py : netlist change of the ECO from both syntheses
# ==========================================================================

import argparse
import collections
import glob
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

# ==========================================================================
# Verilog netlists
# ==========================================================================

TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[{}(),.;=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = {}
        self.assigns = []


def net_name(identifier, index=None):
    # odb stores the brackets of an escaped name with a backslash
    if identifier.startswith("\\"):
        name = identifier[1:].replace("[", "\\[").replace("]", "\\]")
    else:
        name = identifier
    return name if index is None else "%s[%d]" % (name, index)


def bits_of(module, tokens):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0

    def one():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                parts.extend(one())
            position += 1
            return parts
        position += 1
        match = re.match(r"(\d+)'([bhdBHD])([0-9a-fA-F_]+)$", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        name = token
        if position < len(tokens) and tokens[position].startswith("["):
            select = [int(value) for value in re.findall(r"\d+", tokens[position])]
            position += 1
            if len(select) == 1:
                return [net_name(name, select[0])]
            step = -1 if select[0] >= select[1] else 1
            return [net_name(name, index) for index in range(select[0], select[1] + step, step)]
        key = net_name(name)
        if key in module.width:
            msb, lsb = module.width[key]
            step = -1 if msb >= lsb else 1
            return [net_name(name, index) for index in range(msb, lsb + step, step)]
        return [key]

    while position < len(tokens):
        bits.extend(one())
    return bits


def read_verilog(path, wanted=None):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        if wanted and match.group(1) not in wanted:
            continue
        module = Module(match.group(1))
        module.ports = [net_name(port.strip()) for port in match.group(2).split(",") if port.strip()]
        for statement in match.group(3).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                width = None
                names = tokens[1:]
                if names and names[0].startswith("["):
                    width = tuple(int(value) for value in re.findall(r"\d+", names[0]))
                    names = names[1:]
                for name in names:
                    if name == ",":
                        continue
                    if width:
                        module.width[net_name(name)] = width
                    if head != "wire":
                        module.direction[net_name(name)] = head
                continue
            if head == "assign":
                split = tokens.index("=")
                left = bits_of(module, tokens[1:split])
                right = bits_of(module, tokens[split + 1:])
                module.assigns.extend(zip(left, right))
                continue
            master, name = head, net_name(tokens[1])
            pins = {}
            position = tokens.index("(") + 1
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = bits_of(module, tokens[start:end]) if end > start else []
                    position = end + 1
                else:
                    position += 1
            module.cells[name] = (master, pins)
        modules[module.name] = module
    return modules


# ==========================================================================
# Liberty functions
# ==========================================================================

class Library:
    def __init__(self, directory):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        paths = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_SS_nldm_*.lib*")))
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                self.sequential.add(name)
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if direction is None:
                    continue
                direction = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    outputs[pin.group(1)] = parse_function(function.group(1)) if function else None
                else:
                    inputs.append(pin.group(1))
            self.outputs[name] = outputs
            self.inputs[name] = inputs

    def combinational(self, master):
        return master in self.outputs and master not in self.sequential

    def single_input(self, master):
        """'buffer' or 'inverter' for a cell of one input, else None."""
        if not self.combinational(master) or len(self.inputs[master]) != 1:
            return None
        function = list(self.outputs[master].values())[0]
        if function == ("pin", self.inputs[master][0]):
            return "buffer"
        if function == ("not", ("pin", self.inputs[master][0])):
            return "inverter"
        return None


BRACE = re.compile(r"[{}]")


def block(text, brace):
    depth = 0
    for match in BRACE.finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[brace + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()&*|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", ")", "^", "'")):
            if peek() in ("&", "*"):
                take()
            value = ("and", value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value = ("or", value, conjunction())
        return value

    return disjunction()


def evaluate(function, values, mask):
    kind = function[0]
    if kind == "pin":
        return values[function[1]]
    if kind == "const":
        return mask if function[1] else 0
    if kind == "not":
        return ~evaluate(function[1], values, mask) & mask
    left = evaluate(function[1], values, mask)
    right = evaluate(function[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ==========================================================================
# Simulation
# ==========================================================================

class Netlist:
    """A flat view of one module's cells for simulation."""

    def __init__(self, library, cells, assigns=()):
        self.library = library
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = library.outputs.get(master, {})
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in outputs:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.alias = dict(assigns)

    def resolve(self, net):
        seen = 0
        while net in self.alias and net not in self.driver and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def pin(self, cell, pin):
        bits = self.cells[cell][1].get(pin, [])
        return self.resolve(bits[0]) if bits else None


class Simulator:
    def __init__(self, netlist, leaf_value, mask):
        self.netlist = netlist
        self.leaf_value = leaf_value
        self.mask = mask
        self.values = {}

    def value(self, net):
        stack = [self.netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            library = self.netlist.library
            if driver is None or not library.combinational(self.netlist.cells[driver[0]][0]):
                self.values[current] = self.leaf_value(current, driver) & self.mask
                stack.pop()
                continue
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            inputs = {}
            missing = []
            for name in library.inputs[master]:
                bits = pins.get(name, [])
                source = self.netlist.resolve(bits[0]) if bits else "1'b0"
                if source in self.values:
                    inputs[name] = self.values[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate(library.outputs[master][pin], inputs, self.mask)
            stack.pop()
        return self.values[self.netlist.resolve(net)]


def register_name(cell):
    return cell.split("$")[0]


def random_value(seed, key, groups):
    """Random patterns in groups of different one-densities, so that
    decodes of wide fields are exercised too."""
    generator = random.Random(hashlib.sha256(("%d:%s" % (seed, key)).encode()).digest())
    value = 0
    for index, (width, density) in enumerate(groups):
        word = generator.getrandbits(width)
        if density == "sparse":
            word &= generator.getrandbits(width) & generator.getrandbits(width)
        elif density == "dense":
            word |= generator.getrandbits(width) | generator.getrandbits(width)
        value |= word << sum(group[0] for group in groups[:index])
    return value


# ==========================================================================
# Change derivation
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="netlist change of an ECO on the released top")
    parser.add_argument("--release-synth", required=True)
    parser.add_argument("--eco-synth", required=True)
    parser.add_argument("--final", required=True, help="release 1.1's final netlist (6_final.v)")
    parser.add_argument("--liberty", required=True, help="the kit's NLDM folder")
    parser.add_argument("--top", default="rast_top")
    parser.add_argument("--module", default="rast_regfile")
    parser.add_argument("--instance", default="u_regs")
    parser.add_argument("--patterns", type=int, default=4096, help="patterns per density group")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the proof")
    parser.add_argument("--out", required=True, help="Tcl change list")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    groups = [(arguments.patterns, density) for density in ("even", "sparse", "dense", "even")]
    mask = (1 << (arguments.patterns * len(groups))) - 1
    prefix = arguments.instance + "/"
    report = []

    # ----------------------------------------------------------------------
    # Module comparison of the two syntheses
    # ----------------------------------------------------------------------
    old = read_verilog(arguments.release_synth)
    new = read_verilog(arguments.eco_synth)
    if set(old) != set(new):
        sys.exit("derive_change: modules differ: %s" % sorted(set(old) ^ set(new)))
    module_notes = {}
    for name in sorted(new):
        if same_module(old[name], new[name]):
            module_notes[name] = "identical"
        elif name == arguments.top:
            module_notes[name] = top_difference(old[name], new[name], arguments.instance)
        elif name == arguments.module:
            module_notes[name] = "changed"
        elif same_structure(library, old[name], new[name]):
            module_notes[name] = "same cells and connections, numbered in another order"
        else:
            sys.exit("derive_change: module %s differs outside the changed unit" % name)
    for name, note in module_notes.items():
        report.append("module %-20s %s" % (name, note))

    # ----------------------------------------------------------------------
    # Released final netlist, simulated whole
    # ----------------------------------------------------------------------
    final = read_verilog(arguments.final, [arguments.top])[arguments.top]
    final_netlist = Netlist(library, final.cells, final.assigns)
    seed = arguments.seed

    def final_leaf(net, driver):
        if net == "scan_en":
            return 0
        if driver is not None:
            cell = driver[0]
            master = final.cells[cell][0]
            if master in library.sequential and driver[1] == "QN":
                return ~random_value(seed, "reg:" + register_name(cell), groups)
            return random_value(seed, "cell:%s/%s" % driver, groups)
        return random_value(seed, "net:" + net, groups)

    final_sim = Simulator(final_netlist, final_leaf, mask)

    # ports of the unit and the top nets they join, from the new top
    new_top = new[arguments.top]
    unit = new[arguments.module]
    master_of_instance, pins_of_instance = new_top.cells[net_name(arguments.instance)]
    port_net = {}
    for port, bits in pins_of_instance.items():
        msb, lsb = unit.width.get(port, (0, 0))
        indices = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
        names = [net_name(port, index) for index in indices] if port in unit.width else [port]
        for name, bit in zip(names, bits):
            port_net[name] = bit

    # The flat database escapes the brackets of a bus inside the top; the
    # top's ports keep theirs.
    final_ports = set()
    for port in final.direction:
        if port in final.width:
            msb, lsb = final.width[port]
            final_ports.update(net_name(port, index) for index in range(min(msb, lsb), max(msb, lsb) + 1))
        else:
            final_ports.add(port)
    for name, bit in port_net.items():
        if bit in final_ports or bit in final_netlist.driver or bit in final_netlist.loads or bit.startswith("1'b"):
            continue
        escaped = re.sub(r"\[(\d+)\]$", r"\\[\1\\]", bit)
        if escaped in final_netlist.driver or escaped in final_netlist.loads:
            port_net[name] = escaped
        elif unit.direction.get(name.split("[")[0]) == "input" and name not in ("clk",):
            port_net[name] = escaped

    # ----------------------------------------------------------------------
    # The new unit, simulated from the final netlist's values
    # ----------------------------------------------------------------------
    unit_netlist = Netlist(library, unit.cells, unit.assigns)
    clock_ports = set()
    for cell, (master, pins) in unit.cells.items():
        if master in library.sequential and "CLK" in pins:
            clock_ports.add(clock_root(unit_netlist, library, pins["CLK"][0])[0])

    def unit_leaf(net, driver):
        if driver is not None:
            cell = driver[0]
            if unit.cells[cell][0] in library.sequential and driver[1] == "QN":
                return ~random_value(seed, "reg:" + prefix + register_name(cell), groups)
            sys.exit("derive_change: %s is driven by %s of %s" % (net, driver[1], cell))
        if net in port_net:
            if net in clock_ports:
                return 0
            top_net = port_net[net]
            if top_net not in final_netlist.driver and top_net not in final_ports:
                sys.exit("derive_change: the final netlist has no net %s for port %s" % (top_net, net))
            return final_sim.value(top_net)
        sys.exit("derive_change: %s of %s is driven by nothing" % (net, arguments.module))

    unit_sim = Simulator(unit_netlist, unit_leaf, mask)

    # ----------------------------------------------------------------------
    # Endpoints: next state of each register, and each output
    # ----------------------------------------------------------------------
    final_registers = {}
    for cell, (master, pins) in final.cells.items():
        if cell.startswith(prefix) and master in library.sequential and "D" in pins:
            final_registers[register_name(cell)[len(prefix):]] = cell

    changed = []
    added_registers = []
    for cell, (master, pins) in sorted(unit.cells.items()):
        if master not in library.sequential or "D" not in pins:
            continue
        register = register_name(cell)
        enable = gate_enable(unit_netlist, unit_sim, library, pins["CLK"][0], mask)
        data = unit_sim.value(pins["D"][0])
        state = ~random_value(seed, "reg:" + prefix + register, groups) & mask
        new_next = (enable & data) | (~enable & state & mask)
        if register not in final_registers:
            if enable != mask:
                sys.exit("derive_change: new register %s is clock-gated" % register)
            added_registers.append((cell, master, pins))
            continue
        final_cell = final_registers[register]
        final_pins = final.cells[final_cell][1]
        final_enable = gate_enable(final_netlist, final_sim, library, final_pins["CLK"][0], mask)
        final_data = final_sim.value(final_pins["D"][0])
        final_next = (final_enable & final_data) | (~final_enable & state & mask)
        if final_next != new_next:
            if final_enable != enable:
                sys.exit("derive_change: %s changed under another clock gate" % register)
            changed.append((cell, final_cell, pins))
    for register in sorted(set(final_registers) - {register_name(cell) for cell in unit.cells}):
        sys.exit("derive_change: register %s is gone in the new netlist" % register)
    for port, direction in unit.direction.items():
        if direction != "output":
            continue
        msb, lsb = unit.width.get(port, (0, 0))
        names = [net_name(port, index) for index in range(min(msb, lsb), max(msb, lsb) + 1)] \
            if port in unit.width else [port]
        for name in names:
            if unit_sim.value(name) != final_sim.value(port_net[name]):
                sys.exit("derive_change: output %s of %s changed" % (name, arguments.module))

    # ----------------------------------------------------------------------
    # Nets of the final netlist by value
    # ----------------------------------------------------------------------
    by_value = {}
    candidates = []
    # clock and tie nets are not reused as logic
    for net, (cell, pin) in final_netlist.driver.items():
        master = final.cells[cell][0]
        if master.startswith(("ICG", "TIE")) or net.startswith("clknet") or "clk" in net.split("/")[-1]:
            continue
        if library.combinational(master) or (master in library.sequential and pin == "QN"):
            candidates.append((0 if cell.startswith(prefix) else 1, net))
    for _, net in sorted(candidates):
        by_value.setdefault(final_sim.value(net), net)
    ties = {}
    for cell, (master, pins) in final.cells.items():
        if cell.startswith(prefix) and master.startswith("TIE"):
            for pin, bits in pins.items():
                if pin in library.outputs.get(master, {}):
                    ties[master[:5]] = bits[0]

    # ----------------------------------------------------------------------
    # Fan-in of the changed endpoints, down to nets that exist
    # ----------------------------------------------------------------------
    added_cells = []
    new_nets = {}
    mapped = {}
    register_output = {}
    for cell, master, pins in added_registers:
        register_output[unit_netlist.resolve(pins["QN"][0])] = "%s%s_qn" % (prefix, register_name(cell))

    def cost(net, seen):
        """Cells to copy for a net, zero where one exists."""
        net = unit_netlist.resolve(net)
        if net in seen:
            return seen[net]
        value = unit_sim.value(net)
        if net in register_output or value in by_value:
            seen[net] = 0
            return 0
        driver = unit_netlist.driver.get(net)
        if driver is None:
            if net in port_net:
                seen[net] = 0
                return 0
            sys.exit("derive_change: no source for %s" % net)
        master, pins = unit.cells[driver[0]]
        total = 1
        for pin in library.inputs[master]:
            total += cost(pins[pin][0], seen)
        inverse = (~value & mask) in by_value
        seen[net] = min(total, 1) if inverse else total
        return seen[net]

    def build(net, endpoint):
        net = unit_netlist.resolve(net)
        if net in mapped:
            return mapped[net]
        if net in register_output:
            mapped[net] = register_output[net]
            return mapped[net]
        value = unit_sim.value(net)
        if value in by_value:
            mapped[net] = by_value[value]
            return mapped[net]
        driver = unit_netlist.driver.get(net)
        if driver is None:
            mapped[net] = port_net[net]
            return mapped[net]
        master, pins = unit.cells[driver[0]]
        if master.startswith("TIE") and master[:5] in ties:
            mapped[net] = ties[master[:5]]
            return mapped[net]
        copy_cost = 1 + sum(cost(pins[pin][0], {}) for pin in library.inputs[master])
        output = "%seco_net_%d" % (prefix, len(new_nets))
        new_nets[output] = endpoint
        mapped[net] = output
        if (~value & mask) in by_value and copy_cost > 1:
            added_cells.append(("%seco_gate_%d" % (prefix, len(added_cells)), "INVx1_ASAP7_75t_R",
                                [("A", by_value[~value & mask]), ("Y", output)], endpoint, "inverse of an existing net"))
            return output
        connections = []
        for pin in library.inputs[master]:
            connections.append((pin, build(pins[pin][0], endpoint)))
        connections.append((driver[1], output))
        added_cells.append(("%seco_gate_%d" % (prefix, len(added_cells)), master, connections, endpoint,
                            "copied from %s" % driver[0]))
        return output

    reconnect = []
    for cell, final_cell, pins in changed:
        register = prefix + register_name(cell)
        reconnect.append((final_cell, "D", final.cells[final_cell][1]["D"][0], build(pins["D"][0], register)))
    flops = []
    for cell, master, pins in added_registers:
        register = prefix + register_name(cell)
        data = build(pins["D"][0], register)
        clock = clock_root(unit_netlist, library, pins["CLK"][0])[0]
        scan_master = re.sub(r"^DFF([HL])QN", r"SDF\1", master)
        flops.append((prefix + cell, scan_master, clock, data, register_output[unit_netlist.resolve(pins["QN"][0])]))

    # ----------------------------------------------------------------------
    # Cells that only the replaced logic used
    # ----------------------------------------------------------------------
    used = collections.Counter()
    for net, loads in final_netlist.loads.items():
        used[final_netlist.resolve(net)] += len(loads)
    for port in final.direction:
        used[port] += 1
    for _, _, old_net, _ in reconnect:
        used[old_net] -= 1
    for _, _, connections, _, _ in added_cells:
        for pin, net in connections[:-1]:
            used[net] += 1
    for flop in flops:
        used[flop[3]] += 1
    removed = []
    queue = [(old_net, register_name(cell)) for cell, _, old_net, _ in reconnect]
    while queue:
        net, endpoint = queue.pop()
        driver = final_netlist.driver.get(net)
        if used[net] > 0 or driver is None:
            continue
        cell = driver[0]
        master, pins = final.cells[cell]
        if not library.combinational(master) or any(name == cell for name, _, _ in removed):
            continue
        outputs = [bits[0] for pin, bits in pins.items() if pin in library.outputs[master]]
        if any(used[output] > 0 for output in outputs):
            continue
        removed.append((cell, master, "used only by the replaced next state of %s" % endpoint))
        for pin in library.inputs[master]:
            source = final_netlist.resolve(pins[pin][0])
            used[source] -= 1
            queue.append((source, endpoint))

    # ----------------------------------------------------------------------
    # Proof: the patched unit equals the new netlist
    # ----------------------------------------------------------------------
    os.makedirs(arguments.work, exist_ok=True)
    prove(arguments, library, final, final_netlist, unit, unit_netlist, port_net, prefix,
          added_cells, flops, reconnect, removed)

    # ----------------------------------------------------------------------
    # Change list
    # ----------------------------------------------------------------------
    touched = set(new_nets)
    for _, _, old_net, new_net in reconnect:
        touched.update((old_net, new_net))
    for _, _, connections, _, _ in added_cells:
        touched.update(net for _, net in connections)
    for flop in flops:
        touched.update((flop[3], flop[4]))
    for cell, master, reason in removed:
        for pin, bits in final.cells[cell][1].items():
            touched.update(final_netlist.resolve(bit) for bit in bits)
    touched -= {"1'b0", "1'b1"}
    touched.discard(None)
    # each new flop adds its clock leaf, its scan enable and its place in a
    # chain (the previous flop's output now feeds it, and its own output the
    # next flop's scan input)
    physical = 3 * len(flops)
    figures = {
        "cells_added": len(added_cells) + len(flops),
        "cells_removed": len(removed),
        "nets_rerouted": len(touched) + physical,
    }
    new_net_names = sorted(set(new_nets) | {flop[4] for flop in flops})
    write_change(arguments, module_notes, changed, added_cells, flops, reconnect, removed,
                 new_net_names, sorted(touched), figures, physical)
    for line in report:
        print("derive_change: " + line)
    print("derive_change: %d registers with a new next state, %d new registers" % (len(changed), len(flops)))
    print("derive_change: cells_added %(cells_added)d, cells_removed %(cells_removed)d, "
          "nets_rerouted %(nets_rerouted)d" % figures)


def same_module(first, second):
    return first.cells == second.cells and first.assigns == second.assigns and first.ports == second.ports


def top_difference(old, new, instance):
    """Only the changed unit's ports may differ at the top."""
    name = net_name(instance)
    old_cells = dict(old.cells)
    new_cells = dict(new.cells)
    old_pins = old_cells.pop(name)[1]
    new_pins = new_cells.pop(name)[1]
    if old_cells != new_cells or old.assigns != new.assigns:
        sys.exit("derive_change: the top differs outside %s" % instance)
    for pin, bits in old_pins.items():
        if new_pins.get(pin) != bits:
            sys.exit("derive_change: %s.%s is joined differently" % (instance, pin))
    added = ["%s (%s)" % (pin, ", ".join(bits)) for pin, bits in sorted(new_pins.items()) if pin not in old_pins]
    return "%s gains %s" % (instance, "; ".join(added))


def same_structure(library, old, new):
    """Equal cells and connections up to the numbering of cells and nets."""
    def signature(module):
        netlist = Netlist(library, module.cells, module.assigns)
        memo = {}

        def net_key(net):
            net = netlist.resolve(net)
            if net in memo:
                return memo[net]
            memo[net] = "loop"
            driver = netlist.driver.get(net)
            if driver is None or net in module.direction or not net.startswith("_"):
                key = net if not net.startswith("_") else "free"
            else:
                master, pins = module.cells[driver[0]]
                if master in library.sequential:
                    key = "%s:%s" % (master, register_name(driver[0]) if not driver[0].startswith("_") else "")
                    key += "|" + ",".join("%s=%s" % (pin, pins[pin][0] if not pins[pin][0].startswith("_") else "")
                                          for pin in sorted(pins) if pin not in library.outputs[master])
                else:
                    key = "%s.%s(%s)" % (master, driver[1], ",".join(
                        "%s=%s" % (pin, net_key(pins[pin][0]) if pins[pin] else "") for pin in sorted(pins)
                        if pin not in library.outputs[master]))
                key = hashlib.sha1(key.encode()).hexdigest()
            memo[net] = key
            return key

        keys = collections.Counter()
        for cell, (master, pins) in module.cells.items():
            for pin in sorted(pins):
                if pin not in library.outputs.get(master, {}):
                    keys["%s/%s<-%s" % (master, pin, net_key(pins[pin][0]) if pins[pin] else "")] += 1
        for net in module.direction:
            keys["port %s<-%s" % (net, net_key(net))] += 1
        return keys

    return len(old.cells) == len(new.cells) and signature(old) == signature(new)


def clock_root(netlist, library, net):
    """(root net, gate cell) of a clock pin, through buffers."""
    net = netlist.resolve(net)
    gate = None
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return net, gate
        master, pins = netlist.cells[driver[0]]
        if master.startswith("ICG"):
            gate = gate or driver[0]
            net = netlist.resolve(pins["CLK"][0])
        elif library.single_input(master) == "buffer":
            net = netlist.resolve(pins[library.inputs[master][0]][0])
        else:
            return net, gate
    return net, gate


def gate_enable(netlist, simulator, library, net, mask):
    """Enable of a register's clock: every gate on its path, scan off."""
    enable = mask
    net = netlist.resolve(net)
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return enable
        master, pins = netlist.cells[driver[0]]
        if master.startswith("ICG"):
            enable &= simulator.value(pins["ENA"][0])
            net = netlist.resolve(pins["CLK"][0])
        elif library.single_input(master) == "buffer":
            net = netlist.resolve(pins[library.inputs[master][0]][0])
        else:
            return enable
    return enable


# ==========================================================================
# Proof
# ==========================================================================

def verilog_name(net, names):
    if net in ("1'b0", "1'b1"):
        return net
    if net not in names:
        names[net] = "n%d" % len(names)
    return names[net]


def cut_model(name, library, cells, netlist, registers, states, inputs, outputs, stop):
    """A module whose inputs are the unit's ports and register states and
    whose outputs are the next states and the unit's outputs."""
    names = {}
    body = []
    ports = []
    for port, net in inputs:
        ports.append("input %s" % port)
        body.append("assign %s = %s;" % (verilog_name(net, names), port))
    for register, (data, enable_nets) in sorted(registers.items()):
        state = "q_%s" % register
        ports.append("input %s" % state)
        ports.append("output s_%s" % register)
        enable = " & ".join(verilog_name(net, names) for net in enable_nets) or "1'b1"
        body.append("assign s_%s = (%s) ? %s : %s;" % (register, enable, verilog_name(data, names), state))
    for net, register in states:
        body.append("assign %s = ~q_%s;" % (verilog_name(net, names), register))
    for port, net in outputs:
        ports.append("output %s" % port)
        body.append("assign %s = %s;" % (port, verilog_name(net, names)))
    emitted = set()
    stack = [net for _, (data, enables) in registers.items() for net in [data] + enables]
    stack += [net for _, net in outputs]
    while stack:
        net = netlist.resolve(stack.pop())
        if net in stop or net in ("1'b0", "1'b1"):
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit("derive_change: %s reaches %s, which is driven by nothing in the cut" % (name, net))
        cell = driver[0]
        if cell in emitted:
            continue
        master, pins = cells[cell]
        if not library.combinational(master):
            raise SystemExit("derive_change: %s reaches %s of %s outside the unit" % (name, net, cell))
        emitted.add(cell)
        connections = []
        for pin in library.inputs[master] + list(library.outputs[master]):
            bits = pins.get(pin, [])
            if not bits:
                continue
            source = netlist.resolve(bits[0])
            connections.append(".%s(%s)" % (pin, verilog_name(source, names)))
            if pin in library.inputs[master]:
                stack.append(source)
        body.append("%s c%d (%s);" % (master, len(body), ", ".join(connections)))
    wires = ["wire %s;" % wire for wire in sorted(set(names.values()))]
    return "module %s (%s);\n%s\n%s\nendmodule\n" % (
        name, ", ".join(port.split()[1] for port in ports),
        "\n".join(["%s;" % port for port in ports] + wires), "\n".join(body))


def prove(arguments, library, final, final_netlist, unit, unit_netlist, port_net, prefix,
          added_cells, flops, reconnect, removed):
    safe = {}

    def port_id(name):
        if name not in safe:
            safe[name] = "p%d" % len(safe)
        return safe[name]

    registers = lambda name: re.sub(r"\W", "_", name)

    # the new unit
    gold_registers = {}
    stop = set()
    inputs = []
    for cell, (master, pins) in unit.cells.items():
        if master in library.sequential and "D" in pins:
            qn = unit_netlist.resolve(pins["QN"][0])
            gold_registers[registers(register_name(cell))] = (
                unit_netlist.resolve(pins["D"][0]), gate_nets(unit_netlist, library, pins["CLK"][0]))
            stop.add(qn)
    gold_inputs = []
    body_assigns = []
    for cell, (master, pins) in unit.cells.items():
        if master in library.sequential and "D" in pins:
            body_assigns.append((unit_netlist.resolve(pins["QN"][0]), registers(register_name(cell))))
    for net in port_net:
        if unit.direction.get(net.split("[")[0]) == "input" or unit.direction.get(net) == "input":
            gold_inputs.append((port_id(net), net))
            stop.add(net)
    gold_outputs = [(port_id(net), net) for net in port_net
                    if unit.direction.get(net.split("[")[0]) == "output" or unit.direction.get(net) == "output"]
    gold = cut_model("gold", library, unit.cells, unit_netlist, gold_registers, body_assigns, gold_inputs,
                     gold_outputs, stop)

    # the final netlist with the change applied
    cells = dict(final.cells)
    for cell, master, reason in removed:
        del cells[cell]
    for name, master, connections, endpoint, note in added_cells:
        cells[name] = (master, {pin: [net] for pin, net in connections})
    for cell, pin, old_net, new_net in reconnect:
        master, pins = cells[cell]
        pins = dict(pins)
        pins[pin] = [new_net]
        cells[cell] = (master, pins)
    clock_leaf = {}
    for cell, (master, pins) in final.cells.items():
        if cell.startswith(prefix) and master in library.sequential and "CLK" in pins:
            root = clock_root(final_netlist, library, pins["CLK"][0])[0]
            clock_leaf.setdefault(root, pins["CLK"][0])
    for name, master, clock, data, qn in flops:
        cells[name] = (master, {"D": [data], "QN": [qn], "CLK": [clock_leaf.get(clock, clock)]})
    patched = Netlist(library, cells, final.assigns)
    gate_registers = {}
    body_assigns = []
    stop = set()
    for cell, (master, pins) in cells.items():
        if cell.startswith(prefix) and master in library.sequential and "D" in pins:
            register = registers(register_name(cell)[len(prefix):])
            gate_registers[register] = (patched.resolve(pins["D"][0]), gate_nets(patched, library, pins["CLK"][0]))
            body_assigns.append((patched.resolve(pins["QN"][0]), register))
            stop.add(patched.resolve(pins["QN"][0]))
    gate_inputs = []
    for port_name, net in gold_inputs:
        top_net = port_net[net]
        gate_inputs.append((port_name, top_net))
        stop.add(top_net)
    stop.add("scan_en")
    gate_outputs = [(port_name, port_net[net]) for port_name, net in gold_outputs]
    gate = cut_model("gate", library, cells, patched, gate_registers, body_assigns, gate_inputs, gate_outputs,
                     stop)

    with open(os.path.join(arguments.work, "gold.v"), "w") as handle:
        handle.write(gold)
    with open(os.path.join(arguments.work, "gate.v"), "w") as handle:
        handle.write(gate)
    libraries = []
    for group in ("AO", "OA", "INVBUF", "SIMPLE"):
        for vt in ("LVT", "RVT", "SLVT"):
            libraries += sorted(glob.glob(os.path.join(arguments.liberty,
                                                       "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, vt))))[:1]
    script = ["read_liberty -ignore_miss_func %s" % path for path in libraries]
    script += ["read_verilog %s" % os.path.join(arguments.work, name) for name in ("gold.v", "gate.v")]
    script += ["miter -equiv -flatten -make_assert gold gate miter",
               "hierarchy -top miter", "flatten", "opt_clean",
               "sat -verify -prove-asserts -show-ports miter"]
    with open(os.path.join(arguments.work, "proof.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(arguments.work, "proof.log")
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-l", log + ".full", "-s", os.path.join(arguments.work, "proof.ys")],
                                 stdout=handle, stderr=subprocess.STDOUT)
    text = open(log + ".full").read()
    if status != 0 or "SUCCESS!" not in text:
        raise SystemExit("derive_change: the patched unit is not proved equal to the new netlist (%s)" % log)
    print("derive_change: patched %s proved equal to the new netlist, %d registers and %d outputs"
          % (arguments.instance, len(gold_registers), len(gold_outputs)))


def gate_nets(netlist, library, net):
    nets = []
    net = netlist.resolve(net)
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return nets
        master, pins = netlist.cells[driver[0]]
        if master.startswith("ICG"):
            nets.append(netlist.resolve(pins["ENA"][0]))
            net = netlist.resolve(pins["CLK"][0])
        elif library.single_input(master) == "buffer":
            net = netlist.resolve(pins[library.inputs[master][0]][0])
        else:
            return nets
    return nets


def write_change(arguments, module_notes, changed, added_cells, flops, reconnect, removed, new_nets, touched,
                 figures, physical):
    def brace(text):
        return "{%s}" % text

    lines = [
        "# " + "=" * 74,
        "# %s : netlist change of the point-drop interrupt" % os.path.basename(arguments.out),
        "# " + "=" * 74,
        "# Written by flow/eco/derive_change.py from the two syntheses and the",
        "# released final netlist. Do not edit.",
        "",
        "# modules",
    ]
    for name, note in sorted(module_notes.items()):
        lines.append("#   %-20s %s" % (name, note))
    lines += ["", "# registers with a new next state"]
    for cell, final_cell, pins in changed:
        lines.append("#   %s" % final_cell)
    lines += ["", "# new registers"]
    for name, master, clock, data, qn in flops:
        lines.append("eco_flop %-44s %-20s %-8s %s" % (brace(name), master, clock,
                                                      brace("D %s QN %s" % (brace(data), brace(qn)))))
    lines += ["", "# new cells"]
    for name, master, connections, endpoint, note in added_cells:
        pins = " ".join("%s %s" % (pin, brace(net)) for pin, net in connections)
        lines.append("eco_cell %-28s %-22s %s" % (brace(name), master, brace(pins)))
        lines.append("#   for %s, %s" % (endpoint, note))
    lines += ["", "# next states moved to the new logic"]
    for cell, pin, old_net, new_net in reconnect:
        lines.append("eco_connect %s %s %s" % (brace(cell), pin, brace(new_net)))
    lines += ["", "# cells removed"]
    for cell, master, reason in removed:
        lines.append("eco_remove %-28s %s" % (brace(cell), brace(reason)))
    lines += ["", "# new nets", "eco_new_nets {"]
    lines += ["  %s" % brace(net) for net in new_nets]
    lines.append("}")
    lines += ["", "# nets whose pins change (%d), and %d more for the new flops' clock," % (len(touched), physical),
              "# scan enable and chain links, chosen where they are placed"]
    lines.append("eco_nets {")
    for net in touched:
        lines.append("  %s" % brace(net))
    lines.append("}")
    lines += ["", "# figures that the change justifies"]
    for key in ("cells_added", "cells_removed", "nets_rerouted"):
        lines.append("eco_figure %-14s %d" % (key, figures[key]))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
