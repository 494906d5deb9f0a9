"""Spare group picture"""

import re
import sys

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


def main():
    def_path, image_path, *lef_paths = sys.argv[1:]
    sizes = read_sizes(lef_paths)

    # Read the die and the placed components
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
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name, master, int(x), int(y)))

    # Draw cells, macros, spare groups and the die on layers of their own
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("axum_sch")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "cell", "macro", "spare"])}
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
        elif width > 5 * units:
            top.shapes(layers["macro"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)
    margin = round(0.8 * units)
    for box in groups.values():
        top.shapes(layers["spare"]).insert(box.enlarged(margin, margin))

    # Render with a colour for each layer
    view = lay.LayoutView()
    view.show_layout(layout, False)
    colours = {"die": (0xffffff, 1), "cell": (0x707070, 0), "macro": (0x4070ff, 1), "spare": (0xff3030, 0)}
    view.clear_layers()
    for kind, (colour, pattern) in colours.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(layers).index(kind)}/0"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
        node.width = 2 if kind in ("spare", "die") else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 1440, 960)
    print(f"Wrote {image_path}: {len(groups)} spare groups")


if __name__ == "__main__":
    main()
