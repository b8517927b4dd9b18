# GDS stream-out

import os
import sys

import pya

def_path = os.environ["STREAM_INPUT"]
gds_path = os.environ["STREAM_OUTPUT"]
design = os.environ["DESIGN_NAME"]

# Read the DEF with the platform's reader options
# The LEF paths are given whole, because the technology file would count them from the DEF's folder and
# the vias would then go missing with only a warning.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("MACRO_LEFS", "").split()
config.map_file = os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH"]), config.map_file)
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    print(f"stream: FAIL no cell {design} in {def_path}", flush=True)
    os._exit(1)

def fail(message):
    # KLayout catches SystemExit from a script and leaves with status 0, so the stream leaves at once
    print(f"stream: FAIL {message}", flush=True)
    os._exit(1)


# Replace the abstracts by the kit's cell layouts
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.append(cell.name)
for path in [os.environ["SC_GDS"]] + os.environ.get("MACRO_GDS", "").split():
    layout.read(path)

# Keep the design's own tree alone
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
# Every cell that the DEF placed must have found its layout; the SRAM layouts hold empty cells of their own
empty = [name for name in abstracts if output.cell(name) is not None and output.cell(name).is_empty()]
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty))}")
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside {design}: {' '.join(sorted(orphans))}")

output.write(gds_path)
print(f"stream: wrote {gds_path}, {output.cells()} cells")
