#!/usr/bin/env python3
"""Print the copy's design file with every source path under the copy, for sign-off from the project's root."""
import json
import sys

root = sys.argv[1].rstrip("/")
design = json.load(open(f"{root}/design.json"))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
