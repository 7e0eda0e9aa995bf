"""Reading a DEF and its LEF sizes, and drawing pictures of it in um with KLayout's view."""

import hashlib
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ALIGN = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight,
         "bottom": db.VAlign.VAlignBottom, "middle": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:8]


def read_def(path, want_components=True):
    """Die box, placed components and signal pins of a DEF, all in um."""
    components = []
    pins = []
    scale = 1000.0
    die = None
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / scale for value in numbers[:4])
                elif line.startswith("COMPONENTS") and want_components:
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                    if pins and (components or not want_components):
                        break
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), cell, int(x) / scale, int(y) / scale, orient))
            elif section == "pins":
                if line.lstrip().startswith("- "):
                    words = line.split()
                    pin = {"name": words[1], "special": "SPECIAL" in words or "POWER" in words or "GROUND" in words}
                    continue
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if layer and pin is not None:
                    pin["layer"] = layer[1]
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place and pin is not None and not pin["special"]:
                    pins.append((pin["name"], int(place[1]) / scale, int(place[2]) / scale))
                    pin = None
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, components, pins


class Canvas:
    """Shapes in um on one layer per colour, drawn with KLayout's layout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.layers = {}

    # Shapes of one colour share a layer within a plane, and higher planes are drawn on top.
    def layer(self, colour, plane=0):
        if (plane, colour) not in self.layers:
            self.layers[(plane, colour)] = self.layout.layer(len(self.layers) + 1, 0)
        return self.layers[(plane, colour)]

    def box(self, colour, x0, y0, x1, y1, plane=0):
        self.top.shapes(self.layer(colour, plane)).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def frame(self, colour, x0, y0, x1, y1, width, plane=1):
        outer = db.Region(db.DBox(x0, y0, x1, y1).to_itype(self.layout.dbu))
        inner = db.Region(db.DBox(x0 + width, y0 + width, x1 - width, y1 - width).to_itype(self.layout.dbu))
        self.top.shapes(self.layer(colour, plane)).insert(outer - inner)

    def line(self, colour, points, width, plane=1):
        self.top.shapes(self.layer(colour, plane)).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def ring(self, colour, x, y, radius, width, plane=2):
        outer = db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 48)
        inner = db.DPolygon.ellipse(db.DBox(x - radius + width, y - radius + width, x + radius - width, y + radius - width), 48)
        dbu = self.layout.dbu
        self.top.shapes(self.layer(colour, plane)).insert(db.Region(outer.to_itype(dbu)) - db.Region(inner.to_itype(dbu)))

    def text(self, colour, x, y, string, size, halign="left", valign="bottom", plane=3):
        label = db.DText(string, x, y)
        label.size = size
        label.halign = ALIGN[halign]
        label.valign = ALIGN[valign]
        self.top.shapes(self.layer(colour, plane)).insert(label)

    def save(self, path, x0, y0, x1, y1, pixels_per_um):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        # the view paints the last layer of its list on top
        view.clear_layers()
        for (plane, colour), index in sorted(self.layers.items(), key=lambda item: item[0][0]):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                           ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        width = round((x1 - x0) * pixels_per_um)
        height = round((y1 - y0) * pixels_per_um)
        view.save_image_with_options(str(path), width, height, 0, 2, 0, db.DBox(x0, y0, x1, y1), False)


def axes(canvas, die, step, size, colour=0x000000):
    """Ticks and labels in um below and left of the die."""
    x_low, y_low, x_high, y_high = die
    tick = 1.5
    canvas.line(colour, [(x_low, y_low - 1.0), (x_high, y_low - 1.0)], 0.3)
    canvas.line(colour, [(x_low - 1.0, y_low), (x_low - 1.0, y_high)], 0.3)
    value = 0.0
    while value <= x_high + 1e-6:
        canvas.line(colour, [(value, y_low - 1.0), (value, y_low - 1.0 - tick)], 0.3)
        canvas.text(colour, value, y_low - 2.0 - tick, f"{value:g}", size, "centre", "top")
        value += step
    value = 0.0
    while value <= y_high + 1e-6:
        canvas.line(colour, [(x_low - 1.0, value), (x_low - 1.0 - tick, value)], 0.3)
        canvas.text(colour, x_low - 2.0 - tick, value, f"{value:g}", size, "right", "middle")
        value += step
    canvas.text(colour, x_high + 2.0, y_low - 2.0 - tick, "x (um)", size, "left", "top")
    canvas.text(colour, x_low - 2.0 - tick, y_high + 2.0, "y (um)", size, "right", "bottom")
