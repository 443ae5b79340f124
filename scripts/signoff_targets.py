#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

TOP = "manta_dre"
PARTITIONS = ["dre_bank", "dre_ring"]
SLVT_MAX_PCT = 25.0
IR_DROP_MAX_PCT = 3.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# facts from the whole runs
def netlist_counts(path):
    cells, slvt, instances = 0, 0, {}
    with open(path) as handle:
        for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", handle.read(), re.M):
            if STANDARD_CELL.search(master):
                cells += 1
                slvt += master.endswith("_SL")
            elif master in PARTITIONS:
                instances[name.lstrip("\\")] = master
    return cells, slvt, instances


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    found = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if match and value:
            found[match[1]] = float(value[1])
    return found


def gather(runs):
    facts = {}
    for level in [TOP] + PARTITIONS:
        entry = {"cells": None, "slvt": None, "instances": {}, "drop_pct": None, "problems": []}
        netlist = os.path.join(runs, level, "layout", "final.v")
        if os.path.exists(netlist):
            entry["cells"], entry["slvt"], entry["instances"] = netlist_counts(netlist)
        else:
            entry["problems"].append(f"{netlist} is missing")
        report = os.path.join(runs, level, "report.json")
        if os.path.exists(report):
            entry["drop_pct"] = drops(report) or None
            if entry["drop_pct"] is None:
                entry["problems"].append(f"{report} gives no static drop")
        else:
            entry["problems"].append(f"{report} is missing")
        facts[level] = entry
    return facts


# checks on the facts
def judge(facts):
    results = []

    def item(name, passed, detail):
        results.append((name, bool(passed), detail))

    for level in [TOP] + PARTITIONS:
        entry = facts.get(level, {})
        cells, slvt = entry.get("cells"), entry.get("slvt")
        if not cells:
            item(f"slvt/{level}", False, f"no cells counted {entry.get('problems', [])[:1]}")
            continue
        share = 100.0 * slvt / cells
        item(f"slvt/{level}", share <= SLVT_MAX_PCT, f"{share:.2f}% (at most {SLVT_MAX_PCT:.0f}), {slvt} of {cells} cells")

    instances = facts.get(TOP, {}).get("instances", {})
    copies = {level: sum(1 for master in instances.values() if master == level) for level in PARTITIONS}
    copies[TOP] = 1
    counted = [level for level in copies if facts.get(level, {}).get("cells")]
    if len(counted) == len(copies) and all(copies.values()):
        cells = sum(copies[level] * facts[level]["cells"] for level in copies)
        slvt = sum(copies[level] * facts[level]["slvt"] for level in copies)
        share = 100.0 * slvt / cells
        layout = ", ".join(f"{copies[level]} x {level}" for level in copies)
        item("slvt/design", share <= SLVT_MAX_PCT, f"{share:.2f}% (at most {SLVT_MAX_PCT:.0f}), {slvt} of {cells} cells in {layout}")
    else:
        item("slvt/design", False, f"levels counted {counted}, partition copies in the top {copies}")

    top_drops = facts.get(TOP, {}).get("drop_pct") or {}
    for level in PARTITIONS:
        own = facts.get(level, {}).get("drop_pct") or {}
        nets = sorted(set(own) | set(top_drops))
        if not nets:
            problems = facts.get(level, {}).get("problems", []) + facts.get(TOP, {}).get("problems", [])
            item(f"ir/{level}", False, f"no static drop of {level} or {TOP} {[text for text in problems if 'report' in text][:2]}")
        for net in nets:
            if net not in own or net not in top_drops:
                item(f"ir/{level}/{net}", False, f"{net} has a drop in {'only ' + TOP if net in top_drops else 'only ' + level}")
                continue
            total = own[net] + top_drops[net]
            item(f"ir/{level}/{net}", total <= IR_DROP_MAX_PCT,
                 f"{total:.3f}% (at most {IR_DROP_MAX_PCT:.0f}), {own[net]:.3f}% in {level} and {top_drops[net]:.3f}% in {TOP}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff", help="folder of the whole sign-off runs, one per level")
    parser.add_argument("--facts", help="facts gathered earlier, in place of --runs")
    parser.add_argument("--save", help="write the gathered facts here")
    arguments = parser.parse_args()

    if arguments.facts:
        with open(arguments.facts) as handle:
            facts = json.load(handle)
    else:
        facts = gather(arguments.runs)
        if arguments.save:
            with open(arguments.save, "w") as handle:
                json.dump(facts, handle, indent=1)

    results = judge(facts)
    failed = [result for result in results if not result[1]]
    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  targets/{name}: {detail}")
    print(f"signoff_targets: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
