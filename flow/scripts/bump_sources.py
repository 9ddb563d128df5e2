#!/usr/bin/env python3
"""Print the top's [power] sources for sign-off: one point for each power bump.

The bumps sit on the M9 straps in rows 54 um apart. Along a row, VDD and VSS
bumps alternate on every other strap pair, so each rail's bumps are 64.8 um
apart and half of the straps have no bump of their own.
"""

STRAP_PITCH = 32.4
VDD_FIRST = 8.28
VSS_FIRST = 5.08 + STRAP_PITCH
ROWS = (27.0, 81.0, 135.0, 189.0)
COLUMNS = 10


def points(first):
    return [("M9", round(first + 2 * STRAP_PITCH * column, 3), row)
            for row in ROWS for column in range(COLUMNS)]


def toml(rail, first):
    items = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points(first))
    return f"sources.{rail} = [{items}]"


if __name__ == "__main__":
    print(toml("VDD", VDD_FIRST))
    print(toml("VSS", VSS_FIRST))
