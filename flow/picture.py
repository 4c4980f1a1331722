import os
import pya

level_dir = os.path.abspath(level_dir)
level = os.environ["LEVEL"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# LIBRARIES
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram_lef, macro + ".lef") for macro in os.environ["MACROS"].split()]
lefs += [os.path.abspath(os.path.join(os.environ["VIEWS_DIR"], block + ".lef")) for block in os.environ["BLACK_BOXES"].split()]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.instance_property_name = "name"
config.net_property_name = "net"

# VIEW
view = pya.LayoutView()
view.load_layout(os.path.join(level_dir, stage + ".def"), options, True)
view.max_hier()

# SPARE CELLS
# With highlight set, the cells whose names start with it are drawn as red boxes over the layout.
# Each word of highlight is a name prefix, and with nets set, the wires of those nets (names
# separated by spaces) are drawn in black over the layout.
prefix = globals().get("highlight", "")
layout = view.cellview(0).layout()
top = view.cellview(0).cell
if prefix:
    marks = layout.layer(pya.LayerInfo(999, 0, "SPARES"))
    for instance in top.each_inst():
        name = instance.property("name")
        if name is not None and any(str(name).startswith(word) for word in prefix.split()):
            top.shapes(marks).insert(instance.bbox().enlarged(2000, 2000))
nets = set(globals().get("nets", "").split())
if nets:
    wires = layout.layer(pya.LayerInfo(998, 0, "NETS"))
    for layer in layout.layer_indexes():
        if layer == wires:
            continue
        for shape in top.shapes(layer).each():
            if shape.property("net") in nets:
                top.shapes(wires).insert(shape.polygon if not shape.is_box() else shape.box)
view.add_missing_layers()
colors = {
    "OUTLINE": 0x808080,
    "PLACEMENT_BLK": 0xff8080,
    "Metal1": 0x4060ff,
    "Metal2": 0x40c040,
    "Metal3": 0xc0c040,
    "Metal4": 0xc040c0,
    "Metal5": 0x40c0c0,
    "TopMetal1": 0xff8000,
    "TopMetal2": 0xff2020,
    "SPARES": 0xff0000,
    "NETS": 0x000000,
}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source_name if props.source_name else ""
    base = name.split(".")[0].split(" ")[0]
    color = colors.get(base, 0x606060)
    if ".OBS" in name:
        color = 0xb0b0b0
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if base in ("SPARES", "NETS") else 1 if base in ("OUTLINE",) else 5
    props.visible = not name.endswith("LABEL") and (not nets or base in ("OUTLINE", "SPARES", "NETS"))
    view.set_layer_properties(iterator, props)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# With window set ("x0 y0 x1 y1" in um), the picture shows that part of the layout, under the name
# that picture gives.
window = globals().get("window", "")
if window:
    view.zoom_box(pya.DBox(*[float(value) for value in window.split()]))
name = globals().get("picture", stage + ("_spares" if prefix else ""))
view.save_image(os.path.join(level_dir, name + ".png"), 1600, 1000)
