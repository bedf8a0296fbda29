#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its level, view, corner, mode and stage."""

import argparse
import hashlib
import sys
from pathlib import Path

LEVELS = ("dms_partition", "dms_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
VIEWS = {
    ".gds": "GDS",
    ".lef": "LEF",
    ".lib": "Liberty",
    ".v": "netlist",
    ".spef": "SPEF",
    ".sdc": "SDC",
    ".csv": "spares",
}
COLUMNS = ("file", "level", "view", "corner", "mode", "stage", "bytes", "sha256")


def describe(name):
    path = Path(name)
    stem = path.stem
    level = next((level for level in LEVELS if stem == level or stem.startswith(level + "_")), None)
    if level is None or path.suffix not in VIEWS:
        raise ValueError(f"cannot tell the level and view of {name}")
    view = VIEWS[path.suffix]
    tags = stem[len(level):].lstrip("_").split("_") if stem != level else []
    corner = mode = "-"
    for tag in tags:
        if tag in CORNERS:
            corner = tag
        elif tag in MODES:
            mode = tag
        elif tag == "pg" and view == "netlist":
            view = "pg_netlist"
        elif tag == "spares" and view == "spares":
            pass
        elif tag == "spare" and view == "spares":
            view = "spare_reach"
        elif tag == "reach" and view == "spare_reach":
            pass
        else:
            raise ValueError(f"unknown part {tag} in {name}")
    # A timing model without a mode in its name is the functional one
    if view == "Liberty" and mode == "-":
        mode = "func"
    return level, view, corner, mode


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def verify(folder, manifest):
    """Every file of the manifest present with its size and checksum, and nothing else in the folder."""
    try:
        lines = manifest.read_text().splitlines()
    except OSError as error:
        print(f"FAIL handoff_manifest: {error}")
        return 1
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        print(f"FAIL handoff_manifest: {manifest} has no header {' '.join(COLUMNS)}")
        return 1
    problems = []
    listed = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            problems.append(f"line not understood: {line[:60]}")
            continue
        row = dict(zip(COLUMNS, fields))
        listed.add(row["file"])
        path = folder / row["file"]
        if not path.is_file():
            problems.append(f"missing {row['file']}")
        elif str(path.stat().st_size) != row["bytes"] or checksum(path) != row["sha256"]:
            problems.append(f"{row['file']} differs from the manifest")
    unlisted = sorted(path.name for path in folder.iterdir() if path.name not in listed and path != manifest)
    if unlisted:
        problems.append(f"not in the manifest: {' '.join(unlisted)}")
    for problem in problems:
        print(f"FAIL handoff_manifest: {problem}")
    if problems or not listed:
        print(f"FAIL handoff_manifest: {len(listed)} files listed, {len(problems)} problems")
        return 1
    print(f"PASS handoff_manifest: {len(listed)} files as listed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--stage", nargs="+", action="append", metavar=("STAGE", "FILE"),
                        help="a stage followed by the files that it wrote")
    parser.add_argument("--check", action="store_true", help="compare the folder with its manifest")
    parser.add_argument("-o", "--output", required=True, type=Path)
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(verify(arguments.folder, arguments.output))
    if not arguments.stage:
        parser.error("--stage is needed to write a manifest")

    rows = []
    seen = set()
    for stage, *files in arguments.stage:
        if not files:
            sys.exit(f"handoff_manifest: stage {stage} lists no file")
        for name in files:
            if name in seen:
                sys.exit(f"handoff_manifest: {name} is listed twice")
            seen.add(name)
            path = arguments.folder / name
            if not path.is_file():
                sys.exit(f"handoff_manifest: missing {path}")
            try:
                level, view, corner, mode = describe(name)
            except ValueError as error:
                sys.exit(f"handoff_manifest: {error}")
            rows.append((name, level, view, corner, mode, stage, str(path.stat().st_size), checksum(path)))

    # Anything else in the folder would go out unlisted
    unlisted = sorted(path.name for path in arguments.folder.iterdir()
                      if path.name not in seen and path.resolve() != arguments.output.resolve())
    if unlisted:
        sys.exit(f"handoff_manifest: files in {arguments.folder} that no stage wrote: {' '.join(unlisted)}")

    rows.sort(key=lambda row: (row[1], row[2], row[0]))
    with open(arguments.output, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {arguments.output}")


if __name__ == "__main__":
    main()
