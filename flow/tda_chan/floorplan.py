# ============================================================================
# floorplan.py
# Partition outline, bank SRAM placement and pins
# ============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow/common")
from settings import Settings

level = os.environ.get("LEVEL", "tda_chan")
settings = Settings(f"flow/{level}/config.tcl")
build_dir = f"build/{level}"

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/2_1_netlist.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
grid = tech.getDB().getTech().getManufacturingGrid()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(microns, pitch, rounding=math.ceil):
    return rounding(microns / pitch - 1e-9) * pitch


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ============================================================================
# Bank SRAMs by master
# ============================================================================
macro_names = set(settings.items("design_macros"))
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in macro_names),
               key=lambda inst: natural_key(inst.getName()))
if len(srams) != 4:
    sys.exit(f"floorplan: expected 4 bank SRAMs of {sorted(macro_names)}, found {len(srams)}")
sram_width = srams[0].getMaster().getWidth() / dbu
sram_height = srams[0].getMaster().getHeight() / dbu

# ============================================================================
# Outline
# ============================================================================
site = block.getDataBase().getLibs()[0].findSite(settings.text("kit_site"))
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu
margin_x, margin_y = settings.numbers("floorplan_core_margin")
utilization = settings.number("floorplan_utilization")
halo = settings.number("floorplan_halo")

core_width = snap(2 * sram_width + settings.number("floorplan_sram_gap"), site_width)

# Cells placed later (spares and lockup latches) count toward the area at
# global placement, so they are added here.
master_area = {}
for lib in block.getDataBase().getLibs():
    for master in lib.getMasters():
        master_area[master.getName()] = master.getWidth() * master.getHeight() / dbu / dbu
later_area = 4 * sum(master_area[name] for name in settings.items("place_spare_cells"))
later_area += int(settings.text("scan_chains")) * master_area[settings.text("kit_lockup_latch")]

cell_area = later_area
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        cell_area += master_area[inst.getMaster().getName()]
macro_area = 4 * sram_width * sram_height

height_for_utilization = (cell_area + macro_area) / (utilization * core_width)
core_height = snap(height_for_utilization, row_height, round)

# The band between the SRAM rows must hold the halos and some logic rows.
height_floor = 2 * sram_height + 2 * halo + 20 * row_height
floor_binds = core_height < height_floor
if floor_binds:
    core_height = snap(height_floor, row_height)

die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
design.evalTclString(
    f"initialize_floorplan -site {settings.text('kit_site')}"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}")
design.evalTclString("source flow/common/tracks.tcl")

core = block.getCoreArea()
core_x0, core_y0 = core.xMin(), core.yMin()
core_x1, core_y1 = core.xMax(), core.yMax()

# ============================================================================
# SRAMs
# ============================================================================
# Bank b holds cells with x parity b[0] and y parity b[1]: even x west, even y
# south. South SRAMs are mirrored so that every pin edge faces the band.
north_orient = settings.text("floorplan_north_orient")
south_orient = settings.text("floorplan_south_orient")
width_dbu = srams[0].getMaster().getWidth()
height_dbu = srams[0].getMaster().getHeight()
corners = [
    (core_x0, core_y0, south_orient),
    (core_x1 - width_dbu, core_y0, south_orient),
    (core_x0, core_y1 - height_dbu, north_orient),
    (core_x1 - width_dbu, core_y1 - height_dbu, north_orient),
]

for inst, (x, y, orient) in zip(srams, corners):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    for value in (inst.getBBox().xMin(), inst.getBBox().yMin()):
        if value % grid:
            sys.exit(f"floorplan: {inst.getName()} is off the manufacturing grid")
    inst.setPlacementStatus("FIRM")

# Keep-outs: no rows and no placement within the halo of an SRAM
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width {settings.number('floorplan_row_min_width')}")
for inst in srams:
    box = inst.getBBox()
    odb.dbBlockage_create(
        block,
        max(core_x0, box.xMin() - to_dbu(halo)), max(core_y0, box.yMin() - to_dbu(halo)),
        min(core_x1, box.xMax() + to_dbu(halo)), min(core_y1, box.yMax() + to_dbu(halo)),
        inst)

band_bottom = core_y0 + height_dbu + to_dbu(halo)
band_top = core_y1 - height_dbu - to_dbu(halo)

# ============================================================================
# Pins
# ============================================================================
die = block.getDieArea()
layers = {name: tech.getDB().getTech().findLayer(name) for name in
          settings.items("floorplan_side_layers") + settings.items("floorplan_south_layers")}


def port_bits(name):
    bits = [bterm for bterm in block.getBTerms()
            if bterm.getName() == name or bterm.getName().startswith(name + "[")]
    if not bits:
        sys.exit(f"floorplan: port {name} not found")
    return sorted(bits, key=lambda bterm: natural_key(bterm.getName()))


def add_pin(bterm, layer, center, edge):
    width = layer.getWidth()
    length = max(to_dbu(1.0), int(math.ceil(layer.getArea() * dbu * dbu / width / 10)) * 10)
    pin = odb.dbBPin_create(bterm)
    if edge == "west":
        odb.dbBox_create(pin, layer, die.xMin(), center - width // 2, die.xMin() + length, center + width // 2)
    elif edge == "east":
        odb.dbBox_create(pin, layer, die.xMax() - length, center - width // 2, die.xMax(), center + width // 2)
    else:
        odb.dbBox_create(pin, layer, center - width // 2, die.yMin(), center + width // 2, die.yMin() + length)
    pin.setPlacementStatus("FIRM")


# Every east pin sits at the height of the west pin of the next partition to
# the east that it drives or is driven by, so that the top joins them straight
# across the channel. Lane widths follow from the port widths.
west = [bterm for group in settings.items("floorplan_west_ports") for bterm in port_bits(group)]
east_of = {}
cell_lane = len(port_bits("cell_out")) // 4
for index, bterm in enumerate(port_bits("pix_out")):
    east_of[f"pix_in[{index}]"] = bterm
for index, bterm in enumerate(port_bits("bc_out")):
    east_of[f"bc_in[{index}]"] = bterm
for index, bterm in enumerate(port_bits("cell_out")[cell_lane:]):
    east_of[f"cell_in[{index}]"] = bterm
for index, bterm in enumerate(port_bits("stat_in")):
    east_of[f"stat_out[{index}]"] = bterm
east_only = port_bits("cell_out")[:cell_lane]

slots = [(bterm, east_of.get(bterm.getName())) for bterm in west] + [(None, bterm) for bterm in east_only]
east_names = {bterm.getName() for group in settings.items("floorplan_east_ports") for bterm in port_bits(group)}
placed_east = {east.getName() for _, east in slots if east is not None}
if placed_east != east_names:
    sys.exit(f"floorplan: east pins without a slot: {sorted(east_names - placed_east)}")

track_y = to_dbu(settings.number("kit_track_pitch_y"))
side_layers = [layers[name] for name in settings.items("floorplan_side_layers")]
pitch = (band_top - band_bottom) / len(slots)
if pitch < 2 * track_y:
    sys.exit(f"floorplan: {len(slots)} side pins do not fit the band")
for index, (west_bterm, east_bterm) in enumerate(slots):
    center = int(round((band_bottom + (index + 0.5) * pitch) / track_y)) * track_y
    layer = side_layers[index % len(side_layers)]
    if west_bterm is not None:
        add_pin(west_bterm, layer, center, "west")
    if east_bterm is not None:
        add_pin(east_bterm, layer, center, "east")

# Clock, reset, test and scan pins in the gap between the south SRAMs
south = [bterm for group in settings.items("floorplan_south_ports") for bterm in port_bits(group)]
gap_left = core_x0 + width_dbu
gap_right = core_x1 - width_dbu
track_x = to_dbu(settings.number("kit_track_pitch_x"))
south_layers = [layers[name] for name in settings.items("floorplan_south_layers")]
south_pitch = (gap_right - gap_left) / len(south)
for index, bterm in enumerate(south):
    center = int(round((gap_left + (index + 0.5) * south_pitch) / track_x)) * track_x
    add_pin(bterm, south_layers[index % len(south_layers)], center, "south")

# ============================================================================
# Lane registers
# ============================================================================
# Every lane bit is registered once, at the west edge, so that each lane
# output crosses the band to the east pins. That crossing is the hold margin
# of the hop between neighbors. The registers are therefore set in columns at
# the west edge, each in the free row nearest its pin, and held there through
# global placement.
lane_registers = []
for group in settings.items("floorplan_lane_inputs"):
    for bterm in port_bits(group):
        net = bterm.getNet()
        loads = [] if net is None else [iterm.getInst() for iterm in net.getITerms()
                                         if iterm.isInputSignal() and iterm.getInst().getMaster().isSequential()]
        if not loads:
            sys.exit(f"floorplan: lane input {bterm.getName()} reaches no register directly")
        pin_y = (bterm.getBBox().yMin() + bterm.getBBox().yMax()) // 2
        lane_registers.extend((pin_y, inst) for inst in loads)

rows = sorted((row for row in block.getRows()
               if row.getBBox().xMin() == core_x0 and band_bottom <= row.getBBox().yMin()
               and row.getBBox().yMax() <= band_top),
              key=lambda row: row.getBBox().yMin())
columns = int(settings.number("floorplan_lane_columns"))
column_pitch = max(inst.getMaster().getWidth() for _, inst in lane_registers) + site.getWidth() * 2
if len(lane_registers) > columns * len(rows):
    sys.exit(f"floorplan: {len(lane_registers)} lane registers do not fit {columns} columns of the band")
taken = [0] * len(rows)
seen = set()
for pin_y, inst in sorted(lane_registers, key=lambda item: (item[0], item[1].getName())):
    if inst.getName() in seen:
        continue
    seen.add(inst.getName())
    free = [index for index in range(len(rows)) if taken[index] < columns]
    index = min(free, key=lambda index: abs(rows[index].getBBox().yMin() + row_height * dbu / 2 - pin_y))
    inst.setOrient(rows[index].getOrient())
    inst.setLocation(core_x0 + taken[index] * column_pitch, rows[index].getBBox().yMin())
    inst.setPlacementStatus("FIRM")
    taken[index] += 1

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"floorplan: ports without a pin: {unplaced}")

design.writeDb(f"{build_dir}/2_floorplan.odb")

# ============================================================================
# Report
# ============================================================================
aspect = core_width / core_height
lines = [
    "Partition outline",
    f"{'sram_um':28} {sram_width:.2f} x {sram_height:.2f}",
    f"{'core_width_um':28} {core_width:.2f}",
    f"{'core_height_um':28} {core_height:.2f}",
    f"{'die_um':28} {die_width:.2f} x {die_height:.2f}",
    f"{'aspect':28} {aspect:.3f} (target {settings.number('floorplan_aspect'):.2f})",
    f"{'cell_area_um2':28} {cell_area:.0f} (spares and lockup latches {later_area:.0f})",
    f"{'macro_area_um2':28} {macro_area:.0f}",
    f"{'height_for_utilization_um':28} {height_for_utilization:.2f}",
    f"{'utilization_pct':28} {100 * (cell_area + macro_area) / (core_width * core_height):.2f}",
    f"{'band_um':28} {(band_top - band_bottom) / dbu:.2f}",
    f"{'side_pin_pitch_um':28} {pitch / dbu:.3f}",
    f"{'lane_registers':28} {len(seen)} in {columns} columns at the west edge",
    f"{'sram_floor_binds':28} {'yes' if floor_binds else 'no'}",
]
with open(f"{build_dir}/reports/floorplan.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
