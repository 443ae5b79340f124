#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile

BUDGET_PCT = 3.0
RING = "dre_ring"
BANK = "dre_bank"


# every instance of a database: master, place, orientation and LEF class
def gather(odb_path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        cells[inst.getName()] = [master.getName(), x, y, inst.getOrient(), master.getType()]
    return cells


def read_database(path, threads):
    if not os.path.exists(path):
        return None, f"{path} does not exist"
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "cells.json")
        command = ["openroad", "-python", "-exit", "-no_splash", "-threads", str(threads), os.path.abspath(__file__),
                   "--gather", path, output]
        done = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=1800)
        if done.returncode or not os.path.exists(output):
            return None, f"reading {path} failed: {(done.stdout + done.stderr)[-500:]}"
        with open(output) as handle:
            return json.load(handle), None


# Fill is physical only and is placed again around every change, taps never move, and
# the partitions are judged by their own place below, so none of them counts as one of
# the level's own cells.
def own(cells):
    return {name: cell for name, cell in cells.items()
            if cell[4] not in ("CORE_SPACER", "CORE_WELLTAP", "BLOCK") and not cell[4].startswith("ENDCAP")}


def changes(base, revision):
    base_own, revision_own = own(base), own(revision)
    added = sorted(set(revision_own) - set(base_own))
    removed = sorted(set(base_own) - set(revision_own))
    moved, resized = [], []
    for name in set(base_own) & set(revision_own):
        before, after = base_own[name], revision_own[name]
        if before[1:4] != after[1:4]:
            moved.append(name)
        if before[0] != after[0]:
            resized.append(name)
    return len(base_own), added, moved, sorted(resized), removed


def budget_item(label, base, revision):
    count, added, moved, resized, removed = changes(base, revision)
    limit = BUDGET_PCT / 100 * count
    used = len(added) + len(moved)
    share = 100.0 * used / count if count else 100.0
    detail = (f"{len(added)} added and {len(moved)} moved of {count} cells, {share:.2f}% (at most {BUDGET_PCT:.0f}%, "
              f"{int(limit)} cells); {len(resized)} resized, {len(removed)} removed")
    return (f"{label}/added_moved", count > 0 and used <= limit, detail)


def partitions(cells, master):
    return {name: cell[:4] for name, cell in cells.items() if cell[4] == "BLOCK" and cell[0] == master}


def place_item(label, master, base, revision):
    before, after = partitions(base, master), partitions(revision, master)
    if not before:
        return (f"{label}/place", False, f"no {master} instance in the base")
    differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    if differing:
        return (f"{label}/place", False, f"{', '.join(differing)} changed master, place or orientation")
    return (f"{label}/place", True, f"{', '.join(sorted(before))} where the base placed them")


def judge(facts):
    results = []
    top = facts.get("top", {})
    if "base" not in top or "revision" not in top:
        return [("top/added_moved", False, "no cells of the base or the revision")]
    results.append(budget_item("top", top["base"], top["revision"]))
    results.append(place_item("banks", BANK, top["base"], top["revision"]))
    ring_place = place_item("ring", RING, top["base"], top["revision"])
    results.append(ring_place)

    # The ring partition counts against its own base. Left in place with its base's
    # layout, it has nothing added or moved.
    ring = facts.get("ring")
    if ring:
        results.append(budget_item("ring", ring["base"], ring["revision"]))
    elif ring_place[1]:
        results.append(("ring/added_moved", True, "0 added and 0 moved, the ring partition is the base's"))
    else:
        results.append(("ring/added_moved", False, "the ring partition changed, and no ring databases were given"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="the base's final database")
    parser.add_argument("--revision", help="the revision's final database")
    parser.add_argument("--ring-base", help="the ring partition's base database, if the revision changes it")
    parser.add_argument("--ring-revision", help="the ring partition's changed database")
    parser.add_argument("--facts", help="cells gathered earlier, in place of the databases")
    parser.add_argument("--save", help="write the gathered cells here")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.facts:
        with open(arguments.facts) as handle:
            facts = json.load(handle)
    else:
        if not (arguments.base and arguments.revision):
            raise SystemExit("give --base and --revision, or --facts")
        facts = {}
        pairs = [("top", arguments.base, arguments.revision)]
        if arguments.ring_base or arguments.ring_revision:
            pairs.append(("ring", arguments.ring_base, arguments.ring_revision))
        for level, base, revision in pairs:
            for side, path in (("base", base), ("revision", revision)):
                cells, error = read_database(path or "", arguments.threads)
                if error:
                    print(f"FAIL  eco_budget/{level}/database: {error}")
                    return 1
                facts.setdefault(level, {})[side] = cells
        if arguments.save:
            with open(arguments.save, "w") as handle:
                json.dump(facts, handle)

    results = judge(facts)
    failed = [result for result in results if not result[1]]
    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  eco_budget/{name}: {detail}")
    print(f"eco_budget: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--gather":
        with open(sys.argv[3], "w") as handle:
            json.dump(gather(sys.argv[2]), handle)
        sys.exit(0)
    sys.exit(main())
