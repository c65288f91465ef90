# Single copies of shared cells in the top GDS

import sys

import klayout.db as db

merged = db.Layout()
merged.read(input)
partition = db.Layout()
partition.read(partition_gds)
kept = set(keep.split(","))


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_text():
        return ("text", shape.text.string, shape.text.trans)
    return ("polygon", shape.polygon)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# Find the cells that the merge read twice. The stock merge reads the
# partition's GDS into the cells of the same name that the top already holds,
# so each standard cell and via that both levels use has every shape twice.
# The library's own layouts can hold a shape twice as well, so each shape
# keeps exactly half of its copies.
halved = 0
removed = 0
for source in partition.each_cell():
    if source.name in kept:
        continue
    cell = merged.cell(source.name)
    if cell is None:
        print(f"error: cell {source.name} of {partition_gds} is not in {input}")
        sys.exit(1)
    once = shape_count(partition, source)
    now = shape_count(merged, cell)
    if now == once:
        continue
    if now != 2 * once:
        print(f"error: cell {source.name} has {now} shapes, against {once} in {partition_gds}")
        sys.exit(1)

    # Drop the second half of each shape's copies
    for layer in merged.layer_indexes():
        shapes = cell.shapes(layer)
        copies = {}
        for shape in shapes.each():
            copies.setdefault(shape_key(shape), []).append(shape)
        for key, group in copies.items():
            if len(group) % 2:
                print(f"error: cell {source.name} holds {len(group)} copies of a shape on layer {merged.get_info(layer)}")
                sys.exit(1)
            for shape in group[len(group) // 2:]:
                shapes.erase(shape)
                removed += 1
    halved += 1

# Check that the top and partition cells are there
for name in kept:
    if merged.cell(name) is None:
        print(f"error: cell {name} is not in {input}")
        sys.exit(1)

merged.write(output)
print(f"halved {halved} cells read twice ({removed} shapes), wrote {output}")
