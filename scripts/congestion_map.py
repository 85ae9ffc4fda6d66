#!/usr/bin/env python3
"""Cells of a placed DEF coloured by unit, with the global route's overflow laid over them, as PNG."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_sizes  # noqa: E402

UNITS = [
    ("g_lane[0]", (70, 110, 230)),
    ("g_lane[1]", (60, 170, 230)),
    ("u_history", (240, 150, 40)),
    ("u_swap", (40, 200, 170)),
    ("u_detector", (200, 80, 200)),
    ("u_lock", (230, 230, 60)),
    ("u_report", (250, 110, 110)),
    ("u_input", (120, 220, 90)),
    ("u_bist", (160, 120, 80)),
    ("u_sram", (150, 150, 230)),
    ("spare_", (255, 255, 255)),
]
OTHER = (110, 110, 110)
SRAM_COLOUR = (40, 90, 40)
ENTRY = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n"
                   r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="congestion report of the global route")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.design).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text).groups()]
    sizes = read_lef_sizes(arguments.lef)
    scale = arguments.width / die[2]
    width, height = arguments.width, int(round(die[3] * scale))
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour, weight=1.0):
        left, right = max(0, int(x0 * scale)), min(width, max(int(x0 * scale) + 1, int(x1 * scale)))
        top, bottom = max(0, height - int(y1 * scale)), min(height, max(height - int(y1 * scale) + 1, height - int(y0 * scale)))
        for row in range(top, bottom):
            for column in range(left, right):
                index = (row * width + column) * 3
                for channel in range(3):
                    pixels[index + channel] = int(pixels[index + channel] * (1 - weight) + colour[channel] * weight)

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        x, y = int(x) / units, int(y) / units
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        size = sizes.get(master)
        if size and size[1] > 20:
            w, h = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
            fill(x, y, x + w, y + h, SRAM_COLOUR)
            continue
        colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        w = size[0] if size else 1.0
        fill(x, y, x + max(w, 1.0 / scale), y + 3.78, colour, 0.6)
        cells += 1

    overflow = 0
    if arguments.congestion:
        report = Path(arguments.congestion).read_text()
        entries = ENTRY.findall(report)
        if not entries and "violation type" in report:
            sys.exit(f"congestion_map: no entry of {arguments.congestion} could be read")
        for _, value, x0, y0, x1, y1 in entries:
            weight = min(1.0, 0.35 + int(value) / 12)
            fill(float(x0), float(y0), float(x1), float(y1), (255, 0, 0), weight)
            overflow += int(value)
    png(arguments.out, width, height, pixels)
    print(f"congestion_map: {cells} cells, overflow {overflow} tracks, {width} x {height} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
