# ============================================================================
# stream.py  DEF to GDS with the platform's KLayout layer map
# ============================================================================

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the same name. The fakeram
# macros ship no layout and keep their abstract.
for path in gds.split(","):
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)

layout.write(out)
