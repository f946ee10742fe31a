# Placement picture of the channel partition from its DEF: cell outlines, SRAMs, M5 straps and pins
import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
]
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.produce_via_geometry = False
lefdef.produce_routing = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# flattened, so that no instance frames or names are drawn
layout = db.Layout()
layout.read(os.environ["PSR_DEF"], options)
layout.top_cell().flatten(True)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# cell outlines in grey, SRAM (M4) in blue, supply straps on M5 in yellow, pins in red
shown = {"OUTLINE": 0x8c8c8c, "M4": 0x4a78c8, "M5": 0xe0b000, "M4.PIN": 0xd62728, "M5.PIN": 0xd62728}

# routed view: signal wiring on M2 and M3 as well
if os.environ.get("PSR_IMAGE_ROUTED"):
    shown.update({"M2": 0x7fbf7f, "M3": 0xc080c0})
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or f"{info.layer}/{info.datatype}"
    if name not in shown:
        continue
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = shown[name]
    props.frame_color = shown[name]
    props.dither_pattern = 1 if name.endswith("PIN") else 5
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(os.environ["PSR_IMAGE"], 900, 900)
