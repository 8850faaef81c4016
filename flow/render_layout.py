# ==============================================================================
# render_layout.py: PNG picture of a placed DEF
# ==============================================================================
#
# Run as: klayout -zz -rd lefs=A.lef,B.lef -rd defn=X.def -rd out=X.png -r flow/render_layout.py

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (998/0)"
lefdef.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(defn, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 820)
