#!/usr/bin/env python3
import os
import signal
import sys
import time

# Stands in for the top-level bench: prints the lines its case file gives and
# ends as told, so that the runner's verdicts can be checked in a second
keys = {}
with open(sys.argv[1]) as handle:
    for line in handle:
        key, equals, value = line.partition("=")
        if equals:
            keys[key.strip()] = value.strip()

print("case %s" % keys["name"], flush=True)
if "message" in keys:
    print(keys["message"], flush=True)
time.sleep(float(keys.get("sleep", 0)))
if "verdict" in keys:
    print(keys["verdict"], flush=True)
if "signal" in keys:
    os.kill(os.getpid(), getattr(signal, keys["signal"]))
sys.exit(int(keys.get("exit", 0)))
