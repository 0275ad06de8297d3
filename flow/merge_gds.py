# ===================================================================
# merge_gds.py
# Final GDS from the routed DEF and the kit's layouts
# ===================================================================

# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS
# The LEF and GDS paths come from final.views beside the DEF.

import os
import pya

views = {}
with open(os.path.join(os.path.dirname(def_file), "final.views")) as listing:
    for line in listing:
        name, path = line.split(None, 1)
        views[name] = path.strip()

# KLayout skips a LEF that it cannot find with only a warning, and makes
# an empty dummy of each macro that it then lacks, which the kit's GDS
# fills at the wrong origin. Every view must be found, by a full path,
# since KLayout takes a relative one from the DEF's folder.
absent = sorted(name for name, path in views.items()
                if not os.path.isabs(path) or not os.path.isfile(path))
if absent:
    raise RuntimeError("merge_gds: views not found: " + " ".join(
        "%s (%s)" % (name, views[name]) for name in absent))

# -------------------------------------------------------------------
# DEF with the LEF views
# -------------------------------------------------------------------

# The LEF files are named in full: the technology's own list counts from
# the DEF's folder, and a via lost there is only a warning.
technology = pya.Technology()
technology.load(views["layer_tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [views["tech_lef"], views["cell_lef"], views["sram_lef"]]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -------------------------------------------------------------------
# Cell layouts from the kit
# -------------------------------------------------------------------

# Each LEF view is emptied and filled again from the kit's GDS.
masters = set()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_"):
        masters.add(cell.name)
for name in masters:
    layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for name in ("cell_gds", "sram_gds"):
    layout.read(views[name], merge)

missing = sorted(name for name in masters if layout.cell(name).is_empty())
if missing:
    raise RuntimeError("merge_gds: no layout for " + " ".join(missing))

# The kit's unused cells come in as further top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# -------------------------------------------------------------------
# Pins as metal
# -------------------------------------------------------------------

# DEF pins land on the pin purpose alone, so each is drawn on its metal
# too, where the extraction and the deck look for it.
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)

layout.write(gds_file)
print("merge_gds: %s, %d masters, top %s" % (gds_file, len(masters), top.name))
