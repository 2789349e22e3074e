# =============================================================================
# cells_by_unit.py : standard cells of a database, by unit
# =============================================================================
#
# openroad -python -no_splash -exit scripts/cells_by_unit.py DATABASE

import collections
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

cells = collections.Counter()
area = collections.Counter()
macros = collections.Counter()
for instance in block.getInsts():
    master = instance.getMaster()
    name = instance.getName().replace("\\", "")
    unit = "top"
    for separator in ("/", "."):
        if separator in name:
            unit = name.split(separator)[0]
            break
    if master.isBlock():
        macros[master.getName()] += 1
        continue
    if master.isFiller() or master.isEndCap() or "TAPCELL" in master.getName():
        continue
    cells[unit] += 1
    area[unit] += master.getWidth() * master.getHeight() / 1e6

print(f"{'unit':28s} {'cells':>8s} {'area_um2':>10s}")
for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{unit:28s} {count:8d} {area[unit]:10.1f}")
print(f"{'total':28s} {sum(cells.values()):8d} {sum(area.values()):10.1f}")
for master, count in sorted(macros.items()):
    print(f"macro {master:22s} {count:8d}")
