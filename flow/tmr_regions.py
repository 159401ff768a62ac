# nextpnr-ecp5 pre-place script: each TMR copy in its own region of the die.
# The die is cut into bands of STRIPE rows, taken three at a time: in every
# group of three bands the first holds copy a, the second copy b and the
# third copy c. A register's three copies go to one group, so a voter is
# never more than three bands from the copies it reads, and the copies still
# lie in different tiles. Each region is one rectangle, because the
# annealing refinement stalls on a region made of scattered bands.
#
# The group of a register is taken from a placement of the same netlist
# without regions (TMR_PLACEMENT, a nextpnr --write file), so that every
# register stays near the logic it serves. Without it every register goes
# to the middle group, which is meant for small probes only.

import json
import os
import re

GRID_X, GRID_Y = 126, 95
STRIPE = 6
COPIES = ("copy_a", "copy_b", "copy_c")
GROUPS = GRID_Y // (STRIPE * len(COPIES))      # rows beyond the last whole group stay free

for group in range(GROUPS):
    for index, copy in enumerate(COPIES):
        first = (group * len(COPIES) + index) * STRIPE
        ctx.createRectangularRegion("tmr_%d_%s" % (group, copy), 0, first, GRID_X - 1, first + STRIPE - 1)


def port_net(cell, name):
    for port in cell.ports:
        if port.first == name:
            return port.second.net
    return None


def param(cell, name):
    for item in cell.params:
        if item.first == name:
            return str(item.second).strip()
    return None


# COPY OF EACH FLIP-FLOP
# A tmr_reg flip-flop carries the attribute tmr_copy. Other triplicated
# flip-flops drive a net named copy_a, copy_b or copy_c. Cell names are not
# used, because nextpnr derives them from whichever net it meets first.
pattern = re.compile(r"(?:^|\.)(copy_[abc])(?:\[\d+\])?$")
copy_of = {}
register_of = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    copy = None
    for attribute in cell.attrs:
        if attribute.first == "tmr_copy":
            copy = "copy_" + str(attribute.second).strip('"')
    output = port_net(cell, "Q")
    match = pattern.search(output.name) if output is not None else None
    if copy is None:
        if match is None:
            continue
        copy = match.group(1)
    if copy not in COPIES:
        raise RuntimeError("tmr_regions: %s has an unknown copy %r" % (name, copy))
    copy_of[name] = copy
    register_of[name] = output.name[:match.start()] if match is not None else name

# GROUP OF EACH REGISTER
# The mean row of a register's flip-flops in the placement without regions
# picks the group whose middle is nearest.
placement = os.environ.get("TMR_PLACEMENT", "")
rows = {}
if placement:
    location = re.compile(r"X(\d+)/Y(\d+)/")
    with open(placement) as handle:
        placed = next(iter(json.load(handle)["modules"].values()))["cells"]
    for name in copy_of:
        cell = placed.get(name)
        match = location.match(cell["attributes"].get("NEXTPNR_BEL", "")) if cell is not None else None
        if match is None:
            raise RuntimeError("tmr_regions: %s is not placed in %s" % (name, placement))
        rows.setdefault(register_of[name], []).append(int(match.group(2)))

group_span = STRIPE * len(COPIES)
group_of_register = {}
for register in set(register_of.values()):
    if register in rows:
        mean = sum(rows[register]) / float(len(rows[register]))
        group_of_register[register] = min(GROUPS - 1, max(0, int(mean // group_span)))
    else:
        group_of_register[register] = GROUPS // 2

# CLUSTERS
# The packer puts a flip-flop in the slice of the LUT or carry cell that
# drives its DI input (SD = 1), and a carry cell is tied to its whole chain.
# The placer places such a cluster as one piece, so every cell of it gets the
# region of its triplicated flip-flops. A cluster that holds flip-flops of
# two copies cannot be placed and stops the run.
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def cluster_combs(comb_name):
    comb = cells[comb_name]
    if param(comb, "MODE") != "CCU2":
        return [comb_name]
    members, pending = set(), [comb_name]
    while pending:
        current = pending.pop()
        if current in members:
            continue
        members.add(current)
        for port_name, direction in (("FCO", "out"), ("FCI", "in")):
            net = port_net(cells[current], port_name)
            if net is None:
                continue
            if direction == "out":
                for user in net.users:
                    if user.cell.type == "TRELLIS_COMB" and user.port == "FCI":
                        pending.append(user.cell.name)
            elif net.driver.cell is not None and net.driver.cell.type == "TRELLIS_COMB":
                pending.append(net.driver.cell.name)
    return sorted(members)


def paired_flops(comb_name):
    net = port_net(cells[comb_name], "F")
    if net is None:
        return []
    flops = []
    for user in net.users:
        if user.cell.type == "TRELLIS_FF" and user.port == "DI" and param(user.cell, "SD") == "1":
            flops.append(user.cell.name)
    return flops


constraints = {}
for name, copy in sorted(copy_of.items()):
    constraints[name] = (group_of_register[register_of[name]], copy)

moved = 0
seen_combs = set()
for name, copy in sorted(copy_of.items()):
    if param(cells[name], "SD") != "1":
        continue
    driver = port_net(cells[name], "DI").driver.cell
    if driver is None or driver.type != "TRELLIS_COMB" or driver.name in seen_combs:
        continue
    combs = cluster_combs(driver.name)
    seen_combs.update(combs)
    flops = [flop for comb in combs for flop in paired_flops(comb)]
    copies = sorted(set(copy_of[flop] for flop in flops if flop in copy_of))
    if len(copies) != 1:
        raise RuntimeError("tmr_regions: one cluster holds flip-flops of %s: %s" % (copies, ", ".join(flops)))
    region = constraints[name]
    for member in combs + flops:
        if member in constraints and constraints[member] != region:
            moved += 1
        constraints[member] = region

# The region is also kept as an attribute, which tmr_repair.py reads after
# placement, because the Python API does not show a cell's region.
for name, (group, copy) in constraints.items():
    ctx.constrainCellToRegion(name, "tmr_%d_%s" % (group, copy))
    cells[name].setAttr("tmr_band", str(group * len(COPIES) + COPIES.index(copy)))

counts = {name: 0 for name in COPIES}
for copy in copy_of.values():
    counts[copy] += 1
groups = {}
for register, group in group_of_register.items():
    groups[group] = groups.get(group, 0) + 1
print("tmr_regions:", " ".join("%s=%d" % item for item in sorted(counts.items())),
      "registers per group=%s" % ",".join(str(groups.get(g, 0)) for g in range(GROUPS)),
      "cluster cells=%d" % (len(constraints) - len(copy_of)), "moved by clusters=%d" % moved,
      "placement=%s" % (placement or "none"))
if min(counts.values()) == 0 or len(set(counts.values())) != 1:
    raise RuntimeError("tmr_regions: copies missing or unequal: %r" % counts)
