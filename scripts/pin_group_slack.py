#!/usr/bin/env python3
"""Slack at the partition's pin groups and its clock arrival, as rows of the tables in the integration notes."""

import argparse
import fnmatch
import json
import os
import re
import sys

# Setup is read at the slow corner and hold at the fast one, in the functional mode.
CHECKS = (("setup", "max", "SS"), ("hold", "min", "FF"))
LEVELS = ("dms_partition", "dms_top")

# Pin groups, in the tables' order
GROUPS = (
    ("spine buses", "input", ("weight_*", "tile_*", "command_*")),
    ("``rst_n``", "input", ("rst_n",)),
    ("chain inputs", "input", ("chain_in_*",)),
    ("chain outputs", "output", ("chain_out_*",)),
    ("scan inputs", "input", ("scan_en", "scan_in")),
    ("scan outputs", "output", ("scan_out",)),
    ("``partition_id``", "input", ("partition_id",)),
)

# Cells that the constraints leave without a timed path. A path found there
# means the constraints changed, and the script stops rather than print it.
UNTIMED = {
    ("dms_partition", "``partition_id``", "hold"): "not timed",
    ("dms_top", "scan inputs", "setup"): "not timed",
    ("dms_top", "scan outputs", "setup"): "not timed",
    ("dms_top", "``partition_id``", "setup"): "tied",
    ("dms_top", "``partition_id``", "hold"): "tied",
}

# At the top a path out of a partition that ends at another partition's pin
# is counted at that pin. The rest must end where the wording says.
TOP_OUTPUT_ENDS = {
    "chain outputs": ("into the merge", "u_merge.*"),
    "scan outputs": ("to the ``scan_out`` ports", "scan_out[[]*"),
}

# The session's timer agrees with sign-off's within 0.5 ps where a path ends
# at a register or a partition pin. At an output port it takes the clock
# arrival at the output delay's reference pin differently, up to 31 ps apart
# in r23, so the session never stands in for the report at a port.
AGREEMENT_NS = 0.0005

PARTITION_PIN = re.compile(r"^u_partition_\d+/(.+)$")


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text}")


def bare(name):
    return re.sub(r"\[\d+\]$", "", name)


def group_of(pin):
    for label, direction, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(bare(pin), pattern) for pattern in patterns):
            return label
    return None


# Sign-off's timing facts: the worst path to every endpoint, with its start
def read_signoff_paths(path):
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise Failure(f"{path}: the timing run did not finish (no closing line 'end')")
    # An endpoint has a path in each path group that reaches it.
    paths = []
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Failure(f"{path}:{line_number}: unparsed line: {line}")
        paths.append((fields[1], number(fields[4], f"{path}:{line_number}"), fields[5], fields[6]))
    if not paths:
        raise Failure(f"{path}: no endpoint slack")
    return paths


# A timer session of pin_group_slack.tcl: the worst path from each boundary
# pin to every endpoint that it reaches
def read_session(path):
    lines = read_lines(path)
    if not lines or lines[-1] != "done":
        raise Failure(f"{path}: the session did not finish (no closing line 'done')")
    paths = {}
    for line_number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "path" or fields[1] not in ("max", "min"):
            raise Failure(f"{path}:{line_number}: unparsed line: {line}")
        side, start, slack, end = fields[1:]
        paths[(side, start, end)] = number(slack, f"{path}:{line_number}")
    return paths


# Which boundary pin of the partition a path starts or ends at, by level
def boundary_pin(level, name):
    if level == "dms_partition":
        return name if "/" not in name else None
    match = PARTITION_PIN.match(name)
    return match.group(1) if match else None


# Endpoint slacks of one group in sign-off's report. In the partition an
# input group's paths count from the port and an output group's at the port.
# At the top the pins of the partitions' timing views are endpoints, and a
# path out of a partition counts where it leaves.
def reported(level, label, direction, side, paths):
    found = {}
    for path_side, slack, end, start in paths:
        if path_side != side:
            continue
        starts_here = (level == "dms_partition") == (direction == "input")
        pin = boundary_pin(level, start if starts_here else end)
        if pin is None or group_of(pin) != label:
            continue
        if level == "dms_top" and direction == "output" and boundary_pin(level, end) is not None:
            continue
        if end not in found or slack < found[end][0]:
            found[end] = (slack, start)
    return found


# The session's endpoints of a group that starts at its pins, with the worst slack to each
def reached(level, label, side, session):
    found = {}
    for (path_side, start, end), slack in session.items():
        if path_side != side or group_of(boundary_pin(level, start) or "") != label:
            continue
        if level == "dms_top" and boundary_pin(level, end) is not None:
            continue
        if end not in found or slack < found[end][0]:
            found[end] = (slack, start)
    return found


def cell(level, label, direction, check, side, paths, session, notes):
    untimed = UNTIMED.get((level, label, check))
    found = reported(level, label, direction, side, paths)
    from_pins = (level == "dms_partition") == (direction == "input")
    reach = reached(level, label, side, session) if from_pins else {}
    if untimed:
        if found or reach:
            raise Failure(f"{level} {label} {check}: timed paths where the constraints should leave none")
        return untimed
    if not found and not reach:
        raise Failure(f"{level} {label} {check}: no endpoint found in the reports")

    ends = dict(found)
    if from_pins:
        # The report gives a path from the group only where it is the worst
        # to its endpoint. The session names every endpoint that the group
        # reaches, and stands in for the report at the others.
        spread = 0.0
        compared = 0
        for end, (slack, start) in found.items():
            if end not in reach:
                raise Failure(f"{level} {label} {check}: the session does not reach {end}")
            if "/" in end:
                spread = max(spread, abs(session[(side, start, end)] - slack))
                compared += 1
        unseen = {end: value for end, value in reach.items() if end not in found}
        at_ports = sorted(end for end in unseen if "/" not in end)
        if at_ports:
            raise Failure(f"{level} {label} {check}: the report misses the ports {', '.join(at_ports)}, "
                          "where the session's output delays differ from sign-off's")
        if unseen:
            end = min(unseen, key=lambda name: unseen[name][0])
            decides = not found or unseen[end][0] - spread < min(found.values())[0]
            if decides and (compared == 0 or spread > AGREEMENT_NS):
                raise Failure(f"{level} {label} {check}: the session agrees with the report at {compared} "
                              f"endpoints, within {spread * 1000:.2f} ps, too few or too far to stand in for it")
            notes.append(f"{level} {label} {check}: the report shows the group at {len(found)} of the "
                         f"{len(reach)} endpoints that it reaches, where the session agrees within "
                         f"{spread * 1000:.2f} ps. At the others the session's worst is "
                         f"{ns_to_ps(unseen[end][0])}, {unseen[end][1]} to {end}.")
            ends.update(unseen)

    end = min(ends, key=lambda name: ends[name][0])
    text = ns_to_ps(ends[end][0])
    if level == "dms_top" and label in TOP_OUTPUT_ENDS:
        wording, pattern = TOP_OUTPUT_ENDS[label]
        stray = sorted(name for name in ends if not fnmatch.fnmatchcase(name, pattern))
        if stray:
            raise Failure(f"dms_top {label} {check}: a path ends at {stray[0]}, not {wording}")
        text += f" {wording}"
    return text


def ns_to_ps(value):
    return f"{value * 1000:+.1f} ps"


def rows(cells):
    lines = []
    for row in cells:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


# Clock figures of the partition's run
def clock_figures(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {report_path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"{report_path}: not JSON: {error}")

    def figure(name):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise Failure(f"{report_path}: no figure {name}")
        return value

    arrivals = []
    for corner in ("SS", "TT", "FF"):
        value = figure(f"clock_arrival_clk_func_{corner}_ns")
        if figure(f"clock_arrival_clk_shift_{corner}_ns") != value:
            raise Failure(f"{report_path}: the clock arrival at {corner} differs between modes")
        arrivals.append((corner, f"{value * 1000:.1f} ps"))

    items = {item.get("name"): item.get("text", "")
             for item in report.get("checks", {}).get("clocks", {}).get("items", [])}
    text = items.get("port_skew/func/SS/clk")
    if text is None:
        raise Failure(f"{report_path}: no clock check port_skew/func/SS/clk")
    match = re.match(r"^(\d+(?:\.\d+)?) ns \(at most (\d+(?:\.\d+)?)\), (\S+) at (\d+(?:\.\d+)?), "
                     r"mean (\d+(?:\.\d+)?);", text)
    if not match:
        raise Failure(f"{report_path}: unparsed port_skew/func/SS/clk: {text}")
    spread, limit, register, arrival, mean = match.groups()
    slews = [name for name in items if name.startswith("slew/func/")]
    if len(slews) != 1:
        raise Failure(f"{report_path}: {len(slews)} clock slew checks in the functional mode, one expected")

    figures = [
        f"clock skew: {figure('clock_skew_ns') * 1000:.1f} ps",
        f"registers behind a pin at SS: within {float(spread) * 1000:.1f} ps of the mean "
        f"({float(mean) * 1000:.1f} ps), limit {float(limit) * 1000:.1f} ps, worst {register} "
        f"at {float(arrival) * 1000:.1f} ps",
        f"slowest clock transition: {figure('clock_slew_ps'):.1f} ps at {slews[0].split('/')[-1]}",
    ]
    return arrivals, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff",
                        help="folder of both levels' whole sign-off runs (default build/signoff)")
    parser.add_argument("--sessions", default="build/pin_slack",
                        help="folder of the timer sessions of pin_group_slack.tcl (default build/pin_slack)")
    arguments = parser.parse_args()

    try:
        for folder in (arguments.signoff, arguments.sessions):
            if not os.path.isdir(folder):
                raise Failure(f"no folder {folder}")

        notes = []
        table = [[label] for label, _, _ in GROUPS]
        worst_hold = None
        for level in LEVELS:
            for check, side, corner in CHECKS:
                timing = os.path.join(arguments.signoff, level, "timing", "func", corner)
                paths = read_signoff_paths(os.path.join(timing, "sta.tsv"))
                session = read_session(os.path.join(arguments.sessions, f"{level}_{corner}.tsv"))
                for row, (label, direction, _) in zip(table, GROUPS):
                    row.append(cell(level, label, direction, check, side, paths, session, notes))
                if level == "dms_partition" and side == "min":
                    worst_hold = min(slack for path_side, slack, _, _ in paths if path_side == "min")
        arrivals, figures = clock_figures(os.path.join(arguments.signoff, "dms_partition", "report.json"))
    except Failure as error:
        print(f"FAIL pin_group_slack: {error}")
        return 1

    print("Slack at the partition's pins in the functional mode")
    print("(group, partition run setup and hold, top run setup and hold)")
    print()
    print("\n".join(rows(table)))
    print()
    print("Mean clock arrival at the partition's registers, from its clk pin")
    print()
    print("\n".join(rows(arrivals)))
    print()
    print(f"worst hold of the partition, FF: {ns_to_ps(worst_hold)}")
    for line in figures + notes:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
