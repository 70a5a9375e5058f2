import sys

import klayout.lay as lay

gds_file, lyp_file, image_file = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

# VIEW
# The kit's layer properties give the colours; only the top cell's outline and its metals are shown.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()
view.zoom_fit()

# PICTURE
cell = view.active_cellview().cell
box = cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(image_file, width, height)
print("gds image: %s, %d x %d pixels of a %.1f x %.1f um cell" % (image_file, width, height, box.width(), box.height()))
