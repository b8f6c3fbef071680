# ============================================================================
# handoff_gds.py : GDS view read back in KLayout
# ============================================================================

import re
import sys

import klayout.db as db

# gds and size come from klayout -rd

layout = db.Layout()
layout.read(gds)
dbu = layout.dbu

tops = [cell.name for cell in layout.top_cells()]
top = layout.cell("fba_slice")
failed = top is None or tops != ["fba_slice"]

# A cell that the kit's GDS was not merged for stays empty. The kit has no
# layout for the fakeram SRAMs, which the flow lets stay empty as well, so
# the chip must take those from their own abstracts.
empty = []
placeholders = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != "fba_slice":
        (placeholders if re.fullmatch(r"fakeram.*", cell.name) else empty).append(cell.name)
failed = failed or bool(empty)

box = top.bbox() if top else db.Box()
print(f"handoff_gds: top cells {' '.join(tops)}")
print(f"handoff_gds: empty SRAM placeholders {' '.join(sorted(placeholders))}")
print(f"handoff_gds: {layout.cells()} cells, {len(empty)} other empty, outline {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um")
for name in empty[:10]:
    print(f"handoff_gds: empty cell {name}")

# Every shape must lie inside the abstract's outline
width, height = (float(value) for value in size.split())
outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
if not outline.contains(box.p1) or not outline.contains(box.p2):
    print(f"handoff_gds: shapes reach outside the abstract's {width:.3f} x {height:.3f} um")
    failed = True

print("handoff_gds: FAIL" if failed else "handoff_gds: PASS")
sys.exit(1 if failed else 0)
