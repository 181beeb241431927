# ----------------------------------------------------------------------------
# unit_image.py : PNG of the block coloured by unit
# ----------------------------------------------------------------------------

# Run as: $PYTHON_EXE flow/unit_image.py UNITS_TSV CLOCK_WIRES_TSV PNG [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

units_file, wires_file, image_file = sys.argv[1:4]
image_width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

# Units in floorplan order, from the receive side to the core side
unit_colours = [
    ("unpacker",            0x1f77b4),
    ("stream_accumulators", 0xaec7e8),
    ("tile_state",          0x17becf),
    ("record_merge",        0x9edae5),
    ("tile_fifo",           0x2ca02c),
    ("column_buffers",      0x98df8a),
    ("history",             0xff7f0e),
    ("bin_feed",            0xffbb78),
    ("projection_builder",  0x9467bd),
    ("correlator",          0xc5b0d5),
    ("decision",            0x8c564b),
    ("event_queue",         0xc49c94),
    ("crossings",           0xe377c2),
    ("apb",                 0xf7b6d2),
    ("clock_controllers",   0xbcbd22),
    ("reset_synchronizers", 0xdbdb8d),
    ("top_glue",            0x7f7f7f),
]
class_colours = [
    ("taps",       0xd9d9d9),
    ("fill",       0xf0f0f0),
    ("hold",       0x636363),
    ("repair",     0xa6a6a6),
    ("clock_tree", 0x000000),
]
macro_colour = 0x303030
wire_colour  = 0xe00000
die_colour   = 0x000000

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")

layers = {}
for number, (name, _) in enumerate(unit_colours + class_colours, start=1):
    layers[name] = layout.layer(number, 0, name)
macro_layers = {}
wire_layer   = layout.layer(101, 0, "clock_wires")
die_layer    = layout.layer(102, 0, "die")
legend_layer = layout.layer(103, 0, "legend_text")

counts = {}
macros = 0
with open(units_file) as lines:
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit("FAIL %s: unparsed line: %s" % (units_file, line.rstrip()))
        name, unit, kind = fields[0], fields[1], fields[6]
        box = db.DBox(*(float(value) for value in fields[2:6]))
        if unit not in layers:
            sys.exit("FAIL %s: instance %s has no colour for %s" % (units_file, name, unit))
        if kind == "macro":
            if unit not in macro_layers:
                macro_layers[unit] = layout.layer(200 + len(macro_layers), 0, "macros_" + unit)
            top.shapes(macro_layers[unit]).insert(box)
            macros += 1
        else:
            top.shapes(layers[unit]).insert(box)
        counts[unit] = counts.get(unit, 0) + 1

die = None
segments = 0
with open(wires_file) as lines:
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit("FAIL %s: unparsed line: %s" % (wires_file, line.rstrip()))
        box = db.DBox(*(float(value) for value in fields[2:6]))
        if fields[0] == "die":
            die = box
            continue
        top.shapes(wire_layer).insert(box)
        segments += 1
if die is None or segments == 0 or not counts:
    sys.exit("FAIL no die, no clock wires or no instances in %s and %s" % (units_file, wires_file))

# ----------------------------------------------------------------------------
# Legend below the die
# ----------------------------------------------------------------------------

# Entries in columns of four, with swatches and labels scaled to the die width
legend = [(name, colour, layers[name]) for name, colour in unit_colours + class_colours]
legend_macro = layout.layer(104, 0, "legend_macro")
legend += [("SRAM macro", macro_colour, legend_macro), ("clock wires", wire_colour, wire_layer)]
rows = 4
columns = (len(legend) + rows - 1) // rows
pitch_x = die.width() / columns
pitch_y = die.width() / 80.0
swatch = pitch_y * 0.6
legend_top = die.bottom - pitch_y
for index, (name, _, layer) in enumerate(legend):
    x = die.left + (index // rows) * pitch_x
    y = legend_top - (index % rows) * pitch_y
    top.shapes(layer).insert(db.DBox(x, y - swatch, x + swatch, y))
    top.shapes(legend_layer).insert(db.DText(name, db.DTrans(x + swatch * 1.5, y - swatch)))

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


# Later layers are painted over earlier ones, so the clock tree and its wires come last.
for name, colour in unit_colours + class_colours:
    if name != "clock_tree":
        add_layer(layers[name], colour, 0)
colours = dict(unit_colours)
for unit, layer in macro_layers.items():
    add_layer(layer, colours[unit], 5)
    add_layer(layer, macro_colour, 1, 2)
add_layer(legend_macro, macro_colour, 5, 2)
add_layer(layers["clock_tree"], dict(class_colours)["clock_tree"], 0)
add_layer(wire_layer, wire_colour, 0)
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
for name, colour in unit_colours + class_colours:
    print("COLOUR  %-20s #%06x %7d instances" % (name, colour, counts.get(name, 0)))
print("COLOUR  %-20s #%06x %7d instances, hatched in the colour of their unit" % ("SRAM macros", macro_colour, macros))
print("COLOUR  %-20s #%06x %7d segments" % ("clock wires", wire_colour, segments))
