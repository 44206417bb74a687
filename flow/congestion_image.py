#!/usr/bin/env python3
"""Picture of the global route's congestion: each gcell coloured by its fullest layer.

    congestion_image.py CONGESTION.csv OUT.png
"""
import csv
import sys

from images import ramp, write_png

SCALE_UM = 5.0


def main(table, png):
    with open(table) as source:
        reader = csv.reader(source)
        if next(reader) != ["x0", "y0", "x1", "y1", "usage"]:
            sys.exit(f"congestion_image: {table} has an unknown header")
        cells = []
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 5:
                    raise ValueError
                cells.append(tuple(float(value) for value in row))
            except ValueError:
                sys.exit(f"congestion_image: {table}:{number} is not five numbers")
    if not cells:
        sys.exit(f"congestion_image: {table} holds no gcells")

    width = int(max(c[2] for c in cells) / SCALE_UM) + 1
    height = int(max(c[3] for c in cells) / SCALE_UM) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x0, y0, x1, y1, usage in cells:
        # full at 100%, red beyond it
        colour = (120, 0, 0) if usage > 1.0 else ramp(usage)
        for row in range(int(y0 / SCALE_UM), int(y1 / SCALE_UM)):
            for column in range(int(x0 / SCALE_UM), int(x1 / SCALE_UM)):
                pixels[height - 1 - row][column] = colour
    write_png(png, pixels)
    over = sum(c[4] > 1.0 for c in cells)
    print(f"congestion_image: {len(cells)} gcells, peak {max(c[4] for c in cells):.2f}, over capacity: {over}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
