# Read the GDS back
import sys

import klayout.db as db

layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"handoff_read: FAIL {gds} cannot be read: {error}")
    sys.exit(1)
print("handoff_read: loaded")

# Check the top cell and its outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"handoff_read: FAIL top cells are {tops}, not {top}")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"handoff_read: macro {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
print("handoff_read: PASS")
