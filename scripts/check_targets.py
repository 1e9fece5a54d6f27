#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
NORTH_ORDER = ["video", "refill", "score", "det"]
WEST_PREFIXES = ("s_axil_", "clk_", "rst_", "test_mode", "scan_")
ASPECT = 1.5
UTILIZATION = 0.53
WEST_STRIP_UM = 120.0
GROUP_RATIO = 1.04
GROUP_SHARE = 0.27
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
TAPS_PER_EDGE = 3

INNER = r'''
import json
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

def box(b):
    return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]

result = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

macros = []
cell_area = 0.0
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.getName() == sys.argv[2]:
        halo = inst.getHalo()
        macros.append({"name": inst.getName(), "box": box(inst.getBBox()),
                       "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
                       "halo": None if halo is None else box(halo)})
        continue
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP"):
        continue
    cell_area += area
    name = master.getName()
    if name.startswith("sg13g2_dfrbp") or name.startswith("sg13g2_sdfrbp"):
        clock = inst.findITerm("CLK").getNet()
        driver = None
        if clock is not None:
            for iterm in clock.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst().getName()
        flops.append({"name": inst.getName(), "master": name, "clock_driver": driver})
result["macros"] = macros
result["cell_area"] = cell_area
result["flops"] = flops

obstructions = []
for obstruction in block.getObstructions():
    b = obstruction.getBBox()
    obstructions.append({"layer": b.getTechLayer().getName(), "box": box(b)})
result["obstructions"] = obstructions

pins = []
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for b in bpin.getBoxes():
            pins.append({"name": bterm.getName(), "net_type": bterm.getSigType(),
                         "layer": b.getTechLayer().getName(), "box": box(b)})
result["pins"] = pins
print("JSON " + json.dumps(result))
'''


def read_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as handle:
        handle.write(INNER)
        script = handle.name
    try:
        run = subprocess.run(["openroad", "-python", "-exit", "-no_init", script, path, SRAM],
                             capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script)
    for line in run.stdout.splitlines():
        if line.startswith("JSON "):
            import json
            return json.loads(line[5:])
    raise RuntimeError("could not read %s: %s %s" % (path, run.stdout[-2000:], run.stderr[-2000:]))


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


def check(data, synth_area, flow_settings):
    faults = []
    notes = []

    die = data["die"]
    core = data["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]

    # outline
    aspect = width / height
    if abs(aspect - ASPECT) > 0.01 * ASPECT:
        faults.append("core aspect %.3f, not %.2f with the long edge north" % (aspect, ASPECT))
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in data["macros"])
    planned = (synth_area + macro_area) / UTILIZATION
    core_area = width * height
    if abs(core_area - planned) > 0.01 * planned:
        faults.append("core area %.0f um2 against %.0f um2 from the synthesized area at 53%%" % (core_area, planned))
    utilization = (data["cell_area"] + macro_area) / core_area
    notes.append("core %.1f x %.1f um, utilization %.1f%% (cells %.0f um2, banks %.0f um2)"
                 % (width, height, 100 * utilization, data["cell_area"], macro_area))

    # banks
    if len(data["macros"]) != 16:
        faults.append("%d banks, expected 16" % len(data["macros"]))
    west_x = None
    east_x = None
    banks = {}
    for macro in data["macros"]:
        indices = [int(i) for i in re.findall(r"\[(\d+)\\?\]", macro["name"])]
        if len(indices) < 2:
            faults.append("no bank index in %s" % macro["name"])
            continue
        bank = 2 * indices[-2] + indices[-1]
        banks[bank] = macro
    for bank, macro in sorted(banks.items()):
        pair = bank // 2
        x0, y0, x1, y1 = macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "FIXED"):
            faults.append("bank %d is not fixed in place (%s)" % (bank, macro["status"]))
        want = "R0" if bank % 2 == 0 else "MX"
        if macro["orient"] != want:
            faults.append("bank %d is %s, expected %s (pins facing the channel)" % (bank, macro["orient"], want))
        if pair % 2 == 0:
            if abs(x0 - core[0] - WEST_STRIP_UM) > 0.5:
                faults.append("bank %d at x %.2f, not %.0f um inside the west edge" % (bank, x0, WEST_STRIP_UM))
            west_x = x1 if west_x is None else max(west_x, x1)
        else:
            if core[2] - x1 > 0.5:
                faults.append("bank %d at x %.2f, not against the east edge" % (bank, x1))
            east_x = x0 if east_x is None else min(east_x, x0)
        if macro["halo"] is None:
            faults.append("bank %d has no placement halo" % bank)
        covered = [o for o in data["obstructions"] if o["layer"] == "Metal4"
                   and o["box"][0] <= x0 + 0.01 and o["box"][1] <= y0 + 0.01
                   and o["box"][2] >= x1 - 0.01 and o["box"][3] >= y1 - 0.01]
        if not covered:
            faults.append("bank %d has no Metal4 routing blockage" % bank)
        if bank % 2 == 0 and bank + 1 in banks:
            lower = banks[bank + 1]["box"]
            if not lower[3] < y0:
                faults.append("bank %d is not below bank %d across the channel" % (bank + 1, bank))

    # pins
    signal_pins = [p for p in data["pins"] if p["net_type"] not in ("POWER", "GROUND")]
    supply_pins = [p for p in data["pins"] if p["net_type"] in ("POWER", "GROUND")]
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    north = []
    for pin in signal_pins:
        x0, y0, x1, y1 = pin["box"]
        if layers.index(pin["layer"]) > layers.index(TOP_SIGNAL_LAYER):
            faults.append("pin %s on %s, above %s" % (pin["name"], pin["layer"], TOP_SIGNAL_LAYER))
        prefix = pin["name"].split("_")[0]
        if prefix in NORTH_ORDER:
            if abs(y1 - die[3]) > 0.01:
                faults.append("stream pin %s is not on the north edge" % pin["name"])
            if west_x is not None and east_x is not None and not (west_x <= x0 and x1 <= east_x):
                faults.append("stream pin %s is not over the spine" % pin["name"])
            north.append(((x0 + x1) / 2, pin["name"]))
        elif pin["name"].startswith(WEST_PREFIXES):
            if abs(x0 - die[0]) > 0.01:
                faults.append("pin %s is not on the west edge" % pin["name"])
        else:
            faults.append("pin %s belongs to no planned edge" % pin["name"])
    north.sort()
    order = [NORTH_ORDER.index(name.split("_")[0]) for _, name in north]
    if order != sorted(order):
        faults.append("north pins are not in the order video, refill, scores, detections")
    for group in NORTH_ORDER:
        bits = [bus_key(name)[1] for _, name in north if name.startswith(group + "_tdata")]
        if bits != sorted(bits) or len(bits) == 0:
            faults.append("%s_tdata bits do not ascend west to east" % group)

    # supply taps
    for net in ("VDD", "VSS"):
        taps = [p for p in supply_pins if p["name"] == net]
        north_taps = [p for p in taps if abs(p["box"][3] - die[3]) < 0.01]
        south_taps = [p for p in taps if abs(p["box"][1] - die[1]) < 0.01]
        if any(p["layer"] != SUPPLY_LAYER for p in taps):
            faults.append("%s has a block pin off %s" % (net, SUPPLY_LAYER))
        if len(north_taps) != TAPS_PER_EDGE or len(south_taps) != TAPS_PER_EDGE or len(taps) != 2 * TAPS_PER_EDGE:
            faults.append("%s has %d taps north and %d south of %d pins, expected 3 and 3"
                          % (net, len(north_taps), len(south_taps), len(taps)))

    # scan groups
    groups = {0: 0, 1: 0, 2: 0, 3: 0}
    plain = 0
    for flop in data["flops"]:
        driver = flop["clock_driver"] or ""
        match = re.search(r"group\\?\[(\d)\\?\]", driver)
        if "reg_gate" in driver:
            group = 3
        elif match:
            group = int(match.group(1))
        else:
            group = None
        if flop["master"].startswith("sg13g2_sdfrbp"):
            if group is None:
                faults.append("scan flop %s is clocked by %s, no group gate" % (flop["name"], driver))
            else:
                groups[group] += 1
        elif group is not None and "stage" not in flop["name"]:
            plain += 1
    total = sum(groups.values())
    if total == 0:
        faults.append("no scan flops")
    else:
        ratio = max(groups.values()) / max(1, min(groups.values()))
        share = max(groups.values()) / total
        notes.append("scan flops per group %s, largest/smallest %.3f, largest share %.1f%%"
                     % ([groups[g] for g in range(4)], ratio, 100 * share))
        if ratio > GROUP_RATIO:
            faults.append("group balance %.3f exceeds %.2f" % (ratio, GROUP_RATIO))
        if share > GROUP_SHARE:
            faults.append("largest group holds %.1f%% of the scan flops" % (100 * share))
    notes.append("non-scan flops on group clocks: %d" % plain)
    notes.append("chains: not judged here, they are stitched after global placement")

    # flow settings
    for key, want in flow_settings.items():
        if want is None:
            faults.append("flow setting %s not found" % key)

    return faults, notes


def flow_settings():
    # The global router may name a higher layer, at an adjustment of 1.0 so that it
    # carries no wire; the detailed router must stop at the top signal layer.
    found = {}
    text = open(os.path.join(ROOT, "flow", "setup.tcl")).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    found["signal routing layers"] = match.group(2) if match else None
    if match and match.group(2) != TOP_SIGNAL_LAYER:
        adjustment = re.search(r"set_global_routing_layer_adjustment\s+%s\s+(\S+)" % re.escape(match.group(2)), text)
        if not adjustment or float(adjustment.group(1)) != 1.0:
            found["global routing layer %s above %s with capacity" % (match.group(2), TOP_SIGNAL_LAYER)] = None
    route = open(os.path.join(ROOT, "flow", "route.tcl")).read()
    # the last set_routing_layers ahead of detailed_route names the detailed router's layers
    before = route.split("detailed_route", 1)[0]
    tops = [m.group(2) for m in re.finditer(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", before)][-1:]
    tops += [m.group(2) for m in re.finditer(r"-clock\s+(\S+)-(\S+)", before)][-1:]
    found["detailed routing top layer"] = tops[0] if tops else None
    for top in tops:
        if top != TOP_SIGNAL_LAYER:
            found["detailed routing top layer %s" % top] = None
    return found


def self_test(data, synth_area):
    import copy
    faults, _ = check(data, synth_area, {})
    if faults:
        print("self-test needs a clean database, this one has faults:")
        for fault in faults:
            print("  " + fault)
        return False
    cases = []
    bad = copy.deepcopy(data)
    bad["macros"][0]["orient"] = "R180"
    cases.append(("flipped bank", bad))
    bad = copy.deepcopy(data)
    video = [p for p in bad["pins"] if p["name"].startswith("video_tdata")]
    det = [p for p in bad["pins"] if p["name"].startswith("det_tdata")]
    video[0]["box"], det[0]["box"] = det[0]["box"], video[0]["box"]
    cases.append(("swapped north pins", bad))
    bad = copy.deepcopy(data)
    moved = [f for f in bad["flops"] if re.search(r"group\\?\[0\\?\]", f["clock_driver"] or "")]
    for flop in moved[: len(moved) // 5]:
        flop["clock_driver"] = re.sub(r"(group\\?\[)0", r"\g<1>1", flop["clock_driver"])
    cases.append(("unbalanced groups", bad))
    bad = copy.deepcopy(data)
    bad["core"][2] += 200.0
    cases.append(("wider core", bad))
    good = True
    for name, case in cases:
        faults, _ = check(case, synth_area, {})
        print("self-test %-20s %s" % (name, "caught: " + faults[0] if faults else "NOT CAUGHT"))
        good = good and bool(faults)
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=os.path.join(ROOT, "build", "flow", "5_place_global.odb"))
    parser.add_argument("--synth-area", default=os.path.join(ROOT, "build", "flow", "synth_area.txt"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    synth_area = float(open(args.synth_area).read().strip())
    data = read_database(args.database)
    if args.self_test:
        good = self_test(data, synth_area)
        print("1 passed, 0 failed" if good else "0 passed, 1 failed")
        return 0 if good else 1

    faults, notes = check(data, synth_area, flow_settings())
    for note in notes:
        print(note)
    for fault in faults:
        print("FAIL " + fault)
    print("targets: %s" % ("pass" if not faults else "%d faults" % len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
