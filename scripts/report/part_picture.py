#!/usr/bin/env python3
# ==========================================================================
# part_picture.py : layout picture of the partition, cells coloured by unit
# ==========================================================================
# usage: python3 scripts/report/part_picture.py BUILD OUT.png
# Draws BUILD's final partition database with the top's picture generator
# (flow/common/layout_png.tcl) and a legend. Each logic cell takes the unit
# that unit_cells.py gives it (registers by name, the rest by the registers
# and SRAMs they feed); clock, hold and repair cells are dark grey, SRAMs
# mid grey and outlined, fill and decap light grey, pins black. OpenROAD
# runs at 2 threads.
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import unit_cells  # noqa: E402


def units_of(netlist, lefs):
    """{instance: unit} of every logic cell, as unit_cells.py attributes them."""
    seen = {}
    attribute = unit_cells.attribute

    def keep(anonymous, sinks_of, labels, level):
        result, shared = attribute(anonymous, sinks_of, labels, level)
        seen.update(labels=labels, result=result)
        return result, shared

    unit_cells.attribute = keep
    directions, areas, blocks = unit_cells.read_lef(lefs)
    found = unit_cells.count_level(netlist, os.path.join(os.path.dirname(netlist), "6_final.def"),
                                   "rast_part", directions, areas, blocks)
    units = {name: unit for name, unit in seen["labels"].items() if isinstance(name, str)}
    units.update(seen["result"])
    module = next(m for m in unit_cells.read_netlist(netlist) if m.name == "rast_part")
    names = [name for _, name, _ in module.instances]
    return units, names, found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: part_picture.py BUILD OUT.png")
    results = os.path.join(sys.argv[1], "rast_part/results/asap7/rast_part/eco")
    odb, netlist = os.path.join(results, "6_final.odb"), os.path.join(results, "6_final.v")
    for path in (odb, netlist):
        if not os.path.isfile(path):
            sys.exit("part_picture: FAIL: missing " + path)
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(os.path.join(flow, "platforms/asap7/lef", name)
                  for name in os.listdir(os.path.join(flow, "platforms/asap7/lef"))
                  if name.endswith(".lef") and not name.startswith("asap7_tech"))
    units, names, found = units_of(netlist, lefs)

    # the partition's own cells last; every other netlist cell is inserted
    order = sorted(set(units.values()) - {"rast_part"}) + ["rast_part"]
    colour = {unit: index + 1 for index, unit in enumerate(order)}
    with tempfile.TemporaryDirectory(prefix="part_picture.") as work:
        draw(odb, order, colour, units, names, found, work)
    print("part_picture: %s from %s, %d units" % (sys.argv[2], odb, len(order)))


def draw(odb, order, colour, units, names, found, work):
    colours, legend = os.path.join(work, "colours.txt"), os.path.join(work, "legend.txt")
    with open(colours, "w") as handle:
        for name in names:
            handle.write("%s %d\n" % (name, colour.get(units.get(name), 0)))
    with open(legend, "w") as handle:
        for unit in order:
            count, _, area = found["table"][unit]
            label = "rast_part own" if unit == "rast_part" else unit
            handle.write("flop %d %s (%d cells, %.0f um2)\n" % (colour[unit], label, count, area))
        inserted = sum(found["kinds"][kind] for kind in ("clock", "hold", "repair"))
        handle.write("flop 0 clock, hold, repair cells (%d)\n" % inserted)
        handle.write("macro 0 srams, in abutting pairs (%d)\n" % sum(found["macros"].values()))
        handle.write("cell 0 fill and decap\ntap 0 taps\npin 0 signal pins\n")
    env = dict(os.environ, LAYOUT_ODB=odb, LAYOUT_PNG=os.path.abspath(sys.argv[2]), LAYOUT_COLOURS=colours,
               LAYOUT_LEGEND=legend, LAYOUT_MACRO_EDGES="1", PYTHON_EXE=os.environ.get("PYTHON_EXE", sys.executable))
    subprocess.run(["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit",
                    os.path.join(ROOT, "flow/common/layout_png.tcl")], env=env, check=True,
                   stdout=subprocess.DEVNULL)


if __name__ == "__main__":
    main()
