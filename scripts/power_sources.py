#!/usr/bin/env python3
"""Feed points of a level's supply for the [power] table of its sign-off configuration.

A partition is fed where the top's M7 straps cross its M6 straps, and the top where the
chip's M8 straps cross the top's M7 straps. The strap pitches and offsets are those of
flow/common/pdn.tcl and flow/manta_dre/pdn.tcl.
"""

import argparse

TOP_M7_PITCH = 10.8
TOP_M7_VSS_X = 5.4
TOP_M7_VDD_X = 6.04
TOP_M7_HALF_WIDTH = 0.272
CHIP_M8_PITCH = 43.2
CHIP_M8_VDD_Y = 10.8
CHIP_M8_VSS_Y = 32.4
PARTITION_M6_PITCH = 5.4
PARTITION_M6_VSS_Y = 1.053
PARTITION_M6_VDD_Y = 1.437
PARTITION_M6_HALF_WIDTH = 0.144


def series(start, pitch, low, high, half_width):
    points = []
    value = start
    while value - half_width < low:
        value += pitch
    while value + half_width <= high:
        points.append(round(value, 3))
        value += pitch
    return points


def partition(origin_x, width, height):
    sources = {}
    for net, top_x, own_y in (("VDD", TOP_M7_VDD_X, PARTITION_M6_VDD_Y), ("VSS", TOP_M7_VSS_X, PARTITION_M6_VSS_Y)):
        xs = [round(x - origin_x, 3) for x in series(top_x, TOP_M7_PITCH, origin_x, origin_x + width, TOP_M7_HALF_WIDTH)]
        ys = series(own_y, PARTITION_M6_PITCH, 0.0, height, PARTITION_M6_HALF_WIDTH)
        sources[net] = [("M6", x, y) for y in ys for x in xs]
    return sources, len(xs)


def top(width, height):
    sources = {}
    for net, own_x, chip_y in (("VDD", TOP_M7_VDD_X, CHIP_M8_VDD_Y), ("VSS", TOP_M7_VSS_X, CHIP_M8_VSS_Y)):
        xs = series(own_x, TOP_M7_PITCH, 0.0, width, TOP_M7_HALF_WIDTH)
        ys = series(chip_y, CHIP_M8_PITCH, 0.0, height, 0.0)
        sources[net] = [("M7", x, y) for y in ys for x in xs]
    return sources, len(xs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--origin-x", type=float, help="partition origin in the top, um (a partition's points)")
    args = parser.parse_args()

    if args.origin_x is None:
        sources, per_line = top(args.width, args.height)
    else:
        sources, per_line = partition(args.origin_x, args.width, args.height)
    for net, points in sources.items():
        print(f"sources.{net} = [")
        for index in range(0, len(points), per_line):
            line = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[index:index + per_line])
            print(f"  {line},")
        print("]")


if __name__ == "__main__":
    main()
