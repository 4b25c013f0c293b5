"""Adds the partition's own vias near its edge to its abstract as cut-layer
obstructions.

The abstract keeps only metal, so the top's router could put a via on a
partition pin closer than the cut spacing to a via of the partition's own
wire behind that pin. Every cut shape of the routed partition within BAND um
of its outline is written into the abstract's OBS section on its own layer.

usage: $PYTHON_EXE scripts/abstract_cuts.py PARTITION.gds ABSTRACT.lef
"""
import sys

import klayout.db as db

BAND = 1.0
CUT_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}


def main():
    gds_path, lef_path = sys.argv[1:3]
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    outline = top.dbbox()
    inner = outline.enlarged(-BAND, -BAND)
    band = db.Region(top.bbox()) - db.Region(inner.to_itype(layout.dbu))

    obstructions = {}
    for name, number in CUT_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        cuts = db.Region(top.begin_shapes_rec(index)) & band
        cuts.merged_semantics = False
        obstructions[name] = sorted(
            (box.left, box.bottom, box.right, box.top)
            for box in (polygon.bbox().to_dtype(layout.dbu) for polygon in cuts.each())
        )
    total = sum(len(boxes) for boxes in obstructions.values())
    if total == 0:
        raise SystemExit(f"abstract cuts: no cut shape within {BAND} um of the edge in {gds_path}")

    lines = open(lef_path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        raise SystemExit(f"abstract cuts: no OBS section in {lef_path}")
    added = []
    for name, boxes in obstructions.items():
        added.append(f"      LAYER {name} ;")
        added.extend(f"        RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in boxes)
    lines[start + 1:start + 1] = added
    with open(lef_path, "w") as lef:
        lef.write("\n".join(lines))
    counts = ", ".join(f"{name} {len(boxes)}" for name, boxes in obstructions.items())
    print(f"abstract cuts: {total} cut shapes within {BAND} um of the edge ({counts})")


if __name__ == "__main__":
    main()
