#!/usr/bin/env python3
# ===================================================================
# clock_insertion.py
# Clock insertion delay of each revision from its Liberty models
# ===================================================================
"""Print the clock insertion delay table of the integration notes.

For each level folder and corner, reads views/gwyniad_avtp.CORNER.lib and
takes, for each clock pin, the rising-edge values of its
min_clock_tree_path and max_clock_tree_path arcs at the first transition
of the table (0 ns, an ideal edge at the pin). The skew is their
difference. Writes a reStructuredText table to standard output.

  python3 scripts/clock_insertion.py build/gwyniad_avtp build/gwyniad_avtp_eco1 ...

A missing model, clock pin or arc stops the script with an error.
"""

import pathlib
import re
import sys

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "pclk")


def pin_block(text, pin):
    """The text of pin("NAME") { ... } at its own brace depth."""
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        raise SystemExit(f"clock_insertion: no pin {pin}")
    depth, start = 1, match.end()
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise SystemExit(f"clock_insertion: pin {pin} is not closed")


def tree_value(block, kind):
    """First rising value of the timing() group of this timing_type."""
    for group in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
        if re.search(r"timing_type\s*:\s*%s\s*;" % kind, group):
            rise = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"', group)
            if not rise:
                raise SystemExit(f"clock_insertion: {kind} has no cell_rise values")
            return float(rise.group(1).split(",")[0])
    raise SystemExit(f"clock_insertion: no {kind} arc")


def main(levels):
    if not levels:
        raise SystemExit(__doc__)
    rows = []
    for level in levels:
        folder = pathlib.Path(level)
        for clock in CLOCKS:
            for corner in CORNERS:
                lib = folder / "views" / f"gwyniad_avtp.{corner}.lib"
                if not lib.is_file():
                    raise SystemExit(f"clock_insertion: {lib} is missing")
                block = pin_block(lib.read_text(), clock)
                low = tree_value(block, "min_clock_tree_path")
                high = tree_value(block, "max_clock_tree_path")
                rows.append((folder.name, f"``{clock}``", corner, f"{low:.3f}", f"{high:.3f}", f"{high - low:.3f}"))
    heads = ("Level", "Clock", "Corner", "Minimum (ns)", "Maximum (ns)", "Skew (ns)")
    widths = [max(len(str(row[i])) for row in rows + [heads]) for i in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    print(rule)
    print(line(heads))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
