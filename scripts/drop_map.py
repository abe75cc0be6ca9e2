#!/usr/bin/env python3
"""Map and profile of a rail's static drop from sign-off's drop analysis.

Reads the per-instance voltage file that sign-off's drop analysis writes (NET.voltage.csv in its
ir folder: instance, terminal, layer, x, y, voltage) and prints, for the rail:
  * the worst point and each partition's point (an instance that matches --block),
  * the profile up each channel between partitions: the worst drop of the cells in the channel
    (between --channel-margin of the partitions' edges) in bands of --band um,
  * the share of the worst partition's drop reached at its channel's foot, half way up the
    partition row, and at the partition itself,
and, with --png, draws the map: each bin of --bin um takes the worst drop of the cells in it,
from white (no drop) through yellow to red (the worst, or --full-mv), and each partition's point as a square.

It stops with exit 2 where the file can't be read, a line can't be parsed, or no partition
matches; it judges nothing itself.
"""
import argparse
import csv
import re
import struct
import sys
import zlib


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(2)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def colour(share):
    """white -> yellow -> red"""
    share = max(0.0, min(1.0, share))
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("voltage_csv")
    ap.add_argument("--net", required=True, choices=["VDD", "VSS"])
    ap.add_argument("--volts", type=float, default=1.2)
    ap.add_argument("--block", default=r"^u_ant[0-9]$", help="pattern of the partitions' instance names")
    ap.add_argument("--block-width", type=float, required=True, help="partition width, um")
    ap.add_argument("--row", type=float, nargs=2, required=True, metavar=("Y_MIN", "Y_MAX"),
                    help="the partitions' row, um")
    ap.add_argument("--band", type=float, default=50.0)
    ap.add_argument("--channel-margin", type=float, default=5.0)
    ap.add_argument("--png")
    ap.add_argument("--bin", type=float, default=10.0)
    ap.add_argument("--full-mv", type=float, help="drop drawn in full red (default: the worst)")
    args = ap.parse_args()

    cells = []
    blocks = {}
    block = re.compile(args.block)
    try:
        with open(args.voltage_csv) as f:
            reader = csv.reader(f)
            header = next(reader)
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"unexpected header {header}")
            for row in reader:
                if len(row) != 6:
                    fail(f"unparsed line {row}")
                name, x, y, v = row[0], float(row[3]), float(row[4]), float(row[5])
                drop = args.volts - v if args.net == "VDD" else v
                if block.match(name):
                    blocks[name] = (x, y, drop)
                else:
                    cells.append((x, y, drop))
    except (OSError, ValueError, StopIteration) as error:
        fail(f"can't read {args.voltage_csv}: {error}")
    if not blocks:
        fail("no partition matches --block")
    if not cells:
        fail("no cells")

    mv = 1000.0
    worst = max(cells + list(blocks.values()), key=lambda c: c[2])
    print(f"{args.net}: worst {worst[2] * mv:.2f} mV ({100 * worst[2] / args.volts:.3f}%) at "
          f"({worst[0]:.1f}, {worst[1]:.1f})")
    for name in sorted(blocks):
        x, y, d = blocks[name]
        print(f"  {name}: {d * mv:.2f} mV at ({x:.1f}, {y:.1f})")

    # Channels: the gaps between neighbouring partitions, by the partitions' centres and width
    centres = sorted((x for x, _, _ in blocks.values()))
    half = args.block_width / 2
    channels = []
    for west, east in zip(centres, centres[1:]):
        channels.append((west + half + args.channel_margin, east - half - args.channel_margin))
    y_min, y_max = args.row
    height = max(y for _, y, _ in cells)
    print(f"  channel profile, worst cell drop in {args.band:.0f} um bands (mV):")
    for i, (lo, hi) in enumerate(channels):
        bands = {}
        for x, y, d in cells:
            if lo <= x <= hi:
                b = int(y // args.band)
                bands[b] = max(bands.get(b, 0.0), d)
        line = " ".join(f"{bands[b] * mv:.1f}" if b in bands else "-" for b in range(int(height // args.band) + 1))
        print(f"    channel {i} (x {lo:.0f} to {hi:.0f}): {line}")

    # The worst partition and its nearest channel: foot of the row, half way, partition
    name = max(blocks, key=lambda n: blocks[n][2])
    bx, by, bd = blocks[name]
    lo, hi = min(channels, key=lambda c: abs((c[0] + c[1]) / 2 - bx))
    middle = (y_min + y_max) / 2

    def channel_drop(y0, y1):
        found = [d for x, y, d in cells if lo <= x <= hi and y0 <= y <= y1]
        if not found:
            fail(f"no cells in the channel at x {lo:.0f} to {hi:.0f}, y {y0:.0f} to {y1:.0f}")
        return max(found)

    foot = min(channel_drop(y_min - args.band, y_min), channel_drop(y_max, y_max + args.band))
    mid = channel_drop(middle - args.band / 2, middle + args.band / 2)
    print(f"  {name} ({bd * mv:.2f} mV) from its nearest channel: {foot * mv:.2f} mV ({100 * foot / bd:.0f}%) at "
          f"the row's nearer edge, {mid * mv:.2f} mV ({100 * mid / bd:.0f}%) half way up the row beside it, "
          f"{(bd - mid) * mv:.2f} mV ({100 * (bd - mid) / bd:.0f}%) from there into the partition")

    if args.png:
        width = max(x for x, _, _ in cells)
        nx = int(width // args.bin) + 1
        ny = int(height // args.bin) + 1
        grid = [[None] * nx for _ in range(ny)]
        for x, y, d in cells:
            i, j = int(y // args.bin), int(x // args.bin)
            if grid[i][j] is None or d > grid[i][j]:
                grid[i][j] = d
        top = args.full_mv / mv if args.full_mv else worst[2]
        pixels = []
        for i in reversed(range(ny)):
            row = []
            for j in range(nx):
                d = grid[i][j]
                row.extend((200, 200, 200) if d is None else colour(d / top))
            pixels.append(row)
        for x, y, d in blocks.values():
            ci, cj = ny - 1 - int(y // args.bin), int(x // args.bin)
            for i in range(ci - 3, ci + 4):
                for j in range(cj - 3, cj + 4):
                    if 0 <= i < ny and 0 <= j < nx:
                        pixels[i][3 * j:3 * j + 3] = list(colour(d / top)) if abs(i - ci) < 3 and abs(j - cj) < 3 else [0, 0, 0]
        write_png(args.png, nx, ny, pixels)
        print(f"  map: {args.png}, {nx} by {ny} bins of {args.bin:.0f} um; grey bins hold no cell (the partitions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
