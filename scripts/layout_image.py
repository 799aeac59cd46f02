# =============================================================================
# layout_image.py : small PNG of a placed DEF for the run records
# =============================================================================
#
#     klayout -zz -r scripts/layout_image.py -rd def=build/flow/place.def \
#         -rd out=runs/img/NAME.png [-rd mark=PREFIX]
#
# With mark, every instance whose name starts with PREFIX is drawn as a black
# square of 20 um, so that single cells show at this size.
# $FLOW_HOME and $PDK_ROOT give the kit's technology, LEFs and layer colours.

import os

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "sg13g2.map")
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(kit, "lef", "sg13g2_tech.lef"), os.path.join(kit, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(srams, name + ".lef")
    for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]
lefdef.produce_inst_names = True
lefdef.inst_property_name = "name"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_path := globals()["def"], options, "")
view.load_layer_props(os.path.join(kit, "sg13g2.lyp"))
marked = 0
prefix = globals().get("mark", "")
if prefix:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(1000, 0)
    half = int(10.0 / layout.dbu)
    for instance in top.each_inst():
        names = [str(value) for key, value in layout.properties(instance.prop_id)] if instance.prop_id else []
        if any(name.startswith(prefix) for name in names):
            center = instance.bbox().center()
            top.shapes(marker).insert(pya.Box(center.x - half, center.y - half, center.x + half, center.y + half))
            marked += 1
    if marked == 0:
        raise SystemExit(f"layout_image: no instance starts with {prefix}")
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0"
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if marked:
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, 800, 544)
print(f"layout_image: {def_path} -> {out}" + (f", {marked} instances marked" if marked else ""))
