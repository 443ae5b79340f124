#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

TOP = "manta_dre"
PARTITIONS = {"dre_bank": 4, "dre_ring": 1}
SDC = "constraints/manta_dre.sdc"
MODES = ["func", "shift"]
CORNERS = {"SS": ["setup", "hold"], "FF": ["hold"]}
LIBRARY_GROUPS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                  "SEQ_{vt}_{corner}_nldm_220123.lib"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram_32x46", "fakeram7_64x256", "fakeram7_128x64", "fakeregfile_64x64", "fakeregfile_128x64"]
SKEW_SHARE = 0.05
SKEW_LEAST_PS = 30.0
LISTED_PATHS = 5
HERE = os.path.dirname(os.path.abspath(__file__))


def libraries(corner, work):
    if not os.environ.get("FLOW_HOME"):
        raise FileNotFoundError("FLOW_HOME is not set, so the kit's libraries cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    found = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found.append(os.path.join(folder, "asap7sc7p5t_" + group.format(vt=threshold, corner=corner)))
    found += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    missing = [path for path in found if not os.path.exists(path)]
    if missing:
        raise FileNotFoundError(f"missing libraries {missing[:3]}")

    # The kit's ICG arcs carry a condition on ENA and SE, and OpenSTA then passes no clock
    # edge through a gate whose enable is held at 1. The condition is dropped from a run-time
    # copy, so that the registers behind the gates are timed in scan shift too.
    copied = []
    os.makedirs(os.path.join(work, "liberty"), exist_ok=True)
    for path in found:
        if "_SEQ_" not in path:
            copied.append(path)
            continue
        target = os.path.join(work, "liberty", os.path.basename(path))
        with open(path) as source:
            text = source.read()
        with open(target, "w") as copy:
            copy.write(re.sub(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', "", text, flags=re.M))
        copied.append(target)
    return copied


def placed_views(levels, stage, work, threads, results):
    try:
        libs = libraries("SS", work)
    except FileNotFoundError as error:
        results.append(("placed", False, str(error)))
        return os.path.join(work, "placed")
    for level in levels:
        odb = os.path.join("build", "flow", level, "results", "asap7", level, "base", f"{stage}.odb")
        out = os.path.join(work, "placed", level)
        shutil.rmtree(out, ignore_errors=True)
        if not os.path.exists(odb):
            results.append((f"placed/{level}", False, f"{odb} is missing"))
            continue
        environment = dict(os.environ, PLACED_ODB=os.path.abspath(odb), PLACED_OUT=os.path.abspath(out), PLACED_LIBS=" ".join(libs))
        command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit",
                   os.path.join(HERE, "signoff_placed_views.tcl")]
        done = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL, env=environment, timeout=1800)
        written = os.path.exists(os.path.join(out, "layout", "final.v")) and os.path.exists(os.path.join(out, "parasitics", "placed.spef"))
        results.append((f"placed/{level}", not done.returncode and written,
                        f"netlist and placement parasitics of {odb}" if written else done.stdout[-300:] + done.stderr[-300:]))
    return os.path.join(work, "placed")


def instances_in(netlist):
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for master, name in re.findall(r"^\s*(" + "|".join(PARTITIONS) + r")\s+(\S+)\s*\(", text, re.M):
        found[name.lstrip("\\")] = master
    return found


def run_session(mode, corner, settings, work, threads, timeout, script):
    facts = os.path.join(work, f"{mode}_{corner}.tsv")
    log = os.path.join(work, f"{mode}_{corner}.log")
    if os.path.exists(facts):
        os.remove(facts)
    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner,
                       SIGNOFF_ROLE="slow" if corner == "SS" else "fast", FLAT_FACTS=facts, **settings)
    command = ["sta", "-no_splash", "-no_init", "-threads", str(threads), "-exit", script]
    with open(log, "w") as output:
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                  env=environment, timeout=timeout)
            failure = f"sta exited with {done.returncode}" if done.returncode else None
        except subprocess.TimeoutExpired:
            failure = f"sta ran past {timeout} s"
    with open(log) as output:
        text = output.read()
    if failure is None and ("Error" in text or not os.path.exists(facts) or "flat timing: done" not in text):
        failure = "sta stopped early"
    if failure:
        return None, f"{failure}, see {log}"
    rows = []
    with open(facts) as handle:
        for line in handle:
            rows.append(line.rstrip("\n").split("\t"))
    return rows, log


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def judge(mode, corner, rows, results):
    period = next((number(row[1]) for row in rows if row[0] == "period"), None)
    missing = next((row for row in rows if row[0] == "annotation"), None)
    results.append((f"annotation/{mode}/{corner}", missing is not None and missing[1] == "0",
                    "no annotation count" if missing is None else f"{missing[1]} loaded drivers without parasitics {missing[2]}"))

    for check in CORNERS[corner]:
        worst = next((row for row in rows if row[0] == "worst" and row[1] == check), None)
        slack = number(worst[2]) if worst else None
        detail = "no constrained path" if slack is None else f"{slack:.1f} ps, {worst[3]} to {worst[4]}"
        results.append((f"{check}/{mode}/{corner}", slack is not None and slack >= 0, detail))

        crossing = sorted((row for row in rows if row[0] == "crossing" and row[2] == check), key=lambda row: float(row[3]))
        if not crossing:
            results.append((f"crossing_{check}/{mode}/{corner}", False, "no path crosses a partition boundary"))
            continue
        worst = crossing[0]
        listed = [f"{float(row[3]):9.1f} ps  {row[4]} -> {row[5]}" for row in crossing[:LISTED_PATHS]]
        results.append((f"crossing_{check}/{mode}/{corner}", float(worst[3]) >= 0,
                        f"{float(worst[3]):.1f} ps over {len(crossing)} endpoints", listed))

    if period is None:
        results.append((f"boundary_skew/{mode}/{corner}", False, "the clock period was not read"))
        return
    clocks = next((row[1] for row in rows if row[0] == "clocks"), None)
    if clocks != "propagated":
        results.append((f"boundary_skew/{mode}/{corner}", False, f"clocks {clocks or 'unknown'}, so no skew was measured"))
        return
    bar = max(SKEW_SHARE * period, SKEW_LEAST_PS)
    instances = sorted({row[1] for row in rows if row[0] == "boundary"})
    if not instances:
        results.append((f"boundary_skew/{mode}/{corner}", False, "no register was traced across a boundary"))
    for instance in instances:
        worst, inside, outside, unknown = None, {}, {}, 0
        for row in rows:
            if row[0] != "boundary" or row[1] != instance:
                continue
            sides = []
            for field, store in ((row[3], inside), (row[4], outside)):
                side = {}
                for entry in field.split():
                    name, _, time = entry.rpartition("=")
                    if number(time) is None:
                        unknown += 1
                        continue
                    side[name] = store[name] = number(time)
                sides.append(side)
            if not all(sides):
                continue
            for first, second in (sides, sides[::-1]):
                late = max(first, key=first.get)
                early = min(second, key=second.get)
                skew = first[late] - second[early]
                if worst is None or skew > worst[0]:
                    worst = (skew, late, early, row[2])
        if worst is None or unknown:
            results.append((f"boundary_skew/{mode}/{corner}/{instance}", False,
                            f"{unknown} registers without a clock arrival, {len(inside)} port flops and {len(outside)} flops of the top timed"))
            continue
        skew, late, early, pin = worst
        mean_inside = sum(inside.values()) / len(inside)
        mean_outside = sum(outside.values()) / len(outside)
        results.append((f"boundary_skew/{mode}/{corner}/{instance}", skew <= bar,
                        f"{skew:.1f} ps (at most {bar:.1f}) between {late} and {early} at {pin}; "
                        f"insertion delay {mean_inside:.1f} ps at {len(inside)} port flops, "
                        f"{mean_outside:.1f} ps at {len(outside)} flops of the top"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff", help="folder of the whole sign-off runs, one per level")
    parser.add_argument("--work", default="build/signoff_flat")
    parser.add_argument("--spef", default="{corner}.spef", help="parasitics file name in each run's parasitics folder")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="ideal only for a placed database, before the clock tree")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--top-run", default=TOP,
                        help="folder of the top's whole run under --runs (manta_dre_revb for revision B)")
    parser.add_argument("--sdc", default=SDC, help="the top's SDC (constraints/manta_dre_revb.sdc for revision B)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=10800)
    parser.add_argument("--facts", help="folder of facts from earlier sessions, judged in place of a new run")
    parser.add_argument("--placed", nargs="?", const="3_place", metavar="STAGE",
                        help="time the databases of a flow stage before routing (3_place or 4_cts) with placement parasitics")
    arguments = parser.parse_args()

    results = []
    if arguments.facts:
        for mode in arguments.modes:
            for corner in arguments.corners:
                path = os.path.join(arguments.facts, f"{mode}_{corner}.tsv")
                if not os.path.exists(path):
                    results.append((f"session/{mode}/{corner}", False, f"{path} is missing"))
                    continue
                with open(path) as handle:
                    judge(mode, corner, [line.rstrip("\n").split("\t") for line in handle], results)
        return report(results)

    os.makedirs(arguments.work, exist_ok=True)
    levels = [TOP] + list(PARTITIONS)
    if arguments.placed:
        arguments.runs = placed_views(levels, arguments.placed, arguments.work, arguments.threads, results)
        arguments.spef = "placed.spef"
        arguments.clocks = "ideal" if arguments.placed.startswith("3_") else "propagated"
    folders = {level: arguments.top_run if level == TOP else level for level in levels}
    netlists = {level: os.path.join(arguments.runs, folders[level], "layout", "final.v") for level in levels}
    spefs = {(level, corner): os.path.join(arguments.runs, folders[level], "parasitics", arguments.spef.format(corner=corner))
             for level in levels for corner in arguments.corners}
    absent = [path for path in list(netlists.values()) + list(spefs.values()) if not os.path.exists(path)]
    results.append(("inputs", not absent, f"{len(absent)} of {len(netlists) + len(spefs)} netlists and parasitics missing {absent[:4]}"))

    instances = instances_in(netlists[TOP]) if os.path.exists(netlists[TOP]) else {}
    counts = {master: sum(1 for value in instances.values() if value == master) for master in PARTITIONS}
    results.append(("linked", counts == PARTITIONS, ", ".join(f"{counts[master]} {master} (plan {PARTITIONS[master]})" for master in PARTITIONS)))

    if not absent and instances:
        libs = {}
        for corner in arguments.corners:
            try:
                libs[corner] = libraries(corner, arguments.work)
            except FileNotFoundError as error:
                results.append((f"libraries/{corner}", False, str(error)))
        # sta reads a script or an SDC a line at a time as it runs, so each session reads
        # copies that an edit in the tree cannot change under it
        script = os.path.abspath(os.path.join(arguments.work, "signoff_flat_timing.tcl"))
        sdc = os.path.abspath(os.path.join(arguments.work, os.path.basename(arguments.sdc)))
        shutil.copyfile(os.path.join(HERE, "signoff_flat_timing.tcl"), script)
        shutil.copyfile(arguments.sdc, sdc)
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for mode in arguments.modes:
                for corner in libs:
                    spef = [".", os.path.abspath(spefs[(TOP, corner)])]
                    for name, master in sorted(instances.items()):
                        spef += [name, os.path.abspath(spefs[(master, corner)])]
                    settings = {"FLAT_LIBS": " ".join(libs[corner]),
                                "FLAT_NETLISTS": " ".join(os.path.abspath(netlists[level]) for level in reversed(levels)),
                                "FLAT_TOP": TOP, "FLAT_SPEF": " ".join(spef), "FLAT_SDC": sdc,
                                "FLAT_INSTANCES": " ".join(sorted(instances)), "FLAT_CLOCKS": arguments.clocks}
                    sessions[(mode, corner)] = pool.submit(run_session, mode, corner, settings, os.path.abspath(arguments.work),
                                                           arguments.threads, arguments.timeout, script)
        for (mode, corner), future in sessions.items():
            rows, detail = future.result()
            if rows is None:
                results.append((f"session/{mode}/{corner}", False, detail))
                continue
            judge(mode, corner, rows, results)

    return report(results)


def report(results):
    failed = 0
    for result in results:
        name, passed, detail = result[:3]
        failed += not passed
        print(f"{'pass' if passed else 'FAIL'}  flat_timing/{name}: {detail}")
        for line in result[3] if len(result) > 3 else []:
            print(f"      {line}")
    print(f"signoff_flat_timing: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
