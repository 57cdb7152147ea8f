"""Holds the top's GDS to its lanes: every lane instance placed, unmirrored, with the lane's own layout."""
import re
import sys

import klayout.db as db

top_path, lane_path, netlist_path = sys.argv[1:4]
failures = 0


def result(item, ok, text):
    global failures
    print(f"{'pass' if ok else 'FAIL':5s} {item:14s} {text}")
    if not ok:
        failures += 1


def finish():
    print(f"HANDOFF GDS {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


top = db.Layout()
lane = db.Layout()
try:
    top.read(top_path)
    lane.read(lane_path)
except RuntimeError as error:
    result("read", False, str(error))
    finish()

# CELLS
top_cell = top.cell("hawfinch")
lane_top = lane.cell("hawfinch_lane")
result("top_cell", top_cell is not None and top_cell.is_top(), f"hawfinch in {top_path}")
result("lane_cell", lane_top is not None and lane_top.is_top(), f"hawfinch_lane in {lane_path}")
merged = top.cell("hawfinch_lane")
if top_cell is None or lane_top is None or merged is None:
    result("merged", False, "no hawfinch_lane cell in the top's GDS")
    finish()

# INSTANCES
# As many as the top's netlist holds, each unmirrored and inside the die.
wanted = len(re.findall(r"^\s*hawfinch_lane\s+\S+\s*\(", open(netlist_path).read(), re.M))
placed = [instance for instance in top_cell.each_inst() if instance.cell_index == merged.cell_index()]
turned = [str(instance.trans) for instance in placed if instance.trans.rot != 0 or instance.trans.is_mirror()]
die = top_cell.bbox()
outside = [str(instance.trans) for instance in placed if not instance.bbox().inside(die)]
result("instances", wanted > 0 and len(placed) == wanted, f"{len(placed)} placed, {wanted} in the netlist")
result("orientation", not turned and not outside, f"rotated or mirrored {turned}, outside the die {outside}")

# CONTENT
# The merged lane must be the lane's own layout: the same placements, and in
# every cell below it the same geometry on every layer. Cells that both
# levels share are merged into one by name, so shapes that both files hold
# are counted once.
def geometry(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = db.Region(cell.shapes(index)).merged()
    return shapes


names = [lane.cell(index).name for index in lane_top.called_cells()] + ["hawfinch_lane"]
differing = []
doubled = 0
for name in names:
    ours = top.cell(name)
    if ours is None:
        differing.append(f"{name}:missing")
        continue
    theirs = lane.cell(name)
    mine = geometry(top, ours)
    wanted = geometry(lane, theirs)
    for key in set(mine) | set(wanted):
        if key not in mine or key not in wanted or not (mine[key] ^ wanted[key]).is_empty():
            differing.append(f"{name}:{key}")
    if sum(ours.shapes(i).size() for i in top.layer_indexes()) > sum(theirs.shapes(i).size() for i in lane.layer_indexes()):
        doubled += 1
placements = sorted(str(instance.trans) + instance.cell.name for instance in merged.each_inst())
wanted_placements = sorted(str(instance.trans) + instance.cell.name for instance in lane_top.each_inst())
result("lane_layout", not differing and placements == wanted_placements,
       f"{len(names)} cells, {len(differing)} differ in geometry {differing[:4]}, "
       f"{len(placements)} placements against {len(wanted_placements)}")
print(f"info  {'shared_cells':14s} {doubled} of {len(names)} cells hold more shapes than in the lane's file, each merged from both files")

empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty() and cell.parent_cells() > 0)
print(f"info  {'empty_cells':14s} {len(empty)} cells without shapes {empty[:6]}")
finish()
