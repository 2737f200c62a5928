"""Top floorplan: four slices in a row around the center strip, tables facing the matcher,
the bus strip along the south edge and the sample buffer band along the north edge."""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
import plan

design, block = plan.open_stage("2_1_floorplan.odb")
core = block.getCoreArea()


def um(name):
    return plan.microns(block, float(os.environ[name]))


def pin_x(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2


halo = float(os.environ["MACRO_HALO"])
channel = um("CHANNEL_WIDTH")
strip = um("BUS_STRIP")

# Slices 0 and 1 west of the center strip in R0, 2 and 3 east of it in MY, logic sides facing the center
slices = [plan.find_macro(block, "tkp_slice", f"u_slice{k}") for k in range(4)]
width = slices[0].getMaster().getWidth()
height = slices[0].getMaster().getHeight()
bottom = core.yMin() + strip
center_west = core.xMin() + 2 * width + channel
center_east = center_west + um("CENTER_WIDTH")
plan.place_macro(slices[0], core.xMin(), bottom, "R0")
plan.place_macro(slices[1], core.xMin() + width + channel, bottom, "R0")
plan.place_macro(slices[2], center_east, bottom, "MY")
plan.place_macro(slices[3], center_east + width + channel, bottom, "MY")

# Tables in the northern half of the center strip, pin edges facing the matcher between them
geometry = plan.find_macro(block, "RM_IHPSG13_2P_512x32_c2_bm_bist", "u_geometry_table")
likelihood = plan.find_macro(block, "RM_IHPSG13_2P_256x16_c2_bm_bist", "u_likelihood_table")
middle_x = (center_west + center_east) // 2
middle_y = (core.yMin() + core.yMax()) // 2
geometry_master = geometry.getMaster()
likelihood_master = likelihood.getMaster()
plan.place_macro(geometry, plan.snap(middle_x - geometry_master.getWidth() // 2, 10),
                 core.yMax() - geometry_master.getHeight(), "R0")
plan.place_macro(likelihood, plan.snap(middle_x - likelihood_master.getWidth() // 2, 10), middle_y, "MX")

# Samples on the north edge, each right above the slice pin that it feeds
for k, inst in enumerate(slices):
    for bterm in plan.ports(block, f"smp{k}_*"):
        pin = inst.findITerm(bterm.getName().replace(f"smp{k}_", "smp_"))
        plan.place_pin(block, bterm, "Metal4", pin_x(pin), "north")

# Each slice's scan chains right below its scan pins
for k, inst in enumerate(slices):
    for way in ("scan_in", "scan_out"):
        for chain in range(4):
            pin = inst.findITerm(f"{way}[{chain}]")
            plan.place_pin(block, block.findBTerm(f"{way}[{4 * k + chain}]"), "Metal4", pin_x(pin), "south")

# Command, trigger, clocks, resets, the top's own chains and the readout link at the center of the
# south edge, link domain on the east
south = (plan.ports(block, "cmd_*") + plan.ports(block, "trg_*")
         + plan.ports(block, "clk", "rst_n", "scan_en", "test_mode", "scan_in[16]", "scan_in[17]", "scan_in[18]",
                       "scan_out[16]", "scan_out[17]", "scan_out[18]")
         + plan.ports(block, "link_clk", "link_rst_n", "scan_in[19]", "scan_out[19]")
         + plan.ports(block, "ro_ready", "ro_valid", "ro_last", "ro_data*"))
plan.spread_pins(block, south, "Metal4", "south",
                 block.dbuToMicrons(center_west) + 150.0, block.dbuToMicrons(center_east) - 150.0)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise RuntimeError(f"ports without a pin: {unplaced}")

plan.cut_rows(design, halo)

# Each slice's reset distribution register, with the test mode gates between it and the slice, in the
# bus strip under the slice's rst_n pin. They are fixed here, so the register stands well clear of the
# gates: the scan stage swaps it for a wider scan flop.
def reset_cone(pin):
    """The register behind a slice's rst_n pin and the gates that serve this pin alone."""
    gates, waiting = [], [plan.driver(pin)]
    while waiting:
        inst = waiting.pop()
        if plan.is_flop(inst):
            return inst, gates
        gates.append(inst)
        for iterm in inst.getITerms():
            source = plan.driver(iterm) if iterm.isInputSignal() else None
            if source is not None and len(iterm.getNet().getITerms()) == 2:
                waiting.append(source)
    raise RuntimeError(f"no register drives {pin.getInst().getName()}/rst_n")


row_y = bottom - plan.microns(block, halo + 10.0)
for inst in slices:
    pin = inst.findITerm("rst_n")
    register, gates = reset_cone(pin)
    plan.place_cell(block, register, pin_x(pin) - plan.microns(block, 30.0), row_y)
    for index, gate in enumerate(gates):
        plan.place_cell(block, gate, pin_x(pin) + plan.microns(block, 5.0 * index), row_y)

# Bus strip and north band keep to their own cells during global placement
for west, east in ((core.xMin(), center_west), (center_east, core.xMax())):
    plan.blockage(block, west, core.yMin(), east, bottom)
    plan.blockage(block, west, bottom + height, east, core.yMax())

# TopMetal1 tracks at the wire's width plus its spacing
# The kit's pitch of 2.28 um is less than 1.64 um of width and 1.64 um of spacing, so wires on
# neighbouring tracks break the spacing rule. Global routing counted every track, and the
# detailed router then spent passes of 13 to 44 minutes, on one thread, on spacing markers between
# the center strip's TopMetal1 wires (runs R15 and R17). Only the top routes on TopMetal1.
layer = block.getDataBase().getTech().findLayer("TopMetal1")
odb.dbTrackGrid_destroy(block.findTrackGrid(layer))
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")

design.evalTclString("set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)")
plan.save_stage(design, "2_floorplan.odb")
