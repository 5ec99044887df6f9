#!/usr/bin/env python3
# ==========================================================================
# count_cells.py : withdrawn cells and SLVT share of a design
# ==========================================================================
import argparse
import os
import re
import subprocess
import sys
import tempfile

STDCELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

ODB_DUMP = """
read_db {odb}
set out [open {out} w]
foreach inst [[ord::get_db_block] getInsts] {{
  puts $out [[$inst getMaster] getName]
}}
close $out
"""


def masters_from_verilog(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    return masters


def masters_from_odb(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        out = os.path.join(scratch, "masters.txt")
        with open(script, "w") as handle:
            handle.write(ODB_DUMP.format(odb=os.path.abspath(path), out=out))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            sys.exit("count_cells: openroad could not read %s\n%s" % (path, result.stdout[-2000:]))
        with open(out) as handle:
            return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or OpenROAD database")
    parser.add_argument("--withdrawn", default="build/cells/withdrawn.txt")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        sys.exit("count_cells: no design %s" % args.design)
    if not os.path.isfile(args.withdrawn):
        sys.exit("count_cells: no withdrawn list %s (run scripts/cells/derive_cells.py)" % args.withdrawn)
    with open(args.withdrawn) as handle:
        withdrawn = {line.split()[0]: line.split(None, 2)[2].strip()
                     for line in handle if line.strip() and not line.startswith("#")}
    if not withdrawn:
        sys.exit("count_cells: withdrawn list %s is empty" % args.withdrawn)

    if args.design.endswith(".odb"):
        masters = masters_from_odb(args.design)
    else:
        masters = masters_from_verilog(args.design)

    # counts
    cells = [m for m in masters if STDCELL.search(m) and not PHYSICAL.match(m)]
    if not cells:
        sys.exit("count_cells: no standard cells found in %s" % args.design)
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    found = {}
    for m in masters:
        if m in withdrawn:
            found[m] = found.get(m, 0) + 1
    share = 100.0 * slvt / len(cells)

    print("count_cells: %s" % args.design)
    print("  cells           %7d" % len(cells))
    print("  SLVT cells      %7d  (%.1f%%, limit %.0f%%)" % (slvt, share, args.slvt_max))
    print("  withdrawn cells %7d" % sum(found.values()))
    for name in sorted(found):
        print("    %-28s %5d  %s" % (name, found[name], withdrawn[name]))

    failed = bool(found) or share > args.slvt_max
    print("COUNT_CELLS %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
