#!/usr/bin/env python3
"""Points the design description of the patched copy at the copy's own RTL,
bench and model.

usage: eco_design.py DESIGN.json COPY_FOLDER"""
import json
import os
import sys

path, folder = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [os.path.join(folder, f) for f in design["files"]]
design["bench"]["files"] = [os.path.join(folder, f) for f in design["bench"]["files"]]
design["model"] = os.path.join(folder, design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
