# ============================================================================
# cost.py
# ECO cost in cells, wire and slack
# ============================================================================

import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--reports", required=True)
arguments = parser.parse_args()


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def census(block):
    unit = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        nets = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                            for iterm in inst.getITerms() if iterm.getNet() is not None))
        cells[inst.getName()] = (master.getName(), inst.getLocation(), nets,
                                 master.getWidth() * master.getHeight() / unit / unit, not master.isBlock())
    wires = {}
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            wires[net.getName()] = net.getWire().getLength() / unit
    return cells, wires


start_cells, start_wires = census(read(arguments.start))
eco_cells, eco_wires = census(read(arguments.eco))

added = sorted(set(eco_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(eco_cells))
moved = sorted(name for name in set(start_cells) & set(eco_cells)
               if start_cells[name][:2] != eco_cells[name][:2])
rewired = sorted(name for name in set(start_cells) & set(eco_cells)
                 if start_cells[name][2] != eco_cells[name][2])
spares = [name for name in rewired if name.startswith("spare_")]
rerouted = sorted(name for name in set(start_wires) | set(eco_wires)
                  if abs(start_wires.get(name, 0) - eco_wires.get(name, 0)) > 0.001)


def figures(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\w+)\s+(-?[\d.]+)$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


before = figures(f"{arguments.reports}/start.txt")
after = figures(f"{arguments.reports}/final.txt")

rows = [
    ("cells, fill aside", sum(1 for cell in start_cells.values() if cell[4]),
     sum(1 for cell in eco_cells.values() if cell[4])),
    ("cell area (um2)", round(sum(cell[3] for cell in start_cells.values() if cell[4]), 1),
     round(sum(cell[3] for cell in eco_cells.values() if cell[4]), 1)),
    ("signal wire (um)", round(sum(start_wires.values())), round(sum(eco_wires.values()))),
    ("setup WNS, slow (ns)", before["setup_worst_slow_ns"], after["setup_worst_slow_ns"]),
    ("hold WNS, fast (ns)", before["hold_worst_fast_ns"], after["hold_worst_fast_ns"]),
]
lines = ["ECO cost against the signed-off database", ""]
lines.append(f"{'figure':<24} {'signed off':>12} {'ECO':>12}")
for name, first, second in rows:
    lines.append(f"{name:<24} {first:>12} {second:>12}")
lines.append("")
lines.append(f"spares used        {len(spares)}")
lines.append(f"cells added        {len(added)}")
lines.append(f"cells removed      {len(removed)}")
lines.append(f"cells moved        {len(moved)}")
lines.append(f"cells rewired      {len(rewired)}")
lines.append(f"nets rerouted      {len(rerouted)}, wire "
             f"{sum(start_wires.get(name, 0) for name in rerouted):.0f} um before, "
             f"{sum(eco_wires.get(name, 0) for name in rerouted):.0f} um after")
for title, names in (("added", added), ("removed", removed), ("moved", moved)):
    for name in names:
        lines.append(f"  {title:<8} {name}")
with open(f"{arguments.reports}/cost.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
