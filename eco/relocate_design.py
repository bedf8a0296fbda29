#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own sources."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the copy's designs/dms_top.json, rewritten in place")
parser.add_argument("prefix", help="the copy's folder, relative to the project's root")
args = parser.parse_args()

with open(args.design) as stream:
    design = json.load(stream)

# Sources, bench files, case data and the model move; the specification stays the project's.
relocate = lambda path: f"{args.prefix}/{path}"
design["files"] = [relocate(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [relocate(path) for path in bench["files"]]
bench["data"] = [relocate(path) for path in bench["data"]]
design["model"] = relocate(design["model"])

# A run that names its case folder reads the copy's, where the new cases are written
bench["plusargs"] = [" ".join(relocate(word[len("+cases="):]).join(["+cases=", ""]) if word.startswith("+cases=") else word
                              for word in run.split()) for run in bench["plusargs"]]

with open(args.design, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
