# ============================================================================
# gds_cell_refs.py
# A block's GDS with the cell libraries' cells left empty, for merging
# ============================================================================

# KLayout merges a cell that two input files define by adding both copies'
# shapes. The partition's GDS defines every standard cell that it places,
# and so do the cell libraries' GDS files that the top's stream reads too,
# so the top's GDS drew each of them twice inside the partitions (run
# sfb_top_lanes_route: 51 shapes of INVx1 became 102), and sign-off's LVS
# found the partition cell unlike its own GDS. The partition's via cells
# share their names with the top's (KLayout names both from the DEFs' via
# rules) and were drawn twice as well. Here every cell that a library file
# defines is emptied, so that the merge fills it once from the library, and
# the block's own cells below its top cell take the block's name as a
# prefix. Run as: klayout -zz -rd in_file=A.gds -rd lib_files="L1 L2"
# -rd out_file=B.gds -r gds_cell_refs.py

import klayout.db as db

library_cells = set()
for path in lib_files.split():
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
emptied = 0
renamed = 0
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()
        emptied += 1
    elif cell.cell_index() != top.cell_index():
        cell.name = top.name + "__" + cell.name
        renamed += 1
if emptied == 0:
    raise RuntimeError("gds_cell_refs: no library cell found in " + in_file)
layout.write(out_file)
print("gds_cell_refs: %d library cells emptied, %d own cells renamed in %s" % (emptied, renamed, out_file))
