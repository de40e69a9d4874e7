#!/usr/bin/env -S openroad -python
#-------------------------------------------------------------------------------
# check_targets.py
# Targets the sign-off command does not measure
#-------------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys

import odb

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

#-------------------------------------------------------------------------------
# Limits
#-------------------------------------------------------------------------------

INSERTION_PS = {"clk": 595.0, "axi_clk": 714.0}
SPREAD_PS = 100.0
SLVT_SHARE_PCT = 28.0
HOLD_AREA_PCT = 10.0
MAX_CHANNEL_UM = 12.0
IR_DROP_PCT = {"cre_slice": 2.0, "cre_top": 1.0}
IR_DROP_TOTAL_PCT = 3.0

# The outline is set at 52% from the scan netlist, and repair adds up to
# about 8% of cell area on the way to a routed design that meets timing.
# The same 4 points either way are allowed in the placed floorplan check.
PARTITION_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 4.0

MODES = ("func", "scan_shift")
CORNERS = ("SS", "FF")
SLICES = 4
SDC = {
    "cre_top": ["cre_top_func.sdc", "cre_top_scan.sdc"],
    "cre_slice": ["cre_slice_func.sdc", "cre_slice_scan.sdc"],
}

results = []


class InputError(Exception):
    pass


def target(name, measured, limit, passed, unit=""):
    verdict = "PASS" if passed else "FAIL"
    results.append(verdict)
    print(f"{verdict}  {name:<52s} {measured:>12s} {limit:>14s} {unit}")


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return path


#-------------------------------------------------------------------------------
# Databases
#-------------------------------------------------------------------------------

def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, need_file(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"no block in {path}")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def logic_cells(block):
    """Standard cells that carry function: no macro, block, tap, filler or decap."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        cells.append(inst)
    return cells


def vt_counts(block):
    counts = {"SLVT": 0, "other": 0}
    area = 0.0
    hold = 0.0
    for inst in logic_cells(block):
        master = inst.getMaster()
        counts["SLVT" if master.getName().endswith("_SL") else "other"] += 1
        area += area_um2(block, master)
        # The resizer names its hold buffers hold<n>.
        if re.match(r"hold\d+$", inst.getName()):
            hold += area_um2(block, master)
    return counts, area, hold


def utilization(block):
    cells = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().isFiller():
            cells += area_um2(block, inst.getMaster())
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    return 100.0 * cells / core_area


def check_layout(top_odb, slice_odb):
    top = read_block(top_odb)
    block = read_block(slice_odb)

    # SLVT share and hold buffers, each slice copy counted
    top_counts, top_area, top_hold = vt_counts(top)
    slice_counts, slice_area, slice_hold = vt_counts(block)
    slvt = top_counts["SLVT"] + SLICES * slice_counts["SLVT"]
    cells = slvt + top_counts["other"] + SLICES * slice_counts["other"]
    if cells == 0:
        raise InputError("no standard cells in the databases")
    share = 100.0 * slvt / cells
    target("SLVT share of cells, assembled", f"{share:.1f}", f"<= {SLVT_SHARE_PCT}", share <= SLVT_SHARE_PCT, "%")
    hold = 100.0 * (top_hold + SLICES * slice_hold) / (top_area + SLICES * slice_area)
    target("hold buffer share of cell area, assembled", f"{hold:.2f}", f"< {HOLD_AREA_PCT}", hold < HOLD_AREA_PCT, "%")
    for name, counts, area, hold_area in (("cre_top", top_counts, top_area, top_hold),
                                         ("cre_slice", slice_counts, slice_area, slice_hold)):
        print(f"      {name}: {sum(counts.values())} cells, {counts['SLVT']} SLVT, "
              f"{area:.0f} um2 of cells, {hold_area:.0f} um2 of hold buffers")

    # Partition utilization
    used = utilization(block)
    low = PARTITION_UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    high = PARTITION_UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    target("cre_slice utilization", f"{used:.1f}", f"{low:.0f} to {high:.0f}", low <= used <= high, "%")

    # Channels between partitions, north to south
    slices = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "cre_slice"),
                    key=lambda inst: -inst.getBBox().yMax())
    if len(slices) != SLICES:
        raise InputError(f"{top_odb} holds {len(slices)} cre_slice instances, not {SLICES}")
    for upper, lower in zip(slices, slices[1:]):
        channel = microns(top, upper.getBBox().yMin() - lower.getBBox().yMax())
        target(f"channel {upper.getName()} to {lower.getName()}", f"{channel:.2f}", f"0 to {MAX_CHANNEL_UM}",
               0 < channel <= MAX_CHANNEL_UM, "um")


#-------------------------------------------------------------------------------
# Flat timing reports
#-------------------------------------------------------------------------------

def read_table(path):
    with open(need_file(path)) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def number(text, path):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise InputError(f"{path}: {text!r} is not a number") from None


def check_clocks(flat):
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(flat, f"{mode}_{corner}", "clock_arrivals.tsv")
            sinks = {}
            for row in read_table(path):
                sinks.setdefault(row["clock"], []).append(number(row["late_ps"], path))
            for clock, late in sorted(sinks.items()):
                if clock in INSERTION_PS:
                    insertion = max(late)
                    target(f"insertion {clock} {mode} {corner}", f"{insertion:.1f}", f"<= {INSERTION_PS[clock]:.0f}",
                           insertion <= INSERTION_PS[clock], "ps")
                spread = max(late) - min(late)
                target(f"arrival spread {clock} {mode} {corner} ({len(late)} pins)", f"{spread:.1f}",
                       f"<= {SPREAD_PS:.0f}", spread <= SPREAD_PS, "ps")
            for clock in INSERTION_PS:
                if mode == "func" and clock not in sinks:
                    raise InputError(f"{path} has no pin of {clock}")


def clock_slew_limit(path):
    """The -clock_path max transition of an SDC, in ps, or None."""
    limit = None
    with open(need_file(path)) as source:
        for line in source:
            line = line.split("#")[0]
            if "set_max_transition" in line and "-clock_path" in line:
                values = [float(value) for value in re.findall(r"(?<![\w.-])(\d+(?:\.\d+)?)(?![\w.])", line)]
                if not values:
                    raise InputError(f"{path}: no value in {line.strip()}")
                limit = values[0] if limit is None else min(limit, values[0])
    return limit


def check_clock_slew(flat, constraints):
    limits = {}
    for level, files in SDC.items():
        for mode, sdc in zip(MODES, files):
            limits[(level, mode)] = clock_slew_limit(os.path.join(constraints, sdc))
    if not any(value is not None for value in limits.values()):
        print("      clock pin slew: no SDC sets set_max_transition -clock_path, nothing to hold it to")
        return
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(flat, f"{mode}_{corner}", "clock_slew.tsv")
            worst = {}
            for row in read_table(path):
                level = "cre_slice" if row["pin"].startswith("u_slice") else "cre_top"
                slew = number(row["slew_ps"], path)
                if slew > worst.get(level, (-1.0, ""))[0]:
                    worst[level] = (slew, row["pin"])
            for level, (slew, pin) in sorted(worst.items()):
                limit = limits[(level, mode)]
                if limit is None:
                    continue
                target(f"clock pin slew {level} {mode} {corner}", f"{slew:.1f}", f"<= {limit:.0f}", slew <= limit, "ps")
                if slew > limit:
                    print(f"      worst at {pin}")


#-------------------------------------------------------------------------------
# IR drop split
#-------------------------------------------------------------------------------

def ir_drop(path):
    with open(need_file(path)) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise InputError(f"{path} has no ir_drop_pct figure")
    return float(figure)


def check_ir(top_report, slice_report):
    total = 0.0
    for name, path in (("cre_slice", slice_report), ("cre_top", top_report)):
        drop = ir_drop(path)
        total += drop
        target(f"IR drop {name}", f"{drop:.2f}", f"<= {IR_DROP_PCT[name]}", drop <= IR_DROP_PCT[name], "%")
    target("IR drop, both levels", f"{total:.2f}", f"<= {IR_DROP_TOTAL_PCT}", total <= IR_DROP_TOTAL_PCT, "%")


#-------------------------------------------------------------------------------
# Main
#-------------------------------------------------------------------------------

def main():
    signoff = os.path.join(PROJECT, "build/signoff")
    parser = argparse.ArgumentParser(description="Hold the routed design to the targets that signoff does not measure")
    parser.add_argument("--top-odb", required=True, help="routed database of cre_top")
    parser.add_argument("--slice-odb", required=True, help="routed database of cre_slice")
    parser.add_argument("--flat", default=os.path.join(PROJECT, "build/checks/flat"), help="flat timing reports")
    parser.add_argument("--constraints", default=os.path.join(PROJECT, "constraints"), help="folder of the SDC files")
    parser.add_argument("--top-report", default=os.path.join(signoff, "cre_top/report.json"))
    parser.add_argument("--slice-report", default=os.path.join(signoff, "cre_slice/report.json"))
    arguments = parser.parse_args()

    print(f"      {'target':<52s} {'measured':>12s} {'limit':>14s}")
    try:
        check_layout(arguments.top_odb, arguments.slice_odb)
        check_clocks(arguments.flat)
        check_clock_slew(arguments.flat, arguments.constraints)
        check_ir(arguments.top_report, arguments.slice_report)
    except InputError as error:
        print(f"FAIL  {error}")
        finish(1)

    failed = results.count("FAIL")
    print(f"{'FAIL' if failed else 'PASS'}  {len(results)} targets, {failed} missed")
    finish(1 if failed else 0)


# openroad -python prints a traceback for sys.exit, so the script leaves by
# os._exit once its output is flushed.
def finish(code):
    sys.stdout.flush()
    os._exit(code)


try:
    main()
except Exception as error:
    print(f"FAIL  {type(error).__name__}: {error}")
    finish(1)
