# ============================================================================
# scan.py
# Scan chain stitching by location, lockup latch at each end
# ============================================================================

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
# Chains
# ============================================================================
# The flops are split west to east into equal strips, one chain each. A chain
# runs north through the west half of its strip and back south through the
# east half, so that both ends lie near the scan pins on the south edge.
flops = sorted((inst for inst in block.getInsts() if is_scan_flop(inst)),
               key=lambda inst: (center(inst)[0], inst.getName()))
if len(flops) < chains:
    sys.exit(f"scan: {len(flops)} scan flops for {chains} chains")

enable = port_net(settings.text("scan_enable_port"))
lockup = database.findMaster(settings.text("kit_lockup_latch"))
tie_cell, tie_pin = settings.items("kit_tie_high")
report = []

for chain in range(chains):
    strip = flops[chain * len(flops) // chains:(chain + 1) * len(flops) // chains]
    half = len(strip) // 2
    order = serpentine(strip[:half], True) + serpentine(strip[half:], False)

    previous = port_net(f"{settings.text('scan_in_port')}[{chain}]")
    for inst in order:
        inst.findITerm("SCE").connect(enable)
        inst.findITerm("SCD").connect(previous)
        previous = net_of(inst.findITerm("Q"), f"scan_{chain}_{inst.getName()}_q")

    # Lockup latch, open while the clock is low, ahead of the scan output
    last = order[-1]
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

    # The RTL ties the scan output low; the latch drives it instead.
    output = port_net(f"{settings.text('scan_out_port')}[{chain}]")
    for iterm in list(output.getITerms()):
        if iterm.getIoType() == "OUTPUT":
            driver = iterm.getInst()
            iterm.disconnect()
            if all(other.getNet() is None for other in driver.getITerms()
                   if other.getMTerm().getSigType() not in ("POWER", "GROUND")):
                odb.dbInst_destroy(driver)
    latch.findITerm("Q").connect(output)
    report.append(f"chain {chain}  {len(order):5} flops  first {order[0].getName()}  last {last.getName()}")

block.globalConnect(False, False)
design.writeDb(target_db)
print("\n".join(report))
