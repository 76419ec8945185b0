"""Layout stream from a routed DEF."""

import os
import sys

import klayout.db as db


def main():
    def_path, gds_path = sys.argv[1:3]
    blocks = sys.argv[3:]
    level = os.environ["LEVEL"]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
    macros = os.environ["SRAM_MACROS"].split()

    # Read the DEF with the kit's layer map and every LEF by its full path.
    # The technology file gives LEF paths relative to the DEF, which would
    # drop the vias of a DEF read from elsewhere.
    technology = db.Technology()
    technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(klayout_tech, "sg13g2.map")
    lefdef.lef_files = (
        [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
        + [os.path.join(srams, "lef", macro + ".lef") for macro in macros]
        + [path for path in blocks if path.endswith(".lef")]
    )
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(level)
    print(f"gds: read {def_path}, top cell {top.name}")

    # Empty the cells that the LEFs drew, keeping the DEF's vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill the cells from their own layouts
    libraries = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    libraries += [os.path.join(srams, "gds", macro + ".gds") for macro in macros]
    for library in libraries:
        layout.read(library)
        print(f"gds: merged {library}")

    # Copy each hardened block under its own name. Its standard cells and
    # SRAMs are shared with the level, and a via cell whose name the level
    # already uses gets the block's name as a prefix.
    for path in blocks:
        if path.endswith(".gds"):
            import_block(layout, path)
            print(f"gds: merged block {path}")

    # Every instantiated cell must now have a layout, but the SRAMs' empty
    # bit-cell placeholders
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and "_BITKIT_" not in cell.name:
            missing.append(cell.name)
    if missing:
        print(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
        sys.exit(1)

    # Write the top cell and what it calls
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(gds_path, save)
    print(f"gds: wrote {gds_path}, {len(list(top.called_cells())) + 1} cells")


def import_block(layout, path):
    source = db.Layout()
    source.read(path)
    block = max(source.top_cells(), key=lambda cell: cell.bbox().area())
    shared = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
    shared.discard(block.name)
    copies = {}

    def copy(cell):
        if cell.cell_index() in copies:
            return copies[cell.cell_index()]
        if cell.cell_index() == block.cell_index():
            target = layout.cell(block.name)
            target.clear()
        elif cell.name in shared and not cell.name.upper().startswith("VIA"):
            target = layout.cell(cell.name)
            copies[cell.cell_index()] = target
            return target
        elif layout.has_cell(cell.name):
            target = layout.create_cell(f"{block.name}_{cell.name}")
        else:
            target = layout.create_cell(cell.name)
        copies[cell.cell_index()] = target
        for layer in source.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
        for instance in cell.each_inst():
            child = copy(source.cell(instance.cell_index))
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)
        return target

    copy(block)


if __name__ == "__main__":
    main()
