#!/usr/bin/env python3
"""LVS of a final GDS with the kit's KLayout deck, against a schematic written from the final
gate-level netlists.

Fillers and the router's via cells hold no device and are flattened into their parents after
extraction. A macro named with --black-box is compared by its pins alone, since the kit's
deck does not match the kit's own SRAM layout to its own CDL.

A hardened block named with --block, whose own LVS is run apart, is compared by its pins too:
in a copy of the GDS its cell is cut down to the pin shapes of its abstract (LEF), which must
be the GDS's pin shapes, and every wire of the level above is first checked not to touch the
block's own metal outside those pins, nor any via of the level above to land on that metal
(a short into the block).
"""
import argparse
import os
import re
import signal
import subprocess
import sys
import time

POWER = {"VDD", "VDDARRAY"}
GROUND = {"VSS"}
SUPPLIES = ("VDD", "VSS")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
# characters that the SPICE reader takes into a name; anything else is replaced
NAME_CHARS = re.compile(r"[^A-Za-z0-9_.:\[\]<>$/|#+!&]")


class NetlistError(Exception):
    pass


# verilog netlists

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.ranges = {}         # name -> (msb, lsb) or None, ports and wires
        self.directions = {}
        self.instances = []      # (master, name, {pin: [bit nets]})
        self.assigns = []        # (left bits, right bits)

    def port_bits(self, name):
        return bit_names(name, self.ranges.get(name))


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Verilog:
    """Structural Verilog as the layout flow writes it: modules, ports, wires, assigns and
    instances with named port connections."""

    def __init__(self, paths):
        self.modules = {}
        self.paths = list(paths)
        for path in paths:
            try:
                with open(path) as handle:
                    text = handle.read()
            except OSError as error:
                raise NetlistError("cannot read %s: %s" % (path, error))
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
            self.path = path
            self.tokens = TOKEN.findall(text)
            self.position = 0
            while self.position < len(self.tokens):
                if self.next() == "module":
                    self.read_module()

    def next(self):
        if self.position >= len(self.tokens):
            raise NetlistError("%s ends inside a statement" % self.path)
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.next()
        if found != token:
            raise NetlistError("%s: expected %r, found %r" % (self.path, token, found))

    def skip_to(self, end):
        while self.next() != end:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def read_module(self):
        module = Module(name_of(self.next()))
        if module.name in self.modules:
            raise NetlistError("module %s is defined twice" % module.name)
        self.modules[module.name] = module
        if self.peek() == "#":
            raise NetlistError("module %s has parameters; a gate-level netlist has none" % module.name)
        if self.peek() == "(":
            self.next()
            while True:
                token = self.next()
                if token == ")":
                    break
                if token in ("input", "output", "inout", "wire", ","):
                    continue
                if token == "[":
                    self.position -= 1
                    self.range()
                    continue
                module.ports.append(name_of(token))
        self.skip_to(";")
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                if word in ("supply0", "supply1"):
                    raise NetlistError("module %s declares %s; supplies are not read from the netlist" % (module.name, word))
                if self.peek() == "wire":
                    self.next()
                width = self.range()
                while True:
                    name = name_of(self.next())
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                        module.ranges[name] = width
                    elif name not in module.ranges:
                        module.ranges[name] = width
                    token = self.next()
                    if token == ";":
                        break
                    if token != ",":
                        raise NetlistError("module %s: unexpected %r in a declaration" % (module.name, token))
            elif word == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError("module %s: an assign of %d bits to %d bits" % (module.name, len(right), len(left)))
                module.assigns.append((left, right))
            else:
                self.read_instance(module, name_of(word))
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError("module %s: port %s has no direction" % (module.name, port))
        # an escaped scalar named like a bit of a vector would share its net
        for name, width in module.ranges.items():
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            if width is None and match and module.ranges.get(match.group(1)) is not None:
                raise NetlistError("module %s: net %s is named like a bit of vector %s"
                                   % (module.name, name, match.group(1)))

    def read_instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError("module %s: instance of %s has parameters" % (module.name, master))
        name = name_of(self.next())
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise NetlistError("module %s: instance %s connects pins by order; only named connections are read"
                                   % (module.name, name))
            pin = name_of(self.next())
            self.expect("(")
            if self.peek() == ")":
                pins[pin] = []
            else:
                pins[pin] = self.expression(module)
            self.expect(")")
        self.expect(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.next()
        if token == "{":
            result = []
            while True:
                result += self.expression(module)
                token = self.next()
                if token == "}":
                    return result
                if token != ",":
                    raise NetlistError("module %s: unexpected %r in a concatenation" % (module.name, token))
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            digits = digits.replace("_", "")
            if any(c in "xXzZ" for c in digits):
                raise NetlistError("module %s: constant %s has x or z bits" % (module.name, token))
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            width = int(size) if size else 32
            return ["'1" if number >> index & 1 else "'0" for index in range(width - 1, -1, -1)]
        name = name_of(token)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                return bit_names(name, (msb, lsb))
            self.expect("]")
            return ["%s[%d]" % (name, msb)]
        return bit_names(name, module.ranges.get(name))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# the kit's cdl

def read_subcircuits(paths):
    """Subcircuit name -> (pin names in order, number of elements, file), from SPICE/CDL files."""
    pins = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise NetlistError("cannot read %s: %s" % (path, error))
        joined = []
        for line in lines:
            if line.startswith("+") and joined:
                joined[-1] += " " + line[1:]
            else:
                joined.append(line)
        current = None
        for line in joined:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            if len(words) >= 2 and words[0].lower() == ".subckt":
                current = words[1]
                pins[current] = ([word for word in words[2:] if "=" not in word], 0, path)
            elif words[0].lower().startswith(".ends"):
                current = None
            elif current and not words[0].startswith("."):
                pins[current] = (pins[current][0], pins[current][1] + 1, path)
    return pins


def physical_only(kit):
    """The kit's cells without any element whose pins are all supplies: fillers."""
    return {name for name, (pins, elements, _) in kit.items()
            if elements == 0 and pins and all(supply_of(pin) for pin in pins)}


def supply_of(pin):
    base = pin.rstrip("!").upper()
    if base in POWER:
        return "VDD"
    if base in GROUND:
        return "VSS"
    return None


BUS_PIN = re.compile(r"^(.*)<(\d+)>$")


# schematic

class Names:
    """Names that the SPICE reader takes as they are, unique without regard to case."""

    def __init__(self, reserved=()):
        self.map = {}
        self.used = set()
        for name in reserved:
            self.map[name] = name
            self.used.add(name.upper())

    def __call__(self, name):
        if name in self.map:
            return self.map[name]
        clean = NAME_CHARS.sub("_", name) or "_"
        candidate = clean
        count = 0
        while candidate.upper() in self.used:
            count += 1
            candidate = "%s_%d" % (clean, count)
        self.used.add(candidate.upper())
        self.map[name] = candidate
        return candidate


def write_schematic(verilog, top, cdl_paths, out, black_boxes=(), blocks=()):
    kit = read_subcircuits(cdl_paths)
    fillers = physical_only(kit)
    for name in black_boxes:
        if name not in kit:
            raise NetlistError("black box %s is in no CDL given" % name)
    if top not in verilog.modules:
        raise NetlistError("no module %s in the netlists" % top)
    for name in blocks:
        if name not in verilog.modules:
            raise NetlistError("block %s is in no netlist given" % name)
    # modules used, top first, each once
    order, seen, stack = [], set(), [top]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        order.append(name)
        if name in blocks:
            continue
        for master, _, _ in verilog.modules[name].instances:
            if master in verilog.modules:
                stack.append(master)
    headers = {}
    for name in order:
        module = verilog.modules[name]
        bits = [bit for port in module.ports for bit in module.port_bits(port)]
        clash = [bit for bit in bits if bit.upper() in SUPPLIES]
        if clash:
            raise NetlistError("module %s has a port named like a supply: %s" % (name, clash[0]))
        odd = [bit for bit in bits if NAME_CHARS.search(bit)]
        if odd:
            raise NetlistError("module %s has a port whose name a SPICE netlist cannot hold: %s" % (name, odd[0]))
        if len({bit.upper() for bit in bits}) != len(bits):
            raise NetlistError("module %s has ports whose names differ only in case" % name)
        headers[name] = bits + list(SUPPLIES)

    counts = {"instances": 0, "fillers": 0, "constants": 0, "open pins": 0, "assigns": 0}
    lines = ["* schematic written by scripts/own_lvs.py from %s" % ", ".join(verilog.paths),
             "* top cell %s; the kit's cells and macros from the kit's CDL" % top]
    used = {master for name in order if name not in blocks for master, _, _ in verilog.modules[name].instances
            if master in kit and master not in headers}
    for path in cdl_paths:
        if any(kit[master][2] == path for master in used if master not in black_boxes):
            lines.append(".INCLUDE '%s'" % os.path.abspath(path))
    for name in sorted(used & set(black_boxes)):
        lines.append("* %s: pins only, in the order of the kit's CDL; compared as a black box" % name)
        lines.append(spice_line(".SUBCKT " + name, kit[name][0]))
        lines.append(".ENDS " + name)
    for name in order:
        module = verilog.modules[name]
        if name in blocks:
            lines.append("")
            lines.append("* %s: a hardened block, pins only; compared as a black box" % name)
            lines.append(spice_line(".SUBCKT " + name, headers[name]))
            lines.append(".ENDS " + name)
            continue
        names = Names(headers[name])
        instance_names = Names()
        # nets joined by assigns become one net, named after a port where there is one
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        ports = set(headers[name])
        for left, right in module.assigns:
            counts["assigns"] += 1
            for a, b in zip(left, right):
                if a.startswith("'") or b.startswith("'"):
                    raise NetlistError("module %s: an assign of a constant; a gate-level netlist ties with cells"
                                       % name)
                ra, rb = find(a), find(b)
                if ra == rb:
                    continue
                if ra in ports and rb in ports:
                    raise NetlistError("module %s: assign joins ports %s and %s, which one subcircuit cannot show"
                                       % (name, ra, rb))
                if rb in ports:
                    ra, rb = rb, ra
                parent[rb] = ra

        def net(bit):
            if bit == "'0":
                counts["constants"] += 1
                return "VSS"
            if bit == "'1":
                counts["constants"] += 1
                return "VDD"
            return names(find(bit))

        body = []
        for master, inst, pins in module.instances:
            if master in headers:
                target = verilog.modules[master]
                order_pins = headers[master]
                connection = {}
                for pin, bits in pins.items():
                    if pin not in target.ranges or pin not in target.directions:
                        raise NetlistError("%s %s: module %s has no port %s" % (name, inst, master, pin))
                    wanted = target.port_bits(pin)
                    if len(bits) not in (0, len(wanted)):
                        raise NetlistError("%s %s: port %s has %d bits, connected to %d"
                                           % (name, inst, pin, len(wanted), len(bits)))
                    for bit, value in zip(wanted, bits):
                        connection[bit] = net(value)
                nets = []
                for bit in order_pins:
                    if bit in SUPPLIES:
                        nets.append(bit)
                    elif bit in connection:
                        nets.append(connection[bit])
                    else:
                        counts["open pins"] += 1
                        nets.append(names("open:%s:%s" % (inst, bit)))
            elif master in kit:
                cdl_pins = kit[master][0]
                if master in fillers:
                    if pins:
                        raise NetlistError("%s %s: the netlist connects pins of the filler %s" % (name, inst, master))
                    counts["fillers"] += 1
                    continue
                buses = {}
                for pin in cdl_pins:
                    match = BUS_PIN.match(pin)
                    if match:
                        buses.setdefault(match.group(1), []).append(int(match.group(2)))
                connection = {}
                for pin, bits in pins.items():
                    if pin in buses:
                        indices = sorted(buses[pin], reverse=True)
                        if len(bits) not in (0, len(indices)):
                            raise NetlistError("%s %s: pin %s of %s has %d bits, connected to %d"
                                               % (name, inst, pin, master, len(indices), len(bits)))
                        for index, value in zip(indices, bits):
                            connection["%s<%d>" % (pin, index)] = net(value)
                    elif pin in cdl_pins:
                        if len(bits) > 1:
                            raise NetlistError("%s %s: pin %s of %s is one bit, connected to %d"
                                               % (name, inst, pin, master, len(bits)))
                        if supply_of(pin):
                            raise NetlistError("%s %s: the netlist connects supply pin %s" % (name, inst, pin))
                        if bits:
                            connection[pin] = net(bits[0])
                    else:
                        raise NetlistError("%s %s: the kit's %s has no pin %s" % (name, inst, master, pin))
                nets = []
                for pin in cdl_pins:
                    supply = supply_of(pin)
                    if supply:
                        nets.append(supply)
                    elif pin in connection:
                        nets.append(connection[pin])
                    else:
                        counts["open pins"] += 1
                        nets.append(names("open:%s:%s" % (inst, pin)))
            else:
                raise NetlistError("%s %s: no module and no kit subcircuit for %s" % (name, inst, master))
            counts["instances"] += 1
            body.append(spice_line("X" + instance_names(inst), nets + [master]))
        lines.append("")
        lines.append(spice_line(".SUBCKT " + name, headers[name]))
        lines.extend(body)
        lines.append(".ENDS " + name)
    lines.append("")
    counts["black boxes"] = sorted(used & set(black_boxes)) + sorted(set(order) & set(blocks))
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    return counts


def spice_line(head, words, width=100):
    lines, line = [], head
    for word in words:
        if len(line) + 1 + len(word) > width:
            lines.append(line)
            line = "+"
        line += " " + word
    lines.append(line)
    return "\n".join(lines)


# deck

DECK = """# written by scripts/own_lvs.py: the kit's LVS deck, included unchanged, with a thread
# count and a step after extraction before it, and a summary of the cross-reference after it
threads({threads})

# The kit's deck purges the extracted netlist before it compares, and its purge removes a
# circuit without devices one instance at a time, in time that grows with the square of the
# instances on one net: hours for the fillers and via cells of a block on its supply nets.
# Such circuits are flattened into their parents as soon as the netlist is extracted, which
# keeps every connection they make; the purge would have dropped them anyway.
#
# Macros named in own_black_boxes are compared by their pins alone: they are blanked in both
# netlists at the same point, before the kit's deck aligns and compares them.
$own_flattened = nil
def netlist
  if $own_flattened.nil?
    # a hardened block's pin of several shapes is one net inside the block
    ($own_implicit || "").split(",").each do |entry|
      cell, label = entry.split(":", 2)
      connect_implicit(cell, label)
    end
  end
  nl = super
  if $own_flattened.nil?
    # In deep mode the deck draws a p-well over the whole extent of every cell, so a block
    # cut down to its pins gets one more pin, its p-well, with no label. The block's own LVS
    # ties its p-well to VSS through its taps: that pin's net is joined to VSS.
    $own_substrate = []
    ($own_blocks || "").split(",").each do |name|
      c = nl.circuit_by_name(name)
      if c.nil?
        $own_substrate << [name, "missing"]
        next
      end
      unnamed = c.each_pin.to_a.select {{ |p| n = c.net_for_pin(p); n && n.name.to_s.empty? }}
      vss = c.net_by_name("VSS")
      if unnamed.size == 1 && vss
        # The join would hide a VSS pin that the level above leaves open, since the p-well
        # around the block is VSS through the level above's own taps: first each placement's
        # VSS pins must be on the net of its p-well pin.
        vss_ids = vss.each_pin.collect {{ |r| r.pin.id }}
        well_id = unnamed[0].id
        open = []
        c.each_ref do |s|
          well = s.net_for_pin(well_id)
          same = !vss_ids.empty? && !well.nil? &&
                 vss_ids.all? {{ |id| n = s.net_for_pin(id); !n.nil? && n.expanded_name == well.expanded_name }}
          open << "#{{s.circuit.name}}/#{{s.expanded_name}}" unless same
        end
        # joining takes the p-well's pin off and joins the nets on it in the parents too
        c.join_nets(vss, c.net_for_pin(unnamed[0]))
        $own_substrate << [name, open.empty? ? "joined" : "joined, but VSS open at #{{open.join(' ')}}"]
      else
        $own_substrate << [name, "#{{unnamed.size}} unnamed pins#{{vss ? '' : ', no VSS'}}"]
      end
    end
    $own_blanked = []
    ($own_black_boxes || "").split(",").each do |name|
      found = [nl, schematic].collect do |side|
        circuits = side.each_circuit.select {{ |c| c.name.casecmp?(name) }}
        circuits.each {{ |c| side.blank_circuit(c.name) }}
        circuits.select {{ |c| c.dont_purge }}.size
      end
      $own_blanked << [name] + found
    end
    empty = {{}}
    tops = {{}}
    nl.top_circuits.each {{ |c| tops[c.name] = true }}
    nl.each_circuit_bottom_up do |c|
      devices = false
      c.each_device {{ |d| devices = true; break }}
      unless devices
        c.each_subcircuit {{ |s| (devices = true; break) unless empty[s.circuit_ref.name] }}
      end
      empty[c.name] = true unless devices || tops[c.name] || c.dont_purge
    end
    circuits = empty.keys.collect {{ |name| nl.circuit_by_name(name) }}
    instances = circuits.inject(0) {{ |sum, c| sum + c.each_ref.to_a.size }}
    nl.flatten_circuits(circuits) unless circuits.empty?
    $own_flattened = [circuits.size, instances]
  end
  nl
end

# %include {kit_deck}

own_xref = lvs_data.xref
own_out = File.open($own_summary + ".part", "w")
own_out.puts("verdict\\t#{{defined?(success) ? success.inspect : 'none'}}")
own_out.puts("flattened\\t#{{($own_flattened || [-1, -1]).join("\\t")}}")
($own_blanked || []).each {{ |b| own_out.puts("blackbox\\t#{{b.join("\\t")}}") }}
($own_substrate || []).each {{ |b| own_out.puts("substrate\\t#{{b.join("\\t")}}") }}
[["layout", netlist], ["schematic", schematic]].each do |side, nl|
  next if nl.nil?
  multiples = {{}}
  nl.each_circuit_top_down do |c|
    if c.each_parent.to_a.empty?
      multiples[c.name] = 1
    else
      multiples[c.name] = c.each_ref.inject(0) {{ |sum, s| sum + (multiples[s.circuit.name] || 0) }}
    end
  end
  circuits = 0
  flat_devices = 0
  devices = 0
  nets = 0
  nl.each_circuit do |c|
    circuits += 1
    n = c.each_device.to_a.size
    devices += n
    nets += c.each_net.to_a.size
    flat_devices += n * (multiples[c.name] || 0)
  end
  own_out.puts("netlist\\t#{{side}}\\t#{{circuits}}\\t#{{devices}}\\t#{{flat_devices}}\\t#{{nets}}")
end
own_items = 0
if own_xref
  own_xref.each_circuit_pair do |cp|
    a = cp.first ? cp.first.name : "-"
    b = cp.second ? cp.second.name : "-"
    own_out.puts("circuit\\t#{{a}}\\t#{{b}}\\t#{{cp.status}}")
    next unless cp.first && cp.second
    tallies = {{}}
    record = lambda do |kind, pair, name_a, name_b|
      key = [kind, pair.status.to_s]
      tallies[key] = (tallies[key] || 0) + 1
      if pair.status.to_s != "Match" && own_items < {items}
        own_items += 1
        own_out.puts("item\\t#{{b}}\\t#{{kind}}\\t#{{pair.status}}\\t#{{name_a}}\\t#{{name_b}}")
      end
    end
    own_xref.each_net_pair(cp) {{ |p| record.call("nets", p, p.first ? p.first.expanded_name : "-", p.second ? p.second.expanded_name : "-") }}
    own_xref.each_device_pair(cp) {{ |p| record.call("devices", p, p.first ? p.first.expanded_name : "-", p.second ? p.second.expanded_name : "-") }}
    own_xref.each_subcircuit_pair(cp) {{ |p| record.call("subcircuits", p, p.first ? p.first.expanded_name : "-", p.second ? p.second.expanded_name : "-") }}
    own_xref.each_pin_pair(cp) {{ |p| record.call("pins", p, p.first ? p.first.expanded_name : "-", p.second ? p.second.expanded_name : "-") }}
    tallies.each {{ |key, n| own_out.puts("count\\t#{{b}}\\t#{{key[0]}}\\t#{{key[1]}}\\t#{{n}}") }}
  end
else
  own_out.puts("xref\\tnone")
end
own_out.puts("end")
own_out.close
File.rename($own_summary + ".part", $own_summary)
"""


def write_deck(path, kit_deck, threads, items=40):
    with open(path, "w") as handle:
        handle.write(DECK.format(kit_deck=os.path.abspath(kit_deck), threads=threads, items=items))


# summary and verdict

KINDS = ("circuits", "nets", "devices", "subcircuits", "pins")


def read_summary(path, log):
    if not os.path.isfile(path):
        raise NetlistError("no summary %s: the deck did not reach its end" % path)
    summary = {"verdict": None, "netlists": {}, "circuits": [], "counts": {}, "items": [], "end": False}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "verdict":
                summary["verdict"] = fields[1]
            elif fields[0] == "substrate":
                summary.setdefault("substrate", []).append((fields[1], fields[2]))
            elif fields[0] == "blackbox":
                summary.setdefault("black boxes", []).append((fields[1], int(fields[2]), int(fields[3])))
            elif fields[0] == "flattened":
                summary["flattened"] = [int(value) for value in fields[1:3]]
            elif fields[0] == "netlist":
                summary["netlists"][fields[1]] = [int(value) for value in fields[2:6]]
            elif fields[0] == "circuit":
                summary["circuits"].append(fields[1:4])
            elif fields[0] == "count":
                key = (fields[2], fields[3])
                summary["counts"][key] = summary["counts"].get(key, 0) + int(fields[4])
            elif fields[0] == "item":
                summary["items"].append(fields[1:])
            elif fields[0] == "xref":
                raise NetlistError("the deck made no cross-reference; was a schematic read?")
            elif fields[0] == "end":
                summary["end"] = True
    if not summary["end"] or summary["verdict"] is None:
        raise NetlistError("summary %s is cut short" % path)
    if set(summary["netlists"]) != {"layout", "schematic"}:
        raise NetlistError("summary %s lacks a netlist's figures" % path)
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError("cannot read the deck's log %s: %s" % (log, error))
    if "LVS Total Run time" not in text:
        raise NetlistError("the deck's log %s has no end line" % log)
    if "Congratulations! Netlists match." in text:
        summary["kit"] = True
    elif "Netlists don't match" in text:
        summary["kit"] = False
    else:
        raise NetlistError("the deck's log %s has no verdict" % log)
    return summary


def judge(summary, out):
    bad = []
    status_counts = {}
    for layout, schematic, status in summary["circuits"]:
        status_counts[("circuits", status)] = status_counts.get(("circuits", status), 0) + 1
        if status not in ("Match", "MatchWithWarning"):
            bad.append("circuit %s / %s: %s" % (layout, schematic, status))
    counts = dict(summary["counts"])
    counts.update(status_counts)
    failed = False  # by the steps around the comparison
    mismatched = False  # by the cross-reference
    layout = summary["netlists"]["layout"]
    schematic = summary["netlists"]["schematic"]
    out("circuits   layout %d, schematic %d, pairs %d" % (layout[0], schematic[0], len(summary["circuits"])))
    out("devices    layout %d in circuits (%d flat), schematic %d in circuits (%d flat)"
        % (layout[1], layout[2], schematic[1], schematic[2]))
    out("nets       layout %d in circuits, schematic %d in circuits" % (layout[3], schematic[3]))
    for name, layout_count, schematic_count in summary.get("black boxes", []):
        out("black box  %s blanked in layout %d, schematic %d" % (name, layout_count, schematic_count))
        if layout_count != 1 or schematic_count != 1:
            out("black box %s was not blanked once on each side" % name)
            failed = True
    for name, state in summary.get("substrate", []):
        out("block      %s: p-well pin %s" % (name, state))
        if state.startswith("joined, but VSS open"):
            out("block %s: a placement's VSS pins are not on the net of the p-well around it" % name)
            failed = True
        elif state != "joined":
            out("block %s: its p-well pin could not be told apart" % name)
            failed = True
    flattened = summary.get("flattened", [-1, -1])
    if flattened[0] < 0:
        out("the step after extraction did not run")
        failed = True
    else:
        out("flattened  %d layout circuits without devices after extraction (%d instances)" % tuple(flattened))
    out("%-12s %9s %9s %9s %9s %9s" % ("compared", "match", "warning", "mismatch", "no match", "skipped"))
    for kind in KINDS:
        row = [counts.get((kind, status), 0)
               for status in ("Match", "MatchWithWarning", "Mismatch", "NoMatch", "Skipped")]
        other = sum(n for (k, s), n in counts.items()
                    if k == kind and s not in ("Match", "MatchWithWarning", "Mismatch", "NoMatch", "Skipped"))
        out("%-12s %9d %9d %9d %9d %9d" % (kind, *row) + ("   other %d" % other if other else ""))
        if sum(row[2:]) or other:
            mismatched = True
    for item in summary["items"]:
        out("  %s: %s %s, layout %s, schematic %s" % tuple(item[:5]))
    for line in bad[:20]:
        out("  " + line)
    if not summary["circuits"]:
        out("no circuit was compared")
        failed = True
    if bad:
        mismatched = True
    kit = summary["kit"]
    verdict = summary["verdict"] == "true"
    out("kit deck's verdict: %s" % ("netlists match" if kit else "netlists don't match"))
    if kit != verdict:
        out("the deck's log and its result disagree (%s)" % summary["verdict"])
        failed = True
    if kit == mismatched:  # a match with mismatches counted, or a mismatch with none
        out("the deck's verdict and the cross-reference disagree")
        failed = True
    if not kit or mismatched:
        failed = True
    return failed




# hardened blocks in the layout

def read_layer_map(path):
    """Layer name to (drawing, pin, label) GDS layer and datatype, from the platform's map."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, purposes, number, datatype = fields
            if name == "NAME" and purposes.endswith("/PIN"):
                layers.setdefault(purposes[:-4], {})["label"] = (int(number), int(datatype))
                continue
            purposes = purposes.split(",")
            if "NET" in purposes:
                layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
            elif "LEFPIN" in purposes:
                layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
    complete = {name: entry for name, entry in layers.items() if len(entry) == 3}
    if not complete:
        raise NetlistError("%s names no layer with drawing, pin and label purposes" % path)
    return complete


def read_via_layers(path, metals):
    """Cut layer name to ((layer, datatype), lower metal, upper metal), from the platform's map,
    which lists the layers from the bottom up: a cut joins the metals named just before and
    after it."""
    order = []
    cuts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, purposes = fields[0], fields[1].split(",")
            if name in metals and name not in order:
                order.append(name)
            elif purposes == ["VIA"]:
                cuts[name] = ((int(fields[2]), int(fields[3])), len(order))
    vias = {}
    for name, (entry, below) in cuts.items():
        if 0 < below < len(order):
            vias[name] = (entry, order[below - 1], order[below])
    if not vias:
        raise NetlistError("%s names no cut layer between two metals" % path)
    return vias


def read_lef_pins(path, macro):
    """Pin name to a list of (layer, x1, y1, x2, y2) in um, from one macro of a LEF."""
    pins = {}
    found = False
    with open(path) as handle:
        words = handle.read().split()
    i = 0
    while i < len(words):
        if words[i] == "MACRO" and words[i + 1] == macro:
            found = True
            i += 2
            break
        i += 1
    if not found:
        raise NetlistError("%s has no macro %s" % (path, macro))
    pin = layer = None
    while i < len(words):
        word = words[i]
        if word == "END" and words[i + 1] == macro:
            break
        if word == "PIN":
            pin = words[i + 1]
            pins[pin] = []
            i += 2
            continue
        if word == "OBS":
            pin = None
        if word == "END" and pin is not None and words[i + 1] == pin:
            pin = None
        if word == "LAYER" and pin is not None:
            layer = words[i + 1]
        if word == "ORIGIN" and words[i + 1:i + 3] != ["0", "0"]:
            raise NetlistError("%s: macro %s has an origin off 0 0" % (path, macro))
        if word == "RECT" and pin is not None:
            pins[pin].append((layer,) + tuple(float(x) for x in words[i + 1:i + 5]))
            i += 5
            continue
        if word == "POLYGON" and pin is not None:
            raise NetlistError("%s: pin %s of %s is a polygon, which this check does not read" % (path, pin, macro))
        i += 1
    if not pins:
        raise NetlistError("%s: macro %s has no pins" % (path, macro))
    return pins


def prepare_blocks(gds, topcell, blocks, out):
    """Writes a copy of the GDS with each block cut down to its LEF pins, labelled on every
    shape. Returns the labels with more than one shape, by block, and the shorts found."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        raise NetlistError("%s has no cell %s" % (gds, topcell))
    layers = blocks["layers"]
    vias = blocks["vias"]
    index = {name: {purpose: layout.layer(*entry) for purpose, entry in entry_of.items()}
             for name, entry_of in layers.items()}
    implicit = []
    shorts = []
    cut = []
    for block, lef in blocks["cells"]:
        cell = layout.cell(block)
        if cell is None:
            raise NetlistError("%s has no cell %s" % (gds, block))
        placements = [inst.cplx_trans for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
        if not placements:
            raise NetlistError("block %s is not placed in %s" % (block, topcell))
        pins = read_lef_pins(lef, block)
        dbu = layout.dbu
        boxes = {}
        for pin, rects in pins.items():
            for layer, x1, y1, x2, y2 in rects:
                if layer not in index:
                    raise NetlistError("%s: pin %s of %s on layer %s, which the map lacks" % (lef, pin, block, layer))
                box = kdb.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
                boxes.setdefault(layer, []).append((pin, box))
        lef_regions = {}
        for layer, layer_index in index.items():
            lef_regions[layer] = kdb.Region([box for _, box in boxes.get(layer, [])])
            gds_region = kdb.Region(cell.shapes(layer_index["pin"]))
            if not (lef_regions[layer] ^ gds_region).is_empty():
                raise NetlistError("block %s: its LEF's pins on %s are not its GDS's pin shapes" % (block, layer))

        def above(layer_number, trans, area):
            """The level above's shapes on a layer over one placement, in the block's frame,
            the block's own left out."""
            region = kdb.Region([shape.polygon for shape in top.shapes(layer_number).each_overlapping(area) if shape.polygon])
            for inst in top.each_overlapping_inst(area):
                if inst.cell_index != cell.cell_index():
                    region.insert(kdb.Region(inst.cell.begin_shapes_rec(layer_number)).transformed(inst.cplx_trans))
            return region.transformed(trans.inverted()).merged()

        def inside(layer, region):
            """The block's own metal on a layer under a region, its pins left out: the block's
            inside is read only where something lies above."""
            below = kdb.Region()
            for polygon in region.each():
                below.insert(kdb.Region(cell.begin_shapes_rec_overlapping(index[layer]["drawing"], polygon.bbox())))
            return below - lef_regions[layer]

        for trans in placements:
            area = cell.bbox().transformed(trans)
            # a wire of the level above on the block's metal
            for layer, layer_index in index.items():
                wires = above(layer_index["drawing"], trans, area)
                if wires.is_empty():
                    continue
                for polygon in (wires & inside(layer, wires)).transformed(trans).each():
                    shorts.append((block, layer, polygon.bbox().to_dtype(dbu)))
            # a via of the level above on the block's metal below or above it
            for via, (entry, lower, upper) in vias.items():
                cuts = above(layout.layer(*entry), trans, area)
                if cuts.is_empty():
                    continue
                for metal in (lower, upper):
                    for polygon in (cuts & inside(metal, cuts)).transformed(trans).each():
                        shorts.append((block, "%s to %s" % (via, metal), polygon.bbox().to_dtype(dbu)))
        cut.append((cell, boxes))
        counts = {}
        for layer, entries in boxes.items():
            for pin, _ in entries:
                counts[pin] = counts.get(pin, 0) + 1
        implicit.extend("%s:%s" % (block, pin) for pin, n in sorted(counts.items()) if n > 1)
    for cell, boxes in cut:
        cell.clear()
        for layer, entries in boxes.items():
            for pin, box in entries:
                cell.shapes(index[layer]["drawing"]).insert(box)
                cell.shapes(index[layer]["pin"]).insert(box)
                cell.shapes(index[layer]["label"]).insert(kdb.Text(pin, kdb.Trans(box.center().x, box.center().y)))
    orphans = [c.cell_index() for c in layout.each_cell() if c.parent_cells() == 0 and c.cell_index() != top.cell_index()]
    for orphan in orphans:
        layout.delete_cell(orphan)
    layout.write(out)
    return implicit, shorts


def stop(process):
    """KLayout may not heed SIGTERM inside a long step: SIGKILL follows after 10 s."""
    os.killpg(process.pid, signal.SIGTERM)
    try:
        process.wait(timeout=10)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--verilog", action="append", required=True, help="gate-level netlist; repeat for each level")
    parser.add_argument("--cdl", action="append", required=True, help="the kit's CDL of cells or macros, read in place")
    parser.add_argument("--kit-deck", required=True, help="the kit's sg13g2.lvs")
    parser.add_argument("--work", required=True, help="folder for the schematic, the deck, the log and the report")
    parser.add_argument("--mode", choices=("deep", "flat"), default="deep")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--black-box", action="append", default=[], metavar="CELL",
                        help="a macro of the kit compared by its pins alone")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=LEF",
                        help="a hardened block compared by its pins, its cell cut down to the LEF's pins")
    parser.add_argument("--layer-map", help="the platform's GDS layer map, for --block")
    parser.add_argument("--report-only", action="store_true", help="judge an earlier run in the work folder")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    # a stop from outside ends the deck's run too
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(143))

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    schematic = os.path.join(args.work, "schematic.cir")
    deck = os.path.join(args.work, "own_lvs.lvs")
    log = os.path.join(args.work, "deck.log")
    out_log = os.path.join(args.work, "klayout.log")
    summary_path = os.path.join(args.work, "summary.txt")
    report = os.path.join(args.work, "%s.lvsdb" % args.topcell)
    extracted = os.path.join(args.work, "%s_extracted.cir" % args.topcell)
    name = "own lvs"
    print("%s: %s (%s), %s mode" % (name, args.gds, args.topcell, args.mode))

    try:
        if not args.report_only:
            for path in [args.gds, args.kit_deck] + args.verilog + args.cdl:
                if not os.path.isfile(path):
                    raise NetlistError("%s does not exist" % path)
            for path in (summary_path, report, extracted, log):
                if os.path.exists(path):
                    os.remove(path)
            verilog = Verilog(args.verilog)
            blocks = [entry.split("=", 1) for entry in args.block]
            if any(len(entry) != 2 for entry in blocks):
                raise NetlistError("--block takes CELL=LEF")
            counts = write_schematic(verilog, args.topcell, args.cdl, schematic, args.black_box,
                                     [cell for cell, _ in blocks])
            print("schematic  %d instances, %d fillers left out, %d open pins, %d constants, %d assigns: %s"
                  % (counts["instances"], counts["fillers"], counts["open pins"], counts["constants"],
                     counts["assigns"], schematic))
            for cell in counts["black boxes"]:
                print("black box  %s: pins only, in layout and schematic" % cell)
            layout_path = os.path.abspath(args.gds)
            implicit = []
            if blocks:
                if not args.layer_map or not os.path.isfile(args.layer_map):
                    raise NetlistError("--block needs --layer-map with an existing file")
                for _, lef in blocks:
                    if not os.path.isfile(lef):
                        raise NetlistError("%s does not exist" % lef)
                layout_path = os.path.join(args.work, "blocks_cut.gds")
                layers = read_layer_map(args.layer_map)
                start = time.time()
                implicit, shorts = prepare_blocks(args.gds, args.topcell,
                                                  {"cells": blocks, "layers": layers,
                                                   "vias": read_via_layers(args.layer_map, layers)},
                                                  layout_path)
                print("blocks     %s cut down to their pins in %.0f s: %s"
                      % (", ".join(cell for cell, _ in blocks), time.time() - start, layout_path))
                print("shorts     %d wires or vias of the level above touch a block's metal outside its pins" % len(shorts))
                for block, layer, box in shorts[:20]:
                    print("  short into %s on %s at %s" % (block, layer, box))
                if shorts:
                    print("%s: FAIL" % name)
                    return 1
            write_deck(deck, args.kit_deck, args.threads)
            command = [args.klayout, "-b", "-r", deck,
                       "-rd", "input=%s" % layout_path, "-rd", "topcell=%s" % args.topcell,
                       "-rd", "schematic=%s" % schematic, "-rd", "report=%s" % report,
                       "-rd", "log=%s" % log, "-rd", "target_netlist=%s" % extracted,
                       "-rd", "run_mode=%s" % args.mode, "-rd", "own_summary=%s" % summary_path,
                       "-rd", "own_black_boxes=%s" % ",".join(args.black_box + [cell for cell, _ in blocks]),
                       "-rd", "own_implicit=%s" % ",".join(implicit),
                       "-rd", "own_blocks=%s" % ",".join(cell for cell, _ in blocks)]
            start = time.time()
            with open(out_log, "w") as handle:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
                try:
                    status = process.wait(timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    stop(process)
                    raise NetlistError("the deck timed out after %d s" % args.timeout)
                except BaseException:
                    stop(process)
                    raise
            print("deck       ended with %d after %.0f s; log %s" % (status, time.time() - start, log))
            if status != 0:
                with open(out_log, errors="replace") as handle:
                    tail = handle.read().splitlines()[-8:]
                for line in tail:
                    print("  " + line)
                raise NetlistError("the deck ended with %d, see %s" % (status, out_log))
            if not os.path.isfile(report) or os.path.getsize(report) == 0:
                raise NetlistError("the deck wrote no report %s" % report)
        summary = read_summary(summary_path, log)
    except NetlistError as error:
        print("%s: %s" % (name, error))
        print("%s: FAIL (did not run to its end)" % name)
        return 2
    failed = judge(summary, print)
    missing = set(args.black_box) | {entry.split("=", 1)[0] for entry in args.block}
    missing -= {name for name, _, _ in summary.get("black boxes", [])}
    unread = {entry.split("=", 1)[0] for entry in args.block} - {name for name, _ in summary.get("substrate", [])}
    if unread:
        print("blocks whose p-well pin the deck did not report: %s" % " ".join(sorted(unread)))
        failed = True
    if missing:
        print("black boxes not blanked: %s" % " ".join(sorted(missing)))
        failed = True
    print("%s: %s" % (name, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
