#!/usr/bin/env python3

import argparse
import os
import re
import sys

SCAN_WIRE_PCT = 4.0
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP = re.compile(r"sg13g2_dllrq_")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
# the gate that holds a slice's scan input at 0 outside shift
SCAN_GATE = "sg13g2_and2_1"


def read_lef(paths):
    """Size and pin directions of each macro."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % name)
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_routing(entry):
    """Wire segments and Metal1 via points of a net; vias, patches and virtual joins are no wire."""
    segments = []
    pins = set()
    routing = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", entry, re.S)
    if not routing:
        return None, None
    tokens = re.findall(r"\(|\)|[^\s()]+", routing.group(2))
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+"):
            previous = None
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                x, y = tokens[index + 2:index + 4]
                previous = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            index = close
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            if previous is not None and point != previous:
                segments.append((previous, point))
            previous = point
            index = close
        elif token.startswith("Via1") and previous is not None:
            pins.add(previous)
        index += 1
    return segments, pins


def scan_only_length(segments, keep):
    """Wire that serves none of the points to keep: the tree is cut back from its other ends."""
    nodes = {point for segment in segments for point in segment} | keep
    edges = []
    for a, b in segments:
        inner = sorted(point for point in nodes if point != a and point != b and min(a[0], b[0]) <= point[0] <= max(a[0], b[0])
                       and min(a[1], b[1]) <= point[1] <= max(a[1], b[1]) and (a[0] == b[0] or a[1] == b[1]))
        chain = sorted([a, b] + inner, key=lambda point: distance(point, a))
        edges += list(zip(chain, chain[1:]))
    neighbours = {}
    for index, (a, b) in enumerate(edges):
        neighbours.setdefault(a, set()).add(index)
        neighbours.setdefault(b, set()).add(index)
    removed = 0
    leaves = [node for node, touching in neighbours.items() if len(touching) == 1 and node not in keep]
    while leaves:
        node = leaves.pop()
        if len(neighbours[node]) != 1:
            continue
        index = neighbours[node].pop()
        a, b = edges[index]
        removed += distance(a, b)
        other = b if node == a else a
        neighbours[other].discard(index)
        if len(neighbours[other]) == 1 and other not in keep:
            leaves.append(other)
    return removed


def main():
    parser = argparse.ArgumentParser(description="routed wire of the scan chains against all routed signal wire")
    parser.add_argument("def_file", help="a routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's cells and SRAM")
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    macros = read_lef([os.path.join(platform, "lef", name) for name in
                       ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")] + args.lef)
    with open(args.def_file) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if words[2] not in macros:
            raise ValueError("no LEF for %s" % words[2])
        width, height = (int(round(size * units)) for size in macros[words[2]]["size"])
        if placed and placed.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (int(placed.group(2)), int(placed.group(3))) if placed else (0, 0)
        components[words[1]] = {"master": words[2], "box": (x, y, x + width, y + height)}
    inputs = set()
    ports = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            ports[name] = (int(placed.group(2)), int(placed.group(3)))
        if "DIRECTION INPUT" in entry:
            inputs.add(name)

    nets = {}
    for entry in section(text, "NETS"):
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        segments, pins = read_routing(entry)
        nets[entry.split()[1]] = {"connections": re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]),
                                  "segments": segments or [], "pins": pins or set(), "routed": segments is not None}
    drivers = {(inst, pin): name for name, net in nets.items() for inst, pin in net["connections"]}

    def is_driver(inst, pin):
        if inst == "PIN":
            return pin in inputs
        return pin in macros[components[inst]["master"]]["outputs"]

    def scan_input(inst, pin):
        if inst == "PIN":
            return pin.startswith("scan_out")
        master = components[inst]["master"]
        return ((SCAN_FLOP.match(master) and pin == "SCD") or (LOCKUP.match(master) and pin == "D")
                or (not master.startswith("sg13g2_") and pin.startswith("scan_in")))

    # nets with a scan input among their loads, and those that reach one through buffers
    scan = {name for name, net in nets.items() if any(scan_input(inst, pin) for inst, pin in net["connections"])}

    def scan_load(inst, pin):
        return scan_input(inst, pin) or (inst != "PIN" and pin == "A" and (BUFFER.match(components[inst]["master"])
                                         or components[inst]["master"] == SCAN_GATE) and drivers.get((inst, "X")) in scan)

    while True:
        feeding = {name for name, net in nets.items() if name not in scan
                   and any(scan_load(inst, pin) for inst, pin in net["connections"])}
        if not feeding:
            break
        scan |= feeding

    # on a net that also serves logic, only the branches that lead to scan inputs alone count
    scan_wire = 0
    shared = 0
    unresolved = set()
    for name in scan:
        net = nets[name]
        length = sum(distance(a, b) for a, b in net["segments"])
        if not length:
            continue
        functional = [(inst, pin) for inst, pin in net["connections"] if is_driver(inst, pin) or not scan_load(inst, pin)]
        loads = [(inst, pin) for inst, pin in net["connections"] if not is_driver(inst, pin)]
        if all(scan_load(inst, pin) for inst, pin in loads):
            scan_wire += length
            continue
        shared += 1
        ends = {point for segment in net["segments"] for point in segment} | net["pins"]
        keep = set()
        for inst, pin in functional:
            if inst == "PIN":
                near = {min(ends, key=lambda point: distance(point, ports[pin]))} if pin in ports else set()
            else:
                box = components[inst]["box"]
                near = {point for point in net["pins"] if inside(point, box)} or {point for point in ends if inside(point, box)}
            if not near:
                unresolved.add(name)
            keep |= near
        scan_wire += length if name in unresolved else scan_only_length(net["segments"], keep)

    signal = sum(distance(a, b) for net in nets.values() for a, b in net["segments"])
    unrouted = [name for name, net in nets.items() if not net["routed"] and len(net["connections"]) > 1]
    print("signal_wire_um       %.0f" % (signal / units))
    print("scan_nets            %d, %d of them also functional" % (len(scan), shared))
    print("scan_wire_um         %.0f" % (scan_wire / units))
    if unresolved:
        print("note: %d shared nets counted whole, their pins not found, such as %s" % (len(unresolved), min(unresolved)))
    failures = []
    if unrouted:
        failures.append("%d nets are not routed, such as %s" % (len(unrouted), unrouted[0]))
    if not scan or signal <= 0:
        failures.append("no scan nets or no routed signal wire")
    else:
        share = 100.0 * scan_wire / signal
        print("scan_wire_pct        %.2f" % share)
        if share >= SCAN_WIRE_PCT:
            failures.append("scan wire is %.2f%% of signal wire, not under %.0f%%" % (share, SCAN_WIRE_PCT))
    for failure in failures:
        print("FAIL %s" % failure)
    print("scan wire %s: %s" % (design, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print("FAIL cannot read the layout: %s" % error)
        print("scan wire: FAIL")
        sys.exit(1)
