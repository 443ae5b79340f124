#!/usr/bin/env python3
"""Group the paths of an OpenSTA 'report_checks' file by the units they join."""

import argparse
import re
import sys
from collections import defaultdict


def unit(name, is_port, depth):
    """The first levels of a flattened instance name (u_tag.u_compare.x -> u_tag)."""
    if is_port:
        return "port " + re.sub(r"\[\d+\]", "", name)
    parts = name.split("$")[0].split(".")
    return ".".join(parts[:depth]) if len(parts) > 1 else "(top)"


def register(name):
    """The register of a flop's instance name, without the bit and the cell suffix."""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name.split("/")[0])


def read_paths(path):
    paths = []
    current = None
    in_data = False
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "start_port": "port" in line,
                       "end": None, "end_port": False, "slack": None, "cells": []}
            in_data = False
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
            current["end_port"] = "port" in line
        elif "data arrival time" in line:
            in_data = False
        elif re.match(r"^-+$", line.strip()) and current["end"] and not current["cells"]:
            in_data = True
        elif in_data:
            match = re.search(r"\s(\S+)/\S+ \((\S+)\)$", line.rstrip())
            cells = current["cells"]
            if match and not (cells and cells[-1][0] == match.group(1)):
                cells.append((match.group(1), match.group(2)))
        match = re.match(r"^\s*(-?[\d.]+)\s+slack", line)
        if match:
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output with full paths")
    parser.add_argument("--depth", type=int, default=1, help="instance levels that name a unit")
    parser.add_argument("--worst", type=int, default=10, help="paths to list one by one")
    parser.add_argument("--limit", type=float, default=0.0, help="slack under which a path counts")
    args = parser.parse_args()

    paths = read_paths(args.report)
    if not paths:
        sys.exit(f"{args.report}: no paths found")

    failing = [path for path in paths if path["slack"] < args.limit]
    groups = defaultdict(list)
    for path in failing:
        key = (unit(path["start"], path["start_port"], args.depth),
               unit(path["end"], path["end_port"], args.depth))
        groups[key].append(path)

    print(f"{len(paths)} paths read, {len(failing)} under {args.limit} ps\n")
    print(f"{'worst':>8} {'paths':>6}  from -> to")
    for (start, end), members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        print(f"{min(p['slack'] for p in members):8.1f} {len(members):6d}  {start} -> {end}")

    print("\nworst paths")
    for path in sorted(paths, key=lambda p: p["slack"])[:args.worst]:
        masters = [master for _, master in path["cells"]]
        macros = sorted({master for master in masters if master.startswith("fake")})
        buffers = sum(1 for master in masters if re.match(r"(BUF|INV|HB)", master))
        print(f"{path['slack']:8.1f}  {register(path['start'])} -> {register(path['end'])}")
        print(f"          {len(masters)} cells ({buffers} buffers or inverters)"
              + (f", through {' '.join(macros)}" if macros else ""))
        logic = [master.split("_ASAP7")[0] for master in masters
                 if not re.match(r"(BUF|INV|HB)", master)]
        print(f"          logic: {' '.join(logic)}")


if __name__ == "__main__":
    main()
