import argparse
import os
import re

from openroad import Design, Tech

WEST_MARGIN_UM = 10.0
CHANNEL_UM = 8.0
CHANNEL_MAX_UM = 12.0
NORTH_PIN_START_UM = 60.0
NORTH_PIN_PITCH_UM = 0.384
EAST_RESERVE_UM = 80.0
WEST_PIN_PITCH_UM = 0.768
WEST_PIN_TOP_GAP_UM = 8.0

# partition origins stay on the cell sites and on the M3, M4 and M5 tracks of both levels
X_GRID_UM = 0.432
Y_GRID_UM = 2.16

NORTH_GROUPS = ["lnk_snp_req", "lnk_snp_rsp", "lnk_rd_req", "lnk_rd_dat", "dsc"]
WEST_GROUPS = ["clk", "rst_n", "apb_pclk", "apb_presetn", "apb", "test_mode", "scan_en", "scan_in", "scan_out"]

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("plan_folder")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
db_tech = block.getTech()


def to_dbu(microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def to_um(dbu):
    return dbu / block.getDbUnitsPerMicron()


def snap_up(microns, grid):
    steps = -(-round(microns * 1000) // round(grid * 1000))
    return steps * grid


def bus_bit(name):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    return match[1], int(match[2]) if match[2] is not None else -1


die = block.getDieArea()
core = block.getCoreArea()

# partition row
partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
banks = sorted((inst for inst in partitions if inst.getMaster().getName() == "dre_bank"), key=lambda inst: inst.getName())
rings = [inst for inst in partitions if inst.getMaster().getName() == "dre_ring"]
if len(banks) != 4 or len(rings) != 1 or len(partitions) != 5:
    raise SystemExit(f"expected four dre_bank and one dre_ring instances, found {sorted(inst.getName() for inst in partitions)}")
row = banks[:2] + rings + banks[2:]

# Every partition keeps its orientation. A mirrored bank cannot have both its M3 and M5
# pins on the top's tracks, because the two layers' track offsets differ, and the
# router then found no access point for one of its M3 pins.
x = snap_up(to_um(die.xMin()) + WEST_MARGIN_UM, X_GRID_UM)
y = snap_up(to_um(core.yMin()), Y_GRID_UM)
placed = []
macro_plan = ["set block [ord::get_db_block]"]
for inst in row:
    master = inst.getMaster()
    width = to_um(master.getWidth())
    orientation = "R0"
    macro_plan.append(f"place_macro -macro_name {inst.getName()} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
    macro_plan.append(f"[$block findInst {inst.getName()}] setPlacementStatus FIRM")
    placed.append((inst, x, x + width, y + to_um(master.getHeight())))
    print(f"{inst.getName():8} ({master.getName()}, {orientation}) at {x:8.3f} {y:8.3f}")
    x = snap_up(x + width + CHANNEL_UM, X_GRID_UM)

east_edge = placed[-1][2]
if east_edge > to_um(core.xMax()):
    raise SystemExit(f"the partition row ends at {east_edge:.3f} um, past the core edge at {to_um(core.xMax()):.3f} um")
for (_, _, west_end, _), (inst, east_start, _, _) in zip(placed, placed[1:]):
    if east_start - west_end > CHANNEL_MAX_UM:
        raise SystemExit(f"channel west of {inst.getName()} is {east_start - west_end:.3f} um")

# north pins, in the host-interface neighbor's order
def north_rank(group, name):
    base, bit = bus_bit(name)
    field = base[len(group) + 1:]
    order = {"valid": 0, "ready": 1, "credit": 1, "tag": 2, "ring": 2, "data": 3}
    if field not in order:
        raise SystemExit(f"{name} has no place in the {group} group")
    return order[field], -bit


terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
north = []
for group in NORTH_GROUPS:
    members = [name for name in terms if name.startswith(group + "_")]
    if not members:
        raise SystemExit(f"no ports of the {group} group")
    north += sorted(members, key=lambda name: north_rank(group, name))

tracks = [to_um(x) for x in block.findTrackGrid(db_tech.findLayer("M5")).getGridX()]
step = round(NORTH_PIN_PITCH_UM / (tracks[1] - tracks[0]))
first = next(index for index, x in enumerate(tracks) if x >= to_um(die.xMin()) + NORTH_PIN_START_UM)
locations = tracks[first::step][:len(north)]
if len(locations) < len(north):
    raise SystemExit("the north edge has too few M5 tracks for the link and descriptor pins")
north_end = locations[-1]
reserve = to_um(die.xMax()) - north_end
if reserve < EAST_RESERVE_UM:
    raise SystemExit(f"only {reserve:.1f} um of north edge east of the descriptor group")
pin_plan = []
for name, location in zip(north, locations):
    pin_plan.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{location:.3f} {to_um(die.yMax()):.3f}}} "
                    "-pin_size {0.024 0.096} -force_to_die_boundary")
print(f"north pins: {len(north)} from {locations[0]:.3f} to {north_end:.3f} um, {reserve:.1f} um free to the east")

# west pins, clock and resets first, then APB, test and scan
def west_group(name):
    base, _ = bus_bit(name)
    for index, group in enumerate(WEST_GROUPS):
        if base == group or (group == "apb" and base.startswith("apb_")):
            return index
    return None


west = [name for name in terms if name not in north]
unplaced = [name for name in west if west_group(name) is None]
if unplaced:
    raise SystemExit(f"ports without a side: {unplaced}")
west.sort(key=lambda name: (west_group(name), bus_bit(name)[0], -bus_bit(name)[1]))

tracks = [to_um(y) for y in block.findTrackGrid(db_tech.findLayer("M4")).getGridY()]
step = round(WEST_PIN_PITCH_UM / (tracks[1] - tracks[0]))
last = max(index for index, y in enumerate(tracks) if y <= to_um(die.yMax()) - WEST_PIN_TOP_GAP_UM)
locations = tracks[last::-step][:len(west)]
if len(locations) < len(west):
    raise SystemExit("the west edge has too few M4 tracks for its pins")
for name, location in zip(west, locations):
    pin_plan.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{to_um(die.xMin()):.3f} {location:.3f}}} "
                    "-pin_size {0.096 0.024} -force_to_die_boundary")
print(f"west pins: {len(west)} from {locations[0]:.3f} down to {locations[-1]:.3f} um")

os.makedirs(arguments.plan_folder, exist_ok=True)
for name, plan in (("pins.tcl", pin_plan), ("macros.tcl", macro_plan)):
    with open(os.path.join(arguments.plan_folder, name), "w") as handle:
        handle.write("\n".join(plan) + "\n")
