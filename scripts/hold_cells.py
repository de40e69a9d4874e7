#!/usr/bin/env -S openroad -python -exit
#-------------------------------------------------------------------------------
# hold_cells.py
# Where a level's hold buffers go, and how its scan paths meet the clock tree
#-------------------------------------------------------------------------------

# A report, not a check: the hold buffer target itself is judged by
# check_targets.py. For one database it gives
#   - the resizer's hold buffers (instances named hold<n>) by what they lead
#     to, through further buffers: a scan flop's SI or D pin, a memory, a
#     slice, a port or other logic;
#   - the scan paths from a flop's QN to the next flop's SI, split by whether
#     both flops sit on one leaf clock net, and how many of each kind pass
#     through a hold buffer;
#   - the Manhattan length of the scan paths between flop centres.
#
#   openroad -python -exit scripts/hold_cells.py DATABASE.odb
#
# It stops with an error on a database without a block or without scan flops.

import collections
import re
import sys

import odb

HOLD = re.compile(r"hold\d+$")


def fail(message):
    print(f"hold_cells.py: {message}", file=sys.stderr)
    sys.exit(1)


def is_buffer(inst):
    return bool(HOLD.match(inst.getName())) or inst.getMaster().getName().startswith(("BUF", "HB"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def sink_kinds(inst, seen):
    """What a buffer leads to, through further buffers."""
    kinds = set()
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        for sink in net.getITerms():
            if not sink.isInputSignal():
                continue
            other = sink.getInst()
            master = other.getMaster().getName()
            if is_buffer(other):
                if other.getName() not in seen:
                    seen.add(other.getName())
                    kinds |= sink_kinds(other, seen)
            elif master.startswith(("SDF", "DFF")):
                kinds.add("flop " + sink.getMTerm().getName())
            elif master.startswith("fake"):
                kinds.add("memory")
            elif master == "cre_slice":
                kinds.add("slice")
            else:
                kinds.add("logic")
        if net.getBTerms():
            kinds.add("port")
    return kinds


def main():
    if len(sys.argv) != 2:
        fail("usage: hold_cells.py DATABASE.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in {sys.argv[1]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / dbu / dbu

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
             and not inst.getMaster().getName().startswith(("TAP", "FILL", "DECAP"))]
    total = sum(area(inst) for inst in cells)
    holds = [inst for inst in cells if HOLD.match(inst.getName())]
    hold_area = sum(area(inst) for inst in holds)
    print(f"database {sys.argv[1]}")
    print(f"hold buffers {len(holds)}, {hold_area:.1f} um2 of {total:.1f} um2 of cells ({100 * hold_area / total:.2f}%)")

    count = collections.Counter()
    summed = collections.Counter()
    for inst in holds:
        kinds = sink_kinds(inst, set())
        key = " + ".join(sorted(kinds)) if kinds else "nothing"
        count[key] += 1
        summed[key] += area(inst)
    print("by what they lead to:")
    for key, value in summed.most_common():
        print(f"  {key:<32s} {count[key]:>7d} {value:>9.1f} um2")

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        fail("no scan flops")
    paths = collections.Counter()
    length = 0.0
    longest = 0.0
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        held = False
        source = None
        while net is not None:
            other = driver(net)
            if other is None:
                break
            if is_buffer(other):
                held = held or bool(HOLD.match(other.getName()))
                net = input_net(other)
                continue
            source = other
            break
        if source is None or not source.getMaster().getName().startswith("SDFH"):
            paths["from a port or other cell", held] += 1
            continue
        same = source.findITerm("CLK").getNet().getName() == inst.findITerm("CLK").getNet().getName()
        paths["within one leaf" if same else "between leaves", held] += 1
        (x0, y0), (x1, y1) = centre(source), centre(inst)
        distance = abs(x1 - x0) + abs(y1 - y0)
        length += distance
        longest = max(longest, distance)
    print("scan paths into SI:")
    for kind in ("within one leaf", "between leaves", "from a port or other cell"):
        both = paths[kind, False] + paths[kind, True]
        print(f"  {kind:<28s} {both:>7d}, {paths[kind, True]:>6d} through hold buffers")
    print(f"scan path length between flops {length:.0f} um, longest {longest:.1f} um")


main()
