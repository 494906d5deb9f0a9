"""Layout pictures of the spare groups and of a metal-only change"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_components(def_path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as layout_file:
        for line in layout_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name, master, int(x), int(y)))
    return units, die, components


def changed_metal(base_path, variant_path, units, context_layers=()):
    """Shapes that the variant's GDS adds or removes, and its shapes on the
    context layers, by GDS layer"""
    shapes = {}
    context = {}
    base = db.Layout()
    base.read(base_path)
    variant = db.Layout()
    variant.read(variant_path)
    scale = db.ICplxTrans(variant.dbu * units)
    for info in variant.layer_infos():
        if info.datatype != 0:
            continue
        base_layer = base.find_layer(info)
        new = db.Region(variant.top_cell().begin_shapes_rec(variant.layer(info)))
        old = db.Region() if base_layer is None else db.Region(base.top_cell().begin_shapes_rec(base_layer))
        difference = new ^ old
        if not difference.is_empty():
            shapes[info.layer] = difference.transformed(scale)
        if info.layer in context_layers:
            context[info.layer] = new.transformed(scale)
    return shapes, context


# Colours of the changed metal by GDS layer, M4 to M8 and their cuts
LAYER_COLOURS = {40: 0x30c0ff, 45: 0xffffff, 50: 0x40ff40, 55: 0xffffff, 60: 0xff40ff, 65: 0xffffff,
                 70: 0xffa020, 75: 0xffffff, 80: 0xffd000, 85: 0xff3030}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--diff", nargs=2, metavar=("BASE_GDS", "VARIANT_GDS"),
                        help="draw the metal that the variant changes, around the change")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw this window in um, with the changed metal coloured by layer")
    parser.add_argument("--context", nargs="*", type=int, default=[],
                        help="GDS layers of the variant drawn in outline under the changed metal")
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lef)
    units, die, components = read_components(arguments.def_path)

    # Draw cells, macros, spare groups and the die on layers of their own
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("axum_sch")
    kinds = ["die", "cell", "macro", "spare", "metal"]
    if arguments.window:
        kinds += [f"context{layer}" for layer in arguments.context]
        kinds += [f"metal{layer}" for layer in sorted(LAYER_COLOURS)]
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}
    top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))
    groups = {}
    for name, master, x, y in components:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = (round(size * units) for size in sizes[master])
        box = db.Box(x, y, x + width, y + height)
        group = re.match(r"^(spare_\d+)_", name)
        if group:
            groups[group.group(1)] = groups.get(group.group(1), db.Box()) + box
            if arguments.diff:
                top.shapes(layers["spare"]).insert(box)
        elif width > 5 * units:
            top.shapes(layers["macro"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)

    # Mark each group, or draw the changed metal over the cells
    window = None
    if arguments.diff:
        changed = db.Box()
        shapes, context = changed_metal(*arguments.diff, units, arguments.context if arguments.window else ())
        for layer, region in shapes.items():
            kind = f"metal{layer}" if arguments.window and f"metal{layer}" in layers else "metal"
            top.shapes(layers[kind]).insert(region)
            changed += region.bbox()
        for layer, region in context.items():
            top.shapes(layers[f"context{layer}"]).insert(region)
        margin = round(3 * units)
        window = changed.enlarged(margin, margin)
        print(f"Changed metal within {changed.to_dtype(1 / units)} um")
        if arguments.window:
            window = db.DBox(*arguments.window).to_itype(1 / units)
    else:
        margin = round(0.8 * units)
        for box in groups.values():
            top.shapes(layers["spare"]).insert(box.enlarged(margin, margin))

    # Render with a colour for each layer
    view = lay.LayoutView()
    view.show_layout(layout, False)
    colours = {"die": (0xffffff, 1), "cell": (0x707070, 0), "macro": (0x4070ff, 1), "spare": (0xff3030, 0),
               "metal": (0xffd000, 0)}
    for kind in kinds:
        if kind.startswith("context"):
            colours[kind] = (0x909090, 1)
        elif kind.startswith("metal") and kind != "metal":
            colours[kind] = (LAYER_COLOURS[int(kind[5:])], 1 if kind == "metal80" else 0)
    view.clear_layers()
    for kind, (colour, pattern) in colours.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{kinds.index(kind)}/0"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
        node.width = 2 if kind in ("spare", "die", "metal80") else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    if window is None:
        view.zoom_fit()
    else:
        view.zoom_box(window.to_dtype(1 / units))
    view.save_image(arguments.image, 1440, 960)
    print(f"Wrote {arguments.image}: {len(groups)} spare groups")


if __name__ == "__main__":
    main()
