# Close view of a filled GDS: klayout -zz -r flow/lib/fill_image.py with
# -rd gds=FILE -rd top=CELL -rd box=X1,Y1,X2,Y2 (um) -rd layers=N,N,...
# -rd image=PNG -rd width=PIXELS
import pya

FILL_DATATYPE = 22

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layout = view.cellview(0).layout()
view.select_cell(layout.cell(top).cell_index(), 0)

# Drawn metal in full colour, its fill hatched in the same colour
colours = [0x3060ff, 0xff4040, 0x20b020, 0xd0a000, 0xa040c0, 0x00a0a0, 0x808080]
view.clear_layers()
for number, layer in enumerate(int(value) for value in layers.split(",")):
    for datatype in (0, FILL_DATATYPE):
        props = pya.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = colours[number % len(colours)]
        props.frame_color = colours[number % len(colours)]
        props.dither_pattern = 0 if datatype == 0 else 5
        props.name = f"{layer}/{datatype}"
        view.insert_layer(view.end_layers(), props)

x1, y1, x2, y2 = (float(value) for value in box.split(","))
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
pixels = int(width)
view.save_image(image, pixels, int(pixels * (y2 - y1) / (x2 - x1)))
print(f"fill image: {image}")
