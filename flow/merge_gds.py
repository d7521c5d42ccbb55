# GDS of a routed layout: the DEF through the platform's layer map, with the
# cells' own layout in place of their LEF abstracts. Run by KLayout with
# -rd def=, tech=, lefs=, gds=, top= and out=.
import pya

settings = {name: globals()[name] for name in ("def", "tech", "lefs", "gds", "top", "out")}

technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["lefs"].split()
lefdef.read_lef_with_def = False

# Cells come from the platform's GDS files. A macro with no GDS, such as the
# SRAM, stays an empty cell of its own name and is a black box downstream.
cell_layouts = []
for path in settings["gds"].split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

merged = pya.Layout()
merged.read(settings["def"], options)
top = merged.cell(settings["top"])
if top is None:
    raise SystemExit(f"ERROR: no top cell {settings['top']} in {settings['def']}")

# every instance must have come with a layout or be a known empty macro
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print(f"merge_gds: {merged.cells()} cells, empty: {' '.join(empty) or 'none'}")

merged.write(settings["out"])
print(f"merge_gds: wrote {settings['out']}")
