#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

LEVELS = {
    "dre_bank": {"utilization_pct": 52.0, "top_layer": "M6", "chains": 6, "pin_sides": ["north"], "pin_layers": ["M3", "M5"]},
    "dre_ring": {"utilization_pct": 50.0, "top_layer": "M6", "chains": 5, "pin_sides": ["north", "west_upper", "east_upper"]},
    "manta_dre": {"top_layer": "M7", "chains": 35, "own_chains": 6},
}
PARTITION_CHAINS = [("u_bank0", 6), ("u_bank1", 6), ("u_ring", 5), ("u_bank2", 6), ("u_bank3", 6)]
UTILIZATION_BAND_PCT = 1.0
CHANNEL_MAX_UM = 12.0
ASPECT_RANGE = (1.8, 2.2)
CHAIN_MAX_FLOPS = 1300
PORT_FLOP_MAX_UM = 30.0
DESCRIPTOR_OFFSET_UM = 40.0
NORTH_PIN_PITCH_UM = 0.384
NORTH_PIN_START_UM = (55.0, 65.0)
EAST_RESERVE_UM = 80.0
M4_PITCH_UM = 0.048
M6_PITCH_UM = 0.064
STRIP_USABLE = 0.75
NORTH_GROUPS = ["lnk_snp_req", "lnk_snp_rsp", "lnk_rd_req", "lnk_rd_dat", "dsc"]
WEST_PREFIXES = ("apb_", "clk", "rst_n", "scan_", "test_mode")
SETTINGS = ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]


def bus_bit(name):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    return match[1], int(match[2]) if match[2] is not None else -1


def north_order(names):
    rank = {"valid": 0, "ready": 1, "credit": 1, "tag": 2, "ring": 2, "data": 3}
    ordered = []
    for group in NORTH_GROUPS:
        members = [name for name in names if name.startswith(group + "_")]
        ordered += sorted(members, key=lambda name: (rank.get(bus_bit(name)[0][len(group) + 1:], 9), -bus_bit(name)[1]))
    return ordered


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else 0


# database facts, gathered inside openroad
def gather(odb_path, settings):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]

    def center(inst):
        shape = inst.getBBox()
        return [(shape.xMin() + shape.xMax()) / 2 / dbu, (shape.yMin() + shape.yMax()) / 2 / dbu]

    die, core = block.getDieArea(), block.getCoreArea()
    facts = {"level": block.getName(), "settings": settings, "die": box(die), "core": box(core),
             "manufacturing_grid_um": block.getTech().getManufacturingGrid() / dbu,
             "macros": [], "pins": [], "cell_area_um2": 0.0, "cells": 0, "spacers": 0, "cells_in_macros": [],
             "rows_in_keepouts": [], "unplaced": [], "unconnected_supply": [], "wire_layers": [], "chains": [], "port_flops": []}

    # Cells that repair added after the grid was built get their supply pins from
    # global_connect, as the flow does before routing. Pins that no rule reaches stay open.
    design.evalTclString("global_connect")
    facts["grid"] = {net: design.evalTclString(f"check_power_grid -net {net}").strip() for net in ("VDD", "VSS")}

    # Filler and decap cells (LEF class CORE SPACER) fill the rows of a final database and
    # count neither as cells nor toward utilization. Taps do count.
    macros, cells = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            facts["spacers"] += 1
        elif master.isBlock():
            macros.append(inst)
        else:
            cells.append(inst)
            facts["cell_area_um2"] += master.getWidth() * master.getHeight() / dbu / dbu
        if not inst.isPlaced():
            facts["unplaced"].append(inst.getName())
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType() or not net.getSWires():
                    facts["unconnected_supply"].append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    facts["cells"] = len(cells)

    for inst in macros:
        outline = inst.getBBox()
        signal = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        pin_x = sum((shape.xMin() + shape.xMax()) / 2 for shape in signal) / max(len(signal), 1)
        pin_y = sum((shape.yMin() + shape.yMax()) / 2 for shape in signal) / max(len(signal), 1)
        middle_x, middle_y = (outline.xMin() + outline.xMax()) / 2, (outline.yMin() + outline.yMax()) / 2
        offset_x = (pin_x - middle_x) / outline.getDX()
        offset_y = (pin_y - middle_y) / outline.getDY()
        if abs(offset_x) >= abs(offset_y):
            side = "east" if offset_x > 0 else "west"
        else:
            side = "north" if offset_y > 0 else "south"
        facts["macros"].append({"name": inst.getName(), "master": inst.getMaster().getName(), "box": box(outline),
                                "orient": inst.getOrient(), "status": inst.getPlacementStatus(), "pin_side": side})

    halo_x = float(settings.get("MACRO_ROWS_HALO_X") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y") or 0)
    outlines = [(inst.getName(), box(inst.getBBox())) for inst in macros]
    for row in block.getRows():
        x0, y0, x1, y1 = box(row.getBBox())
        for name, (mx0, my0, mx1, my1) in outlines:
            if x0 < mx1 + halo_x - 1e-3 and x1 > mx0 - halo_x + 1e-3 and y0 < my1 + halo_y - 1e-3 and y1 > my0 - halo_y + 1e-3:
                facts["rows_in_keepouts"].append(f"{row.getName()} by {name}")
    for inst in cells:
        x, y = center(inst)
        for name, (mx0, my0, mx1, my1) in outlines:
            if mx0 < x < mx1 and my0 < y < my1:
                facts["cells_in_macros"].append(f"{inst.getName()} in {name}")

    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = box(shape)
                sides = [side for side, touches in (("north", y1 >= box(die)[3]), ("south", y0 <= box(die)[1]),
                                                     ("west", x0 <= box(die)[0]), ("east", x1 >= box(die)[2])) if touches]
                facts["pins"].append({"name": term.getName(), "use": term.getSigType(), "layer": shape.getTechLayer().getName(),
                                      "box": [x0, y0, x1, y1], "side": sides[0] if sides else "inside"})
        if not term.getBPins():
            facts["pins"].append({"name": term.getName(), "use": term.getSigType(), "layer": None, "box": None, "side": "unplaced"})

    layers = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
    facts["wire_layers"] = sorted(layers)

    if facts["level"] == "manta_dre":
        row = sorted(outlines, key=lambda item: item[1][0])
        cuts = {f"{west}-{east}": (west_box[2] + east_box[0]) / 2 for (west, west_box), (east, east_box) in zip(row, row[1:])}
        facts["strip"] = {"height_um": box(core)[3] - max((item[1][3] for item in row), default=0),
                          "cuts": dict.fromkeys(cuts, 0)}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            xs = [(shape.xMin() + shape.xMax()) / 2 / dbu for shape in
                  [iterm.getBBox() for iterm in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]]
            for name, x in cuts.items():
                if xs and min(xs) < x < max(xs):
                    facts["strip"]["cuts"][name] += 1

    def is_pass_through(inst):
        return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None

    def is_flop(inst):
        return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None

    def sinks(net, depth=16):
        found = []
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                inst = iterm.getInst()
                if depth and is_pass_through(inst):
                    output = inst.getFirstOutput()
                    if output is not None and output.getNet() is not None:
                        found += sinks(output.getNet(), depth - 1)
                else:
                    found.append(iterm)
        found += [term for term in net.getBTerms() if term.getIoType() == "OUTPUT"]
        return found

    def clock_root(iterm, depth=40):
        net = iterm.getNet()
        while net is not None and depth:
            depth -= 1
            terms = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
            if terms:
                return terms[0].getName()
            driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            if inst.getMaster().isBlock():
                return f"{inst.getName()}/{driver.getMTerm().getName()}"
            source = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else inst.getFirstInput()
            net = source.getNet() if source is not None else None
        return None

    def is_scan_load(sink):
        if isinstance(sink, odb.dbBTerm):
            return sink.getName().startswith("scan_out")
        if sink.getInst().getMaster().isBlock():
            return bus_bit(sink.getMTerm().getName())[0] == "scan_in"
        return sink.getMTerm().getName() == "SI"

    for term in sorted(block.getBTerms(), key=lambda term: bus_bit(term.getName())[1]):
        base, bit = bus_bit(term.getName())
        if base != "scan_in" or term.getNet() is None:
            continue
        chain = {"scan_in": term.getName(), "scan_out": None, "flops": 0, "clocks": [], "through": [], "problem": None}
        net, seen = term.getNet(), set()
        while net is not None and chain["problem"] is None:
            following = [sink for sink in sinks(net) if is_scan_load(sink)]
            if len(following) != 1:
                chain["problem"] = f"{len(following)} scan loads after {net.getName()}"
                break
            sink = following[0]
            if isinstance(sink, odb.dbBTerm):
                chain["scan_out"] = sink.getName()
                break
            inst = sink.getInst()
            if inst.getName() in seen:
                chain["problem"] = f"loop at {inst.getName()}"
                break
            seen.add(inst.getName())
            if inst.getMaster().isBlock():
                partition_bit = bus_bit(sink.getMTerm().getName())[1]
                chain["through"].append(f"{inst.getName()}/scan_in[{partition_bit}]")
                output = inst.findITerm(f"scan_out[{partition_bit}]") or inst.findITerm("scan_out")
            else:
                chain["flops"] += 1
                root = clock_root(inst.findITerm("CLK"))
                if root not in chain["clocks"]:
                    chain["clocks"].append(root)
                output = inst.findITerm("QN") or inst.findITerm("Q")
            net = output.getNet() if output is not None else None
        facts["chains"].append(chain)

    for term in block.getBTerms():
        name = term.getName()
        if not any(name.startswith(group + "_") for group in NORTH_GROUPS) or not term.getBPins() or term.getNet() is None:
            continue
        x0, y0, x1, y1 = box(term.getBPins()[0].getBBox())
        if term.getIoType() == "INPUT":
            if not any(iterm.isInputSignal() for iterm in term.getNet().getITerms()):
                continue
            flops = [sink.getInst() for sink in sinks(term.getNet()) if not isinstance(sink, odb.dbBTerm)
                     and is_flop(sink.getInst())]
        else:
            driver, net, flops = None, term.getNet(), []
            for _ in range(16):
                driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
                if driver is None or is_flop(driver.getInst()) or not is_pass_through(driver.getInst()):
                    break
                source = driver.getInst().getFirstInput()
                if source is None or source.getNet() is None:
                    break
                net = source.getNet()
            if driver is not None and re.match(r"TIE", driver.getInst().getMaster().getName()):
                continue
            if driver is not None and is_flop(driver.getInst()):
                flops = [driver.getInst()]
        if not flops:
            facts["port_flops"].append({"port": name, "flop": None, "distance_um": None})
            continue
        # a descriptor register stands halfway to its revision B pin
        pin_x = (x0 + x1) / 2 + (DESCRIPTOR_OFFSET_UM if name.startswith("dsc_") else 0.0)
        distances = [abs(center(flop)[0] - pin_x) + abs(center(flop)[1] - (y0 + y1) / 2) for flop in flops]
        facts["port_flops"].append({"port": name, "flop": flops[0].getName(), "distance_um": max(distances)})

    return facts


# checks on the facts
def judge(level, facts):
    target = LEVELS[level]
    results = []

    def item(name, passed, detail):
        results.append((name, bool(passed), detail))

    settings = facts.get("settings", {})
    die, core = facts["die"], facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # The target is the placed partition's. A filled database carries the clock tree and
    # the repairs on top, so there the figure may only not fall short of the target.
    if "utilization_pct" in target:
        macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
        utilization = 100.0 * (facts["cell_area_um2"] + macro_area) / core_area
        goal = target["utilization_pct"]
        if facts.get("spacers"):
            item("utilization", utilization >= goal - UTILIZATION_BAND_PCT,
                 f"{utilization:.1f}% of the core after routing, {facts['spacers']} filler and decap cells left out,"
                 f" against a placed target of {goal:.0f}%")
        else:
            item("utilization", abs(utilization - goal) <= UTILIZATION_BAND_PCT,
                 f"{utilization:.1f}% of the placed core against a target of {goal:.0f}% within {UTILIZATION_BAND_PCT:.0f} point")

    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if level == "manta_dre":
        item("outline", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f}:1")
        partitions = sorted((m for m in facts["macros"] if m["master"] in ("dre_bank", "dre_ring")), key=lambda m: m["box"][0])
        order = [m["name"] for m in partitions]
        item("partition_row", order == ["u_bank0", "u_bank1", "u_ring", "u_bank2", "u_bank3"], f"west to east {' '.join(order)}")
        for west, east in zip(partitions, partitions[1:]):
            gap = east["box"][0] - west["box"][2]
            item(f"channel/{west['name']}-{east['name']}", 0.0 < gap <= CHANNEL_MAX_UM, f"{gap:.2f} um")
        strip = facts.get("strip", {"height_um": 0, "cuts": {}})
        tracks = strip["height_um"] * (1 / M4_PITCH_UM + 1 / M6_PITCH_UM)
        for name, wires in strip["cuts"].items():
            item(f"strip/{name}", wires <= STRIP_USABLE * tracks,
                 f"{wires} nets cross, {tracks:.0f} M4 and M6 tracks in {strip['height_um']:.1f} um, {STRIP_USABLE * tracks:.0f} usable")
        if not strip["cuts"]:
            item("strip", False, "no cut between partitions was measured")
        # Every partition stays unmirrored, because a mirrored bank cannot keep both its M3 and
        # its M5 pins on the top's tracks.
        for macro in partitions:
            item(f"orientation/{macro['name']}", macro["orient"] == "R0" and macro["pin_side"] == "north",
                 f"{macro['orient']} (plan R0), pins face {macro['pin_side']}")
    else:
        middle = (core[0] + core[2]) / 2
        for macro in facts["macros"]:
            if macro["master"] != "fakeram7_64x256":
                continue
            facing = "east" if (macro["box"][0] + macro["box"][2]) / 2 < middle else "west"
            item(f"orientation/{macro['name']}", macro["pin_side"] == facing, f"{macro['orient']}, pins face {macro['pin_side']}, center is {facing}")

    grid = facts.get("manufacturing_grid_um") or 0.001
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        inside = core[0] <= x0 and core[1] <= y0 and x1 <= core[2] and y1 <= core[3]
        on_grid = all(abs(value / grid - round(value / grid)) < 1e-3 for value in (x0, y0))
        overlaps = [other["name"] for other in facts["macros"] if other is not macro
                    and x0 < other["box"][2] and other["box"][0] < x1 and y0 < other["box"][3] and other["box"][1] < y1]
        fixed = macro["status"] in ("FIRM", "LOCKED", "COVER")
        item(f"macro/{macro['name']}", inside and on_grid and not overlaps and fixed,
             f"inside core {inside}, on grid {on_grid}, overlaps {overlaps or 'none'}, {macro['status']}")

    item("keepouts/rows", not facts["rows_in_keepouts"], f"{len(facts['rows_in_keepouts'])} rows within a macro halo {facts['rows_in_keepouts'][:3]}")
    item("keepouts/cells", not facts["cells_in_macros"], f"{len(facts['cells_in_macros'])} cells over macros {facts['cells_in_macros'][:3]}")
    item("placed", not facts["unplaced"], f"{len(facts['unplaced'])} instances unplaced {facts['unplaced'][:3]}")
    item("supply", not facts["unconnected_supply"], f"{len(facts['unconnected_supply'])} supply pins off the grid {facts['unconnected_supply'][:3]}")
    grid = facts.get("grid", {})
    item("grid", grid and all(value == "1" for value in grid.values()), f"check_power_grid {grid or 'not run'}")

    signal = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply = [pin for pin in facts["pins"] if pin["use"] in ("POWER", "GROUND")]
    if level == "manta_dre":
        north = [pin for pin in signal if any(pin["name"].startswith(group + "_") for group in NORTH_GROUPS)]
        wrong = [pin["name"] for pin in north if pin["side"] != "north"]
        item("pins/north_side", north and not wrong, f"{len(north)} link and descriptor pins, off the north edge {wrong[:5]}")
        placed = sorted((pin for pin in north if pin["side"] == "north"), key=lambda pin: pin["box"][0])
        names = [pin["name"] for pin in placed]
        expected = north_order(names)
        first_wrong = next((index for index, (seen, wanted) in enumerate(zip(names, expected)) if seen != wanted), None)
        item("pins/north_order", first_wrong is None,
             "neighbor order" if first_wrong is None else f"position {first_wrong} holds {names[first_wrong]}, expected {expected[first_wrong]}")
        if placed:
            xs = [(pin["box"][0] + pin["box"][2]) / 2 for pin in placed]
            steps = [b - a for a, b in zip(xs, xs[1:])]
            item("pins/north_pitch", all(abs(step - NORTH_PIN_PITCH_UM) < 1e-3 for step in steps),
                 f"steps from {min(steps, default=0):.3f} to {max(steps, default=0):.3f} um")
            start = xs[0] - die[0]
            item("pins/north_start", NORTH_PIN_START_UM[0] <= start <= NORTH_PIN_START_UM[1], f"first pin {start:.3f} um from the west corner")
            reserve = die[2] - xs[-1]
            item("pins/east_reserve", reserve >= EAST_RESERVE_UM, f"{reserve:.1f} um of free edge east of the descriptor group")
            item("pins/north_layer", all(pin["layer"] == "M5" for pin in placed), "north pins on M5")
        west = [pin for pin in signal if pin["name"].startswith(WEST_PREFIXES)]
        wrong = [pin["name"] for pin in west if pin["side"] != "west"]
        item("pins/west_side", west and not wrong, f"{len(west)} APB, clock, reset and scan pins, off the west edge {wrong[:5]}")
        far = [f"{flop['port']} {flop['distance_um']}" for flop in facts["port_flops"]
               if flop["distance_um"] is None or flop["distance_um"] > PORT_FLOP_MAX_UM]
        item("pins/port_flops", facts["port_flops"] and not far,
             f"{len(facts['port_flops'])} link and descriptor ports, {len(far)} without a flop within {PORT_FLOP_MAX_UM:.0f} um {far[:3]}")
    else:
        height = die[3] - die[1]
        wrong = []
        for pin in signal:
            side = pin["side"]
            if side in ("west", "east") and pin["box"][1] >= die[1] + height / 2:
                side += "_upper"
            if side not in target["pin_sides"]:
                wrong.append(f"{pin['name']} {side}")
        item("pins/sides", signal and not wrong, f"{len(signal)} pins, {len(wrong)} off {'/'.join(target['pin_sides'])} {wrong[:5]}")
        if "pin_layers" in target:
            wrong = [pin["name"] for pin in signal if pin["layer"] not in target["pin_layers"]]
            item("pins/layers", not wrong, f"pins on {'/'.join(target['pin_layers'])}, others {wrong[:5]}")

    top = target["top_layer"]
    item("layers/setting", settings.get("MAX_ROUTING_LAYER") == top, f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, plan {top}")
    above = [name for name in facts["wire_layers"] if layer_number(name) > layer_number(top)]
    above += [pin["name"] for pin in facts["pins"] if pin["layer"] and layer_number(pin["layer"]) > layer_number(top)]
    item("layers/used", not above, f"nothing above {top}, found {above[:5]}")
    supply_layers = sorted({pin["layer"] for pin in supply if pin["layer"]}, key=layer_number)
    item("layers/supply_pins", supply_layers[-1:] == [top], f"supply pins on {supply_layers}, plan up to {top}")

    chains = facts["chains"]
    item("chains/count", len(chains) == target["chains"], f"{len(chains)} chains, plan {target['chains']}")
    partition_bits = {}
    if level == "manta_dre":
        index = target["own_chains"]
        for partition, count in PARTITION_CHAINS:
            for bit in range(count):
                partition_bits[f"scan_in[{index}]"] = f"{partition}/scan_in[{bit}]"
                index += 1
    for chain in chains:
        name = chain["scan_in"]
        expected_out = name.replace("scan_in", "scan_out")
        problems = []
        if chain["problem"]:
            problems.append(chain["problem"])
        if chain["scan_out"] != expected_out:
            problems.append(f"ends at {chain['scan_out']}")
        if chain["flops"] > CHAIN_MAX_FLOPS:
            problems.append(f"{chain['flops']} flops")
        if len(chain["clocks"]) > 1 or None in chain["clocks"]:
            problems.append(f"clocks {chain['clocks']}")
        if level != "manta_dre" or bus_bit(name)[1] < target["own_chains"]:
            if chain["flops"] == 0:
                problems.append("no flops")
        elif chain["through"] != [partition_bits.get(name)]:
            problems.append(f"passes {chain['through']}, expected {partition_bits.get(name)}")
        route = f"through {' '.join(chain['through'])}" if chain["through"] else f"{chain['flops']} flops on {chain['clocks']}"
        item(f"chains/{name}", not problems, f"{route}, {'; '.join(problems) or 'stitched'}")
    return results


def settings_of(config):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set, so the flow settings cannot be read")
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"), f"DESIGN_CONFIG={config}"]
    command += [f"print-{name}" for name in SETTINGS]
    done = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    if done.returncode:
        raise SystemExit(f"reading the flow settings failed: {done.stderr.strip()[-400:]}")
    return {name: value.strip() for name, value in re.findall(r"^(\w+): ?(.*)$", done.stdout, re.M) if name in SETTINGS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="placed or final database")
    parser.add_argument("--config", help="the level's flow config.mk")
    parser.add_argument("--facts", help="facts gathered earlier, in place of --odb")
    parser.add_argument("--save", help="write the gathered facts here")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--prefix", default="", help="put before every item's name, such as final/dre_bank/")
    arguments = parser.parse_args()

    if arguments.facts:
        with open(arguments.facts) as handle:
            facts = json.load(handle)
    else:
        if not (arguments.odb and arguments.config):
            raise SystemExit("give --odb and --config, or --facts")
        if not os.path.exists(arguments.odb):
            print(f"FAIL  {arguments.prefix}database: {arguments.odb} does not exist")
            return 1
        settings = settings_of(arguments.config)
        with tempfile.TemporaryDirectory() as folder:
            output = os.path.join(folder, "facts.json")
            command = ["openroad", "-python", "-exit", "-no_splash", "-threads", str(arguments.threads), os.path.abspath(__file__),
                       "--gather", arguments.odb, output, json.dumps(settings)]
            done = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=1800)
            if done.returncode or not os.path.exists(output):
                sys.stdout.write(done.stdout[-3000:] + done.stderr[-3000:])
                print(f"FAIL  {arguments.prefix}database: gathering the facts of {arguments.odb} failed")
                return 1
            with open(output) as handle:
                facts = json.load(handle)
        if arguments.save:
            with open(arguments.save, "w") as handle:
                json.dump(facts, handle, indent=1)

    results = judge(arguments.level, facts)
    failed = [result for result in results if not result[1]]
    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {arguments.prefix}{name}: {detail}")
    print(f"check_floorplan {arguments.level}: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--gather":
        with open(sys.argv[3], "w") as handle:
            json.dump(gather(sys.argv[2], json.loads(sys.argv[4])), handle)
        sys.exit(0)
    sys.exit(main())
