# ------------------------------------------------------------------------
# ir_picture.py
# Drop map of both rails as a palette PNG
# ------------------------------------------------------------------------

import csv
import math
import os
import struct
import sys
import zlib

from picture import chunk

BIN_UM = 1.0
PIXELS = 2
MARGIN = 10
TITLE = 14
STEPS = 24

# viridis anchors, then the fixed colours
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
OVER, BACKGROUND, EDGE, WHITE, BLACK = STEPS, STEPS + 1, STEPS + 2, STEPS + 3, STEPS + 4

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    " ": ["00000"] * 7,
}


def palette():
    colours = []
    for step in range(STEPS):
        position = step / (STEPS - 1) * (len(ANCHORS) - 1)
        low = min(int(position), len(ANCHORS) - 2)
        part = position - low
        colours.append(tuple(round(a + (b - a) * part) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])))
    return colours + [(230, 40, 40), (200, 200, 200), (90, 90, 90), (255, 255, 255), (0, 0, 0)]


def read_layout(path):
    layout = {"macro": [], "source": {"VDD": [], "VSS": []}, "worst": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] == "die":
                layout["die"] = (float(words[1]), float(words[2]))
            elif words[0] in ("supply", "scale", "limit"):
                layout[words[0]] = float(words[1])
            elif words[0] == "macro":
                layout["macro"].append((words[1], *map(float, words[3:7])))
            elif words[0] == "source":
                layout["source"][words[1]].append((float(words[2]), float(words[3])))
            elif words[0] == "worst":
                layout["worst"][words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            sys.exit(f"ir_picture.py: unparsed line {number} of {path}")
    for key in ("die", "supply", "scale", "limit"):
        if key not in layout:
            sys.exit(f"ir_picture.py: no {key} in {path}")
    if not layout["macro"] or set(layout["worst"]) != {"VDD", "VSS"}:
        sys.exit(f"ir_picture.py: {path} lacks the macros or a worst pin")
    return layout


def read_drops(path, net, supply):
    drops = []
    with open(path) as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_picture.py: unexpected header in {path}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[-3]), float(row[-2]), float(row[-1])
            except (ValueError, IndexError):
                sys.exit(f"ir_picture.py: unparsed line {number} of {path}")
            drops.append((row[0].replace("\\", ""), x, y, supply - volts if net == "VDD" else volts))
    if not drops:
        sys.exit(f"ir_picture.py: {path} holds no pin")
    return drops


def text(canvas, x, y, words, colour):
    for glyph in words:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    canvas[y + row][x + column] = colour
        x += 6


def panel(canvas, left, top, layout, net, drops):
    width, height = layout["die"]
    columns, rows = math.ceil(width / BIN_UM), math.ceil(height / BIN_UM)
    limit = layout["limit"] / 100 * layout["supply"]
    macros = {name: box for name, *box in layout["macro"]}

    # worst drop in each bin, macros filled
    grid = [[None] * columns for _ in range(rows)]
    for name, x, y, drop in drops:
        if name in macros:
            x0, y0, x1, y1 = macros[name]
            for row in range(int(y0 / BIN_UM), min(rows, math.ceil(y1 / BIN_UM))):
                for column in range(int(x0 / BIN_UM), min(columns, math.ceil(x1 / BIN_UM))):
                    grid[row][column] = drop
            continue
        row, column = min(rows - 1, int(y / BIN_UM)), min(columns - 1, int(x / BIN_UM))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # empty bins from their neighbours
    for _ in range(2):
        filled = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is None:
                    near = [grid[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                            if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                    if near:
                        filled[row][column] = max(near)
        grid = filled

    def pixel(x_um, y_um):
        return left + round(x_um / BIN_UM * PIXELS), top + round((height - y_um) / BIN_UM * PIXELS)

    for row in range(rows):
        for column in range(columns):
            drop = grid[row][column]
            colour = BACKGROUND if drop is None else OVER if drop > limit else max(0, min(STEPS - 1, int(drop / limit * STEPS)))
            for dy in range(PIXELS):
                for dx in range(PIXELS):
                    canvas[top + (rows - 1 - row) * PIXELS + dy][left + column * PIXELS + dx] = colour

    # macro outlines, feed points, worst pin
    for x0, y0, x1, y1 in macros.values():
        (px0, py1), (px1, py0) = pixel(x0, y0), pixel(x1, y1)
        for px in range(px0, px1 + 1):
            canvas[py0][px] = canvas[py1][px] = EDGE
        for py in range(py0, py1 + 1):
            canvas[py][px0] = canvas[py][px1] = EDGE
    for x, y in layout["source"][net]:
        px, py = pixel(x, y)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if top <= py + dy < top + rows * PIXELS:
                    canvas[py + dy][px + dx] = BLACK if max(abs(dx), abs(dy)) == 2 else WHITE
    px, py = pixel(*layout["worst"][net])
    for step in range(-6, 7):
        for offset in (-1, 0, 1):
            for cx, cy in ((px + step, py + step + offset), (px + step, py - step + offset)):
                if top <= cy < top + rows * PIXELS and left <= cx < left + columns * PIXELS:
                    canvas[cy][cx] = WHITE if offset else BLACK
    text(canvas, left, top - TITLE + 3, f"{net} {layout['scale']:.2f}x", BLACK)
    return columns * PIXELS, rows * PIXELS


def main():
    folder = sys.argv[1]
    target = sys.argv[2] if len(sys.argv) > 2 else os.path.join(folder, "drop_map.png")
    for name in ("layout.txt", "VDD.voltage.csv", "VSS.voltage.csv"):
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"ir_picture.py: {os.path.join(folder, name)} is missing")
    layout = read_layout(os.path.join(folder, "layout.txt"))
    width, height = layout["die"]
    panel_width = math.ceil(width / BIN_UM) * PIXELS
    panel_height = math.ceil(height / BIN_UM) * PIXELS
    canvas_width = 3 * MARGIN + 2 * panel_width
    canvas_height = MARGIN + TITLE + panel_height + 2 * MARGIN + 8 + 12
    canvas = [[WHITE] * canvas_width for _ in range(canvas_height)]
    for index, net in enumerate(("VDD", "VSS")):
        drops = read_drops(os.path.join(folder, f"{net}.voltage.csv"), net, layout["supply"])
        panel(canvas, MARGIN + index * (panel_width + MARGIN), MARGIN + TITLE, layout, net, drops)

    # scale from 0 to the limit at this power, in mV
    limit_mv = layout["limit"] / 100 * layout["supply"] * 1e3
    bar_top = MARGIN + TITLE + panel_height + MARGIN
    step_width = panel_width // STEPS
    for step in range(STEPS + 1):
        colour = OVER if step == STEPS else step
        for x in range(step * step_width, (step + 1) * step_width):
            for y in range(bar_top, bar_top + 8):
                canvas[y][MARGIN + x + (4 if step == STEPS else 0)] = colour
    for fraction in (0, 1 / 3, 2 / 3, 1):
        label = f"{limit_mv * fraction:.0f}" + (" mV" if fraction == 1 else "")
        text(canvas, MARGIN + round(fraction * STEPS * step_width) - (0 if fraction == 0 else 3), bar_top + 10, label, BLACK)
    text(canvas, MARGIN + panel_width + 6 * MARGIN, bar_top + 10, f"{layout['limit']:.1f}% at {layout['scale']:.2f}x", BLACK)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", canvas_width, canvas_height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", b"".join(bytes(colour) for colour in palette()))
    png += chunk(b"IDAT", zlib.compress(b"".join(b"\x00" + bytes(line) for line in canvas), 9))
    png += chunk(b"IEND", b"")
    open(target, "wb").write(png)
    print(f"{target}: {canvas_width} x {canvas_height}, {len(png)} bytes")


if __name__ == "__main__":
    main()
