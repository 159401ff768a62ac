# Moves one copy_a flip-flop of a placed probe three bands down, into copy a's
# band of the next group, which the placement check must refuse.
import json
import re
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
module = next(iter(design["modules"].values()))
for name, cell in sorted(module["cells"].items()):
    if cell["type"] == "TRELLIS_FF" and cell.get("attributes", {}).get("tmr_copy", "").strip('"') == "a":
        bel = cell["attributes"]["NEXTPNR_BEL"]
        row = int(re.match(r"X\d+/Y(\d+)/", bel).group(1))
        cell["attributes"]["NEXTPNR_BEL"] = re.sub(r"/Y\d+/", "/Y%d/" % (row + 18), bel, count=1)
        break
else:
    sys.exit("move_copy: no copy_a flip-flop")
with open(sys.argv[2], "w") as handle:
    json.dump(design, handle)
