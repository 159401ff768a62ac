#!/usr/bin/env python3
"""Checks a placed netlist: every TMR copy in its own band, never two copies in one band."""

import json
import re
import sys

sys.path.insert(0, "flow")
STRIPE, COPIES = 6, ("copy_a", "copy_b", "copy_c")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_tmr_placement.py ROUTED_JSON")
    with open(sys.argv[1]) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    location = re.compile(r"X(\d+)/Y(\d+)/")
    copy_net = re.compile(r"^(.*)\.copy_[abc](\[\d+\])?$")
    net_of = {}
    for net, entry in module.get("netnames", {}).items():
        for bit in entry.get("bits", []):
            if copy_net.match(net):
                net_of[bit] = net
    placed = {copy: [] for copy in COPIES}
    groups = {}
    for name, cell in module["cells"].items():
        copy = cell.get("attributes", {}).get("tmr_copy")
        if cell["type"] != "TRELLIS_FF" or copy is None:
            continue
        match = location.match(cell["attributes"].get("NEXTPNR_BEL", ""))
        if not match:
            sys.exit("check_tmr_placement: %s is not placed" % name)
        row = int(match.group(2))
        placed["copy_" + copy.strip('"')].append((name, row))
        output = cell.get("connections", {}).get("Q", [None])[0]
        register = copy_net.match(net_of.get(output, name + ".copy_a"))
        groups.setdefault(register.group(1) if register else name, set()).add(row // (STRIPE * len(COPIES)))
    errors = 0
    for index, copy in enumerate(COPIES):
        if not placed[copy]:
            print("check_tmr_placement: no flip-flop of %s" % copy)
            errors += 1
        for name, row in placed[copy]:
            if (row // STRIPE) % 3 != index:
                print("check_tmr_placement: %s of %s in row %d, band of %s" % (name, copy, row, COPIES[(row // STRIPE) % 3]))
                errors += 1
    # The copies of one register share a group of three bands, so a voter
    # reads copies at most three bands apart
    split = sorted(register for register, used in groups.items() if len(used) > 1)
    for register in split:
        print("check_tmr_placement: %s has copies in groups %s" % (register, sorted(groups[register])))
    errors += len(split)
    print("check_tmr_placement: %s, %d registers, %d errors"
          % (", ".join("%s %d" % (c, len(placed[c])) for c in COPIES), len(groups), errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
