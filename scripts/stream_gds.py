"""Stream the routed icic DEF to GDS with the kit's cell and macro layouts."""

import os
import sys

import klayout.db as db


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    tech = os.path.join(kit, "libs.tech", "klayout", "tech")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
    macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

    # Read the DEF with the kit's LEF and layer map
    # Every cell and macro comes from its GDS, never from its LEF abstract.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(tech, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"),
                        os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
    lefdef.lef_files += [os.path.join(srams, "lef", name + ".lef") for name in macros]
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    lefdef.macro_layout_files += [os.path.join(srams, "gds", name + ".gds") for name in macros]
    layout = db.Layout()
    print(f"stream_gds: reading {def_file}")
    layout.read(def_file, options)

    # Fail on any cell that has no layout
    top = layout.top_cell()
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty():
            empty.append(child.name)
    if empty:
        print(f"stream_gds: {len(empty)} cells without layout: {', '.join(sorted(empty)[:10])}")
        sys.exit(1)

    print(f"stream_gds: writing {gds_file} with top cell {top.name}")
    layout.write(gds_file)


if __name__ == "__main__":
    main()
