# ----------------------------------------------------------------------------
# clock_image.py : PNG of the clock trunks and trees
# ----------------------------------------------------------------------------

# Run as: $PYTHON_EXE flow/clock_image.py CLOCK_LINES_TSV PNG [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

lines_file, image_file = sys.argv[1:3]
image_width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Drawing order, colour, line width in um and cell size in um; later classes are painted on top.
classes = [
    ("tree",  0x6baed6, 0.25, 0.8, "tree builder's nets and buffers"),
    ("tap",   0xff7f0e, 0.6,  2.0, "core_clk taps"),
    ("trunk", 0xd62728, 1.2,  2.5, "core_clk trunks"),
    ("feed",  0x9400d3, 1.2,  2.5, "scan_clk feed"),
    ("mux",   0x2ca02c, 0.6,  3.0, "controller and APB clock cells"),
]
macro_colour = 0xbdbdbd
die_colour   = 0x000000

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
line_layers = {}
cell_layers = {}
for number, (name, _, _, _, _) in enumerate(classes, start=1):
    line_layers[name] = layout.layer(number, 0, name + "_lines")
    cell_layers[name] = layout.layer(number, 1, name + "_cells")
macro_layer  = layout.layer(100, 0, "macros")
die_layer    = layout.layer(101, 0, "die")
legend_layer = layout.layer(102, 0, "legend_text")

widths = {name: width for name, _, width, _, _ in classes}
sizes  = {name: size for name, _, _, size, _ in classes}

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

die = None
counts = {}
with open(lines_file) as rows:
    for row in rows:
        fields = row.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit("FAIL %s: unparsed line: %s" % (lines_file, row.rstrip()))
        kind, name = fields[0], fields[1]
        x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        if kind == "die":
            die = db.DBox(x0, y0, x1, y1)
        elif kind == "macro":
            top.shapes(macro_layer).insert(db.DBox(x0, y0, x1, y1))
        elif kind == "cell":
            half = sizes[name] / 2
            top.shapes(cell_layers[name]).insert(db.DBox(x0 - half, y0 - half, x0 + half, y0 + half))
            counts[name] = counts.get(name, 0) + 1
        elif kind == "line":
            # Manhattan lines, first along x, as the trunks run
            points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)]
            top.shapes(line_layers[name]).insert(db.DPath(points, widths[name]))
        else:
            sys.exit("FAIL %s: unknown kind %s" % (lines_file, kind))
if die is None or not counts:
    sys.exit("FAIL no die or no clock cells in %s" % lines_file)

# ----------------------------------------------------------------------------
# Legend below the die
# ----------------------------------------------------------------------------

legend = [(label, line_layers[name]) for name, _, _, _, label in classes]
legend_macro = layout.layer(103, 0, "legend_macro")
legend.append(("SRAM macros", legend_macro))
pitch_x = die.width() / 3
pitch_y = die.width() / 60.0
swatch = pitch_y * 0.6
legend_top = die.bottom - pitch_y
for index, (label, layer) in enumerate(legend):
    x = die.left + (index // 2) * pitch_x
    y = legend_top - (index % 2) * pitch_y
    top.shapes(layer).insert(db.DBox(x, y - swatch, x + swatch, y))
    top.shapes(legend_layer).insert(db.DText(label, db.DTrans(x + swatch * 1.5, y - swatch)))
top.shapes(die_layer).insert(die)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "%g" % (swatch * 1.2))
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")


def add_layer(layer, colour, dither, width=1):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.name = info.name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


add_layer(macro_layer, macro_colour, 0)
add_layer(legend_macro, macro_colour, 0)
for name, colour, _, _, _ in classes:
    add_layer(line_layers[name], colour, 0)
    add_layer(cell_layers[name], colour, 0)
add_layer(legend_layer, die_colour, 1)
add_layer(die_layer, die_colour, 1, 2)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

box = top.dbbox()
margin = die.width() * 0.01
box = db.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin)
image_height = max(1, int(round(image_width * box.height() / box.width())))
view.zoom_box(box)
view.save_image(image_file, image_width, image_height)

print("IMAGE %s %d x %d px, die %.1f x %.1f um" % (image_file, image_width, image_height, die.width(), die.height()))
for name, colour, _, _, label in classes:
    print("COLOUR  %-6s #%06x %6d cells  %s" % (name, colour, counts.get(name, 0), label))
