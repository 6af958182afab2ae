# ===========================================================================
# eco1_picture.py : pictures of the change's cells in the partition
# ===========================================================================
#
# klayout -zz -r flow/eco1_picture.py -rd gds=GDS -rd def=DEF -rd report=RPT -rd out=PREFIX
#
# The partition's GDS with every layer drawn faint, and a marker over each
# cell that the change added, from the placements of the change's report.
# One picture of the whole partition and one of each group of new cells.

import re

import pya

gds_path = globals()['gds']
def_path = globals()['def']
report_path = globals()['report']
out_prefix = globals()['out']

# New cells and their sizes from the DEF's components
names = []
for line in open(report_path):
    match = re.match(r'^placed\s+(\S+)\s+(\S+)\s+(\S+)', line)
    if match:
        names.append(match.group(1))

placements = {}
component = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
wanted = {name.replace('[', '\\[').replace(']', '\\]') for name in names} | set(names)
for line in open(def_path):
    match = component.match(line)
    if match and match.group(1) in wanted:
        placements[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
marker = layout.layer(1000, 0)
outline = layout.layer(1001, 0)
points = []
for name, (master, x, y) in placements.items():
    cell = layout.cell(master)
    width = cell.bbox().width() if cell else int(2.0 / dbu)
    height = cell.bbox().height() if cell else int(3.78 / dbu)
    # DEF units are nanometres, as is the GDS grid here
    left = int(x * 0.001 / dbu)
    bottom = int(y * 0.001 / dbu)
    top.shapes(marker).insert(pya.Box(left, bottom, left + width, bottom + height))
    top.shapes(outline).insert(pya.Box(left, bottom, left + width, bottom + height))
    points.append((left + width // 2, bottom + height // 2))

if not points:
    raise SystemExit('eco1_picture: no cell of the change was found in the DEF')

# Markers grow to be seen in the whole picture
grown = pya.Region(top.shapes(marker)).sized(int(4.0 / dbu))
top.shapes(marker).clear()
top.shapes(marker).insert(grown)

def set_marker_layers(view, grown):
    properties = view.begin_layers()
    while not properties.at_end():
        layer = properties.current()
        if layer.source_layer == 1000:
            layer.visible = grown
        elif layer.source_layer == 1001:
            layer.visible = not grown
        view.set_layer_properties(properties, layer)
        properties.next()


view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name
view.add_missing_layers()
view.max_hier()

properties = view.begin_layers()
while not properties.at_end():
    layer = properties.current()
    if layer.source_layer in (1000, 1001):
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff2020
        layer.dither_pattern = 0 if layer.source_layer == 1000 else 1
        layer.width = 3
    else:
        layer.fill_color = 0x303030
        layer.frame_color = 0x505050
        layer.dither_pattern = 1
        layer.transparent = True
    view.set_layer_properties(properties, layer)
    properties.next()

view.zoom_fit()
set_marker_layers(view, grown=True)
view.save_image(out_prefix + '.png', 1200, 900)

# Groups of new cells within 150 um of each other, drawn with their own
# outlines
groups = []
reach = int(150.0 / dbu)
for x, y in points:
    for index, group in enumerate(groups):
        if group.left - reach < x < group.right + reach and group.bottom - reach < y < group.top + reach:
            groups[index] = group + pya.Box(x, y, x, y)
            break
    else:
        groups.append(pya.Box(x, y, x, y))
set_marker_layers(view, grown=False)
for index, group in enumerate(groups):
    box = group.enlarged(int(25.0 / dbu), int(25.0 / dbu))
    view.zoom_box(pya.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    view.save_image(f'{out_prefix}_{index}.png', 900, 900)
