import shutil
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# shapes of each cell under and including the named one, by cell and layer
# The flow's merge of a block's GDS adds the block's copy of every standard
# cell to the top's own, so each shape of those cells is there twice. Shapes
# are compared as sets, and the repeats are counted apart.
def drawn(layout, name):
    cell = layout.cell(name)
    shapes = {}
    repeated = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            if child.shapes(layer).is_empty():
                continue
            info = layout.get_info(layer)
            drawn_here = [str(shape) for shape in child.shapes(layer).each()]
            unique = frozenset(drawn_here)
            repeated += len(drawn_here) - len(unique)
            shapes[(child.name, info.layer, info.datatype)] = unique
    return shapes, repeated


def count(shapes):
    return sum(len(unique) for unique in shapes.values())


def undrawn(layout, name):
    cell = layout.cell(name)
    names = []
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        if child.is_empty() or child.is_ghost_cell():
            names.append(child.name)
    return names


source, design, output = sys.argv[1:4]
blocks = sys.argv[4:]

layout = load(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{source} has the top cells {tops}, expected {design} alone")

# hardened blocks, each against its own GDS
merged = False
for block in blocks:
    name, path = block.split("=", 1)
    reference = load(path)
    if reference.cell(name) is None:
        fail(f"{path} has no cell {name}")
    if layout.cell(name) is None:
        fail(f"{source} places no cell {name}")
    expected, _ = drawn(reference, name)
    found, repeated = drawn(layout, name)
    if found == expected:
        print(f"gds: {name} in {source} holds the geometry of {path} "
              f"({count(found)} shapes in {len({key[0] for key in found})} cells, {repeated} of them drawn twice)")
        continue
    if found:
        fail(f"{name} in {source} differs from {path}: {count(found)} distinct shapes against {count(expected)}")
    print(f"gds: {name} in {source} is empty, merging {path}")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, options)
    merged = True
    found, _ = drawn(layout, name)
    if found != expected:
        fail(f"{name} after the merge has {count(found)} distinct shapes, {path} has {count(expected)}")

# every cell that the top calls must be drawn
empty = undrawn(layout, design)
if empty:
    fail(f"{len(empty)} cells under {design} have no geometry, e.g. {sorted(empty)[0]}")

if merged:
    layout.write(output)
else:
    shutil.copyfile(source, output)
box = layout.cell(design).dbbox()
print(f"gds: {output} stands alone, {len(list(layout.cell(design).called_cells())) + 1} cells, "
      f"{box.width():.3f} x {box.height():.3f} um")
