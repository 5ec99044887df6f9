#!/usr/bin/env python3
# ==========================================================================
# stitch_spef.py : top nets joined to partition port nets
# ==========================================================================
# usage: stitch_spef.py TOP.spef PART.spef OUTPUT.spef INSTANCE...
#
# OpenSTA keeps one parasitic network for each flat net, and which wires of
# a net that crosses into a partition survive depends on the order of the
# reads. This writes those nets whole: the top's part of the net, and for
# each partition pin on it, the partition's net on that port.
import re
import sys

HEADER_ORDER = ["*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"]
HEADER = set(HEADER_ORDER)
SECTIONS = {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"}


def fail(message):
    sys.exit(f"stitch_spef: FAIL: {message}")


def plain(name):
    """A name without escapes, as the two files may escape bus bits apart."""
    return name.replace("\\", "")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.res = []


def read(path, keep):
    """Header, ports, and the nets for which keep(net) holds, with names unmapped."""
    header = {}
    names = {}
    ports = set()
    nets = []
    section = None
    net = None
    mapped = re.compile(r"\*(\d+)(?=$|[:/])")

    def unmap(token):
        return mapped.sub(lambda match: names.get(match.group(1), match.group(0)), token)

    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in HEADER:
                header[key] = " ".join(words[1:])
            elif key in SECTIONS:
                section = key
            elif key == "*D_NET" and len(words) == 3:
                net = Net(unmap(words[1]), float(words[2]))
                section = None
            elif net is not None and key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif net is not None and key == "*END":
                if keep(net):
                    nets.append(net)
                net = None
                section = None
            elif net is not None and section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                net.conns.append([key, unmap(words[1])] + words[2:])
            elif net is not None and section == "*CAP" and len(words) in (3, 4):
                net.caps.append([unmap(word) for word in words[1:-1]] + [words[-1]])
            elif net is not None and section == "*RES" and len(words) == 4:
                net.res.append([unmap(words[1]), unmap(words[2]), words[3]])
            elif net is None and section == "*NAME_MAP" and len(words) == 2 and key.startswith("*"):
                names[key[1:]] = words[1]
            elif net is None and section == "*PORTS" and len(words) >= 2:
                ports.add(unmap(key))
            elif net is None and section in ("*POWER_NETS", "*GROUND_NETS"):
                pass
            else:
                fail(f"{path} line {number}: cannot parse '{line.strip()}'")
    for key in ("*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if key not in header:
            fail(f"{path}: no {key} in the header")
    return header, ports, nets


def main():
    if len(sys.argv) < 5:
        fail("usage: stitch_spef.py TOP.spef PART.spef OUTPUT.spef INSTANCE...")
    top_path, part_path, output_path = sys.argv[1:4]
    instances = set(sys.argv[4:])

    # Partition nets on ports
    part_header, part_ports, part_nets = read(part_path, lambda net: any(conn[0] == "*P" for conn in net.conns))
    divider = part_header["*DIVIDER"]
    delimiter = part_header["*DELIMITER"]
    on_port = {}
    for net in part_nets:
        ports = [conn[1] for conn in net.conns if conn[0] == "*P"]
        if len(ports) > 1:
            fail(f"{part_path}: net {net.name} joins ports {' '.join(ports)}, which a stitch cannot split")
        on_port[plain(ports[0])] = (ports[0], net)

    # Top nets on partition pins
    def boundary(net):
        return any(conn[0] == "*I" and conn[1].rsplit(delimiter, 1)[0] in instances for conn in net.conns)

    top_header, _, top_nets = read(top_path, boundary)
    for key in ("*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if top_header[key] != part_header[key]:
            fail(f"{key} differs: {top_header[key]} in {top_path}, {part_header[key]} in {part_path}")

    # Stitch
    joined = 0
    empty = set()
    with open(output_path, "w") as output:
        for key in HEADER_ORDER:
            value = '"scripts/sta/stitch_spef.py"' if key == "*PROGRAM" else top_header.get(key, '""')
            output.write(f"{key} {value}\n")

        for net in top_nets:
            conns = [conn for conn in net.conns if conn[1].rsplit(delimiter, 1)[0] not in instances]
            caps = [list(cap) for cap in net.caps]
            res = [list(segment) for segment in net.res]
            total = net.total
            used = [int(node.rsplit(delimiter, 1)[1]) for entry in net.caps + net.res for node in entry[:-1]
                    if node.startswith(net.name + delimiter) and node.rsplit(delimiter, 1)[1].isdigit()]
            next_id = max(used, default=0) + 1

            for instance, pin in [conn[1].rsplit(delimiter, 1) for conn in net.conns
                                  if conn[1].rsplit(delimiter, 1)[0] in instances]:
                if plain(pin) not in on_port:
                    empty.add(pin)
                    continue
                port, inner = on_port[plain(pin)]
                renamed = {port: instance + delimiter + pin}

                # The partition's own nodes move under the instance, its
                # ports become the instance's pins, and the inner nodes of
                # the port net are numbered on in the top's net.
                def node(name):
                    if name not in renamed:
                        nonlocal next_id
                        owner, _, suffix = name.rpartition(delimiter)
                        if owner == inner.name and suffix.isdigit():
                            renamed[name] = f"{net.name}{delimiter}{next_id}"
                            next_id += 1
                        elif delimiter in name:
                            renamed[name] = instance + divider + name
                        elif name in part_ports:
                            renamed[name] = instance + delimiter + name
                        else:
                            fail(f"{part_path}: node {name} on net {inner.name} is no pin, port or net node")
                    return renamed[name]

                conns += [[conn[0], node(conn[1])] + conn[2:] for conn in inner.conns if conn[0] == "*I"]
                caps += [[node(name) for name in cap[:-1]] + [cap[-1]] for cap in inner.caps]
                res += [[node(segment[0]), node(segment[1]), segment[2]] for segment in inner.res]
                total += inner.total
                joined += 1

            # Coupling goes to ground at this net's node, as OpenSTA reads it
            # without -keep_capacitive_coupling, so that no node of another
            # net, which the stitch may have renumbered, is named here.
            local = {conn[1] for conn in conns} | {name for segment in res for name in segment[:2]}
            local |= {cap[0] for cap in caps if len(cap) == 2}
            grounded = []
            for cap in caps:
                if len(cap) == 3 and (cap[0] in local) != (cap[1] in local):
                    cap = [cap[0] if cap[0] in local else cap[1], cap[2]]
                elif len(cap) == 3 and cap[0] not in local:
                    fail(f"net {net.name}: coupling between {cap[0]} and {cap[1]}, neither on the net")
                grounded.append(cap)

            output.write(f"\n*D_NET {net.name} {total:.6g}\n*CONN\n")
            output.writelines(" ".join(conn) + "\n" for conn in conns)
            output.write("*CAP\n")
            output.writelines(f"{index} {' '.join(cap)}\n" for index, cap in enumerate(grounded, 1))
            output.write("*RES\n")
            output.writelines(f"{index} {' '.join(segment)}\n" for index, segment in enumerate(res, 1))
            output.write("*END\n")

    print(f"stitch_spef: {len(top_nets)} top nets joined to {joined} partition port nets "
          f"of {len(instances)} instances in {output_path}")
    if empty:
        print(f"stitch_spef: ports without a net inside: {' '.join(sorted(empty))}")


main()
