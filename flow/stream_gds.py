import sys

import klayout.db as db

settings = dict(arg.split("=", 1) for arg in sys.argv[1:])
tech = db.Technology()
tech.load(settings["lyt"])

# DEF WITH ITS LEF VIEWS
# The technology hands out a copy of its options, which must be held while its LEF/DEF part is set.
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["lefs"].split(",")
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# The standard cells' drawn views replace their LEF abstracts. The fake SRAMs have no drawn view
# and stay empty cells, as the platform's own flow leaves them.
# Via cells come from the LEF and DEF themselves, so only the LEF macros are looked up.
macros = set()
for path in settings["lefs"].split(","):
    with open(path) as handle:
        macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
abstracts = {cell.name: cell for cell in layout.each_cell() if cell.name in macros}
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
