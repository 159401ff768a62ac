# Removes tmr_copy from the flip-flops of a placed probe whose output nets
# match a pattern, as in a netlist that leaves a triplicated structure
# unmarked. The placement check must refuse it.
import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: strip_copy.py PLACED_JSON STRIPPED_JSON NET_PATTERN")
pattern = re.compile(sys.argv[3])
with open(sys.argv[1]) as handle:
    design = json.load(handle)
module = next(iter(design["modules"].values()))
net_of = {}
for net, entry in module["netnames"].items():
    for bit in entry["bits"]:
        net_of[bit] = net
stripped = 0
for name, cell in module["cells"].items():
    if cell["type"] == "TRELLIS_FF" and pattern.search(net_of.get(cell["connections"]["Q"][0], "")):
        if cell.get("attributes", {}).pop("tmr_copy", None) is not None:
            stripped += 1
if stripped == 0:
    sys.exit("strip_copy: no flip-flop matches")
print("strip_copy: %d flip-flops" % stripped)
with open(sys.argv[2], "w") as handle:
    json.dump(design, handle)
