# nextpnr-ecp5 pre-route script: moves every TMR flip-flop that placement
# left outside its band back into it. The annealing refinement checks the
# region of the cell it moves but not of the cell it swaps out of the way, so
# about one in ten triplicated flip-flops ended outside its band (runs/full,
# run 18). Only single flip-flops are moved. Where no free legal bel is
# left in the band, the flip-flop swaps places with an untriplicated single
# flip-flop of the band, or that flip-flop moves out of the band to make
# room. A flip-flop that still finds no site takes its set to a neighbouring
# window. A misplaced cell of a cluster, or one that finds none of these,
# stops the run.

import os
import sys

sys.path.insert(0, "flow")
import tmr_geometry as geometry

flops_at = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        flops_at.setdefault((location.x, location.y), []).append(bel)


def attribute(cell, name):
    for item in cell.attrs:
        if item.first == name:
            return str(item.second).strip('"')
    return None


def param(cell, name):
    for item in cell.params:
        if item.first == name:
            return str(item.second).strip()
    return None


def candidates(x, y, band):
    first_x, first_y, last_x, last_y = geometry.band_rectangle(band)
    places = [(column, row) for column in range(first_x, last_x + 1) for row in range(first_y, last_y + 1)]
    for column, row in sorted(places, key=lambda place: (abs(place[0] - x) + abs(place[1] - y), place)):
        for bel in flops_at.get((column, row), []):
            yield bel


# Where every flip-flop bel of the band is taken or has the wrong control
# set, an untriplicated single flip-flop of the band moves to the nearest
# free legal bel outside the band, and the triplicated one takes its place.
def make_room(cell, old, strength, location, band):
    for bel in candidates(location.x, location.y, band):
        other = ctx.getBoundBelCell(bel)
        if other is None or other.type != "TRELLIS_FF" or attribute(other, "tmr_band") is not None:
            continue
        if param(other, "SD") == "1" or int(other.belStrength) > int(strength):
            continue
        other_strength = other.belStrength
        spot = ctx.getBelLocation(bel)
        ctx.unbindBel(bel)
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            for free in outside(spot.x, spot.y, band):
                if not ctx.checkBelAvail(free):
                    continue
                ctx.bindBel(free, other, other_strength)
                if ctx.isBelLocationValid(free, False):
                    return True
                ctx.unbindBel(free)
        ctx.unbindBel(bel)
        ctx.bindBel(bel, other, other_strength)
        ctx.bindBel(old, cell, strength)
    return False


def outside(x, y, band, reach=8):
    places = [(column, row) for column in range(x - reach, x + reach + 1) for row in range(y - reach, y + reach + 1)
              if geometry.band_at(column, row) != band]
    for column, row in sorted(places, key=lambda place: (abs(place[0] - x) + abs(place[1] - y), place)):
        for bel in flops_at.get((column, row), []):
            yield bel


moved, misplaced, stuck = 0, 0, []
for name, cell in ctx.cells:
    band = attribute(cell, "tmr_band")
    if band is None or cell.type != "TRELLIS_FF":
        continue
    band = int(band)
    old = cell.bel
    location = ctx.getBelLocation(old)
    if geometry.band_at(location.x, location.y) == band:
        continue
    misplaced += 1
    if param(cell, "SD") == "1":
        stuck.append(name + " (in a cluster)")
        continue
    strength = cell.belStrength
    done = False
    for bel in candidates(location.x, location.y, band):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            done = True
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, strength)
    if not done:
        for bel in candidates(location.x, location.y, band):
            other = ctx.getBoundBelCell(bel)
            if other is None or other.type != "TRELLIS_FF" or attribute(other, "tmr_band") is not None:
                continue
            if param(other, "SD") == "1" or int(other.belStrength) > int(strength):
                continue
            other_strength = other.belStrength
            ctx.unbindBel(bel)
            ctx.unbindBel(old)
            ctx.bindBel(bel, cell, strength)
            ctx.bindBel(old, other, other_strength)
            if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
                done = True
                break
            ctx.unbindBel(bel)
            ctx.unbindBel(old)
            ctx.bindBel(bel, other, other_strength)
            ctx.bindBel(old, cell, strength)
    if not done:
        done = make_room(cell, old, strength, location, band)
    if done:
        moved += 1
    else:
        stuck.append(name)

# NEIGHBOURING WINDOW
# A flip-flop that finds no legal site in its band takes its whole set to
# another window of three neighbouring bands that still holds the set's
# fixed cells (clusters and RAMs), nearest first. Only free legal bels are
# used there, so a failed window is undone cell by cell. A set is read from
# the netlist as the placement check reads it: copies read by one logic
# cell, directly or through logic of one copy, and a flip-flop with the one
# copy it alone follows in its clock domain.
def port_nets(cell):
    nets = []
    for port in cell.ports:                     # a comprehension cannot iterate nextpnr's port map
        nets.append((port.first, port.second.net))
    return nets


def place_set(members, bands):
    moves = []
    for name in members:
        cell = cells[name]
        old = cell.bel
        spot = ctx.getBelLocation(old)
        band = bands[copy_of[name]]
        if geometry.band_at(spot.x, spot.y) == band:
            continue
        strength = cell.belStrength
        for bel in candidates(spot.x, spot.y, band):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.unbindBel(old)
            ctx.bindBel(bel, cell, strength)
            if ctx.isBelLocationValid(bel, False):
                moves.append((name, old, strength))
                break
            ctx.unbindBel(bel)
            ctx.bindBel(old, cell, strength)
        else:
            for moved_name, moved_old, moved_strength in reversed(moves):
                moved = cells[moved_name]
                ctx.unbindBel(moved.bel)
                ctx.bindBel(moved_old, moved, moved_strength)
            return False
    for name, old, strength in moves:
        cells[name].setAttr("tmr_band", str(bands[copy_of[name]]))
    return True


rescued = 0
if stuck:
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    copy_of = {}
    for name, cell in cells.items():
        band = attribute(cell, "tmr_band")
        if band is not None:
            copy_of[name] = attribute(cell, "tmr_copy") if cell.type == "TRELLIS_FF" else None
            copy_of[name] = "copy_" + copy_of[name] if copy_of[name] else geometry.band_copy(int(band))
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

    inputs_of, clock_of = {}, {}
    for name, cell in cells.items():
        drivers = set()
        for port, net in port_nets(cell):
            if port in ("CLK", "WCK") and net is not None:
                clock_of[name] = net.name
            if net is None or net.driver.cell is None or net.driver.cell.name == name:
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
    readers = {}
    for name in copy_of:
        for other in inputs_of[name]:
            readers[other] = readers.get(other, 0) + 1
    for name, cell in cells.items():
        if name in copy_of:
            for other in inputs_of[name]:
                if other in copy_of and (cell.type != "TRELLIS_FF" or
                                         (readers[other] == 1 and clock_of.get(other) == clock_of.get(name))):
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
    members_of = {}
    for name in copy_of:
        members_of.setdefault(find(name), []).append(name)

    still = []
    for root in sorted(set(find(name.split(" ")[0]) for name in stuck if name.split(" ")[0] in copy_of)):
        members = sorted(members_of[root])
        fixed = set()
        for name in members:
            cell = cells[name]
            if cell.type != "TRELLIS_FF" or param(cell, "SD") == "1":
                spot = ctx.getBelLocation(cell.bel)
                fixed.add(geometry.band_at(spot.x, spot.y))
        spots = [ctx.getBelLocation(cells[name].bel) for name in members]
        x = sum(spot.x for spot in spots) / float(len(spots))
        y = sum(spot.y for spot in spots) / float(len(spots))
        windows = []
        for row in range(geometry.ROWS):
            for start in range(geometry.WINDOWS):
                bands = geometry.window_bands(row, start)
                if fixed <= set(bands.values()):
                    centre_x = (start + len(geometry.COPIES) / 2.0) * geometry.BAND_COLUMNS - 0.5
                    centre_y = geometry.FIRST_ROW + (row + 0.5) * geometry.BAND_ROWS - 0.5
                    windows.append((abs(centre_x - x) + abs(centre_y - y), start, bands))
        for _, _, bands in sorted(windows, key=lambda window: window[:2]):
            if place_set(members, bands):
                rescued += sum(1 for name in members if name in stuck)
                break
        else:
            still.extend(name for name in members if name in stuck)
    stuck = still + [name for name in stuck if name.split(" ")[0] not in copy_of]
    moved += rescued

left, others = 0, []
for name, cell in ctx.cells:
    band = attribute(cell, "tmr_band")
    if band is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    if geometry.band_at(location.x, location.y) == int(band):
        continue
    if cell.type == "TRELLIS_FF":
        left += 1
    else:
        others.append(name)

print("tmr_repair: %d flip-flops outside their band, %d moved, %d left outside" % (misplaced, moved, left))
if rescued:
    print("tmr_repair: %d of them moved with their sets to a neighbouring window" % rescued)

# A diagnostic run (TMR_REPAIR=diagnostic) routes with the flip-flops that
# found no site left where they are, so that the routing of a nearly banded
# placement can be measured; the placement check then fails on each of them.
if os.environ.get("TMR_REPAIR", "") == "diagnostic":
    if left or others:
        print("tmr_repair: diagnostic, %d flip-flops and %d cluster cells left outside their band" % (left, len(others)))
    left, stuck, others = 0, [], []
if left != len(stuck):
    raise RuntimeError("tmr_repair: %d flip-flops left outside their band, %d expected" % (left, len(stuck)))
if others:
    raise RuntimeError("tmr_repair: %d cells of triplicated clusters outside their band: %s"
                       % (len(others), ", ".join(others[:10])))
if stuck:
    raise RuntimeError("tmr_repair: no legal place in the band for %d flip-flops: %s"
                       % (len(stuck), ", ".join(stuck[:10])))
