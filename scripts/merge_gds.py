# GDS merge

import fnmatch
import re
import sys

import pya


def say(text):
    print(f"merge_gds: {text}", flush=True)


# Stop with a message and a failing exit code
# KLayout ends a script that raises SystemExit with code 0, so every
# failure goes through here.
def fail(text):
    say(text)
    sys.exit(1)


# Read the layout through the platform's layer map
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
say(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

# Name the cells that come from LEF macros
# The DEF reader makes a cell for every macro and every via. Only the
# macros need a layout from the cell libraries.
macro_names = set()
for lef in options.lefdef_config.lef_files:
    with open(lef) as handle:
        macro_names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
used = {layout.cell(index).name for index in top.each_child_cell()}
wanted = sorted(used & macro_names)
say(f"{len(wanted)} macros placed")

# Replace each macro cell by its library layout
replaced = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{gds} has a unit of {library.dbu} um, the layout {layout.dbu} um")
    for name in wanted:
        if name in replaced or not library.has_cell(name):
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(library.cell(name))
        replaced.add(name)
    say(f"{gds}: {len(replaced)} cells replaced so far")

# Keep the listed macros as black boxes
# Their layout stays as the LEF gives it, pins only, since the platform
# ships no GDS for them.
missing = [name for name in wanted if name not in replaced]
boxes = [name for name in missing if fnmatch.fnmatch(name, black_boxes)]
unknown = [name for name in missing if name not in boxes]
if unknown:
    fail(f"no layout for {', '.join(unknown)}")
say(f"{len(boxes)} black boxes kept: {', '.join(boxes)}")

# Check the reserved tracks
# No shape of this block may overlap a track that the top level owns,
# power and pins included.
layer_name, offset, pitch = reserved.split()
offset = float(offset)
pitch = float(pitch)
with open(lyt_file) as handle:
    layer_map = dict((name, (int(number), int(datatype)))
                     for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()))
with open(options.lefdef_config.lef_files[0]) as handle:
    match = re.search(rf"^LAYER {layer_name}\s.*?^\s*WIDTH\s+([0-9.]+)\s*;", handle.read(), re.MULTILINE | re.DOTALL)
if not match or layer_name not in layer_map:
    fail(f"no width or layer number for {layer_name}")
half_width = float(match.group(1)) / 2
box = top.bbox()
metal = pya.Region()
for name in (layer_name, layer_name + ".PIN"):
    index = layout.find_layer(pya.LayerInfo(*layer_map[name]))
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
tracks = pya.Region()
x = offset
while x < box.right * layout.dbu:
    tracks.insert(pya.DBox(x - half_width, box.bottom * layout.dbu, x + half_width, box.top * layout.dbu).to_itype(layout.dbu))
    x += pitch
on_tracks = (metal & tracks).count()
say(f"{metal.count()} shapes on {layer_name}, {tracks.count()} reserved tracks, {on_tracks} shapes on them")
if on_tracks:
    fail("shapes on tracks that the top level owns")

# Write the merged layout with every cell as an instance
# The stream's header and every structure carry write times, which are
# written as zeros so that each merge of the same DEF gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
say(f"wrote {out_file}")
