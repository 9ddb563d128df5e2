#!/usr/bin/env python3
"""Print the top's [power] sources for sign-off, from the bump map.

Bumps stand in rows 43.2 um apart, VDD and VSS alternating every 32 um along
a row and swapping places from one row to the next, so that each rail's
nearest bumps are 53.8 um apart. Each bump's 16 um pad joins
the M9 strap of its rail that runs under its middle, so the strap is fed at
points 2 um apart over the pad's height.
"""

STRAP_PITCH = 6.4
VDD_STRAP = 8.28
VSS_STRAP = 5.08
BUMP_PITCH = 64.0
ROWS = (21.6, 64.8, 108.0, 151.2, 194.4)
PAD_POINTS = (-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0)
CORE_RIGHT = 627.048


def columns(first):
    x = first
    while x < CORE_RIGHT:
        yield x
        x += BUMP_PITCH


def points(rail):
    found = []
    for index, row in enumerate(ROWS):
        shift = BUMP_PITCH / 2 if index % 2 else 0.0
        if rail == "VDD":
            first = VDD_STRAP + shift
        else:
            first = VSS_STRAP + BUMP_PITCH / 2 - shift
        for x in columns(first):
            found.extend(("M9", round(x, 3), round(row + offset, 3)) for offset in PAD_POINTS)
    return found


def toml(rail):
    items = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points(rail))
    return f"sources.{rail} = [{items}]"


if __name__ == "__main__":
    print(toml("VDD"))
    print(toml("VSS"))
