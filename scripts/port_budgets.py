#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# port_budgets.py
# Slice port budgets rebalanced against flat timing of both levels
#-------------------------------------------------------------------------------

"""Derives the slice's port budgets in func and scan_shift from flat timing.

For each port group the budget that would give the slice, timed alone, the
same worst slack as flat timing of both levels gives is

    setup, input:   d = d_now + slack_alone - slack_flat
    setup, output:  d = d_now + slack_alone - slack_flat
    hold, input:    d = d_now + slack_flat - slack_alone
    hold, output:   d = d_now + slack_flat - slack_alone

where d_now is the delay of the slice's SDC in force in the sign-off run that
gave slack_alone. Matching slacks sidesteps the reference of the delays: the
slice counts them from one register's arrival, which flat timing has no
exact counterpart for. Each budget then takes a margin (MARGIN_PS) towards the
pessimistic side, and the first budget stands where it already covers it.

Inputs, for each mode: the flat sessions' port_budget.rpt at SS and at FF
(MODE_SS, MODE_FF), and the slice sign-off run's timing/MODE/{SS,FF}/sta.tsv
and effective.sdc. The sign-off's table gives each endpoint's worst path
only, so a port path hidden behind a worse path from elsewhere is not seen;
its slack is then at least the one seen, and the budget errs on the
pessimistic side.

The margin is what the delay in force leaves over the budget, and --check
fails where it is negative. Two kinds of port get a note under the table in
place of a row: clk, which has no I/O delay and is covered by the clock
budget, and a port that the SDC holds by case analysis (scan_en), which is
never timed. Every other port with a delay must belong to a group.
"""

import argparse
import math
import re
import sys

GROUPS = [
    # name, direction, pattern of the port names
    ("contrib_*", "input", r"contrib_"),
    ("update_*", "input", r"update_"),
    ("result_read", "input", r"result_read$"),
    ("result_index*", "input", r"result_index"),
    ("result_data*", "output", r"result_data\["),
    ("rst_n", "input", r"rst_n$"),
    ("scan_in*", "input", r"scan_in\["),
    ("scan_out*", "output", r"scan_out\["),
]
MARGIN_PS = {"max": 20.0, "min": 5.0}
SLICES = 4

# Clock and first budgets of each mode (constraints/cre_slice_*.sdc)
MODES = {
    "func": ("clk", {"max": 350.0, "min": 0.0}),
    "scan_shift": ("scan_clk", {"max": 1750.0, "min": 0.0}),
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def every_group(found, what):
    """FOUND with a figure for every group, or a failure naming WHAT is missing."""
    for name, _, _ in GROUPS:
        if name not in found:
            fail(f"no {what} of {name}")
    return found


def group_of(port):
    for name, direction, pattern in GROUPS:
        if re.match(pattern, port):
            return name, direction
    return None, None


def flat_slacks(path, clock, corner):
    """Worst slack of each group over the slice copies, in ps."""
    lines = read_lines(path)
    check = "setup" if corner == "SS" else "hold"
    title = f"Slice port figures, {clock}, corner {corner}, {check}, ps"
    if not lines or lines[0] != title:
        fail(f"{path} does not begin with '{title}'")
    worst = {}
    rows = {}
    for line in lines[3:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        partition, group, slack = fields[0], fields[1], fields[5]
        if group not in [name for name, _, _ in GROUPS]:
            fail(f"unknown group {group} in {path}")
        if slack == "unconstrained":
            fail(f"{group} is unconstrained in {path}")
        try:
            value = float(slack)
        except ValueError:
            fail(f"unparsed line in {path}: {line}")
        worst[group] = min(worst.get(group, math.inf), value)
        rows.setdefault(partition, set()).add(group)
    if len(rows) != SLICES:
        fail(f"{path} has figures of {len(rows)} slice copies, not {SLICES}")
    for partition, groups in sorted(rows.items()):
        for name, _, _ in GROUPS:
            if name not in groups:
                fail(f"no figure of {name} for {partition} in {path}")
    return every_group(worst, f"figure in {path}")


def alone_slacks(path, side):
    """Worst slack of the paths from or to each group, in ps."""
    worst = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            fail(f"unparsed line in {path}: {line.strip()}")
        slack = float(fields[4]) * 1000.0
        # An output check ends at a port, and an input's path starts at one.
        # Registers named after a port (result_data[0]$_DFFE_PP_) are neither.
        kind = "output" if fields[2].startswith("output") else "input"
        port = fields[5] if kind == "output" else fields[6]
        if "/" in port or "$" in port:
            continue
        name, direction = group_of(port)
        if name and direction == kind:
            worst[name] = min(worst.get(name, math.inf), slack)
    return every_group(worst, f"{side} path in {path}")


def clock_and_constants(path, clock):
    """Checks that CLOCK is defined on port clk, and returns the ports held by case analysis."""
    lines = read_lines(path)
    if not any(re.match(r"^create_clock -name %s .*\[get_ports \{clk\}\]" % clock, line) for line in lines):
        fail(f"{path} does not define {clock} on port clk")
    constants = {}
    for line in lines:
        match = re.match(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", line)
        if match:
            constants[match.group(2)] = match.group(1)
    return constants


def delays_now(path, side, constants):
    """The delay of each group in the sign-off's SDC, in ps; one per group."""
    found = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) .*-%s .*\[get_ports \{(\S+)\}\]" % side)
    for line in read_lines(path):
        match = pattern.match(line)
        if not match:
            continue
        port = match.group(3)
        name, direction = group_of(port)
        if name is None and port not in constants:
            fail(f"{port} has a -{side} delay in {path} but belongs to no group")
        if name is None or direction != match.group(1):
            continue
        found.setdefault(name, set()).add(round(float(match.group(2)) * 1000.0, 3))
    for name, _, _ in GROUPS:
        if len(found.get(name, ())) != 1:
            fail(f"{name} has {sorted(found.get(name, ()))} as its -{side} delay in {path}")
    return {name: values.pop() for name, values in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="flat timing output (func_SS ... scan_shift_FF inside)")
    parser.add_argument("--alone", required=True, help="slice sign-off output folder")
    parser.add_argument("--check", action="store_true",
                        help="fail unless every delay in force covers the budget")
    args = parser.parse_args()

    print(f"{'mode':10} {'group':14} {'side':4} {'now':>8} {'alone':>8} {'flat':>8} "
          f"{'equal':>8} {'budget':>8} {'margin':>8}")
    short = []
    notes = ["clk is the clock port and has no I/O delay, see the clock budget"]
    for mode, (clock, first) in MODES.items():
        for side, corner in (("max", "SS"), ("min", "FF")):
            timing = f"{args.alone}/timing/{mode}/{corner}"
            flat = flat_slacks(f"{args.flat}/{mode}_{corner}/port_budget.rpt", clock, corner)
            alone = alone_slacks(f"{timing}/sta.tsv", side)
            constants = clock_and_constants(f"{timing}/effective.sdc", clock)
            now = delays_now(f"{timing}/effective.sdc", side, constants)
            for port, value in sorted(constants.items()):
                note = f"{port} is held at {value} by case analysis in {mode} and has no budget"
                if note not in notes:
                    notes.append(note)
            for name, _, _ in GROUPS:
                if side == "max":
                    equal = now[name] + alone[name] - flat[name]
                    budget = max(first[side], math.ceil((equal + MARGIN_PS[side]) / 10.0) * 10.0)
                    margin = now[name] - budget
                else:
                    equal = now[name] + flat[name] - alone[name]
                    budget = min(first[side], math.floor(equal - MARGIN_PS[side]))
                    margin = budget - now[name]
                print(f"{mode:10} {name:14} {side:4} {now[name]:8.1f} {alone[name]:8.1f} {flat[name]:8.1f} "
                      f"{equal:8.1f} {budget:8.1f} {margin:8.1f}")
                if margin < 0:
                    short.append(f"{name} -{side} ({mode}) {now[name]:.1f} ps in force, {budget:.1f} ps needed")
    print()
    for note in notes:
        print(f"note  {note}")
    if args.check:
        for item in short:
            print(f"FAIL  slice port budget {item}")
        print(f"PORT BUDGETS {'FAIL' if short else 'PASS'}")
        if short:
            sys.exit(1)


if __name__ == "__main__":
    main()
