# Moves one triplicated cell of a placed probe by a number of rows and
# columns, which the placement check must refuse. By default the first copy_a
# flip-flop moves 36 columns right, into a band of copy a outside its set's
# window. With a pattern, the first cell whose name or output net
# matches it moves instead.
import json
import re
import sys

if len(sys.argv) not in (3, 6):
    sys.exit("usage: move_copy.py PLACED_JSON MOVED_JSON [NET_PATTERN ROWS COLUMNS]")
pattern = re.compile(sys.argv[3]) if len(sys.argv) == 6 else None
rows = int(sys.argv[4]) if len(sys.argv) == 6 else 0
columns = int(sys.argv[5]) if len(sys.argv) == 6 else 36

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
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        column, row = int(match.group(1)), int(match.group(2))
        cell["attributes"]["NEXTPNR_BEL"] = "X%d/Y%d/%s" % (column + columns, row + rows, bel[match.end():])
        print("move_copy: %s from X%d/Y%d to X%d/Y%d" % (name, column, row, column + columns, row + rows))
        break
else:
    sys.exit("move_copy: no cell to move")
with open(sys.argv[2], "w") as handle:
    json.dump(design, handle)
