# Pre-route script for the probe: moves one single triplicated flip-flop of the placed
# probe out of its band, as the annealing refinement can, then runs the
# repair, which must put it back.
import sys

sys.path.insert(0, "flow")
import tmr_geometry as geometry

for name, cell in ctx.cells:
    band = None
    for item in cell.attrs:
        if item.first == "tmr_band":
            band = int(str(item.second).strip('"'))
    paired = False
    for item in cell.params:
        if item.first == "SD" and str(item.second).strip() == "1":
            paired = True
    if cell.type != "TRELLIS_FF" or band is None or paired:
        continue
    here = ctx.getBelLocation(cell.bel)
    target = None
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if (ctx.getBelType(bel) == "TRELLIS_FF" and location.y == here.y
                and geometry.band_at(location.x, location.y) != band
                and abs(location.x - here.x) < 12 and ctx.checkBelAvail(bel)):
            target = bel
            break
    if target is None:
        continue
    old, strength = cell.bel, cell.belStrength
    ctx.unbindBel(old)
    ctx.bindBel(target, cell, strength)
    if ctx.isBelLocationValid(target, False):
        print("displace: %s moved from %s to %s" % (name, old, target))
        break
    ctx.unbindBel(target)
    ctx.bindBel(old, cell, strength)
else:
    raise RuntimeError("displace: no flip-flop could be moved out of its band")

exec(open("flow/tmr_repair.py").read())
