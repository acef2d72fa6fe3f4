import struct
import zlib

import klayout.db as kdb
import klayout.lay as lay
import numpy as np

ALIGN = {"left": kdb.HAlign.HAlignLeft, "centre": kdb.HAlign.HAlignCenter, "right": kdb.HAlign.HAlignRight,
         "bottom": kdb.VAlign.VAlignBottom, "middle": kdb.VAlign.VAlignCenter, "top": kdb.VAlign.VAlignTop}

# pixels per character of the view's font at default-font-size 0 to 3
CHARACTER_WIDTH = [8, 9, 11, 13]


class Canvas:
    """RGB raster in pixels, y downwards, with text drawn by KLayout's view fonts."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = np.full((height, width, 3), 255.0)
        self.labels = []

    def _clip(self, box):
        x0, y0, x1, y1 = (int(round(value)) for value in box)
        return max(0, min(x0, x1)), max(0, min(y0, y1)), min(self.width, max(x0, x1)), min(self.height, max(y0, y1))

    def fill(self, box, colour, alpha=1.0):
        x0, y0, x1, y1 = self._clip(box)
        if x1 > x0 and y1 > y0:
            area = self.pixels[y0:y1, x0:x1]
            area += alpha * (np.asarray(colour, dtype=float) - area)

    def frame(self, box, colour, width=1, alpha=1.0):
        x0, y0, x1, y1 = box
        self.fill((x0, y0, x1, y0 + width), colour, alpha)
        self.fill((x0, y1 - width, x1, y1), colour, alpha)
        self.fill((x0, y0 + width, x0 + width, y1 - width), colour, alpha)
        self.fill((x1 - width, y0 + width, x1, y1 - width), colour, alpha)

    def hatch(self, box, colour, spacing=6, alpha=1.0):
        x0, y0, x1, y1 = self._clip(box)
        rows, columns = np.mgrid[y0:y1, x0:x1]
        lines = (rows + columns) % spacing == 0
        area = self.pixels[y0:y1, x0:x1]
        area[lines] += alpha * (np.asarray(colour, dtype=float) - area[lines])

    def label(self, x, y, text, colour=(0, 0, 0), size=2, align="left", valign="top", halo=True, upright=False):
        """Text at a pixel anchor. An upright label reads upwards and is centred on its anchor."""
        if upright:
            align, valign = "centre", "middle"
        self.labels.append((x, y, text, colour, size, align, valign, halo, upright))

    @staticmethod
    def text_width(text, size):
        return len(text) * CHARACTER_WIDTH[size]

    def _draw_labels(self):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                           ("text-point-mode", "false")):
            view.set_config(key, value)
        for x, y, text, colour, size, align, valign, halo, upright in self.labels:
            # each label is drawn alone around its anchor and read back from there
            layout = kdb.Layout()
            cell = layout.create_cell("label")
            shape = kdb.DText(text, kdb.DTrans())
            shape.halign = ALIGN[align]
            shape.valign = ALIGN[valign]
            half_width = 14 * len(text) + 16
            half_height = 32
            # a cell with a single text has an empty box, which the view does not draw
            shapes = cell.shapes(layout.layer(1, 0))
            shapes.insert(shape)
            shapes.insert(kdb.DText(" ", kdb.DTrans(kdb.DVector(half_width, half_height))))
            view.set_config("default-font-size", str(size))
            view.show_layout(layout, False)
            view.add_missing_layers()
            view.max_hier()
            image = view.get_pixels_with_options(2 * half_width, 2 * half_height, 1, 1, 1,
                                                 kdb.DBox(-half_width, -half_height, half_width, half_height))
            ink = np.array([[1.0 - (image.pixel(column, row) & 0xFF) / 255.0 for column in range(2 * half_width)]
                            for row in range(2 * half_height)])
            if upright:
                ink = np.rot90(ink)
                half_width, half_height = half_height, half_width
            left = int(round(x)) - half_width
            top = int(round(y)) - half_height
            x0, y0, x1, y1 = self._clip((left, top, left + 2 * half_width, top + 2 * half_height))
            part = ink[y0 - top:y1 - top, x0 - left:x1 - left]
            area = self.pixels[y0:y1, x0:x1]
            if halo:
                spread = part.copy()
                for dy in (-2, -1, 0, 1, 2):
                    for dx in (-2, -1, 0, 1, 2):
                        spread = np.maximum(spread, np.roll(np.roll(part, dy, 0), dx, 1))
                area += 0.8 * spread[:, :, None] * (255.0 - area)
            area += part[:, :, None] * (np.asarray(colour, dtype=float) - area)

    def save(self, path, comment):
        self._draw_labels()
        image = np.clip(np.round(self.pixels), 0, 255).astype(np.uint8)
        rows = b"".join(b"\x00" + image[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                       + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                       + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def ramp(stops, value):
    """Colour at value in 0..1 between evenly spaced stops."""
    value = min(max(value, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(value), len(stops) - 2)
    fraction = value - index
    return tuple(a + fraction * (b - a) for a, b in zip(stops[index], stops[index + 1]))
