#!/usr/bin/env python3
"""Fail unless every named clock is in a nextpnr report and meets its constraint."""
import json
import sys


def clock_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_timing.py REPORT.json CLOCK [CLOCK ...]")
    with open(sys.argv[1]) as report_file:
        report = json.load(report_file)
    if "fmax" not in report:
        sys.exit("FAIL: no fmax section in %s" % sys.argv[1])

    fmax = {clock_name(net): figures for net, figures in report["fmax"].items()}
    failures = 0
    # A clock given as NAME=MHZ must also carry exactly that constraint, so an
    # eased FREQUENCY line cannot pass
    required = {}
    for argument in sys.argv[2:]:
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

    sys.exit(1 if failures else 0)


main()
