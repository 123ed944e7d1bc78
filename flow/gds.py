# -----------------------------------------------------------------------------
# gds.py
# Final DEF streamed to GDS with the kit's cell layouts
# -----------------------------------------------------------------------------
# Usage: gds.py OUT.gds FINAL.def LAYER_TECH.lyt LEF.. -- CELLS.gds..
# The layer map comes from the platform's technology file. Every LEF is
# given by its full path, because the technology file's own LEF paths count
# from the DEF's folder and a GDS streamed without them loses its vias.

import sys

import klayout.db as db


def main(argv):
    out_path, def_path, tech_path = argv[1:4]
    split = argv.index("--")
    lef_paths = argv[4:split]
    gds_paths = argv[split + 1:]

    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False

    # Design with LEF views of the cells
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Kit cell layouts replace the LEF views; cells stay instances
    library = db.Layout()
    for path in gds_paths:
        library.read(path)
    replaced = 0
    abstract = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        source = library.cell(cell.name)
        if cell.name.startswith("VIA_"):
            continue
        if source is None:
            abstract.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    # Port shapes on the pin layers are copied to the drawing layers, so
    # that the wires that end on them are metal to the port.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawing).insert(shape)
            copied += 1

    layout.write(out_path)
    print(f"gds: {replaced} cells from the kit, {copied} port shapes on metal")
    print(f"gds: without a layout, kept as LEF views: {' '.join(sorted(abstract))}")
    print(f"gds: database unit {layout.dbu} um, kit cells {library.dbu} um")
    unexpected = [name for name in abstract if not name.startswith("fakeram")]
    if unexpected:
        print(f"gds: cells with no layout: {' '.join(unexpected)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
