#!/usr/bin/env python3
# Bump feed points for the top grid

import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 1.6


def read_def(path):
    """Die, lane placements and M9 supply straps of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    lanes = {}
    for name, x, y, orient in re.findall(
            r"-\s+(\S+)\s+trf_lane\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", text):
        lanes[name] = (float(x) / units, float(y) / units, orient)
    straps = {}
    section = re.search(r"SPECIALNETS.*?END SPECIALNETS", text, re.S).group(0)
    for net_block in re.split(r"\n\s*-\s+", section)[1:]:
        net = net_block.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?(?:\s+\+\s+MASK\s+\d+)?"
                r"\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", net_block):
            if layer != "M9":
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            straps.setdefault(net, []).append(
                (float(x0) / units, min(float(y0), float(y1)) / units, max(float(y0), float(y1)) / units))
    return die, lanes, straps


def lane_size(path):
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read())
    return float(size.group(1)), float(size.group(2))


def check(config, sources):
    """Fail unless the configuration's power.sources equal these, point for point."""
    import tomllib
    with open(config, "rb") as handle:
        given = tomllib.load(handle).get("power", {}).get("sources")
    if not isinstance(given, dict):
        print(f"bumps: FAIL {config} has no power.sources", file=sys.stderr)
        return 1
    failed = False
    for net in sorted(set(sources) | set(given)):
        want = [("M9", round(x, 3), round(y, 3)) for x, y in sources.get(net, [])]
        have = [(p[0], round(float(p[1]), 3), round(float(p[2]), 3)) for p in given.get(net, [])]
        if want != have:
            extra = sorted(set(have) - set(want))
            short = sorted(set(want) - set(have))
            print(f"bumps: FAIL {net}: {len(have)} sources in {config}, {len(want)} from the DEF;"
                  f" {len(short)} missing, {len(extra)} not on the grid"
                  f"{', first missing ' + str(short[0]) if short else ''}"
                  f"{', first extra ' + str(extra[0]) if extra else ''}", file=sys.stderr)
            failed = True
        else:
            print(f"bumps: ok   {net}: {len(have)} sources as in the DEF", file=sys.stderr)
    if failed:
        print("bumps: FAIL the sources differ; paste those that 'make top-bumps' writes", file=sys.stderr)
        return 1
    print("bumps: the configuration's sources are those of the DEF's grid", file=sys.stderr)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of the top's bumps.")
    parser.add_argument("def_file", help="the top's DEF, with its supply grid")
    parser.add_argument("lane_lef", help="the lane abstract")
    parser.add_argument("--check", metavar="CONFIG",
                        help="compare with the [power] sources of this sign-off configuration instead of printing")
    args = parser.parse_args()

    die, lanes, straps = read_def(args.def_file)
    width, height = lane_size(args.lane_lef)
    boxes = [(x, y, x + width, y + height) for x, y, _ in lanes.values()]
    print(f"bumps: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(boxes)} lanes,"
          f" M9 straps {', '.join(f'{net} {len(s)}' for net, s in sorted(straps.items()))}", file=sys.stderr)
    if len(boxes) != 4 or not all(net in straps for net in ("VDD", "VDD_RPL", "VSS")):
        print("bumps: the DEF lacks the lanes or an M9 strap net", file=sys.stderr)
        return 1

    # Keep each row's pads off the die's and the lanes' south and north edges, and shift the
    # columns so that as few as possible fall between lanes, the nearest ones
    # as deep inside a lane as possible
    edges = [b[1] for b in boxes] + [b[3] for b in boxes] + [die[1], die[3]]

    def row_score(offset):
        ys = [die[1] + offset + PITCH * j for j in range(int((die[3] - die[1]) // PITCH) + 1)]
        ys = [y for y in ys if y < die[3]]
        clear = [min(abs(y - e) for e in edges) for y in ys]
        return (sum(1 for c in clear if c < PAD / 2 + 1), -len(ys), -min(clear))

    y_offset = min((step * 0.5 for step in range(int(PITCH * 2))), key=row_score)
    row_list = [die[1] + y_offset + PITCH * j for j in range(int((die[3] - die[1]) // PITCH) + 1)]
    row_list = [y for y in row_list if y < die[3]]
    lane_x0 = min(b[0] for b in boxes)

    def over_lane(x):
        return max(min(x - b[0], b[2] - x) for b in boxes)

    def column_score(offset):
        xs = [die[0] + offset + PITCH * i for i in range(int((die[2] - die[0]) // PITCH) + 1)]
        depths = [over_lane(x) for x in xs if lane_x0 - PITCH / 2 < x < die[2]]
        return (sum(1 for depth in depths if depth < PAD / 2), -min(depths))

    x_offset = min((step * 0.5 for step in range(int(PITCH * 2))), key=column_score)
    column_list = [die[0] + x_offset + PITCH * i for i in range(int((die[2] - die[0]) // PITCH) + 1)]
    column_list = [x for x in column_list if x < die[2]]
    sources = {"VDD": [], "VDD_RPL": [], "VSS": []}
    missing = []
    for row, y in enumerate(row_list):
        for column, x in enumerate(column_list):
            # The pad meets each strap under it along its whole height, so
            # each such strap takes a row of feed points 1.6 um apart (the
            # width of sign-off's feed box on a 1.6 um strap) from one edge
            # of the pad to the other.
            def feed(net):
                return [(sx, y + STEP * (k + 0.5)) for sx, sy0, sy1 in straps[net]
                        if abs(sx - x) <= PAD / 2 and sy0 <= y <= sy1
                        for k in range(-int(PAD / 2 / STEP), int(PAD / 2 / STEP))
                        if sy0 <= y + STEP * (k + 0.5) <= sy1]

            if (row + column) % 2 == 0:
                net = "VSS"
            elif any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                net = "VDD_RPL"
            else:
                net = "VDD"
            points = feed(net)
            # A supply pad over a lane's edge that meets no VDD_RPL strap
            # (the lane's straps lie 12.8 um apart) feeds the VDD straps
            # under it instead.
            if net == "VDD_RPL" and not points:
                net = "VDD"
                points = feed(net)
                if points:
                    print(f"bumps: the pad at ({x:.1f}, {y:.1f}) meets no VDD_RPL strap and feeds VDD",
                          file=sys.stderr)
            if not points:
                missing.append(f"{net} at ({x:.1f}, {y:.1f})")
            sources[net].extend(points)
    print(f"bumps: rows at {', '.join(f'{y:.1f}' for y in row_list)} um,"
          f" columns at {', '.join(f'{x:.1f}' for x in column_list)} um", file=sys.stderr)
    if missing:
        print(f"bumps: no M9 strap under {len(missing)} bumps: {', '.join(missing)}", file=sys.stderr)
        return 1

    if args.check:
        return check(args.check, sources)
    print(f"# Generated by scripts/bumps.py from {args.def_file}")
    print("[power]")
    for net in ("VDD", "VDD_RPL", "VSS"):
        points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
