#!/usr/bin/env python3
# ==============================================================================
# drc_map.py : where the detailed router's violations lie
# ==============================================================================
"""Reads a detailed-route DRC report and prints the count per type and layer
and a map of the violations in square tiles over the die.

usage: drc_map.py REPORT [TILE_UM]
"""

import collections
import re
import sys

BBOX = re.compile(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)")
SHADES = " .:-=+*#%@"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    tile = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    kinds = collections.Counter()
    tiles = collections.Counter()
    kind = None
    violations = 0
    unread = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                continue
            match = BBOX.search(text)
            if match:
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                layer = match.group(5)
                kinds[(kind, layer)] += 1
                tiles[(int((x1 + x2) / 2 // tile), int((y1 + y2) / 2 // tile))] += 1
                violations += 1
            elif text and not text.startswith(("srcs:", "congestion information", "comment:")):
                unread += 1
    if unread:
        sys.exit(f"{unread} lines of {sys.argv[1]} were not understood")
    print(f"{violations} violations")
    print()
    print(f"{'Type':<24} {'Layer':<6} {'Count':>8}")
    for (name, layer), count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"{name:<24} {layer:<6} {count:>8}")
    if not tiles:
        return
    print()
    peak = max(tiles.values())
    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    print(f"Map, {tile:g} um tiles, north up; darkest = {peak} violations in a tile")
    for y in reversed(range(rows)):
        cells = []
        for x in range(columns):
            count = tiles.get((x, y), 0)
            cells.append(SHADES[0] if count == 0 else SHADES[1 + min(8, 8 * count // peak)])
        print(f"{y * tile:6.0f} |{''.join(cells)}|")
    print()
    print("Ten worst tiles (lower left corner, um)")
    for (x, y), count in tiles.most_common(10):
        print(f"  ({x * tile:5.0f}, {y * tile:5.0f})  {count}")


if __name__ == "__main__":
    main()
