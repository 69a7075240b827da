# Stream of nht: the final DEF with the kit's cell layouts, run by KLayout in batch mode

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# The technology names its LEF files relative to a folder of its own, so the absolute paths of
# the flow replace them; with a wrong path the vias would be lost with only a warning.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)

# Cell views from LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in gds_files.split():
    layout.read(library)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(design)

empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top)
print("gds: cells without layout: " + (" ".join(empty) if empty else "none"))
for name in empty:
    if not name.startswith(allow_empty):
        raise RuntimeError("gds: no layout for cell " + name)

merged.write(out_file)
print("gds: wrote " + out_file)
