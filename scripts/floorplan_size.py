#!/usr/bin/env python3
"""Width of a partition's core for a utilization target, from its first synthesis."""

import argparse
import gzip
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_AREA = 2 * SITE_WIDTH * ROW_HEIGHT
TAP_DISTANCE = 25.0


def cell_counts(stat_path):
    """Cell name to count, from a Yosys 'stat' report."""
    counts = {}
    pattern = re.compile(r"^\s+(\d+)\s+[\d.]+(?:E[+-]\d+)?\s+(\w+)$")
    for line in Path(stat_path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(2) != "cells":
            counts[match.group(2)] = int(match.group(1))
    return counts


def liberty_areas(paths):
    """Cell name to area, from Liberty files (plain or gzip)."""
    areas = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def lef_size(path):
    """Width and height of the macro in a LEF file."""
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text())
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="synth_stat.txt of the first synthesis")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="standard cell Liberty files, sequential ones included")
    parser.add_argument("--macro", nargs="*", default=[],
                        help="LEF of each macro instance, repeated per instance")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--core-height", type=float, required=True)
    args = parser.parse_args()

    counts = cell_counts(args.stat)
    areas = liberty_areas(args.liberty)

    cells = 0.0
    scan_growth = 0.0
    unknown = []
    for name, count in counts.items():
        if name.startswith("fake"):
            continue
        if name not in areas:
            unknown.append(name)
            continue
        cells += count * areas[name]
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if flop:
            scan = "SDFHx{}_ASAP7_75t_{}".format(*flop.groups())
            scan_growth += count * (areas[scan] - areas[name])
    if unknown:
        raise SystemExit("no Liberty area for: " + " ".join(sorted(unknown)))

    macros = sum(width * height for width, height in map(lef_size, args.macro))

    # The core height is fixed by the row of partitions, so only the width is solved
    # for: width * height * utilization = cells + scan growth + taps(width) + macros.
    # Every row has two end caps, and a tap every 25 um in every other row.
    rows = math.floor(args.core_height / ROW_HEIGHT)
    fixed = cells + scan_growth + macros + rows * 2 * TAP_AREA
    tap_per_um = rows / 2 * TAP_AREA / TAP_DISTANCE
    width = fixed / (args.utilization * args.core_height - tap_per_um)
    sites = math.ceil(width / SITE_WIDTH)

    print(f"standard cells   {cells:9.1f} um2 ({sum(counts.values())} instances with macros)")
    print(f"scan growth      {scan_growth:9.1f} um2")
    print(f"macros           {macros:9.1f} um2")
    print(f"core width       {sites * SITE_WIDTH:9.3f} um ({sites} sites) for "
          f"{args.utilization:.0%} of {args.core_height} um")


if __name__ == "__main__":
    main()
