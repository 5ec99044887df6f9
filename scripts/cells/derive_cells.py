#!/usr/bin/env python3
# ==========================================================================
# derive_cells.py : restricted ASAP7 cell set and dont-use list
# ==========================================================================
import argparse
import gzip
import os
import re
import sys

FAMILIES = ("AO", "OA", "AOI", "OAI")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")

# flow exclusions of the project's own, pattern and reason
FLOW_EXCLUSIONS = [
    (r"^DFFHQx4_", "Q-output flop with no scan twin, which Yosys picks for every register"),
    (r"^DFFLQx4_", "Q-output flop with no scan twin"),
    (r"^DFFASRHQNx1_", "asynchronous set and reset, and no scan twin"),
    (r"x1p\d+_ASAP7", "platform default exclusion, kept for pin access"),
    (r"^(?!HB\d)\w*xp\d+_ASAP7", "platform default exclusion, kept for pin access; HB delay cells are freed"),
]

HEAD = re.compile(r"([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{$")
DIRECTION = re.compile(r"direction\s*:\s*(\w+)")


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    stack = []
    cell = None

    # Only group headers, closing braces and a few attributes matter, so the
    # tables are skipped line by line. Every group in the kit's files opens
    # at the end of its line and closes on a line of its own.
    for line in text.splitlines():
        line = line.strip()
        if line.endswith("{"):
            head = HEAD.search(line)
            if not head:
                sys.exit("derive_cells: unreadable group in %s: %s" % (path, line))
            kind, name = head.group(1), head.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"inputs": 0, "sequential": False}
                cells[name] = cell
            elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell["sequential"] = True
        elif line.startswith("}"):
            if stack.pop() == "cell" and len(stack) == 1:
                cell = None
        elif cell is not None and line.startswith("direction") and len(stack) == 3 and stack[-1] == "pin":
            if DIRECTION.match(line).group(1) == "input":
                cell["inputs"] += 1
        elif cell is not None and line.startswith("clock_gating_integrated_cell"):
            cell["sequential"] = True
    if stack:
        sys.exit("derive_cells: unbalanced groups in %s" % path)
    return cells


def family(name):
    base = name.split("_")[0]
    prefix = re.match(r"[A-Z]+", base).group(0)
    return prefix if prefix in FAMILIES else None


def withdrawal(name, info, vt):
    if re.search(r"xp33_ASAP7", name):
        return "xp33 drive"
    if family(name) and info["inputs"] > 6:
        return "%s with %d inputs" % (family(name), info["inputs"])
    if vt == "SLVT" and info["sequential"]:
        return "SLVT sequential cell"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    # Liberty files by flavour
    library = {}
    files = 0
    for vt in args.vt:
        for group in GROUPS:
            for corner in args.corners:
                pattern = re.compile(r"asap7sc7p5t_%s_%s_%s_nldm_\d+\.lib(\.gz)?$" % (group, vt, corner))
                names = [f for f in sorted(os.listdir(args.lib_dir)) if pattern.match(f)]
                if not names:
                    sys.exit("derive_cells: no %s %s %s Liberty in %s" % (group, vt, corner, args.lib_dir))
                for file_name in names:
                    files += 1
                    for name, info in read_cells(os.path.join(args.lib_dir, file_name)).items():
                        if not name.endswith("_ASAP7_75t_" + VT_TAGS[vt]):
                            sys.exit("derive_cells: %s in %s has an unexpected suffix" % (name, file_name))
                        seen = library.get(name)
                        if seen and seen[0] != info:
                            sys.exit("derive_cells: %s differs between corners" % name)
                        library[name] = (info, vt)
    if not library:
        sys.exit("derive_cells: no cells read")

    # classification
    withdrawn, excluded, allowed = [], [], []
    for name in sorted(library):
        info, vt = library[name]
        reason = withdrawal(name, info, vt)
        if reason:
            withdrawn.append((name, vt, reason))
            continue
        for pattern, why in FLOW_EXCLUSIONS:
            if re.search(pattern, name):
                excluded.append((name, vt, why))
                break
        else:
            allowed.append((name, vt, "%d inputs%s" % (info["inputs"], ", sequential" if info["sequential"] else "")))

    # outputs
    os.makedirs(args.out, exist_ok=True)
    note = "# written by scripts/cells/derive_cells.py from %s (%s; %s)\n" % (
        args.lib_dir, " ".join(args.vt), " ".join(args.corners))
    for file_name, rows in (("withdrawn.txt", withdrawn), ("flow_exclusions.txt", excluded),
                            ("restricted_cells.txt", allowed)):
        with open(os.path.join(args.out, file_name), "w") as handle:
            handle.write(note)
            for name, vt, why in rows:
                handle.write("%-28s %-5s %s\n" % (name, vt, why))
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write(" ".join(name for name, _, _ in withdrawn + excluded) + "\n")

    # summary
    by_reason = {}
    for _, _, reason in withdrawn:
        key = "AO/OA family over six inputs" if "inputs" in reason else reason
        by_reason[key] = by_reason.get(key, 0) + 1
    print("derive_cells: %d Liberty files, %d cells" % (files, len(library)))
    for key in sorted(by_reason):
        print("  withdrawn  %-30s %4d" % (key, by_reason[key]))
    print("  withdrawn  %-30s %4d" % ("total", len(withdrawn)))
    print("  flow exclusions                       %4d" % len(excluded))
    print("  restricted set                        %4d" % len(allowed))
    hb = [name for name, _, _ in allowed if name.startswith("HB")]
    print("  HB delay cells allowed                %4d" % len(hb))


if __name__ == "__main__":
    main()
