import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, name) for name in ("fakeram7_64x28.lef", "fakeregfile_128x64.lef")]
lef_files += [path for path in extra_lefs.split()] if extra_lefs else []

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1600)
