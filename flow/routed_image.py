import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy
import klayout.db as kdb

# colors by unit, as in the placed picture
colors = {
    "macro": 0x303030, "dpd_path": 0x1f77b4, "lms": 0xd62728, "capture": 0xff7f0e,
    "packets": 0x2ca02c, "shadows": 0x9467bd, "ports": 0x8c564b, "clocks": 0xe377c2,
    "other": 0xb0b0b0}
units = [unit for unit in colors if unit != "macro"]
clock_net_color = 0x000000
clock_leaf_color = 0x585858
clock_buffer_color = 0xffd400
clock_gate_color = 0x00e5ff
clock_load_color = 0x606060
signal_length = 8.0
signal_alpha = 0.7
macro_fill = 0xe6e6e6

margin = 12
legend_text = 13


def rgb(value):
    if not isinstance(value, int):
        return numpy.asarray(value, dtype=numpy.float32)
    return numpy.array([(value >> 16) & 255, (value >> 8) & 255, value & 255], dtype=numpy.float32)


def tint(value, strength):
    return 255.0 - strength * (255.0 - rgb(value))


def read_rows(path):
    if not path.is_file():
        sys.exit(f"routed_image: {path} does not exist")
    with open(path) as rows:
        return [line.split() for line in rows if line.strip()]


class Canvas:
    def __init__(self, die, width, legend_height):
        self.dbu, self.x1, self.y1, self.x2, self.y2 = die
        self.scale = (width - 2 * margin) / (self.x2 - self.x1)
        self.width = width
        self.plot_height = int(round((self.y2 - self.y1) * self.scale))
        self.height = self.plot_height + 2 * margin + legend_height
        self.image = numpy.full((self.height, self.width, 3), 255.0, dtype=numpy.float32)

    def to_pixels(self, boxes):
        boxes = numpy.asarray(boxes, dtype=numpy.float64).reshape(-1, 4)
        left = margin + (boxes[:, 0] - self.x1) * self.scale
        right = margin + (boxes[:, 2] - self.x1) * self.scale
        top = margin + (self.y2 - boxes[:, 3]) * self.scale
        bottom = margin + (self.y2 - boxes[:, 1]) * self.scale
        return left, top, right, bottom

    def blend(self, coverage, color, top=0, left=0):
        coverage = numpy.clip(coverage, 0.0, 1.0)[..., None]
        height, width = coverage.shape[:2]
        area = self.image[top:top + height, left:left + width]
        area[:] = area * (1.0 - coverage) + rgb(color) * coverage

    def coverage(self, boxes, oversample=4):
        # boxes are summed on a finer grid and averaged down, which keeps the partial pixels
        # of cells only two pixels high
        coverage = numpy.zeros((self.height * oversample + 1, self.width * oversample + 1), numpy.float32)
        if len(boxes):
            left, top, right, bottom = (numpy.clip(numpy.round(edge * oversample).astype(int), 0, size)
                                        for edge, size in zip(self.to_pixels(boxes),
                                                              (self.width * oversample, self.height * oversample) * 2))
            for rows, columns, sign in ((top, left, 1), (top, right, -1), (bottom, left, -1), (bottom, right, 1)):
                numpy.add.at(coverage, (rows, columns), sign)
            coverage = coverage.cumsum(0).cumsum(1)
        coverage = coverage[:-1, :-1].reshape(self.height, oversample, self.width, oversample)
        return coverage.mean(axis=(1, 3))

    def lines(self, boxes, weights=None):
        # each segment counts once in the pixels along its centre line, whatever its width
        count = numpy.zeros((self.height + 1, self.width + 1), numpy.float32)
        if not len(boxes):
            return count[:-1, :-1]
        left, top, right, bottom = self.to_pixels(boxes)
        weights = numpy.ones(len(left), numpy.float32) if weights is None else weights
        horizontal = (right - left) >= (bottom - top)
        across = numpy.clip(((top + bottom) / 2).astype(int), 0, self.height - 1)
        along = numpy.clip(((left + right) / 2).astype(int), 0, self.width - 1)
        start = numpy.clip(numpy.where(horizontal, left, top).astype(int), 0, None)
        end = numpy.where(horizontal, numpy.minimum(right.astype(int) + 1, self.width),
                          numpy.minimum(bottom.astype(int) + 1, self.height))
        rows = count.copy()
        numpy.add.at(rows, (across[horizontal], start[horizontal]), weights[horizontal])
        numpy.add.at(rows, (across[horizontal], end[horizontal]), -weights[horizontal])
        columns = count
        numpy.add.at(columns, (start[~horizontal], along[~horizontal]), weights[~horizontal])
        numpy.add.at(columns, (end[~horizontal], along[~horizontal]), -weights[~horizontal])
        return (rows.cumsum(1) + columns.cumsum(0))[:-1, :-1]

    def frame(self, boxes, color, thickness):
        for left, top, right, bottom in zip(*(edge.round().astype(int) for edge in self.to_pixels(boxes))):
            self.rectangle(left, top, right, bottom, color, thickness)

    def rectangle(self, left, top, right, bottom, color, thickness=None):
        inner = numpy.ones((bottom - top, right - left), numpy.float32)
        if thickness is not None:
            inner[thickness:-thickness, thickness:-thickness] = 0.0
        self.blend(inner, color, top, left)

    def markers(self, boxes, size, color):
        left, top, right, bottom = self.to_pixels(boxes)
        for x, y in zip(((left + right) / 2).astype(int), ((top + bottom) / 2).astype(int)):
            self.marker(x, y, size, color)

    def marker(self, x, y, size, color):
        half = size // 2
        self.rectangle(x - half - 1, y - half - 1, x - half + size + 1, y - half + size + 1, 0x000000)
        self.rectangle(x - half, y - half, x - half + size, y - half + size, color)

    def text(self, string, left, top, height, color, rotated=False, halo=False):
        coverage = text_coverage(string, height, rotated)
        if halo:
            outline = numpy.pad(coverage, 1)
            outline = numpy.maximum.reduce([numpy.roll(numpy.roll(outline, dy, 0), dx, 1)
                                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
            self.blend(outline, 0xffffff, top - 1, left - 1)
        self.blend(coverage, color, top, left)
        return coverage.shape


def text_coverage(string, height, rotated=False):
    generator = kdb.TextGenerator.default_generator()
    fine = 8
    region = generator.text(string, 1.0 / fine, height / generator.dheight()).merged()
    if rotated:
        region = region.transformed(kdb.Trans(kdb.Trans.R90))
    box = region.bbox()
    columns = math.ceil(box.width() / fine) + 1
    rows = math.ceil(box.height() / fine) + 1
    areas = region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(fine, fine), columns, rows)
    return numpy.array(areas, numpy.float32)[::-1] / (fine * fine)


def write_png(path, image):
    pixels = numpy.clip(image.round(), 0, 255).astype(numpy.uint8)
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def text_width(string, height):
    return text_coverage(string, height).shape[1]


def macro_label(name, length, breadth):
    # the label runs along the macro and breaks at hierarchy dots and slashes, in the largest
    # font that fits
    parts = name.replace("\\", "").split("/")
    tokens = re.findall(r"[^/.]+[/.]?", "/".join(parts[1:-1] or parts))
    for font in (11, 10, 9, 8, 7):
        lines = [""]
        for token in tokens:
            if lines[-1] and text_width(lines[-1] + token, font) > length:
                lines.append(token)
            else:
                lines[-1] += token
        lines = [line.rstrip("/.") for line in lines]
        if max(text_width(line, font) for line in lines) <= length and len(lines) * (font + 3) <= breadth:
            break
    return font, lines


def legend(canvas, entries):
    x = margin
    y = canvas.plot_height + 2 * margin + 4
    for label, draw in entries:
        label_width = text_width(label, legend_text)
        if x + 22 + label_width > canvas.width - margin:
            x = margin
            y += legend_text + 10
        draw(x, y)
        canvas.text(label, x + 20, y, legend_text, 0x202020)
        x += 20 + label_width + 18
    return y + legend_text + 8


def draw(die, cells, macros, wires, path, width, strength, with_signals):
    canvas = Canvas(die, width, 2 * (legend_text + 10) + 8)
    cell_units, cell_roles, cell_boxes = cells
    wire_kinds, wire_boxes = wires
    macro_names, macro_boxes = macros

    # cells by unit
    for unit in units:
        coverage = canvas.coverage(cell_boxes[cell_units == unit])
        canvas.image -= coverage[..., None] * (255.0 - tint(colors[unit], strength))

    # macros
    left, top, right, bottom = (edge.round().astype(int) for edge in canvas.to_pixels(macro_boxes))
    for box in zip(left, top, right, bottom):
        canvas.rectangle(*box, macro_fill)

    # signal wires by driving unit
    # long segments weigh most, so that the links between units stand out of the local wiring
    if with_signals:
        length = numpy.maximum(wire_boxes[:, 2] - wire_boxes[:, 0], wire_boxes[:, 3] - wire_boxes[:, 1]) / die[0]
        weights = numpy.clip(length / signal_length, 0.02, 1.0).astype(numpy.float32)
        total = numpy.zeros((canvas.height, canvas.width), numpy.float32)
        shade = numpy.zeros((canvas.height, canvas.width, 3), numpy.float32)
        for unit in units:
            chosen = wire_kinds == unit
            count = canvas.lines(wire_boxes[chosen], weights[chosen])
            total += count
            shade += count[..., None] * (0.7 * rgb(colors[unit]))
        alpha = signal_alpha * (1.0 - 0.55 ** total)
        shade /= numpy.maximum(total, 1e-6)[..., None]
        canvas.image[:] = canvas.image * (1.0 - alpha[..., None]) + shade * alpha[..., None]
    canvas.frame(macro_boxes, colors["macro"], 2)

    # clock tree with the trunks drawn twice as wide as the nets to the registers
    leaves = numpy.minimum(canvas.lines(wire_boxes[wire_kinds == "clock"]), 1.0)
    trunks = numpy.minimum(canvas.lines(wire_boxes[wire_kinds == "clock_trunk"]), 1.0)
    trunks[1:, :] = numpy.maximum(trunks[1:, :], trunks[:-1, :])
    trunks[:, 1:] = numpy.maximum(trunks[:, 1:], trunks[:, :-1])
    canvas.blend(leaves, clock_net_color if with_signals else clock_leaf_color)
    canvas.blend(trunks, clock_net_color)
    small = 0 if with_signals else 1
    canvas.markers(cell_boxes[cell_roles == "clock_load"], 3, clock_load_color)
    canvas.markers(cell_boxes[cell_roles == "clock_buffer"], 4 + small, clock_buffer_color)
    canvas.markers(cell_boxes[cell_roles == "clock_gate"], 7 + small, clock_gate_color)

    # macro labels
    for name, box in zip(macro_names, zip(left, top, right, bottom)):
        font, lines = macro_label(name, box[3] - box[1] - 8, box[2] - box[0] - 6)
        x = box[0] + 4
        for line in lines:
            x += canvas.text(line, x, box[1] + 5, font, 0x101010, rotated=True, halo=True)[1] + 3

    # die outline and legend
    canvas.frame(numpy.array([die[1:]]), colors["macro"], 1)
    entries = [(unit, lambda x, y, unit=unit: canvas.rectangle(x, y, x + 14, y + legend_text,
                                                               tint(colors[unit], strength)))
               for unit in units]
    entries.append(("macro", lambda x, y: canvas.rectangle(x, y, x + 14, y + legend_text, colors["macro"], 2)))
    if with_signals:
        entries.append(("signal wires, by driving unit", lambda x, y: canvas.rectangle(
            x, y + 6, x + 14, y + 8, 0.7 * rgb(colors["dpd_path"]))))
    entries += [
        ("clock trunk", lambda x, y: canvas.rectangle(x, y + 5, x + 14, y + 8, clock_net_color)),
        ("clock net to registers", lambda x, y: canvas.rectangle(
            x, y + 6, x + 14, y + 7, clock_net_color if with_signals else clock_leaf_color)),
        ("clock buffer", lambda x, y: canvas.marker(x + 7, y + 6, 5, clock_buffer_color)),
        ("clock gate", lambda x, y: canvas.marker(x + 7, y + 6, 8, clock_gate_color)),
        ("clock tree load", lambda x, y: canvas.marker(x + 7, y + 6, 3, clock_load_color))]
    write_png(path, canvas.image[:legend(canvas, entries)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, type=Path)
    parser.add_argument("--routed", required=True, type=Path)
    parser.add_argument("--clock", required=True, type=Path)
    parser.add_argument("--width", type=int, default=1800)
    arguments = parser.parse_args()

    # inputs
    die = [int(value) for value in read_rows(arguments.data / "routed_die.txt")[0]]
    cells = read_rows(arguments.data / "routed_cells.txt")
    macros = read_rows(arguments.data / "routed_macros.txt")
    wires = read_rows(arguments.data / "routed_wires.txt")
    if not cells or not wires:
        sys.exit("routed_image: no cells or no routed wires")
    cells = (numpy.array([row[0] if row[0] in units else "other" for row in cells]),
             numpy.array([row[1] for row in cells]),
             numpy.array([row[2:6] for row in cells], dtype=numpy.float64))
    macros = ([row[1] for row in macros],
              numpy.array([row[2:6] for row in macros], dtype=numpy.float64).reshape(-1, 4))
    known = units + ["clock", "clock_trunk"]
    wires = (numpy.array([row[0] if row[0] in known else "other" for row in wires]),
             numpy.array([row[2:6] for row in wires], dtype=numpy.float64))

    draw(die, cells, macros, wires, arguments.routed, arguments.width, 0.45, True)
    draw(die, cells, macros, wires, arguments.clock, arguments.width, 0.28, False)


main()
