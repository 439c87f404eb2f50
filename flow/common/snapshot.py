# klayout -zz -r snapshot.py -rd def_file=DEF -rd png=PNG -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS"
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-font", "0")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(png, 1600, int(1600 * box.height() / box.width()) + 20)
