import sys

import klayout.db as db

# a top that places two tiles, one shape short of the tile's own GDS
tile_gds, output = sys.argv[1:3]
layout = db.Layout()
layout.read(tile_gds)
tile = layout.cell("mlsd_tile")
shapes = tile.shapes(layout.layer(19, 0))
shapes.erase(next(iter(shapes.each())))

top = layout.create_cell("ascoli_mlsd")
top.insert(db.CellInstArray(tile.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Trans.M0, 0, 300000)))
layout.write(output)
