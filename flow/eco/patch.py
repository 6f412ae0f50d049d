# ============================================================================
# patch.py
# Functional patch of the routed partition onto spare cells
# ============================================================================

import argparse
import itertools
import json
import math
import os
import re
import subprocess
import sys
from heapq import heappop, heappush

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, "flow/common")
import netlist as model
from settings import Settings

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--netlist", required=True, help="the new synthesized netlist as Yosys JSON")
parser.add_argument("--out", required=True, help="folder of the patch files")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--reach", type=float, default=400.0,
                    help="furthest distance in um from a group to a spare that it may take")
arguments = parser.parse_args()

settings = Settings("flow/tda_chan/config.tcl")
top = settings.text("design_name")
macros = set(settings.items("design_macros"))
held = {port: 0 for port in settings.items("design_scan_controls")}
ignored = [r"port:scan_(in|out)\[?\d*\]?"]
kit_lib = settings.text("kit_cell_lib(slow)")
os.makedirs(arguments.out, exist_ok=True)
log = open(os.path.join(arguments.out, "patch.txt"), "w")


def note(line=""):
    print(line)
    log.write(line + "\n")


# ============================================================================
# Netlists and changed points
# ============================================================================
cells = model.read_liberty(kit_lib)
new = model.read_json_netlist(arguments.netlist, cells, top, macros)
tech = Tech()
design = Design(tech)
design.readDb(arguments.db)
block = design.getBlock()
old = model.read_odb_netlist(block, cells)

differ, missing, agree = model.compare(old, new, arguments.seed, held, ignored)
note(f"Compare points: {agree} agree, {len(differ)} differ, {len(missing)} only in the new netlist")
for key in missing:
    note(f"  new         {key}")
if not differ and not missing:
    sys.exit("patch: the new netlist equals the database, nothing to patch")

# Registers of the new netlist that the database lacks. Their outputs are
# free variables of the same name in both netlists.
registers = sorted({key.rsplit("/", 1)[0] for key in missing})
for register in registers:
    if new.instances[register][0] not in cells or not cells[new.instances[register][0]].sequential:
        sys.exit(f"patch: {register} is new but not a register")
register_outputs = {}
for register in registers:
    master, pins = new.instances[register]
    for pin in cells[master].outputs:
        if pin in pins:
            register_outputs[f"{register}/{pin}"] = model.signature(f"{register}/{pin}", arguments.seed)

# ============================================================================
# Locations
# ============================================================================
unit = block.getDbUnitsPerMicron()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)


inst_by_name = {model.plain(inst.getName()): inst for inst in block.getInsts()}


def net_location(net):
    """Where a net of the database is driven."""
    if net in old.driver:
        return center(inst_by_name[old.nodes[old.driver[net]][3]])
    name = old.free.get(net, "")
    if "/" in name and name.rsplit("/", 1)[0] in inst_by_name:
        return center(inst_by_name[name.rsplit("/", 1)[0]])
    return None


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# Spare groups by name, with their unused cells
spare_name = re.compile(r"spare_([A-Za-z]+\d+)_(\d+)_(\w+)$")
groups = {}
spares = []
for inst in block.getInsts():
    match = spare_name.match(inst.getName())
    if not match:
        continue
    group = match.group(1)
    groups.setdefault(group, []).append(center(inst))
    used = any(iterm.getNet() is not None and not iterm.getNet().getName().startswith(f"spare_{group}_")
               for iterm in inst.getITerms()
               if iterm.getMTerm().getSigType() not in ("POWER", "GROUND", "CLOCK"))
    if not used:
        spares.append((inst, group))
group_center = {group: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
                for group, places in groups.items()}
if not group_center:
    sys.exit("patch: no spare groups in the database")


def nearest_group(place):
    return min(group_center, key=lambda group: distance(group_center[group], place))


# ============================================================================
# Rectification
# ============================================================================
# Each round takes the database net whose replacement by a two-input function
# of itself and one other signal mends the most differing points and breaks
# none. The other signal is a new register's output or, failing that, a net
# of the new netlist that the database lacks. Points that no replacement
# mends get the new netlist's whole cone instead.
mask = model.MASK
values = old.values
new_values = new.values
target = {key: new.point_value(key) for key in new.points}
operations = {
    "and":  lambda net, flag: net & flag,
    "andn": lambda net, flag: net & (mask ^ flag),
    "or":   lambda net, flag: net | flag,
    "orn":  lambda net, flag: net | (mask ^ flag),
}
preference = {"and": 0, "andn": 1, "or": 2, "orn": 3}
expressions = {"and": "{0} & {1}", "andn": "{0} & ~{1}", "or": "{0} | {1}", "orn": "{0} | ~{1}"}


def propagate(start, value):
    delta = {start: value}
    queue = []
    for node, _ in old.loads.get(start, []):
        heappush(queue, (old.rank[node], node))
    done = set()
    while queue:
        _, node = heappop(queue)
        if node in done:
            continue
        done.add(node)
        out, function, inputs = old.nodes[node][:3]
        result = function(mask, [delta.get(net, values[net]) for net in inputs])
        if result != values[out]:
            delta[out] = result
            for load, _ in old.loads.get(out, []):
                heappush(queue, (old.rank[load], load))
    return delta


def judge(delta, open_points):
    keys = {key for net in delta for key in old.point_loads.get(net, [])}
    mended = []
    broken = []
    for key in keys:
        function, nets, _ = old.points[key]
        if function is None:
            result = delta.get(nets[0], values[nets[0]])
        else:
            result = function(mask, [delta.get(net, values[net]) for net in nets])
        if key in open_points:
            if result == target[key]:
                mended.append(key)
        elif key in target and result != target[key]:
            broken.append(key)
    return mended, broken


port_nets = {old.net(bterm.getNet().getName()) for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getNet().getName() in old.net_index}

# Functions that a replacement may combine with a net: the new registers, and
# failing those, nets of the new netlist that the database lacks, each with
# the number of cells that its cone needs.
old_signatures = set(values)
new_nets = new.fanin({net for key in differ for net in new.points[key][1]})
cone_cost = {}


def cost(bit):
    if bit not in cone_cost:
        cone_cost[bit] = 0
        if bit in new.driver and new_values[bit] not in old_signatures and \
                new.free.get(bit) not in register_outputs:
            cone_cost[bit] = 1 + sum(cost(net) for net in new.nodes[new.driver[bit]][2])
    return cone_cost[bit]


derived = sorted((cost(bit), bit) for bit in new_nets
                 if bit in new.driver and new_values[bit] not in old_signatures)
flag_sets = [{output: (value, ("register", output.rsplit("/", 1)[0]), 0)
              for output, value in register_outputs.items()},
             {f"net:{new.net_names[bit]}": (new_values[bit], ("new", bit), size)
              for size, bit in derived[:64] if size <= 16}]

replacements = []
open_points = set(differ)
while open_points:
    candidates = old.fanin({net for key in open_points for net in old.points[key][1]})
    best = None
    for flags in flag_sets:
        for net in sorted(candidates):
            if net in port_nets or net in old.constants or \
                    not (old.loads.get(net) or old.point_loads.get(net)):
                continue
            place = net_location(net)
            if place is None:
                continue
            for flag, (flag_value, _, size) in flags.items():
                for operation, function in operations.items():
                    result = function(values[net], flag_value)
                    if result == values[net]:
                        continue
                    mended, broken = judge(propagate(net, result), open_points)
                    if not mended or broken:
                        continue
                    rank = (-len(mended), size, preference[operation],
                            min(distance(place, spot) for spot in group_center.values()))
                    if best is None or rank < best[0]:
                        best = (rank, net, flag, operation, mended, flags[flag])
        if best is not None:
            break
    if best is None:
        break
    _, net, flag, operation, mended, (flag_value, source, _) = best
    replacements.append((net, flag, source, operation, sorted(mended)))
    delta = propagate(net, operations[operation](values[net], flag_value))
    open_points -= set(mended)

    # The replaced net's loads now read the new function
    values = list(values)
    for changed, value in delta.items():
        if changed != net:
            values[changed] = value
    replaced = len(old.net_names)
    old.net_names.append(f"{old.net_names[net]}:{operation}")
    values.append(delta[net])
    for node, position in old.loads.get(net, []):
        old.nodes[node][2][position] = replaced
    old.loads[replaced] = old.loads.pop(net, [])
    for key in old.point_loads.get(net, []):
        old.points[key][1][old.points[key][1].index(net)] = replaced
    old.point_loads[replaced] = old.point_loads.pop(net, [])
    old.values = values
    note(f"Replace {old.net_names[net]} by {expressions[operation].format(old.net_names[net], flag)}:"
         f" {len(mended)} points mended")

if open_points:
    note(f"{len(open_points)} points need the new netlist's cone")

# ============================================================================
# Cones of the new netlist
# ============================================================================
# A reference is ("old", net), ("register", name), ("constant", value) or
# ("node", index) of a copied cell.
signature_index = {}
for net, value in enumerate(old.values):
    signature_index.setdefault(value, []).append(net)
cone_nodes = []

# Nets behind a replaced net are not reused, since a cone that read one of
# them would close a loop through the replacement
downstream = set()
stack = list(range(len(old.net_index), len(old.net_names)))
while stack:
    net = stack.pop()
    for node, _ in old.loads.get(net, []):
        out = old.nodes[node][0]
        if out not in downstream:
            downstream.add(out)
            stack.append(out)


def reuse(value, place):
    """The database net nearest to place that carries this function."""
    found = [net for net in signature_index.get(value, [])
             if net_location(net) is not None and net not in old.constants and net not in downstream]
    if not found:
        return None
    return min(found, key=lambda net: distance(net_location(net), place))


def realize(bit, place, made):
    """A reference that carries new netlist net bit, copying cells where the
    database has no such net."""
    if bit in made:
        return made[bit]
    name = new.free.get(bit, "")
    if name in register_outputs:
        made[bit] = ("register", name.rsplit("/", 1)[0])
    elif bit in new.constants:
        made[bit] = ("constant", new.constants[bit])
    elif reuse(new_values[bit], place) is not None:
        made[bit] = ("old", reuse(new_values[bit], place))
    elif bit not in new.driver:
        sys.exit(f"patch: new net {new.net_names[bit]} has no equal in the database and no driver")
    else:
        _, _, inputs, owner, pin, used = new.nodes[new.driver[bit]]
        references = [realize(net, place, made) for net in inputs]
        cone_nodes.append((new.instances[owner][0], pin, list(zip(used, references))))
        made[bit] = ("node", len(cone_nodes) - 1)
    return made[bit]


cone_outputs = []

# Points left open: the point's pins move to a copy of the new cone
for key in sorted(open_points):
    owner, pin = key.rsplit("/", 1)
    _, nets, pins = new.points[key]
    place = center(inst_by_name[owner])
    for net, name in zip(nets, pins):
        cone_outputs.append({"kind": "pin", "instance": owner, "pin": name,
                             "reference": realize(net, place, {}), "place": place})

# Functions of the new netlist that replacements combine with their nets
for net, flag, source, operation, mended in replacements:
    if source[0] == "new" and not any(output.get("flag") == flag for output in cone_outputs):
        place = net_location(net)
        cone_outputs.append({"kind": "flag", "flag": flag, "reference": realize(source[1], place, {}),
                             "place": place})

# New registers on the spare flop nearest to the nets that they change
spare_flops = [inst for inst, _ in spares if inst.getMaster().isSequential()]
register_spares = {}
for register in registers:
    places = [net_location(net) for net, _, source, _, _ in replacements if source == ("register", register)]
    if not places:
        places = [output["place"] for output in cone_outputs]
    spot = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    master, pins = new.instances[register]
    candidates = [inst for inst in spare_flops if inst.getMaster().getName() in cells
                  and cells[inst.getMaster().getName()].next_state == cells[master].next_state
                  and cells[inst.getMaster().getName()].clear == cells[master].clear]
    if not candidates:
        sys.exit(f"patch: no spare flop left for {register}")
    spare = min(candidates, key=lambda inst: distance(center(inst), spot))
    spare_flops.remove(spare)
    register_spares[register] = spare
    if new.free.get(pins.get("CLK")) != f"port:{settings.text('design_clock')}":
        sys.exit(f"patch: {register} is not clocked by {settings.text('design_clock')}")
    state = " ".join(filter(None, [cells[master].next_state, cells[master].clear]))
    for pin, net in sorted(pins.items()):
        if pin in cells[master].inputs and re.search(r"\b%s\b" % pin, state):
            cone_outputs.append({"kind": "register", "instance": register, "pin": pin,
                                 "reference": realize(net, center(spare), {}),
                                 "place": center(spare)})

# ============================================================================
# Spare pool
# ============================================================================
pool = [inst for inst, _ in spares if not inst.getMaster().isSequential()]
patch_cells = []


def take(master, place, free):
    choices = [inst for inst in free if inst.getMaster().getName() == master
               and distance(center(inst), place) <= arguments.reach]
    if not choices:
        return None
    spare = min(choices, key=lambda inst: distance(center(inst), place))
    free.remove(spare)
    return spare


def add_cell(master, pins, place, role):
    spare = take(master, place, pool)
    patch_cells.append({"spare": spare, "master": master, "pins": pins, "place": place, "role": role})


# ============================================================================
# Cones onto the spare masters
# ============================================================================
# ABC maps the copied cones onto the spare cells' masters. Every subset of
# those masters is tried, and the one that leaves the fewest cells without a
# spare within reach is kept. ABC refuses a library without a buffer, so the
# kit's buffer is offered too, and any that it places is an added cell.
spare_masters = sorted({name for name in settings.items("place_spare_cells") if not cells[name].sequential})
inverters = [name for name in spare_masters if cells[name].outputs and
             list(cells[name].outputs.values())[0].replace(" ", "") in ("!(A)", "!A", "A'")]
logic_masters = [name for name, cell in cells.items() if cell.outputs and not cell.sequential]
cone_inputs = {}


def input_name(reference):
    if reference not in cone_inputs:
        cone_inputs[reference] = f"i{len(cone_inputs)}"
    return cone_inputs[reference]


def wire(reference):
    kind, value = reference
    if kind == "node":
        return f"w{value}"
    if kind == "constant":
        return "1'b1" if value else "1'b0"
    return input_name(reference)


def map_cones(allowed, source):
    script = os.path.join(arguments.out, "mapping.ys")
    result = os.path.join(arguments.out, "mapping.json")
    dont_use = " ".join(f"-dont_use {master}" for master in logic_masters if master not in allowed)
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {kit_lib}\n"
                     f"read_verilog {source}\n"
                     "hierarchy -top eco_cone\n"
                     "flatten\n"
                     "synth -top eco_cone -run coarse\n"
                     "opt -full\n"
                     "techmap\n"
                     "opt -fast\n"
                     f"abc -liberty {kit_lib} {dont_use}\n"
                     "opt_clean -purge\n"
                     f"write_json {result}\n")
    run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if run.returncode != 0:
        return None
    with open(result) as handle:
        return json.load(handle)["modules"]["eco_cone"]


def cone_places(mapped):
    """Each mapped cell goes with the first output that it serves."""
    driver = {}
    for name, entry in mapped["cells"].items():
        for pin, bits in entry["connections"].items():
            if pin in cells[entry["type"]].outputs:
                driver[bits[0]] = name
    places = {}
    for index, output in enumerate(cone_outputs):
        stack = [mapped["ports"][f"o{index}"]["bits"][0]]
        while stack:
            name = driver.get(stack.pop())
            if name is None or name in places:
                continue
            places[name] = output["place"]
            entry = mapped["cells"][name]
            stack.extend(bits[0] for pin, bits in entry["connections"].items()
                         if pin in cells[entry["type"]].inputs)
    return places


mapped = None
if cone_outputs:
    body = []
    for index, (master, pin, connections) in enumerate(cone_nodes):
        pins = ", ".join([f".{name}({wire(ref)})" for name, ref in connections] + [f".{pin}(w{index})"])
        body.append(f"  {master} c{index} ({pins});")
    for index, output in enumerate(cone_outputs):
        body.append(f"  assign o{index} = {wire(output['reference'])};")
    inputs = sorted(cone_inputs.values(), key=lambda name: int(name[1:]))
    outputs = [f"o{index}" for index in range(len(cone_outputs))]
    verilog = [f"module eco_cone ({', '.join(inputs + outputs)});"]
    verilog += [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs]
    verilog += [f"  wire w{index};" for index in range(len(cone_nodes))] + body + ["endmodule"]
    source = os.path.join(arguments.out, "cone.v")
    with open(source, "w") as handle:
        handle.write("\n".join(verilog) + "\n")

    trials = []
    optional = [master for master in spare_masters if master not in inverters]
    for count in range(len(optional), 0, -1):
        for subset in itertools.combinations(optional, count):
            allowed = set(subset) | set(inverters) | {settings.text("kit_buffer")}
            trial = map_cones(allowed, source)
            if trial is None:
                continue
            places = cone_places(trial)
            free = list(pool)
            added = sum(1 for name, entry in trial["cells"].items()
                        if take(entry["type"], places.get(name, (0, 0)), free) is None)
            trials.append(((added, len(trial["cells"])), sorted(allowed)))
    if not trials:
        sys.exit("patch: no subset of the spare masters maps the cones")
    (added, total), allowed = min(trials)
    mapped = map_cones(set(allowed), source)
    places = cone_places(mapped)
    note(f"Cones on {', '.join(allowed)}: {total} cells, {added} without a spare")

    # Mapped cells into patch cells, with references by bit
    bit_reference = {}
    reference_of = {name: reference for reference, name in cone_inputs.items()}
    for name, entry in mapped["ports"].items():
        if entry["direction"] == "input":
            bit_reference[entry["bits"][0]] = reference_of[name]
    for name in sorted(mapped["cells"]):
        entry = mapped["cells"][name]
        pins = {}
        for pin, bits in entry["connections"].items():
            bit = bits[0]
            if bit in ("0", "1"):
                pins[pin] = ("tie", int(bit))
            else:
                pins[pin] = bit_reference.get(bit, ("wire", f"cone{bit}"))
        add_cell(entry["type"], pins, places.get(name, cone_outputs[0]["place"]), "cone")
    for index, output in enumerate(cone_outputs):
        bit = mapped["ports"][f"o{index}"]["bits"][0]
        if bit in ("0", "1"):
            output["net"] = ("tie", int(bit))
        else:
            output["net"] = bit_reference.get(bit, ("wire", f"cone{bit}"))

# ============================================================================
# Replacements onto the spare masters
# ============================================================================
# Each replacement of net n by a function of n and a register F has a few
# implementations on the spare masters, tied inputs included. The first one
# that spares within reach can build is taken, else the smallest with added
# cells. ~F is one inverter for each group, ~n an inverter of its own.
implementations = {
    "andn": [[("sg13g2_mux2_2", {"A0": "n", "A1": 0, "S": "F", "X": "out"})],
             [("sg13g2_and2_2", {"A": "n", "B": "~F", "X": "out"})],
             [("sg13g2_inv_2", {"A": "n", "Y": "~n"}), ("sg13g2_nor2_2", {"A": "~n", "B": "F", "Y": "out"})],
             [("sg13g2_inv_2", {"A": "n", "Y": "~n"}),
              ("sg13g2_a21oi_1", {"A1": 1, "A2": "~n", "B1": "F", "Y": "out"})],
             [("sg13g2_inv_2", {"A": "n", "Y": "~n"}),
              ("sg13g2_o21ai_1", {"A1": "~n", "A2": "F", "B1": 1, "Y": "out"})]],
    "and":  [[("sg13g2_and2_2", {"A": "n", "B": "F", "X": "out"})],
             [("sg13g2_mux2_2", {"A0": 0, "A1": "n", "S": "F", "X": "out"})],
             [("sg13g2_inv_2", {"A": "n", "Y": "~n"}), ("sg13g2_nor2_2", {"A": "~n", "B": "~F", "Y": "out"})]],
    "or":   [[("sg13g2_mux2_2", {"A0": "n", "A1": 1, "S": "F", "X": "out"})],
             [("sg13g2_inv_2", {"A": "n", "Y": "~n"}), ("sg13g2_nand2_2", {"A": "~n", "B": "~F", "Y": "out"})],
             [("sg13g2_inv_2", {"A": "n", "Y": "~n"}),
              ("sg13g2_o21ai_1", {"A1": "~n", "A2": 0, "B1": "~F", "Y": "out"})]],
    "orn":  [[("sg13g2_mux2_2", {"A0": 1, "A1": "n", "S": "F", "X": "out"})],
             [("sg13g2_inv_2", {"A": "n", "Y": "~n"}), ("sg13g2_nand2_2", {"A": "~n", "B": "F", "Y": "out"})]],
}

# Every implementation is checked against its function on the cells' models
for operation, choices in implementations.items():
    for choice in choices:
        signals = {"n": model.signature("n", 0), "F": model.signature("F", 0), 0: 0, 1: mask}
        signals["~F"] = mask ^ signals["F"]
        for master, pins in choice:
            cell = cells[master]
            output = next(pin for pin in pins if pin in cell.outputs)
            used = [pin for pin in cell.inputs if re.search(r"\b%s\b" % pin, cell.outputs[output])]
            function = model.compile_function(cell.outputs[output], used)
            signals[pins[output]] = function(mask, [signals[pins[pin]] for pin in used])
        if signals["out"] != operations[operation](signals["n"], signals["F"]):
            sys.exit(f"patch: an implementation of {operation} computes another function")

group_inverters = {}
flag_nets = {output["flag"]: output["net"] for output in cone_outputs if output["kind"] == "flag"}
for index, (net, flag, source, operation, mended) in enumerate(replacements):
    place = net_location(net)
    group = nearest_group(place)
    flag_reference = source if source[0] == "register" else flag_nets[flag]
    best = None
    for choice in implementations[operation]:
        free = list(pool)
        needs = [master for master, _ in choice]
        if any(pins.get(pin) == "~F" for _, pins in choice for pin in pins) and \
                (group, flag) not in group_inverters:
            needs.append(inverters[0])
        missing_spares = sum(1 for master in needs if take(master, place, free) is None)
        rank = (missing_spares, len(needs))
        if best is None or rank < best[0]:
            best = (rank, choice)
        if not missing_spares:
            break
    _, choice = best
    local = {"n": ("old", net), "F": flag_reference, "out": ("wire", f"replace{index}"),
             "~n": ("wire", f"invert{index}"), 0: ("tie", 0), 1: ("tie", 1)}
    if any(pins.get(pin) == "~F" for _, pins in choice for pin in pins):
        if (group, flag) not in group_inverters:
            group_inverters[(group, flag)] = ("wire", f"inverted_{group}_{len(group_inverters)}")
            add_cell(inverters[0], {"A": flag_reference, "Y": group_inverters[(group, flag)]},
                     place, "replace")
        local["~F"] = group_inverters[(group, flag)]
    for master, pins in choice:
        add_cell(master, {pin: local[value] for pin, value in pins.items()}, place, "replace")

# ============================================================================
# Database edits
# ============================================================================
# The edits are written as OpenDB commands, which the routing step runs after
# it has started incremental global routing.
commands = []
touched = set()
wire_nets = {}


def quoted(text):
    if re.search(r"[{}\s]", text):
        sys.exit(f"patch: name {text} cannot be quoted")
    return "{" + text + "}"


register_nets = {}
for register in registers:
    master, pins = new.instances[register]
    output_pin = next(pin for pin in cells[master].outputs if pin in pins)
    register_nets[register] = model.escaped(new.net_names[pins[output_pin]])
    commands.append(f"odb::dbNet_create $block {quoted(register_nets[register])}")
    touched.add(register_nets[register])


def net_name(reference, group):
    kind, value = reference
    if kind == "old":
        return old.net_names[value]
    if kind == "register":
        return register_nets[value]
    if kind == "tie":
        return f"spare_{group}_{'high' if value else 'low'}"
    if value not in wire_nets:
        wire_nets[value] = f"eco_net_{len(wire_nets)}"
        commands.append(f"odb::dbNet_create $block {quoted(wire_nets[value])}")
    return wire_nets[value]


added_count = 0
for cell in patch_cells:
    if cell["spare"] is not None:
        cell["name"] = cell["spare"].getName()
        cell["group"] = spare_name.match(cell["name"]).group(1)
        commands.append(f"eco_release {quoted(cell['name'])}")
    else:
        cell["group"] = nearest_group(cell["place"])
        cell["name"] = f"eco_{cell['group']}_{added_count}_{cell['master']}"
        added_count += 1
        x, y = group_center[cell["group"]]
        commands.append(f"eco_add {quoted(cell['name'])} {cell['master']} {round(x * unit)} {round(y * unit)}")
for cell in patch_cells:
    for pin, reference in sorted(cell["pins"].items()):
        name = net_name(reference, cell["group"])
        commands.append(f"eco_connect {quoted(cell['name'])} {pin} {quoted(name)}")
        touched.add(name)

# Replaced nets hand their loads over to the replacement
for index, (net, flag, source, operation, mended) in enumerate(replacements):
    original = old.net_names[net]
    replacement = net_name(("wire", f"replace{index}"), None)
    keep = sorted(f"{cell['name']}/{pin}" for cell in patch_cells
                  for pin, reference in cell["pins"].items() if reference == ("old", net))
    commands.append(f"eco_move_loads {quoted(original)} {quoted(replacement)} "
                    f"{{{' '.join(quoted(name) for name in keep)}}}")
    touched.update([original, replacement])

# Open points and register inputs take the cones' outputs
for output in cone_outputs:
    if output["kind"] == "flag":
        continue
    if output["kind"] == "pin":
        instance = inst_by_name[output["instance"]]
        group = nearest_group(center(instance))
        name = net_name(output["net"], group)
        commands.append(f"eco_connect {quoted(instance.getName())} {output['pin']} {quoted(name)}")
    else:
        spare = register_spares[output["instance"]]
        name = net_name(output["net"], spare_name.match(spare.getName()).group(1))
        commands.append(f"eco_connect {quoted(spare.getName())} {output['pin']} {quoted(name)}")
    touched.add(name)
for register, spare in register_spares.items():
    commands.append(f"eco_release {quoted(spare.getName())}")
    commands.append(f"eco_connect {quoted(spare.getName())} Q {quoted(register_nets[register])}")
    commands.append(f"eco_rename {quoted(spare.getName())} {quoted(model.escaped(register))}")

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------
# Cells whose outputs lose every load to the moved pins are removed, with the
# antenna diodes on their nets, back through their cones.
moved = {(output["instance"], output["pin"]) for output in cone_outputs if output["kind"] == "pin"}
kept_nets = {old.net_names[reference[1]] for cell in patch_cells
             for reference in cell["pins"].values() if reference[0] == "old"}
kept_nets |= {old.net_names[net] for net, _, _, _, _ in replacements}
removed = []
candidates = set()
for instance, pin in moved:
    net = inst_by_name[instance].findITerm(pin).getNet()
    if net is not None:
        candidates.add(net.getName())
while candidates:
    name = candidates.pop()
    net = block.findNet(name)
    if name in kept_nets or net is None or net.getBTerms():
        continue
    driver = None
    alive = False
    diodes = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        key = (model.plain(inst.getName()), iterm.getMTerm().getName())
        if inst.getName() in removed or key in moved:
            continue
        if iterm.isOutputSignal():
            driver = inst
        elif not any(other.isOutputSignal() for other in inst.getITerms()):
            diodes.append(inst)
        else:
            alive = True
    if alive or driver is None or driver.getMaster().isSequential() or driver.getMaster().isBlock() \
            or spare_name.match(driver.getName()):
        continue
    if any(other.isOutputSignal() and other.getNet() is not None and other.getNet().getName() != name
           for other in driver.getITerms()):
        continue
    for inst in diodes + [driver]:
        if inst.getName() not in removed:
            removed.append(inst.getName())
            commands.append(f"eco_remove {quoted(inst.getName())}")
    commands.append(f"eco_remove_net {quoted(name)}")
    touched.discard(name)
    for iterm in driver.getITerms():
        if not iterm.isOutputSignal() and iterm.getNet() is not None and \
                iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            candidates.add(iterm.getNet().getName())

with open(os.path.join(arguments.out, "patch.tcl"), "w") as handle:
    handle.write("# Generated by flow/eco/patch.py from the new netlist; do not edit\n")
    handle.write("\n".join(commands) + "\n")
    handle.write(f"set eco_touched_nets {{{' '.join(quoted(name) for name in sorted(touched))}}}\n")

# ============================================================================
# Report
# ============================================================================
note()
note("Patch cells")
note(f"  {'cell':<40} {'master':<18} {'source':<7} {'group':<7} role")
for cell in sorted(patch_cells, key=lambda cell: cell["name"]):
    source = "spare" if cell["spare"] is not None else "added"
    note(f"  {cell['name']:<40} {cell['master']:<18} {source:<7} {cell['group']:<7} {cell['role']}")
for register, spare in register_spares.items():
    note(f"  {spare.getName():<40} {spare.getMaster().getName():<18} {'spare':<7} "
         f"{spare_name.match(spare.getName()).group(1):<7} register {register}")
spares_used = sum(1 for cell in patch_cells if cell["spare"] is not None) + len(register_spares)
added_cells = [cell["name"] for cell in patch_cells if cell["spare"] is None]
note()
note(f"Spares used {spares_used}, cells added {len(added_cells)}, cells removed {len(removed)}, "
     f"nets touched {len(touched)}")
for name in removed:
    note(f"  removed     {name}")
if added_cells:
    note("The spares within reach do not serve the patch, so the added cells need a placement ECO")
summary = {"spares_used": spares_used, "added": added_cells, "removed": removed, "touched": len(touched),
           "replacements": len(replacements), "cones": len(open_points),
           "registers": {register: spare.getName() for register, spare in register_spares.items()}}
with open(os.path.join(arguments.out, "patch.json"), "w") as handle:
    json.dump(summary, handle, indent=2)
