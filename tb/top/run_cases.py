#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

LATENCY = re.compile(r"latency, last tower bit in to first object bit out: ([0-9.]+) to ([0-9.]+) ns")
OUTPUT_BIT_NS = 10.0 / 3.0


def case_keys(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if "=" in line:
                key, value = line.split("=", 1)
                keys[key.strip()] = value.strip()
    return keys


# Each listed miss is a block of four lines, case, errors, first and reason,
# and must fail with exactly that error count and first error
MISS_KEYS = ("case", "errors", "first", "reason")


def read_known_misses(path):
    entries = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            key, equals, value = text.partition("=")
            key, value = key.strip(), value.strip()
            if not equals or key not in MISS_KEYS or not value:
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, text))
            if key == "case":
                entries.append({"line": number})
            elif not entries:
                raise ValueError("%s:%d: %s before the first case" % (path, number, key))
            if key in entries[-1]:
                raise ValueError("%s:%d: second %s in one entry" % (path, number, key))
            entries[-1][key] = value
    known = {}
    for entry in entries:
        missing = [key for key in MISS_KEYS if key not in entry]
        if missing:
            raise ValueError("%s:%d: known miss %s has no %s" % (path, entry["line"], entry["case"], " or ".join(missing)))
        if not entry["errors"].isdigit() or int(entry["errors"]) < 1:
            raise ValueError("%s:%d: known miss %s: errors must be a count of 1 or more, not %s"
                             % (path, entry["line"], entry["case"], entry["errors"]))
        if entry["case"] in known:
            raise ValueError("%s:%d: known miss %s is listed twice" % (path, entry["line"], entry["case"]))
        entry["errors"] = int(entry["errors"])
        known[entry["case"]] = entry
    return known


def run_case(binary, path, log_dir, timeout, seed, flip):
    keys = case_keys(path)
    suffix = {"output": "_flipped", "packet": "_packet_flipped"}.get(flip, "")
    name = keys.get("name", os.path.basename(path)) + suffix
    log_path = os.path.join(log_dir, name + ".log")
    seed = int(keys.get("sim_seed", seed))
    command = [binary, path, "+verilator+seed+%d" % seed, "+verilator+rand+reset+2"]
    if flip == "output":
        command.append("--flip-output-bit")
    if flip == "packet":
        command.append("--flip-packet-byte")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write("cannot start %s: %s\n" % (binary, error))
            code = -1
    elapsed = time.time() - start
    with open(log_path) as log:
        text = log.read()
    verdict = [line for line in text.splitlines() if line.startswith(("PASS ", "FAIL "))]
    latency = LATENCY.search(text)
    if code is None:
        return name, False, "timed out after %d s" % timeout, elapsed, None, keys
    if not verdict:
        return name, False, "no verdict, exit code %s (see %s)" % (code, log_path), elapsed, None, keys
    line = verdict[-1]
    passed = line.startswith("PASS ") and code == 0
    # An assertion in the design fails the case even when every frame matched
    assertions = [l for l in text.splitlines() if l.startswith(("ERROR", "%Error", "%Warning"))]
    if assertions:
        passed = False
        line = "%s; %d design assertion messages, first: %s" % (line, len(assertions), assertions[0])
    if line.startswith("PASS ") and code != 0:
        line = "FAIL %s: exit code %d after a pass line" % (name, code)
    elif line.startswith("FAIL ") and code != 1:
        line = "%s; exit code %d" % (line, code)
    if flip == "output":
        # The corrupted run must fail on exactly that word and nothing else
        caught = code == 1 and re.search(r": 1 errors, first: event \d+ word 5: got", line) is not None
        detail = "corrupted word caught" if caught else "corrupted word not caught as the only error: " + line
        return name, caught, detail, elapsed, None, {}
    if flip == "packet":
        # One decoded payload byte flipped: the FCS and that byte, and nothing else
        caught = (code == 1 and re.search(r": 2 errors, first: readout: packet at \d+ ns: FCS wrong", line) is not None
                  and re.search(r"1 bytes differ, first tower word 300 ", text) is not None)
        detail = "corrupted packet byte caught" if caught else "corrupted packet byte not caught as the only error: " + line
        return name, caught, detail, elapsed, None, {}
    figures = (float(latency.group(1)), float(latency.group(2))) if latency else None
    # A verdict under another name keeps its whole line, so that it never matches a listed miss
    for prefix in ("PASS %s: " % name, "FAIL %s: " % name):
        if line.startswith(prefix):
            line = line[len(prefix):]
    return name, passed, line, elapsed, figures, keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--flip", action="append", default=[],
                        help="also run this case with one captured bit corrupted; it must fail")
    parser.add_argument("--flip-packet", action="append", default=[],
                        help="also run this case with one decoded packet byte corrupted; it must fail")
    parser.add_argument("--known-misses",
                        help="file of cases that fail for a listed reason, each with its expected error count and first error")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    known = {}
    if arguments.known_misses:
        try:
            known = read_known_misses(arguments.known_misses)
        except (OSError, ValueError) as error:
            print("FAIL setup: %s" % error)
            print("0 passed, 1 failed")
            return 1
    names = set(case_keys(path).get("name", os.path.basename(path)) for path in arguments.cases
                if os.path.isfile(path))
    for name in sorted(set(known) - names):
        print("FAIL setup: known miss %s is not among the cases run" % name)
        print("0 passed, 1 failed")
        return 1

    os.makedirs(arguments.logs, exist_ok=True)
    passed = failed = 0
    if not arguments.cases or not os.access(arguments.binary, os.X_OK):
        print("FAIL setup: no cases or no testbench binary at %s" % arguments.binary)
        print("0 passed, 1 failed")
        return 1

    results = []
    misses = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, arguments.binary, path, arguments.logs, arguments.timeout, 1 + index, None)
                   for index, path in enumerate(arguments.cases)]
        futures += [pool.submit(run_case, arguments.binary, path, arguments.logs, arguments.timeout, 1, "output")
                    for path in arguments.flip]
        futures += [pool.submit(run_case, arguments.binary, path, arguments.logs, arguments.timeout, 1, "packet")
                    for path in arguments.flip_packet]
        for future in concurrent.futures.as_completed(futures):
            name, ok, detail, elapsed, figures, keys = future.result()
            results.append((name, ok, figures, keys))
            if name in known:
                miss = known[name]
                expected = "%d errors, first: %s" % (miss["errors"], miss["first"])
                if detail.strip() == expected and not ok:
                    print("MISS %s (%.0f s): fails as listed, %d errors, first: %s; reason: %s"
                          % (name, elapsed, miss["errors"], miss["first"], miss["reason"]), flush=True)
                    misses += 1
                    continue
                detail = "listed as a known miss with %d errors, first: %s; this run %s: %s" % (
                    miss["errors"], miss["first"], "passed" if ok else "failed", detail)
                ok = False
            print("%s %s (%.0f s): %s" % ("PASS" if ok else "FAIL", name, elapsed, detail), flush=True)
            if ok:
                passed += 1
            else:
                failed += 1

    # Runs of one latency group must agree to one output bit
    groups = {}
    for name, ok, figures, keys in results:
        if "latency_group" in keys:
            groups.setdefault(keys["latency_group"], []).append((name, ok, figures))
    for group, members in sorted(groups.items()):
        figures = [f for _, ok, f in members if ok and f]
        if len(figures) != len(members) or len(members) < 2:
            print("FAIL %s: %d of %d runs gave a latency" % (group, len(figures), len(members)))
            failed += 1
            continue
        low = min(f[0] for f in figures)
        high = max(f[1] for f in figures)
        if high - low > OUTPUT_BIT_NS + 0.05:
            print("FAIL %s: latencies %.3f to %.3f ns differ by more than one output bit" % (group, low, high))
            failed += 1
        else:
            print("PASS %s: latencies of %s agree, %.3f to %.3f ns"
                  % (group, ", ".join(n for n, _, _ in members), low, high))
            passed += 1

    if misses:
        print("%d known misses ran and failed as listed in %s" % (misses, arguments.known_misses))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
