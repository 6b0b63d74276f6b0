# ============================================================================
# partition_area.py
# Cell area of a partition database by class
# ============================================================================

# Run with: openroad -no_init -no_splash -exit -python runs/probes/partition_area.py DATABASE
# Prints the count and area of each class of instance, and the utilization of
# the core without fill cells. The classes follow the instance names that
# each flow step gives its cells; a cell that matches none counts as logic.

import collections
import re
import sys

import odb

CLASSES = [
    ("fill and decap", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("flops", lambda name, master: master.startswith(("SDF", "DFF", "ASYNC", "DLL", "DHL"))),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|delaybuf|clkload|cts)", name) is not None),
    ("hold cells", lambda name, master: name.startswith("hold")),
    ("repair buffers", lambda name, master: re.match(r"(place|load_slew|rebuffer|split|wire|max_|gain)", name) is not None),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d", name) is not None),
    ("spares", lambda name, master: name.startswith("spare")),
    ("logic", lambda name, master: True),
]

db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
area = collections.Counter()
count = collections.Counter()
macro_area = 0.0
macro_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
    if master.isBlock():
        macro_area += size
        macro_count += 1
        continue
    for name, match in CLASSES:
        if match(inst.getName(), master.getName()):
            area[name] += size
            count[name] += 1
            break
core = block.getCoreArea()
core_area = core.dx() * core.dy() / block.getDbUnitsPerMicron() ** 2
cells = sum(value for name, value in area.items() if name != "fill and decap")
print(f"{'class':16s} {'cells':>8s} {'um2':>9s} {'of core':>8s}")
for name, match in CLASSES:
    print(f"{name:16s} {count[name]:8d} {area[name]:9.1f} {100 * area[name] / core_area:7.2f}%")
print(f"{'macros':16s} {macro_count:8d} {macro_area:9.1f} {100 * macro_area / core_area:7.2f}%")
print(f"cells without fill {cells:.1f} um2, core {core_area:.1f} um2, "
      f"utilization {100 * (cells + macro_area) / core_area:.2f}%")
