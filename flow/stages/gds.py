# GDS merge

import re
import sys

import klayout.db as db

# Read the arguments that the make rule passes with -rd
settings = {
    "def_file": def_file,
    "gds_file": gds_file,
    "top": top,
    "technology": technology,
    "lef_files": lef_files.split(),
    "cell_gds_files": cell_gds_files.split(),
    "allow_empty": allow_empty,
}


# Stop with a message and a failing status
def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# List the cells that the LEF files define
lef_cells = set()
for lef_file in settings["lef_files"]:
    with open(lef_file) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                lef_cells.add(match.group(1))

# Read the DEF with the kit's layer map, and with every LEF by its full path,
# since the technology file names its LEF relative to the DEF's folder
technology = db.Technology()
technology.load(settings["technology"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lef_files"]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(settings["def_file"], options)
top_cell = layout.cell(settings["top"])
if top_cell is None:
    fail(f"no cell {settings['top']} in {settings['def_file']}")
print(f"gds: read {settings['def_file']}, {top_cell.child_instances()} instances in {settings['top']}")

# Empty the cells drawn from LEF abstracts, so that the kit's layouts replace them
used_cells = set()
for cell_index in top_cell.called_cells():
    cell = layout.cell(cell_index)
    if cell.name in lef_cells:
        cell.clear()
        used_cells.add(cell.name)

# Merge the kit's cell layouts into the cells of the same name
for cell_gds_file in settings["cell_gds_files"]:
    layout.read(cell_gds_file)
    print(f"gds: merged {cell_gds_file}")

# Check that every placed cell has a layout, or may stay an empty black box
allowed = re.compile(settings["allow_empty"])
missing = []
for name in sorted(used_cells):
    cell = layout.cell(name)
    if cell.is_empty():
        if allowed.fullmatch(name):
            print(f"gds: {name} has no layout and stays an empty cell")
        else:
            missing.append(name)
if missing:
    fail(f"no layout for {', '.join(missing)}")

# Keep the design's own tree alone and write it
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(settings["top"])
output_top.copy_tree(top_cell)
output.write(settings["gds_file"])
print(f"gds: wrote {settings['gds_file']} with {output.cells()} cells")
