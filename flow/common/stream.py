# GDS of a level: the final DEF with the kit's cells and the GDS of its hardened blocks
# (the routed bank's, at the top). KLayout's DEF reader keeps a wire's short end piece,
# which the platform's def2stream.py joined into the path before it and dropped (bank
# run 7: seven M2 ends of 3 to 9 nm, which sign-off's LVS found).
#
# Run as: klayout -zz -rd design_name=... -rd in_def=... -rd tech_file=... \
#   -rd cell_gds="..." -rd macro_gds="..." -rd allow_empty=REGEX -rd out_file=... \
#   -r flow/common/stream.py
import re
import sys

import pya

design = design_name  # noqa: F821

tech = pya.Technology()
tech.load(tech_file)  # noqa: F821
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)  # noqa: F821

# The DEF brings every cell as its LEF abstract. Those are emptied, and the GDS
# files fill them. Vias drawn by the DEF stay.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds.split():  # noqa: F821
    layout.read(path)

# The bank's GDS carries the kit cells that it uses as well. Read with overwrite, it
# fills the bank's cell and leaves one copy of each kit cell, not two.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in macro_gds.split():  # noqa: F821
    layout.read(path, options)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(allow_empty)  # noqa: F821
for cell in output.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"[INFO] {cell.name} has no layout, as expected")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

# Without time stamps, two streams of one layout are equal byte for byte
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out_file, save_options)  # noqa: F821
print(f"[INFO] wrote {out_file} with {output.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
