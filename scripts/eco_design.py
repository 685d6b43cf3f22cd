#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own RTL, bench and model."""
import json
import sys

root = sys.argv[1].rstrip("/")
path = f"{root}/design.json"
design = json.load(open(path))


def moved(name):
    for folder in ("rtl/", "tb/", "model/"):
        if name.startswith(folder) or name == folder.rstrip("/"):
            return f"{root}/{name}"
    return name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
