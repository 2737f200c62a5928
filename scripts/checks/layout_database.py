"""Layout figures of one database, in openroad -python, for layout_figures.py."""
import math
import os
import sys

import openroad
from openroad import Design, Tech

LEVEL = os.environ["LAYOUT_LEVEL"]
DATABASE = os.environ["LAYOUT_ODB"]
HALO = float(os.environ["LAYOUT_HALO"])
SPARE_PREFIX = os.environ["LAYOUT_SPARE_PREFIX"]
USED_SPARES = os.environ.get("LAYOUT_USED_SPARES", "")

UTILIZATION = (50.0, 54.0)
DECAP_SHARE = 5.0
SPARE_SHARE = 1.5
SPARE_REACH = 200.0
CHANNEL_WIDTH = 20.0
CHANNELS = (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3"))

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {DATABASE}")
block = openroad.get_db_block()


def um(value):
    return block.dbuToMicrons(value)


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def union_area(boxes):
    """Area covered by rectangles (x1, y1, x2, y2) in microns, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
                top = high
        total += covered * (right - left)
    return total


def check(name, value, limit, passed):
    shown = value if isinstance(value, str) else f"{value:.2f}"
    print(f"CHECK layout_{LEVEL}_{name} {shown} {limit} {'PASS' if passed else 'FAIL'}")


# Instances by kind: fill and decap are both CORE SPACER in this kit, so decap goes by name
macros, cells, decaps, fills, taps = [], [], [], [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif "decap" in master.getName():
        decaps.append(inst)
    elif master.isFiller():
        fills.append(inst)
    elif master.getType() == "CORE_WELLTAP":
        taps.append(inst)
    elif master.getType().startswith("CORE"):
        cells.append(inst)
unplaced = [inst for inst in cells + decaps if not inst.isPlaced()]
core = block.getCoreArea()
core_area = area(core)
cell_area = sum(area(inst.getBBox()) for inst in cells)
decap_area = sum(area(inst.getBBox()) for inst in decaps)
macro_area = sum(area(inst.getBBox()) for inst in macros)
print(f"{LEVEL}: {DATABASE}")
print(f"{LEVEL}: core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, {len(macros)} macros, {len(cells)} standard cells, "
      f"{len(decaps)} decap, {len(fills)} fill, {len(taps)} tap, {len(unplaced)} unplaced")

# Utilization as the specification defines it: standard cells over the core less macros and their keep-outs
keep_outs = []
for inst in macros:
    box = inst.getBBox()
    keep_outs.append((max(um(box.xMin()) - HALO, um(core.xMin())), max(um(box.yMin()) - HALO, um(core.yMin())),
                      min(um(box.xMax()) + HALO, um(core.xMax())), min(um(box.yMax()) + HALO, um(core.yMax()))))
free_area = core_area - union_area(keep_outs)
utilization = 100.0 * cell_area / free_area
print(f"{LEVEL}: standard cells {cell_area:.0f} um2 over {free_area:.0f} um2 "
      f"(core {core_area:.0f} um2 less {len(macros)} macros with {HALO:g} um keep-outs)")
if LEVEL == "tkp_slice":
    check("utilization_pct", utilization, f"{UTILIZATION[0]:g}..{UTILIZATION[1]:g}",
          UTILIZATION[0] <= utilization <= UTILIZATION[1])
else:
    check("utilization_pct", utilization, "none", True)

# The sign-off command's utilisation_pct: cells with signal pins, taps and macros over the core
signal_area = sum(area(inst.getBBox()) for inst in cells
                  if any(term.getSigType() not in ("POWER", "GROUND") for term in inst.getMaster().getMTerms()))
tap_area = sum(area(inst.getBBox()) for inst in taps)
check("utilisation_pct", 100.0 * (signal_area + tap_area + macro_area) / core_area, "none", True)

# Plain channels between neighbouring slices
if LEVEL == "tkp_top":
    for west_name, east_name in CHANNELS:
        west, east = block.findInst(west_name), block.findInst(east_name)
        name = f"channel_{west_name[-1]}_{east_name[-1]}_um"
        if west is None or east is None:
            check(name, "none", f"<={CHANNEL_WIDTH:g}", False)
            continue
        first, second = sorted((west.getBBox(), east.getBBox()), key=lambda box: box.xMin())
        gap = um(second.xMin() - first.xMax())
        check(name, gap, f"<={CHANNEL_WIDTH:g}", 0.0 <= gap <= CHANNEL_WIDTH)

# Decap
check("decap_share_pct", 100.0 * decap_area / cell_area if cell_area else 0.0, f">={DECAP_SHARE:g}",
      cell_area > 0 and 100.0 * decap_area / cell_area >= DECAP_SHARE)

# Spares: their share of the instances, and how far the farthest cell lies from one
# A spare's tie cell carries the spare's name with a suffix; it is not a spare of its own
# Spares that an ECO wired into the logic are no longer spares
used = set()
if USED_SPARES:
    with open(USED_SPARES) as handle:
        used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    names = {inst.getName() for inst in cells}
    unknown = sorted(used - names)
    if unknown:
        sys.exit(f"{LEVEL}: {len(unknown)} used spares are not in the database: {', '.join(unknown[:5])}")
    print(f"{LEVEL}: {len(used)} spares used by the ECO, counted out: {', '.join(sorted(used)[:8])}"
          + (" and more" if len(used) > 8 else ""))
spares = [inst for inst in cells
          if inst.getName().startswith(SPARE_PREFIX) and not inst.getMaster().getName().startswith("sg13g2_tie")
          and inst.getName() not in used]
share = 100.0 * len(spares) / len(cells) if cells else 0.0
print(f"{LEVEL}: {len(spares)} spare cells named {SPARE_PREFIX}*")
check("spare_share_pct", share, f">={SPARE_SHARE:g}", share >= SPARE_SHARE)


def centre(inst):
    box = inst.getBBox()
    return um(box.xMin() + box.xMax()) / 2.0, um(box.yMin() + box.yMax()) / 2.0


if not spares:
    check("spare_distance_um", "none", f"<={SPARE_REACH:g}", False)
else:
    bucket = 100.0
    grid = {}
    for inst in spares:
        x, y = centre(inst)
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    spread = max(um(core.dx()), um(core.dy())) / bucket + 2
    farthest, where = 0.0, None
    spare_names = {inst.getName() for inst in spares}
    for inst in cells:
        if inst.getName() in spare_names:
            continue
        x, y = centre(inst)
        column, row = int(x // bucket), int(y // bucket)
        best, ring = math.inf, 0
        # Rings of buckets outwards, until no nearer spare can lie in the next ring
        while ring <= spread and (ring - 1) * bucket < best:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for sx, sy in grid.get((i, j), ()):
                        best = min(best, math.hypot(sx - x, sy - y))
            ring += 1
        if best > farthest:
            farthest, where = best, (inst.getName(), x, y)
    if where is not None:
        print(f"{LEVEL}: farthest cell from a spare: {where[0]} at ({where[1]:.0f}, {where[2]:.0f}) um, {farthest:.1f} um")
    check("spare_distance_um", farthest, f"<={SPARE_REACH:g}", farthest <= SPARE_REACH)
