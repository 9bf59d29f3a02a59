# Knysna-RP map of an ECO's cells

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import Canvas  # noqa: E402

IMAGE_WIDTH = 800
MARGIN = 12
LEGEND_HEIGHT = 30
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# Read the die and every placed component of a DEF
def read_def(path):
    units, die, cells = None, None, {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not PHYSICAL.match(match.group(2)):
                    cells[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)))
    if units is None or die is None or not cells:
        raise SystemExit(f"eco_map: {path} has no units, die or placed components")
    return units, die, cells


# Draw the revision's cells over the die, new and moved ones in colour
def main():
    parser = argparse.ArgumentParser(description="Knysna-RP map of an ECO's new and moved cells")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both placements
    print(f"eco_map: reading {arguments.start} and {arguments.revision}")
    units, die, start = read_def(arguments.start)
    _, _, revision = read_def(arguments.revision)
    scale = IMAGE_WIDTH / (die[2] - die[0])
    map_width = IMAGE_WIDTH
    map_height = int(round((die[3] - die[1]) * scale))
    canvas = Canvas(map_width + 2 * MARGIN, map_height + 2 * MARGIN + LEGEND_HEIGHT)

    def pixel(x, y):
        return MARGIN + int((x - die[0]) * scale), MARGIN + map_height - int((y - die[1]) * scale)

    # Sort the cells
    kept, added, moved = [], [], []
    for name, (master, x, y) in revision.items():
        if name not in start:
            added.append((x, y))
        elif start[name][1:] != (x, y):
            moved.append((x, y))
        else:
            kept.append((x, y))
    removed = sum(1 for name in start if name not in revision)
    print(f"eco_map: {len(kept)} cells kept, {len(added)} added, {len(moved)} moved, {removed} removed")
    if not added and not moved:
        raise SystemExit("eco_map: the revision has no new or moved cell")

    # Draw kept cells grey, then added red and moved blue
    canvas.fill(MARGIN, MARGIN, MARGIN + map_width, MARGIN + map_height, (250, 250, 250))
    for points, colour, size in ((kept, (190, 190, 190), 1), (added, (210, 30, 30), 2), (moved, (20, 60, 220), 4)):
        for x, y in points:
            column, row = pixel(x, y)
            canvas.fill(column, row - size, column + size, row, colour)
    canvas.frame(MARGIN - 1, MARGIN - 1, MARGIN + map_width + 1, MARGIN + map_height + 1, (0, 0, 0), 1)

    # Write the legend
    legend = MARGIN + map_height + 8
    canvas.fill(MARGIN, legend, MARGIN + 10, legend + 10, (210, 30, 30))
    canvas.text(MARGIN + 16, legend, str(len(added)))
    canvas.fill(MARGIN + 100, legend, MARGIN + 110, legend + 10, (20, 60, 220))
    canvas.text(MARGIN + 116, legend, str(len(moved)))

    # Write the file
    with open(arguments.out, "wb") as handle:
        handle.write(canvas.png())
    print(f"eco_map: wrote {arguments.out}, {canvas.width} x {canvas.height}")


if __name__ == "__main__":
    main()
