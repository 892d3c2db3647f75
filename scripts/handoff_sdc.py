#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time
import tomllib

LEVELS = ("vcu_slice", "vcu_top")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
ROLES = {"slow": "slow", "fast": "fast", "typ": "typical"}
OPENROAD = "openroad -no_splash -no_init -threads 1 -exit"

# plain SDC, and the object queries that it may hold in brackets
SDC_COMMANDS = {
    "current_design", "set_units", "set_operating_conditions", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_groups", "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_min_pulse_width",
    "set_clock_gating_check", "set_max_time_borrow", "set_logic_zero", "set_logic_one", "set_logic_dc",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}


def expand(text, variables):
    """A path of the sign-off configuration, with $NAME from its [vars] and the environment."""
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return variables[name]
        if name in os.environ:
            return os.environ[name]
        raise ValueError("no value for $%s in %s" % (name, text))
    previous = None
    while previous != text:
        previous, text = text, re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)
    return text


class Level:
    """What sign-off reads for one level: its layout, libraries, parasitics and modes."""

    def __init__(self, name, args):
        path = os.path.join(args.config, name + ".toml")
        with open(path, "rb") as file:
            config = tomllib.load(file)
        self.name = name
        self.variables = {key: str(value) for key, value in config.get("vars", {}).items()}
        with open(expand(config["design"], self.variables)) as file:
            self.top = json.load(file)["top"]
        self.netlist = args.netlist.get(name) or expand(config["files"]["def"], self.variables)
        self.platform = args.platform
        self.signoff = args.signoff
        self.macros = config.get("macro", [])
        self.modes = [(mode["name"], [expand(sdc, self.variables) for sdc in mode["sdc"]],
                       {key: str(value) for key, value in mode.get("vars", {}).items()})
                      for mode in config.get("mode", [])]
        if not self.modes:
            raise ValueError("%s names no [[mode]]" % path)

    def lefs(self):
        found = [os.path.join(self.platform, "lef", "sg13g2_tech.lef"),
                 os.path.join(self.platform, "lef", "sg13g2_stdcell.lef")]
        for macro in self.macros:
            if "lef" in macro:
                found.append(expand(macro["lef"], self.variables))
            else:
                found.append(os.path.join(self.platform, "lef", macro["name"] + ".lef"))
        return found

    def libs(self, corner):
        role, voltage = corner.split("_")[:2]
        found = [os.path.join(self.platform, "lib", "sg13g2_stdcell_%s.lib" % corner)]
        for macro in self.macros:
            if "lib" in macro:
                found.append(expand(macro["lib"][ROLES[role]], self.variables))
                continue
            # the kit characterises its memories at other temperatures than its cells
            views = glob.glob(os.path.join(self.platform, "lib", "%s_%s_%s_*.lib" % (macro["name"], role, voltage)))
            if len(views) != 1:
                raise ValueError("%d Liberty views of %s at %s_%s" % (len(views), macro["name"], role, voltage))
            found.extend(views)
        return found

    def spef(self, corner):
        return os.path.join(self.signoff, self.name, "parasitics", corner + ".spef")

    def environment(self, corner):
        files = self.libs(corner) + self.lefs() + [self.netlist, self.spef(corner)]
        for path in files:
            if not os.path.isfile(path):
                raise ValueError("%s does not exist" % path)
        return {"DESIGN": self.top, "NETLIST": self.netlist, "LEFS": " ".join(self.lefs()),
                "LIBS": " ".join(self.libs(corner)), "SPEF": self.spef(corner), "CORNER": corner}


def sdc_name(mode, corner, corners):
    """MODE.sdc for the first corner, MODE.CORNER.sdc for the others."""
    return "%s.sdc" % mode if corner == corners[0] else "%s.%s.sdc" % (mode, corner)


def standalone_faults(path):
    """Whatever keeps an SDC file from standing alone: a command outside plain SDC, a query
    outside the object queries, a reference pin, or a file that can't be read."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        return [str(error)]
    faults = []
    for number, line in enumerate(text.replace("\\\n", " ").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "set" and re.fullmatch(r"set sdc_version [\d.]+", line):
            pass
        elif command not in SDC_COMMANDS:
            faults.append("line %d: %s is not plain SDC" % (number, command))
        bare, previous = line, None
        while bare != previous:
            previous, bare = bare, re.sub(r"\{[^{}]*\}", "", bare)
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in SDC_QUERIES:
                faults.append("line %d: [%s ...] is not an object query" % (number, query))
        if "-reference_pin" in line and not re.search(r"-reference_pin \[get_pins \{?[^\]\s{}]+\}?\]", line):
            faults.append("line %d: a reference pin that names no pin" % number)
    if not re.search(r"^create_clock ", text, re.M):
        faults.append("no clock")
    return faults


def run_session(script, environment, log, timeout, openroad):
    """One timing session; 0, or a text that says how it failed."""
    start = time.monotonic()
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as output:
        try:
            result = subprocess.run(openroad.split() + [script], env={**os.environ, **environment},
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode and "exit code %d" % result.returncode
        except subprocess.TimeoutExpired:
            status = "a time-out after %d s" % timeout
    return status, time.monotonic() - start


def write_one(level, mode, corner, args):
    name, files, variables = mode
    out = os.path.join(args.out, level.name, sdc_name(name, corner, args.corners))
    log = os.path.join(args.logs, level.name, "%s.%s.log" % (name, corner))
    environment = level.environment(corner)
    variables = {**variables, "SIGNOFF_MODE": name, "SIGNOFF_CORNER": corner,
                 "SIGNOFF_ROLE": ROLES[corner.split("_")[0]]}
    environment.update({"MODE": name, "SDC": " ".join(files), "OUT": os.path.abspath(out), "ROOT": os.getcwd(),
                        "RESOLVE": "1" if args.resolve else "0",
                        "MODE_VARS": " ".join("%s {%s}" % item for item in variables.items())})
    os.makedirs(os.path.dirname(out), exist_ok=True)
    if os.path.exists(out):
        os.remove(out)
    status, seconds = run_session(args.script, environment, log, args.timeout, args.openroad)
    faults = []
    if status != 0:
        faults.append("the session ended with %s, see %s" % (status, log))
    else:
        faults = standalone_faults(out)
    with open(log) as file:
        slacks = dict(re.findall(r"^worst (setup|hold) (\S+)$", file.read(), re.M))
    return level.name, name, corner, out, seconds, slacks, faults


def parse_pairs(pairs):
    found = {}
    for pair in pairs:
        key, _, value = pair.partition("=")
        if not value:
            raise SystemExit("expected LEVEL=PATH, not %s" % pair)
        found[key] = value
    return found


def common_arguments(parser):
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", help="default: every [[mode]] of the level's sign-off configuration")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS),
                        help="port budgets are resolved at each; MODE.sdc holds the first")
    parser.add_argument("--config", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off runs, LEVEL/parasitics/CORNER.spef")
    parser.add_argument("--netlist", nargs="*", default=[], metavar="LEVEL=PATH",
                        help="a routed DEF or netlist in place of the one that sign-off names")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--openroad", default=OPENROAD)


def selected_modes(level, names):
    if not names:
        return level.modes
    modes = [mode for mode in level.modes if mode[0] in names]
    missing = set(names) - {mode[0] for mode in modes}
    if missing:
        raise ValueError("%s has no mode %s" % (level.name, ", ".join(sorted(missing))))
    return modes


def main():
    parser = argparse.ArgumentParser(description="stand-alone SDC for each level and mode, with sign-off's port budgets")
    parser.add_argument("--out", default="build/handoff_sdc", help="folder for LEVEL/MODE.sdc")
    parser.add_argument("--logs", default="build/handoff_sdc/logs", help="folder for the sessions' logs")
    parser.add_argument("--resolve", action="store_true",
                        help="port budgets as delays from the clock, one file a corner, in place of the reference pins")
    common_arguments(parser)
    args = parser.parse_args()
    # A port budget against a named reference pin follows that pin's latency at every corner,
    # so one file serves them all and is written at the first.
    if not args.resolve:
        args.corners = args.corners[:1]
    args.netlist = parse_pairs(args.netlist)
    args.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
    args.jobs = max(1, min(args.jobs, 4))

    try:
        levels = [Level(name, args) for name in args.levels]
        jobs = [(level, mode, corner) for level in levels for mode in selected_modes(level, args.modes)
                for corner in args.corners]
        for level in levels:
            for corner in args.corners:
                level.environment(corner)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        return 1

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for level, mode, corner, out, seconds, slacks, faults in pool.map(lambda job: write_one(*job, args), jobs):
            setup, hold = slacks.get("setup", "-"), slacks.get("hold", "-")
            if faults:
                failed += 1
                for fault in faults:
                    print("FAIL %s %s %s: %s" % (level, mode, corner, fault))
            else:
                print("wrote %s in %.0f s, worst setup %s ns and hold %s ns in the writing session" % (out, seconds, setup, hold))
    print("%d written, %d failed" % (len(jobs) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
