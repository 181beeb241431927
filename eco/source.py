#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# source.py : fixed RTL and bench, as a patched copy
# ----------------------------------------------------------------------------
"""Copies rtl/, tb/ and design.json to a folder, applies the ECO's patches there
and points the copy's design file at the copied sources.

usage: source.py FOLDER PATCH...
"""

import json
import os
import shutil
import subprocess
import sys

folder = sys.argv[1]
patches = sys.argv[2:]

if os.path.exists(folder):
    shutil.rmtree(folder)
os.makedirs(folder)
for name in ("rtl", "tb"):
    shutil.copytree(name, os.path.join(folder, name))
shutil.copy("design.json", folder)

for patch in patches:
    with open(patch) as handle:
        subprocess.run(["patch", "-p1", "--quiet", "--forward", "--no-backup-if-mismatch", "-d", folder],
                       stdin=handle, check=True)

# Sign-off and the flow read the design file's paths from the project's root.
path = os.path.join(folder, "design.json")
design = json.load(open(path))
design["files"] = [os.path.join(folder, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(folder, name) for name in design["bench"]["files"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"source: {len(patches)} patches applied in {folder}")
