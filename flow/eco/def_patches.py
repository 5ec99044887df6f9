#!/usr/bin/env python3
"""Patch rectangles of regular nets in a DEF, one a line.

Reads the NETS section of a DEF and prints, for each RECT item of a
regular wire, the net, the layer and the rectangle in database units:

    NET LAYER X1 Y1 X2 Y2

OpenDB's wire path iterator, which flow/eco/hold_wires.tcl reads the
segments and vias from, leaves such patches out. A net name is printed as
the DEF has it, with its escapes. An item that the script cannot read
stops it.
"""
import re
import sys

RECT = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?(?:STYLE\s+\d+\s+)?"
                  r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                  r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main(path, out):
    in_nets = False
    net = None
    count = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_nets:
                if text.startswith("NETS "):
                    in_nets = True
                continue
            if text.startswith("END NETS"):
                in_nets = False
                break
            if text.startswith("- "):
                net = text.split()[1]
            if "RECT" not in text:
                continue
            items = RECT.findall(text)
            if len(items) != text.count("RECT"):
                sys.exit(f"def_patches: cannot read {text!r}")
            if net is None:
                sys.exit(f"def_patches: RECT outside a net: {text!r}")
            for layer, x, y, dx1, dy1, dx2, dy2 in items:
                x, y = int(x), int(y)
                out.write(f"{net} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}\n")
                count += 1
    if in_nets:
        sys.exit("def_patches: the NETS section does not end")
    sys.stderr.write(f"def_patches: {count} patches\n")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: def_patches.py FILE.def")
    main(sys.argv[1], sys.stdout)
