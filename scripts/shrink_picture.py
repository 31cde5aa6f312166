#!/usr/bin/env python3
"""Shrinks the layout picture of `make layout-picture` for runs/.

Usage: $PYTHON_EXE scripts/shrink_picture.py build/flow/6_final.png runs/NAME.png 700

Averages the picture down to the given width and writes it as an 8-bit
palette PNG of 216 colours, so that the committed picture stays small.
"""

import sys, zlib, struct
import numpy as np
import klayout.lay as lay
src, dst, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
pb = lay.PixelBuffer.read_png(src)
w, h = pb.width(), pb.height()
a = np.zeros((h, w, 3), dtype=np.float64)
for y in range(h):
    for x in range(w):
        p = pb.pixel(x, y)
        a[y, x] = ((p >> 16) & 255, (p >> 8) & 255, p & 255)
nh = round(h * width / w)
ys = (np.arange(nh + 1) * h / nh).astype(int)
xs = (np.arange(width + 1) * w / width).astype(int)
out = np.zeros((nh, width, 3))
for j in range(nh):
    row = a[ys[j]:max(ys[j + 1], ys[j] + 1)].mean(axis=0)
    for i in range(width):
        out[j, i] = row[xs[i]:max(xs[i + 1], xs[i] + 1)].mean(axis=0)
levels = np.array([0, 51, 102, 153, 204, 255])
q = np.abs(out[..., None] - levels).argmin(axis=-1)
index = (q[..., 0] * 36 + q[..., 1] * 6 + q[..., 2]).astype(np.uint8)
palette = bytes(int(levels[c]) for i in range(216) for c in (i // 36, (i // 6) % 6, i % 6))
raw = b"".join(b"\x00" + index[j].tobytes() for j in range(nh))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, nh, 8, 3, 0, 0, 0)) \
    + chunk(b"PLTE", palette) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(dst, "wb").write(png)
