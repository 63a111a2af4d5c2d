import fnmatch
import os
import re
import sys

import odb


def fail(message):
    print(f"lef_check: FAIL {message}")
    sys.exit(1)


# pin plan of the Sucrose-MFNR specification, section Pins
EDGES = [
    ("west", ["in_*"], {"M4", "M6"}),
    ("east", ["out_*"], {"M4", "M6"}),
    ("south", ["s_axi_*", "clk", "aclk", "rst_n", "aresetn", "scan_*"], {"M5"}),
]
SUPPLY_LAYER = "M7"

for name in ("LEF", "DATABASE"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
    if not os.access(os.environ[name], os.R_OK):
        fail(f"{name} {os.environ[name]} is not readable")
lef_file = os.environ["LEF"]
database = os.environ["DATABASE"]

# abstract
size = None
pins = {}
pin = None
layer = None
with open(lef_file) as lines:
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            corners = [float(value) for value in words[1:5]]
            pins[pin]["shapes"].append((layer, corners))
if size is None:
    fail(f"{lef_file} has no SIZE")
if not pins:
    fail(f"{lef_file} has no pins")

# routed database
db = odb.dbDatabase.create()
db = odb.read_db(db, database)
if db is None or db.getChip() is None:
    fail(f"can't read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_size = ((die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu)
ports = {term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
supplies = {term.getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")}

problems = []

# outline
# One database unit is the rounding of the abstract.
if any(abs(lef - routed) > 1.0 / dbu for lef, routed in zip(size, die_size)):
    problems.append(f"outline {size[0]} x {size[1]} um, die {die_size[0]} x {die_size[1]} um")

# names
signals = {name for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
for name in sorted(ports - signals):
    problems.append(f"port {name} has no pin")
for name in sorted(signals - ports):
    problems.append(f"pin {name} is no port of the design")
for name in sorted(supplies - set(pins)):
    problems.append(f"supply {name} has no pin")


# A pin touches an edge when one of its shapes reaches the outline there.
def edges_of(shapes):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        if min(x0, x1) <= 0.0:
            found.add("west")
        if max(x0, x1) >= size[0]:
            found.add("east")
        if min(y0, y1) <= 0.0:
            found.add("south")
        if max(y0, y1) >= size[1]:
            found.add("north")
    return found


# sides and layers
counts = {}
for name in sorted(signals):
    shapes = pins[name]["shapes"]
    if not shapes:
        problems.append(f"pin {name} has no shape")
        continue
    plan = [(edge, layers) for edge, patterns, layers in EDGES
            if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern) for pattern in patterns)]
    if not plan:
        problems.append(f"pin {name} is in no edge of the pin plan")
        continue
    edge, layers = plan[0]
    found = edges_of(shapes)
    if found != {edge}:
        problems.append(f"pin {name} is on {' '.join(sorted(found)) or 'no edge'}, planned {edge}")
    for layer, _ in shapes:
        if layer not in layers:
            problems.append(f"pin {name} is on {layer}, planned {' or '.join(sorted(layers))}")
    counts[edge] = counts.get(edge, 0) + 1

for name in sorted(supplies & set(pins)):
    for layer, _ in pins[name]["shapes"]:
        if layer != SUPPLY_LAYER:
            problems.append(f"supply pin {name} is on {layer}, planned {SUPPLY_LAYER}")

print(f"lef_check: {lef_file} against {database}")
print(f"  outline {size[0]:.3f} x {size[1]:.3f} um, die {die_size[0]:.3f} x {die_size[1]:.3f} um")
for edge, _, layers in EDGES:
    print(f"  {edge:6s} {counts.get(edge, 0):4d} pins on {' '.join(sorted(layers))}")
print(f"  supply {' '.join(sorted(supplies))} on {SUPPLY_LAYER}")
for problem in problems[:20]:
    print(f"  {problem}")
if problems:
    fail(f"{len(problems)} differences from the pin plan or the routed database")
print(f"lef_check: PASS {len(signals)} signal pins")
