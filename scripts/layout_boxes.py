import sys

import odb

# Writes one line per placed instance: kind, name and box in database units, for layout_image.py.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for instance in block.getInsts():
        if not instance.isPlaced():
            continue
        master = instance.getMaster()
        kind = "macro" if master.isBlock() else "cell"
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        box = instance.getBBox()
        out.write(f"{kind} {instance.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
