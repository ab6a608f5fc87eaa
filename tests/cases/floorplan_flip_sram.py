# Lane database with one SRAM flipped

import re
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Unmirror bank 0's low SRAM, which belongs mirrored in the west column
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeregfile_64x64" and re.search(r"banks\\?\[0\\?\]\.u_sram_low", inst.getName()):
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        print(f"Flipping {inst.getName()} from {inst.getOrient()} to R0")
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus(status)
        break
else:
    print("FAIL: no SRAM of bank 0 low in", source)
    sys.exit(1)

odb.write_db(database, target)
print("Wrote", target)
