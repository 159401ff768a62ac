# Moves one triplicated cell of a placed probe by a number of rows, which the
# placement check must refuse. By default the first copy_a flip-flop moves
# three bands down, into copy a's band of the next group. With a pattern, the
# first cell whose name or output net matches it moves instead.
import json
import re
import sys

if len(sys.argv) not in (3, 5):
    sys.exit("usage: move_copy.py PLACED_JSON MOVED_JSON [NET_PATTERN ROWS]")
pattern = re.compile(sys.argv[3]) if len(sys.argv) == 5 else None
rows = int(sys.argv[4]) if len(sys.argv) == 5 else 18

with open(sys.argv[1]) as handle:
    design = json.load(handle)
module = next(iter(design["modules"].values()))
net_of = {}
for net, entry in module["netnames"].items():
    for bit in entry["bits"]:
        net_of[bit] = net
for name, cell in sorted(module["cells"].items()):
    if pattern is None:
        chosen = cell["type"] == "TRELLIS_FF" and cell.get("attributes", {}).get("tmr_copy", "").strip('"') == "a"
    else:
        outputs = [port for port, direction in cell.get("port_directions", {}).items() if direction == "output"]
        nets = [net_of.get(bit, "") for port in outputs for bit in cell["connections"].get(port, [])]
        chosen = pattern.search(name) or any(pattern.search(net) for net in nets)
    if chosen:
        bel = cell["attributes"]["NEXTPNR_BEL"]
        row = int(re.match(r"X\d+/Y(\d+)/", bel).group(1))
        cell["attributes"]["NEXTPNR_BEL"] = re.sub(r"/Y\d+/", "/Y%d/" % (row + rows), bel, count=1)
        print("move_copy: %s from row %d to row %d" % (name, row, row + rows))
        break
else:
    sys.exit("move_copy: no cell to move")
with open(sys.argv[2], "w") as handle:
    json.dump(design, handle)
