#!/usr/bin/env python3
"""Prepare a placed netlist for a routing run of its own: its settings and its clock constraints."""
import argparse
import json
import re
import sys

# nextpnr keeps the placement run's settings in the netlist and lets them
# override the command line, so the router and the allow-fail setting are
# written into the netlist here. A netlist loaded with --no-pack has also
# lost the constraints that packing set or derived, so every clock of the
# placement log is constrained again by net name, on the net and on the
# global net that carries it.
GIVEN = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)$")


def fail(message):
    sys.exit("route_setup: " + message)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("log", help="nextpnr log of the placement")
parser.add_argument("placed", help="placed netlist that nextpnr wrote")
parser.add_argument("netlist", help="netlist to write for routing")
parser.add_argument("lpf", help="clock constraints to write for routing")
parser.add_argument("--router", required=True, choices=("router1", "router2"))
parser.add_argument("--allow-fail", action="store_true", help="keep nextpnr's timing-allow-fail setting")
parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                    help="a router setting, such as router2/bbMargin/x=8")
arguments = parser.parse_args()

with open(arguments.placed) as handle:
    design = json.load(handle)
tops = [module for module in design["modules"].values() if "settings" in module]
if len(tops) != 1:
    fail("%s has %d modules with settings, not one" % (arguments.placed, len(tops)))
settings = tops[0]["settings"]
for name in ("router", "timing/allowFail", "place"):
    if name not in settings:
        fail("%s has no setting %s" % (arguments.placed, name))
settings["router"] = arguments.router
for item in arguments.setting:
    name, equals, value = item.partition("=")
    if not equals or not name.startswith(("router1/", "router2/")):
        fail("setting %r is not a router setting NAME=VALUE" % item)
    settings[name] = value
if arguments.allow_fail:
    settings["timing/allowFail"] = "1".zfill(32)
else:
    del settings["timing/allowFail"]

nets = set()
for module in design["modules"].values():
    nets.update(module.get("netnames", {}))

clocks = []
with open(arguments.log) as handle:
    for line in handle:
        line = line.rstrip("\n")
        given, derived = GIVEN.match(line), DERIVED.match(line)
        if given:
            clocks.append((given.group(1), given.group(2)))
        elif derived:
            clocks.append((derived.group(2), derived.group(1)))
if not clocks:
    fail("%s constrains no clock" % arguments.log)

lines = []
for name, frequency in clocks:
    found = [net for net in (name, name + "$TRELLIS_IO_IN", "$glbnet$" + name, "$glbnet$" + name + "$TRELLIS_IO_IN")
             if net in nets]
    if not found:
        fail("clock net %s of the placement log is not in %s" % (name, arguments.placed))
    lines += ['FREQUENCY NET "%s" %s MHZ;' % (net, frequency) for net in found]

with open(arguments.netlist, "w") as handle:
    json.dump(design, handle)
with open(arguments.lpf, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("route_setup: %s%s, %s, %d clocks on %d nets" % (arguments.router, "".join(" " + item for item in arguments.setting),
                                                       "allow-fail" if arguments.allow_fail else "no allow-fail",
                                                       len(clocks), len(lines)))
