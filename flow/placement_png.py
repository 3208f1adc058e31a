import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128),
    (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128), (128, 128, 128),
    (255, 215, 0), (0, 0, 0), (255, 160, 160), (100, 60, 160), (0, 200, 120), (200, 120, 0),
]
BACKGROUND = (255, 255, 255)
SCALE = 6


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


LANE_UNITS = ("timestamper", "loop", "reference", "decimator", "fft", "accumulator")
TOP_UNITS = ("adc0", "adc1", "gen_stimulus", "transfer", "sweep", "sdram", "host")


def group_of(name):
    # lane units by kind, other units by instance, the rest as one group
    name = name.lstrip("\\")
    match = re.match(r"gen_lane\[(\d)\]\.lane_unit\.(?:g_channel\[\d\]\.)?([A-Za-z]+)", name)
    if match:
        lane, unit = match.groups()
        return "lane%s %s" % (lane, unit if unit in LANE_UNITS else "framing and monitor")
    first = re.split(r"[./\[$]", name)[0]
    return first if first in TOP_UNITS else "clocks, pins and glue"


def main():
    routed, png, legend = sys.argv[1], sys.argv[2], sys.argv[3]
    design = json.load(open(routed))
    modules = list(design["modules"].values())
    tops = [m for m in modules if m.get("attributes", {}).get("top")]
    module = (tops or modules)[0]
    cells = module["cells"]

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), group_of(name), cell["type"]))
    if not placed:
        sys.exit("placement_png: no placed cells in " + routed)

    groups = sorted({group for _, _, group, _ in placed})
    colors = {group: PALETTE[index % len(PALETTE)] for index, group in enumerate(groups)}
    columns = max(x for x, _, _, _ in placed) + 2
    rows = max(y for _, y, _, _ in placed) + 2
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(BACKGROUND * (width * height))

    # one dot per cell, large blocks for RAM and DSP sites
    occupancy = {}
    for x, y, group, kind in placed:
        slot = occupancy.get((x, y), 0)
        occupancy[(x, y)] = slot + 1
        size = SCALE - 1 if kind in ("DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL") else 2
        dx = 0 if size > 2 else (slot % 2) * 3
        dy = 0 if size > 2 else ((slot // 2) % 2) * 3
        for py in range(y * SCALE + dy, min(y * SCALE + dy + size, height)):
            for px in range(x * SCALE + dx, min(x * SCALE + dx + size, width)):
                offset = (py * width + px) * 3
                pixels[offset:offset + 3] = bytes(colors[group])

    write_png(png, width, height, pixels)
    with open(legend, "w") as handle:
        counts = {}
        for _, _, group, _ in placed:
            counts[group] = counts.get(group, 0) + 1
        for group in groups:
            handle.write("%-40s rgb%s %d cells\n" % (group, colors[group], counts[group]))


if __name__ == "__main__":
    main()
