#!/usr/bin/env python3
# ==============================================================================
# design.py  Design description of the ECO revision's patched copy
# ==============================================================================
"""Writes the design description of the patched copy with paths from the
project's root, since the sign-off command reads every path from there."""

import json
import sys

source, output = sys.argv[1], sys.argv[2]
with open(f"{source}/design.json") as handle:
    design = json.load(handle)


def rooted(path):
    return f"{source}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [rooted(path) for path in bench[key]]
for key in ("spec", "model"):
    design[key] = rooted(design[key])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
