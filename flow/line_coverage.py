#!/usr/bin/env python3
import argparse
import re
import sys

PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|initial)\b")


def read_info(path):
    lines = {}
    source = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith("SF:"):
                source = text[3:]
                lines.setdefault(source, {})
            elif text.startswith("DA:"):
                if source is None:
                    sys.exit("line-coverage: %s:%d: line count before any source file" % (path, number))
                line, count = text[3:].split(",")[:2]
                counts = lines[source]
                counts[int(line)] = max(counts.get(int(line), 0), int(count))
            elif text == "end_of_record":
                source = None
    return lines


# Verilator counts lines of procedural code only, so a file of continuous
# assignments and instances has no line points. A file with an always or
# initial block and no points was not measured.
def procedural(path):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    return PROCEDURAL.search(re.sub(r"/\*.*?\*/", "", text, flags=re.S)) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True, help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--files", required=True, help="file list of the RTL, one source a line")
    parser.add_argument("--target", type=float, required=True, help="percentage of lines that must be hit")
    arguments = parser.parse_args()

    with open(arguments.files) as handle:
        sources = [line.split("#", 1)[0].strip() for line in handle]
    sources = [source for source in sources if source]
    measured = read_info(arguments.info)

    # FILE TABLE
    found_total = hit_total = 0
    unmeasured = []
    print("%-28s %7s %7s %7s" % ("file", "lines", "hit", "%"))
    for source in sources:
        counts = measured.get(source)
        if not counts:
            if procedural(source):
                unmeasured.append(source)
                print("%-28s %7s %7s %7s" % (source, "-", "-", "none"))
            else:
                print("%-28s %7s %7s %7s" % (source, 0, 0, "no procedural code"))
            continue
        hit = sum(1 for count in counts.values() if count > 0)
        found_total += len(counts)
        hit_total += hit
        print("%-28s %7d %7d %7.1f" % (source, len(counts), hit, 100.0 * hit / len(counts)))
    if not found_total:
        print("FAIL line coverage: no line of the RTL was measured")
        return 1
    total = 100.0 * hit_total / found_total
    print("%-28s %7d %7d %7.1f" % ("total", found_total, hit_total, total))

    # VERDICT
    if unmeasured:
        print("FAIL line coverage: no line points for %s, which have procedural code" % ", ".join(unmeasured))
        return 1
    if total < arguments.target:
        print("FAIL line coverage: %.1f %% of %d lines hit, target %.0f %%" % (total, found_total, arguments.target))
        return 1
    print("PASS line coverage: %.1f %% of %d lines hit, target %.0f %%" % (total, found_total, arguments.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
