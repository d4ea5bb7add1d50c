# Renders a placed DEF to a PNG with KLayout: macros, scan flops, other
# cells, pins and the die outline, and optionally the markers of a detailed
# router's violation report (-rd markers_file=FILE), each drawn 1 um wide.
#   klayout -zz -r flow/layout_picture.py -rd def_file=FILE -rd png_file=FILE
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x32.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, lef) for lef in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
outline = source.find_layer(pya.LayerInfo("OUTLINE"))

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("emmet_fcc")
kinds = {name: picture.layer(pya.LayerInfo(index, 0, name)) for index, name in
         enumerate(["die", "cell", "flop", "macro", "pin", "marker"], 1)}

for shape in top.shapes(outline).each():
    canvas.shapes(kinds["die"]).insert(shape.polygon)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kind = "macro" if name.startswith("fakeram") else "flop" if name.startswith("SDFH") else "cell"
    canvas.shapes(kinds[kind]).insert(instance.bbox())
for layer in ("M4.PIN", "M5.PIN"):
    index = source.find_layer(pya.LayerInfo(layer))
    if index is not None:
        for shape in top.shapes(index).each():
            canvas.shapes(kinds["pin"]).insert(shape.bbox().enlarged(800, 800))

markers = globals().get("markers_file")
if markers:
    count = 0
    pattern = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)")
    with open(markers) as report:
        for line in report:
            if "bbox" not in line:
                continue
            found = pattern.search(line)
            if not found:
                raise RuntimeError(f"unparsed marker line: {line.strip()}")
            x0, y0, x1, y1 = (round(float(v) / source.dbu) for v in found.groups())
            box = pya.Box(x0, y0, x1, y1).enlarged(round(0.5 / source.dbu), round(0.5 / source.dbu))
            canvas.shapes(kinds["marker"]).insert(box)
            count += 1
    print(f"{count} markers drawn")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.add_missing_layers()
view.max_hier()
colors = {"die": (0x000000, 1), "macro": (0xd08020, 0), "flop": (0x3060c0, 0),
          "cell": (0xb0b0b0, 0), "pin": (0x20a040, 0), "marker": (0xe01010, 0)}
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    color, pattern = colors[picture.get_info(layer.layer_index()).name]
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = pattern
    node.next()
view.zoom_fit()
view.save_image(png_file, 800, 850)
