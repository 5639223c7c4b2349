#!/usr/bin/env python3
"""Routing demand per gcell from a global route's guides, with the figures of one band and a heat map"""

import argparse
import collections
import struct
import sys
import zlib

import numpy

# Track pitch of each signal layer in um, and its direction, from the kit's technology LEF
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064}


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                continue
            if words[0] == ")":
                net = None
                continue
            if len(words) == 1:
                net = words[0]
                continue
            if net is None or len(words) != 5:
                raise ValueError(f"{path}: cannot read the line '{line.strip()}'")
            x1, y1, x2, y2 = (int(value) for value in words[:4])
            guides[net].append((x1, y1, x2, y2, words[4]))
    return guides


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Routing demand per gcell from route guides.")
    parser.add_argument("guides")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("Y_LOW", "Y_HIGH"), help="um")
    parser.add_argument("--mark", nargs=4, type=float, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2"),
                        help="a box to outline in the picture, in um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--png", help="heat map of the demand over M2 to M6")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    try:
        guides = read_guides(arguments.guides)
    except (OSError, ValueError) as error:
        print(f"guide_congestion: FAIL, {error}")
        return 1
    if not guides:
        print(f"guide_congestion: FAIL, {arguments.guides} holds no guides")
        return 1
    sizes = [min(x2 - x1, y2 - y1) for rects in guides.values() for x1, y1, x2, y2, _ in rects]
    gcell = min(size for size in sizes if size > 0)
    columns = int(round(arguments.die[0] * arguments.dbu / gcell)) + 1
    rows = int(round(arguments.die[1] * arguments.dbu / gcell)) + 1
    print(f"guide_congestion: {len(guides)} nets, gcell {gcell / arguments.dbu:.3f} um, {columns} x {rows} gcells", flush=True)

    demand = {layer: numpy.zeros((rows, columns)) for layer in PITCH}
    for rects in guides.values():
        covered = {layer: numpy.zeros((rows, columns), dtype=bool) for layer in PITCH}
        for x1, y1, x2, y2, layer in rects:
            if layer not in PITCH:
                continue
            covered[layer][y1 // gcell:max(y2 // gcell, y1 // gcell + 1), x1 // gcell:max(x2 // gcell, x1 // gcell + 1)] = True
        for layer in PITCH:
            demand[layer] += covered[layer]
    capacity = {layer: gcell / arguments.dbu / pitch for layer, pitch in PITCH.items()}
    total_demand = sum(demand.values())
    total_capacity = sum(capacity.values())
    usage = total_demand / total_capacity

    low = int(arguments.band[0] * arguments.dbu // gcell)
    high = int(arguments.band[1] * arguments.dbu // gcell)
    lines = [f"routing demand from {arguments.guides}: nets with a guide in each gcell against its tracks",
             f"gcell {gcell / arguments.dbu:.3f} um; band y {arguments.band[0]:.2f} to {arguments.band[1]:.2f} um "
             f"(gcell rows {low} to {high - 1})", "",
             f"{'layer':8} {'tracks':>7} {'band mean':>10} {'band max':>9} {'die mean':>9} {'band >= 90%':>12}"]
    for layer in PITCH:
        share = demand[layer] / capacity[layer]
        band = share[low:high]
        lines.append(f"{layer:8} {capacity[layer]:7.1f} {100 * band.mean():9.1f}% {100 * band.max():8.1f}% "
                     f"{100 * share.mean():8.1f}% {int((band >= 0.9).sum()):12d}")
    band = usage[low:high]
    lines.append(f"{'M2-M6':8} {total_capacity:7.1f} {100 * band.mean():9.1f}% {100 * band.max():8.1f}% "
                 f"{100 * usage.mean():8.1f}% {int((band >= 0.9).sum()):12d}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as report:
            report.write(text + "\n")

    if arguments.png:
        scale = 4
        level = numpy.clip(usage / 1.0, 0, 1)
        pixels = numpy.zeros((rows, columns, 3))
        pixels[..., 0] = 255 * numpy.clip(2 * level, 0, 1)
        pixels[..., 1] = 255 * numpy.clip(2 - 2 * level, 0, 1) * (level > 0.02)
        pixels[..., 2] = 40
        pixels = pixels[::-1].repeat(scale, axis=0).repeat(scale, axis=1)
        outline = [(0, arguments.band[0], arguments.die[0], arguments.band[1])] + arguments.mark
        for x1, y1, x2, y2 in outline:
            c1, c2 = int(x1 * arguments.dbu / gcell * scale), int(x2 * arguments.dbu / gcell * scale)
            r1 = (rows * scale - 1) - int(y2 * arguments.dbu / gcell * scale)
            r2 = (rows * scale - 1) - int(y1 * arguments.dbu / gcell * scale)
            c1, c2 = max(c1, 0), min(c2, columns * scale - 1)
            r1, r2 = max(r1, 0), min(r2, rows * scale - 1)
            pixels[r1, c1:c2 + 1] = pixels[r2, c1:c2 + 1] = 255
            pixels[r1:r2 + 1, c1] = pixels[r1:r2 + 1, c2] = 255
        write_png(arguments.png, pixels)
        print(f"guide_congestion: wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
