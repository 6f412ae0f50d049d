# ============================================================================
# check_floorplan.py
# Floorplan and scan check of a placed partition
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import traceback

# The check reads the database through OpenROAD's Python. Started from a
# plain interpreter, it runs itself again inside OpenROAD.
try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, "flow/common")
from settings import Settings

# Margins that the checks allow
UTILIZATION_MARGIN_PCT = 2.0
ASPECT_MARGIN = 0.10
LANE_EDGE_UM = 80.0

parser = argparse.ArgumentParser()
parser.add_argument("--level", default="tda_chan")
parser.add_argument("--db", help="default: the level's database after global placement")
parser.add_argument("--config", help="default: the level's flow settings")
arguments = parser.parse_args()
arguments.db = arguments.db or f"build/{arguments.level}/4_2_scan.odb"
arguments.config = arguments.config or f"flow/{arguments.level}/config.tcl"

results = []


def report(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item:14} {detail}")


def plain(name):
    return name.replace("\\", "")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


# ============================================================================
# Database and settings
# ============================================================================
try:
    settings = Settings(arguments.config)
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
except Exception as error:
    print(f"FAIL {'setup':14} cannot read the design or its settings: {error}")
    sys.exit(1)

macro_names = set(settings.items("design_macros"))
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in macro_names),
               key=lambda inst: natural_key(inst.getName()))
halo = int(round(settings.number("floorplan_halo") * dbu))


def check_utilization():
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * settings.number("floorplan_utilization")
    report(abs(utilization - target) <= UTILIZATION_MARGIN_PCT, "utilization",
           f"{utilization:.2f}% of the core in cells and macros, target {target:.0f}%"
           f" +/- {UTILIZATION_MARGIN_PCT:.0f}")


def check_aspect():
    aspect = core.dx() / core.dy()
    target = settings.number("floorplan_aspect")
    report(abs(aspect - target) <= ASPECT_MARGIN, "aspect",
           f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {aspect:.3f}:1,"
           f" target {target:.2f} +/- {ASPECT_MARGIN:.2f}")


def check_macros():
    report(len(srams) == 4, "macros", f"{len(srams)} bank SRAMs of {sorted(macro_names)}")
    middle = (core.yMin() + core.yMax()) / 2
    for inst in srams:
        box = inst.getBBox()
        north = (box.yMin() + box.yMax()) / 2 > middle
        wanted = settings.text("floorplan_north_orient" if north else "floorplan_south_orient")
        side = "north" if north else "south"
        report(inst.getOrient() == wanted, "orientation",
               f"{plain(inst.getName())} {side} {inst.getOrient()}, wanted {wanted}")
        edge_y = box.yMax() == core.yMax() if north else box.yMin() == core.yMin()
        edge_x = box.xMin() == core.xMin() or box.xMax() == core.xMax()
        report(edge_x and edge_y, "flush",
               f"{plain(inst.getName())} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})"
               f" against the core's {side} and side edges")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED"), "fixed",
               f"{plain(inst.getName())} {inst.getPlacementStatus()}")


def check_keepouts():
    for inst in srams:
        box = inst.getBBox()
        keepout = odb.Rect(max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                           min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
        covered = any(blockage.getBBox().xMin() <= keepout.xMin() and blockage.getBBox().yMin() <= keepout.yMin()
                      and blockage.getBBox().xMax() >= keepout.xMax() and blockage.getBBox().yMax() >= keepout.yMax()
                      for blockage in block.getBlockages())
        report(covered, "blockage", f"{plain(inst.getName())} placement blockage over the SRAM and"
               f" its {halo / dbu:.1f} um halo")
        rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
        report(not rows, "halo", f"{plain(inst.getName())} {len(rows)} rows within the halo")


def port_bits(name):
    return sorted((bterm for bterm in block.getBTerms()
                   if bterm.getName() == name or bterm.getName().startswith(name + "[")),
                  key=lambda bterm: natural_key(bterm.getName()))


def check_pins():
    south_srams = [inst for inst in srams if inst.getOrient() == settings.text("floorplan_south_orient")]
    heights = [inst.getBBox().yMax() - inst.getBBox().yMin() for inst in srams]
    band_bottom = core.yMin() + max(heights) + halo
    band_top = core.yMax() - max(heights) - halo
    gap = (min(inst.getBBox().xMax() for inst in south_srams) if south_srams else core.xMin(),
           max(inst.getBBox().xMin() for inst in south_srams) if south_srams else core.xMax())
    groups = [("west", name, settings.items("floorplan_side_layers"))
              for name in settings.items("floorplan_west_ports")]
    groups += [("east", name, settings.items("floorplan_side_layers"))
               for name in settings.items("floorplan_east_ports")]
    groups += [("south", name, settings.items("floorplan_south_layers"))
               for name in settings.items("floorplan_south_ports")]
    listed = set()
    for edge, name, layers in groups:
        bits = port_bits(name)
        wrong = []
        for bterm in bits:
            listed.add(bterm.getName())
            pins = list(bterm.getBPins())
            if not pins:
                wrong.append(f"{bterm.getName()} has no pin")
                continue
            for pin in pins:
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    center_x = (box.xMin() + box.xMax()) // 2
                    center_y = (box.yMin() + box.yMax()) // 2
                    on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                               "south": box.yMin() == die.yMin()}[edge]
                    if edge == "south":
                        inside = gap[0] <= center_x <= gap[1]
                    else:
                        inside = band_bottom <= center_y <= band_top
                    if layer not in layers or not on_edge or not inside:
                        wrong.append(f"{bterm.getName()} on {layer} at ({center_x / dbu:.2f},"
                                     f" {center_y / dbu:.2f})")
        where = "in the south SRAM gap" if edge == "south" else "within the band"
        report(bits and not wrong, "pins", f"{name}: {len(bits)} bits on the {edge} edge, {where},"
               f" on {'/'.join(layers)}" + (f"; wrong: {wrong[:4]}" if wrong else ""))
    others = sorted(bterm.getName() for bterm in block.getBTerms()
                    if bterm.getName() not in listed and bterm.getSigType() not in ("POWER", "GROUND"))
    report(not others, "pins", f"{len(others)} signal ports outside the listed groups {others[:4]}")


def check_pin_pairs():
    """East pins face the west pins of the next partition that they join."""
    if arguments.level != "tda_chan":
        return
    lane = len(port_bits("cell_out")) // 4
    pairs = [("pix_out", 0, "pix_in"), ("bc_out", 0, "bc_in"), ("cell_out", lane, "cell_in"),
             ("stat_in", 0, "stat_out")]
    for east_name, offset, west_name in pairs:
        east = port_bits(east_name)[offset:]
        west = port_bits(west_name)[:len(east)]
        apart = [f"{first.getName()}/{second.getName()}" for first, second in zip(east, west)
                 if not first.getBPins() or not second.getBPins()
                 or first.getBBox().yMin() != second.getBBox().yMin()]
        report(len(east) == len(west) and not apart, "pin pairs",
               f"{len(east)} {east_name} pins level with {west_name}" + (f"; apart: {apart[:3]}" if apart else ""))


def check_layers():
    signal_layers = settings.items("kit_signal_layers")
    route = settings.text("kit_route_layers").split("-")
    pin_layers = settings.items("floorplan_side_layers") + settings.items("floorplan_south_layers")
    report(route[-1] == signal_layers[-1] == "Metal5", "layers",
           f"signal routing on {'-'.join(route)}, signal layers up to {signal_layers[-1]}")
    report(set(pin_layers) <= set(signal_layers), "layers", f"pins on {sorted(set(pin_layers))}")
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getDB().getTech().getLayers()}
    limit = levels[signal_layers[-1]]
    high = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                if decoder.getLayer().getRoutingLevel() > limit:
                    high.add(net.getName())
    state = f"{routed} routed signal nets" if routed else "no signal net routed yet"
    report(not high, "layers", f"{state}, {len(high)} with wires above {signal_layers[-1]}")


# ============================================================================
# Scan chains
# ============================================================================
def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")


def sinks(net):
    """Input pins that a net reaches, through buffers and delay cells."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found.extend(sinks(output.getNet()))
        else:
            found.append(iterm)
    return found


def source_port(net):
    """The port that drives a net, through buffers and delay cells."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and is_buffer(iterm.getInst()):
            source = next(term for term in iterm.getInst().getITerms() if term.isInputSignal())
            return source_port(source.getNet()) if source.getNet() else None
    return None


def is_flop(inst):
    names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return inst.getMaster().isSequential() and {"CLK", "Q"} <= names


def check_chains():
    chains = int(settings.text("scan_chains"))
    latch_master = settings.text("kit_lockup_latch")
    enable = settings.text("scan_enable_port")
    flops = [inst for inst in block.getInsts() if is_flop(inst) and not inst.getName().startswith("spare_")]
    plain_flops = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SCD") is None]
    report(not plain_flops, "scan", f"{len(flops)} flops, {len(plain_flops)} without a scan input"
           + (f" {plain_flops[:3]}" if plain_flops else ""))

    on_chain = {}
    lengths = []
    for chain in range(chains):
        name_in = f"{settings.text('scan_in_port')}[{chain}]"
        name_out = f"{settings.text('scan_out_port')}[{chain}]"
        bterm = block.findBTerm(name_in)
        net = bterm.getNet() if bterm else None
        members = []
        problem = None
        latch = None
        while net is not None and problem is None:
            loads = [iterm for iterm in sinks(net)
                     if iterm.getMTerm().getName() == "SCD"
                     or (iterm.getInst().getMaster().getName() == latch_master and iterm.getMTerm().getName() == "D")]
            if len(loads) != 1:
                problem = f"{len(loads)} scan loads on net {net.getName()}"
                break
            inst = loads[0].getInst()
            if inst.getMaster().getName() == latch_master:
                latch = inst
                break
            if inst.getName() in on_chain:
                problem = f"{inst.getName()} is on chain {on_chain[inst.getName()]} already"
                break
            on_chain[inst.getName()] = chain
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        if net is None and problem is None:
            problem = "chain breaks off"
        if problem is None and latch is not None:
            output = latch.findITerm("Q").getNet()
            ports = [] if output is None else [term.getName() for term in output.getBTerms()]
            reset = latch.findITerm("RESET_B").getNet()
            tied = reset is not None and any(term.getInst().getMaster().getName() == settings.items("kit_tie_high")[0]
                                             for term in reset.getITerms() if term.isOutputSignal())
            same_clock = members and latch.findITerm("GATE_N").getNet() == members[-1].findITerm("CLK").getNet()
            if name_out not in ports:
                problem = f"lockup latch {latch.getName()} does not drive {name_out}"
            elif not tied:
                problem = f"lockup latch {latch.getName()} RESET_B is not tied high"
            elif not same_clock:
                problem = f"lockup latch {latch.getName()} is not on the last flop's clock"
        elif problem is None:
            problem = "no lockup latch at the end"
        lengths.append(len(members))
        report(problem is None, "scan", f"chain {chain}: {name_in} -> {len(members)} flops -> lockup latch"
               f" -> {name_out}" + (f"; {problem}" if problem else ""))

    tolerance = int(settings.text("scan_balance_tolerance"))
    spread = max(lengths) - min(lengths) if lengths else 0
    report(len(lengths) == chains and spread <= tolerance, "scan",
           f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops,"
           f" balanced within {tolerance}")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    report(not missing, "scan", f"{len(missing)} flops on no chain" + (f" {missing[:3]}" if missing else ""))

    disabled = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SCE") is not None
                and (inst.findITerm("SCE").getNet() is None or source_port(inst.findITerm("SCE").getNet()) != enable)]
    report(not disabled, "scan", f"{len(disabled)} scan enables not driven from {enable}")


def check_lanes():
    registers = {}
    for name in settings.items("floorplan_lane_inputs"):
        for bterm in port_bits(name):
            if bterm.getNet() is None:
                continue
            for iterm in sinks(bterm.getNet()):
                if iterm.getInst().getMaster().isSequential():
                    registers[iterm.getInst().getName()] = iterm.getInst()
    limit = core.xMin() + int(LANE_EDGE_UM * dbu)
    far = [name for name, inst in registers.items() if inst.getBBox().xMax() > limit]
    report(registers and not far, "lanes", f"{len(registers)} lane registers within {LANE_EDGE_UM:.0f} um"
           f" of the west core edge" + (f"; {len(far)} beyond, such as {far[:3]}" if far else ""))


def check_engines():
    pattern = settings.text("place_bank_pattern")
    middle_y = (core.yMin() + core.yMax()) // 2
    middle_x = (core.xMin() + core.xMax()) // 2
    for sram in srams:
        levels = plain(sram.getName()).split(".")
        prefixes = [".".join(levels[:depth]) for depth in range(1, len(levels))]
        engine = next((prefix for prefix in prefixes if fnmatch.fnmatchcase(prefix, pattern)), None)
        if engine is None:
            report(False, "engines", f"{plain(sram.getName())} lies in no instance named {pattern}")
            continue
        cells = [inst for inst in block.getInsts()
                 if plain(inst.getName()).startswith(engine + ".") and not inst.getMaster().isBlock()]
        if not cells:
            report(False, "engines", f"{engine} has no cells")
            continue
        x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in cells) // len(cells)
        y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in cells) // len(cells)
        box = sram.getBBox()
        west = box.xMin() < middle_x
        north = box.yMin() > middle_y
        inside = (x < middle_x) == west and (y > middle_y) == north
        report(inside, "engines", f"{engine}: {len(cells)} cells centred at ({x / dbu:.0f}, {y / dbu:.0f}),"
               f" in the {'north' if north else 'south'}{'west' if west else 'east'} quadrant of its SRAM")


def check_spares():
    pattern = settings.text("place_bank_pattern")
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_bank")]
    groups = {}
    for inst in spares:
        groups.setdefault(inst.getName().split("_")[1], []).append(inst)
    expected = len(settings.items("place_spare_cells")) + 2
    for sram in srams:
        levels = plain(sram.getName()).split(".")
        prefixes = [".".join(levels[:depth]) for depth in range(1, len(levels))]
        engine = next((prefix for prefix in prefixes if fnmatch.fnmatchcase(prefix, pattern)), None)
        report(engine is not None, "spares", f"{plain(sram.getName())} lies in a bank engine {pattern}")
    counts = {name: len(members) for name, members in groups.items()}
    report(len(groups) == len(srams) and all(count == expected for count in counts.values()), "spares",
           f"{len(groups)} spare groups of {expected} cells with their ties, {counts}")
    free = [inst.getName() for inst in spares if not inst.isDoNotTouch() and not inst.getMaster().isSequential()]
    report(not free, "spares", f"{len(free)} spare gates without dont_touch")


checks = [check_utilization, check_aspect, check_macros, check_keepouts, check_pins,
          check_pin_pairs, check_lanes, check_engines, check_layers, check_chains, check_spares]
for check in checks:
    try:
        check()
    except Exception:
        report(False, check.__name__.replace("check_", ""), "check could not run:\n"
               + traceback.format_exc())

failures = results.count(False)
print(f"{arguments.level}: {len(results) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
