# nextpnr-ecp5 pre-place script: each TMR copy in a band of its own. The
# bands are laid out in tmr_geometry.py. The copies that one voter reads form
# a set, and a set takes one window of three neighbouring bands, so that its
# voter reads copies at most two bands apart and the copies still lie in
# different tiles. Each band is one rectangular region, because the annealing
# refinement stalls on a region made of scattered pieces.
#
# The window is the free one nearest the set in a placement of the same
# netlist without regions (TMR_PLACEMENT, a nextpnr --write file), so that
# every triplicated structure stays near the logic it serves. Without it
# every set goes to the middle of the die, which is meant for small probes
# only.

import json
import os
import re
import sys

sys.path.insert(0, "flow")
import tmr_geometry as geometry

COPIES = geometry.COPIES

for band in range(geometry.ROWS * geometry.COLUMNS):
    first_x, first_y, last_x, last_y = geometry.band_rectangle(band)
    ctx.createRectangularRegion("tmr_band_%d" % band, first_x, first_y, last_x, last_y)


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
# keeps to one window. A voter may read them through a logic cell that reads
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

# CLUSTERS
# The packer puts a flip-flop in the slice of the LUT or carry cell that
# drives its DI input (SD = 1), and a carry cell is tied to its whole chain.
# The placer places such a cluster as one piece, so every cell of it takes
# the band of its triplicated flip-flops, and the sets of those flip-flops
# become one. A cluster that holds flip-flops of two copies cannot be placed
# and stops the run.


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


cluster_of = {}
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
    for member in combs + flops:
        cluster_of[member] = name
        if member in copy_of:
            union(name, member)
members = {}
for name in copy_of:
    members.setdefault(find(name), []).append(name)
cells_of_set = {root: set(names) for root, names in members.items()}
for member, name in cluster_of.items():
    cells_of_set[find(name)].add(member)

# WINDOW OF EACH SET
# A set's mean place in the placement without regions picks the nearest
# window whose bands still have room. A band takes triplicated cells up to
# FILL of its flip-flop sites, so that the logic around them still fits and
# flip-flops with different clocks, resets or enables find slices of their
# own. The largest sets choose first.
FILL = 0.4
placement = os.environ.get("TMR_PLACEMENT", "")

# With TMR_SINGLES=repair the single flip-flops are neither constrained nor
# bound, so the placement keeps the free placement's wirelength, and
# tmr_repair.py moves each into its band before routing. A band then holds
# the untriplicated flip-flops that the free placement put there as well,
# so a band takes triplicated flip-flops only up to ROOM of its sites less
# those (runs/full, run 39).
singles_by_repair = os.environ.get("TMR_SINGLES", "place") == "repair"
if os.environ.get("TMR_SINGLES", "place") not in ("place", "repair"):
    raise RuntimeError("tmr_regions: TMR_SINGLES must be place or repair")
ROOM = 0.85
location = re.compile(r"X(\d+)/Y(\d+)/")
mean_place = {}
other_flops = {}
if placement:
    with open(placement) as handle:
        placed = next(iter(json.load(handle)["modules"].values()))["cells"]
    for root, names in members.items():
        xs, ys = [], []
        for name in names:
            cell = placed.get(name)
            match = location.match(cell["attributes"].get("NEXTPNR_BEL", "")) if cell is not None else None
            if match is None:
                raise RuntimeError("tmr_regions: %s is not placed in %s" % (name, placement))
            xs.append(int(match.group(1)))
            ys.append(int(match.group(2)))
        mean_place[root] = (sum(xs) / float(len(xs)), sum(ys) / float(len(ys)))
    if singles_by_repair:
        for name, cell in placed.items():
            if cell["type"] != "TRELLIS_FF" or name in copy_of:
                continue
            match = location.match(cell["attributes"].get("NEXTPNR_BEL", ""))
            band = geometry.band_at(int(match.group(1)), int(match.group(2))) if match else None
            if band is not None:
                other_flops[band] = other_flops.get(band, 0) + 1
else:
    middle = (geometry.GRID_X / 2.0, geometry.FIRST_ROW + geometry.ROWS * geometry.BAND_ROWS / 2.0)
    for root in members:
        mean_place[root] = middle

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        where = ctx.getBelLocation(bel)
        band = geometry.band_at(where.x, where.y)
        if band is not None:
            sites[band] = sites.get(band, 0) + 1
flop_load, logic_load = {}, {}

windows = []
for row in range(geometry.ROWS):
    for start in range(geometry.WINDOWS):
        centre_x = (start + len(COPIES) / 2.0) * geometry.BAND_COLUMNS - 0.5
        centre_y = geometry.FIRST_ROW + (row + 0.5) * geometry.BAND_ROWS - 0.5
        windows.append((centre_x, centre_y, geometry.window_bands(row, start)))

band_of_set = {}
for root in sorted(members, key=lambda root: (-len(cells_of_set[root]), root)):
    need = {}
    for name in cells_of_set[root]:
        kind = "flop" if cells[name].type == "TRELLIS_FF" else "logic"
        copy = copy_of.get(name) or copy_of[cluster_of[name]]
        need[(copy, kind)] = need.get((copy, kind), 0) + 1
    x, y = mean_place[root]
    for centre_x, centre_y, bands in sorted(windows, key=lambda window: abs(window[0] - x) + abs(window[1] - y)):
        fits = True
        for (copy, kind), count in need.items():
            load = flop_load if kind == "flop" else logic_load
            if load.get(bands[copy], 0) + count > FILL * sites.get(bands[copy], 0):
                fits = False
            if (kind == "flop" and singles_by_repair and load.get(bands[copy], 0) + count
                    > ROOM * sites.get(bands[copy], 0) - other_flops.get(bands[copy], 0)):
                fits = False
        if fits:
            break
    else:
        raise RuntimeError("tmr_regions: no window has room for the set of %s" % root)
    for (copy, kind), count in need.items():
        load = flop_load if kind == "flop" else logic_load
        load[bands[copy]] = load.get(bands[copy], 0) + count
    band_of_set[root] = bands

constraints = {}
for root, names in cells_of_set.items():
    for name in names:
        copy = copy_of.get(name) or copy_of[cluster_of[name]]
        constraints[name] = band_of_set[root][copy]

# The band is also kept as an attribute, which tmr_repair.py reads after
# placement, because the Python API does not show a cell's region.
def single_flop(name):
    return cells[name].type == "TRELLIS_FF" and param(cells[name], "SD") != "1" and name not in cluster_of


for name, band in constraints.items():
    if not (singles_by_repair and single_flop(name)):
        ctx.constrainCellToRegion(name, "tmr_band_%d" % band)
    cells[name].setAttr("tmr_band", str(band))

# SINGLE FLIP-FLOPS
# Both placers legalise the largest clusters first and a single flip-flop
# last, when the clusters of other logic already fill much of its band. The
# static legaliser tries random sites around a cell's solver position, which
# ignores regions, and spent over 30 minutes on the whole design with bands
# of three rows or of three columns. Every single triplicated flip-flop is
# therefore bound before placement, weakly, to the free site of its band
# nearest its place in the placement without regions. The placers keep a
# bound cell where it is until the annealing refinement, which may move it,
# and the repair brings back any that leave their band. A flip-flop whose
# band has no legal site left for it stays unbound and is placed in its
# region.
flop_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        where = ctx.getBelLocation(bel)
        flop_sites.setdefault((where.x, where.y), []).append(bel)


def band_sites(x, y, band):
    first_x, first_y, last_x, last_y = geometry.band_rectangle(band)
    places = [(column, row) for column in range(first_x, last_x + 1) for row in range(first_y, last_y + 1)]
    for column, row in sorted(places, key=lambda place: (abs(place[0] - x) + abs(place[1] - y), place)):
        for bel in flop_sites.get((column, row), []):
            yield bel


bound, unbound = 0, []
if placement and not singles_by_repair:
    for name, band in sorted(constraints.items()):
        cell = cells[name]
        if cell.type != "TRELLIS_FF" or param(cell, "SD") == "1" or name not in placed:
            continue
        match = location.match(placed[name]["attributes"].get("NEXTPNR_BEL", ""))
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
fullest = max(max(flop_load.get(band, 0), logic_load.get(band, 0)) / float(count) for band, count in sites.items())
lone = sum(1 for names in members.values() if len(set(copy_of[name] for name in names)) < len(COPIES))
print("tmr_regions:", " ".join("%s=%d" % item for item in sorted(counts.items())),
      "RAM cells=%d" % len(ram_cells), "sets=%d" % len(members), "sets without every copy=%d" % lone,
      "bands used=%d" % len(set(constraints.values())), "fullest band=%.2f" % fullest,
      "cluster cells=%d" % (len(constraints) - len(copy_of)),
      "singles=%s" % ("repair" if singles_by_repair else "place"), "bound=%d" % bound, "unbound=%d" % len(unbound),
      "placement=%s" % (placement or "none"))
if min(counts.values()) == 0 or len(set(counts.values())) != 1:
    raise RuntimeError("tmr_regions: copies missing or unequal: %r" % counts)
