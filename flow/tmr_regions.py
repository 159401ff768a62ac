# nextpnr-ecp5 pre-place script: each TMR copy in its own region of the die.
# The regions are interleaved bands of STRIPE rows, a b c a b c ... from the
# top. Whole-die thirds put a voter up to 60 rows from the copies it reads,
# which no clock met. With bands of six rows the copies of one register lie
# in different tiles and at most about twelve rows apart.

import re

GRID_X, GRID_Y = 126, 95
STRIPE = 6
COPIES = ("copy_a", "copy_b", "copy_c")


def copy_of_row(row):
    return COPIES[(row // STRIPE) % len(COPIES)]


# Every row belongs to exactly one copy, and each copy gets rows
rows = {copy: [y for y in range(GRID_Y) if copy_of_row(y) == copy] for copy in COPIES}
if sum(len(r) for r in rows.values()) != GRID_Y or min(len(r) for r in rows.values()) == 0:
    raise RuntimeError("tmr_regions: bands do not split the rows among the copies")

for copy in COPIES:
    first = rows[copy][0]
    ctx.createRectangularRegion("tmr_" + copy, 0, first, GRID_X - 1, first + STRIPE - 1)

for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    copy = copy_of_row(location.y)
    first = rows[copy][0]
    if not first <= location.y < first + STRIPE:
        ctx.addBelToRegion("tmr_" + copy, bel)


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
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    copy = None
    for attribute in cell.attrs:
        if attribute.first == "tmr_copy":
            copy = "copy_" + str(attribute.second).strip('"')
    if copy is None:
        output = port_net(cell, "Q")
        match = pattern.search(output.name) if output is not None else None
        if match is None:
            continue
        copy = match.group(1)
    if copy not in COPIES:
        raise RuntimeError("tmr_regions: %s has an unknown copy %r" % (name, copy))
    copy_of[name] = copy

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
seen_combs = set()
for name, copy in sorted(copy_of.items()):
    constraints[name] = copy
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
    for member in combs + flops:
        constraints[member] = copies[0]

for name, copy in constraints.items():
    ctx.constrainCellToRegion(name, "tmr_" + copy)

counts = {name: 0 for name in COPIES}
for copy in copy_of.values():
    counts[copy] += 1
tied = len(constraints) - len(copy_of)
print("tmr_regions:", " ".join("%s=%d" % item for item in sorted(counts.items())),
      "cluster cells=%d" % tied)
if min(counts.values()) == 0 or len(set(counts.values())) != 1:
    raise RuntimeError("tmr_regions: copies missing or unequal: %r" % counts)
