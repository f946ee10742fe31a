#!/usr/bin/env python3
"""Static IR drop map of one rail, from a voltage file of OpenROAD's analyze_power_grid."""

import argparse
import csv
import struct
import sys
import zlib

COLOURS = [(40, 40, 160), (40, 160, 220), (60, 200, 90), (240, 220, 40), (230, 60, 40)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = int(fraction)
    high = min(low + 1, len(COLOURS) - 1)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOURS[low], COLOURS[high]))


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="voltage CSV (Instance, Terminal, Layer, X location, Y location, Voltage)")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage; 0 reads a ground rail")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: the drop is the voltage itself")
    parser.add_argument("--die", type=float, required=True, help="die side in um")
    parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop shown in red, in mV")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=X0,Y0,X1,Y1: a hardened block drawn over its outline with its own worst drop")
    args = parser.parse_args()
    blocks = {}
    for entry in args.block:
        name, _, box = entry.partition("=")
        try:
            blocks[name] = [float(value) for value in box.split(",")]
        except ValueError:
            sys.exit(f"unreadable --block {entry}")
        if len(blocks[name]) != 4:
            sys.exit(f"unreadable --block {entry}")
    block_drop = {}

    size = int(args.die / args.bin) + 1
    worst = {}
    count = 0
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"{args.voltages}: unreadable row {row}: {error}")
            drop = volts if args.ground else args.supply - volts
            if row["Instance"] in blocks:
                block_drop[row["Instance"]] = max(block_drop.get(row["Instance"], 0.0), drop)
                continue
            key = (int(x / args.bin), int(y / args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
            count += 1
    if not count:
        sys.exit(f"{args.voltages}: no voltages")
    for name, (x0, y0, x1, y1) in blocks.items():
        if name not in block_drop:
            sys.exit(f"{args.voltages}: no voltage for {name}")
        for i in range(int(x0 / args.bin), int(x1 / args.bin) + 1):
            for j in range(int(y0 / args.bin), int(y1 / args.bin) + 1):
                worst[(i, j)] = block_drop[name]

    rows = []
    for j in range(size - 1, -1, -1):
        rows.append([colour(worst[(i, j)] * 1000.0 / args.scale_mv) if (i, j) in worst else (255, 255, 255)
                     for i in range(size)])
    write_png(args.png, size, size, rows)
    peak = max(worst.values()) * 1000.0
    print(f"{count} nodes, worst drop {peak:.2f} mV ({peak / (args.supply * 10.0):.2f}% of {args.supply} V), "
          f"scale 0 to {args.scale_mv} mV")


if __name__ == "__main__":
    main()
