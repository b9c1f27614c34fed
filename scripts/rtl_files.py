#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : RTL file list of one level
# ============================================================================

import json
import os
import sys
from glob import glob

if len(sys.argv) < 2:
    sys.exit("usage: rtl_files.py LEVEL [REPLACEMENT.sv ...]")

level = sys.argv[1]
design = f"designs/{level}.json"

if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob("rtl/*.sv"))
    files.remove("rtl/txeq_pkg.sv")
    files.insert(0, "rtl/txeq_pkg.sv")

# ---- Replacements ----
# A replacement takes the place of the RTL file of the same name.
for replacement in sys.argv[2:]:
    name = os.path.basename(replacement)
    matches = [i for i, path in enumerate(files) if os.path.basename(path) == name]
    if not matches:
        sys.exit(f"rtl_files.py: {replacement} replaces no file of {level}")
    for i in matches:
        files[i] = replacement

missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit(f"rtl_files.py: missing {' '.join(missing)}")

print(" ".join(files))
