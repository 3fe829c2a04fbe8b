import glob
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
with open(sys.argv[1]) as stream:
    design = json.load(stream)

names = []
for pattern in design["files"]:
    found = sorted(glob.glob(os.path.join(root, pattern)))
    if not found:
        sys.exit(f"design_files: no file matches {pattern}")
    names += found
print(" ".join(names))
