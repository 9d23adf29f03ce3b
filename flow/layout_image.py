# Layout picture

import sys

import klayout.db as kdb
import klayout.lay as lay


def main():
    def_file, image, layer_props = sys.argv[1:4]
    lef_files = sys.argv[4:]

    # read the DEF with cell and macro outlines from their LEF
    options = kdb.LoadLayoutOptions()
    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    print(f"reading {def_file}")

    # draw placement and power, without signal routing
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.load_layer_props(layer_props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1600, 1600)
    print(f"wrote {image}")


if __name__ == "__main__":
    main()
