import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

# unit of an instance from the first part of its hierarchical name
units = {
    "ring.pair": "channel",
    "ring.merge": "merge",
    "ring": "merge",
    "lanes": "lanes",
    "geometry": "warp",
    "control": "control",
    "scores": "streams",
    "detections": "streams",
    "video": "streams",
    "refill": "streams",
    "peaks": "lanes",
    "registers": "registers",
    "memory_test": "control",
    "clocks": "registers",
}


def unit_of(name):
    for prefix in sorted(units, key=len, reverse=True):
        if name.startswith(prefix):
            return units[prefix]
    return "logic"


with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write("die %d %d %d %d\n" % (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        box = inst.getBBox()
        kind = "bank" if master.isBlock() else unit_of(inst.getName())
        out.write("%s %d %d %d %d\n" % (kind, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                kind = "supply" if bterm.getSigType() in ("POWER", "GROUND") else "pin"
                grow = 6 * scale if kind == "pin" else 0
                out.write("%s %d %d %d %d\n" % (kind, box.xMin() - grow, box.yMin() - grow,
                                               box.xMax() + grow, box.yMax() + grow))
