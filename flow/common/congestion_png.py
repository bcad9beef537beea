# Congestion picture from the tile use

import csv
import struct
import sys
import zlib

SCALE = 4


def colour(use):
    """Blue below half the tracks, through green and yellow to red at all of them."""
    use = max(0.0, min(use, 1.0))
    if use < 0.5:
        return (0, int(255 * use * 2), int(255 * (1 - use * 2)))
    return (int(255 * (use - 0.5) * 2), int(255 * (1 - (use - 0.5) * 2)), 0)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    rows = list(csv.DictReader(open(sys.argv[1])))
    xs = sorted({float(r["x_um"]) for r in rows})
    ys = sorted({float(r["y_um"]) for r in rows})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    worst = [[0.0] * len(xs) for _ in ys]
    for r in rows:
        worst[row[float(r["y_um"])]][column[float(r["x_um"])]] = max(float(r["horizontal"]), float(r["vertical"]))
    pixels = []
    for j in reversed(range(len(ys))):
        line = [colour(worst[j][i]) for i in range(len(xs)) for _ in range(SCALE)]
        pixels.extend([line] * SCALE)
    write_png(sys.argv[2], pixels)
    print(f"congestion: wrote {sys.argv[2]}, highest tile use {max(max(r) for r in worst):.2f}")
    for name in ("horizontal", "vertical"):
        values = sorted(float(r[name]) for r in rows)
        print(f"congestion: {name} use, median {values[len(values) // 2]:.2f}, highest {values[-1]:.2f}")
    if len(sys.argv) > 3:
        strip = float(sys.argv[3])
        values = sorted(float(r["horizontal"]) for r in rows if float(r["y_um"]) < strip)
        print(f"congestion: south strip horizontal use, median {values[len(values) // 2]:.2f},"
              f" 90th percentile {values[int(len(values) * 0.9)]:.2f}, highest {values[-1]:.2f}")


if __name__ == "__main__":
    main()
