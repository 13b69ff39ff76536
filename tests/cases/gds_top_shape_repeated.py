import sys

import klayout.db as db

# a top that places two tiles and draws one of its own M7 straps twice
tile_gds, output = sys.argv[1:3]
layout = db.Layout()
layout.read(tile_gds)
tile = layout.cell("mlsd_tile")
outline = tile.bbox()
channel = int(round(10 / layout.dbu))

top = layout.create_cell("ascoli_mlsd")
top.insert(db.CellInstArray(tile.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Trans.M0, 0, 2 * outline.top + channel)))

strap = db.Box(outline.left, outline.top + channel // 4, outline.right, outline.top + channel // 2)
metal7 = layout.layer(70, 0)
top.shapes(metal7).insert(strap)
top.shapes(metal7).insert(strap)
layout.write(output)
