#!/usr/bin/env -S openroad -python
#-------------------------------------------------------------------------------
# check_floorplan.py
# Placed top and slice held to floorplan and scan targets
#-------------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The database API comes with OpenROAD, so a plain Python start hands over
# to openroad -python with the same arguments.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", os.path.abspath(__file__)] + sys.argv[1:])

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TOP_RESULTS = "build/cre_top/results/asap7/cre_top/base"
SLICE_RESULTS = "build/cre_slice/results/asap7/cre_slice/base"

# Partition utilization is planned at 52%. The slice outline is fixed, and
# repair grows its cell area by up to about 8% between the scan netlist and a
# routed design that meets timing (52 x 1.08 = 56), so 4 points either way.
PARTITION_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 4.0
MAX_CHANNEL_UM = 12.0
MAX_CHAIN_FLOPS = 600
MACRO_KEEPOUT_UM = 2.0
MIDDLE_REACH_UM = 50.0
SLICES = 4
SLICE_BITS = 128

failures = []
notes = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} missing: {path}")
        return False
    return True


#-------------------------------------------------------------------------------
# Inputs
#-------------------------------------------------------------------------------

def read_settings(path):
    """Simple NAME = VALUE assignments of a flow config.mk."""
    settings = {}
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, path):
    if name not in settings:
        fail(f"{name} not set in {path}")
        return None
    return settings[name]


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"no block in {path}")
    return block


#-------------------------------------------------------------------------------
# Geometry
#-------------------------------------------------------------------------------

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def cell_area(block):
    """Standard cell and macro area over the core, in percent."""
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * cells / core_area


def pin_sides(block, bterm):
    die = box_um(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        for shape in bpin.getBoxes():
            x0, y0, x1, y1 = box_um(block, shape)
            if x0 <= die[0] + 0.05:
                sides.add("west")
            if x1 >= die[2] - 0.05:
                sides.add("east")
            if y0 <= die[1] + 0.05:
                sides.add("south")
            if y1 >= die[3] - 0.05:
                sides.add("north")
    shapes = [box_um(block, shape) for bpin in bterm.getBPins()
              if bpin.getPlacementStatus() not in ("NONE", "UNPLACED") for shape in bpin.getBoxes()]
    return sides, shapes


#-------------------------------------------------------------------------------
# Scan chains
#-------------------------------------------------------------------------------

def trace_chains(block, out_pattern):
    """Flops on each chain, walked back from its scan output port over SI.
    Buffers and inverters that placement put on the chain are passed over."""
    lengths = {}
    for bterm in block.getBTerms():
        if not re.fullmatch(out_pattern, bterm.getName()):
            continue
        length = 0
        seen = set()
        net = bterm.getNet()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst()
            if driver is None:
                break
            master = driver.getMaster().getName()
            if master.startswith("SDFH"):
                length += 1
                net = driver.findITerm("SI").getNet()
            elif re.match(r"(BUF|INV|HB)", master):
                net = driver.findITerm("A").getNet()
            else:
                break
        lengths[bterm.getName()] = length
    return lengths


def check_chains(block, name, out_pattern, chains_expected):
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    lengths = trace_chains(block, out_pattern)
    stitched = {port: length for port, length in lengths.items() if length > 0}
    total = sum(stitched.values())
    longest = max(stitched.values()) if stitched else 0
    print(f"      {name}: {flops} scan flops, {len(stitched)} chains, longest {longest}")
    if len(stitched) != chains_expected:
        fail(f"{name}: {len(stitched)} stitched chains, expected {chains_expected}")
    else:
        passed(f"{name}: {chains_expected} chains")
    if total != flops:
        fail(f"{name}: {total} of {flops} scan flops are on a chain")
    if longest > MAX_CHAIN_FLOPS:
        fail(f"{name}: longest chain {longest} flops, limit {MAX_CHAIN_FLOPS}")
    elif stitched:
        passed(f"{name}: longest chain {longest} <= {MAX_CHAIN_FLOPS}")


#-------------------------------------------------------------------------------
# Top level
#-------------------------------------------------------------------------------

def instances_of(block, masters):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() in masters]
    return sorted(found, key=lambda inst: inst.getName())


def check_top(block, settings, config_path):
    die = box_um(block, block.getDieArea())
    middle = (die[1] + die[3]) / 2
    print(f"      die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"cell and macro utilization {cell_area(block):.1f}%")

    # Slice column
    slices = instances_of(block, {"cre_slice"})
    if [inst.getName() for inst in slices] != [f"u_slice{k}" for k in range(SLICES)]:
        fail(f"slices found: {[inst.getName() for inst in slices]}")
        return
    boxes = [box_um(block, inst.getBBox()) for inst in slices]
    for inst, box in zip(slices, boxes):
        if not inst.isFixed():
            fail(f"{inst.getName()} is not fixed")
        if inst.getOrient() != "R0":
            fail(f"{inst.getName()} orientation {inst.getOrient()}, expected R0")
    if any(abs(box[0] - boxes[0][0]) > 0.001 for box in boxes):
        fail("slices are not in one column")
    for k in range(SLICES - 1):
        channel = boxes[k][1] - boxes[k + 1][3]
        if channel <= 0 or channel > MAX_CHANNEL_UM:
            fail(f"channel u_slice{k} to u_slice{k + 1} is {channel:.2f} um, limit {MAX_CHANNEL_UM}")
        else:
            passed(f"channel u_slice{k} to u_slice{k + 1}: {channel:.2f} um")

    # Strip macros: R0 with pins west, around mid-height, west or east strip
    strips = {
        "fakeregfile_128x64": ("west", 2),
        "fakeram7_64x256": ("east", 1),
        "fakeram_256x64": ("east", 1),
    }
    column_x0 = boxes[0][0]
    column_x1 = boxes[0][2]
    for master, (strip, count) in strips.items():
        macros = instances_of(block, {master})
        if len(macros) != count:
            fail(f"{master}: {len(macros)} instances, expected {count}")
            continue
        for inst in macros:
            x0, y0, x1, y1 = box_um(block, inst.getBBox())
            problems = []
            if inst.getOrient() != "R0":
                problems.append(f"orientation {inst.getOrient()}")
            if strip == "west" and x1 > column_x0:
                problems.append("not in the west strip")
            if strip == "east" and x0 < column_x1:
                problems.append("not in the east strip")
            if min(abs(y0 - middle), abs(y1 - middle)) > MIDDLE_REACH_UM:
                problems.append("not at mid-height")
            if problems:
                fail(f"{inst.getName()}: {', '.join(problems)}")
            else:
                passed(f"{inst.getName()}: R0, {strip} strip, mid-height")

    # Keep-outs around every block instance
    blocks = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for bx0, by0, bx1, by1 in blocks:
            k = MACRO_KEEPOUT_UM - 0.001
            if x0 < bx1 + k and x1 > bx0 - k and y0 < by1 + k and y1 > by0 - k:
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} inside the {MACRO_KEEPOUT_UM} um keep-out of a macro")
    if intruders == 0:
        passed(f"no cell inside the {MACRO_KEEPOUT_UM} um keep-out of a macro or slice")
    elif intruders > 5:
        fail(f"{intruders} cells in all inside macro keep-outs")

    # Pin sides
    expected = {}
    for k in range(SLICES):
        for bit in range(SLICE_BITS * k, SLICE_BITS * (k + 1)):
            expected[f"in_data[{bit}]"] = ("west", k)
            expected[f"out_data[{bit}]"] = ("east", k)
    unplaced = []
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name in expected:
            side, level = expected[name]
        elif re.fullmatch(r"in_(header\[\d+\]|valid|ready)", name):
            side, level = "west", None
        elif re.fullmatch(r"out_(addr\[\d+\]|valid|credit)", name):
            side, level = "east", None
        else:
            side, level = "north", None
        sides, shapes = pin_sides(block, bterm)
        if not shapes:
            unplaced.append(name)
            continue
        if sides != {side}:
            wrong.append(f"{name} on {sorted(sides)}, expected {side}")
            continue
        if level is not None:
            y = (shapes[0][1] + shapes[0][3]) / 2
            if not boxes[level][1] <= y <= boxes[level][3]:
                wrong.append(f"{name} at y {y:.2f}, outside u_slice{level}")
        elif side in ("west", "east"):
            y = (shapes[0][1] + shapes[0][3]) / 2
            if abs(y - middle) > MIDDLE_REACH_UM:
                wrong.append(f"{name} at y {y:.2f}, not at mid-height")
    for name in unplaced[:5]:
        fail(f"pin {name} is not placed")
    for line in wrong[:10]:
        fail(f"pin {line}")
    if len(wrong) > 10:
        fail(f"{len(wrong)} pins in all on a wrong side or level")
    if not unplaced and not wrong:
        passed("every signal pin on its side, flit bits level with their slice")

    # Routing layers
    top_layer = setting(settings, "MAX_ROUTING_LAYER", config_path)
    if top_layer is not None and top_layer != "M7":
        fail(f"top MAX_ROUTING_LAYER is {top_layer}, expected M7")
    elif top_layer is not None:
        passed("top signals routed on M7 at most")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                supply_layers.update(shape.getTechLayer().getName() for shape in bpin.getBoxes())
    if supply_layers != {"M9"}:
        fail(f"top supply pins on {sorted(supply_layers)}, expected M9")
    else:
        passed("top supply pins on M9")
    high_wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in ("M8", "M9"):
                high_wires += 1
    if high_wires:
        fail(f"{high_wires} signal wire shapes on M8 or M9")

    # Slice abstract: everything of the slice at M6 or below
    master = slices[0].getMaster()
    layers = set()
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            layers.update(shape.getTechLayer().getName() for shape in mpin.getGeometry())
    for shape in master.getObstructions():
        layers.add(shape.getTechLayer().getName())
    above = sorted(layer for layer in layers if layer in ("M7", "M8", "M9"))
    supply = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            for mpin in mterm.getMPins():
                supply.update(shape.getTechLayer().getName() for shape in mpin.getGeometry())
    if above:
        fail(f"cre_slice abstract uses {above}")
    elif supply != {"M6"}:
        fail(f"cre_slice supply pins on {sorted(supply)}, expected M6")
    else:
        passed("cre_slice abstract within M1 to M6, supply pins on M6")

    # Top scan chains: the ports beyond the slices' chains
    chains = setting(settings, "SCAN_CHAINS", config_path)
    if chains is not None:
        first = 6 * SLICES
        pattern = "scan_out\\[(" + "|".join(str(bit) for bit in range(first, first + int(chains))) + ")\\]"
        check_chains(block, "cre_top", pattern, int(chains))


#-------------------------------------------------------------------------------
# Partition
#-------------------------------------------------------------------------------

def check_slice(block, settings, config_path):
    utilization = cell_area(block)
    low = PARTITION_UTILIZATION - UTILIZATION_TOLERANCE
    high = PARTITION_UTILIZATION + UTILIZATION_TOLERANCE
    if not low <= utilization <= high:
        fail(f"cre_slice utilization {utilization:.1f}%, target {PARTITION_UTILIZATION}% "
             f"+- {UTILIZATION_TOLERANCE}")
    else:
        passed(f"cre_slice utilization {utilization:.1f}% within {low:.0f} to {high:.0f}%")
    top_layer = setting(settings, "MAX_ROUTING_LAYER", config_path)
    if top_layer is not None and top_layer != "M6":
        fail(f"slice MAX_ROUTING_LAYER is {top_layer}, expected M6")
    chains = setting(settings, "SCAN_CHAINS", config_path)
    if chains is not None:
        check_chains(block, "cre_slice", r"scan_out\[\d+\]", int(chains))


#-------------------------------------------------------------------------------
# Main
#-------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of cre_top and cre_slice")
    parser.add_argument("--top-odb", default=os.path.join(PROJECT, TOP_RESULTS, "3_place.odb"))
    parser.add_argument("--top-config", default=os.path.join(PROJECT, "flow/cre_top/config.mk"))
    parser.add_argument("--slice-odb", default=os.path.join(PROJECT, SLICE_RESULTS, "3_place.odb"))
    parser.add_argument("--slice-config", default=os.path.join(PROJECT, "flow/cre_slice/config.mk"))
    parser.add_argument("--levels", nargs="+", choices=["cre_top", "cre_slice"],
                        default=["cre_top", "cre_slice"])
    arguments = parser.parse_args()

    if "cre_top" in arguments.levels:
        top_found = need_file(arguments.top_odb, "placed top database")
        top_found = need_file(arguments.top_config, "top flow settings") and top_found
        if top_found:
            print(f"      cre_top: {arguments.top_odb}")
            block = read_block(arguments.top_odb)
            if block is not None:
                check_top(block, read_settings(arguments.top_config), arguments.top_config)
    if "cre_slice" in arguments.levels:
        slice_found = need_file(arguments.slice_odb, "placed slice database")
        slice_found = need_file(arguments.slice_config, "slice flow settings") and slice_found
        if slice_found:
            print(f"      cre_slice: {arguments.slice_odb}")
            block = read_block(arguments.slice_odb)
            if block is not None:
                check_slice(block, read_settings(arguments.slice_config), arguments.slice_config)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)})")
        finish(1)
    print("check_floorplan: PASS")
    finish(0)


# openroad -python prints a traceback for sys.exit, so the script leaves by
# os._exit once its output is flushed.
def finish(code):
    sys.stdout.flush()
    os._exit(code)


# A fault of the script itself must not pass silently.
try:
    main()
except Exception as error:
    print(f"check_floorplan: FAIL ({type(error).__name__}: {error})")
    finish(1)
