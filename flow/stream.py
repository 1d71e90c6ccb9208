# ----------------------------------------------------------------------------
# stream.py  GDS of the routed block from its DEF
# ----------------------------------------------------------------------------

import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The ECO stage may bring RVT cells, whose LEF the kit's set-up does not list.
# Without it the DEF reader makes empty stand-ins, whose flipped placements
# would land off their sites.
extra = globals().get("extra_lef", "")
if extra:
    config = options.lefdef_config
    config.lef_files = list(config.lef_files) + extra.split()
    options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells read from LEF hold only pins and outlines. They are emptied and the
# kit's GDS gives their layout, except vias, which the DEF defines.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds.split():
    layout.read(gds)

# Only the design's own tree is kept, cells as instances
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# The SRAMs have no GDS and stay empty black boxes
missing = []
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    print("stream: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

stream.write(out)
print("stream: wrote %s with %d cells" % (out, stream.cells()))
