# Close-up picture of a metal change

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Read the arguments that the make rule passes with -rd
settings = {
    "def_file": def_file,
    "base_def_file": base_def_file,
    "changes": changes,
    "png_file": png_file,
    "lef_files": lef_files.split(),
    "width": int(width),
}


# Stop with a message and a failing status
def fail(message):
    print(f"change picture: {message}")
    sys.exit(1)


# Largest window that still shows single cells and wires, in microns
largest_window = (80.0, 40.0)
margin = 3.0

# Cell, layer and label colours
cell_styles = [
    ("register", "Rewired register", "#2166d8"),
    ("buffer", "Buffer in front of D", "#8fb8f0"),
    ("spare", "Taken spare", "#d7191c"),
    ("cut", "Cut gate", "#f08a00"),
]
metal_colours = {
    "M1": "#00a8b5",
    "M2": "#1a9a3c",
    "M3": "#8e44c8",
    "M4": "#c8a000",
    "M5": "#e0559a",
    "M6": "#7a4a1e",
    "M7": "#5c6b00",
}
other_fill = "#e6e6e6"
other_frame = "#b4b4b4"
macro_fill = "#f4f4f4"

# Check that the inputs are there
for path in [settings["changes"], settings["def_file"], settings["base_def_file"], *settings["lef_files"]]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Read the change list, and take the title from its first comment line
taken = []
new_nets = []
cut_lines = []
join_lines = []
title = None
with open(settings["changes"]) as change_file:
    for number, line in enumerate(change_file, 1):
        if title is None and line.startswith("#"):
            title = line.lstrip("#").split(":")[0].strip()
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "take" and len(words) == 2:
            taken.append(words[1])
        elif words[0] == "net" and len(words) == 2:
            new_nets.append(words[1])
        elif words[0] in ("cut", "join") and len(words) == 3 and "/" in words[1]:
            instance, pin = words[1].rsplit("/", 1)
            (cut_lines if words[0] == "cut" else join_lines).append((instance, pin, words[2]))
        else:
            fail(f"{settings['changes']} line {number} is not a change: {line.strip()}")
grade = os.path.basename(settings["changes"]).split(".")[0]
if not title or grade not in title:
    title = grade
print(f"change picture: {len(taken)} taken spares, {len(cut_lines)} cuts and {len(join_lines)} joins "
      f"in {settings['changes']}")
if not taken or not cut_lines:
    fail("the change list takes no spare or cuts no pin")

# Read cell sizes, pin directions and routing layer widths from the LEF files
cell_sizes = {}
block_cells = set()
output_pins = collections.defaultdict(set)
clock_pins = collections.defaultdict(set)
layer_widths = {}
for lef_file in settings["lef_files"]:
    cell = None
    pin = None
    layer = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "LAYER" and len(words) == 2 and cell is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in layer_widths:
                layer_widths[layer] = float(words[1])
            elif words[0] == "SIZE" and cell:
                cell_sizes[cell] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and cell and pin is None and words[1] == "BLOCK":
                block_cells.add(cell)
            elif words[0] == "PIN" and cell:
                pin = words[1].replace("\\", "")
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                output_pins[cell].add(pin)
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                clock_pins[cell].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
                elif words[1] == layer:
                    layer = None
print(f"change picture: read {len(cell_sizes)} cells and {len(layer_widths)} layer widths "
      f"from {len(settings['lef_files'])} LEF files")


# Return the statements between a section's start and its END line
def section_statements(def_text, section, path):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", def_text, re.M | re.S)
    if not match:
        fail(f"no {section} section in {path}")
    return match.group(1).split(";\n")


# Map each net of a DEF file to its statement
def read_nets(def_text, path):
    nets = {}
    for statement in section_statements(def_text, "NETS", path):
        words = statement.split(None, 2)
        if len(words) >= 2 and words[0] == "-":
            nets[words[1]] = statement
    return nets


# Read the units, the die and the placed components of the changed layout
def_text = open(settings["def_file"]).read()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
if not units_match:
    fail(f"no UNITS in {settings['def_file']}")
def_units = int(units_match.group(1))

component_pattern = re.compile(
    r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
components = {}
for statement in section_statements(def_text, "COMPONENTS", settings["def_file"]):
    match = component_pattern.search(statement)
    if match:
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
nets = read_nets(def_text, settings["def_file"])
del def_text
print(f"change picture: read {len(components)} placed components and {len(nets)} nets "
      f"from {settings['def_file']}")

base_text = open(settings["base_def_file"]).read()
base_nets = read_nets(base_text, settings["base_def_file"])
del base_text
print(f"change picture: read {len(base_nets)} nets from {settings['base_def_file']}")

# Check that every instance and net the list names is there
for instance in taken + [instance for instance, _, _ in cut_lines + join_lines]:
    if instance not in components:
        fail(f"{instance} is not placed in {settings['def_file']}")
    if components[instance][0] not in cell_sizes:
        fail(f"no LEF size for {components[instance][0]}")
for net in new_nets + [net for _, _, net in join_lines]:
    if net not in nets:
        fail(f"net {net} is not in {settings['def_file']}")
for _, _, net in cut_lines:
    if net not in base_nets:
        fail(f"net {net} is not in {settings['base_def_file']}")

connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# Return the instance and pin pairs of a net statement
def connections(statement):
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE)\b", statement, maxsplit=1)[0]
    return [(instance, pin.replace("\\", "")) for instance, pin in connection_pattern.findall(head)
            if instance != "PIN"]


# Return the instances that drive a net
def net_drivers(statement):
    return [instance for instance, pin in connections(statement)
            if instance in components and pin in output_pins[components[instance][0]]]


# Find the gate that drove each cut net in the base layout
cut_gates = []
for instance, pin, net in cut_lines:
    drivers = net_drivers(base_nets[net])
    if len(drivers) != 1:
        fail(f"net {net} has {len(drivers)} drivers in {settings['base_def_file']}, not one")
    cut_gates.append(drivers[0])
    print(f"change picture: {drivers[0]} drove {net} into {instance}/{pin}")

# Find the registers behind the cut and joined pins; a buffer in front of D
# is followed to the register that it drives
registers = []
buffers = []
for instance, _, _ in cut_lines + join_lines:
    if instance in taken or instance in registers or instance in buffers:
        continue
    if clock_pins[components[instance][0]]:
        registers.append(instance)
        continue
    buffers.append(instance)
    loads = []
    for statement in nets.values():
        if f"( {instance} " not in statement or instance not in net_drivers(statement):
            continue
        loads += [load for load, _ in connections(statement)
                  if load != instance and clock_pins[components[load][0]]]
    if len(loads) != 1:
        fail(f"{instance} drives {len(loads)} registers, not one")
    if loads[0] not in registers:
        registers.append(loads[0])
    print(f"change picture: {instance} is a buffer in front of {loads[0]}")
print(f"change picture: {len(registers)} registers, {len(taken)} spares, {len(cut_gates)} cut gates, "
      f"{len(buffers)} buffers")

# Collect the nets the change touched: the list's own nets, and the nets
# that held the taken spares' inputs in the base layout
touched = list(dict.fromkeys(new_nets + [net for _, _, net in cut_lines + join_lines]))
for net, statement in base_nets.items():
    if net in touched or not any(f"( {spare} " in statement for spare in taken):
        continue
    if any(instance in taken for instance, _ in connections(statement)):
        touched.append(net)
print(f"change picture: {len(touched)} nets touched")


# Return the wires, vias and patches of a net's routing in DEF units: wires
# as (layer, width in microns, points), vias as (name, x, y), patches as
# (layer, box); a virtual point starts a new wire without joining the last
def routing(statement):
    wires = []
    vias = []
    patches = []
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not match:
        return wires, vias, patches
    body = statement[match.start():]
    for piece in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", body):
        tokens = re.findall(r"\([^)]*\)|\S+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        width = layer_widths.get(layer)
        points = []
        polylines = [points]
        last = (0, 0)
        previous = layer
        for token in tokens[1:]:
            if token == "+":
                break
            if token.startswith("("):
                values = token.strip("()").split()
                if previous == "RECT":
                    left, bottom, right, top_edge = (int(value) for value in values)
                    patches.append((layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top_edge)))
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    if previous == "VIRTUAL":
                        points = []
                        polylines.append(points)
                    points.append(last)
            elif re.fullmatch(r"\d+", token) and previous == layer and not points:
                width = int(token) / def_units
            elif token not in ("RECT", "VIRTUAL", "TAPER", "MASK", "STYLE", "TAPERRULE") and previous not in (
                    "MASK", "STYLE", "TAPERRULE"):
                vias.append((token, last[0], last[1]))
            previous = token
        for points in polylines:
            if len(points) < 2:
                continue
            if width is None:
                fail(f"no LEF width for layer {layer}")
            wires.append((layer, width, points))
    return wires, vias, patches


# Read the routing of every touched net
net_routes = {}
for net in touched:
    statement = nets.get(net)
    if statement is None:
        print(f"change picture: note, net {net} is no longer in {settings['def_file']}")
        continue
    if "NONDEFAULTRULE" in statement:
        fail(f"net {net} has a nondefault rule, whose widths are not drawn")
    wires, vias, patches = routing(statement)
    if not wires and not vias:
        if net in new_nets or any(net == joined for _, _, joined in join_lines):
            fail(f"net {net} has no routing in {settings['def_file']}")
        print(f"change picture: note, net {net} has no routing in {settings['def_file']}, "
              f"since it keeps only its driver")
        continue
    net_routes[net] = (wires, vias, patches)
    layers = sorted({layer for layer, _, _ in wires}, key=lambda name: (len(name), name))
    print(f"change picture: net {net}, {len(wires)} wires on {' '.join(layers)}, {len(vias)} vias")

unknown_layers = {layer for wires, _, _ in net_routes.values() for layer, _, _ in wires} - set(metal_colours)
if unknown_layers:
    fail(f"no colour for layer {', '.join(sorted(unknown_layers))}")


# Return the placed box of an instance
def placed_box(name):
    master, x, y, orient = components[name]
    cell_width, cell_height = cell_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return db.Box(x, y, x + round(cell_width * def_units), y + round(cell_height * def_units))


# Size the window around the cells and wires of the change
window = db.Box()
for name in registers + buffers + taken + cut_gates:
    window += placed_box(name)
for wires, vias, patches in net_routes.values():
    for _, _, points in wires:
        for x, y in points:
            window += db.Point(x, y)
    for _, x, y in vias:
        window += db.Point(x, y)
window = window.enlarged(round(margin * def_units), round(margin * def_units))
window_width = window.width() / def_units
window_height = window.height() / def_units
print(f"change picture: window {window_width:.1f} x {window_height:.1f} um, from ({window.left / def_units:.1f}, "
      f"{window.bottom / def_units:.1f}) to ({window.right / def_units:.1f}, {window.top / def_units:.1f}) um")
if window_width > largest_window[0] or window_height > largest_window[1]:
    fail(f"the window is larger than {largest_window[0]:.0f} x {largest_window[1]:.0f} um")

# Make one layer for each style, in drawing order; a ring is an unfilled
# box around a marked cell, which is too small to find on its own
layout = db.Layout()
layout.dbu = 1.0 / def_units
top = layout.create_cell("change")
layer_order = sorted({layer for wires, _, _ in net_routes.values() for layer, _, _ in wires},
                     key=lambda name: (len(name), name))
solid = 0
hollow = 1
styles = [
    ("window", "#ffffff", "#000000", 2, solid),
    ("other", other_fill, other_frame, 1, solid),
    ("macro", macro_fill, "#000000", 2, solid),
    *[(key, colour, "#000000", 1, solid) for key, _, colour in cell_styles],
    *[(f"{key} ring", colour, colour, 2, hollow) for key, _, colour in cell_styles],
    *[(layer, metal_colours[layer], metal_colours[layer], 2, solid) for layer in layer_order],
    ("via", "#000000", "#000000", 1, solid),
    ("leader", "#000000", "#000000", 1, solid),
    ("label", "#ffffff", "#606060", 1, solid),
    ("text", "#000000", "#000000", 0, solid),
]
layers = {key: layout.layer(number + 1, 0) for number, (key, _, _, _, _) in enumerate(styles)}

# Draw the window and the cells in it, leaving out the fill
top.shapes(layers["window"]).insert(window)
kind_of = {}
for key, names in (("register", registers), ("buffer", buffers), ("spare", taken), ("cut", cut_gates)):
    for name in names:
        kind_of[name] = key
ring = round(0.25 * def_units)
cell_count = 0
macros = []
for name, (master, _, _, _) in components.items():
    if name.startswith("FILLER_"):
        continue
    box = placed_box(name)
    if not box.overlaps(window):
        continue
    cell_count += 1
    if name in kind_of:
        top.shapes(layers[kind_of[name]]).insert(box)
        top.shapes(layers[f"{kind_of[name]} ring"]).insert(box.enlarged(ring, ring))
    elif master in block_cells:
        top.shapes(layers["macro"]).insert(box & window)
        macros.append(name)
    else:
        top.shapes(layers["other"]).insert(box & window)
print(f"change picture: {cell_count} cells in the window, {len(macros)} of them macros")

# Draw the wires with their ends extended by half their width, and the vias
# as small squares
wire_region = db.Region()
via_half = round(0.06 * def_units)
for wires, vias, patches in net_routes.values():
    for layer, wire_width, points in wires:
        half = round(wire_width * def_units / 2)
        path = db.Path([db.Point(x, y) for x, y in points], 2 * half, half, half)
        top.shapes(layers[layer]).insert(path)
        wire_region.insert(path.polygon())
    for layer, box in patches:
        if layer in layers:
            top.shapes(layers[layer]).insert(db.Box(*box))
    for _, x, y in vias:
        top.shapes(layers["via"]).insert(db.Box(x - via_half, y - via_half, x + via_half, y + via_half))

# Draw one line of text with its left, centre or right at x
text_generator = db.TextGenerator.default_generator()
text_size = window_width / 80.0


def text_region(text, size):
    return text_generator.text(text.upper(), layout.dbu, size)


def draw_text(text, x, y, size, anchor="centre"):
    region = text_region(text, size)
    box = region.bbox()
    anchor_x = {"left": box.left, "centre": box.center().x, "right": box.right}[anchor]
    region.move(x - anchor_x, y - box.center().y)
    top.shapes(layers["text"]).insert(region)


# Return the short label of an instance
def short_name(name):
    name = re.sub(r"\$_\w+_$", "", name.replace("\\", ""))
    spare = re.match(r"spare_\w+?_(\d+_\d+)_", name)
    if spare:
        return f"spare {spare.group(1)}"
    return name.rsplit(".", 1)[-1]


# Name the macros inside their visible part
line_pitch = round(1.6 * text_size * def_units)
for name in macros:
    box = placed_box(name) & window
    words = ["macro", short_name(re.sub(r"\.u_macro$", "", name))]
    if max(text_region(word, text_size).bbox().width() for word in words) > 0.9 * box.width():
        print(f"change picture: macro {name} is too narrow in the window for its name")
        continue
    draw_text(words[0], box.center().x, box.center().y + line_pitch // 2, text_size)
    draw_text(words[1], box.center().x, box.center().y - line_pitch // 2, text_size)

# Place each label near its cell, away from the other labels and marked
# cells, where it covers the fewest wires, and draw a leader to it
labels = [(name, short_name(name)) for name in registers + buffers + taken]
labels += [(name, f"cut {name}") for name in cut_gates]
marked_boxes = [placed_box(name).enlarged(ring, ring) for name in kind_of]
directions = [(0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1), (1, 0), (-1, 0)]
pad = round(0.25 * text_size * def_units)
label_boxes = []
for name, text in labels:
    cell_box = placed_box(name).enlarged(ring, ring)
    text_box = text_region(text, text_size).bbox()
    half_width = text_box.width() // 2 + pad
    half_height = text_box.height() // 2 + pad
    step = half_height
    best = None
    for distance in range(1, 9):
        gap = distance * step
        for order, (dx, dy) in enumerate(directions):
            centre_x = cell_box.center().x + dx * (cell_box.width() // 2 + gap + half_width)
            centre_y = cell_box.center().y + dy * (cell_box.height() // 2 + gap + half_height)
            if dx and dy:
                centre_x = cell_box.center().x + dx * (half_width + gap)
            box = db.Box(centre_x - half_width, centre_y - half_height, centre_x + half_width, centre_y + half_height)
            if not (window.contains(box.p1) and window.contains(box.p2)):
                continue
            if any(box.overlaps(other) for other in label_boxes + marked_boxes):
                continue
            wire_hits = wire_region.interacting(db.Region(box)).count()
            score = (distance + 2 * wire_hits + (0 if dx == 0 else 1), order)
            if best is None or score < best[0]:
                best = (score, box)
    if best is None:
        fail(f"no room for the label of {name}")
    placed = best[1]
    label_boxes.append(placed)
    centre = placed_box(name).center()
    end = db.Point(min(max(centre.x, placed.left), placed.right), min(max(centre.y, placed.bottom), placed.top))
    top.shapes(layers["leader"]).insert(db.Path([centre, end], round(0.04 * def_units)))
    top.shapes(layers["label"]).insert(placed)
    draw_text(text, placed.center().x, placed.center().y, text_size)

# Draw the title line above the window
title_y = window.top + round(1.2 * text_size * def_units)
draw_text(title, window.left, title_y, text_size, "left")
draw_text(f"window {window_width:.0f} x {window_height:.0f} um at ({window.left / def_units:.0f}, "
          f"{window.bottom / def_units:.0f}) um", window.right, title_y, text_size, "right")

# Draw the legend under the window in rows of six, with its columns as
# wide as their longest entry and spread across the window
entries = [(legend, key) for key, legend, _ in cell_styles if key in kind_of.values()]
entries += [("Other cells", "other")] + ([("Macro", "macro")] if macros else [])
entries += [(f"{layer} wire", layer) for layer in layer_order] + [("Via", "via")]
swatch = round(text_size * 0.8 * def_units)
row_pitch = round(text_size * 1.8 * def_units)
columns = 6
entry_widths = [round(1.5 * swatch) + text_region(legend, text_size).bbox().width() for legend, _ in entries]
column_widths = [max(entry_widths[column::columns]) for column in range(columns)]
column_gap = (window.width() - sum(column_widths)) // (columns - 1)
if column_gap < swatch:
    fail("the legend is wider than the window")
column_lefts = [window.left + sum(column_widths[:column]) + column * column_gap for column in range(columns)]
for index, (legend, key) in enumerate(entries):
    left = column_lefts[index % columns]
    middle = window.bottom - round(1.5 * text_size * def_units) - (index // columns) * row_pitch
    top.shapes(layers[key]).insert(db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2))
    draw_text(legend, left + round(1.5 * swatch), middle, text_size, "left")

# Set up a view with solid or hollow fills on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for number, (key, colour, frame, frame_width, dither) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = frame_width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

# Save the picture at the asked width
bounds = top.dbbox().enlarged(0.5, 0.5)
height = round(settings["width"] * bounds.height() / bounds.width())
view.save_image_with_options(settings["png_file"], settings["width"], height, 0, 3, 0, bounds, False)
print(f"change picture: wrote {settings['png_file']}, {settings['width']} x {height} pixels")
