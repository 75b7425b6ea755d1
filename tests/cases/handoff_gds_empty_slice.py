# expect: depth_slice is empty in the top GDS
# A merge that placed the slice cell without its layout.
layout.cell("depth_slice").clear()
for cell in list(layout.top_cells()):
    if cell.name != "depth_arbiter":
        layout.prune_cell(cell.cell_index(), -1)
