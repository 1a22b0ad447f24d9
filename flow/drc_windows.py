#!/usr/bin/env python3
# Counts the distinct die windows that one or more sign-off DRC runs checked. Each run leaves its clipped
# windows as window*.gds in its drc folder; a window is named by the centre of its small layers, on a 2 um grid.
import argparse
import collections
import glob
import sys

import klayout.db as db


def window_centres(folder):
    centres = set()
    files = sorted(glob.glob(folder + "/window*.gds"))
    if not files:
        sys.exit(f"{folder}: no window*.gds")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        votes = collections.Counter()
        for layer in layout.layer_indexes():
            box = top.bbox_per_layer(layer).to_dtype(layout.dbu)
            if box.empty() or box.width() > 20 or box.height() > 20:
                continue
            votes[(round((box.left + box.right) / 4) * 2, round((box.bottom + box.top) / 4) * 2)] += 1
        if not votes:
            sys.exit(f"{path}: no layer inside a window")
        centres.add(votes.most_common(1)[0][0])
    return centres


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
arguments = parser.parse_args()

union = set()
for folder in arguments.folders:
    centres = window_centres(folder)
    union |= centres
    print(f"{folder}: {len(centres)} windows")
print(f"distinct windows: {len(union)}")
