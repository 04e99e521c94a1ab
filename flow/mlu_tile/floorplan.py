import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb

# TARGETS
UTILIZATION = 0.56
# Clock tree, hold buffers and timing repair still to come, as a share of the scan netlist's area.
LATER_GROWTH = 0.10
# Width over height, from the block outline: four tiles and three channels across, two tiles and the spine up.
ASPECT = 120.0 / 64.0
MARGIN = 0.54  # core inset, two rows

# PIN TRACKS
PIN_LAYER = "M5"
TRACK_OFFSET = 0.012  # the platform's M5 track offset
PIN_TRACKS = 3  # outer pins sit on every third M5 track
PIN_SIZE = (0.024, 0.192)

# POWER STRAPS
# One VDD and VSS pair of M5 straps stands in the gap between neighbouring pin groups. The grid's offset
# gives the centre line of the VDD strap, so the pair is centred on the slot boundary.
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_CLEARANCE = 0.072  # wide-metal spacing to a pin
SUBGROUPS = 2  # pin groups per bank, so that straps come every 6 to 7 um


def microns(value, db):
    return value / db.getTech().getDbUnitsPerMicron()


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def bus(ports, base):
    return sorted((name for name in ports if re.fullmatch(rf"{base}(\[\d+\])?", name)), key=bit_index)


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# NETLIST
synth_db, out_dir = sys.argv[1], Path(sys.argv[2])
db = odb.read_db(odb.dbDatabase.create(), synth_db)
block = db.getChip().getBlock()
site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == "asap7sc7p5t")
site_width = microns(site.getWidth(), db)
row_height = microns(site.getHeight(), db)
pitch = microns(db.getTech().findLayer(PIN_LAYER).getPitch(), db)

masters = Counter(inst.getMaster().getName() for inst in block.getInsts())
area = {name: microns(db.findMaster(name).getWidth(), db) * microns(db.findMaster(name).getHeight(), db) for name in masters}
cell_area = sum(area[name] * count for name, count in masters.items())
flops = {name: count for name, count in masters.items() if name.startswith("DFF")}
gates = sum(count for name, count in masters.items() if name.startswith("ICG"))
threshold = Counter()
for name, count in masters.items():
    threshold[name.rsplit("_", 1)[-1]] += count

# SCAN GROWTH
# Every DFFHQN becomes the SDFH of the same drive and Vt.
scan_growth = 0.0
for name, count in flops.items():
    twin = re.sub(r"^DFFHQN", "SDFH", name)
    if twin == name or not db.findMaster(twin):
        sys.exit(f"floorplan: {count} flops of {name} have no scan twin")
    master = db.findMaster(twin)
    scan_growth += count * (microns(master.getWidth(), db) * microns(master.getHeight(), db) - area[name])

final_area = (cell_area + scan_growth) * (1 + LATER_GROWTH)
core_area = final_area / UTILIZATION

# PIN GROUPS
ports = {bterm.getName() for bterm in block.getBTerms()}
banks = len(bus(ports, "bank_valid"))
address_width = len(bus(ports, "bank_addr")) // banks
data_width = len(bus(ports, "bank_data")) // banks
groups = []
for bank in range(banks):
    names = [f"bank_valid[{bank}]"]
    names += bus(ports, "bank_addr")[bank * address_width:(bank + 1) * address_width]
    names += bus(ports, "bank_data")[bank * data_width:(bank + 1) * data_width]
    names += [f"bank_busy[{bank}]"]
    groups.append(names)
descriptor = bus(ports, "desc_valid") + bus(ports, "desc_index") + bus(ports, "desc_data") + bus(ports, "desc_ready")
groups.insert(banks // 2, descriptor)
outer = [name for group in groups for name in group]
if len(set(outer)) != len(outer) or not set(outer) <= ports:
    sys.exit("floorplan: bank and descriptor ports do not form the expected groups")

slots = []
for group in groups:
    half = math.ceil(len(group) / SUBGROUPS)
    slots += [group[start:start + half] for start in range(0, len(group), half)]

# OUTLINE
# The slot for a pin group holds its pins at three tracks and one strap pair with its clearance.
strap_span = 2 * STRAP_WIDTH + STRAP_SPACING
slot_tracks = max(len(slot) for slot in slots) * PIN_TRACKS + math.ceil((strap_span + 2 * STRAP_CLEARANCE) / pitch)
core_width = max(math.sqrt(core_area * ASPECT), len(slots) * slot_tracks * pitch)
core_width = snap_up(core_width, site_width)
core_height = snap_up(core_area / core_width, 2 * row_height)
slot_width = snap_down(core_width / len(slots), pitch)
die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN


def track(x):
    return round(TRACK_OFFSET + round((x - TRACK_OFFSET) / pitch) * pitch, 4)


def slot_pins(slot, names, y, spread):
    # Pins sit on tracks in the middle of their slot, clear of the strap pairs at both ends of it.
    left = MARGIN + slot * slot_width + strap_span / 2 + STRAP_CLEARANCE + PIN_SIZE[0] / 2
    right = MARGIN + (slot + 1) * slot_width - strap_span / 2 - STRAP_CLEARANCE - PIN_SIZE[0] / 2
    step = pitch * PIN_TRACKS
    if spread and len(names) > 1:
        step = max(step, snap_down((right - left) / len(names), pitch))
    start = track((left + right) / 2 - step * (len(names) - 1) / 2)
    while start < left - 1e-6:
        start = round(start + pitch, 4)
    while start + step * (len(names) - 1) > right + 1e-6:
        start = round(start - pitch, 4)
    if start < left - 1e-6:
        sys.exit(f"floorplan: slot {slot} is too narrow for {len(names)} pins")
    return [(name, round(start + index * step, 4), y) for index, name in enumerate(names)]


placements = []
for slot, names in enumerate(slots):
    placements += slot_pins(slot, names, die_height, spread=False)

# Inner edge: the spine's landing bus in bit order, with the clock, reset and test pins in the middle slots
# and each chain's scan pins in the quarter where its flops lie.
inner = sorted(ports - set(outer))
landing = bus(ports, "land_data")
inner_slots = [[] for _ in slots]
for index, name in enumerate(landing):
    inner_slots[index * len(slots) // len(landing)].append(name)
middle = len(slots) // 2
inner_slots[middle - 1] += ["land_valid", "rst_n", "scan_en"]
inner_slots[middle] += ["clk", "land_free", "test_mode"]
chains = len(bus(ports, "scan_in"))
for chain in range(chains):
    quarter = (2 * chain + 1) * len(slots) // (2 * chains)
    inner_slots[quarter] += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
placed_inner = [name for names in inner_slots for name in names]
if sorted(placed_inner) != sorted(inner):
    sys.exit(f"floorplan: inner-edge ports left over: {sorted(set(inner) ^ set(placed_inner))}")
for slot, names in enumerate(inner_slots):
    placements += slot_pins(slot, sorted(names, key=lambda n: (n.startswith("land_data") is False, bit_index(n))), 0.0, spread=True)

# OUTPUT
# A file is written only when it changes, so that the flow does not run the floorplan again for nothing.
def write(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


out_dir.mkdir(parents=True, exist_ok=True)
write(out_dir / "outline.mk",
      f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
      f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {die_width - MARGIN:.3f} {die_height - MARGIN:.3f}\n"
      f"export TILE_STRAP_PITCH = {slot_width:.3f}\n"
      f"export TILE_STRAP_OFFSET = {slot_width - (STRAP_WIDTH + STRAP_SPACING) / 2:.3f}\n"
      f"export TILE_STRAP_COUNT = {len(slots) - 1}\n")
write(out_dir / "pins.tcl", "".join(
    f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x:.3f} {y:.3f}}} "
    f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary\n" for name, x, y in placements))

total = sum(masters.values())
lines = [
    f"cells {total}",
    f"flops {sum(flops.values())} ({', '.join(f'{n} {c}' for n, c in sorted(flops.items()))})",
    f"clock_gates {gates}",
    "vt " + ", ".join(f"{vt} {count} ({100 * count / total:.1f}%)" for vt, count in sorted(threshold.items())),
    f"cell_area_um2 {cell_area:.1f}",
    f"scan_growth_um2 {scan_growth:.1f}",
    f"final_area_um2 {final_area:.1f} (with {100 * LATER_GROWTH:.0f}% for tree and repair)",
    f"core_um {core_width:.3f} x {core_height:.3f}",
    f"die_um {die_width:.3f} x {die_height:.3f}",
    f"utilization_final {100 * final_area / (core_width * core_height):.1f}%",
    f"pin_slots {len(slots)} of {slot_width:.3f} um",
]
write(out_dir / "summary.txt", "\n".join(lines) + "\n")
print("\n".join(lines))
