#!/usr/bin/env python3
"""Prints the [power] sources of signoff/isar_sbuf.toml."""

# BUMPS
# Each rail has bumps on a 50 um pitch, VSS half a pitch off VDD in both
# directions. A bump is taken as a 16 um landing pad, and it feeds the M9
# straps of its net under the pad at three points along each strap.
PITCH = 50.0
PAD = 16.0
DIE_WIDTH = 242.622
DIE_HEIGHT = 162.540
STRAP_PITCH = 8.0
STRAP_OFFSET = {"VDD": 7.08, "VSS": 3.08}
BUMP_OFFSET = {"VDD": 25.0, "VSS": 50.0}
ALONG = (-6.0, 0.0, 6.0)


def centres(offset, length):
    position = offset
    while position + PAD / 2 <= length:
        yield position
        position += PITCH


def sources(net):
    points = []
    for y in centres(BUMP_OFFSET[net], DIE_HEIGHT):
        for x in centres(BUMP_OFFSET[net], DIE_WIDTH):
            strap = STRAP_OFFSET[net]
            while strap <= x + PAD / 2:
                if strap >= x - PAD / 2:
                    points.extend((strap, y + step) for step in ALONG)
                strap += STRAP_PITCH
    return points


for net in ("VDD", "VSS"):
    points = [f'["M9", {x:.2f}, {y:.1f}]' for x, y in sources(net)]
    print(f"sources.{net} = [")
    for start in range(0, len(points), 6):
        print("  " + ", ".join(points[start:start + 6]) + ",")
    print("]")
