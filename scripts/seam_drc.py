#!/usr/bin/env python3
"""DRC across the seam of zblend_pair."""

import argparse
import collections
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("pair_gds")
parser.add_argument("block_gds")
parser.add_argument("out_dir")
parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/drc/asap7.lydrc"))
parser.add_argument("--band", type=float, default=5.0, help="um on each side of the seam")
parser.add_argument("--zone", type=float, default=1.0, help="um on each side of the seam that abutment can reach")
parser.add_argument("--cpus", default="0-1,2-3,4-5",
                    help="cores of the three deck runs, since the deck starts 8 threads of its own")
args = parser.parse_args()
args.out_dir = os.path.abspath(args.out_dir)
os.makedirs(args.out_dir, exist_ok=True)


# Clip a layout to a box in um and write the clip flat as a GDS of its own
# The deck runs in deep mode and reports a marker in the coordinates of the
# cell that holds it, so the clip is flattened to keep every marker in the
# coordinates of the top.
def write_clip(layout, cell, box, path):
    clip_index = layout.clip(cell.cell_index(), box.to_itype(layout.dbu))
    layout.flatten(clip_index, -1, True)
    options = db.SaveLayoutOptions()
    options.select_cell(clip_index)
    layout.write(path, options)


# Start the deck on a clip
def start_deck(gds, name, cpus):
    report = os.path.join(args.out_dir, f"{name}.lyrdb")
    log = os.path.join(args.out_dir, f"{name}.log")
    print(f"seam_drc: running the deck on {gds}", flush=True)
    out = open(log, "w")
    process = subprocess.Popen(["taskset", "-c", cpus, "klayout", "-b", "-r", args.deck,
                                "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                               stdout=out, stderr=subprocess.STDOUT)
    return process, report, log


# Wait for a deck run and return its markers as (rule, box) in um
def markers_of(run):
    process, report, log = run
    if process.wait() != 0 or not os.path.exists(report):
        sys.exit(f"seam_drc: the deck failed, see {log}")
    database = rdb.ReportDatabase()
    database.load(report)
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            else:
                continue
            markers.append((rule, box))
    return markers


# Find both blocks in the pair
pair = db.Layout()
pair.read(args.pair_gds)
top = pair.top_cell()
places = sorted((instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x)
                for instance in top.each_inst() if instance.cell.name == "zblend")
if len(places) != 2 or places[0][1] != places[1][1]:
    sys.exit(f"seam_drc: expected two zblend instances one above the other, found {places}")
block_box = pair.cell("zblend").dbbox()
(lo_y, x0), (hi_y, _) = places
seam = hi_y
if abs(lo_y + block_box.height() - seam) > 0.0005:
    sys.exit(f"seam_drc: the blocks do not abut (u_lo top {lo_y + block_box.height()}, u_hi at {seam})")
print(f"seam_drc: seam at y = {seam:.3f} um, blocks {block_box.width():.3f} x {block_box.height():.3f} um")

# Clip the seam band of the pair, and the same bands of the block alone
band = args.band
seam_gds = os.path.join(args.out_dir, "seam.gds")
write_clip(pair, top, db.DBox(x0, seam - band, x0 + block_box.width(), seam + band), seam_gds)
block = db.Layout()
block.read(args.block_gds)
block_top = block.top_cell()
upper_gds = os.path.join(args.out_dir, "block_north.gds")
lower_gds = os.path.join(args.out_dir, "block_south.gds")
write_clip(block, block_top, db.DBox(0, block_box.height() - band, block_box.width(), block_box.height()), upper_gds)
write_clip(block, block_top, db.DBox(0, 0, block_box.width(), band), lower_gds)

# Run the deck on all three at once
cpus = args.cpus.split(",")
runs = [start_deck(gds, name, cpus[index % len(cpus)])
        for index, (gds, name) in enumerate([(seam_gds, "seam"), (upper_gds, "block_north"), (lower_gds, "block_south")])]
seam_markers, north_markers, south_markers = (markers_of(run) for run in runs)


# Key a marker by rule and place in the pair's coordinates, in database units
# Whole nm would round the quarter-nm edges of the two GDS files apart.
def key(rule, box, dx, dy):
    return (rule,) + tuple(round(value / pair.dbu) for value in
                           (box.left + dx, box.bottom + dy, box.right + dx, box.top + dy))


# A seam marker is new unless u_lo's north band or u_hi's south band has it
# alone. The clip lines away from the seam cut shapes alike in all three.
known = collections.Counter()
for rule, box in north_markers:
    known[key(rule, box, x0, lo_y)] += 1
for rule, box in south_markers:
    known[key(rule, box, x0, hi_y)] += 1
new = []
for rule, box in seam_markers:
    marker = key(rule, box, 0, 0)
    if known[marker] > 0:
        known[marker] -= 1
    else:
        new.append((rule, box))

# Judge the new markers near the seam
# New markers further out come from the pair's own layers over the blocks
# (M7 and its vias), which the full DRC of the pair judges.
at_seam = [(rule, box) for rule, box in new if box.bottom <= seam + args.zone and box.top >= seam - args.zone]
by_rule = collections.Counter(rule for rule, _ in seam_markers)
new_by_rule = collections.Counter(rule for rule, _ in new)
seam_by_rule = collections.Counter(rule for rule, _ in at_seam)
with open(os.path.join(args.out_dir, "summary.txt"), "w") as summary:
    for rule in sorted(by_rule):
        line = (f"seam_drc: {rule.split(' ')[0]:16s} {by_rule[rule]:6d} markers, {new_by_rule[rule]:5d} not in the "
                f"block alone, {seam_by_rule[rule]:3d} of these within {args.zone} um of the seam")
        print(line)
        summary.write(line + "\n")
with open(os.path.join(args.out_dir, "new_markers.txt"), "w") as listing:
    for rule, box in new:
        listing.write(f"{rule.split(' ')[0]} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
print(f"seam_drc: {len(seam_markers)} markers in the seam band, {len(north_markers)} and "
      f"{len(south_markers)} in the block's own north and south bands, {len(new)} new")
if at_seam:
    print(f"FAIL seam_drc: {len(at_seam)} new markers within {args.zone} um of the seam, "
          f"listed in {args.out_dir}/new_markers.txt")
    sys.exit(1)
print(f"PASS seam_drc: no new marker within {args.zone} um of the seam")
