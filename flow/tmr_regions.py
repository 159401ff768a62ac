# nextpnr-ecp5 pre-place script: each TMR copy in its own region of the die.
# The rows with slices are cut into bands of STRIPE rows from FIRST_ROW down,
# taken three at a time: in every group of three bands the first holds copy
# a, the second copy b and the third copy c. The copies that one voter reads go to one group, so a voter
# is never more than three bands from them, and the copies still lie in
# different tiles. Each region is one rectangle, because the annealing
# refinement stalls on a region made of scattered bands.
#
# The group is taken from a placement of the same netlist without regions
# (TMR_PLACEMENT, a nextpnr --write file), so that every triplicated
# structure stays near the logic it serves. Without it everything goes to
# the middle group, which is meant for small probes only.

import json
import os
import re

GRID_X = 126
FIRST_ROW, LAST_ROW = 4, 93                     # slices lie in rows 2 to 93, the top two stay free
STRIPE = 6
COPIES = ("copy_a", "copy_b", "copy_c")
GROUPS = (LAST_ROW + 1 - FIRST_ROW) // (STRIPE * len(COPIES))      # rows beyond the last whole group stay free

for group in range(GROUPS):
    for index, copy in enumerate(COPIES):
        first = FIRST_ROW + (group * len(COPIES) + index) * STRIPE
        ctx.createRectangularRegion("tmr_%d_%s" % (group, copy), 0, first, GRID_X - 1, first + STRIPE - 1)


def port_nets(cell):
    nets = []
    for port in cell.ports:
        nets.append((port.first, port.second.net))
    return nets


def port_net(cell, name):
    for port, net in port_nets(cell):
        if port == name:
            return net
    return None


def param(cell, name):
    for item in cell.params:
        if item.first == name:
            return str(item.second).strip()
    return None


def attribute(cell, name):
    for item in cell.attrs:
        if item.first == name:
            return str(item.second).strip('"')
    return None


cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# COPY OF EACH CELL
# Every triplicated flip-flop carries the attribute tmr_copy. Cell and net
# names are not used, because nextpnr derives them from whichever net it
# meets first. A distributed RAM written from triplicated flip-flops is a
# copy of a triplicated memory and takes their copy, with every cell that
# the packer made of it.
copy_of = {}
for name, cell in cells.items():
    if cell.type != "TRELLIS_FF":
        continue
    copy = attribute(cell, "tmr_copy")
    if copy is None:
        continue
    if "copy_" + copy not in COPIES:
        raise RuntimeError("tmr_regions: %s has an unknown copy %r" % (name, copy))
    copy_of[name] = "copy_" + copy

RAM_PARTS = ("$DPRAM_COMB0", "$DPRAM_COMB1", "$DPRAM_COMB2", "$DPRAM_COMB3",
             "$RAMW_SLICE", "$RAMW_BLOCK0", "$RAMW_BLOCK1")
ram_cells = {}
ram_parts = []
for name, cell in cells.items():
    if cell.type != "TRELLIS_COMB" or param(cell, "MODE") != "DPRAM":
        continue
    write = port_net(cell, "WRE")
    driver = write.driver.cell if write is not None else None
    if driver is None or driver.name not in copy_of:
        continue
    base = name[:name.rindex("$DPRAM_COMB")]
    parts = [base + part for part in RAM_PARTS if base + part in cells]
    for part in parts:
        ram_cells[part] = copy_of[driver.name]
    ram_parts.append(parts)
for name, copy in ram_cells.items():
    if copy_of.get(name, copy) != copy:
        raise RuntimeError("tmr_regions: distributed RAM %s is written from two copies" % name)
    copy_of[name] = copy

# TRIPLES
# Copies read together by one logic cell (a voter) form one set, and a set
# keeps to one group. A voter may read them through a logic cell that reads
# one copy alone, for example the edge detect of a toggle synchronizer. A
# RAM joins its write register, and a flip-flop joins the one copy it alone
# follows inside its clock domain (a synchronizer chain). A copy that feeds
# several others, such as a reset bridge feeding the holds of 16 FIFOs, is
# not joined to them, so that their sets stay where their own logic is.
parent = {name: name for name in copy_of}


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def union(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[max(first, second)] = min(first, second)


for parts in ram_parts:
    for part in parts[1:]:
        union(parts[0], part)


def clock(cell):
    net = port_net(cell, "CLK") or port_net(cell, "WCK")
    return net.name if net is not None else None


CONSTANTS = ("$PACKER_VCC_NET", "$PACKER_GND_NET")
inputs_of = {}
for name, cell in cells.items():
    drivers = set()
    for port, net in port_nets(cell):
        if net is None or net.name in CONSTANTS or net.driver.cell is None or net.driver.cell.name == name:
            continue
        drivers.add(net.driver.cell.name)
    inputs_of[name] = drivers

copy_logic = {}
for name, cell in cells.items():
    drivers = inputs_of[name]
    if (cell.type == "TRELLIS_COMB" and name not in copy_of and drivers
            and all(driver in copy_of for driver in drivers)
            and len(set(copy_of[driver] for driver in drivers)) == 1):
        copy_logic[name] = drivers

copy_readers = {}
for name in copy_of:
    for other in inputs_of[name]:
        copy_readers[other] = copy_readers.get(other, 0) + 1

for name, cell in cells.items():
    if name in copy_of:
        for other in inputs_of[name]:
            if other not in copy_of:
                continue
            if name in ram_cells or (copy_readers[other] == 1 and clock(cells[other]) == clock(cell)):
                union(name, other)
    elif cell.type == "TRELLIS_COMB":
        read = set()
        for driver in inputs_of[name]:
            if driver in copy_of:
                read.add(driver)
            read.update(copy_logic.get(driver, ()))
        if len(set(copy_of[other] for other in read)) > 1:
            read = sorted(read)
            for other in read[1:]:
                union(read[0], other)

members = {}
for name in copy_of:
    members.setdefault(find(name), []).append(name)

# GROUP OF EACH SET
# The mean row of a set's cells in the placement without regions picks the
# group whose rows hold it. A group takes copies up to FILL of the
# flip-flop sites in its rows. The sets beyond that go on to the next group,
# nearest rows first, in a sweep up from the bottom group and then in one
# down from the top group. The link sides keep much of their state along the
# bottom edge, and without the limit the last group took two fifths of the
# banded cells.
FILL = 0.5
placement = os.environ.get("TMR_PLACEMENT", "")
group_span = STRIPE * len(COPIES)
mean_row = {}
if placement:
    location = re.compile(r"X(\d+)/Y(\d+)/")
    with open(placement) as handle:
        placed = next(iter(json.load(handle)["modules"].values()))["cells"]
    for root, names in members.items():
        rows = []
        for name in names:
            cell = placed.get(name)
            match = location.match(cell["attributes"].get("NEXTPNR_BEL", "")) if cell is not None else None
            if match is None:
                raise RuntimeError("tmr_regions: %s is not placed in %s" % (name, placement))
            rows.append(int(match.group(2)))
        mean_row[root] = sum(rows) / float(len(rows))
else:
    for root in members:
        mean_row[root] = FIRST_ROW + (GROUPS // 2 + 0.5) * group_span

sites = [0] * GROUPS
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        group = (ctx.getBelLocation(bel).y - FIRST_ROW) // group_span
        if 0 <= group < GROUPS:
            sites[group] += 1
limit = [FILL * count for count in sites]

wanted = {}
for root in members:
    wanted.setdefault(min(GROUPS - 1, max(0, int((mean_row[root] - FIRST_ROW) // group_span))), []).append(root)
group_of_set = {}
for order in (range(GROUPS - 1, -1, -1), range(GROUPS)):
    carried = []
    for group in order:
        pool = wanted.pop(group, []) + carried
        pool.sort(key=lambda root: mean_row[root], reverse=order[0] != 0)
        load, carried = 0, []
        for root in pool:
            if load + len(members[root]) <= limit[group] or group == order[-1]:
                load += len(members[root])
                group_of_set[root] = group
            else:
                carried.append(root)
    for root, group in group_of_set.items():
        wanted.setdefault(group, []).append(root)

# CLUSTERS
# The packer puts a flip-flop in the slice of the LUT or carry cell that
# drives its DI input (SD = 1), and a carry cell is tied to its whole chain.
# The placer places such a cluster as one piece, so every cell of it gets the
# region of its triplicated flip-flops. A cluster that holds flip-flops of
# two copies cannot be placed and stops the run.


def cluster_combs(comb_name):
    comb = cells[comb_name]
    if param(comb, "MODE") != "CCU2":
        return [comb_name]
    found, pending = set(), [comb_name]
    while pending:
        current = pending.pop()
        if current in found:
            continue
        found.add(current)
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
    return sorted(found)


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
    constraints[name] = (group_of_set[find(name)], copy)

moved = 0
seen_combs = set()
for name, copy in sorted(copy_of.items()):
    if name in ram_cells:
        combs = [name] if cells[name].type == "TRELLIS_COMB" and name not in seen_combs else []
    else:
        if param(cells[name], "SD") != "1":
            continue
        driver = port_net(cells[name], "DI").driver.cell
        if driver is None or driver.type != "TRELLIS_COMB" or driver.name in seen_combs:
            continue
        combs = cluster_combs(driver.name)
    seen_combs.update(combs)
    flops = [flop for comb in combs for flop in paired_flops(comb)]
    copies = sorted(set(copy_of[cell] for cell in combs + flops if cell in copy_of))
    if len(copies) > 1:
        raise RuntimeError("tmr_regions: one cluster holds flip-flops of %s: %s" % (copies, ", ".join(combs + flops)))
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

# SINGLE FLIP-FLOPS
# Both placers legalise the largest clusters first and a single flip-flop
# last, when the clusters of other logic already fill much of its band. The
# static legaliser then spent 30 minutes on the whole design, and gave up
# on bands of three rows. Every single triplicated flip-flop is therefore
# bound before placement, weakly, to the free site of its band nearest its
# place in the placement without regions. The placers keep a bound cell
# where it is until the annealing refinement, which may move it, and the
# repair brings back any that leave their band.
flop_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        where = ctx.getBelLocation(bel)
        flop_sites.setdefault((where.x, where.y), []).append(bel)


def band_sites(x, y, band):
    first = FIRST_ROW + band * STRIPE
    rows = sorted(range(first, first + STRIPE), key=lambda row: abs(row - y))
    for distance in range(GRID_X):
        for row in rows:
            for column in sorted(set((x - distance, x + distance))):
                for bel in flop_sites.get((column, row), []):
                    yield bel


bound, unbound = 0, []
if placement:
    for name, (group, copy) in sorted(constraints.items()):
        cell = cells[name]
        if cell.type != "TRELLIS_FF" or param(cell, "SD") == "1" or name not in placed:
            continue
        match = location.match(placed[name]["attributes"].get("NEXTPNR_BEL", ""))
        band = group * len(COPIES) + COPIES.index(copy)
        for bel in band_sites(int(match.group(1)), int(match.group(2)), band):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_WEAK)
            if ctx.isBelLocationValid(bel, False):
                bound += 1
                break
            ctx.unbindBel(bel)
        else:
            unbound.append(name)

counts = {name: 0 for name in COPIES}
for name, copy in copy_of.items():
    if name not in ram_cells:
        counts[copy] += 1
sets_per_group = [0] * GROUPS
cells_per_group = [0] * GROUPS
for root, names in members.items():
    sets_per_group[group_of_set[root]] += 1
for group, copy in constraints.values():
    cells_per_group[group] += 1
lone = sum(1 for names in members.values() if len(set(copy_of[name] for name in names)) < len(COPIES))
print("tmr_regions:", " ".join("%s=%d" % item for item in sorted(counts.items())),
      "RAM cells=%d" % len(ram_cells), "sets=%d" % len(members), "sets without every copy=%d" % lone,
      "sets per group=%s" % ",".join(str(count) for count in sets_per_group),
      "cells per group=%s" % ",".join(str(count) for count in cells_per_group),
      "cluster cells=%d" % (len(constraints) - len(copy_of)), "moved by clusters=%d" % moved,
      "bound=%d" % bound,
      "placement=%s" % (placement or "none"))
if min(counts.values()) == 0 or len(set(counts.values())) != 1:
    raise RuntimeError("tmr_regions: copies missing or unequal: %r" % counts)
if unbound:
    raise RuntimeError("tmr_regions: no free site in the band for %d flip-flops: %s"
                       % (len(unbound), ", ".join(unbound[:10])))
