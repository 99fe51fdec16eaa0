import os
import sys

import klayout.db as db

MACROS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]


def main(def_path, gds_path):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # the same views as the layout stages read, given by full path: a technology file's
    # lef paths count from the def's folder, and vias then go missing with a warning alone
    lefs = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ]
    for macro in MACROS:
        view = os.path.join(platform, "lef", macro + ".lef")
        lefs.append(view if os.path.exists(view) else os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef"))
    cells = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    cells += [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in MACROS]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # each abstract gives way to the kit's drawn cell of the same name
    drawn = {}
    for path in cells:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell.cell_index()))
    macros = set()
    for path in lefs:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    used = {layout.cell(inst.cell_index).name for inst in top.each_inst()} & macros
    missing = sorted(name for name in used if name not in drawn)
    if missing:
        sys.exit("gds merge: no drawn cell for " + ", ".join(missing))
    for name in sorted(used):
        library, index = drawn[name]
        target = layout.cell(name)
        target.clear()
        target.copy_tree(library.cell(index))

    layout.cleanup()
    layout.write(gds_path)
    print("gds merge: %d cells, %d instances in %s, %s" % (len(used), top.child_instances(), top.name, gds_path))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
