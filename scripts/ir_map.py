# Static drop map from sign-off's voltage report

import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from congestion_png import colour, write_png  # noqa: E402

TILE_UM = 2.0
SCALE = 4


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ir_map.py NET.voltage.csv SUPPLY_VOLTS OUT.png")
    path, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    rows = list(csv.DictReader(open(path)))
    if not rows:
        sys.exit(f"ir_map: FAIL no rows in {path}")
    ground = all(float(row["Voltage"]) < supply / 2 for row in rows)

    # Worst drop in each tile
    drops = {}
    for row in rows:
        volts = float(row["Voltage"])
        drop = volts if ground else supply - volts
        tile = (int(float(row["X location"]) // TILE_UM), int(float(row["Y location"]) // TILE_UM))
        drops[tile] = max(drops.get(tile, 0.0), drop)
    width = max(x for x, _ in drops) + 1
    height = max(y for _, y in drops) + 1
    worst = max(drops.values())

    # Colour from no drop to the worst, black where no pin lies
    pixels = []
    for y in reversed(range(height)):
        line = []
        for x in range(width):
            pixel = colour(drops[(x, y)] / worst) if (x, y) in drops and worst > 0 else (0, 0, 0)
            line.extend([pixel] * SCALE)
        pixels.extend([line] * SCALE)
    write_png(out, pixels)
    print(f"ir_map: {os.path.basename(path)}: {len(rows)} pins, worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / supply:.3f}% of {supply} V), red at the worst, wrote {out}")


if __name__ == "__main__":
    main()
