#!/usr/bin/env python3
# ==========================================================================
# spef_cases.py : parasitics of the two-level timing case
# ==========================================================================
# usage: spef_cases.py OUTPUT_FOLDER
import os
import sys

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "tests/cases/flat_timing/spef_cases.py: {variant}"
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}

"""

CELLS = {
    "cb0": "BUFx4_ASAP7_75t_R", "cb1": "BUFx4_ASAP7_75t_R", "cg": "ICGx1_ASAP7_75t_L",
    "r0": "DFFHQNx1_ASAP7_75t_L", "r1": "DFFHQNx1_ASAP7_75t_L", "r2": "SDFHx1_ASAP7_75t_L",
    "g0": "INVx1_ASAP7_75t_R", "ob": "BUFx2_ASAP7_75t_R", "ram": "fakeregfile_128x64",
    "ct": "BUFx4_ASAP7_75t_R", "cl": "BUFx4_ASAP7_75t_R",
    "t0": "DFFHQNx1_ASAP7_75t_L", "t1": "DFFHQNx1_ASAP7_75t_L",
}


def net(name, connections, capacitances, resistances):
    """One D_NET. A capacitance names one node, or two for coupling."""
    lines = [f"*D_NET {name} {round(sum(value for *_, value in capacitances), 6):g}", "*CONN"]
    for node, direction in connections:
        if ":" not in node:
            lines.append(f"*P {node} {direction}")
        elif node.startswith("u_part"):
            lines.append(f"*I {node} {direction}")
        else:
            lines.append(f"*I {node} {direction} *D {CELLS[node.split(':')[0]]}")
    lines.append("*CAP")
    lines += [f"{index} {' '.join(entry[:-1])} {entry[-1]:g}" for index, entry in enumerate(capacitances, 1)]
    lines.append("*RES")
    lines += [f"{index} {a} {b} {value:g}" for index, (a, b, value) in enumerate(resistances, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def star(name, driver, loads, capacitance, resistance):
    """A net with one wire from the driver to each load."""
    capacitances = [(driver[0], capacitance / 2)] + [(load, capacitance / 2) for load in loads]
    resistances = [(driver[0], load, resistance) for load in loads]
    return net(name, [driver] + [(load, "I") for load in loads], capacitances, resistances)


# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------
def partition(variant):
    # The clock net couples to the d_out port and to a pin of another net,
    # as extracted port nets do.
    nets = [net("clk", [("clk", "I"), ("cb0:A", "I"), ("cb1:A", "I")],
                [("clk", 0.4), ("cb0:A", 0.4), ("cb1:A", 0.4), ("clk", "d_out", 0.05), ("cb0:A", "g0:A", 0.02)],
                [("clk", "cb0:A", 40), ("clk", "cb1:A", 40)]),
            star("clk_a", ("cb0:Y", "O"), ["r0:CLK", "r1:CLK", "cg:CLK"], 1.0, 30)]

    if variant == "SRAM clock branch with 12 kohm and 30 fF":
        nets.append(net("clk_b", [("cb1:Y", "O"), ("ram:rclk", "I"), ("ram:wclk", "I")],
                        [("cb1:Y", 0.3), ("clk_b:1", 30.0), ("ram:rclk", 5.0), ("ram:wclk", 5.0)],
                        [("cb1:Y", "clk_b:1", 12000), ("clk_b:1", "ram:rclk", 4000), ("clk_b:1", "ram:wclk", 4000)]))
    else:
        nets.append(star("clk_b", ("cb1:Y", "O"), ["ram:rclk", "ram:wclk"], 1.0, 50))

    nets += [star("clk_g", ("cg:GCLK", "O"), ["r2:CLK"], 0.6, 20),
             star("scan_en", ("scan_en", "I"), ["cg:SE", "r2:SE"], 0.8, 60),
             star("d_in", ("d_in", "I"), ["r0:D"], 1.0, 60),
             star("q0", ("r0:QN", "O"), ["g0:A", "cg:ENA"], 0.8, 25),
             star("n0", ("g0:Y", "O"), ["r1:D", "r2:SI"], 0.8, 25),
             star("q1", ("r1:QN", "O"), ["r2:D"], 0.7, 20),
             star("q2", ("r2:QN", "O"), ["ob:A"], 0.7, 20),
             star("d_out", ("ob:Y", "O"), ["d_out"], 1.0, 60)]
    text = "\n".join(nets)

    if variant == "net q1 named q9, as in another netlist":
        text = text.replace("*D_NET q1 ", "*D_NET q9 ")
    if variant == "a capacitance without its value":
        text = text.replace("1 r0:QN 0.4\n", "1 r0:QN\n")
    header = HEADER.format(design="tiny_part", variant=variant, ports="clk I\nscan_en I\nd_in I\nd_out O")
    return header + text


# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
def top(variant):
    nets = [star("clk", ("clk", "I"), ["ct:A"], 1.0, 50),
            net("clk_top", [("ct:Y", "O"), ("cl:A", "I"), ("u_part0:clk", "I"), ("u_part1:clk", "I")],
                [("ct:Y", 1.0), ("cl:A", 0.5), ("u_part0:clk", 1.5), ("u_part1:clk", 1.5)],
                [("ct:Y", "cl:A", 40), ("ct:Y", "u_part0:clk", 150), ("ct:Y", "u_part1:clk", 150)]),
            star("clk_local", ("cl:Y", "O"), ["t0:CLK", "t1:CLK"], 2.6, 80),
            star("scan_en", ("scan_en", "I"), ["u_part0:scan_en", "u_part1:scan_en"], 2.0, 100),
            star("din", ("din", "I"), ["t0:D"], 1.0, 50),
            star("q_in", ("t0:QN", "O"), ["u_part0:d_in"], 2.0, 120),
            star("p0_out", ("u_part0:d_out", "O"), ["u_part1:d_in"], 2.0, 120),
            star("p1_out", ("u_part1:d_out", "O"), ["t1:D"], 2.0, 120)]
    if variant != "net q_out left out":
        nets.append(star("q_out", ("t1:QN", "O"), ["ob:A"], 0.8, 25))
    nets.append(star("dout", ("ob:Y", "O"), ["dout"], 1.0, 50))
    header = HEADER.format(design="tiny_top", variant=variant, ports="clk I\nscan_en I\ndin I\ndout O")
    return header + "\n".join(nets)


# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------
CASES = {
    "tiny_top.spef":              (top, "good"),
    "tiny_top_unannotated.spef":  (top, "net q_out left out"),
    "tiny_part.spef":             (partition, "good"),
    "tiny_part_stale.spef":       (partition, "net q1 named q9, as in another netlist"),
    "tiny_part_truncated.spef":   (partition, "a capacitance without its value"),
    "tiny_part_slow_clock.spef":  (partition, "SRAM clock branch with 12 kohm and 30 fF"),
}

if len(sys.argv) != 2:
    sys.exit("usage: spef_cases.py OUTPUT_FOLDER")
os.makedirs(sys.argv[1], exist_ok=True)
for name, (level, variant) in CASES.items():
    with open(os.path.join(sys.argv[1], name), "w") as output:
        output.write(level(variant))
print(f"spef_cases: {len(CASES)} files in {sys.argv[1]}")
