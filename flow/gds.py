# =============================================================================
# gds.py: final GDS from the DEF and the kit's layouts
# =============================================================================

import collections
import os
import re
import sys
import tempfile

import klayout.db as db

def_path, gds_path = sys.argv[1:]
design = os.environ["DESIGN_NAME"]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# KLayout prints its reader warnings on the process's own output, so both
# descriptors are caught around a read and the text is returned.
def read_logged(layout, path, options=None):
    with tempfile.TemporaryFile(mode="w+") as log:
        sys.stdout.flush()
        sys.stderr.flush()
        saved = [os.dup(1), os.dup(2)]
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            sys.stdout.flush()
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            os.close(saved[0])
            os.close(saved[1])
        log.seek(0)
        text = log.read()
    print(text, end="")
    return [line for line in text.splitlines() if line.strip()]


# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

platform_dir = os.environ["PLATFORM_DIR"]
tech_file = os.path.join(platform_dir, "KLayout", os.environ["PLATFORM"] + ".lyt")
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]
gds_files = os.environ["GDS_FILES"].split()

# The kit ships the SRAM as LEF, Liberty and Verilog only. Its cell stays
# empty, and sign-off takes such a macro as a black box by its LEF pins.
abstract = re.compile(os.environ["GDS_ALLOW_EMPTY"])

missing = [path for path in [tech_file, def_path, *lef_files, *gds_files] if not os.path.isfile(path)]
if missing:
    fail(f"missing input: {' '.join(missing)}")

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, where it
# is not found, and the vias it defines then vanish with only a warning. The
# LEF list is therefore given here with absolute paths, and nothing else is
# read from the DEF's folder.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False

layout = db.Layout()
warnings = read_logged(layout, def_path, options)

# The DEF is in nm and the kit's layouts in quarter nm, an exact scale
unit_change = re.compile(r"Warning: DEF UNITS does not match reader DBU \(DEF UNITS is 1000 and .* reader DBU is set to 0\.00025\)")
unexpected = [line for line in warnings if not unit_change.match(line)]
if unexpected:
    fail(f"{len(unexpected)} reader messages on the DEF, first: {unexpected[0]}")

# Placement blockages and regions are read onto layers of their own, which
# keeps the reader quiet, and dropped, since they are no mask layers.
for index in layout.layer_indexes():
    if layout.get_info(index).name in (config.placement_blockage_layer, config.region_layer):
        layout.delete_layer(index)

if not layout.has_cell(design):
    fail(f"the DEF has no design {design}")
top = layout.cell(design)

# LEF geometry gives way to the kit's layouts, vias stay as the DEF made them
via_prefix = config.via_cellname_prefix
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

for path in gds_files:
    warnings = read_logged(layout, path)
    if warnings:
        fail(f"reader messages on {path}, first: {warnings[0]}")

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False

staging = gds_path + ".partial"
result.write(staging, save_options)

# -----------------------------------------------------------------------------
# Checks on the written GDS
# -----------------------------------------------------------------------------

written = db.Layout()
warnings = read_logged(written, staging)
problems = [f"reader message: {line}" for line in warnings]

top_cells = [cell.name for cell in written.top_cells()]
if top_cells != [design]:
    fail(f"top cells are {top_cells}, not {design} alone")
top = written.cell(design)

# Cells without a layout
blank_cells, black_boxes = [], []
for index in top.each_child_cell():
    cell = written.cell(index)
    if not cell.is_empty():
        continue
    if not cell.name.startswith(via_prefix) and abstract.fullmatch(cell.name):
        black_boxes.append(cell.name)
    else:
        blank_cells.append(cell.name)
if blank_cells:
    problems.append(f"{len(blank_cells)} cells have no layout: {' '.join(sorted(blank_cells)[:10])}")

# Instances against the DEF's components, labels against its pins
def_records = collections.defaultdict(list)
declared = {}
with open(def_path) as text:
    section = None
    record = ""
    for line in text:
        words = line.split()
        if not section and words and words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
            declared[section] = int(words[1])
        elif section and line.startswith("END " + section):
            section = None
        elif section:
            record += line
            if line.rstrip().endswith(";"):
                def_records[section].append(record.split())
                record = ""

expected = collections.Counter(record[2] for record in def_records["COMPONENTS"])
pins = {record[1].replace("\\", "") for record in def_records["PINS"]}

for section in ("COMPONENTS", "PINS"):
    if section not in declared:
        problems.append(f"the DEF has no {section} section")
    elif len(def_records[section]) != declared[section]:
        problems.append(f"the DEF declares {declared[section]} {section} and lists {len(def_records[section])}")

placed = collections.Counter()
via_instances = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(via_prefix):
        via_instances[instance.cell_index] += instance.size()
    else:
        placed[name] += instance.size()

if placed != expected:
    differences = sorted(set(placed) | set(expected), key=lambda master: -abs(placed[master] - expected[master]))
    listed = ", ".join(f"{master} {placed[master]} for {expected[master]}" for master in differences[:5]
                       if placed[master] != expected[master])
    problems.append(f"{sum(placed.values())} instances in the GDS for {sum(expected.values())} components ({listed})")

labels = {text.text_string for index in written.layer_indexes()
          for text in top.shapes(index).each(db.Shapes.STexts)}
unlabelled = sorted(pins - labels)
if unlabelled:
    problems.append(f"{len(unlabelled)} pins have no label: {' '.join(unlabelled[:10])}")

# Metal and via layers
layer_map = config.layer_map
layer_names = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]
layer_counts = {}
for name in layer_names:
    info = layer_map.mapping(layer_map.logical(db.LayerInfo(name)))
    index = written.find_layer(info.layer, info.datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        problems.append(f"no shapes on {name} ({info.layer}/{info.datatype})")
        layer_counts[name] = 0
    elif name.startswith("V"):
        layer_counts[name] = sum(count for cell, count in via_instances.items()
                                 if not written.cell(cell).shapes(index).is_empty())
    else:
        layer_counts[name] = top.shapes(index).size()

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

print(f"top cell           {design}")
print(f"instances          {sum(placed.values())} of {len(def_records['COMPONENTS'])} components")
print(f"pin labels         {len(pins & labels)} of {len(pins)} pins")
print(f"masters            {len(expected)}")
print(f"black boxes        {' '.join(sorted(black_boxes)) or 'none'}")
print("top cell shapes    " + "  ".join(f"{name} {layer_counts[name]}" for name in layer_names if name.startswith("M")))
print("vias               " + "  ".join(f"{name} {layer_counts[name]}" for name in layer_names if name.startswith("V")))

if problems:
    os.remove(staging)
    for problem in problems:
        print(f"ERROR: {problem}")
    sys.exit(1)

os.replace(staging, gds_path)
print(f"written            {gds_path}")
