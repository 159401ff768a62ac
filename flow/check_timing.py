#!/usr/bin/env python3
"""Fail unless every named clock is in a nextpnr report, meets its constraint and has no hold violation."""
import argparse
import json
import os
import re
import sys


class CheckError(Exception):
    pass


ROUTED = re.compile(r"^Info: (Routing complete\.|Router[12] time )")
FINISHED = "Info: Program finished normally."
CLOCK_FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': (-?[0-9.]+) MHz "
                        r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
PAIR_FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for\s+(posedge|negedge) (\S+)\s+-> "
                       r"(posedge|negedge) (\S+)\s*: (-?[0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):$")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '(?:posedge |negedge )?([^']+)'|path '([^']+)' -> '(?:posedge |negedge )?([^']+)'):$")
SEGMENT = re.compile(r"^Info:\s+(clk-to-clk|clk-skew|clk-to-q|routing|logic|source|setup|hold)\s+"
                     r"(-?[0-9.]+)\s+(-?[0-9.]+)\s")
SEGMENT_HEADER = re.compile(r"^Info:\s+type\s+curr\s+total\s+name$")
CONTINUATION = re.compile(r"^Info:\s{10,}\S")
PATH_SUMMARY = re.compile(r"^Info: -?[0-9.]+ ns logic, -?[0-9.]+ ns routing$")
HOLD_END = re.compile(r"^(?:Info|Warning|ERROR): (Max frequency for|No Fmax available)")


def clock_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


# LOG
# nextpnr writes its hold result only to the log, and only when there are
# violations, so the log must hold a complete routed analysis for a clean
# result to count.
def routed_analysis(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError("cannot read the nextpnr log %s: %s" % (path, error.strerror))
    starts = [index for index, text in enumerate(lines) if ROUTED.match(text)]
    if not starts:
        raise CheckError("%s has no routed timing analysis (no 'Routing complete')" % path)
    section = lines[starts[-1]:]
    if FINISHED not in section:
        raise CheckError("%s ends before 'Program finished normally'" % path)
    if not any(CLOCK_FMAX.match(text) or "No Fmax available" in text for text in section):
        raise CheckError("%s has no clock results after routing" % path)
    return section


def hold_violations(section, path):
    """Every hold path that the log lists, as (capture clock, slack), and the total count."""
    counts = [index for index, text in enumerate(section) if HOLD_COUNT.match(text)]
    if not counts:
        if any("Hold/min time violation" in text for text in section):
            raise CheckError("%s names a hold violation without its count line" % path)
        return [], 0
    if len(counts) > 1:
        raise CheckError("%s has %d hold sections after routing" % (path, len(counts)))
    total = int(HOLD_COUNT.match(section[counts[0]]).group(1))

    paths = []
    current = None
    for text in section[counts[0] + 1:]:
        if HOLD_END.match(text):
            break
        header = HOLD_PATH.match(text)
        segment = SEGMENT.match(text)
        if header:
            if current is not None and current[1] is None:
                raise CheckError("%s: hold path into %s has no hold line" % (path, current[0]))
            current = [clock_name(header.group(1) or header.group(3)), None]
            paths.append(current)
        elif segment and current is not None:
            if segment.group(1) == "hold":
                current[1] = float(segment.group(3))
        elif text.strip() == "" or SEGMENT_HEADER.match(text) or CONTINUATION.match(text) \
                or PATH_SUMMARY.match(text):
            continue
        else:
            raise CheckError("%s: unparsed line in the hold section: %s" % (path, text))
    if paths and paths[-1][1] is None:
        raise CheckError("%s: hold path into %s has no hold line" % (path, paths[-1][0]))
    if len(paths) != min(total, 10):
        raise CheckError("%s reports %d hold violations but lists %d paths" % (path, total, len(paths)))
    return [tuple(entry) for entry in paths], total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("clocks", nargs="+", metavar="CLOCK[=MHZ]",
                        help="expected clock, with the specification's frequency where given")
    parser.add_argument("--log", help="nextpnr --log of the same run (default: the report's name with report "
                        "changed to pnr and .json to .log, else pnr.log beside the report)")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (arguments.report, error))
    if "fmax" not in report:
        raise CheckError("no fmax section in %s" % arguments.report)

    log = arguments.log
    if log is None:
        folder, name = os.path.split(arguments.report)
        candidates = [os.path.join(folder, re.sub(r"\.json$", ".log", name.replace("report", "pnr"))),
                      os.path.join(folder, "pnr.log")]
        log = next((candidate for candidate in candidates if os.path.exists(candidate)), None)
        if log is None:
            raise CheckError("no nextpnr log beside %s, give it with --log" % arguments.report)
    section = routed_analysis(log)

    # SAME RUN
    fmax = {clock_name(net): figures for net, figures in report["fmax"].items()}
    logged = {}
    for text in section:
        match = CLOCK_FMAX.match(text)
        if match:
            logged[clock_name(match.group(1))] = float(match.group(2))
    for clock, figures in fmax.items():
        if clock not in logged or abs(logged[clock] - figures["achieved"]) > 0.006:
            raise CheckError("%s and %s are not from the same run (clock %s)" % (log, arguments.report, clock))

    # SETUP
    failures = 0
    # A clock given as NAME=MHZ must also carry exactly that constraint, so an
    # eased FREQUENCY line cannot pass
    required = {}
    for argument in arguments.clocks:
        clock, _, frequency = argument.partition("=")
        required[clock] = float(frequency) if frequency else None
    for clock in required:
        if clock not in fmax:
            print("FAIL %-28s missing from the report" % clock)
            failures += 1
            continue
        achieved = fmax[clock]["achieved"]
        constraint = fmax[clock]["constraint"]
        verdict = "pass" if achieved >= constraint else "FAIL"
        if required[clock] is not None and abs(constraint - required[clock]) > 0.02:
            print("FAIL %-28s constrained at %.2f MHz, the specification gives %.2f MHz"
                  % (clock, constraint, required[clock]))
            failures += 1
        failures += verdict == "FAIL"
        slack = 1000.0 / constraint - 1000.0 / achieved
        print("%s %-28s %8.2f MHz against %8.2f MHz, setup slack %7.2f ns"
              % (verdict, clock, achieved, constraint, slack))

    for clock in sorted(set(fmax) - set(required)):
        print("FAIL %-28s in the report but not expected" % clock)
        failures += 1

    # Related clocks (one source through logic) get a path check of their own
    for text in section:
        match = PAIR_FMAX.match(text)
        if match and match.group(6) == "FAIL":
            print("FAIL %s -> %s between related clocks: %s MHz against %s MHz"
                  % (clock_name(match.group(2)), clock_name(match.group(4)), match.group(5), match.group(7)))
            failures += 1

    # HOLD
    paths, total = hold_violations(section, log)
    listed = {}
    for clock, slack in paths:
        listed.setdefault(clock, []).append(slack)
    for clock in required:
        if clock in listed:
            print("FAIL %-28s hold: %d violations listed, worst hold slack %.2f ns"
                  % (clock, len(listed[clock]), min(listed[clock])))
            failures += 1
        elif total > len(paths):
            print("FAIL %-28s hold: not known, the log lists %d of %d violations" % (clock, len(paths), total))
            failures += 1
        else:
            print("pass %-28s hold: no min-delay violation after routing" % clock)
    for clock in sorted(set(listed) - set(required)):
        print("FAIL %-28s hold: %d violations on a clock that is not expected" % (clock, len(listed[clock])))
        failures += 1
    print("check_timing: %d hold violations in %s" % (total, log))

    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("check_timing: FAIL %s" % error)
        sys.exit(2)
