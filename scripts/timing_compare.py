#!/usr/bin/env python3
"""Side-by-side timing record of the layout flow and sign-off, from the timer sessions of timing_compare.tcl."""

import argparse
import re
import sys
import textwrap

HOLD_AGREEMENT = 2.0
# The flow's report and the flat timing log round to 0.1 ps
ROUNDING = 0.051
UNCERTAINTY = {"max": 25.0, "min": 8.0}


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Records of one timer session
RECORD_FIELDS = {"input": 3, "path": 11, "worst": 4, "figure": 7, "done": 1}


def read_session(path):
    session = {"inputs": [], "paths": [], "worst": {}, "figures": {}}
    lines = read_lines(path)
    if not lines or lines[-1] != "done":
        raise Failure(f"{path}: the session did not finish (no closing line 'done')")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in RECORD_FIELDS or len(fields) != RECORD_FIELDS[kind]:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        if kind == "input":
            session["inputs"].append((fields[1], fields[2]))
        elif kind == "path":
            source, check, slack, start, end, start_clock, end_clock, start_port, end_port, boundary = fields[1:]
            session["paths"].append({
                "source": source, "check": check, "slack": number_of(slack, path, number),
                "start": start, "end": end, "start_clock": start_clock, "end_clock": end_clock,
                "start_port": start_port == "1", "end_port": end_port == "1",
                "boundary": tuple(boundary.split()),
            })
        elif kind == "worst":
            session["worst"][(fields[1], fields[2])] = number_of(fields[3], path, number)
        elif kind == "figure":
            source, check, slack, start, end, boundary = fields[1:]
            if slack in ("none", "inside"):
                value = slack
            else:
                value = number_of(slack, path, number)
            session["figures"][(source, check, start, end, tuple(boundary.split()))] = value
    return session


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}:{number}: not a number: {text}")


def key_of(path):
    return (path["check"], path["start"], path["end"], path["boundary"])


def figure(session, source, path):
    key = (source, path["check"], path["start"], path["end"], path["boundary"])
    if key not in session["figures"]:
        raise Failure(f"no {source} figure for {path['start']} to {path['end']}")
    return session["figures"][key]


# Sign-off's path reports. Its timer writes them in ns, which the clock
# uncertainty of every clocked path confirms against the constraints.
NOTE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")
STARTPOINT = re.compile(r"^Startpoint: (\S+)(?: \(.*\))?$")
ENDPOINT = re.compile(r"^Endpoint: (\S+)(?: \(.*\))?$")
CONTINUATION = re.compile(r"^\s+\(.*\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
PATH_TYPE = re.compile(r"^Path Type: (max|min)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
POINT = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+){1,5})(?:([v^])\s+)?(\S.*)$")
PIN = re.compile(r"^\S+ \([^()\s]+\)$")
STEP = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                  r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|max_delay|min_delay"
                  r"|(input|output) external delay|data (arrival|required) time|slack \((MET|VIOLATED)\))$")


def read_signoff_report(path, path_type):
    paths = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        if not line.strip() or RULE.match(line) or HEADER.match(line):
            continue
        if NOTE.match(line):
            if current is not None:
                raise Failure(f"{where}: message inside a path: {line}")
            continue
        match = STARTPOINT.match(line)
        if match:
            if current is not None:
                raise Failure(f"{where}: path without a slack line before it")
            current = {"start": match.group(1), "end": None, "type": None, "pin": None, "arrived": False,
                       "uncertainties": []}
            continue
        if current is None:
            raise Failure(f"{where}: unparsed line: {line}")
        match = ENDPOINT.match(line)
        if match:
            current["end"] = match.group(1)
            continue
        if CONTINUATION.match(line) or GROUP.match(line):
            continue
        match = PATH_TYPE.match(line)
        if match:
            current["type"] = match.group(1)
            continue
        match = POINT.match(line)
        if not match or not (STEP.match(match.group(3)) or match.group(2) and PIN.match(match.group(3))):
            raise Failure(f"{where}: unparsed line: {line}")
        values, edge, description = match.groups()
        value = float(values.split()[-1])
        if description == "data arrival time":
            current["arrived"] = True
        elif edge and not current["arrived"]:
            current["pin"] = description.split()[0]
        elif description == "clock uncertainty":
            current["uncertainties"].append(abs(float(values.split()[0])))
        elif description.startswith("slack ("):
            finish_signoff_path(current, value, path_type, where)
            paths.append(current)
            current = None
    if current is not None:
        raise Failure(f"{path}: the last path has no slack line")
    if not paths:
        raise Failure(f"{path}: no paths")
    return paths


def finish_signoff_path(current, slack, path_type, where):
    if current["type"] != path_type:
        raise Failure(f"{where}: path type {current['type']}, expected {path_type}")
    if current["end"] is None or current["pin"] is None:
        raise Failure(f"{where}: path without an endpoint")
    if current["pin"] != current["end"] and not current["pin"].startswith(current["end"] + "/"):
        raise Failure(f"{where}: last pin {current['pin']} is not on the endpoint {current['end']}")
    for uncertainty in current["uncertainties"]:
        if abs(uncertainty * 1000.0 - UNCERTAINTY[path_type]) > 0.01:
            raise Failure(f"{where}: clock uncertainty {uncertainty} is not {UNCERTAINTY[path_type]:g} ps in ns")
    current["slack"] = slack * 1000.0


def signoff_figure(report, path):
    found = [entry["slack"] for entry in report if entry["pin"] == path["end"]]
    return min(found) if found else None


# The flow's own report of the final stage
def read_flow_report(path):
    worst = {}
    for line in read_lines(path):
        match = re.match(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)$", line)
        if match:
            if match.group(1) in worst:
                raise Failure(f"{path}: two lines of worst slack {match.group(1)}")
            worst[match.group(1)] = float(match.group(2))
    for side in ("max", "min"):
        if side not in worst:
            raise Failure(f"{path}: no line 'worst slack {side}'")
    return {"setup": worst["max"], "hold": worst["min"]}


# The log of flat timing in the functional mode at the fast corner
def read_flat_log(path):
    verdict = None
    hold_paths = 0
    in_hold = False
    for line in read_lines(path):
        match = re.match(r"^(PASS|FAIL) flat_timing func fast (setup|hold): WNS (-?\d+(?:\.\d+)?) ps", line)
        if match:
            in_hold = match.group(2) == "hold"
            if in_hold:
                if verdict is not None:
                    raise Failure(f"{path}: two hold results")
                verdict = float(match.group(3))
            continue
        if in_hold and line.startswith("Startpoint: "):
            hold_paths += 1
    if verdict is None:
        raise Failure(f"{path}: no line 'PASS flat_timing func fast hold'")
    return verdict, hold_paths


# Names
def partition_of(name):
    match = re.match(r"^(u_partition_\d+)/", name)
    return match.group(1) if match else ""


def is_hop(name):
    inner = name.split("/", 1)[1] if partition_of(name) else ""
    return inner.startswith("u_result_hop.") or inner.startswith("chain_out_")


def is_hop_end(name):
    inner = name.split("/", 1)[1] if partition_of(name) else ""
    return inner.startswith("u_result_hop.") or inner.startswith("chain_in_")


def classify(path):
    start, end = path["start"], path["end"]
    if path["start_port"] or path["end_port"]:
        return "port"
    if is_hop(start):
        if is_hop_end(end) and partition_of(end) != partition_of(start):
            return "chain hop"
        if re.match(r"^u_merge\.(north|south)_input_", end):
            return "chain hop"
    if path["start_clock"] != path["end_clock"]:
        return "crossing"
    if partition_of(end) and partition_of(end) != partition_of(start):
        return "crossing"
    if start.startswith("u_station_") or end.startswith("u_station_"):
        return "station"
    return "other"


def partitions(path):
    names = {partition_of(name) for name in (path["start"], path["end"]) + path["boundary"]}
    names.discard("")
    return " ".join(sorted(names, key=lambda name: int(name.rsplit("_", 1)[1]))) or "-"


# Layout of the record
def signed(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    return f"{value:+.{digits}f}"


def agreement(flat, top_view):
    if top_view == "inside" or flat == "inside":
        return "inside"
    if not isinstance(flat, float) or not isinstance(top_view, float):
        return "no path"
    return "yes" if abs(flat - top_view) <= HOLD_AGREEMENT else "no"


def row_lines(rank, columns, widths, path):
    cells = [str(rank).rjust(2)] + [str(value).rjust(width) for value, width in zip(columns, widths)]
    return ["  ".join(cells),
            f"    from {path['start']}",
            f"    to   {path['end']}" + (f"  (through {' '.join(path['boundary'])})" if path["boundary"] and
                                          set(path["boundary"]) - {path["start"], path["end"]} else "")]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def level_table(title, session, report, check, strip=None):
    listed = {}
    for path in session["paths"]:
        if path["check"] != check:
            continue
        for source in ("flow", "signoff"):
            value = figure(session, source, path)
            if not isinstance(value, float):
                raise Failure(f"{title}: {source} has no figure for {path['start']} to {path['end']}")
            if path["source"] == source and abs(value - path["slack"]) > 0.01:
                raise Failure(f"{title}: {source} figure {value} of {path['end']} differs from its own list's "
                              f"{path['slack']}")
        listed.setdefault(key_of(path), path)
    rows = sorted(listed.values(), key=lambda path: (min(figure(session, "flow", path),
                                                         figure(session, "signoff", path)), path["end"]))[:10]

    names = ["flow", "sign-off", "report", "diff", "type"]
    widths = [7, 8, 7, 6, 9]
    if check == "hold":
        names += ["partition", "flat", "top view", "agree"]
        widths += [9, 6, 8, 7]
    lines = heading(title, "-")
    lines.append("  ".join(["#".rjust(2)] + [name.rjust(width) for name, width in zip(names, widths)]))
    for rank, path in enumerate(rows, 1):
        flow = figure(session, "flow", path)
        signoff = figure(session, "signoff", path)
        columns = [signed(flow), signed(signoff), signed(signoff_figure(report, path)), signed(signoff - flow),
                   classify(path)]
        if check == "hold":
            if strip is None:
                columns += [partitions(path), "n/a", "n/a", "n/a"]
            else:
                flat = figure(strip["flat"], "flat", path)
                top_view = figure(strip["topview"], "topview", path)
                columns += [partitions(path), signed(flat), signed(top_view), agreement(flat, top_view)]
        lines += row_lines(rank, columns, widths, path)
    lines.append("")
    return lines


def flat_table(strip, source, title):
    rows = sorted((path for path in strip["flat"]["paths"] if path["source"] == source),
                  key=lambda path: (path["slack"], path["end"]))[:10]
    if len(rows) < 10:
        raise Failure(f"{title}: flat timing listed {len(rows)} hold paths, 10 wanted")
    names = ["flat", "top view", "type", "partition", "agree"]
    widths = [6, 8, 9, 27, 7]
    lines = heading(title, "-")
    lines.append("  ".join(["#".rjust(2)] + [name.rjust(width) for name, width in zip(names, widths)]))
    for rank, path in enumerate(rows, 1):
        flat = figure(strip["flat"], "flat", path)
        if not isinstance(flat, float) or abs(flat - path["slack"]) > 0.01:
            raise Failure(f"flat figure of {path['end']} differs from its own list")
        top_view = figure(strip["topview"], "topview", path)
        columns = [signed(flat), signed(top_view), classify(path), partitions(path), agreement(flat, top_view)]
        lines += row_lines(rank, columns, widths, path)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--top", required=True, help="records of the top's level session")
    parser.add_argument("--partition", required=True, help="records of the partition's level session")
    parser.add_argument("--flat", required=True, help="records of the flat view session")
    parser.add_argument("--top-view", required=True, help="records of the top view session")
    parser.add_argument("--top-flow-report", required=True)
    parser.add_argument("--partition-flow-report", required=True)
    parser.add_argument("--top-setup-report", required=True)
    parser.add_argument("--top-hold-report", required=True)
    parser.add_argument("--partition-setup-report", required=True)
    parser.add_argument("--partition-hold-report", required=True)
    parser.add_argument("--flat-log", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    if not re.match(r"^r\d+$", arguments.run):
        raise Failure(f"run name {arguments.run!r}, expected r and a number")
    top = read_session(arguments.top)
    partition = read_session(arguments.partition)
    strip = {"flat": read_session(arguments.flat), "topview": read_session(arguments.top_view)}
    flow_reports = {"dms_top": read_flow_report(arguments.top_flow_report),
                    "dms_partition": read_flow_report(arguments.partition_flow_report)}
    signoff_reports = {
        ("dms_top", "setup"): read_signoff_report(arguments.top_setup_report, "max"),
        ("dms_top", "hold"): read_signoff_report(arguments.top_hold_report, "min"),
        ("dms_partition", "setup"): read_signoff_report(arguments.partition_setup_report, "max"),
        ("dms_partition", "hold"): read_signoff_report(arguments.partition_hold_report, "min"),
    }
    flat_worst, flat_logged = read_flat_log(arguments.flat_log)

    # The reruns must give the figures of the runs that they stand for
    sessions = {"dms_top": top, "dms_partition": partition}
    for level, session in sessions.items():
        for check in ("setup", "hold"):
            rerun = session["worst"].get(("flow", check))
            if rerun is None:
                raise Failure(f"{level}: the session gives no worst {check} slack")
            if abs(rerun - flow_reports[level][check]) > ROUNDING:
                raise Failure(f"{level}: worst {check} slack {rerun:.2f} ps, the flow's report has "
                              f"{flow_reports[level][check]:.1f} ps")
    flat_rerun = strip["flat"]["worst"].get(("flat", "hold"))
    if flat_rerun is None or abs(flat_rerun - flat_worst) > ROUNDING:
        raise Failure(f"flat timing gives worst hold {flat_rerun} ps, its log {flat_worst:.1f} ps")

    lines = [
        f"Generated by `{arguments.command}` (scripts/timing_compare.tcl, scripts/timing_compare.py) from the final "
        f"layouts and sign-off reports of run {arguments.run}. Do not edit.",
        "",
    ]
    lines += heading(f"Timing paths of the layout flow and sign-off, run {arguments.run}", "=")
    lines += paragraph(
        "All figures are slacks in ps in the functional mode, setup at the slow corner (SS) and hold at the fast "
        "corner (FF). \"flow\" is the layout tool's timer on the final database with the flow's parasitics, loaded "
        "as the final stage loads it. \"sign-off\" is the same session with sign-off's parasitics read in their "
        "place, so the two differ by extraction alone. \"report\" is sign-off's own figure for the same endpoint, "
        "where its setup or hold report lists it, and \"diff\" is sign-off minus flow. Each level's table holds the "
        "ten paths that are worst by either figure.")
    lines += paragraph(
        "In the hold tables \"partition\" names the partition instances that a path runs in or through, at the top "
        "through their timing views. \"flat\" is flat timing across both levels and \"top view\" is flat timing's "
        "top view, which times the partitions by their timing views, both with the flow's parasitics. \"agree\" "
        f"tells whether the two are within {HOLD_AGREEMENT:g} ps on the path. A path inside a partition is "
        "\"inside\" there, since the top view sees only the partition's timing view. The partition's own paths are "
        "not looked up in flat timing (n/a).")
    lines += paragraph(
        "The type comes from the names. \"port\" starts or ends at a port of the level, \"chain hop\" runs from a "
        "partition's result hop to the next partition's hop or into the merge input registers, \"crossing\" runs "
        "between clocks or into a partition's pins, \"station\" starts or ends at a spine station register, and "
        "\"other\" is the rest.")

    lines += heading("Worst slack", "-")
    lines.append(f"{'level':<14}{'check':<7}{'flow report':>12}{'flow':>8}{'sign-off':>10}{'report':>8}")
    for level, session in sessions.items():
        for check in ("setup", "hold"):
            report = min(entry["slack"] for entry in signoff_reports[(level, check)])
            lines.append(f"{level:<14}{check:<7}{signed(flow_reports[level][check]):>12}"
                         f"{signed(session['worst'][('flow', check)]):>8}"
                         f"{signed(session['worst'][('signoff', check)]):>10}{signed(report):>8}")
    lines.append(f"{'strip (flat)':<14}{'hold':<7}{signed(flat_worst):>12}{signed(flat_rerun):>8}{'-':>10}{'-':>8}")
    lines.append("")
    lines += paragraph(
        "\"flow report\" is the final stage's timing report, and for the strip the log of flat timing. Each rerun "
        "must reproduce it to its rounding, or no record is written. \"report\" is the worst path of sign-off's "
        "setup or hold report.")
    if flat_logged < 10:
        lines += paragraph(
            f"The flat timing log holds {flat_logged} hold paths, fewer than ten, so flat timing was run again for "
            "the lists below, with its own script and inputs.")
    else:
        lines += paragraph(f"The flat timing log holds {flat_logged} hold paths.")

    lines += level_table("Top, setup, SS", top, signoff_reports[("dms_top", "setup")], "setup")
    lines += level_table("Top, hold, FF", top, signoff_reports[("dms_top", "hold")], "hold", strip)
    lines += level_table("Partition, setup, SS", partition, signoff_reports[("dms_partition", "setup")], "setup")
    lines += level_table("Partition, hold, FF", partition, signoff_reports[("dms_partition", "hold")], "hold")
    lines += flat_table(strip, "flat", "Strip, hold, FF, flat timing")
    lines += paragraph("The ten worst hold paths of flat timing that pass a partition pin follow. On these the top "
                       "view times the partition by its timing view.")
    lines += flat_table(strip, "flat_pins", "Strip, hold, FF, flat timing across partition pins")

    lines += heading("Inputs", "-")
    for level, session in sessions.items():
        for kind, path in session["inputs"]:
            lines.append(f"{level:<14}{kind.replace('_', ' '):<16}{path}")
    for label, path in (("dms_top", arguments.top_flow_report), ("dms_partition", arguments.partition_flow_report)):
        lines.append(f"{label:<14}{'flow report':<16}{path}")
    for (level, check), path in (
            (("dms_top", "setup"), arguments.top_setup_report), (("dms_top", "hold"), arguments.top_hold_report),
            (("dms_partition", "setup"), arguments.partition_setup_report),
            (("dms_partition", "hold"), arguments.partition_hold_report)):
        lines.append(f"{level:<14}{'sign-off ' + check:<16}{path}")
    lines.append(f"{'strip':<14}{'flat log':<16}{arguments.flat_log}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL timing_compare: {failure}", file=sys.stderr)
        sys.exit(1)
