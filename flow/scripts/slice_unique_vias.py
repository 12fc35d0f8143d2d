# Copy of the slice's GDS for the top's merge, with its via cells renamed
#
# The top's GDS is merged from its DEF and the slice's GDS in one layout,
# where a cell of the same name in both is drawn as the union of the two.
# The slice and the top each define VIA_VIA45_1_2_58_58 from their own DEF,
# with different M4 and M5 enclosures, so the merge widened every such via
# of the top on M4 and every one of the slice on M5. The slice's via cells
# therefore get the slice's name as a prefix. Kit cells keep their names.
import klayout.db as db

layout = db.Layout()
layout.read(in_file)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{prefix}_{cell.name}"
        renamed += 1
layout.write(out_file)
print(f"[INFO] {renamed} via cells renamed with the prefix {prefix}_ in {out_file}")
