#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_OUTPUTS = ["scan_out"]


def kit_libraries():
    ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(ref, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
        os.path.join(ref, "sg13g2_sram", "lib", SRAM + "_slow_1p08V_125C.lib"),
    ]


def strip_outputs(text, top, names):
    # the named outputs become wires, as the reference lacks them
    start = re.search(r"^module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("module %s not found in the netlist" % top)
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    header_end = body.index(");") + 2
    header = body[:header_end]
    rest = body[header_end:]
    for name in names:
        header = re.sub(r",\s*%s\b" % name, "", header)
        header = re.sub(r"\(\s*%s\s*,\s*" % name, "(", header)
        rest = re.sub(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % name, r"\1wire\2", rest, flags=re.M)
    return text[:start.start()] + header + rest + text[end:]


def tie_box_inputs(text, cell, pin, width):
    # the layout rewires the boxes' scan inputs into the chains, which the rtl ties to 0
    def tie(match):
        return re.sub(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % pin, ".%s(%d'b0)" % (pin, width), match.group(0))
    return re.sub(r"^\s*%s\s+\S+\s*\(.*?\);" % cell, tie, text, flags=re.M | re.S)


def layout_netlist(def_file, lefs, netlist):
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        for lef in lefs:
            handle.write("read_lef %s\n" % lef)
        handle.write("read_def %s\n" % def_file)
        handle.write("write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} %s\n" % netlist)
    subprocess.run(["openroad", "-exit", "-no_init", script], check=True,
                   stdout=subprocess.DEVNULL)


def yaml_list(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="file list of the RTL, in order")
    parser.add_argument("--netlist", help="a gate netlist")
    parser.add_argument("--def", dest="def_file", help="a layout, whose netlist is compared")
    parser.add_argument("--lef", action="append", default=[], help="views that the layout needs")
    parser.add_argument("--tie-box-input", action="append", default=[], metavar="CELL:PIN:WIDTH")
    parser.add_argument("--golden-netlist", help="compare with this netlist, itself proved against the RTL")
    parser.add_argument("--stages", help="the synthesis run's stages, as hints")
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--out", required=True, help="a folder below the build folder")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    # eqcheck refuses paths through links: work in the real folder
    build = os.path.realpath(args.build)
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    os.makedirs(inputs, exist_ok=True)
    with open(args.rtl) as handle:
        sources = [os.path.abspath(name) for name in handle.read().split()]

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in kit_libraries():
        command += ["--lib", library]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    subprocess.run(command + sources, check=True)

    source = args.netlist
    if args.def_file:
        source = os.path.join(inputs, "layout.v")
        layout_netlist(os.path.abspath(args.def_file), [os.path.abspath(lef) for lef in args.lef], source)
    with open(source) as handle:
        netlist = strip_outputs(handle.read(), args.top, SCAN_OUTPUTS)
    for box in args.tie_box_input:
        cell, pin, width = box.split(":")
        netlist = tie_box_inputs(netlist, cell, pin, int(width))
    candidate = os.path.join(inputs, "net.v")
    with open(candidate, "w") as handle:
        handle.write(netlist)

    # A layout is proved against the netlist that it was built from, which is itself proved
    # against the RTL: the checker pairs a layout's registers with the RTL's far more slowly,
    # and has left such a proof open where the two steps each closed in a second.
    golden = reference
    if args.golden_netlist:
        golden = os.path.join(inputs, "golden.v")
        with open(args.golden_netlist) as handle:
            text = strip_outputs(handle.read(), args.top, SCAN_OUTPUTS)
        with open(golden, "w") as handle:
            handle.write(text)

    def here(path):
        return os.path.relpath(path, build)

    boxes = here(reference + ".boxes")
    lines = [
        "input_paths:",
        "  - ['%s', '%s']" % (here(golden), boxes),
        "  - ['%s', '%s']" % (here(candidate), boxes),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % yaml_list(kit_libraries()),
        "mode: replace",
        "ignored_cells: ['sg13g2_antennanp']",
        "golden_x: free",
        "clock: %s" % yaml_list(args.clock),
        # scan is compared in functional mode; shift is the scan simulation's
        "constants: {scan_en: 0}",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.wall,
        "report_json: '%s'" % here(os.path.join(out, "report.json")),
        "log_file: '%s'" % here(os.path.join(out, "eqcheck.log")),
    ]
    # The pulse guard is off: the top's crossings are judged by the crossing check
    # of sign-off, and the reset bypass of each synchronizer is built of gates
    # behind test_mode, which is static in every mode.
    lines.append("control_rule: off")
    if not args.golden_netlist:
        lines.append("coarse_cells: true")
        if args.stages:
            lines.append("hints: ['%s']" % here(os.path.realpath(args.stages)))
    job = os.path.join(out, "job.yaml")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    result = subprocess.run(["eqcheck", "--config", here(job)], cwd=build)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
