#!/usr/bin/env python3
# ==============================================================================
# routing_density.py
# M2 and M3 track use by bin from a routed DEF
# ==============================================================================

"""Write the share of M2 and M3 tracks that wires take in each bin.

Bins are one row tall. M2 runs horizontally and M3 vertically, each on a
pitch of 36 nm in the kit. Only bins with any use are written, as
'column row m2 m3', with the bin size on the first line.
"""

import argparse
import re
import sys
from collections import defaultdict

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M2|M3)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--bin-width", type=int, default=216, help="database units")
    parser.add_argument("--row-height", type=int, default=270, help="database units")
    parser.add_argument("--pitch", type=int, default=36, help="database units")
    args = parser.parse_args()

    width, height, pitch = args.bin_width, args.row_height, args.pitch
    use = defaultdict(lambda: [0, 0])
    inside = False
    segments = 0
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                inside = False
            if not inside:
                continue
            match = SEGMENT.search(line)
            if not match:
                continue
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            segments += 1
            if layer == "M2":
                low, high = sorted((x1, x2))
                row = y1 // height
                for column in range(low // width, high // width + 1):
                    overlap = min(high, (column + 1) * width) - max(low, column * width)
                    use[(column, row)][0] += max(overlap, 0)
            else:
                low, high = sorted((y1, y2))
                column = x1 // width
                for row in range(low // height, high // height + 1):
                    overlap = min(high, (row + 1) * height) - max(low, row * height)
                    use[(column, row)][1] += max(overlap, 0)
    if segments == 0:
        sys.exit(f"routing_density.py: no M2 or M3 wire in {args.def_file}")

    m2_tracks = height / pitch
    m3_tracks = width / pitch
    with open(args.output, "w") as out:
        out.write(f"{width} {height}\n")
        for (column, row), (m2, m3) in sorted(use.items()):
            out.write(f"{column} {row} {m2 / (width * m2_tracks):.3f} {m3 / (height * m3_tracks):.3f}\n")
    print(f"routing_density.py: {segments} segments, {len(use)} bins")


if __name__ == "__main__":
    main()
