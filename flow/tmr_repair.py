# nextpnr-ecp5 pre-route script: moves every TMR flip-flop that placement
# left outside its band back into it. The annealing refinement checks the
# region of the cell it moves but not of the cell it swaps out of the way, so
# about one in ten triplicated flip-flops ended outside its band (runs/full,
# run 18). Only single flip-flops are moved. Where no free legal bel is
# left in the band, the flip-flop swaps places with an untriplicated single
# flip-flop of the band, or that flip-flop moves out of the band to make
# room. A misplaced cell of a cluster, or one that finds none of these,
# stops the run.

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
if left != len(stuck):
    raise RuntimeError("tmr_repair: %d flip-flops left outside their band, %d expected" % (left, len(stuck)))
if others:
    raise RuntimeError("tmr_repair: %d cells of triplicated clusters outside their band: %s"
                       % (len(others), ", ".join(others[:10])))
if stuck:
    raise RuntimeError("tmr_repair: no legal place in the band for %d flip-flops: %s"
                       % (len(stuck), ", ".join(stuck[:10])))
