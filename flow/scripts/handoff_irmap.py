"""Map of a rail's static drop, drawn from the voltages that the sign-off command's solver wrote."""

import csv
import json
import math
import os
import re

import pya

design = os.environ["DESIGN"]
rail = os.environ["RAIL"]
folder = os.environ["IR_DIR"]
picture = os.environ["IR_PNG"]

with open(os.environ["SIGNOFF_REPORT"]) as handle:
    figures = json.load(handle)["figures"]
width = figures["die_width_um"]
height = figures["die_height_um"]

# The rail's own voltage, and the supply that the drop is a share of
supplies = {}
for name in os.listdir(folder):
    if name.endswith(".log"):
        with open(f"{folder}/{name}") as handle:
            found = re.search(r"^Supply voltage\s*:\s*(\S+) V", handle.read(), re.M)
        if found:
            supplies[name[:-4]] = float(found.group(1))
if rail not in supplies:
    raise RuntimeError(f"no supply voltage in {folder}/{rail}.log")
supply = supplies[rail]
nominal = max(supplies.values())

# Drop at each cell's supply pin, in mV
points = []
with open(f"{folder}/{rail}.voltage.csv") as handle:
    for row in csv.DictReader(handle):
        points.append((float(row["X location"]), float(row["Y location"]), 1000 * abs(float(row["Voltage"]) - supply),
                       row["Instance"]))
if not points:
    raise RuntimeError(f"no voltages in {folder}/{rail}.voltage.csv")
worst = max(points, key=lambda point: point[2])
mean = sum(point[2] for point in points) / len(points)

# Worst drop in each bin. Bins narrower than about two rows would show the rows' gaps as stripes.
step = max(8.0, width / 760)
columns = math.ceil(width / step)
rows = math.ceil(height / step)
grid = [None] * (columns * rows)
for x, y, drop, _ in points:
    index = min(rows - 1, max(0, int(y / step))) * columns + min(columns - 1, max(0, int(x / step)))
    if grid[index] is None or drop > grid[index]:
        grid[index] = drop
top = worst[2] if worst[2] > 0 else 1.0

# Blue for no drop to red for the worst, and white where no cell is
colors = [(0.0, 0x2040c0), (0.25, 0x20a0e0), (0.5, 0x40c040), (0.75, 0xf0c020), (1.0, 0xd02020)]
image = pya.Image(columns, rows, [0.0 if value is None else value / top for value in grid])
image.pixel_width = step
image.pixel_height = step
image.trans = pya.DCplxTrans(1, 0, False, pya.DVector(0, 0))
mapping = image.data_mapping
mapping.clear_colormap()
for value, color in colors:
    mapping.add_colormap_entry(value, color)
image.data_mapping = mapping
image.min_value = 0.0
image.max_value = 1.0
for index, value in enumerate(grid):
    image.set_mask(index % columns, index // columns, value is not None)

# Layout of the picture in pixels: the title above the die, the colour scale in mV below it
pixels = 1600
margin = 0.02 * width
per_pixel = (width + 2 * margin) / pixels
bar_top = -30 * per_pixel
bar_bottom = bar_top - 16 * per_pixel
labels = bar_bottom - 18 * per_pixel

scale = pya.Image(100, 1, [index / 99 for index in range(100)])
scale.pixel_width = width / 3 / 100
scale.pixel_height = bar_top - bar_bottom
scale.trans = pya.DCplxTrans(1, 0, False, pya.DVector(0, bar_bottom))
scale.data_mapping = mapping
scale.min_value = 0.0
scale.max_value = 1.0

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(f"{design}_{rail}_drop")
outline = layout.layer(1, 0)
cell.shapes(outline).insert(pya.DBox(0, 0, width, height))
label = layout.layer(2, 0)
title = (f"{design} {rail}: static drop, worst {worst[2]:.3f} mV ({worst[2] / nominal / 10:.3f}% of {nominal:.2f} V) "
         f"at {worst[3]} ({worst[0]:.0f}, {worst[1]:.0f}) um, mean {mean:.3f} mV, {len(points)} pins, "
         f"{step:.0f} um bins")
cell.shapes(label).insert(pya.DText(title, pya.DTrans(pya.DVector(0, height + 12 * per_pixel))))
for fraction in (0.0, 0.5, 1.0):
    cell.shapes(label).insert(pya.DText(f"{fraction * top:.3f} mV", pya.DTrans(pya.DVector(fraction * width / 3, labels))))
marker = layout.layer(3, 0)
size = 6 * per_pixel
cell.shapes(marker).insert(pya.DBox(worst[0] - size, worst[1] - size, worst[0] + size, worst[1] + size))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-color": "#000000",
                   "default-font-size": "2", "text-lazy-rendering": "false"}.items():
    view.set_config(key, value)
view.insert_image(image)
view.insert_image(scale)
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.frame_color = 0x000000
    properties.fill_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 2 if properties.source_layer == 3 else 1
    view.set_layer_properties(layers, properties)
    layers.next()

box = pya.DBox(-margin, labels - 10 * per_pixel, width + margin, height + 36 * per_pixel)
view.zoom_box(box)
view.save_image(picture, pixels, round(box.height() / per_pixel))

print(f"{design} {rail}: {len(points)} supply pins from {folder}/{rail}.voltage.csv at {supply:.3f} V")
print(f"worst drop {worst[2]:.3f} mV at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f}) um")
print(f"mean drop {mean:.3f} mV")
print(f"map {picture}: {columns} x {rows} bins of {step:.1f} um, worst drop in each bin, colour scale 0 to {top:.3f} mV")
