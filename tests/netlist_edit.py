#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from scan_chains import BUFFER, INVERTER, Design, Netlist

DELAY_CELL = "sg13g2_dlygate4sd3_1"
DELAY_CELLS = 4


def connect(text, instance, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    start = text.index(" %s " % instance)
    end = text.index(";", start)
    statement, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), text[start:end], count=1)
    if count != 1:
        raise ValueError("%s has no pin %s" % (instance, pin))
    return text[:start] + statement + text[end:]


def flop_behind(design, net):
    """The flop that drives a net, through buffers and inverters."""
    drivers = {}
    for master, name, pins in design.module.instances:
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin][0]] = (master, name, pins)
    for _ in range(32):
        master, name, pins = drivers[net]
        if "RESET_B" in pins:
            return name
        if not (BUFFER.match(master) or INVERTER.match(master)):
            raise ValueError("%s drives %s and is no flop or buffer" % (name, net))
        net = pins["A"][0]
    raise ValueError("no flop behind %s" % net)


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist with one fault put in")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-scan-input", type=int, metavar="N", help="tie the Nth SCD pin of the file to 0")
    fault.add_argument("--tie-reset-behind", metavar="PORT", help="tie off the reset of the flop behind an output port")
    fault.add_argument("--reset-from", nargs=2, metavar=("FLOP", "NET"), help="drive the reset of a flop from another net")
    fault.add_argument("--delay-block-clock", metavar="MASTER", help="put delay cells into the clock of a block's first instance")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    if args.cut_scan_input is not None:
        links = list(re.finditer(r"\.SCD\([^()]*\)", text))
        link = links[args.cut_scan_input]
        text = text[:link.start()] + ".SCD(1'b0)" + text[link.end():]
        print("cut %s" % link.group(0), file=sys.stderr)
    elif args.delay_block_clock:
        design = Design(Netlist([args.netlist]), args.top)
        _, block, pins = next(instance for instance in design.module.instances if instance[0] == args.delay_block_clock)
        nets = [pins["clk"][0]] + ["late_block_clock_%d" % index for index in range(DELAY_CELLS)]
        cells = "".join(" wire %s;\n" % net for net in nets[1:])
        cells += "".join(" %s late_block_clock_cell_%d (.A(%s), .X(%s));\n" % (DELAY_CELL, index, nets[index], nets[index + 1])
                         for index in range(DELAY_CELLS))
        text = connect(text, block, "clk", nets[-1])
        end = text.index("endmodule")
        text = text[:end] + cells + text[end:]
        print("%s clock behind %d %s" % (block.lstrip("\\"), DELAY_CELLS, DELAY_CELL), file=sys.stderr)
    else:
        design = Design(Netlist([args.netlist]), args.top)
        if args.tie_reset_behind:
            flop = flop_behind(design, args.tie_reset_behind)
            net = "1'b1"
        else:
            names = [name for _, name, pins in design.module.instances
                     if "RESET_B" in pins and fnmatch.fnmatchcase(name.lstrip("\\"), args.reset_from[0])]
            if len(names) != 1:
                raise ValueError("%d flops match %s" % (len(names), args.reset_from[0]))
            flop, net = names[0], args.reset_from[1]
        text = connect(text, flop, "RESET_B", net)
        print("%s RESET_B on %s" % (flop, net), file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
