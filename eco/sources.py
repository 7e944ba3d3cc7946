#!/usr/bin/env python3
"""Point a patched copy's design description and file list at the copy's own files."""
import json
import os
import sys

copy = sys.argv[1]


def moved(path):
    if path.startswith(("rtl/", "tb/", "model/")) and os.path.exists(os.path.join(copy, path)):
        return os.path.join(copy, path)
    return path


design_path = os.path.join(copy, "design.json")
design = json.load(open(design_path))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(design_path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")

list_path = os.path.join(copy, "rtl", "files.f")
lines = [moved(line.strip()) for line in open(list_path) if line.strip()]
with open(list_path, "w") as output:
    output.write("".join(f"{line}\n" for line in lines))
