#!/usr/bin/env python3
"""Fail if a path from a triplicated copy through logic into a copy is deeper than a limit in LUTs."""
import json
import re
import sys
from collections import defaultdict


def main():
    args = sys.argv[1:]
    if len(args) < 2:
        print("usage: check_control_depth.py NETLIST.json LIMIT [--module NAME] [--top N] [--trace]")
        return 2
    path, limit = args[0], int(args[1])
    top = int(args[args.index("--top") + 1]) if "--top" in args else 10
    wanted = args[args.index("--module") + 1] if "--module" in args else ""
    netlist = json.load(open(path))
    sys.setrecursionlimit(100000)
    paths = []
    copies = 0
    for name, module in netlist["modules"].items():
        if wanted not in name:
            continue
        found, module_paths = measure_module(module)
        copies += found
        paths.extend(module_paths)
    if copies == 0:
        print(f"FAIL: no triplicated copy in {path} {wanted}")
        return 2
    paths.sort(key=lambda path: path[0], reverse=True)
    deepest = paths[0][0] if paths else 0
    histogram = defaultdict(int)
    for value, *_ in paths:
        histogram[value] += 1
    print(f"{copies} copy flip-flops, {len(paths)} copy inputs reached from a copy, deepest {deepest} levels")
    print("levels: " + ", ".join(f"{level}: {histogram[level]}" for level in sorted(histogram)))
    for value, source, target, pin, chain in paths[:top]:
        print(f"  {value}  {source} -> {target} ({pin})")
        if "--trace" in args:
            print("      " + " <- ".join(chain))
    if deepest > limit:
        print(f"FAIL: {deepest} levels from a copy to a copy, limit {limit}")
        return 1
    print(f"PASS: at most {deepest} levels from a copy to a copy, limit {limit}")
    return 0


def measure_module(module):
    """Copy count and (levels, source, target, pin, chain) for every copy input."""
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names[bit].append((name, index))

    # A LUT4 is one level, a CCU2C one level from its LUT inputs and none
    # along the carry. Only modules whose name holds NAME are read.
    copy_pattern = re.compile(r"(^|\.)copy_[abc]$")

    def is_copy(bit):
        return any(copy_pattern.search(name) for name, _ in names.get(bit, []))

    def label(bit):
        found = names.get(bit)
        if not found:
            return str(bit)
        name, index = min(found, key=lambda item: len(item[0]))
        return f"{name}[{index}]"

    driver = {}
    sinks = []
    copies = 0
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind == "LUT4":
            driver[pins["Z"][0]] = ("lut", [pins[p][0] for p in "ABCD"])
        elif kind == "CCU2C":
            lut_inputs = [pins[p][0] for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")]
            carry = pins["CIN"][0]
            for output in ("S0", "S1", "COUT"):
                driver[pins[output][0]] = ("carry", lut_inputs, carry)
        elif kind == "TRELLIS_FF":
            q = pins["Q"][0]
            if is_copy(q):
                copies += 1
                driver[q] = ("copy",)
                for pin in ("DI", "CE", "LSR", "M"):
                    if pin in pins:
                        sinks.append((cell_name, pin, pins[pin][0], label(q)))
            else:
                driver[q] = ("stop",)
    depth = {}
    origin = {}
    through = {}

    def measure(bit):
        if not isinstance(bit, int):
            return None
        if bit in depth:
            return depth[bit]
        entry = driver.get(bit)
        result, source = None, None
        if entry is None or entry[0] == "stop":
            result = None
        elif entry[0] == "copy":
            result, source = 0, bit
        else:
            depth[bit] = None   # break combinational loops
            best, step = None, None
            for inner in entry[1]:
                value = measure(inner)
                if value is not None and (best is None or value + 1 > best):
                    best, source, step = value + 1, origin.get(inner), inner
            if entry[0] == "carry":
                value = measure(entry[2])
                if value is not None and (best is None or value > best):
                    best, source, step = value, origin.get(entry[2]), entry[2]
            result = best
            through[bit] = step
        depth[bit] = result
        origin[bit] = source
        return result

    paths = []
    for cell_name, pin, bit, target in sinks:
        value = measure(bit)
        if value is not None:
            source = label(origin[bit]) if origin.get(bit) is not None else "?"
            chain, step = [], bit
            while isinstance(step, int):
                chain.append(f"{label(step)}:{depth.get(step)}")
                step = through.get(step)
            paths.append((value, source, target, pin, chain))
    return copies, paths


if __name__ == "__main__":
    sys.exit(main())
