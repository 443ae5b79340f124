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
PARTITION_M7_PITCH = 1.8
CHIP_M8_PITCH = 43.2
CHIP_M8_VDD_Y = 10.8
CHIP_M8_VSS_Y = 32.4
PARTITION_M6_PITCH = 5.4
PARTITION_M6_VSS_Y = 1.053
PARTITION_M6_VDD_Y = 1.437
PARTITION_M6_HALF_WIDTH = 0.144
# A partition's core lies 0.54 um above the foot of its die and 1.08 um below its top
# (CORE_AREA in flow/dre_bank/config.mk and flow/dre_ring/config.mk).
PARTITION_CORE_BOTTOM = 0.54
PARTITION_CORE_TOP_MARGIN = 1.08
OWN_X = {"VDD": TOP_M7_VDD_X, "VSS": TOP_M7_VSS_X}
OWN_Y = {"VDD": PARTITION_M6_VDD_Y, "VSS": PARTITION_M6_VSS_Y}
CHIP_Y = {"VDD": CHIP_M8_VDD_Y, "VSS": CHIP_M8_VSS_Y}


def series(start, pitch, low, high, half_width):
    points = []
    value = start
    while value - half_width < low:
        value += pitch
    while value + half_width <= high:
        points.append(round(value, 3))
        value += pitch
    return points


# The top's straps cross the whole die. Over a partition, pdngen adds a VSS and VDD pair
# every 1.8 um on the same lattice, wherever both straps of the pair fit on the instance.
def partition_straps(origin_x, width):
    straps = {net: set(series(OWN_X[net], TOP_M7_PITCH, origin_x, origin_x + width, TOP_M7_HALF_WIDTH)) for net in OWN_X}
    pair = TOP_M7_VDD_X - TOP_M7_VSS_X
    for vss_x in series(TOP_M7_VSS_X, PARTITION_M7_PITCH, origin_x, origin_x + width - pair, TOP_M7_HALF_WIDTH):
        straps["VSS"].add(vss_x)
        straps["VDD"].add(round(vss_x + pair, 3))
    return {net: sorted(xs) for net, xs in straps.items()}


# pdngen lays an M6 strap where its centre line falls inside the core, though the strap
# may then reach past the core's edge: on the bank's 196.56 um die (core top 195.48 um)
# the last VSS row is at 195.453 um and the last VDD row at 190.437 um.
def pin_rows(net, height):
    return series(OWN_Y[net], PARTITION_M6_PITCH, PARTITION_CORE_BOTTOM, height - PARTITION_CORE_TOP_MARGIN, 0.0)


def partition(origin_x, width, height):
    sources = {}
    for net, xs in partition_straps(origin_x, width).items():
        sources[net] = [("M6", round(x - origin_x, 3), y) for y in pin_rows(net, height) for x in xs]
    return sources


def top(width, height, partitions):
    sources = {}
    for net in OWN_X:
        points = set()
        for y in series(CHIP_Y[net], CHIP_M8_PITCH, 0.0, height, 0.0):
            for x in series(OWN_X[net], TOP_M7_PITCH, 0.0, width, TOP_M7_HALF_WIDTH):
                points.add((x, y))
        # a partition's own straps run over its pin rows only
        for origin_x, origin_y, part_width, part_height in partitions:
            rows = pin_rows(net, part_height)
            low = origin_y + rows[0] - PARTITION_M6_HALF_WIDTH
            high = origin_y + rows[-1] + PARTITION_M6_HALF_WIDTH
            for y in series(CHIP_Y[net], CHIP_M8_PITCH, low, high, TOP_M7_HALF_WIDTH):
                for x in partition_straps(origin_x, part_width)[net]:
                    points.add((x, y))
        sources[net] = [("M7", x, y) for x, y in sorted(points, key=lambda point: (point[1], point[0]))]
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, required=True, help="die or partition width, um")
    parser.add_argument("--height", type=float, required=True, help="die or partition height, um")
    parser.add_argument("--origin-x", type=float, help="partition origin in the top, um (a partition's points)")
    parser.add_argument("--partition", action="append", default=[], metavar="X,Y,WIDTH,HEIGHT",
                        help="a partition's place and size in the top, um (the top's points)")
    args = parser.parse_args()

    if args.origin_x is None:
        partitions = [tuple(float(value) for value in text.split(",")) for text in args.partition]
        sources = top(args.width, args.height, partitions)
    else:
        sources = partition(args.origin_x, args.width, args.height)
    for net, points in sources.items():
        print(f"sources.{net} = [")
        for index in range(0, len(points), 8):
            line = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[index:index + 8])
            print(f"  {line},")
        print("]")


if __name__ == "__main__":
    main()
