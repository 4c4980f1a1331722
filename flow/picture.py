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

# VIEW
view = pya.LayoutView()
view.load_layout(os.path.join(level_dir, stage + ".def"), options, True)
view.max_hier()

# SPARE CELLS
# With highlight set, the cells whose names start with it are drawn as red boxes over the layout.
prefix = globals().get("highlight", "")
if prefix:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marks = layout.layer(pya.LayerInfo(999, 0, "SPARES"))
    for instance in top.each_inst():
        name = instance.property("name")
        if name is not None and str(name).startswith(prefix):
            top.shapes(marks).insert(instance.bbox().enlarged(2000, 2000))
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
    props.dither_pattern = 0 if base == "SPARES" else 1 if base in ("OUTLINE",) else 5
    props.visible = not name.endswith("LABEL")
    view.set_layer_properties(iterator, props)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.path.join(level_dir, stage + ("_spares" if prefix else "") + ".png"), 1600, 1000)
