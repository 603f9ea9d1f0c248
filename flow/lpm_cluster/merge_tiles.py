import pya

# The tile's GDS is read first. Cells of the same name in the top's stream (the
# empty tile, the memories and the standard cells, which the tile's GDS holds
# already) are then skipped rather than added to, so no shape is doubled.
layout = pya.Layout()
layout.read(tile_file)
tile_cells = layout.cells()

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(top_file, options)

top = layout.cell("lpm_cluster")
tile = layout.cell("lpm_tile")
if top is None or tile is None or tile.is_empty():
    raise SystemExit("merge: top or tile cell missing or empty")
placed = sum(1 for instance in top.each_inst() if instance.cell.name == "lpm_tile")
print(f"merge: {tile_cells} cells from the tile, {layout.cells()} in all, {placed} tiles placed")
layout.write(out_file)
