"""Layout pictures of one level"""

import csv
import math
import os
import struct
import sys
import zlib

try:
    import numpy as np
except ImportError:
    sys.exit("draw_pictures: FAIL, these pictures need numpy in the Python that runs them")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_picture import colour as congestion_colour  # noqa: E402

# Map sizes in pixels
LONG_SIDE = 1540
LEGEND_WIDTH = 560
MARGIN = 24
TEXT_SCALE = 2

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
LIGHT = (225, 225, 225)

UNIT_COLOURS = {
    "input queue": (90, 150, 230),
    "splitter": (255, 160, 40),
    "command queue 0": (120, 205, 120),
    "command queue 1": (45, 145, 65),
    "bank state 0": (190, 150, 235),
    "bank state 1": (125, 85, 185),
    "pick": (235, 215, 60),
    "ring node": (240, 120, 170),
    "registers": (70, 200, 200),
    "port stages": (90, 150, 230),
    "crossbar": (255, 160, 40),
    "join slices": (110, 195, 110),
    "completion captures": (175, 130, 225),
    "registers and ring": (70, 200, 200),
    "SRAMs": (160, 120, 80),
    "partitions": (255, 255, 255),
    "clock tree": (225, 30, 30),
    "hold buffers": (105, 105, 105),
    "buffers": (235, 215, 60),
    "other": (200, 160, 120),
    "logic": (205, 205, 205),
}
PATH_COLOURS = [
    (0, 0, 0), (0, 40, 200), (200, 0, 0), (0, 130, 0), (140, 0, 170),
    (0, 140, 160), (190, 90, 0), (110, 110, 0), (220, 0, 140), (70, 70, 70),
]

# 5 x 7 font, one byte a column, least significant bit at the top
FONT = {
    " ": "0000000000", "!": "00005f0000", '"': "0007000700", "#": "147f147f14",
    "$": "242a7f2a12", "%": "2313086462", "&": "3649552250", "'": "0005030000",
    "(": "001c224100", ")": "0041221c00", "*": "14083e0814", "+": "08083e0808",
    ",": "0050300000", "-": "0808080808", ".": "0060600000", "/": "2010080402",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503",
    "8": "3649494936", "9": "064949291e", ":": "0036360000", ";": "0056360000",
    "<": "0814224100", "=": "1414141414", ">": "0041221408", "?": "0201510906",
    "@": "324979413e", "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122",
    "D": "7f4141221c", "E": "7f49494941", "F": "7f09090901", "G": "3e4149497a",
    "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01", "K": "7f08142241",
    "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931",
    "T": "01017f0101", "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f",
    "X": "6314081463", "Y": "0708700807", "Z": "6151494543", "[": "007f414100",
    "\\": "0204081020", "]": "0041417f00", "^": "0402010204", "_": "4040404040",
    "`": "0001020400",
    "a": "2054545478", "b": "7f48444438", "c": "3844444420",
    "d": "384444487f", "e": "3854545418", "f": "087e090102", "h": "7f08040478",
    "i": "00447d4000", "k": "7f10284400", "l": "00417f4000", "m": "7c04180478",
    "n": "7c08040478", "o": "3844444438", "r": "7c08040408", "s": "4854545420",
    "t": "043f444020", "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c",
    "x": "4428102844", "z": "4464544c44", "{": "0008364100", "|": "00007f0000",
    "}": "0041360800", "~": "0804081008",
}
# Letters with descenders, nine rows from the top
DESCENDERS = {
    "g": ["     ", "     ", " ####", "#   #", "#   #", "#   #", " ####", "    #", " ### "],
    "j": ["   # ", "     ", "  ## ", "   # ", "   # ", "   # ", "   # ", "#  # ", " ##  "],
    "p": ["     ", "     ", "#### ", "#   #", "#   #", "#   #", "#### ", "#    ", "#    "],
    "q": ["     ", "     ", " ####", "#   #", "#   #", "#   #", " ####", "    #", "    #"],
    "y": ["     ", "     ", "#   #", "#   #", "#   #", "#   #", " ####", "    #", " ### "],
}
GLYPHS = {}
for character, columns in FONT.items():
    bits = np.zeros((9, 5), dtype=bool)
    for column in range(5):
        byte = int(columns[2 * column:2 * column + 2], 16)
        for row in range(7):
            bits[row, column] = bool(byte >> row & 1)
    GLYPHS[character] = np.kron(bits, np.ones((TEXT_SCALE, TEXT_SCALE), dtype=bool))
for character, rows in DESCENDERS.items():
    bits = np.array([[mark == "#" for mark in row] for row in rows])
    GLYPHS[character] = np.kron(bits, np.ones((TEXT_SCALE, TEXT_SCALE), dtype=bool))
CHAR_WIDTH = 6 * TEXT_SCALE
LINE_HEIGHT = 11 * TEXT_SCALE


def read_table(folder, name, required=True):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        if required:
            sys.exit(f"draw_pictures: FAIL, {path} is missing (run scripts/picture_data.tcl first)")
        return None
    with open(path) as source:
        return list(csv.DictReader(source))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 > x0 and y1 > y0:
            self.pixels[y0:y1, x0:x1] = rgb

    def frame(self, x0, y0, x1, y1, rgb, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def text(self, x, y, text, rgb=BLACK):
        for character in text:
            glyph = GLYPHS.get(character, GLYPHS["?"])
            height, width = glyph.shape
            if 0 <= x and x + width <= self.width and 0 <= y and y + height <= self.height:
                self.pixels[y:y + height, x:x + width][glyph] = rgb
            x += CHAR_WIDTH
        return x

    def save(self, path):
        rows = np.zeros((self.height, 1 + self.width * 3), dtype=np.uint8)
        rows[:, 1:] = self.pixels.reshape(self.height, self.width * 3)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 6)))
            out.write(chunk(b"IEND", b""))


class Panel:
    """One window of the layout drawn into one rectangle of the canvas."""

    def __init__(self, canvas, window, left, top, scale):
        self.canvas = canvas
        self.window = window
        self.left = left
        self.top = top
        self.scale = scale
        self.right = left + int(math.ceil((window[2] - window[0]) * scale))
        self.bottom = top + int(math.ceil((window[3] - window[1]) * scale))

    def to_pixel(self, x, y):
        return (self.left + (x - self.window[0]) * self.scale,
                self.top + (self.window[3] - y) * self.scale)

    def clip(self, x0, y0, x1, y1):
        return (max(x0, self.left), max(y0, self.top), min(x1, self.right), min(y1, self.bottom))

    def box(self, box, rgb):
        x0, y1 = self.to_pixel(box[0], box[1])
        x1, y0 = self.to_pixel(box[2], box[3])
        x0, y0 = int(math.floor(x0)), int(math.floor(y0))
        x1, y1 = max(x0 + 1, int(round(x1))), max(y0 + 1, int(round(y1)))
        self.canvas.fill(*self.clip(x0, y0, x1, y1), rgb)

    def outline(self, box, rgb, thickness=1):
        x0, y1 = self.to_pixel(box[0], box[1])
        x1, y0 = self.to_pixel(box[2], box[3])
        x0, y0, x1, y1 = int(x0), int(y0), int(round(x1)), int(round(y1))
        for edge in ((x0, y0, x1, y0 + thickness), (x0, y1 - thickness, x1, y1),
                     (x0, y0, x0 + thickness, y1), (x1 - thickness, y0, x1, y1)):
            self.canvas.fill(*self.clip(*edge), rgb)

    def dot(self, x, y, size, rgb):
        px, py = self.to_pixel(x, y)
        x0, y0 = int(px - size / 2), int(py - size / 2)
        self.canvas.fill(*self.clip(x0, y0, x0 + size, y0 + size), rgb)

    def diamond(self, x, y, size, rgb):
        px, py = self.to_pixel(x, y)
        half = size // 2
        for step in range(-half, half + 1):
            row = int(py) + step
            reach = half - abs(step)
            if self.top <= row < self.bottom:
                self.canvas.fill(*self.clip(int(px) - reach, row, int(px) + reach + 1, row + 1), rgb)

    def line(self, x0, y0, x1, y1, rgb, width=1):
        px0, py0 = self.to_pixel(x0, y0)
        px1, py1 = self.to_pixel(x1, y1)
        steps = int(max(abs(px1 - px0), abs(py1 - py0))) + 1
        xs = np.linspace(px0, px1, steps)
        ys = np.linspace(py0, py1, steps)
        offset = width // 2
        for dx in range(-offset, width - offset):
            for dy in range(-offset, width - offset):
                column = np.round(xs).astype(int) + dx
                row = np.round(ys).astype(int) + dy
                keep = (column >= self.left) & (column < self.right) & (row >= self.top) & (row < self.bottom)
                self.canvas.pixels[row[keep], column[keep]] = rgb

    def ticks(self):
        """Label the lower and left edges in um."""
        width = self.window[2] - self.window[0]
        step = next(value for value in (1, 2, 5, 10, 20, 25, 50, 100, 200) if width / value <= 12)
        value = math.ceil(self.window[0] / step) * step
        while value <= self.window[2]:
            px, _ = self.to_pixel(value, self.window[1])
            self.canvas.fill(px, self.bottom, px + 1, self.bottom + 5, BLACK)
            label = f"{value:g}"
            self.canvas.text(int(px - len(label) * CHAR_WIDTH / 2), self.bottom + 7, label)
            value += step
        height = self.window[3] - self.window[1]
        step = next(value for value in (1, 2, 5, 10, 20, 25, 50, 100, 200) if height / value <= 12)
        value = math.ceil(self.window[1] / step) * step
        while value <= self.window[3]:
            _, py = self.to_pixel(self.window[0], value)
            self.canvas.fill(self.left - 5, py, self.left, py + 1, BLACK)
            label = f"{value:g}"
            self.canvas.text(self.left - 8 - len(label) * CHAR_WIDTH, int(py - 7), label)
            value += step


class Picture:
    """A caption, the layout in one or more panels, and a legend."""

    def __init__(self, caption, window):
        width = window[2] - window[0]
        height = window[3] - window[1]
        # Cut a long, flat window into rows, so that its cells stay visible
        rows = max(1, round(math.sqrt(width / height / 2.5)))
        self.windows = [(window[0] + width * row / rows, window[1], window[0] + width * (row + 1) / rows, window[3])
                        for row in range(rows)]
        panel_width = width / rows
        self.scale = LONG_SIDE / max(panel_width, height * rows)
        map_width = int(panel_width * self.scale)
        panel_height = int(math.ceil(height * self.scale))
        self.legend_beside = map_width < 1000
        label_width = 6 * CHAR_WIDTH
        caption_lines = self.wrap(caption, (map_width + label_width + (LEGEND_WIDTH if self.legend_beside else 0)) // CHAR_WIDTH)
        top = MARGIN + len(caption_lines) * LINE_HEIGHT + 10
        gap = LINE_HEIGHT + 26
        map_height = rows * panel_height + (rows - 1) * gap
        if self.legend_beside:
            canvas_width = MARGIN + label_width + map_width + 30 + LEGEND_WIDTH
            canvas_height = top + map_height + 3 * LINE_HEIGHT + MARGIN
            self.legend_at = (MARGIN + label_width + map_width + 30, top)
        else:
            canvas_width = MARGIN + label_width + map_width + MARGIN
            canvas_height = top + map_height + 3 * LINE_HEIGHT + 15 * LINE_HEIGHT + MARGIN
            self.legend_at = (MARGIN + label_width, top + map_height + 3 * LINE_HEIGHT)
        self.canvas = Canvas(canvas_width, canvas_height)
        for number, line in enumerate(caption_lines):
            self.canvas.text(MARGIN, MARGIN + number * LINE_HEIGHT, line)
        self.panels = [Panel(self.canvas, window, MARGIN + label_width, top + row * (panel_height + gap), self.scale)
                       for row, window in enumerate(self.windows)]
        self.legend_x, self.legend_y = self.legend_at
        self.legend_right = self.legend_x

    @staticmethod
    def wrap(text, limit):
        lines, line = [], ""
        for word in text.split(" "):
            if line and len(line) + 1 + len(word) > limit:
                lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        return lines + [line]

    def each(self, method, *arguments, **options):
        for panel in self.panels:
            getattr(panel, method)(*arguments, **options)

    def finish_map(self):
        for panel in self.panels:
            self.canvas.frame(panel.left - 1, panel.top - 1, panel.right + 1, panel.bottom + 1, BLACK)
            panel.ticks()
        self.canvas.text(self.panels[-1].left, self.panels[-1].bottom + 7 + LINE_HEIGHT, "um")

    def legend_line(self, text, swatch=None, indent=0):
        x = self.legend_x + indent
        if swatch is not None:
            self.canvas.fill(x, self.legend_y, x + 2 * CHAR_WIDTH, self.legend_y + 7 * TEXT_SCALE, swatch)
            self.canvas.frame(x, self.legend_y, x + 2 * CHAR_WIDTH, self.legend_y + 7 * TEXT_SCALE, BLACK)
            x += 3 * CHAR_WIDTH
        self.legend_right = max(self.legend_right, self.canvas.text(x, self.legend_y, text))
        self.legend_y += LINE_HEIGHT

    def legend_break(self):
        """Start a new legend column when the legend sits below the map."""
        if self.legend_beside:
            self.legend_y += LINE_HEIGHT // 2
        else:
            self.legend_x = self.legend_right + 4 * CHAR_WIDTH
            self.legend_y = self.legend_at[1]

    def colour_bar(self, low, high, colours, marks):
        width = 26 * CHAR_WIDTH
        for step in range(width):
            self.canvas.fill(self.legend_x + step, self.legend_y, self.legend_x + step + 1,
                             self.legend_y + 8 * TEXT_SCALE, colours(low + (high - low) * step / (width - 1)))
        self.canvas.frame(self.legend_x, self.legend_y, self.legend_x + width, self.legend_y + 8 * TEXT_SCALE, BLACK)
        self.legend_y += 8 * TEXT_SCALE
        for mark in marks:
            x = self.legend_x + int((mark - low) / (high - low) * (width - 1))
            self.canvas.fill(x, self.legend_y, x + 1, self.legend_y + 4, BLACK)
            label = f"{mark:g}"
            self.canvas.text(max(self.legend_x, x - len(label) * CHAR_WIDTH // 2), self.legend_y + 6, label)
        self.legend_right = max(self.legend_right, self.legend_x + width + CHAR_WIDTH)
        self.legend_y += LINE_HEIGHT + 10

    def save(self, path):
        self.canvas.save(path)
        print(f"draw_pictures: {path}, {self.canvas.width} x {self.canvas.height} px")


def read_design(folder):
    design = {row["key"]: row["value"] for row in read_table(folder, "design.csv")}
    design["die"] = [float(value) for value in design["die"].split()]
    design["core"] = [float(value) for value in design["core"].split()]
    return design


def read_cells(folder):
    cells = []
    for row in read_table(folder, "cells.csv"):
        box = (float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        cells.append((row["name"].replace("\\", ""), row["master"], box, row["unit"]))
    return cells


def map_window(design, cells):
    """The die, or at the top the band below the partitions with a margin."""
    window = list(design["die"])
    partitions = [box for name, master, box, unit in cells if unit == "partitions"]
    if partitions:
        window[3] = min(window[3], min(box[1] for box in partitions) + 12.0)
    return window


def source_line(design):
    return f"{design['level']}, {design['run']}, {design['database']}"


def draw_macros(picture, cells, fill_srams=True):
    for name, master, box, unit in cells:
        if unit == "SRAMs":
            if fill_srams:
                picture.each("box", box, UNIT_COLOURS["SRAMs"])
            picture.each("outline", box, BLACK)
        elif unit == "partitions":
            picture.each("outline", box, BLACK, 2)
            for panel in picture.panels:
                px, py = panel.to_pixel(box[0], min(box[3], panel.window[3]))
                if panel.left <= px + 4 and px + 4 + len(name) * CHAR_WIDTH <= panel.right:
                    picture.canvas.text(int(px) + 4, int(py) + 4, name)


def short_pin(name):
    """The pin without its instance's hierarchy, for the narrow legend."""
    return name.rsplit(".", 1)[-1]


def scoped_pin(name):
    """The pin with its outermost scope alone, for the wide legend."""
    parts = name.split(".")
    return name if len(parts) <= 2 else f"{parts[0]}..{parts[-1]}"


def units_picture(folder, design, cells, path_png):
    paths = {}
    for row in read_table(folder, "paths.csv"):
        paths.setdefault(int(row["path"]), []).append(row)
    window = map_window(design, cells)
    caption = (f"{source_line(design)}: cells coloured by unit, with the ten worst setup paths "
               f"at {design['corner']} ({design['parasitics']}) drawn through their cells")
    picture = Picture(caption, window)
    picture.each("outline", design["core"], LIGHT)

    # Paint the cells, macros last
    counts = {}
    for name, master, box, unit in cells:
        counts[unit] = counts.get(unit, 0) + 1
        if unit not in ("SRAMs", "partitions"):
            picture.each("box", box, UNIT_COLOURS.get(unit, UNIT_COLOURS["other"]))
    draw_macros(picture, cells)

    # Draw each path with a white edge, so that it stands out of the cells
    for number in sorted(paths, reverse=True):
        points = [(float(row["x"]), float(row["y"])) for row in paths[number]]
        rgb = PATH_COLOURS[(number - 1) % len(PATH_COLOURS)]
        for width, shade in ((5, WHITE), (3, rgb)):
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                picture.each("line", x0, y0, x1, y1, shade, width)
        picture.each("dot", *points[0], 9, BLACK)
        picture.each("dot", *points[0], 5, rgb)
        picture.each("dot", *points[-1], 9, rgb)
    picture.finish_map()

    # Name the units and the paths
    picture.legend_line("Cells by unit (count)")
    order = [unit for unit in UNIT_COLOURS if unit in counts] + sorted(unit for unit in counts if unit not in UNIT_COLOURS)
    for unit in order:
        label = "logic, untraced" if unit == "logic" else unit
        picture.legend_line(f"{label} ({counts[unit]})", UNIT_COLOURS.get(unit, UNIT_COLOURS["other"]))
    picture.legend_break()
    picture.legend_line("Worst setup paths, slack in ps")
    picture.legend_line("(small dot: start, large dot: end)")
    for number in sorted(paths):
        rows = paths[number]
        rgb = PATH_COLOURS[(number - 1) % len(PATH_COLOURS)]
        heading = f"{number:2d} {float(rows[0]['slack']):7.1f} {rows[0]['clock']}"
        if picture.legend_beside:
            picture.legend_line(heading, rgb)
            picture.legend_line(f"{short_pin(rows[0]['pin'])} ->", indent=3 * CHAR_WIDTH)
            picture.legend_line(f"{short_pin(rows[-1]['pin'])}", indent=5 * CHAR_WIDTH)
        else:
            picture.legend_line(f"{heading}  {scoped_pin(rows[0]['pin'])} -> {scoped_pin(rows[-1]['pin'])}", rgb)
    picture.save(path_png)
    if paths:
        worst = paths[min(paths)]
        print(f"draw_pictures: worst path {float(worst[0]['slack']):.1f} ps, {worst[0]['pin']} -> {worst[-1]['pin']}")


def congestion_picture(folder, design, cells, path_png):
    rows = read_table(folder, "congestion.csv", required=False)
    if rows is None:
        print("draw_pictures: no congestion.csv (scripts/picture_data.tcl ran without -gui), congestion picture skipped")
        return
    if not rows:
        print("draw_pictures: the congestion map is empty (no global route in the database), congestion picture skipped")
        return
    window = map_window(design, cells)
    caption = (f"{source_line(design)}: global-route congestion, the router's usage of each routing cell "
               f"over all routing layers, macros in grey")
    picture = Picture(caption, window)

    # Spread the routing cells onto the pixels
    x0s = np.array([float(row["x0"]) for row in rows])
    y0s = np.array([float(row["y0"]) for row in rows])
    centre_x = (x0s + np.array([float(row["x1"]) for row in rows])) / 2
    centre_y = (y0s + np.array([float(row["y1"]) for row in rows])) / 2
    values = np.array([float(row["value (%)"]) for row in rows])
    columns = np.unique(x0s)
    levels = np.unique(y0s)
    grid = np.full((len(levels), len(columns)), np.nan)
    grid[np.searchsorted(levels, y0s), np.searchsorted(columns, x0s)] = values
    palette = np.array([congestion_colour(percent) for percent in range(0, 201)], dtype=np.uint8)
    for panel in picture.panels:
        xs = panel.window[0] + (np.arange(panel.left, panel.right) + 0.5 - panel.left) / panel.scale
        ys = panel.window[3] - (np.arange(panel.top, panel.bottom) + 0.5 - panel.top) / panel.scale
        column = np.clip(np.searchsorted(columns, xs, side="right") - 1, 0, len(columns) - 1)
        row = np.clip(np.searchsorted(levels, ys, side="right") - 1, 0, len(levels) - 1)
        block = grid[row[:, None], column[None, :]]
        shade = palette[np.clip(np.nan_to_num(block, nan=0.0), 0, 200).round().astype(int)]
        picture.canvas.pixels[panel.top:panel.bottom, panel.left:panel.right] = shade
    picture.each("outline", design["core"], LIGHT)
    for name, master, box, unit in cells:
        if unit in ("SRAMs", "partitions"):
            picture.each("box", box, (205, 205, 205))
    draw_macros(picture, cells, fill_srams=False)
    picture.finish_map()

    # Sum the usage outside the macros
    macros = [box for name, master, box, unit in cells if unit in ("SRAMs", "partitions")]
    outside = (centre_y >= window[1]) & (centre_y <= window[3])
    for box in macros:
        outside &= ~((centre_x > box[0]) & (centre_x < box[2]) & (centre_y > box[1]) & (centre_y < box[3]))
    shown = values[outside]
    picture.legend_line("Usage of a routing cell, %")
    picture.colour_bar(50, 110, congestion_colour, (50, 70, 90, 100))
    picture.legend_line("white: up to 50%")
    picture.legend_line("purple: over 100%, an overflow")
    picture.legend_break()
    picture.legend_line(f"Routing cells outside the macros: {len(shown)}")
    shares = []
    for limit in (80, 90, 100):
        shares.append(f"over {limit}%: {100.0 * np.count_nonzero(shown > limit) / max(1, len(shown)):.1f}%")
        picture.legend_line(f"{shares[-1]} of them", indent=CHAR_WIDTH)
    picture.legend_line(f"median {np.median(shown):.0f}%, hottest {shown.max():.0f}%", indent=CHAR_WIDTH)
    picture.save(path_png)
    print(f"draw_pictures: routing cells outside the macros, median {np.median(shown):.0f}%, "
          f"hottest {shown.max():.0f}%, {', '.join(shares)}")


def arrival_colour(low, high):
    """Blue for the earliest arrival through green and yellow to red for the latest."""
    stops = [(0.0, (40, 60, 220)), (0.35, (0, 190, 200)), (0.55, (60, 200, 60)), (0.75, (240, 210, 0)), (1.0, (220, 20, 20))]

    def shade(value):
        share = min(1.0, max(0.0, (value - low) / max(1e-9, high - low)))
        for (start, first), (end, second) in zip(stops, stops[1:]):
            if share <= end:
                blend = (share - start) / (end - start)
                return tuple(int(a + (b - a) * blend) for a, b in zip(first, second))
        return stops[-1][1]
    return shade


def clock_picture(folder, design, cells, path_png):
    tree = read_table(folder, "clock_cells.csv")
    nets = read_table(folder, "clock_nets.csv")
    sinks = read_table(folder, "clock_sinks.csv")
    window = map_window(design, cells)
    caption = (f"{source_line(design)}: clock tree cells coloured by the clock's arrival at their clock input "
               f"at {design['corner']} (propagated clocks, {design['parasitics']}), tree nets from driver to load, "
               f"registers as grey dots")
    picture = Picture(caption, window)
    picture.each("outline", design["core"], LIGHT)
    draw_macros(picture, cells, fill_srams=False)

    # Draw the registers, then the nets from the lowest level up, then the cells
    for row in sinks:
        if row["kind"] == "register":
            picture.each("dot", float(row["x"]), float(row["y"]), 2, (170, 170, 170))
    deepest = max(int(row["level"]) for row in nets) if nets else 0
    for row in sorted(nets, key=lambda row: -int(row["level"])):
        level = int(row["level"])
        tone = int(40 + 150 * level / max(1, deepest))
        width = 2 if level <= 2 else 1
        picture.each("line", float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), (tone, tone, tone), width)
    times = [float(row["arrival"]) for row in tree if row["arrival"]]
    low = math.floor(min(times) / 50) * 50
    high = math.ceil(max(times) / 50) * 50
    shade = arrival_colour(low, high)
    for row in sorted(tree, key=lambda row: float(row["arrival"] or 0)):
        x, y = float(row["x"]), float(row["y"])
        rgb = shade(float(row["arrival"])) if row["arrival"] else (255, 255, 255)
        if row["master"].startswith("ICG"):
            picture.each("diamond", x, y, 13, BLACK)
            picture.each("diamond", x, y, 9, rgb)
        elif row["name"].startswith("clkload"):
            picture.each("dot", x, y, 3, rgb)
        else:
            picture.each("dot", x, y, 7, BLACK)
            picture.each("dot", x, y, 5, rgb)
    for row in sinks:
        if row["kind"] != "register":
            picture.each("dot", float(row["x"]), float(row["y"]), 7, BLACK)

    # Name each clock at its port, stacking labels that would overlap
    labels = []
    for x, y, clock in sorted({(float(row["x0"]), float(row["y0"]), row["clock"]) for row in nets if row["level"] == "0"}):
        for panel in picture.panels:
            px, py = panel.to_pixel(x, y)
            if not (panel.left <= px <= panel.right and panel.top <= py <= panel.bottom):
                continue
            panel.dot(x, y, 9, BLACK)
            width = len(clock) * CHAR_WIDTH
            left = int(min(max(px + 6, panel.left + 2), panel.right - width - 2))
            top = int(min(max(py - 24, panel.top + 2), panel.bottom - LINE_HEIGHT))
            while any(left < other_right and other_left < left + width and abs(top - other_top) < LINE_HEIGHT
                      for other_left, other_top, other_right in labels):
                top -= LINE_HEIGHT
            labels.append((left, top, left + width))
            picture.canvas.fill(left - 2, top - 2, left + width + 1, top + 9 * TEXT_SCALE + 1, WHITE)
            picture.canvas.text(left, top, clock)
    picture.finish_map()

    # List the clocks
    picture.legend_line("Arrival at the clock input, ps")
    step = 100 if high - low <= 600 else 200
    picture.colour_bar(low, high, shade, range(int(low), int(high) + 1, step))
    picture.legend_line("outlined square: tree buffer or inverter")
    picture.legend_line("diamond: clock gate (ICG)")
    picture.legend_line("small square: dummy load (clkload)")
    picture.legend_line("black square: macro clock pin or clock port")
    picture.legend_line("grey dot: register")
    picture.legend_line("lines: tree nets, darker nearer the root")
    picture.legend_break()
    picture.legend_line("Clock: tree cells, registers and their arrival,")
    picture.legend_line("macro clock pins and theirs, in ps", indent=7 * CHAR_WIDTH)
    for clock in sorted({row["clock"] for row in tree} | {row["clock"] for row in sinks}):
        cells_of = sum(1 for row in tree if row["clock"] == clock)
        text = f"{clock:6s} {cells_of:5d}"
        report = f"draw_pictures: {clock}, {cells_of} tree cells"
        for kind, words in ((True, "registers"), (False, "macro clock pins")):
            group = [row for row in sinks if row["clock"] == clock and (row["kind"] == "register") == kind]
            arrivals = [float(row["arrival"]) for row in group if row["arrival"]]
            if group:
                span = f"{min(arrivals):.0f} to {max(arrivals):.0f}" if arrivals else "untimed"
                text += f" {len(group):6d}  {span:11s}"
                report += f", {len(group)} {words if len(group) > 1 else words[:-1]} at {span} ps"
        picture.legend_line(text)
        print(report)
    picture.save(path_png)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: python3 scripts/draw_pictures.py TABLES PICTURES NAME")
    folder, pictures, name = sys.argv[1:4]
    if not os.path.isdir(folder):
        sys.exit(f"draw_pictures: FAIL, table folder {folder} is missing (run scripts/picture_data.tcl first)")
    os.makedirs(pictures, exist_ok=True)
    design = read_design(folder)
    cells = read_cells(folder)
    print(f"draw_pictures: {design['level']} from {design['database']}, {len(cells)} cells")
    units_picture(folder, design, cells, os.path.join(pictures, f"{name}_units.png"))
    congestion_picture(folder, design, cells, os.path.join(pictures, f"{name}_congestion.png"))
    clock_picture(folder, design, cells, os.path.join(pictures, f"{name}_clock.png"))


if __name__ == "__main__":
    main()
