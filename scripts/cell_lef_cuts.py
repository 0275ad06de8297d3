#!/usr/bin/env python3
# ===================================================================
# cell_lef_cuts.py
# Cell LEF copy with the contacts that the kit's LEF omits
# ===================================================================
"""Write a copy of a cell LEF in which every li1-to-met1 contact of a
cell's layout that the LEF lists nowhere is added as an obstruction on
the contact layer, so that the router keeps its own contacts clear of
it."""

import argparse
import re
import sys

import klayout.db as db

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")


def listed_cuts(body):
    cuts = []
    for layer in re.finditer(r"LAYER mcon ;\s*((?:RECT[^;]*;\s*)+)", body):
        cuts += [db.DBox(*map(float, r)) for r in RECT.findall(layer.group(1))]
    return cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.lef).read()
    layout = db.Layout()
    layout.read(args.gds)
    mcon = layout.find_layer(67, 44)
    if mcon is None:
        sys.exit(f"cell_lef_cuts: {args.gds} has no contact layer 67/44")

    macros = 0
    added = {}
    pieces = []
    last = 0
    for macro in re.finditer(r"MACRO (\S+)\n(.*?)END \1\n", text, re.S):
        name, body = macro.group(1), macro.group(2)
        macros += 1
        cell = layout.cell(name)
        if cell is None:
            continue
        height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", body).group(1))

        # Contacts under the power rails belong to the rails
        listed = listed_cuts(body)
        missing = []
        for shape in cell.shapes(mcon).each():
            box = shape.dbbox()
            if box.top <= 0.1 or box.bottom >= height - 0.1:
                continue
            if not any(cut.contains(box.center()) for cut in listed):
                missing.append(box)
        if not missing:
            continue

        added[name] = len(missing)
        rects = "".join(f"      RECT {b.left:.6f} {b.bottom:.6f} {b.right:.6f} {b.top:.6f} ;\n" for b in missing)
        obs = re.search(r"\n  OBS\n", body)
        at = macro.start(2) + (obs.end() if obs else len(body))
        block = f"    LAYER mcon ;\n{rects}" if obs else f"  OBS\n    LAYER mcon ;\n{rects}  END\n"
        pieces.append(text[last:at])
        pieces.append(block)
        last = at
    pieces.append(text[last:])

    if macros == 0:
        sys.exit(f"cell_lef_cuts: {args.lef} holds no macro")
    with open(args.output, "w") as out:
        out.write("".join(pieces))
    cuts = sum(added.values())
    print(f"cell_lef_cuts: {args.output}, {macros} macros, {cuts} contacts added to {len(added)}: "
          + ", ".join(sorted(added)))


if __name__ == "__main__":
    main()
