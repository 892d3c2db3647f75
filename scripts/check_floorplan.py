#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
# before the clock tree, the tree and its repairs still have up to 15% of cell area to add
GROWTH_AFTER_PLACEMENT = 1.15
CHAIN_BALANCE_PCT = 5.0
SCAN_WIRE_PCT = 4.0
SLICE_CHANNEL_MAX_UM = 30.0

TARGETS = {
    "vcu_slice": {
        "chains": 4,
        "chain_end": "lockup",
        "keepout_um": (1.9, 3.7),
        "pin_edge_keepout_um": 7.5,
        "signal_layers": ("Metal2", "Metal5"),
        "sram_orientations": ["N", "FS", "N", "FS"],
        "pins": [("*", "north")],
    },
    "vcu_top": {
        "chains": 8,
        "chain_end": "flop",
        "keepout_um": (0.0, 0.0),
        "pin_edge_keepout_um": 0.0,
        "signal_layers": ("Metal2", "TopMetal2"),
        "pins": [
            ("err_*", "north"),
            ("clk", "north"),
            ("rst_n", "north"),
            ("m_axis_*", "east"),
            ("apb_*", "west"),
            ("jtag_*", "west"),
            ("scan_*", "west"),
        ],
    },
}

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LOCKUP = "sg13g2_dllrq_1"
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
SYNC_FIRST_STAGE = "*stage1*"
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
# the gate that holds a slice's scan input at 0 outside shift
SCAN_GATE = "sg13g2_and2_1"
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class Lef:
    def __init__(self, paths):
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    self.macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    self.macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    self.macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed = False
        with open(path) as def_file:
            text = def_file.read()
        self.parse(text)

    def section(self, text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    def parse(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units, y / self.units))
        for entry in self.section(text, "COMPONENTS"):
            words = entry.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4))
            self.components[words[1]] = {"master": words[2], "location": location}
        for entry in self.section(text, "PINS"):
            words = entry.split()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
            special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[1], "special": special}
            if layer and placed:
                pin["layer"] = layer.group(1)
                pin["location"] = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units)
            self.pins[words[1]] = pin
        for entry in self.section(text, "NETS"):
            name = entry.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
            self.routed = self.routed or bool(layers)
            self.nets[name] = {"connections": connections, "layers": layers}


class Checker:
    def __init__(self, level, design, lef, settings, block_chains):
        self.level = level
        self.design = design
        self.lef = lef
        self.settings = settings
        self.block_chains = block_chains
        self.targets = TARGETS[level]
        self.failures = []
        self.figures = {}
        self.pin_nets = {}
        self.inst_pins = {}
        for net, info in design.nets.items():
            for inst, pin in info["connections"]:
                if inst == "PIN":
                    self.pin_nets.setdefault(pin, []).append(net)
                else:
                    self.inst_pins[(inst, pin)] = net

    def fail(self, check, message):
        self.failures.append("%s: %s" % (check, message))

    def core(self):
        """The bounding box of the rows and the macros, since the rows are cut beside the macros."""
        height = self.row_height()
        boxes = [(row[0], row[1], row[2], row[3] + height) for row in self.design.rows]
        boxes += [self.box(name) for name in self.macros()]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def row_height(self):
        ys = sorted({row[1] for row in self.design.rows})
        steps = [round(b - a, 3) for a, b in zip(ys, ys[1:])]
        return min(steps) if steps else 3.78

    def box(self, name):
        component = self.design.components[name]
        width, height = self.lef.macros[component["master"]]["size"]
        x, y, orient = component["location"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return sorted(name for name, component in self.design.components.items()
                      if self.lef.macros.get(component["master"], {}).get("class", "").startswith("BLOCK"))

    def check_utilization(self):
        x0, y0, x1, y1 = self.core()
        macro_area = 0.0
        for name in self.macros():
            bx0, by0, bx1, by1 = self.box(name)
            macro_area += max(0.0, min(bx1, x1) - max(bx0, x0)) * max(0.0, min(by1, y1) - max(by0, y0))
        cell_area = 0.0
        for component in self.design.components.values():
            macro = self.lef.macros.get(component["master"])
            if macro is None:
                self.fail("cells", "no LEF for %s" % component["master"])
                return
            if macro["class"].startswith("CORE") and "fill" not in component["master"] and "decap" not in component["master"]:
                cell_area += macro["size"][0] * macro["size"][1]
        free = (x1 - x0) * (y1 - y0) - macro_area
        utilization = 100.0 * cell_area / free
        self.figures["utilization_pct"] = round(utilization, 1)
        self.figures["std_cell_area_um2"] = round(cell_area)
        self.figures["core_um"] = "%.2f x %.2f" % (x1 - x0, y1 - y0)
        low = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
        high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
        if not self.design.routed:
            low = UTILIZATION_PCT / GROWTH_AFTER_PLACEMENT
        if self.level == "vcu_slice" and not low <= utilization <= high:
            self.fail("utilization", "%.1f%%, outside %.1f%% to %.1f%%" % (utilization, low, high))
        target = self.settings.get("utilization_target")
        if self.level == "vcu_slice" and (target is None or abs(float(target) * 100.0 - UTILIZATION_PCT) > 0.01):
            self.fail("utilization", "flow setting utilization_target is %s, not %.2f" % (target, UTILIZATION_PCT / 100.0))

    def check_macros(self):
        x0, y0, x1, y1 = self.core()
        boxes = {name: self.box(name) for name in self.macros()}
        for name, (bx0, by0, bx1, by1) in boxes.items():
            if bx0 < self.design.die[0] or by0 < self.design.die[1] or bx1 > self.design.die[2] or by1 > self.design.die[3]:
                self.fail("macros", "%s lies outside the die" % name)
            if abs(round(bx0 * 200) - bx0 * 200) > 1e-6 or abs(round(by0 * 200) - by0 * 200) > 1e-6:
                self.fail("macros", "%s is off the manufacturing grid" % name)
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    self.fail("macros", "%s overlaps %s" % (first, second))
        if self.level == "vcu_slice":
            srams = [name for name in names if self.design.components[name]["master"] == SRAM]
            srams.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
            orientations = [self.design.components[name]["location"][2] for name in srams]
            self.figures["sram_orientations"] = " ".join(orientations)
            if orientations != self.targets["sram_orientations"]:
                self.fail("orientation", "SRAMs 0 to 3 are %s, the plan has %s"
                          % (" ".join(orientations), " ".join(self.targets["sram_orientations"])))
            tops = [boxes[name][3] for name in srams]
            if tops != sorted(tops, reverse=True):
                self.fail("orientation", "SRAMs 0 to 3 do not stand north to south")
            self.check_keepouts(srams, boxes)
        else:
            self.check_slice_row(boxes)

    def check_keepouts(self, srams, boxes):
        margin_x, margin_y = self.targets["keepout_um"]
        pin_margin = self.targets["pin_edge_keepout_um"]
        for setting, least in (("keepout_x", margin_x), ("keepout_y", margin_y), ("keepout_pins", pin_margin)):
            value = self.settings.get(setting)
            if value is None or float(value) < least:
                self.fail("keepouts", "flow setting %s is %s, under %.2f um" % (setting, value, least))
        keepouts = []
        for name in srams:
            x0, y0, x1, y1 = boxes[name]
            below = pin_margin if self.design.components[name]["location"][2] == "N" else margin_y
            above = pin_margin if self.design.components[name]["location"][2] == "FS" else margin_y
            keepouts.append((name, x0 - margin_x, y0 - below, x1 + margin_x, y1 + above))
        crowded = 0
        for cell, component in self.design.components.items():
            macro = self.lef.macros.get(component["master"], {})
            if not macro.get("class", "").startswith("CORE") or component["location"] is None:
                continue
            cx0, cy0, _ = component["location"]
            cx1, cy1 = cx0 + macro["size"][0], cy0 + macro["size"][1]
            for name, kx0, ky0, kx1, ky1 in keepouts:
                if cx0 < kx1 - 1e-6 and kx0 < cx1 - 1e-6 and cy0 < ky1 - 1e-6 and ky0 < cy1 - 1e-6:
                    crowded += 1
                    if crowded <= 3:
                        self.fail("keepouts", "%s lies in the keep-out of %s" % (cell, name))
        self.figures["cells_in_keepouts"] = crowded

    def check_slice_row(self, boxes):
        slices = sorted((box for name, box in boxes.items() if self.design.components[name]["master"] == "vcu_slice"),
                        key=lambda box: box[0])
        self.figures["slices"] = len(slices)
        if len(slices) != 4:
            self.fail("macros", "%d slices, not 4" % len(slices))
            return
        for name, box in boxes.items():
            if self.design.components[name]["master"] == "vcu_slice" and self.design.components[name]["location"][2] != "N":
                self.fail("orientation", "%s is %s, not N" % (name, self.design.components[name]["location"][2]))
        if len({round(box[1], 3) for box in slices}) != 1:
            self.fail("macros", "slices do not stand in one row")
        channels = [round(b[0] - a[2], 2) for a, b in zip(slices, slices[1:])]
        self.figures["slice_channels_um"] = " ".join("%.2f" % channel for channel in channels)
        for channel in channels:
            if channel > SLICE_CHANNEL_MAX_UM:
                self.fail("channels", "%.2f um between slices, over %.0f" % (channel, SLICE_CHANNEL_MAX_UM))

    def edge(self, location):
        x, y = location
        die_x0, die_y0, die_x1, die_y1 = self.design.die
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        return min(distances, key=distances.get)

    def check_pins(self):
        wrong = []
        for name, pin in sorted(self.design.pins.items()):
            if pin["special"]:
                continue
            if "location" not in pin:
                wrong.append("%s unplaced" % name)
                continue
            side = None
            base = name.split("[")[0]
            for pattern, wanted in self.targets["pins"]:
                if fnmatch.fnmatchcase(base, pattern):
                    side = wanted
                    break
            if side is None:
                continue
            if self.edge(pin["location"]) != side:
                wrong.append("%s on the %s edge, not %s" % (name, self.edge(pin["location"]), side))
        if self.level == "vcu_top":
            wrong += self.check_stream_pins()
        self.figures["pins"] = len([pin for pin in self.design.pins.values() if not pin["special"]])
        for message in wrong[:5]:
            self.fail("pins", message)
        if len(wrong) > 5:
            self.fail("pins", "%d more" % (len(wrong) - 5))

    def check_stream_pins(self):
        slices = sorted((self.box(name) for name in self.macros()
                         if self.design.components[name]["master"] == "vcu_slice"), key=lambda box: box[0])
        wrong = []
        if len(slices) != 4:
            return wrong
        for name, pin in self.design.pins.items():
            match = re.match(r"err_(valid|ready|data)\[(\d+)\]", name)
            if not match or "location" not in pin:
                continue
            index = int(match.group(2))
            stream = index // 32 if match.group(1) == "data" else index
            x0, _, x1, _ = slices[stream]
            if not x0 <= pin["location"][0] <= x1:
                wrong.append("%s is not above slice %d" % (name, stream))
        for name in ("clk", "rst_n"):
            pin = self.design.pins.get(name)
            if pin and "location" in pin:
                width = self.design.die[2] - self.design.die[0]
                if abs(pin["location"][0] - width / 2) > width / 6:
                    wrong.append("%s is not at the north centre" % name)
        return wrong

    def check_layers(self):
        low, high = self.targets["signal_layers"]
        if self.settings.get("min_signal_layer") != low:
            self.fail("layers", "flow setting min_signal_layer is %s, the plan has %s" % (self.settings.get("min_signal_layer"), low))
        top = self.settings.get("max_signal_layer")
        if top not in LAYER_ORDER or LAYER_ORDER.index(top) > LAYER_ORDER.index(high):
            self.fail("layers", "flow setting max_signal_layer is %s, above %s" % (top, high))
        highest = LAYER_ORDER.index(high)
        for name, pin in self.design.pins.items():
            if not pin["special"] and pin.get("layer") in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > highest:
                self.fail("layers", "pin %s on %s, above %s" % (name, pin["layer"], high))
        above = [name for name, net in self.design.nets.items()
                 if any(layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest for layer in net["layers"])]
        if above:
            self.fail("layers", "%d signal nets above %s, such as %s" % (len(above), high, above[0]))

    def location(self, inst):
        component = self.design.components[inst]
        if component["location"] is None:
            return None
        return component["location"][:2]

    def follow(self, net, found):
        """Search from a net through buffers and inverters, which repair may put in or share, and scan input gates."""
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets[current]["connections"]:
                result = found(inst, pin)
                if result:
                    return result, parity
                if inst == "PIN" or pin != "A":
                    continue
                master = self.design.components[inst]["master"]
                if BUFFER.match(master) or INVERTER.match(master) or master == SCAN_GATE:
                    output = self.inst_pins.get((inst, "Y" if INVERTER.match(master) else "X"))
                    if output:
                        queue.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return None, 0

    def element(self, inst, pin):
        if inst == "PIN":
            return None
        master = self.design.components[inst]["master"]
        if master in SCAN_FLOPS and pin == "SCD":
            return inst, "Q", 1
        if master == LOCKUP and pin == "D":
            return inst, "Q", 0
        if master == "vcu_slice" and pin.startswith("scan_in["):
            return inst, "scan_out" + pin[len("scan_in"):], None
        return None

    def trace(self, start_port, end_port):
        net = self.pin_nets.get(start_port, [None])[0]
        flops = 0
        wire = 0.0
        previous = self.design.pins[start_port].get("location")
        last = None
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            if last is not None:
                port, parity = self.follow(net, lambda inst, pin: inst == "PIN" and pin == end_port)
                if port:
                    return flops, wire, last, "the chain inverts before %s" % end_port if parity else None
            step, parity = self.follow(net, self.element)
            if step is None:
                return flops, wire, last, "chain breaks at net %s" % net
            if parity:
                return flops, wire, last, "the chain inverts before %s" % step[0]
            inst, out_pin, count = step
            if count is None:
                index = int(out_pin[len("scan_out["):-1])
                if self.block_chains is None or index >= len(self.block_chains):
                    return flops, wire, last, "no chain lengths of the slice to pass %s" % inst
                count = self.block_chains[index]
            flops += count
            here = self.location(inst)
            if here and previous:
                wire += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
            previous = here
            last = inst
            net = self.inst_pins.get((inst, out_pin))
        return flops, wire, last, "chain does not reach %s" % end_port

    def check_chains(self):
        count = self.targets["chains"]
        setting = self.settings.get("scan_chain_count")
        if setting is None or int(setting) != count:
            self.fail("chains", "flow setting scan_chain_count is %s, not %d" % (setting, count))
        lengths = []
        scan_wire = 0.0
        for index in range(count):
            start, end = "scan_in[%d]" % index, "scan_out[%d]" % index
            if start not in self.design.pins or end not in self.design.pins:
                self.fail("chains", "no port %s or %s" % (start, end))
                continue
            flops, wire, last, problem = self.trace(start, end)
            if problem:
                self.fail("chains", "chain %d: %s" % (index, problem))
                continue
            self.check_chain_end(index, last)
            lengths.append(flops)
            scan_wire += wire
        self.figures["chain_lengths"] = " ".join(str(length) for length in lengths)
        if len(lengths) == count and lengths:
            spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
            self.figures["chain_spread_pct"] = round(spread, 2)
            if spread > CHAIN_BALANCE_PCT:
                self.fail("chains", "lengths %s differ by %.1f%%, over %.0f%%" % (lengths, spread, CHAIN_BALANCE_PCT))
        self.check_chain_ends()
        signal = self.signal_wire()
        self.figures["scan_wire_um"] = round(scan_wire)
        self.figures["signal_wire_um"] = round(signal)
        if signal > 0:
            share = 100.0 * scan_wire / signal
            self.figures["scan_wire_pct"] = round(share, 2)
            if share > SCAN_WIRE_PCT:
                self.fail("scan wire", "%.1f%% of signal wire, over %.0f%%" % (share, SCAN_WIRE_PCT))
        return lengths

    def check_chain_end(self, index, last):
        master = self.design.components[last]["master"] if last else None
        if self.targets["chain_end"] == "lockup":
            if master not in (LOCKUP, "vcu_slice"):
                self.fail("chains", "chain %d does not end in a lockup latch" % index)
            return
        # a top chain ends on a flop of its own with a reset, so that scan_out is known from reset on
        if master not in SCAN_FLOPS:
            self.fail("chains", "chain %d ends on %s, not on a scan flop of the top" % (index, last))
        elif fnmatch.fnmatchcase(last, SYNC_FIRST_STAGE):
            self.fail("chains", "chain %d ends on the synchronizer stage %s" % (index, last))
        else:
            reset = self.inst_pins.get((last, "RESET_B"))
            drivers = self.design.nets[reset]["connections"] if reset else []
            if any(TIE.match(self.design.components[inst]["master"]) for inst, _ in drivers if inst in self.design.components):
                self.fail("chains", "chain %d ends on %s, which has no reset" % (index, last))

    def check_chain_ends(self):
        for (inst, pin), net in self.inst_pins.items():
            component = self.design.components.get(inst)
            if component is None or component["master"] != LOCKUP or pin != "D":
                continue
            for driver, driver_pin in self.design.nets[net]["connections"]:
                if driver_pin == "Q" and fnmatch.fnmatchcase(driver, SYNC_FIRST_STAGE):
                    self.fail("chains", "a chain ends on the synchronizer stage %s" % driver)

    def signal_wire(self):
        total = 0.0
        for info in self.design.nets.values():
            points = []
            for inst, pin in info["connections"]:
                if inst == "PIN":
                    location = self.design.pins.get(pin, {}).get("location")
                else:
                    location = self.location(inst) if inst in self.design.components else None
                if location:
                    points.append(location)
            if len(points) > 1:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    def run(self):
        self.check_utilization()
        self.check_macros()
        self.check_pins()
        self.check_layers()
        return self.check_chains()


def read_settings(path):
    settings = {}
    with open(path) as setup:
        for line in setup:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="placed design and flow settings against the floorplan and scan targets")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True, help="the level's flow settings (setup.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's")
    parser.add_argument("--block-def", help="the placed slice, for the chain lengths through it")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
    lefs = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")]
    lef = Lef(lefs + args.lef)
    block_chains = None
    if args.block_def:
        block = Checker("vcu_slice", Def(args.block_def), lef, {"scan_chain_count": "4"}, None)
        block_chains = block.check_chains()
    checker = Checker(args.level, Def(args.def_file), lef, read_settings(args.setup), block_chains)
    checker.run()
    for name, value in checker.figures.items():
        print("%-20s %s" % (name, value))
    for failure in checker.failures:
        print("FAIL %s" % failure)
    print("%s: %s" % (args.level, "FAIL" if checker.failures else "PASS"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
