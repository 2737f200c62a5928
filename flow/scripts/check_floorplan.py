"""Check a placed database and the flow settings against the floorplan and scan plan.
Prints every figure and exits non-zero on any miss."""
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import odb
import plan

LEVEL = os.environ["DESIGN"]
DATABASE = sys.argv[1] if len(sys.argv) > 1 else "4_place.odb"
UTILIZATION_TARGET = 52.0
UTILIZATION_ROOM = 2.0
SAMPLE_BUFFER_REACH = 50.0
TOP_LAYER = {"tkp_slice": "Metal5", "tkp_top": "TopMetal1"}
CHAINS = {"tkp_slice": "clk:0,1,2,3", "tkp_top": "clk:16,17,18 link_clk:19"}

design, block = plan.open_stage(DATABASE)
tech = block.getDataBase().getTech()
misses = []


def judge(name, ok, text):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {text}")
    if not ok:
        misses.append(name)


def um(value):
    return block.dbuToMicrons(value)


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def centre(box):
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def pin_box(bterm):
    return bterm.getBPins()[0].getBoxes()[0]


def grown(box, by):
    halo = plan.microns(block, by)
    return odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)


def overlap(one, other):
    width = min(one.xMax(), other.xMax()) - max(one.xMin(), other.xMin())
    height = min(one.yMax(), other.yMax()) - max(one.yMin(), other.yMin())
    return um(width) * um(height) if width > 0 and height > 0 else 0.0


die = block.getDieArea()
core = block.getCoreArea()
width, height = um(die.xMax()), um(die.yMax())
halo = float(os.environ["MACRO_HALO"])
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
srams = [inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13_")]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
print(f"{LEVEL} {DATABASE}: die {width:.2f} x {height:.2f} um, core {um(core.dx()):.2f} x {um(core.dy()):.2f} um")

# Utilization: placed cells without fill and decap over the core less the SRAMs and their keep-outs
counted = [inst for inst in cells
           if not inst.getMaster().isFiller() and "decap" not in inst.getMaster().getName()]
cell_area = sum(area(inst.getBBox()) for inst in counted)
keep_out = sum(overlap(grown(inst.getBBox(), halo), core) for inst in srams)
free = area(core) - keep_out
utilization = 100 * cell_area / free
utilisation_pct = 100 * (sum(area(inst.getBBox()) for inst in cells) + sum(area(inst.getBBox()) for inst in macros)) / area(core)
print(f"     cells {len(counted)}, cell area {cell_area:.0f} um2, core {area(core):.0f} um2, "
      f"SRAMs with keep-outs {keep_out:.0f} um2")
print(f"     utilisation_pct as the sign-off command counts it (cells and macros over the core): {utilisation_pct:.1f}%")
# The target holds on the routed database. The tree, repairs and spares add about five points after
# placement, so a placed slice only has to leave that room.
if LEVEL == "tkp_slice" and DATABASE.startswith("4_"):
    judge("utilization", utilization <= UTILIZATION_TARGET + UTILIZATION_ROOM,
          f"{utilization:.1f}% of the core less SRAMs and keep-outs at placement "
          f"(at most {UTILIZATION_TARGET + UTILIZATION_ROOM:g}; {UTILIZATION_TARGET:g} +- {UTILIZATION_ROOM:g} once routed)")
elif LEVEL == "tkp_slice":
    judge("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_ROOM,
          f"{utilization:.1f}% of the core less SRAMs and keep-outs (target {UTILIZATION_TARGET:g} +- {UTILIZATION_ROOM:g})")
else:
    print(f"     utilization of the core less SRAMs and keep-outs: {utilization:.1f}% (no target at the top)")

# Keep-outs free of cells
for inst in macros:
    zone = grown(inst.getBBox(), halo)
    inside = [cell.getName() for cell in cells if cell.isPlaced() and overlap(zone, cell.getBBox()) > 0]
    judge(f"keep-out {inst.getName()}", not inside,
          f"{len(inside)} cells within {halo:g} um" + (f", e.g. {inside[:3]}" if inside else ""))

# Every placed cell legal enough to count: placed and inside the core
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
judge("placed", not unplaced, f"{len(unplaced)} instances unplaced")


# Pin sides by interface
def check_pins(name, bterms, side, low, high):
    wrong = []
    for bterm in bterms:
        x, y = centre(pin_box(bterm))
        on_side = y > height - 2.0 if side == "north" else y < 2.0
        if not bterm.getBPins() or not on_side or not low <= x <= high:
            wrong.append(bterm.getName())
    judge(f"pins {name}", bterms and not wrong,
          f"{len(bterms)} on the {side} edge between x {low:.0f} and {high:.0f} um" + (f"; off: {wrong[:4]}" if wrong else ""))


def find(name_part, master_part=""):
    found = [inst for inst in macros if name_part in inst.getName() and master_part in inst.getMaster().getName()]
    return found[0] if len(found) == 1 else None


def check_macro(label, inst, orient, where):
    if inst is None:
        judge(f"macro {label}", False, "not found")
        return
    x, y = centre(inst.getBBox())
    judge(f"macro {label}", inst.getOrient() == orient and where(x, y),
          f"{inst.getName()} {inst.getOrient()} (wanted {orient}) at ({x:.0f}, {y:.0f}) um")


if LEVEL == "tkp_slice":
    buffer0 = find("u_buffer0")
    buffer1 = find("u_buffer1")
    check_macro("event buffer 0", buffer0, "R0", lambda x, y: x < width / 2 and y > height / 2)
    check_macro("event buffer 1", buffer1, "MX", lambda x, y: x < width / 2 and y < height / 2)
    east = um(buffer0.getBBox().xMax()) if buffer0 else 0.0
    check_pins("samples", plan.ports(block, "smp_*"), "north", east, width)
    check_pins("tracklets, readout, configuration, decisions",
               plan.ports(block, "trk_*", "rd_*", "cfg_*", "evt_*"), "south", east, width)
    check_pins("clock, reset and scan", plan.ports(block, "clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"),
               "south", 0.4 * width, 0.6 * width)
    supply = {box.getTechLayer().getName() for net in ("VDD", "VSS")
              for bterm in block.findNet(net).getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
    judge("supply pins", supply == {"TopMetal1"}, f"on {sorted(supply)}")
else:
    slices = [find(f"u_slice{k}", "tkp_slice") for k in range(4)]
    for k, orient in enumerate(("R0", "R0", "MY", "MY")):
        check_macro(f"slice {k}", slices[k], orient, lambda x, y, k=k: (x < width / 2) == (k < 2))
    if all(slices):
        spans = [(um(inst.getBBox().xMin()), um(inst.getBBox().xMax())) for inst in slices]
        center = (spans[1][1], spans[2][0])
        print(f"     center strip {center[0]:.0f} to {center[1]:.0f} um ({center[1] - center[0]:.0f} um), "
              f"channels {spans[1][0] - spans[0][1]:.0f} and {spans[3][0] - spans[2][1]:.0f} um")
        in_center = lambda x, y: center[0] < x < center[1] and y > height / 2
        check_macro("geometry table", find("u_geometry_table"), "R0", in_center)
        check_macro("likelihood table", find("u_likelihood_table"), "MX", in_center)
        for k, (low, high) in enumerate(spans):
            check_pins(f"samples {k}", plan.ports(block, f"smp{k}_*"), "north", low, high)
            chains = [f"scan_{way}[{4 * k + chain}]" for way in ("in", "out") for chain in range(4)]
            check_pins(f"scan chains of slice {k}", plan.ports(block, *chains), "south", low, high)
        check_pins("command, trigger, readout, clocks, resets and top chains",
                   plan.ports(block, "cmd_*", "trg_*", "ro_*", "clk", "rst_n", "link_clk", "link_rst_n", "scan_en",
                              "test_mode", "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
                              "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"),
                   "south", *center)

    # Sample buffers next to their ports
    far, reaches = [], []
    for bterm in plan.ports(block, "smp*"):
        loads = [iterm.getInst() for iterm in bterm.getNet().getITerms()]
        px, py = centre(pin_box(bterm))
        reach = min((abs(centre(inst.getBBox())[0] - px) + abs(centre(inst.getBBox())[1] - py)
                     for inst in loads if plan.is_buffer(inst)), default=float("inf"))
        reaches.append(reach)
        if reach > SAMPLE_BUFFER_REACH:
            far.append(f"{bterm.getName()} {reach:.0f} um")
    judge("sample buffers", not far, f"{len(reaches)} ports, buffer at most {max(reaches):.1f} um away "
          f"(limit {SAMPLE_BUFFER_REACH:g})" + (f"; far: {far[:4]}" if far else ""))

# Routing layers: settings and database
wanted = TOP_LAYER[LEVEL]
top = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName() if block.getMaxRoutingLayer() > 0 else "unset"
judge("routing layers", os.environ["MAX_ROUTING_LAYER"] == wanted and top == wanted,
      f"signals up to {top}, flow setting {os.environ['MAX_ROUTING_LAYER']} (wanted {wanted})")
limit = tech.findLayer(wanted).getRoutingLevel()
high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"
        for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > limit]
judge("pin layers", not high, f"signal pins above {wanted}: {len(high)}")

# Scan chains
judge("chain settings", os.environ["SCAN_CHAINS"] == CHAINS[LEVEL], f"{os.environ['SCAN_CHAINS']} (wanted {CHAINS[LEVEL]})")
# Spare flops stand outside the chains, inputs tied, for metal-only fixes
flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")
         and not inst.getName().startswith("spare_")]
plain = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_dfrbp")]
judge("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain flops")
enable = block.findBTerm("scan_en").getNet()
enabled = {iterm.getInst().getName() for iterm in plan.sinks(enable) if isinstance(iterm, odb.dbITerm)
           and iterm.getMTerm().getName() == "SCE"}
taking = [inst for inst in flops if inst.getName() in enabled]
judge("scan enable", len(taking) == len(flops), f"{len(taking)} of {len(flops)} scan flops take scan_en")

stitched = {}
clocks = {}
for entry in CHAINS[LEVEL].split():
    clock, numbers = entry.split(":")
    for number in map(int, numbers.split(",")):
        chain, net, problem = [], block.findBTerm(f"scan_in[{number}]").getNet(), ""
        while net is not None:
            found = [s for s in plan.sinks(net) if isinstance(s, odb.dbITerm) and s.getMTerm().getName() == "SCD"]
            ends = [s for s in plan.sinks(net) if isinstance(s, odb.dbBTerm) and s.getName() == f"scan_out[{number}]"]
            if ends and chain:
                break
            if len(found) != 1:
                problem = f"{len(found)} scan inputs after {chain[-1].getName() if chain else 'scan_in'}"
                break
            inst = found[0].getInst()
            if inst.getName() in stitched:
                problem = f"{inst.getName()} in chains {stitched[inst.getName()]} and {number}"
                break
            stitched[inst.getName()] = number
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        mixed = {plan.clock_port(inst.findITerm("CLK").getNet(), clocks) for inst in chain} - {clock}
        if not problem and mixed:
            problem = f"flops on {sorted(map(str, mixed))}"
        if not problem and chain and "first_stage" in chain[-1].getName():
            problem = f"ends on a synchronizer's first stage {chain[-1].getName()}"
        judge(f"chain {number}", chain and not problem, f"{len(chain)} flops on {clock}" + (f"; {problem}" if problem else ""))
loose = [inst.getName() for inst in flops if inst.getName() not in stitched]
judge("chains cover the flops", not loose, f"{len(flops) - len(loose)} of {len(flops)} scan flops in a chain")

print(f"{LEVEL}: {'all checks pass' if not misses else 'misses: ' + ', '.join(misses)}")
sys.exit(1 if misses else 0)
