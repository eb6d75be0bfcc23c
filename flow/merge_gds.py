import os
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()

# the kit's layer map for LEF and DEF, with the LEF views named by their full paths
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

# the cells' layouts by name; the fakeram macros have no drawn view and stay LEF outlines
for gds in os.environ["SC_GDS"].split():
    layout.read(gds)

top = [cell for cell in layout.top_cells() if cell.name == os.environ["DESIGN_TOP"]]
if len(top) != 1:
    raise SystemExit(f"expected one top cell {os.environ['DESIGN_TOP']}, found {[c.name for c in layout.top_cells()]}")

# kit cells that the design does not use
unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != os.environ["DESIGN_TOP"]]
for index in unused:
    layout.prune_cell(index, -1)
if len(layout.top_cells()) != 1:
    raise SystemExit(f"cells left beside {os.environ['DESIGN_TOP']}: {[c.name for c in layout.top_cells()]}")
layout.write(gds_file)
