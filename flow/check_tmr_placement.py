#!/usr/bin/env python3
"""Checks a placed netlist: every TMR copy in a band of its own, and the copies of one voter in one window of bands."""

import json
import re
import sys

import tmr_geometry as geometry

COPIES = geometry.COPIES
RAM_PARTS = ("$DPRAM_COMB0", "$DPRAM_COMB1", "$DPRAM_COMB2", "$DPRAM_COMB3",
             "$RAMW_SLICE", "$RAMW_BLOCK0", "$RAMW_BLOCK1")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_tmr_placement.py ROUTED_JSON")
    with open(sys.argv[1]) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    cells = module["cells"]
    location = re.compile(r"X(\d+)/Y(\d+)/")

    # COPIES
    # Every triplicated flip-flop carries tmr_copy, and a distributed RAM
    # written from one takes its copy.
    driver_of = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell.get("connections", {}).get(port, []):
                    driver_of[bit] = name
    copy_of = {}
    for name, cell in cells.items():
        copy = cell.get("attributes", {}).get("tmr_copy")
        if cell["type"] == "TRELLIS_FF" and copy is not None:
            copy_of[name] = "copy_" + copy.strip('"')
    flops = set(copy_of)
    errors = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB" or cell.get("parameters", {}).get("MODE") != "DPRAM":
            continue
        write = cell.get("connections", {}).get("WRE", [None])[0]
        if driver_of.get(write) not in flops:
            continue
        base = name[:name.rindex("$DPRAM_COMB")]
        for part in RAM_PARTS:
            if base + part in cells:
                if copy_of.setdefault(base + part, copy_of[driver_of[write]]) != copy_of[driver_of[write]]:
                    print("check_tmr_placement: %s is written from two copies" % (base + part))
                    errors += 1

    # UNMARKED COPIES
    # Flip-flops without tmr_copy whose outputs are named as the three copies
    # of one bit are a triplicated structure that no band holds.
    net_of = {}
    for net, entry in module.get("netnames", {}).items():
        for bit in entry.get("bits", []):
            net_of[bit] = net
    copy_name = re.compile(r"^(.*)_([abc])(\[\d+\])?$")
    unmarked = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or name in copy_of:
            continue
        match = copy_name.match(net_of.get(cell.get("connections", {}).get("Q", [None])[0], ""))
        if match:
            unmarked.setdefault((match.group(1), match.group(3)), {})[match.group(2)] = name
    for (prefix, index), letters in sorted(unmarked.items()):
        if len(letters) == len(COPIES):
            print("check_tmr_placement: %s_a%s to _c%s are flip-flops without tmr_copy"
                  % (prefix, index or "", index or ""))
            errors += 1

    # BANDS
    band_of = {}
    placed = {copy: 0 for copy in COPIES}
    for name, copy in sorted(copy_of.items()):
        match = location.match(cells[name].get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            sys.exit("check_tmr_placement: %s is not placed" % name)
        x, y = int(match.group(1)), int(match.group(2))
        band = geometry.band_at(x, y)
        band_of[name] = band
        if name in flops:
            placed[copy] += 1
        if band is None or geometry.band_copy(band) != copy:
            print("check_tmr_placement: %s of %s at X%d/Y%d, outside its bands" % (name, copy, x, y))
            errors += 1
    for copy in COPIES:
        if not placed[copy]:
            print("check_tmr_placement: no flip-flop of %s" % copy)
            errors += 1
    if len(set(placed.values())) != 1:
        print("check_tmr_placement: unequal copies %s" % placed)
        errors += 1

    # WINDOWS
    # Copies read by one voter, directly or through logic of one copy, must
    # lie in one window of three neighbouring bands, so that a voter reads
    # copies at most two bands apart. So must a RAM and its write register, and a flip-flop and
    # the one copy it alone follows inside its clock domain.
    parent = {name: name for name in copy_of}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    def clock(cell):
        connections = cell.get("connections", {})
        bits = connections.get("CLK") or connections.get("WCK")
        return bits[0] if bits else None

    for name in copy_of:
        base = name.rsplit("$", 1)[0]
        for part in RAM_PARTS:
            if base + part in copy_of and base + part != name:
                union(name, base + part)
    inputs_of = {}
    for name, cell in cells.items():
        drivers = set()
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "input":
                drivers.update(driver_of[bit] for bit in bits if driver_of.get(bit) not in (None, name))
        inputs_of[name] = drivers
    copy_logic = {}
    for name, cell in cells.items():
        drivers = inputs_of[name]
        if (cell["type"] == "TRELLIS_COMB" and name not in copy_of and drivers
                and all(driver in copy_of for driver in drivers)
                and len(set(copy_of[driver] for driver in drivers)) == 1):
            copy_logic[name] = drivers
    copy_readers = {}
    for name in copy_of:
        for other in inputs_of[name]:
            copy_readers[other] = copy_readers.get(other, 0) + 1
    for name, cell in cells.items():
        if name in copy_of:
            for other in inputs_of[name]:
                if other not in copy_of:
                    continue
                if name not in flops or (copy_readers[other] == 1 and clock(cells[other]) == clock(cell)):
                    union(name, other)
        elif cell["type"] == "TRELLIS_COMB":
            read = set()
            for driver in inputs_of[name]:
                if driver in copy_of:
                    read.add(driver)
                read.update(copy_logic.get(driver, ()))
            if len(set(copy_of[other] for other in read)) > 1:
                read = sorted(read)
                for other in read[1:]:
                    union(read[0], other)
    groups = {}
    for name, band in band_of.items():
        groups.setdefault(find(name), set()).add(band)
    split = sorted(root for root, used in groups.items() if None not in used and not geometry.same_window(used))
    for root in split:
        print("check_tmr_placement: the set of %s has copies in bands %s" % (root, sorted(groups[root])))
    errors += len(split)

    print("check_tmr_placement: %s flip-flops, %d RAM cells, %d sets, %d errors"
          % (", ".join("%s %d" % (c, placed[c]) for c in COPIES), len(copy_of) - len(flops), len(groups), errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
