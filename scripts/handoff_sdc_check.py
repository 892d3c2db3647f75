#!/usr/bin/env python3

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_sdc  # noqa: E402

TOLERANCE_NS = 0.010


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def stale_inputs(level, report, corners):
    """Files that this check reads and that differ from the ones the sign-off run read."""
    used = {level.netlist} | set(level.lefs()) | {lib for corner in corners for lib in level.libs(corner)}
    stale = []
    for path in sorted(used):
        name = os.path.relpath(path)
        if name in report.get("inputs", {}) and report["inputs"][name] != digest(path):
            stale.append(name)
    return stale


def resolved_corner(sdc):
    with open(sdc) as file:
        found = re.match(r"# .* resolved at (\S+)$", file.readline().strip())
    return found.group(1) if found else None


def time_one(level, mode, corner, sdc, args):
    """The worst setup and hold slack of one mode and corner with the hand-off SDC alone."""
    log = os.path.join(args.work, level.name, "%s.%s.log" % (mode, corner))
    faults = handoff_sdc.standalone_faults(sdc)
    if not faults and not args.single and resolved_corner(sdc) not in (None, corner):
        faults.append("%s holds port budgets resolved at %s" % (sdc, resolved_corner(sdc)))
    if faults:
        return {}, ["%s: %s" % (sdc, fault) for fault in faults], 0.0
    environment = level.environment(corner)
    environment.update({"SDC": os.path.abspath(sdc), "PATHS": os.path.abspath(log[:-4])})
    status, seconds = handoff_sdc.run_session(args.script, environment, log, args.timeout, args.openroad)
    if status != 0:
        return {}, ["the session ended with %s, see %s" % (status, log)], seconds
    with open(log) as file:
        text = file.read()
    # a warning while the file is read is a constraint that the timer dropped
    faults = ["%s: %s" % (log, line) for line in re.findall(r"^(?:Error|\[ERROR|Warning|\[WARNING).*$", text, re.M)]
    slacks = {}
    for check in ("setup", "hold"):
        found = re.findall(r"^worst %s (\S+)$" % check, text, re.M)
        try:
            if len(found) != 1:
                raise ValueError
            slacks[check] = float(found[0])
        except ValueError:
            faults.append("no single worst %s slack in %s" % (check, log))
    return slacks, faults, seconds


def main():
    parser = argparse.ArgumentParser(description="times each level's layout with its hand-off SDC alone and compares "
                                                 "the worst slacks with the sign-off run's")
    parser.add_argument("--sdc", default="build/handoff_sdc", help="folder of LEVEL/MODE.sdc")
    parser.add_argument("--work", default="build/handoff_sdc/check", help="folder for the sessions' logs and paths")
    parser.add_argument("--report", nargs="*", default=[], metavar="LEVEL=PATH",
                        help="a sign-off report in place of SIGNOFF/LEVEL/report.json")
    parser.add_argument("--single", action="store_true",
                        help="time every corner with MODE.sdc, not with the file resolved at that corner")
    handoff_sdc.common_arguments(parser)
    args = parser.parse_args()
    args.netlist = handoff_sdc.parse_pairs(args.netlist)
    reports = handoff_sdc.parse_pairs(args.report)
    args.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_time.tcl")
    args.jobs = max(1, min(args.jobs, 4))

    failures = []
    jobs = []
    figures = {}
    for name in args.levels:
        try:
            level = handoff_sdc.Level(name, args)
            path = reports.get(name, os.path.join(args.signoff, name, "report.json"))
            with open(path) as file:
                report = json.load(file)
            figures[name] = report["figures"]
            stale = stale_inputs(level, report, args.corners)
            if stale:
                failures.append("%s: %s is not the file that sign-off read" % (name, ", ".join(stale)))
                continue
            for mode, _, _ in handoff_sdc.selected_modes(level, args.modes):
                for corner in args.corners:
                    own = os.path.join(args.sdc, name, handoff_sdc.sdc_name(mode, corner, args.corners))
                    common = os.path.join(args.sdc, name, "%s.sdc" % mode)
                    sdc = common if args.single or not os.path.exists(own) else own
                    level.environment(corner)
                    jobs.append((level, mode, corner, sdc))
        except (OSError, ValueError, KeyError) as error:
            failures.append("%s: %s" % (name, error))

    rows = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = pool.map(lambda job: (job, time_one(*job, args)), jobs)
        for (level, mode, corner, sdc), (slacks, faults, seconds) in results:
            failures.extend("%s %s %s: %s" % (level.name, mode, corner, fault) for fault in faults)
            for check in ("setup", "hold"):
                key = "%s_slack_%s_%s_ns" % (check, mode, corner)
                signoff = figures[level.name].get(key)
                handoff = slacks.get(check)
                if not isinstance(signoff, (int, float)):
                    failures.append("%s: no %s in the sign-off report" % (level.name, key))
                    signoff = None
                status = "FAIL" if faults else "ok"
                difference = None
                if signoff is None or handoff is None:
                    status = "FAIL"
                else:
                    difference = handoff - signoff
                    if abs(difference) > TOLERANCE_NS + 1e-9:
                        status = "FAIL"
                        failures.append("%s %s %s %s: %.6f ns with the hand-off SDC, %.6f ns at sign-off"
                                        % (level.name, mode, corner, check, handoff, signoff))
                rows.append((level.name, mode, corner, check, signoff, handoff, difference, seconds,
                             os.path.basename(sdc), status))

    def number(value, digits):
        return "-" if value is None else "%.*f" % (digits, float(value))

    print("%-9s %-7s %-15s %-5s %11s %11s %8s %6s  %-32s %s" % ("level", "mode", "corner", "check", "sign-off",
                                                               "hand-off", "diff ps", "time s", "file", "status"))
    for level, mode, corner, check, signoff, handoff, difference, seconds, sdc, status in rows:
        print("%-9s %-7s %-15s %-5s %11s %11s %8s %6.0f  %-32s %s"
              % (level, mode, corner, check, number(signoff, 6), number(handoff, 6),
                 number(None if difference is None else difference * 1000, 1), seconds, sdc, status))
    for failure in failures:
        print("FAIL %s" % failure)
    passed = sum(row[-1] == "ok" for row in rows)
    failed = len(rows) - passed
    if failures and not failed:
        failed = 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
