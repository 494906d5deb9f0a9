"""Route-guide density in front of each macro's pin face"""

import argparse
import collections
import re


def read_guides(path):
    """Yield (net, x0, y0, x1, y1, layer) for every guide box"""
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                yield (net, *map(int, words[:4]), words[4])


def read_macros(def_path):
    """Give each macro's name and box from the DEF's components"""
    macros = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(fakeregfile\S*)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_path) as layout:
        for line in layout:
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                macros.append((name, master, int(x), int(y)))
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-size", nargs=2, type=int, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--gcell", type=int, required=True)
    parser.add_argument("--pitch", nargs="+", required=True, metavar="LAYER=DBU")
    parser.add_argument("--band", type=int, default=3, help="gcells in front of each west face")
    parser.add_argument("--over", action="store_true", help="count the gcells over each macro instead")
    arguments = parser.parse_args()
    pitches = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in arguments.pitch}
    gcell = arguments.gcell

    # Count the nets whose guides cover each gcell on each layer
    count = collections.Counter()
    for net, x0, y0, x1, y1, layer in read_guides(arguments.guides):
        if layer not in pitches:
            continue
        for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
            for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
                count[(gx, gy, layer)] += 1

    # Compare the band in front of each west face with the whole die
    tracks = {layer: gcell / pitch for layer, pitch in pitches.items()}
    width, height = arguments.macro_size
    print("guide_density: nets over tracks a gcell, mean and worst gcell, by layer")
    print("guide_density: %-28s %s" % ("place", " ".join("%13s" % layer for layer in pitches)))
    print("guide_density: %-28s %s" % ("", " ".join("%13s" % "mean  worst" for layer in pitches)))
    used = collections.defaultdict(list)
    for (gx, gy, layer), nets in count.items():
        used[layer].append(nets / tracks[layer])
    print("guide_density: %-28s %s" % ("every used gcell", " ".join(
        "%6.2f %6.2f" % (sum(used[layer]) / len(used[layer]), max(used[layer])) for layer in pitches)))
    macros = sorted(read_macros(arguments.def_path), key=lambda entry: (-entry[3], entry[2]))
    rows = sorted({y for name, master, x, y in macros}, reverse=True)
    for name, master, x, y in macros:
        row = "north" if y == rows[0] else "south"
        column = sorted(entry[2] for entry in macros if entry[3] == y).index(x) + 1
        face = x // gcell
        if arguments.over:
            columns = range((x + gcell - 1) // gcell, (x + width) // gcell)
        else:
            columns = range(face - arguments.band, face)
        cells = [(gx, gy) for gx in columns for gy in range(y // gcell, (y + height) // gcell)]
        figures = []
        for layer in pitches:
            densities = [count[(gx, gy, layer)] / tracks[layer] for gx, gy in cells]
            figures.append("%6.2f %6.2f" % (sum(densities) / len(densities), max(densities)))
        print("guide_density: %-28s %s" % ("%s row, macro %d from west" % (row, column), " ".join(figures)))


if __name__ == "__main__":
    main()
