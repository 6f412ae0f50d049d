# ============================================================================
# scan.py
# Scan chain stitching by location, lockup latch at each end
# ============================================================================

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow/common")
from settings import Settings

level = os.environ["LEVEL"]
settings = Settings(f"flow/{level}/config.tcl")
source_db, target_db = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source_db)
block = design.getBlock()
database = block.getDataBase()
chains = int(settings.text("scan_chains"))
band_height = 8 * block.getRows()[0].getSite().getHeight()


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


def port_net(port):
    bterm = block.findBTerm(port)
    if bterm is None:
        sys.exit(f"scan: no port {port}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, port)
        bterm.connect(net)
    return net


def is_scan_flop(inst):
    names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return {"SCD", "SCE"} <= names and not inst.getName().startswith("spare_")


def serpentine(flops, upward):
    """Flops in bands of eight rows, alternating direction band by band."""
    bands = {}
    for inst in flops:
        bands.setdefault(center(inst)[1] // band_height, []).append(inst)
    order = []
    for turn, band in enumerate(sorted(bands, reverse=not upward)):
        members = sorted(bands[band], key=lambda inst: (center(inst)[0], inst.getName()))
        order.extend(members if turn % 2 == 0 else members[::-1])
    return order


# ============================================================================
# Clock domains
# ============================================================================
def clock_port(inst):
    """Clock port that a flop's clock pin traces back to, through clock gates
    and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = next((iterm for iterm in driver.getInst().getITerms()
                       if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")), None)
        net = None if source is None else source.getNet()
    return None


def partition_chain_length(path, partition_chains):
    """Flops on one chain of the hardened partition, from its own database."""
    partition_db = odb.dbDatabase.create()
    odb.read_db(partition_db, path)
    count = sum(1 for inst in partition_db.getChip().getBlock().getInsts() if is_scan_flop(inst))
    return count // partition_chains


# ============================================================================
# Chains
# ============================================================================
# The flops are split west to east into equal strips, one chain each. A chain
# runs north through the west half of its strip and back south through the
# east half, so that both ends lie near the scan pins on the south edge.
flops = sorted((inst for inst in block.getInsts() if is_scan_flop(inst)),
               key=lambda inst: (center(inst)[0], inst.getName()))
if len(flops) < chains:
    sys.exit(f"scan: {len(flops)} scan flops for {chains} chains")

# Where chains are given a clock each, a chain holds flops of that clock
# alone. The first chains of a level with partitions also run through the
# partitions' chains of the same number, west to east, so the top's share of
# those chains is cut by the partitions' length and they take the eastern
# strips of their clock, nearest the first partition.
strips = [[] for _ in range(chains)]
partition_chains = 0
partitions = []
through = 0
if "scan_chain_clocks" in settings:
    chain_clocks = settings.items("scan_chain_clocks")
    if len(chain_clocks) != chains:
        sys.exit(f"scan: {len(chain_clocks)} chain clocks for {chains} chains")
    if "scan_partition_chains" in settings:
        partition_chains = int(settings.text("scan_partition_chains"))
        partitions = [block.findInst(name) for name in settings.items("design_partitions")]
        if None in partitions:
            sys.exit(f"scan: partitions {settings.items('design_partitions')} not all found")
        through = len(partitions) * partition_chain_length(settings.text("scan_partition_db"), partition_chains)

    domains = {}
    for inst in flops:
        domains.setdefault(clock_port(inst), []).append(inst)
    unknown = set(domains) - set(chain_clocks)
    if unknown:
        sys.exit(f"scan: flops on clocks without a chain: {sorted(map(str, unknown))}")

    for clock, members in domains.items():
        numbers = [chain for chain, name in enumerate(chain_clocks) if name == clock]
        shared = [chain for chain in numbers if chain < partition_chains]
        own = [chain for chain in numbers if chain >= partition_chains]
        target = (len(members) + len(shared) * through) / len(numbers)
        counts = {chain: max(0, int(round(target - through))) for chain in shared}
        rest = len(members) - sum(counts.values())
        if own:
            for index, chain in enumerate(own):
                counts[chain] = rest * (index + 1) // len(own) - rest * index // len(own)
        else:
            counts[shared[-1]] += rest
        first = 0
        for chain in own + shared:
            strips[chain] = members[first:first + counts[chain]]
            first += counts[chain]
else:
    for chain in range(chains):
        strips[chain] = flops[chain * len(flops) // chains:(chain + 1) * len(flops) // chains]

# A synchronizer's first stage feeds its second stage and nothing else, so the
# second stage follows it directly on the chain.
followers = {}
if "scan_sync_first_stages" in settings:
    pattern = settings.text("scan_sync_first_stages")
    for inst in flops:
        if not fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern):
            continue
        net = inst.findITerm("Q").getNet()
        loads = [] if net is None else [iterm.getInst() for iterm in net.getITerms()
                                         if iterm.getMTerm().getName() == "D" and is_scan_flop(iterm.getInst())]
        if len(loads) != 1:
            sys.exit(f"scan: synchronizer stage {inst.getName()} feeds {len(loads)} flops")
        followers[inst.getName()] = loads[0]
moved = {inst.getName() for inst in followers.values()}

enable = port_net(settings.text("scan_enable_port"))
lockup = database.findMaster(settings.text("kit_lockup_latch"))
tie_cell, tie_pin = settings.items("kit_tie_high")
report = []


def add_lockup(chain, last, previous):
    """Lockup latch, open while the clock is low, after the chain's last flop."""
    latch = odb.dbInst_create(block, lockup, f"scan_lockup_{chain}")
    latch.findITerm("D").connect(previous)
    latch.findITerm("GATE_N").connect(last.findITerm("CLK").getNet())
    tie = odb.dbInst_create(block, database.findMaster(tie_cell), f"scan_lockup_{chain}_tie")
    reset_net = odb.dbNet_create(block, f"scan_lockup_{chain}_reset_b")
    tie.findITerm(tie_pin).connect(reset_net)
    latch.findITerm("RESET_B").connect(reset_net)
    box = last.getBBox()
    for inst in (latch, tie):
        inst.setLocation(box.xMin(), box.yMin())
        inst.setPlacementStatus("PLACED")
    return latch.findITerm("Q")


def free_port(port):
    """The RTL ties the scan output low; the tie cell is taken off its net."""
    output = port_net(port)
    for iterm in list(output.getITerms()):
        if iterm.getIoType() == "OUTPUT":
            tied = iterm.getInst()
            iterm.disconnect()
            if all(other.getNet() is None for other in tied.getITerms()
                   if other.getMTerm().getSigType() not in ("POWER", "GROUND")):
                odb.dbInst_destroy(tied)
    return output


end_lockup = settings.text("scan_end_lockup") != "0" if "scan_end_lockup" in settings else True

for chain in range(chains):
    strip = [inst for inst in strips[chain] if inst.getName() not in moved]
    half = len(strip) // 2
    order = []
    for inst in serpentine(strip[:half], True) + serpentine(strip[half:], False):
        order.append(inst)
        while inst.getName() in followers:
            inst = followers[inst.getName()]
            order.append(inst)

    scan_in = port_net(f"{settings.text('scan_in_port')}[{chain}]")
    previous = scan_in
    for inst in order:
        inst.findITerm("SCE").connect(enable)
        inst.findITerm("SCD").connect(previous)
        previous = net_of(inst.findITerm("Q"), f"scan_{chain}_{inst.getName()}_q")

    # A chain through the partitions enters the first one after its own flops
    # and leaves the last one at the scan output. The partitions are joined to
    # each other in the netlist already.
    if chain < partition_chains:
        entry = partitions[0].findITerm(f"{settings.text('scan_in_port')}[{chain}]")
        entry.disconnect()
        if order:
            entry.connect(net_of(add_lockup(chain, order[-1], previous), f"scan_{chain}_lockup_q"))
        else:
            entry.connect(scan_in)
        output = free_port(f"{settings.text('scan_out_port')}[{chain}]")
        exit_pin = partitions[-1].findITerm(f"{settings.text('scan_out_port')}[{chain}]")
        if exit_pin.getNet() is not None:
            link = exit_pin.getNet()
            exit_pin.disconnect()
            if not link.getITerms() and not link.getBTerms():
                odb.dbNet_destroy(link)
        exit_pin.connect(output)
    elif end_lockup:
        output = free_port(f"{settings.text('scan_out_port')}[{chain}]")
        add_lockup(chain, order[-1], previous).connect(output)
    else:
        # Without a latch the scan output joins the last flop's output net
        output = free_port(f"{settings.text('scan_out_port')}[{chain}]")
        bterm = output.getBTerms()[0]
        bterm.disconnect()
        if not output.getITerms():
            odb.dbNet_destroy(output)
        bterm.connect(previous)

    names = (f"first {order[0].getName()}  last {order[-1].getName()}" if order else "no own flops")
    through_text = f"  then {len(partitions)} partitions" if chain < partition_chains else ""
    report.append(f"chain {chain}  {len(order):5} flops{through_text}  {names}")

block.globalConnect(False, False)
design.writeDb(target_db)
print("\n".join(report))
