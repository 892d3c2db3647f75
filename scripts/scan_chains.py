#!/usr/bin/env python3

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP = re.compile(r"sg13g2_dllrq_")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
# the gate that holds a slice's scan input at 0 outside shift
SCAN_GATE = "sg13g2_and2_1"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.assigns = []


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        self.designs = {}
        for path in paths:
            with open(path) as netlist:
                text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist.read(), flags=re.S)
            self.tokens = TOKEN.findall(text)
            self.position = 0
            while self.position < len(self.tokens):
                if self.next() == "module":
                    self.read_module()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def skip_to(self, end):
        while self.next() != end:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.next()
        lsb = int(self.next())
        self.next()
        return msb, lsb

    def read_module(self):
        module = Module(self.next())
        self.modules[module.name] = module
        self.skip_to(";")
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.next()
                    if word != "wire":
                        module.widths[name] = width
                    if self.next() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.next()
                right = self.expression()
                self.skip_to(";")
                module.assigns.append((left, right))
            else:
                self.read_instance(module, word)

    def read_instance(self, module, master):
        if self.peek() == "#":
            self.skip_to(")")
        name = self.next()
        self.next()
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ".":
                pin = self.next()
                self.next()
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.next()
        self.skip_to(";")
        module.instances.append((master, name, pins))

    def expression(self):
        token = self.next()
        if token == "{":
            result = []
            while True:
                result += self.expression()
                if self.next() == "}":
                    return result
        if "'" in token:
            return ["constant"] * int(token.split("'")[0])
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.next()
                return bits(token, (msb, lsb))
            self.next()
            return ["%s[%d]" % (token, msb)]
        return [token]


class Design:
    """One module's connectivity, bit by bit."""

    def __init__(self, netlist, name):
        self.netlist = netlist
        self.module = netlist.modules[name]
        self.loads = {}
        self.outputs = {}
        for master, name, pins in self.module.instances:
            block = netlist.modules.get(master)
            for pin, nets in pins.items():
                if block:
                    pin_bits = bits(pin, block.widths.get(pin))
                else:
                    pin_bits = bits(pin, (len(nets) - 1, 0) if len(nets) > 1 else None)
                if len(pin_bits) != len(nets):
                    raise ValueError("%s.%s joins %d nets to %d bits" % (name, pin, len(nets), len(pin_bits)))
                for pin_bit, net in zip(pin_bits, nets):
                    self.loads.setdefault(net, []).append((master, name, pin_bit))
                    self.outputs[(name, pin_bit)] = net
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("assign", target, None))

    def step(self, master, inst, pin):
        """The chain element that a load is, and the net after it."""
        if SCAN_FLOP.match(master) and pin == "SCD":
            return "flop", self.outputs.get((inst, "Q"))
        if LOCKUP.match(master) and pin == "D":
            return "lockup", self.outputs.get((inst, "Q"))
        if master in self.netlist.modules and pin.startswith("scan_in["):
            return "block", pin
        return None, None

    def follow(self, net, end_port):
        """Chain elements behind a net, through buffers, inverters and scan input gates."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if current == end_port:
                found.append(("end", None, None, None, parity))
            for master, inst, pin in self.loads.get(current, []):
                if master == "assign":
                    queue.append((inst, parity))
                    continue
                kind, after = self.step(master, inst, pin)
                if kind:
                    found.append((kind, master, inst, (pin, after), parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master) or master == SCAN_GATE):
                    output = self.outputs.get((inst, "Y" if INVERTER.match(master) else "X"))
                    if output:
                        queue.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, start_port, end_port, cells=None):
        """Flops, lockup latches and inversion from one port to another, or the place it breaks.
        A list given as cells receives each flop and latch in shift order, with its inversion."""
        flops = lockups = parity = 0
        last = None
        net = start_port
        for _ in range(1000000):
            found = self.follow(net, end_port)
            ends = [item for item in found if item[0] == "end"]
            steps = [item for item in found if item[0] != "end"]
            if ends and not steps:
                return {"flops": flops, "lockups": lockups, "inverted": parity ^ ends[0][4], "last": last}
            if not steps:
                return {"broken": "no scan input after net %s" % net, "flops": flops}
            if len(steps) > 1 or ends:
                return {"broken": "net %s forks to %d scan inputs" % (net, len(steps) + len(ends)), "flops": flops}
            kind, master, inst, (pin, after), step_parity = steps[0]
            parity ^= step_parity
            if kind == "flop":
                last = inst.lstrip("\\")
                flops += 1
            elif kind == "lockup":
                lockups += 1
            if kind in ("flop", "lockup") and cells is not None:
                cells.append((kind, master, inst.lstrip("\\"), parity))
            if kind == "block":
                if master not in self.netlist.designs:
                    self.netlist.designs[master] = Design(self.netlist, master)
                inner = self.netlist.designs[master]
                index = pin[len("scan_in"):]
                inner_cells = None if cells is None else []
                result = inner.trace("scan_in" + index, "scan_out" + index, inner_cells)
                if "broken" in result:
                    return {"broken": "inside %s: %s" % (inst, result["broken"]), "flops": flops}
                if cells is not None:
                    block = inst.lstrip("\\")
                    cells += [(inner_kind, cell, "%s/%s" % (block, name), parity ^ inner_parity)
                              for inner_kind, cell, name, inner_parity in inner_cells]
                flops += result["flops"]
                lockups += result["lockups"]
                parity ^= result["inverted"]
                last = "%s/%s" % (inst.lstrip("\\"), result["last"])
                after = self.outputs.get((inst, "scan_out" + index))
            if after is None:
                return {"broken": "%s has no output net" % inst, "flops": flops}
            net = after
        return {"broken": "no end after a million steps", "flops": flops}


def write_chains(path, top, netlists, chains):
    lines = ["# scan chains of %s from scan_in to scan_out in shift order, written by scripts/scan_chains.py" % top,
             "# from %s" % " ".join(netlists),
             "# position counts flip-flops from scan_in; a lockup latch adds no shift cycle and has no position",
             "# inverted is 1 where the cell holds the complement of the bit shifted in at scan_in"]
    for index, result, cells in chains:
        lines.append("")
        lines.append("chain %d scan_in[%d] scan_out[%d] length %d lockup_latches %d inverted %d"
                     % (index, index, index, result["flops"], result["lockups"], result["inverted"]))
        lines.append("position kind cell inverted instance")
        position = 0
        for kind, master, name, parity in cells:
            if kind == "flop":
                position += 1
            lines.append("%s %s %s %d %s" % (position if kind == "flop" else "-", kind, master, parity, name))
        lines.append("end chain %d" % index)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".part", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, from each scan_in bit to its scan_out bit")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="write the lengths and inversions as plusargs for the bench")
    parser.add_argument("--chains", help="write every chain's cells in shift order, with instance paths, to this file")
    args = parser.parse_args()

    netlist = Netlist(args.netlists)
    if args.top not in netlist.modules:
        print("FAIL no module %s in %s" % (args.top, " ".join(args.netlists)))
        return 1
    design = Design(netlist, args.top)
    width = netlist.modules[args.top].widths.get("scan_in")
    if width is None:
        print("FAIL %s has no scan_in port" % args.top)
        return 1
    count = abs(width[0] - width[1]) + 1
    broken = 0
    plusargs = []
    chains = []
    print("%-6s %7s %8s %9s  %s" % ("chain", "length", "lockups", "inverted", "last flop"))
    for index in range(count):
        cells = [] if args.chains else None
        result = design.trace("scan_in[%d]" % index, "scan_out[%d]" % index, cells)
        chains.append((index, result, cells))
        if "broken" in result:
            broken += 1
            print("%-6d broken after %d flops: %s" % (index, result["flops"], result["broken"]))
            plusargs += ["+length%d=0" % index, "+inverted%d=0" % index]
            continue
        print("%-6d %7d %8d %9d  %s" % (index, result["flops"], result["lockups"], result["inverted"], result["last"]))
        plusargs += ["+length%d=%d" % (index, result["flops"]), "+inverted%d=%d" % (index, result["inverted"])]
    if args.plusargs:
        with open(args.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")
    if broken:
        print("FAIL %d of %d chains broken" % (broken, count))
        if args.chains and os.path.exists(args.chains):
            os.remove(args.chains)
        return 1
    if args.chains:
        write_chains(args.chains, args.top, args.netlists, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
