# Layout picture by unit

import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Read the arguments that the make rule passes with -rd
settings = {
    "def_file": def_file,
    "png_file": png_file,
    "lef_files": lef_files.split(),
    "width": int(width),
    "macros": int(globals().get("macros", "8")),
}


# Stop with a message and a failing status
def fail(message):
    print(f"unit picture: {message}")
    sys.exit(1)


# Unit groups: name, legend, colour, instance name patterns. The input
# registers of the top level go with the framer, and the reset registers with
# their clones go with the configuration. Every clock gate stays in its unit.
groups = [
    ("framer", "Input, framer and forward transform", "#2166d8",
     [r"u_framer\.", r"u_fwd_fft\.", r"in_samples_", r"in_valid_", r"in_block_start_"]),
    ("reorder", "Reorder banks", "#f08a00", [r"u_bin_store\."]),
    ("weight", "Weighting slice", "#d7191c", [r"u_bin_weight\."]),
    ("coefficient", "Coefficient store", "#8e44c8", [r"u_coef_store\."]),
    ("inverse", "Inverse transform", "#1a9a3c", [r"u_inv_fft\."]),
    ("output", "Output select and matrix", "#00a8b5", [r"u_out_select\.", r"u_iq_matrix\."]),
    ("config", "Configuration and resets", "#b8a000",
     [r"u_cfg_axi\.", r"u_cfg_core\.", r"core_reset_n", r"unit_reset_n"]),
]
other_colour = "#c4c4c4"
macro_fill = "#f4f4f4"

# Repair, hold and clock tree buffers are drawn grey, and the logic that
# synthesis named by number takes the unit of the registers it feeds
buffer_pattern = re.compile(r"(hold|rebuffer|port_buffer|load_slew|clk_cfg_delay)\d+|clkbuf_.*")
generic_pattern = re.compile(r"_\d+_")
tap_pattern = re.compile(r"(TAP_TAPCELL_|PHY_EDGE_)")
fill_pattern = re.compile(r"FILLER_")
group_patterns = [(name, re.compile("|".join(patterns))) for name, _, _, patterns in groups]


# Return the unit group of a named instance, or None
def named_group(name):
    for group_name, pattern in group_patterns:
        if pattern.match(name):
            return group_name
    return None


# Read cell sizes and output pins from the LEF files
cell_sizes = {}
output_pins = collections.defaultdict(set)
clock_pins = collections.defaultdict(set)
for lef_file in settings["lef_files"]:
    cell = None
    pin = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "SIZE" and cell:
                cell_sizes[cell] = (float(words[1]), float(words[3]))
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
print(f"unit picture: read {len(cell_sizes)} cells from {len(settings['lef_files'])} LEF files")

# Read the units and the die area
def_text = open(settings["def_file"]).read()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
if not units_match or not die_match:
    fail(f"no UNITS or DIEAREA in {settings['def_file']}")
def_units = int(units_match.group(1))
die = [int(value) for value in die_match.groups()]


# Return the statements between a section's start and its END line
def section_statements(section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", def_text, re.M | re.S)
    if not match:
        fail(f"no {section} section in {settings['def_file']}")
    return match.group(1).split(";\n")


# Read placed components
component_pattern = re.compile(
    r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
components = {}
for statement in section_statements("COMPONENTS"):
    match = component_pattern.search(statement)
    if match:
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
print(f"unit picture: read {len(components)} placed components")

unknown_masters = {master for master, _, _, _ in components.values() if master not in cell_sizes}
if unknown_masters:
    fail(f"no LEF size for {', '.join(sorted(unknown_masters))}")

# Read the signal nets as driver and input pins, leaving out the clock nets
connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
drivers = collections.defaultdict(set)
sinks = collections.defaultdict(list)
net_count = 0
for statement in section_statements("NETS"):
    head = statement.split(" + ", 1)[0]
    if "USE CLOCK" in statement:
        continue
    net_count += 1
    driver = None
    loads = []
    for instance, pin in connection_pattern.findall(head):
        if instance == "PIN" or instance not in components:
            continue
        master = components[instance][0]
        pin = pin.replace("\\", "")
        if pin in output_pins[master]:
            driver = instance
        elif pin not in clock_pins[master]:
            loads.append(instance)
    if driver is None:
        continue
    for load in loads:
        drivers[load].add(driver)
        sinks[driver].append(load)
print(f"unit picture: read {net_count} signal nets")

# Classify named instances, and collect the macros
group_of = {}
macros = []
kinds = collections.Counter()
for name, (master, _, _, _) in components.items():
    if fill_pattern.match(name):
        kinds["fill"] += 1
        continue
    if tap_pattern.match(name):
        kinds["tap"] += 1
        continue
    if buffer_pattern.fullmatch(name):
        kinds["buffer"] += 1
        continue
    group = named_group(name)
    if master.startswith("fakeregfile"):
        macros.append(name)
    if group:
        group_of[name] = group
        kinds["named"] += 1
    elif generic_pattern.fullmatch(name):
        kinds["generic"] += 1
    else:
        kinds["unmatched"] += 1
        print(f"unit picture: no unit for {name} ({master})")
print(f"unit picture: {kinds['named']} named with {len(macros)} macros, {kinds['generic']} numbered, "
      f"{kinds['buffer']} buffers, {kinds['tap']} tap, {kinds['fill']} fill, {kinds['unmatched']} unmatched")
if len(macros) != settings["macros"]:
    fail(f"found {len(macros)} macros, not {settings['macros']}")

# Walk back from every named instance through the numbered logic that feeds
# it, nearest register first; buffers pass the walk on but stay grey
queue = collections.deque(group_of.items())
reached = set(group_of)
while queue:
    name, group = queue.popleft()
    for driver in drivers.get(name, ()):
        if driver in reached:
            continue
        reached.add(driver)
        if generic_pattern.fullmatch(driver):
            group_of[driver] = group
            queue.append((driver, group))
        elif buffer_pattern.fullmatch(driver):
            queue.append((driver, group))
backward_count = sum(1 for name in group_of if generic_pattern.fullmatch(name))

# Give logic that feeds only ports the unit of its own drivers
queue = collections.deque(group_of.items())
while queue:
    name, group = queue.popleft()
    for load in sinks.get(name, ()):
        if load in group_of or not generic_pattern.fullmatch(load):
            continue
        group_of[load] = group
        queue.append((load, group))
forward_count = sum(1 for name in group_of if generic_pattern.fullmatch(name)) - backward_count
left_count = kinds["generic"] - backward_count - forward_count
print(f"unit picture: {backward_count} numbered cells by their loads, {forward_count} by their drivers, "
      f"{left_count} left grey")

# Count each group, named and numbered cells apart
named_counts = collections.Counter()
numbered_counts = collections.Counter()
for name, group in group_of.items():
    if name in macros:
        continue
    if generic_pattern.fullmatch(name):
        numbered_counts[group] += 1
    else:
        named_counts[group] += 1
for group_name, legend, _, _ in groups:
    print(f"unit picture: {named_counts[group_name]:5d} named and {numbered_counts[group_name]:5d} numbered cells "
          f"in {legend.lower()}")

# Make one layer for each group, in drawing order
layout = db.Layout()
layout.dbu = 1.0 / def_units
top = layout.create_cell("units")
styles = [
    ("core", "#ffffff", "#000000", 2),
    ("tap", "#e4e4e4", "#e4e4e4", 0),
    ("other", other_colour, other_colour, 0),
    *[(group_name, colour, colour, 0) for group_name, _, colour, _ in groups],
    ("macro", macro_fill, "#000000", 3),
    ("text", "#000000", "#000000", 0),
]
layers = {key: layout.layer(number + 1, 0) for number, (key, _, _, _) in enumerate(styles)}


# Return the placed box of an instance
def placed_box(master, x, y, orient):
    width, height = cell_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * def_units), y + round(height * def_units))


# Draw the die and the cells, leaving out the fill
top.shapes(layers["core"]).insert(db.Box(*die))
for name, (master, x, y, orient) in components.items():
    if name in macros or fill_pattern.match(name):
        continue
    if tap_pattern.match(name):
        layer = layers["tap"]
    else:
        layer = layers[group_of.get(name, "other")]
    top.shapes(layer).insert(placed_box(master, x, y, orient))

# Draw one line of text with its left, centre or right at x
text_generator = db.TextGenerator.default_generator()


def draw_text(text, x, y, size, anchor="centre"):
    region = text_generator.text(text.upper(), layout.dbu, size)
    box = region.bbox()
    anchor_x = {"left": box.left, "centre": box.center().x, "right": box.right}[anchor]
    region.move(x - anchor_x, y - box.center().y)
    top.shapes(layers["text"]).insert(region)


# Name a macro by its instance, as in "bin bank 0" or "coef p0 lo"
def macro_words(name):
    match = re.search(r"u_bank(\d+)", name)
    if match:
        return ["bin", "bank", match.group(1)]
    match = re.search(r"u_coef_(p\d)_(lo|hi)", name)
    if match:
        return ["coef", match.group(1), match.group(2)]
    match = re.search(r"u_coef_(lo|hi)", name)
    if match:
        return ["coef", match.group(1)]
    return [name]


# Split the words into the lines that allow the largest text inside a box
def fit_lines(words, box, largest_size):
    best_size = 0.0
    best_lines = words
    for line_count in range(1, len(words) + 1):
        per_line = -(-len(words) // line_count)
        lines = [" ".join(words[i:i + per_line]) for i in range(0, len(words), per_line)]
        widest = max(text_generator.text(line.upper(), layout.dbu, 1.0).bbox().width() for line in lines)
        size = min(largest_size, 0.9 * box.width() / widest, 0.8 * box.height() / (def_units * 1.6 * len(lines)))
        if size > best_size:
            best_size = size
            best_lines = lines
    return best_lines, best_size


# Draw and name the macros
for name in sorted(macros):
    master, x, y, orient = components[name]
    box = placed_box(master, x, y, orient)
    top.shapes(layers["macro"]).insert(box)
    lines, size = fit_lines(macro_words(name), box, 3.6)
    line_pitch = 1.6 * size * def_units
    for index, line in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - index) * line_pitch
        draw_text(line, box.center().x, round(box.center().y + offset), size)
    print(f"unit picture: {name} is {' '.join(lines)}")

# Draw the legend under the die in two rows of four, with its columns as
# wide as their longest entry and spread across the die
legend_size = 3.4
swatch = round(legend_size * 0.8 * def_units)
row_pitch = round(legend_size * 1.8 * def_units)
entries = [(legend, group_name) for group_name, legend, _, _ in groups] + [("Buffers and clock tree", "other")]
entry_widths = [round(1.5 * swatch) + text_generator.text(legend.upper(), layout.dbu, legend_size).bbox().width()
                for legend, _ in entries]
column_widths = [max(entry_widths[column::4]) for column in range(4)]
column_gap = (die[2] - die[0] - sum(column_widths)) // 3
if column_gap < swatch:
    fail("the legend is wider than the die")
column_lefts = [die[0] + sum(column_widths[:column]) + column * column_gap for column in range(4)]
for index, (legend, key) in enumerate(entries):
    left = column_lefts[index % 4]
    middle = die[1] - round(3.0 * def_units) - (index // 4) * row_pitch
    top.shapes(layers[key]).insert(db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2))
    draw_text(legend, left + round(1.5 * swatch), middle, legend_size, "left")

# Mark the pin edges and the data flow
flow_y = die[3] + round(3.0 * def_units)
draw_text("West, input pins", die[0], flow_y, legend_size, "left")
draw_text("Data flow west to east", (die[0] + die[2]) // 2, flow_y, legend_size)
draw_text("Output pins, east", die[2], flow_y, legend_size, "right")

# Set up a view with solid fills on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for number, (key, colour, frame, frame_width) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = frame_width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

# Save the picture at the asked width
bounds = top.dbbox().enlarged(2.0, 2.0)
height = round(settings["width"] * bounds.height() / bounds.width())
view.save_image_with_options(settings["png_file"], settings["width"], height, 0, 3, 0, bounds, False)
print(f"unit picture: wrote {settings['png_file']}, {settings['width']} x {height} pixels")
