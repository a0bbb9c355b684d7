# Placement picture by unit

import sys

import klayout.db as db
import klayout.lay as lay

units_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Read the die, the units and their cells
units = []
boxes = {}
with open(units_file) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            die_width, die_height, dbu_per_micron = (int(field) for field in fields[1:4])
        elif fields[0] == "unit":
            units.append((fields[2], " ".join(fields[3:])))
            boxes[int(fields[1])] = []
        elif fields[0] == "box":
            boxes[int(fields[1])].append(db.Box(*(int(field) for field in fields[2:6])))
        else:
            sys.exit(f"draw_units: FAIL unexpected line in {units_file}: {line.strip()}")
print(f"draw_units: {sum(len(cells) for cells in boxes.values())} cells in {len(units)} units")

# Merge each unit's cells into areas
# Growing each cell by half a row before the merge joins neighbours into one
# area, so the picture shows regions rather than single cells.
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("units")
grow = dbu_per_micron * 27 // 200
for index, (color, name) in enumerate(units):
    region = db.Region(boxes[index])
    region = region.sized(grow).merged().sized(-grow)
    top.shapes(layout.layer(index + 1, 0)).insert(region)

# Outline the die and write the key above it
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.Box(0, 0, die_width, die_height))
key_top = die_height + 6 * dbu_per_micron
key_step = die_width // 4
for index, (color, name) in enumerate(units):
    x = (index % 4) * key_step
    y = key_top + (1 - index // 4) * 9 * dbu_per_micron
    top.shapes(layout.layer(index + 1, 0)).insert(db.Box(x, y, x + 5 * dbu_per_micron, y + 5 * dbu_per_micron))
    top.shapes(layout.layer(index + 1, 0)).insert(db.Text(name, x + 7 * dbu_per_micron, y + dbu_per_micron))

# Draw every unit in its colour
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("default-text-size", "5")
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (color, name) in enumerate(units):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0xa0a0a0
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 3.0
area = db.DBox(-margin, -margin, die_width / dbu_per_micron + margin, key_top / dbu_per_micron + 16.0)
view.zoom_box(area)
height = int(width * area.height() / area.width())
view.save_image(image_file, width, height)
print(f"draw_units: wrote {image_file} ({width} x {height})")
