import os
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

odb_file, image_file = sys.argv[1], sys.argv[2]

# INSTANCE BOXES
# KLayout reads no OpenDB, so OpenROAD lists the die and every placed instance first.
work = tempfile.mkdtemp(prefix="vce_image_")
boxes_file = os.path.join(work, "boxes.txt")
script = os.path.join(work, "boxes.tcl")
with open(script, "w") as handle:
    handle.write("""read_db %s
set block [ord::get_db_block]
set out [open %s w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
""" % (odb_file, boxes_file))
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)

# PICTURE
# Standard cells as a light fill and macros solid, so that the placement density shows.
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("vce")
layers = {"die": picture.layer(db.LayerInfo(1, 0)), "cell": picture.layer(db.LayerInfo(2, 0)),
          "macro": picture.layer(db.LayerInfo(3, 0))}
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*[int(value) for value in corners]))
shutil.rmtree(work)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier_levels = 1
view.add_missing_layers()
styles = {1: (0xff000000, 1), 2: (0xff3050b0, 2), 3: (0xffb03030, 0)}
node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    props.fill_color, props.dither_pattern = styles[props.source_layer]
    props.frame_color = props.fill_color
    view.set_layer_properties(node, props)
    node.next()
view.zoom_fit()
view.save_image(image_file, 1200, 620)
