#!/usr/bin/env python3
# ==========================================================================
# unit_cells.py : cells per unit of the final netlists
# ==========================================================================
import argparse
import collections
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
ANONYMOUS = re.compile(r"^_\d+_$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF)")

# Inserted cells by instance name, in the order tried. Names the flow's own
# scripts give are listed beside the resizer's and the tree builder's.
CLASSES = [
    ("clock", re.compile(r"^(clkbuf|clkload|clk_|delaybuf|sram_clock_driver|gate_clone|cts)")),
    ("hold", re.compile(r"^(hold\d|hold_delay_)")),
    ("repair", re.compile(r"^(wire|max_cap|load_slew|input|output|rebuffer|clone|split|place|repair)(\d|$)")),
    ("repair", re.compile(r"^(gather_rise|gather_drive|scan_en|scan_port|grt_long|eco_long)_")),
]
KINDS = ["logic", "clock", "hold", "repair"]


# ==========================================================================
# Library
# ==========================================================================

def read_lef(paths):
    directions = {}
    areas = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, areas, blocks


# ==========================================================================
# Netlist
# ==========================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = COMMENT.sub(" ", ATTRIBUTE.sub(" ", text))
    return [t[:-1] if t.startswith("\\") and t.endswith(";") else t for t in TOKEN.findall(text)]


def read_bits(tokens, i, widths):
    """Net bits of one expression from tokens[i]; returns (bits, next index)."""
    bits = []
    if tokens[i] == "{":
        i += 1
        while tokens[i] != "}":
            part, i = read_bits(tokens, i, widths)
            bits.extend(part)
            if tokens[i] == ",":
                i += 1
        return bits, i + 1
    name = tokens[i]
    i += 1
    if re.match(r"^\d+'", name) or name.isdigit():
        return [None], i
    if name.startswith("\\"):
        name = name[1:]
    if i + 2 < len(tokens) and tokens[i] == "[" and tokens[i + 2] == "]":
        return ["%s[%s]" % (name, tokens[i + 1])], i + 3
    if i + 4 < len(tokens) and tokens[i] == "[" and tokens[i + 2] == ":":
        high, low = int(tokens[i + 1]), int(tokens[i + 3])
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, b) for b in range(high, low + step, step)], i + 5
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, b) for b in range(high, low + step, step)], i
    return [name], i


def read_netlist(path):
    tokens = tokens_of(path)
    modules = []
    module = None
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "module":
            module = Module(tokens[i + 1])
            modules.append(module)
            while tokens[i] != ";":
                i += 1
            i += 1
        elif word == "endmodule":
            module = None
            i += 1
        elif module is None:
            i += 1
        elif word in ("input", "output", "inout", "wire"):
            i += 1
            width = None
            if tokens[i] == "[":
                width = (int(tokens[i + 1]), int(tokens[i + 3]))
                i += 5
            while tokens[i] != ";":
                if tokens[i] != ",":
                    name = tokens[i].lstrip("\\")
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                i += 1
            i += 1
        elif word == "assign":
            left, i = read_bits(tokens, i + 1, module.widths)
            right, i = read_bits(tokens, i + 1, module.widths)
            module.aliases.extend(zip(left, right))
            i += 1
        else:
            master = word
            name = tokens[i + 1].lstrip("\\")
            i += 3
            pins = []
            while tokens[i] != ")":
                if tokens[i] == ".":
                    pin = tokens[i + 1]
                    i += 3
                    if tokens[i] == ")":
                        bits = []
                    else:
                        bits, i = read_bits(tokens, i, module.widths)
                    pins.append((pin, bits))
                    i += 1
                elif tokens[i] == ",":
                    i += 1
                else:
                    raise ValueError("%s: cannot read the connections of %s" % (path, name))
            module.instances.append((master, name, pins))
            i += 2
    return modules


# ==========================================================================
# Classes and units
# ==========================================================================

# The top's repair and ECO cells may take a unit's path before their own
# name, so the class is read from the last part of the name.
def inserted_class(name, master):
    if master.startswith("ICG"):
        return "clock"
    leaf = name.rsplit("/", 1)[-1]
    for kind, pattern in CLASSES:
        if pattern.match(leaf):
            return kind
    return None


def unit_of(name, level):
    match = re.match(r"^(u_[A-Za-z0-9_]+?)[./]", name)
    if match:
        return match.group(1)
    return level


# Each combinational cell of a flat netlist joins the unit whose registers
# or macros take its output. Inserted cells are looked through, and a cell
# that feeds several units joins the one most of its loads belong to.
def attribute(anonymous, sinks_of, labels, level):
    result = {}
    shared = 0
    for start in anonymous:
        if start in result:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            cell, expanded = stack.pop()
            if cell in result:
                continue
            if expanded:
                votes = collections.Counter()
                for sink in sinks_of(cell):
                    label = labels.get(sink) or result.get(sink)
                    if label:
                        votes[label] += 1
                active.discard(cell)
                if not votes:
                    result[cell] = level
                    continue
                ranked = votes.most_common()
                if len(ranked) > 1:
                    shared += 1
                best = max(count for _, count in ranked)
                result[cell] = sorted(label for label, count in ranked if count == best)[0]
                continue
            active.add(cell)
            stack.append((cell, True))
            for sink in sinks_of(cell):
                if sink not in labels and sink not in result and sink not in active and sink in anonymous:
                    stack.append((sink, False))
    return result, shared


def count_level(path, def_path, level, directions, areas, blocks, strip=False):
    modules = read_netlist(path)
    module = next((m for m in modules if m.name == level), None)
    if module is None:
        sys.exit("unit_cells: FAIL: no module %s in %s" % (level, path))
    if not module.instances:
        sys.exit("unit_cells: FAIL: module %s in %s has no instances" % (level, path))

    # Names as flat synthesis leaves them, to test the attribution on a
    # netlist whose units are known
    if strip:
        renamed = []
        for index, (master, name, pins) in enumerate(module.instances):
            if re.match(r"^u_[A-Za-z0-9_]+/_\d+_$", name) and not master.startswith("ICG"):
                name = "_9%07d_" % index
            renamed.append((master, name, pins))
        module.instances = renamed

    # nets joined by assignments
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        if left and right:
            parent[root(left)] = root(right)

    drivers = {}
    loads = collections.defaultdict(list)
    cell_inputs = collections.defaultdict(list)
    kinds = {}
    units = {}
    macros = collections.Counter()
    detail = collections.Counter()
    missing = set()
    unknown = []
    for master, name, pins in module.instances:
        pin_directions = directions.get(master)
        if pin_directions is None:
            missing.add(master)
            continue
        for pin, bits in pins:
            direction = pin_directions.get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                sys.exit("unit_cells: FAIL: %s has no pin %s in any LEF" % (master, pin))
            for bit in bits:
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    drivers[root(bit)] = name
                else:
                    loads[root(bit)].append(name)
                    cell_inputs[name].append(root(bit))
        if master in blocks or master not in areas:
            macros[master] += 1
            kinds[name] = "macro"
            units[name] = unit_of(name, level)
            continue
        kind = inserted_class(name, master)
        if kind:
            kinds[name] = kind
            leaf = name.rsplit("/", 1)[-1]
            detail[(kind, re.sub(r"(\d+|_\d+_?)$", "#", re.sub(r"\d+", "#", leaf)))] += 1
        else:
            kinds[name] = "logic"
            if not ANONYMOUS.match(name):
                units[name] = unit_of(name, level)
                # the level's own cells are registers named by synthesis and tie cells
                if units[name] == level and "$" not in name and not master.startswith("TIE"):
                    unknown.append(name)
    if missing:
        sys.exit("unit_cells: FAIL: no LEF pins for %s" % ", ".join(sorted(missing)))
    if unknown:
        sys.exit("unit_cells: FAIL: %d cells of %s fit no class, such as %s" % (
            len(unknown), level, ", ".join(sorted(unknown)[:5])))

    outputs = {root(port) for port, direction in module.ports.items() if direction == "output"}
    cell_outputs = collections.defaultdict(list)
    for net, driver in drivers.items():
        cell_outputs[driver].append(net)

    def sinks_of(cell):
        found = []
        stack = list(cell_outputs.get(cell, []))
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in outputs:
                found.append(("port", net))
            for load in loads.get(net, []):
                if kinds.get(load) in ("clock", "hold", "repair"):
                    stack.extend(cell_outputs.get(load, []))
                else:
                    found.append(load)
        return found

    # output ports count as the level's own loads
    port = ("port", level)

    def sink_names(cell):
        return [port if isinstance(sink, tuple) else sink for sink in sinks_of(cell)]

    anonymous = {name for name, kind in kinds.items() if kind == "logic" and name not in units}
    labels = dict(units)
    labels[port] = level
    attributed, shared = attribute(anonymous, sink_names, labels, level)

    # A one-input cell on a register's output (the inverter behind a QN
    # flop) stays with that register, whichever unit reads it.
    def source_of(net):
        for _ in range(64):
            driver = drivers.get(net)
            if kinds.get(driver) not in ("clock", "hold", "repair") or len(cell_inputs[driver]) != 1:
                return driver
            net = cell_inputs[driver][0]
        return None

    for cell in anonymous:
        if len(cell_inputs[cell]) == 1:
            source = source_of(cell_inputs[cell][0])
            if source in units and kinds.get(source) == "logic":
                attributed[cell] = units[source]

    # totals
    table = collections.OrderedDict()
    by_kind = collections.Counter()
    area_kind = collections.Counter()
    masters = {name: master for master, name, _ in module.instances}
    for name, kind in kinds.items():
        if kind == "macro":
            continue
        area = areas.get(masters[name], 0.0)
        by_kind[kind] += 1
        area_kind[kind] += area
        if kind == "logic":
            unit = units.get(name) or attributed[name]
            row = table.setdefault(unit, [0, 0, 0.0])
            row[0] += 1
            row[1] += 0 if name in units else 1
            row[2] += area

    # inverters on the QN of a scan flop, whose true output is read
    inverters = 0
    for name, kind in kinds.items():
        if kind == "logic" and masters[name].startswith("INV") and len(cell_inputs[name]) == 1:
            source = source_of(cell_inputs[name][0])
            if source and REGISTER.match(masters.get(source, "")):
                inverters += 1

    physical = count_physical(def_path)
    placed = sum(physical.values())
    return {
        "path": path, "def": def_path, "table": table, "kinds": by_kind, "areas": area_kind,
        "physical": physical, "macros": macros, "shared": shared, "attributed": len(anonymous),
        "inverters": inverters,
        "instances": len(module.instances), "def_components": placed, "detail": detail,
        "ports": {p: d for p, d in module.ports.items()}, "widths": module.widths,
    }


def count_physical(def_path):
    if not os.path.isfile(def_path):
        sys.exit("unit_cells: FAIL: no DEF %s beside the netlist" % def_path)
    counts = collections.Counter()
    inside = False
    declared = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                match = PHYSICAL.match(master)
                counts[match.group(1) if match else "other"] += 1
    if declared is None or sum(counts.values()) != declared:
        sys.exit("unit_cells: FAIL: COMPONENTS of %s are incomplete" % def_path)
    return counts


# ==========================================================================
# Report
# ==========================================================================

def report(level, result, show_detail):
    print("%s: %s" % (level, result["path"]))
    print("  %-22s %8s %14s %10s" % ("unit", "logic", "by connection", "area um2"))
    for unit in sorted(result["table"]):
        count, guessed, area = result["table"][unit]
        print("  %-22s %8d %14d %10.1f" % (unit, count, guessed, area))
    kinds = result["kinds"]
    areas = result["areas"]
    labels = {"logic": "logic", "clock": "clock and clock gates", "hold": "hold buffers",
              "repair": "repair buffers"}
    for kind in KINDS:
        print("  %-22s %8d %14s %10.1f" % (labels[kind], kinds[kind], "", areas[kind]))
    physical = result["physical"]
    print("  %-22s %8d  (taps %d, decap %d, fill %d, from %s)" % (
        "fill, tap, decap", physical["TAPCELL"] + physical["DECAP"] + physical["FILLER"],
        physical["TAPCELL"], physical["DECAP"], physical["FILLER"], result["def"]))
    for master, count in sorted(result["macros"].items()):
        print("  %-22s %8d" % ("macro " + master, count))
    print("  %-22s %8d" % ("cells", sum(kinds.values())))
    print("  inverters on register outputs: %d" % result["inverters"])
    print("  logic attributed by connection: %d cells, %d of them with loads in more than one unit" % (
        result["attributed"], result["shared"]))
    if show_detail:
        for (kind, pattern), count in sorted(result["detail"].items()):
            print("    %-8s %-40s %7d" % (kind, pattern, count))


def main():
    parser = argparse.ArgumentParser(description="Cells per unit of the final netlists.")
    parser.add_argument("--top", default="build/rast_top/results/asap7/rast_top/eco/6_final.v",
                        help="final netlist of rast_top")
    parser.add_argument("--part", default="build/rast_part/results/asap7/rast_part/eco/6_final.v",
                        help="final netlist of rast_part")
    parser.add_argument("--top-def", help="DEF of the top (default: 6_final.def beside its netlist)")
    parser.add_argument("--part-def", help="DEF of the partition (default: 6_final.def beside its netlist)")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF files (default: the ASAP7 platform's)")
    parser.add_argument("--detail", action="store_true", help="list the inserted cells by name")
    parser.add_argument("--strip-names", action="store_true",
                        help="drop the unit names of combinational cells first, to test the attribution")
    args = parser.parse_args()

    for path in (args.top, args.part):
        if not os.path.isfile(path):
            sys.exit("unit_cells: FAIL: no netlist %s" % path)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))) + args.lef
    lefs = [path for path in lefs if not os.path.basename(path).startswith("asap7_tech")]
    if not lefs:
        sys.exit("unit_cells: FAIL: no LEF under %s" % flow_home)
    directions, areas, blocks = read_lef(lefs)

    def beside(path, given):
        return given or os.path.join(os.path.dirname(path), "6_final.def")

    try:
        part = count_level(args.part, beside(args.part, args.part_def), "rast_part", directions, areas, blocks,
                           args.strip_names)

        # the partition's pins, from its netlist, for the top's copies
        directions["rast_part"] = {port: d.upper() for port, d in part["ports"].items()}
        top = count_level(args.top, beside(args.top, args.top_def), "rast_top", directions, areas, blocks,
                          args.strip_names)
    except (ValueError, IndexError, KeyError) as error:
        sys.exit("unit_cells: FAIL: a netlist could not be read (%s: %s)" % (type(error).__name__, error))

    failed = False
    for level, result in (("rast_part", part), ("rast_top", top)):
        report(level, result, args.detail)
        placed = result["def_components"] - sum(result["physical"][k] for k in ("TAPCELL", "DECAP", "FILLER"))
        if placed != result["instances"]:
            print("unit_cells: %s: %d instances in the netlist, %d placed in the DEF" % (
                level, result["instances"], placed))
            failed = True

    # block as placed: the top's own cells and every copy of the partition
    copies = top["macros"].get("rast_part", 0)
    top_cells = sum(top["kinds"].values())
    part_cells = sum(part["kinds"].values())
    print("block: %d cells placed (rast_top %d and %d x rast_part %d), %d SRAMs" % (
        top_cells + copies * part_cells, top_cells, copies, part_cells,
        copies * sum(part["macros"].values())))
    print("UNIT_CELLS %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
