# openroad -python -exit scripts/layout_cells.py ODB CELLS
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDefUnits()

buffer_masters = re.compile(r"^(BUF|HB\d)")
inverter_masters = re.compile(r"^INV")
gate_masters = re.compile(r"^ICG")
unit_name = re.compile(r"^((?:g_\w+\[\d+\]\.)*u_\w+)")


def is_clock_pin(iterm):
    mterm = iterm.getMTerm()
    return iterm.isInputSignal() and (mterm.getSigType() == "CLOCK" or mterm.getName() in ("CLK", "clk"))


def clock_input(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# clock tree: buffers and inverters found walking back from every clock pin,
# through the clock gates but without counting them, since the gates belong to their units
clock_cells = set()
visited = set()
pending = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if is_clock_pin(iterm) and iterm.getNet() is not None:
            pending.append(iterm.getNet())

while pending:
    net = pending.pop()
    if net.getId() in visited:
        continue
    visited.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        driver = iterm.getInst()
        master = driver.getMaster().getName()
        if buffer_masters.match(master) or inverter_masters.match(master):
            clock_cells.add(driver.getId())
            upstream = clock_input(driver)
        elif gate_masters.match(master):
            upstream = next((pin.getNet() for pin in driver.getITerms() if is_clock_pin(pin)), None)
        else:
            upstream = None
        if upstream is not None:
            pending.append(upstream)


def microns(box):
    return " ".join(f"{value / micron:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# one line per macro and per standard cell; taps, end caps and fillers are left out
with open(sys.argv[2], "w") as cells:
    cells.write(f"die {microns(block.getDieArea())}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            cells.write(f"macro {name} {microns(inst.getBBox())}\n")
            continue
        if not master.isCore() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        if not inst.isPlaced():
            sys.exit(f"layout_cells: {name} is not placed")
        match = unit_name.match(name)
        unit = match.group(1) if match else "-"
        if inst.getId() in clock_cells:
            kind = "clock"
        elif buffer_masters.match(master.getName()):
            kind = "buffer"
        else:
            kind = "logic"
        cells.write(f"cell {unit} {kind} {microns(inst.getBBox())}\n")

print(f"layout_cells: {len(clock_cells)} clock tree cells")
