# Layout picture
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# Routing layers and their colours, lowest first. Metal1 holds the rails
# and pin stubs, which would cover everything else at this size.
ROUTING_COLOURS = [
    ("Metal2", 0x2b83ba),
    ("Metal3", 0x1a9641),
    ("Metal4", 0xfdae61),
    ("Metal5", 0xd7191c),
    ("TopMetal1", 0x7b3294),
    ("TopMetal2", 0x404040),
]
CONGESTION = db.LayerInfo(1000, 0, "CONGESTION")
MARK = db.LayerInfo(1001, 0, "MARK")


def read_layout(definition, extra_lefs):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    for size in ("256x16", "256x32", "256x64"):
        lefs.append(os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef"))
    config.lef_files = lefs + [os.path.abspath(path) for path in extra_lefs]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(definition, options)
    return layout


def keep_macros(layout, top):
    # Drop the standard cells, whose frames would hide the wires, and keep
    # the SRAMs and partitions as outlines
    removed = 0
    for instance in list(top.each_inst()):
        if not re.match(r"RM_IHPSG13_|quadrant$", instance.cell.name):
            instance.delete()
            removed += 1
    return removed


def add_marks(layout, top, definition, pattern):
    # Mark the cells whose names match, from their placed origin and size
    layer = layout.layer(MARK)
    with open(definition) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    count = 0
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        if not re.search(pattern, name.replace("\\", "")):
            continue
        cell = layout.cell(master)
        width, height = (cell.dbbox().width(), cell.dbbox().height()) if cell else (1.0, 3.78)
        left, bottom = int(x) / units, int(y) / units
        top.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))
        count += 1
    return count


def add_congestion(layout, top, report):
    # Mark every gcell edge over its capacity from the global router's report
    layer = layout.layer(CONGESTION)
    count = 0
    with open(report) as handle:
        for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", handle.read()):
            box = db.DBox(*(float(value) for value in match.groups()))
            top.shapes(layer).insert(box)
            count += 1
    return count


def only_nets(definition, names_path, output):
    # Keep the wiring of the listed nets alone, in a copy of the DEF
    names = {line.strip().replace("\\", "") for line in open(names_path) if line.strip()}
    text = open(definition).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    blocks = text[start:end].split(";")
    kept = 0
    for index, block in enumerate(blocks[1:], 1):
        match = re.search(r"-\s+(\S+)", block)
        if match and match.group(1).replace("\\", "") in names:
            kept += 1
        elif match:
            blocks[index] = re.split(r"\+\s+ROUTED", block, maxsplit=1)[0]
    with open(output, "w") as handle:
        handle.write(text[:start] + ";".join(blocks) + text[end:])
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", help="regular expression of cell names to mark")
    parser.add_argument("--window", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="part of the layout to show, in um")
    parser.add_argument("--only-nets", help="file of net names, the only wiring to show")
    parser.add_argument("--around", type=float, metavar="MARGIN",
                        help="show the marked cells with this margin, in um")
    arguments = parser.parse_args()

    definition = arguments.definition
    if arguments.only_nets:
        definition = os.path.splitext(arguments.picture)[0] + ".nets.def"
        print(f"picture: wiring of {only_nets(arguments.definition, arguments.only_nets, definition)} nets kept in {definition}")
    print(f"picture: reading {definition}")
    layout = read_layout(definition, arguments.lef)
    top = layout.top_cell()
    marked = 0
    if arguments.mark:
        marked = add_marks(layout, top, arguments.definition, arguments.mark)
        print(f"picture: {marked} cells marked")
    removed = keep_macros(layout, top)
    print(f"picture: {removed} standard cells left out")
    if arguments.congestion:
        print(f"picture: {add_congestion(layout, top, arguments.congestion)} congested gcell edges from {arguments.congestion}")

    # Draw the wires of the top cell and the macros' frames
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    shown = [(db.LayerInfo(layer), colour) for layer, colour in ROUTING_COLOURS]
    shown.append((db.LayerInfo("OUTLINE"), 0x000000))
    if arguments.congestion:
        shown.append((CONGESTION, 0xff00ff))
    if marked:
        shown.append((MARK, 0x000000))
    for info, colour in shown:
        index = layout.find_layer(info)
        if index is None:
            continue
        properties = lay.LayerPropertiesNode()
        found = layout.get_info(index)
        properties.source = f"{found.layer}/{found.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if info in (CONGESTION, MARK) else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_fit()
    box = top.dbbox()
    if arguments.window:
        box = db.DBox(*arguments.window)
        view.zoom_box(box)
    elif arguments.around is not None and marked:
        box = db.DBox()
        for shape in top.shapes(layout.layer(MARK)).each():
            box += shape.dbbox()
        box = box.enlarged(arguments.around, arguments.around)
        view.zoom_box(box)

    height = max(200, round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.picture, arguments.width, height)
    print(f"picture: wrote {arguments.picture}, {arguments.width} x {height}")


main()
