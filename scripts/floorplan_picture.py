"""Draw the floorplan picture of dmc."""

# Run in KLayout's Python, whose Qt draws the picture:
#   klayout -z -nc -rx -r scripts/floorplan_picture.py -rd layout_def=DEF -rd lefs="LEF ..." -rd out=PNG

import re
import sys

import pya

# Pin groups by edge, with their colours
PIN_GROUPS = [
    ("Host", "north", re.compile(r"^(host_|core_clk$|rst_core_n$)"), "#1f5fbf"),
    ("PHY", "south", re.compile(r"^phy_"), "#b04a00"),
    ("Lane", "south", re.compile(r"^(lane[0-9]+_|lane_clk[0-9]+$)"), "#2e7d2e"),
    ("APB", "west", re.compile(r"^(apb_|rst_apb_n$)"), "#7a3fa0"),
    ("Scan", "east", re.compile(r"^scan_"), "#a0202a"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"give -rd {name}=...")
    return value


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = None
                elif words[0] == "CLASS" and name:
                    kind = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]), kind)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    layout = {"rows": [], "regions": {}, "blockages": [], "components": [], "pins": []}
    section = None
    units = 1000.0
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    layout["die"] = [number / units for number in numbers[:4]]
                elif words[0] == "ROW":
                    layout["rows"].append((float(words[3]) / units, float(words[4]) / units,
                                           int(words[7]), float(words[11]) / units))
                elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Join the lines of one statement
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            record = statement.strip()
            statement = ""

            if section == "REGIONS":
                pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                numbers = [float(value) / units for pair in pairs for value in pair]
                layout["regions"][record.split()[1]] = [numbers[index:index + 4]
                                                        for index in range(0, len(numbers), 4)]
            elif section == "BLOCKAGES" and "PLACEMENT" in record:
                numbers = [float(word) / units for word in re.findall(r"-?\d+", record.split("RECT", 1)[1])]
                layout["blockages"].append(("SOFT" in record, numbers[:4]))
            elif section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
                if not place:
                    continue
                halo = re.search(r"\+ HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", record)
                layout["components"].append({
                    "name": record.split()[1].replace("\\", ""),
                    "master": record.split()[2],
                    "x": float(place.group(1)) / units,
                    "y": float(place.group(2)) / units,
                    "orient": place.group(3),
                    "halo": [float(value) / units for value in halo.groups()] if halo else [0.0] * 4,
                })
            elif section == "PINS":
                if "USE POWER" in record or "USE GROUND" in record:
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                if place:
                    layout["pins"].append((record.split()[1], float(place.group(1)) / units,
                                           float(place.group(2)) / units))
    if "die" not in layout or not layout["rows"]:
        fail(f"{path} has no DIEAREA or no rows")
    return layout


class Canvas:
    """A Qt image that takes coordinates in um, with y up."""

    def __init__(self, view, width):
        self.x0, self.y0, self.x1, self.y1 = view
        self.scale = width / (self.x1 - self.x0)
        self.image = pya.QImage(width, int(round((self.y1 - self.y0) * self.scale)), pya.QImage.Format_RGB32)
        self.image.fill(0xffffff)
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def point(self, x, y):
        return pya.QPointF((x - self.x0) * self.scale, (self.y1 - y) * self.scale)

    def rectangle(self, x0, y0, x1, y1, fill=None, edge=None, pattern=None, edge_width=1.0, dashed=False):
        box = pya.QRectF(self.point(x0, y1), self.point(x1, y0))
        if fill:
            brush = pya.QBrush(pya.QColor(fill), pattern if pattern is not None else pya.Qt.SolidPattern)
            self.painter.fillRect(box, brush)
        if edge:
            pen = pya.QPen(pya.QColor(edge))
            pen.setWidthF(edge_width)
            if dashed:
                pen.setStyle(pya.Qt.DashLine)
            self.painter.setPen(pen)
            self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            self.painter.drawRect(box)

    def line(self, points, color, width=1.0):
        pen = pya.QPen(pya.QColor(color))
        pen.setWidthF(width)
        self.painter.setPen(pen)
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            self.painter.drawLine(self.point(xa, ya), self.point(xb, yb))

    def text(self, string, x, y, size, color="#000000", anchor="center", bold=False):
        """Write text of size pixels, centred on (x, y) or with its left or right end there."""
        font = pya.QFont("DejaVu Sans", 10)
        font.setPixelSize(size)
        font.setBold(bold)
        self.painter.setFont(font)
        self.painter.setPen(pya.QColor(color))
        width = pya.QFontMetrics(font).horizontalAdvance(string)
        at = self.point(x, y)
        left = {"left": at.x, "right": at.x - width}.get(anchor, at.x - width / 2)
        self.painter.drawText(pya.QPointF(left, at.y + size * 0.36), string)

    def lines(self, strings, x, y, size, color="#000000", anchor="center", bold=False):
        """Write lines of text round (x, y), the first one bold if asked."""
        step = 1.25 * size / self.scale
        top = y + step * (len(strings) - 1) / 2
        for index, string in enumerate(strings):
            self.text(string, x, top - index * step, size, color, anchor, bold and index == 0)

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            fail(f"cannot write {path}")


def main():
    def_file = setting("layout_def")
    lef_files = setting("lefs").split()
    out = setting("out")
    width = int(setting("width", "1200"))
    sizes = read_macro_sizes(lef_files)
    layout = read_def(def_file)

    # Find the die and the core, the core from the rows
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    row_ys = sorted({row[1] for row in layout["rows"]})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    core_x0 = min(row[0] for row in layout["rows"])
    core_x1 = max(row[0] + row[2] * row[3] for row in layout["rows"])
    core_y0 = row_ys[0]
    core_y1 = row_ys[-1] + row_height

    # Find the SRAMs, the block they form and its channels
    macros = []
    for component in layout["components"]:
        size = sizes.get(component["master"])
        if size and size[2] == "BLOCK":
            macro_width, macro_height = size[:2]
            if component["orient"] in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            macros.append(dict(component, x1=component["x"] + macro_width, y1=component["y"] + macro_height))
    if len(macros) != 6:
        fail(f"found {len(macros)} SRAMs in {def_file}, expected six")
    halo_x, halo_y = macros[0]["halo"][:2]
    block_x0 = min(macro["x"] for macro in macros)
    block_x1 = max(macro["x1"] for macro in macros)
    block_y0 = min(macro["y"] for macro in macros)
    block_y1 = max(macro["y1"] for macro in macros)
    lower_top = min(macro["y1"] for macro in macros)
    upper_bottom = max(macro["y"] for macro in macros)

    # Find the clock gates and the core clock mux
    clock_cells = [component for component in layout["components"]
                   if (re.match(r"u_cg_\w+\.u_icg$", component["name"]) and "sdlclkp" in component["master"])
                   or component["name"] == "u_core_clk_mux.u_mux"]
    for name in ("lane0", "lane1", "lane2", "core_clock_root"):
        if name not in layout["regions"]:
            fail(f"region {name} is not in {def_file}")
    if not any(soft for soft, box in layout["blockages"]):
        fail(f"{def_file} has no soft placement blockages")

    margin_x = 330.0
    margin_y = 220.0
    canvas = Canvas((die_x0 - margin_x, die_y0 - margin_y, die_x1 + margin_x, die_y1 + margin_y), width)
    big = 17
    small = 13

    # Shade the bands round the SRAM block
    canvas.rectangle(core_x0, block_y1 + halo_y, core_x1, core_y1, fill="#e3ecfa")
    canvas.rectangle(core_x0, core_y0, core_x1, block_y0 - halo_y, fill="#fbe6d6")
    canvas.rectangle(core_x0, block_y0 - halo_y, block_x0 - halo_x, block_y1 + halo_y, fill="#fff3c4")
    canvas.rectangle(block_x0 - halo_x, lower_top + halo_y, core_x1, upper_bottom - halo_y, fill="#d9f2f2")

    # Hatch the soft blockages
    for soft, (x0, y0, x1, y1) in layout["blockages"]:
        canvas.rectangle(x0, y0, x1, y1, fill="#e08a00", pattern=pya.Qt.BDiagPattern, edge="#e08a00")

    # Draw the SRAMs with their halos and names
    for macro in macros:
        halo = macro["halo"]
        canvas.rectangle(macro["x"] - halo[0], macro["y"] - halo[1], macro["x1"] + halo[2], macro["y1"] + halo[3],
                         edge="#4a6fa5", dashed=True)
        canvas.rectangle(macro["x"], macro["y"], macro["x1"], macro["y1"], fill="#9cc3ea", edge="#2a4f85",
                         edge_width=1.5)
        middle_x = (macro["x"] + macro["x1"]) / 2
        middle_y = (macro["y"] + macro["y1"]) / 2
        orientation = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}.get(macro["orient"], macro["orient"])
        instance, _, leaf = macro["name"].rpartition(".")
        canvas.lines([instance, f"{leaf}, {orientation}"], middle_x, middle_y, big, bold=True)

    # Draw the fences
    capture_labels = []
    for name, boxes in sorted(layout["regions"].items()):
        for x0, y0, x1, y1 in boxes:
            if name.startswith("lane"):
                canvas.rectangle(x0, y0, x1, y1, fill="#8fd18f", edge="#1d6b1d", edge_width=1.5)
                canvas.text(f"fence {name}", (x0 + x1) / 2, (y0 + y1) / 2, small, bold=True)
            elif name.startswith("read_capture"):
                canvas.rectangle(x0, y0, x1, y1, fill="#b58ad9", edge="#5a2a80")
                above = y0 > (block_y0 + block_y1) / 2
                canvas.text(name, (x0 + x1) / 2, y1 + 16 if above else y0 - 16, small, "#5a2a80")
                capture_labels.append(name)
            elif name == "core_clock_root":
                canvas.rectangle(x0, y0, x1, y1, fill="#e06060", edge="#8b0000", edge_width=1.5)
                root_x = (x0 + x1) / 2
                canvas.line([(root_x, y0), (root_x + 90, y0 - 75)], "#8b0000", 1.2)
                gates = sum(1 for cell in clock_cells if cell["name"].startswith("u_cg_"))
                canvas.text(f"fence core_clock_root: {gates} clock gates and the core clock mux",
                            root_x + 96, y0 - 80, small, "#8b0000", "left")
    for cell in clock_cells:
        if cell["master"] not in sizes:
            fail(f"no LEF gives the size of {cell['master']}")
        cell_width, cell_height = sizes[cell["master"]][:2]
        canvas.rectangle(cell["x"], cell["y"], cell["x"] + cell_width, cell["y"] + cell_height, fill="#8b0000")

    # Name the bands and channels
    west_x = (core_x0 + block_x0 - halo_x) / 2
    middle_y = (block_y0 + block_y1) / 2
    canvas.lines(["West band", "request queue, scheduler,", "APB registers, formatter",
                  f"{block_x0 - halo_x - core_x0:.0f} um wide"], west_x, middle_y, big, bold=True)
    canvas.text("Host band, return-buffer read ports face it", (block_x0 + core_x1) / 2, core_y1 - 140, big, bold=True)
    canvas.text("PHY band, write-buffer read ports face it", core_x0 + 25, block_y0 - 80, big, anchor="left",
                bold=True)
    canvas.text(f"Inner channel, {upper_bottom - lower_top:.1f} um between the rows, write ports face it",
                (block_x0 + block_x1) / 2, (lower_top + upper_bottom) / 2, big, bold=True)
    strip = min((box for soft, box in layout["blockages"]), key=lambda box: box[0])
    canvas.text(f"soft strip, {strip[2] - strip[0]:.0f} um", strip[0] - 10, strip[3] - 30, small, "#a05a00", "right")
    channels = sorted((box for soft, box in layout["blockages"] if box[0] > block_x0),
                      key=lambda box: (-box[3], box[0]))
    if channels:
        first = channels[0]
        canvas.line([((first[0] + first[2]) / 2, first[3] + halo_y), ((first[0] + first[2]) / 2, first[3] + 60)],
                    "#a05a00", 1.2)
        canvas.text(f"column channels, {first[2] - first[0] + 2 * halo_x:.0f} um, soft-blocked beside the SRAMs",
                    (first[0] + first[2]) / 2 + 8, first[3] + 72, small, "#a05a00", "left")

    # Draw the core and die outlines
    canvas.rectangle(core_x0, core_y0, core_x1, core_y1, edge="#707070", dashed=True)
    canvas.rectangle(die_x0, die_y0, die_x1, die_y1, edge="#000000", edge_width=2.0)
    canvas.text(f"Die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, core {core_x1 - core_x0:.3f} x "
                f"{core_y1 - core_y0:.3f} um from ({core_x0:.3f}, {core_y0:.3f}), dashed",
                die_x0, die_y0 - 145, small, anchor="left")
    canvas.text(f"SRAMs {macros[0]['master']}, halo {halo_x:.2f} by {halo_y:.2f} um dashed, "
                "soft placement blockages hatched", die_x0, die_y0 - 185, small, anchor="left")

    # Draw the pins on their edges, with the span of each group
    tick = 12.0
    spans = {}
    for name, x, y in layout["pins"]:
        for title, edge, pattern, color in PIN_GROUPS:
            if pattern.match(name):
                if edge in ("north", "south"):
                    canvas.line([(x, y - tick), (x, y + tick)], color, 1.0)
                    along = x
                else:
                    canvas.line([(x - tick, y), (x + tick, y)], color, 1.0)
                    along = y
                low, high, count = spans.get(title, (along, along, 0))
                spans[title] = (min(low, along), max(high, along), count + 1)
                break
    offsets = {"Host": 35, "PHY": 35, "Lane": 60, "APB": 35, "Scan": 35}
    for title, edge, pattern, color in PIN_GROUPS:
        if title not in spans:
            fail(f"no {title} pins in {def_file}")
        low, high, count = spans[title]
        offset = offsets[title]
        label = f"{title} pins, {edge} edge, {count}"
        if edge == "north":
            canvas.line([(low, die_y1 + offset), (high, die_y1 + offset)], color, 3.0)
            canvas.text(label, (low + high) / 2, die_y1 + offset + 40, big, color, bold=True)
        elif edge == "south":
            canvas.line([(low, die_y0 - offset), (high, die_y0 - offset)], color, 3.0)
            label_x = (low + high) / 2 if title == "Lane" else (low + block_x0) / 2
            canvas.text(label, label_x, die_y0 - offset - 30, big, color, bold=True)
        elif edge == "west":
            canvas.line([(die_x0 - offset, low), (die_x0 - offset, high)], color, 3.0)
            canvas.lines([f"{title} pins", f"{edge}, {count}"], die_x0 - offset - 12, (low + high) / 2, big, color,
                         "right", True)
        else:
            canvas.line([(die_x1 + offset, low), (die_x1 + offset, high)], color, 3.0)
            canvas.lines([f"{title} pins", f"{edge}, {count}"], die_x1 + offset + 12, (low + high) / 2, big, color,
                         "left", True)

    canvas.save(out)
    print(f"floorplan picture: {len(macros)} SRAMs, {len(layout['regions'])} regions, "
          f"{len(layout['blockages'])} blockages, {len(layout['pins'])} pins, {len(clock_cells)} clock cells "
          f"from {def_file} into {out}")


main()
