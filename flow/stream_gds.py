import sys

import klayout.db as db

settings = dict(arg.split("=", 1) for arg in sys.argv[1:])
tech = db.Technology()
tech.load(settings["lyt"])

# DEF WITH ITS LEF VIEWS
options = db.LoadLayoutOptions()
lefdef = tech.load_layout_options.lefdef_config
lefdef.lef_files = settings["lefs"].split(",")
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# The standard cells' drawn views replace their LEF abstracts. The fake SRAMs have no drawn view
# and keep their abstract, which the kit allows for them.
abstracts = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
drawn = set()
for path in settings["gds"].split(","):
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in abstracts:
            continue
        target = abstracts[cell.name]
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

missing = sorted(name for name in abstracts if name not in drawn and not any(
    name.startswith(prefix) for prefix in settings.get("allow_empty", "").split(",") if prefix))
if missing:
    sys.exit("no drawn view for " + ", ".join(missing[:20]))

layout.write(settings["out"])
print(f"stream: {len(drawn)} drawn cells, {layout.top_cell().name} written to {settings['out']}")
