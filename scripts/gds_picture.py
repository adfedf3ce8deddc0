"""Draws a GDS as a PNG with KLayout's layout view.

usage: klayout -zz -rd gds=IN.gds -rd out=OUT.png [-rd size=PIXELS] [-rd layers=L/D,L/D,...] -r scripts/gds_picture.py
Every layer is drawn in KLayout's default colours unless layers names the ones to show.
"""
import pya

gds = globals().get("gds")
out = globals().get("out")
if not gds or not out:
    raise SystemExit(__doc__)
size = int(globals().get("size") or 1200)
shown = [item for item in (globals().get("layers") or "").split(",") if item]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
if shown:
    keep = set(shown)
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        props.visible = f"{props.source_layer}/{props.source_datatype}" in keep
        view.set_layer_properties(iterator, props)
        iterator.next()
view.zoom_fit()
view.save_image(out, size, size)
print(f"gds_picture: {out}")
