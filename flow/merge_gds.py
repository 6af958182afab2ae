# ===========================================================================
# merge_gds.py : partition layouts merged into a level's GDS
# ===========================================================================

import pya

layout = pya.Layout()
layout.read(top)


# Cells that both files hold, the kit's among them, are taken once from the
# level's own layout
def cell_for(source_cell):
    if layout.has_cell(source_cell.name):
        return layout.cell(source_cell.name)
    cell = layout.create_cell(source_cell.name)
    cell.copy_tree(source_cell)
    return cell


for part_file in parts.split():
    part = pya.Layout()
    part.read(part_file)
    source = part.top_cell()
    if not layout.has_cell(source.name):
        raise SystemExit(f"merge_gds: {top} has no cell {source.name}")
    target = layout.cell(source.name)
    if not target.is_empty():
        raise SystemExit(f"merge_gds: cell {source.name} in {top} is not empty")

    for index in part.layer_indexes():
        target.shapes(layout.layer(part.get_info(index))).insert(source.shapes(index))

    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_for(instance.cell).cell_index()
        target.insert(array)

    print(f"merged {part_file} into {source.name}")

layout.write(top)
print(f"wrote {top}")
