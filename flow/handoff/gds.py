import argparse
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def subtree(layout, name):
    cell = layout.cell(name)
    return [layout.cell(index) for index in [cell.cell_index()] + list(cell.called_cells())]


def placement(layout, instance):
    array = str(instance.cell_inst).split(" ", 1)[1]
    return f"{layout.cell(instance.cell_index).name} {array}"


# shapes and instances of each cell, by cell and layer
def drawn(layout, cells):
    content = {}
    for cell in cells:
        for layer in layout.layer_indexes():
            if not cell.shapes(layer).is_empty():
                info = layout.get_info(layer)
                content[(cell.name, f"{info.layer}/{info.datatype}")] = Counter(
                    str(shape) for shape in cell.shapes(layer).each())
        if cell.child_instances():
            content[(cell.name, "instances")] = Counter(
                f"{placement(layout, instance)} {instance.properties()}" for instance in cell.each_inst())
    return content


def amount(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def count(content):
    return sum(sum(shapes.values()) for shapes in content.values())


def difference(found, expected):
    for key in sorted(set(found) | set(expected)):
        here = found.get(key, Counter())
        there = expected.get(key, Counter())
        if here != there:
            return f"{key[0]} on {key[1]} holds {sum(here.values())} against {sum(there.values())}"
    return None


def geometry(shape):
    if shape.is_text():
        return shape.text
    if shape.is_path():
        return shape.path
    if shape.is_edge():
        return shape.edge
    if shape.is_edge_pair():
        return shape.edge_pair
    if shape.is_point():
        return shape.point
    return shape.polygon


# geometry drawn more than once in one cell, properties aside
# Hashes are counted first to keep memory low on the top cell, then only the
# suspects are compared exactly.
def repeats(layout, cell):
    found = []
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.size() < 2:
            continue
        hashes = Counter(hash(geometry(shape)) for shape in shapes.each())
        suspects = {value for value, times in hashes.items() if times > 1}
        if not suspects:
            continue
        exact = Counter()
        for shape in shapes.each():
            shape_geometry = geometry(shape)
            if hash(shape_geometry) in suspects:
                exact[str(shape_geometry)] += 1
        info = layout.get_info(layer)
        found += [(f"{info.layer}/{info.datatype}", text, times) for text, times in exact.items() if times > 1]
    placed = Counter(placement(layout, instance) for instance in cell.each_inst())
    found += [("instances", text, times) for text, times in placed.items() if times > 1]
    return found


def replace(target_layout, target, source_layout, source):
    target.clear()
    for layer in source_layout.layer_indexes():
        if not source.shapes(layer).is_empty():
            target.shapes(target_layout.layer(source_layout.get_info(layer))).insert(source.shapes(layer))
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index).name
        child_cell = target_layout.cell(child) or target_layout.create_cell(child)
        array = instance.cell_inst.dup()
        array.cell_index = child_cell.cell_index()
        target.insert(array).set_properties(instance.properties())


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("blocks", nargs="*", metavar="BLOCK=GDS")
parser.add_argument("--cells", action="append", required=True, metavar="GDS",
                    help="GDS of a standard-cell library, repeated for each")
arguments = parser.parse_args()
source, design, output = arguments.source, arguments.design, arguments.output

layout = load(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{source} has the top cells {tops}, expected {design} alone")

# standard cells of the kit
kit = {}
for path in arguments.cells:
    library = load(path)
    if library.dbu != layout.dbu:
        fail(f"{source} has a database unit of {layout.dbu} um, {path} {library.dbu} um")
    for cell in library.each_cell():
        if cell.name in kit:
            fail(f"{cell.name} is in {kit[cell.name][2]} and in {path}")
        if cell.child_instances():
            fail(f"{cell.name} in {path} places other cells")
        kit[cell.name] = (library, cell, path)

# hardened blocks, each against its own GDS
# The flow's merge reads a block's GDS with each cell added to any cell of the
# same name, so a via cell that the top also draws holds the block's shapes
# twice. Such a cell passes only if its two halves are equal.
references = {}
for block in arguments.blocks:
    name, path = block.split("=", 1)
    reference = load(path)
    references[name] = (path, reference)
    if reference.cell(name) is None:
        fail(f"{path} has no cell {name}")
    if layout.cell(name) is None:
        fail(f"{source} places no cell {name}")
    if layout.cell(name).is_empty():
        for cell in subtree(reference, name)[1:]:
            own = layout.cell(cell.name)
            if own is not None and cell.name not in kit:
                mismatch = difference(drawn(layout, [own]), drawn(reference, [cell]))
                if mismatch:
                    fail(f"{cell.name} of {source} differs from the cell of that name in {path}: {mismatch}")
        print(f"gds: {name} in {source} is empty, merging {path}")
    else:
        inside = {cell.name for cell in subtree(layout, name)}
        outside = set()
        pending = [layout.cell(design)]
        while pending:
            cell = pending.pop()
            for index in cell.each_child_cell():
                child = layout.cell(index)
                if child.name != name and child.name not in outside:
                    outside.add(child.name)
                    pending.append(child)
        shared = (inside & outside) - set(kit)
        found = drawn(layout, [cell for cell in subtree(layout, name) if cell.name not in kit])
        expected = drawn(reference, [cell for cell in subtree(reference, name) if cell.name not in kit])
        twice = 0
        for key in found:
            if key[0] in shared and key in expected and found[key] == expected[key] + expected[key]:
                found[key] = expected[key]
                twice += sum(expected[key].values())
        mismatch = difference(found, expected)
        if mismatch:
            fail(f"{name} in {source} differs from {path}: {mismatch}")
        print(f"gds: {name} in {source} holds the geometry of {path} apart from standard cells, "
              f"{len(shared)} of its cells also drawn by the top, {twice} shapes and instances of theirs dropped")
    for cell in subtree(reference, name):
        if cell.name not in kit:
            replace(layout, layout.cell(cell.name) or layout.create_cell(cell.name), reference, cell)

# standard cells from the kit
# A cell may hold the kit's shapes more than once, but nothing else.
rebuilt = 0
doubled = 0
dropped = 0
for cell in subtree(layout, design):
    if cell.name in kit:
        library, original, path = kit[cell.name]
        found = drawn(layout, [cell])
        expected = drawn(library, [original])
        copies = count(found) // max(1, count(expected))
        if found:
            scaled = {key: Counter({text: times * copies for text, times in shapes.items()})
                      for key, shapes in expected.items()}
            mismatch = difference(found, scaled)
            if mismatch:
                fail(f"standard cell {cell.name} in {source} is not the one in {path} "
                     f"taken {amount(copies, 'time')}: {mismatch}")
        if copies > 1:
            doubled += 1
            dropped += count(found) - count(expected)
        replace(layout, cell, library, original)
        rebuilt += 1
print(f"gds: {rebuilt} standard cells of {design} taken from the kit, {doubled} of them held more than one copy, "
      f"{dropped} shapes dropped")

layout.write(output)
layout._destroy()

# the written file
layout = load(output)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{output} has the top cells {tops}, expected {design} alone")

empty = [cell.name for cell in subtree(layout, design) if cell.is_empty() or cell.is_ghost_cell()]
if empty:
    fail(f"{len(empty)} cells under {design} have no geometry, e.g. {sorted(empty)[0]}")

# The kit's own cells draw some shapes twice, so standard cells are held to
# the kit instead of to the repeat check.
kit_repeats = 0
standard = 0
for cell in subtree(layout, design):
    if cell.name in kit:
        library, original, _ = kit[cell.name]
        mismatch = difference(drawn(layout, [cell]), drawn(library, [original]))
        if mismatch:
            fail(f"standard cell {cell.name} in {output} differs from the kit: {mismatch}")
        kit_repeats += sum(times - 1 for _, _, times in repeats(library, original))
        standard += 1

for name, (path, reference) in references.items():
    found = drawn(layout, subtree(layout, name))
    expected = drawn(reference, subtree(reference, name))
    mismatch = difference(found, expected)
    if mismatch:
        fail(f"{name} in {output} differs from {path}: {mismatch}")
    print(f"gds: {name} in {output} equals {path} "
          f"({count(found)} shapes and instances in {len(subtree(layout, name))} cells)")
    reference._destroy()

# repeats in every other cell
repeated = Counter()
examples = {}
for cell in subtree(layout, design):
    if cell.name not in kit:
        for layer, text, times in repeats(layout, cell):
            where = f"{cell.name} among its instances" if layer == "instances" else f"{cell.name} on {layer}"
            repeated[where] += times - 1
            examples.setdefault(where, f"{text} {times} times")
if repeated:
    for where in sorted(repeated):
        print(f"gds: {where} holds {examples[where]}")
    groups = ", ".join(f"{repeated[where]} in {where}" for where in sorted(repeated))
    fail(f"{amount(sum(repeated.values()), 'shape')} drawn more than once in {output}: {groups}")
print(f"gds: no shape or instance drawn twice in {output}, apart from {kit_repeats} repeats "
      f"within the kit's own cells ({standard} standard cells, each equal to the kit)")

box = layout.cell(design).dbbox()
print(f"gds: {output} stands alone, {len(subtree(layout, design))} cells, "
      f"{box.width():.3f} x {box.height():.3f} um")
