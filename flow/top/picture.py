# =============================================================================
# picture.py : dsb_top layout picture from its merged GDS
# =============================================================================

import pya

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

# Outlines of the partitions and of every memory, on layers of the picture
# alone
partitions = layout.layer(1000, 0)
memories = layout.layer(1001, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name == "dsb_part":
        top.shapes(partitions).insert(instance.bbox())
        for inner in instance.cell.each_inst():
            if inner.cell.name.startswith("RM_IHPSG13_"):
                top.shapes(memories).insert(inner.bbox().transformed(instance.trans))
    elif name.startswith("RM_IHPSG13_"):
        top.shapes(memories).insert(instance.bbox())

# Spare groups, a square of 30 um around each group's centre, from the
# levels' DEF files: the top's as placed, the partition's in each instance,
# or in the partition itself when it is drawn alone
def spare_centres(path):
    units = 1000.0
    groups = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- spare_"):
                fields = line.split()
                group = fields[1].split("_")[1]
                at = fields.index("(")
                x, y = float(fields[at + 1]) / units, float(fields[at + 2]) / units
                groups.setdefault(group, []).append((x, y))
    return [(sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
            for places in groups.values()]

spares = layout.layer(1002, 0)
half = 15.0
def mark(x, y, trans):
    box = pya.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu)
    top.shapes(spares).insert(box.transformed(trans))

if top.name == "dsb_part":
    for x, y in spare_centres(part_def):
        mark(x, y, pya.Trans())
else:
    for x, y in spare_centres(top_def):
        mark(x, y, pya.Trans())
    part_groups = spare_centres(part_def)
    for instance in top.each_inst():
        if instance.cell.name == "dsb_part":
            for x, y in part_groups:
                mark(x, y, instance.trans)

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Routing from Metal2 to Metal4, the partitions' dimmed, under every
# cell's active area. The levels after '#' pick the top cell's shapes
# (0..1) or the partitions' (1..2). Metal1 carries the rails, and the
# spine's buses on Metal5 and the straps above would hide the rest.
layers = [
    ("30/0 #1..2",  "#1d5030", 0),
    ("50/0 #1..2",  "#604020", 0),
    ("10/0 #0..1",  "#3060c0", 0),
    ("30/0 #0..1",  "#40c060", 0),
    ("50/0 #0..1",  "#e09040", 0),
    ("1/0",         "#a0a0a0", 0),
    ("1001/0",      "#ffff40", 1),
    ("1002/0",      "#ff40ff", 0),
    ("1000/0",      "#ffffff", 1),
]

view.clear_layers()
for source, color, pattern in layers:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    node.width = 2 if pattern else 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# -----------------------------------------------------------------------------
# Image
# -----------------------------------------------------------------------------

box = top.dbbox()
width = int(picture_width)
height = int(round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image_with_options(image, width, height, 0, 1, 0, box, False)
