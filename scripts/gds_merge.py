# ============================================================================
# gds_merge.py : hardened blocks' layout merged into a level's stream
# ============================================================================
#
# Usage: klayout -zz -r scripts/gds_merge.py -rd in_gds=FILE -rd blocks="FILE ..." -rd out_gds=FILE
# GDS_ALLOW_EMPTY names the cells that may stay empty, as for def2stream.py.

import os
import re
import sys

import pya

# ---- Merge ----
# Each block's cells replace those of the same name. The block's own cell
# was written empty from its abstract, and the standard cells and vias it
# shares with the level are the same, so nothing is drawn twice.
layout = pya.Layout()
layout.read(in_gds)
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split():
    layout.read(path, options)

# ---- Checks ----
errors = 0
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    print(f"[ERROR] top cells after the merge: {' '.join(tops)}")
    errors += 1

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in layout.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"[ERROR] cell {cell.name} is empty after the merge")
        errors += 1

for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    merged = layout.cell(name)
    if merged is None or merged.is_empty():
        print(f"[ERROR] block {name} of {path} is missing from the merge")
        errors += 1
    else:
        copies = sum(1 for inst in layout.top_cell().each_inst() if inst.cell_index == merged.cell_index())
        print(f"[INFO] block {name} from {path}: {copies} copies in {layout.top_cell().name}")

if errors == 0:
    layout.write(out_gds)
sys.exit(errors)
