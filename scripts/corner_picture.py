# Close-up picture of a window of a GDS, drawn M4, M5 and pin shapes, with KLayout
#
# Run as: klayout -zz -r scripts/corner_picture.py -rd gds=FILE -rd box=X0,Y0,X1,Y1 -rd out=FILE.png
# (box in um). make top-clock-pin-picture writes doc/images/sgu_top_clock_pin.png with it: the top's
# south-east corner, where clk enters on M5 between the supply straps.
import pya

gds = globals().get("gds")
box = globals().get("box")
out = globals().get("out")
if not gds or not box or not out:
    raise SystemExit("corner_picture: give gds, box and out with -rd")
x0, y0, x1, y1 = (float(value) for value in box.split(","))

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
# layer, datatype, fill colour, frame colour, dither pattern
for layer, datatype, fill, frame, dither in [
    (40, 0, 0x3050ff, 0x3050ff, 5),
    (50, 0, 0xff3030, 0xff3030, 2),
    (50, 251, 0xffd000, 0xffd000, 1),
    (45, 0, 0x000000, 0x000000, 0),
    (100, 0, 0x808080, 0x808080, 1),
]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(out, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print(f"corner_picture: {out} of {gds}, box {box} um")
