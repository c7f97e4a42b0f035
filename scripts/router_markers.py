"""Tally of a detailed router's marker report (-output_drc) of the top: by type and layer, by region of the
floorplan, by the cells and nets that the markers name, and the densest 10 um bins.

python3 scripts/router_markers.py REPORT DEF TILE_LEF

REPORT is the router's report, DEF the routed or global-routed top written as DEF (for the tiles' places) and
TILE_LEF the tile's abstract (for its size).
Every marker line must parse; a report with none, or a line that does not parse, ends the script with an error.
"""
import collections
import re
import sys

MARKER_TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs: (.*)$")
BOX = re.compile(r"^\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)\s*$")
COMMENT = re.compile(r"^\s*comment: ")


def read_markers(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = MARKER_TYPE.match(line)
            if match:
                current = {"type": match.group(1).strip(), "sources": []}
                continue
            match = SOURCES.match(line)
            if match and current is not None:
                current["sources"] = match.group(1).split()
                continue
            match = BOX.match(line)
            if match and current is not None:
                x0, y0, x1, y1 = (float(match.group(index)) for index in range(1, 5))
                current.update(box=(x0, y0, x1, y1), layer=match.group(5))
                markers.append(current)
                current = None
                continue
            if COMMENT.match(line):
                continue
            sys.exit("router_markers: line %d of %s does not parse: %s" % (number, path, line.rstrip()))
    if current is not None:
        sys.exit("router_markers: the last marker of %s has no box" % path)
    if not markers:
        sys.exit("router_markers: no marker in %s" % path)
    return markers


def def_components(path):
    """The die of a DEF and its placed components, in um: yields ("die", box) once, then ("component", name, master,
    x, y, orientation) for each component with a place"""
    units = 1000.0
    in_components = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                yield ("die", [float(word) / units for word in words if word.lstrip("-").isdigit()][:4])
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif in_components and words[:1] == ["-"] and "(" in words:
                at = words.index("(")
                yield ("component", words[1], words[2], float(words[at + 1]) / units, float(words[at + 2]) / units,
                       words[at + 4])


def read_blocks(path):
    """The tiles and FIFO macros of the DEF, and its die, in um"""
    blocks = []
    die = None
    for entry in def_components(path):
        if entry[0] == "die":
            die = entry[1]
        elif entry[2] in ("pcu_tile", "fakeregfile_64x64"):
            blocks.append(entry[1:5])
    if die is None or not any(kind == "pcu_tile" for _, kind, _, _ in blocks):
        sys.exit("router_markers: no die or no tile in %s" % path)
    return die, blocks


def macro_sizes(lef_paths):
    """Each macro's size in the LEF files, in um: name -> (width, height)"""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_size(path, macro):
    sizes = macro_sizes([path])
    if macro not in sizes:
        sys.exit("router_markers: no SIZE of %s in %s" % (macro, path))
    return sizes[macro]


def region(x, y, tiles):
    """Where a point lies: on a tile, in the spine between the tile rows, in a channel between tile columns, in the
    west band (left of the tiles), the east band (right), the north band (above) or the south band (below)"""
    left = min(tx for tx, _, _, _ in tiles)
    right = max(tx1 for _, _, tx1, _ in tiles)
    bottom = min(ty for _, ty, _, _ in tiles)
    top = max(ty1 for _, _, _, ty1 in tiles)
    for tx0, ty0, tx1, ty1 in tiles:
        if tx0 <= x <= tx1 and ty0 <= y <= ty1:
            return "over a tile"
    if x < left:
        return "west band"
    if x > right:
        return "east band"
    if y > top:
        return "north band"
    if y < bottom:
        return "south band"
    lower_top = max(ty1 for _, ty0, _, ty1 in tiles if ty0 < (bottom + top) / 2)
    upper_bottom = min(ty0 for _, ty0, _, _ in tiles if ty0 > (bottom + top) / 2)
    if lower_top < y < upper_bottom:
        return "spine"
    return "channel"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    markers = read_markers(sys.argv[1])
    _, blocks = read_blocks(sys.argv[2])
    width, height = lef_size(sys.argv[3], "pcu_tile")
    tile_origins = sorted((x, y) for _, kind, x, y in blocks if kind == "pcu_tile")
    tiles = [(x, y, x + width, y + height) for x, y in tile_origins]
    print("markers: %d in %s" % (len(markers), sys.argv[1]))

    by_type = collections.Counter((marker["type"], marker["layer"]) for marker in markers)
    print("\nby type and layer (the 15 most):")
    for (kind, layer), count in by_type.most_common(15):
        print("  %-40s %-5s %7d" % (kind, layer, count))

    by_region = collections.Counter()
    for marker in markers:
        x0, y0, x1, y1 = marker["box"]
        by_region[region((x0 + x1) / 2, (y0 + y1) / 2, tiles)] += 1
    print("\nby region:")
    for name, count in by_region.most_common():
        print("  %-12s %7d" % (name, count))

    by_net = collections.Counter()
    by_cell = collections.Counter()
    for marker in markers:
        for source in marker["sources"]:
            kind, _, name = source.partition(":")
            if kind == "net":
                by_net[name] += 1
            elif kind == "inst":
                by_cell[name] += 1
    print("\nnets named most (the 10 most):")
    for name, count in by_net.most_common(10):
        print("  %-50s %6d" % (name, count))
    print("\ncells named most (the 10 most):")
    for name, count in by_cell.most_common(10):
        print("  %-50s %6d" % (name, count))

    bins = collections.Counter()
    for marker in markers:
        x0, y0, x1, y1 = marker["box"]
        bins[(int((x0 + x1) / 2 // 10), int((y0 + y1) / 2 // 10))] += 1
    print("\ndensest 10 um bins (the 15 most):")
    for (bx, by), count in bins.most_common(15):
        print("  x %5.0f to %5.0f  y %5.0f to %5.0f  %-12s %6d" % (
            10 * bx, 10 * bx + 10, 10 * by, 10 * by + 10, region(10 * bx + 5, 10 * by + 5, tiles), count))


if __name__ == "__main__":
    main()
