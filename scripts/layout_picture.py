# Layout reading and drawing for pictures

import re
import sys

import numpy as np
import pya


def fail(message):
    print(f"picture: FAIL, {message}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def read_lef(paths):
    """Size and class of every macro in the LEF files, in um."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\S+)", body, re.M)
            if not size or not kind:
                fail(f"macro {name} in {path} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not masters:
        fail(f"no macros in {' '.join(paths)}")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    return int(match.group(1)), match.group(2)


def read_def(path, masters, connections=False):
    """Die box, placed components and, if asked, the instance pins of each net."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no UNITS or rectangular DIEAREA in {path}")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "components": []}

    # Take every component line, and refuse any that is not a placed cell of a known master
    count, body = section(text, "COMPONENTS", path)
    pattern = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (F?[NSEW]) ;")
    for line in body.splitlines():
        if not line.strip():
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            fail(f"unparsed component line in {path}: {line.strip()[:120]}")
        name, master, x, y, orient = match.groups()
        if master not in masters:
            fail(f"component {name} in {path} has master {master}, which no LEF given defines")
        width, height, kind = masters[master]
        if orient[-1] in "EW":
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        layout["components"].append((name.replace("\\", ""), master, kind, (x0, y0, x0 + width, y0 + height)))
    if len(layout["components"]) != count:
        fail(f"{path} declares {count} components and places {len(layout['components'])}")

    # Keep the pin boxes of the supply nets
    layout["supply_pins"] = {}
    if re.search(r"^PINS \d+ ;", text, re.M):
        count, body = section(text, "PINS", path)
        for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            head = re.match(r"(\S+) \+ NET (\S+)", block)
            if not head or not re.search(r"\+ USE (POWER|GROUND)", block):
                continue
            for layer, x0, y0, x1, y1, x, y, orient in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                    block):
                if orient != "N":
                    fail(f"pin {head.group(1)} in {path} is placed {orient}, which this reader does not turn")
                box = ((int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale,
                       (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale)
                layout["supply_pins"].setdefault(head.group(2), []).append((layer, box))

    # Keep the instance pins of each net, which stand before its first property
    if connections:
        count, body = section(text, "NETS", path)
        nets = []
        for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            head = re.split(r"\s\+ ", block, maxsplit=1)[0]
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"])
        if len(nets) != count:
            fail(f"{path} declares {count} nets and holds {len(nets)}")
        layout["nets"] = nets
    return layout


def colour(value):
    """A QColor from '#rrggbb' or an (r, g, b) triple."""
    if isinstance(value, str):
        return pya.QColor(int(value[1:3], 16), int(value[3:5], 16), int(value[5:7], 16))
    return pya.QColor(*[int(part) for part in value])


def pen(value, width=1.0):
    result = pya.QPen(colour(value))
    result.setWidthF(width)
    return result


class Picture:
    """A painter over the die, with margins in pixels around it for titles and scales."""

    def __init__(self, die, width, left, right, top, bottom):
        self.die = die
        self.left = left
        self.top = top
        self.scale = (width - left - right) / (die[2] - die[0])
        self.width = width
        self.height = round(top + (die[3] - die[1]) * self.scale + bottom)
        self.image = pya.QImage(self.width, self.height, pya.QImage.Format_RGB32)
        self.image.fill(colour("#ffffff"))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def point(self, x, y):
        """Pixel position of a point in um."""
        return (self.left + (x - self.die[0]) * self.scale, self.top + (self.die[3] - y) * self.scale)

    def rect(self, box):
        x0, y1 = self.point(box[0], box[3])
        x1, y0 = self.point(box[2], box[1])
        return pya.QRectF(x0, y1, x1 - x0, y0 - y1)

    def fill(self, rect, fill, frame=None, line=1.0):
        self.painter.setPen(pen(frame, line) if frame else pya.QPen(pya.Qt.NoPen))
        self.painter.setBrush(pya.QBrush(colour(fill)) if fill else pya.QBrush(pya.Qt.NoBrush))
        self.painter.drawRect(rect)

    def line(self, x0, y0, x1, y1, colour_name, width=1.0):
        self.painter.setPen(pen(colour_name, width))
        self.painter.drawLine(pya.QPointF(x0, y0), pya.QPointF(x1, y1))

    def circle(self, x, y, radius, fill, frame, line=1.0):
        self.painter.setPen(pen(frame, line))
        self.painter.setBrush(pya.QBrush(colour(fill)) if fill else pya.QBrush(pya.Qt.NoBrush))
        self.painter.drawEllipse(pya.QPointF(x, y), radius, radius)

    def font(self, size, bold=False):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(round(size))
        font.setBold(bold)
        self.painter.setFont(font)
        return pya.QFontMetricsF(font)

    def text(self, string, x, y, size, colour_name="#000000", align="left", vertical=False, bold=False):
        """Text at a pixel position, centred on it across the line, aligned along it."""
        metrics = self.font(size, bold)
        length = metrics.horizontalAdvance(string) if hasattr(metrics, "horizontalAdvance") else metrics.width(string)
        shift = {"left": 0.0, "center": -length / 2, "right": -length}[align]
        self.painter.setPen(pen(colour_name))
        self.painter.save()
        self.painter.translate(x, y)
        if vertical:
            self.painter.rotate(-90)
        self.painter.drawText(pya.QPointF(shift, (metrics.ascent() - metrics.descent()) / 2), string)
        self.painter.restore()
        return length

    def raster(self, rect, rgb, smooth, clip=None):
        """An image of rows from the bottom up, stretched over a rectangle of pixels."""
        width, height = round(rect.width), round(rect.height)
        rows, columns = rgb.shape[:2]

        # Repeat pixels until the image is at least the target size, so that smooth scaling only
        # ever averages down
        if smooth:
            rgb = np.repeat(rgb, -(-height // rows), axis=0)
            rgb = np.repeat(rgb, -(-width // columns), axis=1)
        rgb = np.ascontiguousarray(rgb[::-1], dtype=np.uint8)
        image = pya.QImage.fromData(b"P6 %d %d 255\n" % (rgb.shape[1], rgb.shape[0]) + rgb.tobytes())
        if image.isNull():
            fail("Qt could not read the raster")
        mode = pya.Qt.SmoothTransformation if smooth else pya.Qt.FastTransformation
        image = image.scaled(width, height, pya.Qt.IgnoreAspectRatio, mode)
        if clip:
            self.painter.setClipRect(clip)
        self.painter.drawImage(pya.QPointF(round(rect.left), round(rect.top)), image)
        self.painter.setClipping(False)

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            fail(f"cannot write {path}")
        print(f"picture: wrote {path}, {self.width} x {self.height} px", flush=True)
