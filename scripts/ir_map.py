"""Worst static drop per rail from the solver's node voltages, with a map of both rails."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_nodes(path):
    xs, ys, volts = [], [], []
    with open(path) as data:
        for row in csv.DictReader(data):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"{path}: no nodes")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def colour(fraction):
    # Blue through green and yellow to red
    stops = numpy.array([[0, 0, 160], [0, 170, 0], [240, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--die-um", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = dict(line.rstrip("\n").split("\t") for line in open(args.power) if "\t" in line)

    # Drop at every node: below the supply on VDD, above ground on VSS
    rails = {}
    for net, path in (("VDD", args.vdd), ("VSS", args.vss)):
        xs, ys, volts = read_nodes(path)
        drops = args.volts - volts if net == "VDD" else volts
        worst = int(numpy.argmax(drops))
        rails[net] = (xs, ys, drops, worst)

    # Map: both rails side by side, 300 pixels each, one colour scale from
    # zero to the worse rail's drop, with a 10-pixel gap
    size = 300
    scale = max(rails[net][2][rails[net][3]] for net in rails)
    image = numpy.full((size, 2 * size + 10, 3), 255, dtype=numpy.uint8)
    for column, net in enumerate(("VDD", "VSS")):
        xs, ys, drops, worst = rails[net]
        grid = numpy.full((size, size), -1.0)
        cols = numpy.clip((xs / args.die_um * size).astype(int), 0, size - 1)
        rows = numpy.clip(((1 - ys / args.die_um) * size).astype(int), 0, size - 1)
        numpy.maximum.at(grid, (rows, cols), drops)
        tile = colour(grid / scale if scale > 0 else grid * 0)
        tile[grid < 0] = 255
        image[:, column * (size + 10):column * (size + 10) + size] = tile
    write_png(args.png, image)

    failed = False
    with open(args.out, "w") as out:
        out.write(f"Static IR drop at {power['scale']} times the workload's core power "
                  f"({power['scaled_power_mw']} mW of {power['core_power_mw']} mW), "
                  f"supply {args.volts} V, limit {args.limit_pct}% a rail\n")
        out.write("rail\tnodes\tworst_mv\tworst_pct\tx_um\ty_um\tverdict\n")
        for net in ("VDD", "VSS"):
            xs, ys, drops, worst = rails[net]
            percent = 100 * drops[worst] / args.volts
            verdict = "met" if percent <= args.limit_pct else "missed"
            failed = failed or verdict == "missed"
            out.write(f"{net}\t{len(drops)}\t{1000 * drops[worst]:.3f}\t{percent:.4f}\t"
                      f"{xs[worst]:.1f}\t{ys[worst]:.1f}\t{verdict}\n")
        out.write(f"map\t{args.png}\tcolour 0 to {1000 * scale:.3f} mV, blue to red\n")
    print(open(args.out).read(), end="")
    if failed:
        sys.exit("static IR drop over the limit")


if __name__ == "__main__":
    main()
