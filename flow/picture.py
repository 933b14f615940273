# ------------------------------------------------------------------
# picture.py  Annotated picture of the routed layout
# ------------------------------------------------------------------

import json
import os
import re

import pya

# ------------------------------------------------------------------
# Sizes and colours
# ------------------------------------------------------------------

WIDTH         = 1240
MARGIN_LEFT   = 172
MARGIN_RIGHT  = 16
MARGIN_TOP    = 64
MARGIN_BOTTOM = 92

# Only the threshold implants and the cell boundaries are drawn: they show where
# the cells stand and their threshold. RVT has no implant layer, so a boundary
# that no implant covers is an RVT cell. The macros have no layout and are drawn
# from the plan.
IMPLANTS = {"LVT": 0x7fa3d6, "SLVT": 0xd8412f}
BOUNDARY = 0x8fc78a

INK          = pya.QColor(30, 30, 30)
MACRO_FILL   = pya.QColor(215, 215, 215)
PLATE        = pya.QColor(255, 255, 255, 215)
ROOT_COLOR   = pya.QColor(120, 20, 140)
MARK_COLOR   = pya.QColor(20, 140, 60)
SPARE_COLOR  = pya.QColor(230, 140, 0)
FONT_FAMILY  = "DejaVu Sans"

MACRO_ROLES = [
    (r"u_capture\.u_ram(\d)\..*", "capture RAM {0}"),
    (r"u_analysis\..*g_bank\[(\d)\].*", "decimated RAM {0}"),
    (r"u_lms\.u_store\..*", "coefficient\nstore"),
    (r"u_align\..*", "register file"),
]

BAND_NAMES = {"main": "main path", "identification": "identification", "macro": "macros"}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

with open(os.environ["PICTURE_PLAN"]) as handle:
    plan = json.load(handle)
margin = plan["margin"]
die_width, die_height = plan["die"]


# Cells to mark, such as those an ECO added, one instance name a line
marked_names = set()
if os.environ.get("PICTURE_MARK"):
    with open(os.environ["PICTURE_MARK"]) as handle:
        marked_names = {line.split()[0].replace("\\", "") for line in handle
                        if line.strip() and not line.startswith("#")}


# The clock pins, the tree root and the marked cells are read from the routed DEF.
def routed_places(path):
    root = None
    pins = {}
    pin = None
    section = None
    marks = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[:2] == ["-", "u_clock.u_root.u_or"]:
                at = words.index("(")
                root = (float(words[at + 1]) / 1000, float(words[at + 2]) / 1000)
            elif section == "COMPONENTS" and words[0] == "-" and words[1].replace("\\", "") in marked_names:
                at = words.index("(")
                marks.append((float(words[at + 1]) / 1000, float(words[at + 2]) / 1000))
            elif section == "PINS" and words[0] == "-":
                pin = words[1] if words[1] in ("clk_rf", "clk_bb", "scan_clk") else None
            elif section == "PINS" and pin and words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                pins[pin] = (float(words[3]) / 1000, float(words[4]) / 1000)
    if root is None or len(pins) != 3:
        raise RuntimeError(f"picture: clock root or clock pins not found in {path}")
    if len(marks) != len(marked_names):
        raise RuntimeError(f"picture: {len(marked_names) - len(marks)} cells to mark not found in {path}")
    return root, pins, marks


root, clock_pins, marks = routed_places(os.environ["PICTURE_DEF"])

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

scale = (WIDTH - MARGIN_LEFT - MARGIN_RIGHT) / die_width
die_pixels = (round(die_width * scale), round(die_height * scale))
height = die_pixels[1] + MARGIN_TOP + MARGIN_BOTTOM

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], 0)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
# The layer drawn last lies on top, so the boundaries go first.
sources = {}
for layer in view.each_layer():
    words = layer.name.split()
    if len(words) >= 2 and words[-1] == "drawing":
        sources[words[-2]] = layer.source
view.clear_layers()
for name, colour in [("BOUNDARY", BOUNDARY), ("LVT", IMPLANTS["LVT"]), ("SLVT", IMPLANTS["SLVT"])]:
    node = pya.LayerPropertiesNode()
    node.source = sources[name]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
cells = view.get_image_with_options(die_pixels[0], die_pixels[1], 1, 2, 0,
                                    pya.DBox(0, 0, die_width, die_height), False)

image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.drawImage(MARGIN_LEFT, MARGIN_TOP, cells)


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

def point(x, y):
    """Pixel of a die coordinate in um"""
    return pya.QPointF(MARGIN_LEFT + x * scale, MARGIN_TOP + (die_height - y) * scale)


def rectangle(x0, y0, x1, y1):
    return pya.QRectF(point(x0, y1), point(x1, y0))


def font(size, bold=False):
    face = pya.QFont(FONT_FAMILY)
    face.setPixelSize(size)
    face.setBold(bold)
    return face


def pen(color, width, style=None):
    line = pya.QPen(color)
    line.setWidthF(width)
    if style is not None:
        line.setStyle(style)
    return line


def label(text, centre, size, bold=False, rotate=False, plate=True):
    """Text centred on a pixel, on a white plate, upright or turned to read upwards"""
    painter.save()
    painter.setFont(font(size, bold))
    metrics = pya.QFontMetrics(painter.font)
    lines = text.split("\n")
    wide = max(metrics.horizontalAdvance(line) for line in lines)
    high = metrics.height() * len(lines)
    painter.translate(centre)
    if rotate:
        painter.rotate(-90)
    box = pya.QRectF(-wide / 2 - 4, -high / 2 - 1, wide + 8, high + 2)
    if plate:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(PLATE))
        painter.drawRoundedRect(box, 3, 3)
    painter.setPen(pen(INK, 1))
    painter.drawText(box, pya.Qt.AlignCenter.to_i(), text)
    painter.restore()


def fits(text, size, bold, room):
    metrics = pya.QFontMetrics(font(size, bold))
    return max(metrics.horizontalAdvance(line) for line in text.split("\n")) + 12 <= room


# ------------------------------------------------------------------
# Marked cells
# ------------------------------------------------------------------

# Each spare cluster is a ring round its cells, from the spare plan
clusters = []
if os.environ.get("PICTURE_SPARES"):
    with open(os.environ["PICTURE_SPARES"]) as handle:
        for cluster in json.load(handle)["clusters"]:
            xs = [c["x"] for c in cluster["cells"]]
            ys = [c["y"] for c in cluster["cells"]]
            clusters.append(((min(xs) + max(xs)) / 2 + 0.5, (min(ys) + max(ys)) / 2 + 0.27))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen(SPARE_COLOR, 2.2))
for x, y in clusters:
    painter.drawEllipse(point(x, y), 6, 6)

# Each marked cell is a dot at its lower left corner, as the DEF gives it.
painter.setPen(pya.QPen(pya.Qt.NoPen))
painter.setBrush(pya.QBrush(MARK_COLOR))
for x, y in marks:
    at = point(x + 0.2, y + 0.135)
    painter.drawRect(pya.QRectF(at.x - 2, at.y - 2, 4, 4))

# ------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------

# Each unit is outlined as merged, and labelled once in each band and
# connected part, on its largest rectangle there. The clock unit's region
# is too small for the common label and gets its own below.
def nanometres(value):
    return round((value + margin) * 1000)


painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen(INK, 1.6, pya.Qt.DashLine))
places = []
for unit, boxes in plan["regions"].items():
    area = pya.Region()
    for x0, y0, x1, y1 in boxes:
        area.insert(pya.Box(nanometres(x0), nanometres(y0), nanometres(x1), nanometres(y1)))
    for polygon in area.merged().each():
        painter.drawPolygon(pya.QPolygonF([point(p.x / 1000, p.y / 1000) for p in polygon.each_point_hull()]))
    if unit == "u_clock":
        continue
    for low, high in plan["bands"].values():
        strip = pya.Region(pya.Box(0, nanometres(low), round(die_width * 1000), nanometres(high)))
        for part in (area & strip).merged().each():
            inside = [b for b in boxes if part.bbox().contains(pya.Point(nanometres((b[0] + b[2]) / 2),
                                                                           nanometres((b[1] + b[3]) / 2)))]
            if inside:
                places.append((unit, max(inside, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))))

for unit, (x0, y0, x1, y1) in places:
    name = unit.removeprefix("u_")
    centre = point((x0 + x1) / 2 + margin, (y0 + y1) / 2 + margin)
    if fits(name, 16, False, (x1 - x0) * scale):
        label(name, centre, 16)
    else:
        label(name, centre, 16 if fits(name, 16, False, (y1 - y0) * scale) else 14, rotate=True)

# ------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------

painter.setPen(pen(INK, 2.4))
painter.drawRect(rectangle(0, 0, die_width, die_height))
for band in plan["bands"].values():
    for edge in band:
        if 0 < edge < die_height - 2 * margin:
            painter.drawLine(point(0, edge + margin), point(die_width, edge + margin))

for key, (low, high) in plan["bands"].items():
    top, bottom = point(0, high + margin).y, point(0, low + margin).y
    x = MARGIN_LEFT - 14
    painter.setPen(pen(INK, 1.6))
    painter.drawLine(pya.QPointF(x, top + 3), pya.QPointF(x, bottom - 3))
    painter.drawLine(pya.QPointF(x, top + 3), pya.QPointF(x + 6, top + 3))
    painter.drawLine(pya.QPointF(x, bottom - 3), pya.QPointF(x + 6, bottom - 3))
    painter.setFont(font(17, True))
    painter.drawText(pya.QRectF(0, top, x - 8, bottom - top), (pya.Qt.AlignRight | pya.Qt.AlignVCenter).to_i(),
                     BAND_NAMES.get(key, key) + "\nband")

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

for macro in plan["macros"]:
    x0, y0 = macro["x"] + margin, macro["y"] + margin
    x1, y1 = x0 + macro["width"], y0 + macro["height"]
    painter.setPen(pen(INK, 2))
    painter.setBrush(pya.QBrush(MACRO_FILL))
    painter.drawRect(rectangle(x0, y0, x1, y1))
    role = next(text.format(*match.groups()) for pattern, text in MACRO_ROLES
                for match in [re.fullmatch(pattern, macro["name"])] if match)
    across = macro["width"] * scale
    centre = point((x0 + x1) / 2, (y0 + y1) / 2)
    if fits(role, 16, True, across):
        label(role, centre, 16, bold=True, plate=False)
    else:
        label(role.replace("\n", " "), centre, 16, bold=True, rotate=True, plate=False)

# ------------------------------------------------------------------
# Clock pins and tree root
# ------------------------------------------------------------------

painter.setBrush(pya.QBrush(INK))
painter.setPen(pen(INK, 1))
for x, _ in clock_pins.values():
    tip = point(x, die_height)
    painter.drawRect(pya.QRectF(tip.x - 1, tip.y - 10, 2, 10))
pins_x = sum(x for x, _ in clock_pins.values()) / 3
pins_at = point(pins_x, die_height)
painter.setPen(pen(INK, 1.4))
painter.drawLine(pya.QPointF(pins_at.x, pins_at.y - 11), pya.QPointF(pins_at.x - 60, MARGIN_TOP - 30))
painter.setFont(font(16))
painter.drawText(pya.QRectF(0, MARGIN_TOP - 52, pins_at.x - 64, 30), (pya.Qt.AlignRight | pya.Qt.AlignVCenter).to_i(),
                 "clock pins clk_rf, clk_bb, scan_clk")

# The DEF gives the OR cell's corner. It is one row of 0.27 um tall and 0.648 um wide.
root_at = point(root[0] + 0.324, root[1] + 0.135)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen(pya.QColor(255, 255, 255), 5))
painter.drawEllipse(root_at, 7, 7)
painter.setPen(pen(ROOT_COLOR, 2.6))
painter.drawEllipse(root_at, 7, 7)
painter.setPen(pen(ROOT_COLOR, 1.4))
painter.drawLine(pya.QPointF(root_at.x + 5, root_at.y - 5), pya.QPointF(root_at.x + 60, MARGIN_TOP - 30))
painter.setFont(font(16))
painter.drawText(pya.QRectF(root_at.x + 64, MARGIN_TOP - 52, 400, 30), (pya.Qt.AlignLeft | pya.Qt.AlignVCenter).to_i(),
                 "clock tree root u_clock.u_root.u_or")
clock = plan["regions"]["u_clock"][0]
label("clock", point((clock[0] + clock[2]) / 2 + margin, clock[1] + margin + 2.2), 12)

# ------------------------------------------------------------------
# Legend and scale
# ------------------------------------------------------------------

legend_y = MARGIN_TOP + die_pixels[1] + 22
x = MARGIN_LEFT
painter.setFont(font(16))
for text, fill, line in [("RVT cells", pya.QColor(BOUNDARY), None),
                         ("LVT cells", pya.QColor(IMPLANTS["LVT"]), None),
                         ("SLVT cells", pya.QColor(IMPLANTS["SLVT"]), None),
                         ("macro", MACRO_FILL, pen(INK, 2)),
                         ("unit region", None, pen(INK, 1.6, pya.Qt.DashLine)),
                         ("band edge", None, pen(INK, 2.4))] + \
                        ([("spare cluster", None, pen(SPARE_COLOR, 2.2))] if clusters else []) + \
                        ([("spares used", MARK_COLOR, None)] if marks else []):
    # The legend takes a second row before it would reach the scale bar.
    if x + 72 + pya.QFontMetrics(painter.font).horizontalAdvance(text) > WIDTH - MARGIN_RIGHT - 20 * scale - 100:
        x = MARGIN_LEFT
        legend_y += 26
    if fill is not None:
        painter.setPen(line or pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(fill))
        painter.drawRect(pya.QRectF(x, legend_y, 22, 16))
    else:
        painter.setPen(line)
        painter.drawLine(pya.QPointF(x, legend_y + 8), pya.QPointF(x + 26, legend_y + 8))
    painter.setPen(pen(INK, 1))
    painter.drawText(pya.QPointF(x + 32, legend_y + 14), text)
    x += 40 + pya.QFontMetrics(painter.font).horizontalAdvance(text) + 24

legend_y = MARGIN_TOP + die_pixels[1] + 22
bar = 20 * scale
end = WIDTH - MARGIN_RIGHT
painter.setPen(pen(INK, 2.4))
painter.drawLine(pya.QPointF(end - bar, legend_y + 8), pya.QPointF(end, legend_y + 8))
painter.drawLine(pya.QPointF(end - bar, legend_y + 2), pya.QPointF(end - bar, legend_y + 14))
painter.drawLine(pya.QPointF(end, legend_y + 2), pya.QPointF(end, legend_y + 14))
painter.drawText(pya.QRectF(end - bar - 90, legend_y, 82, 16), (pya.Qt.AlignRight | pya.Qt.AlignVCenter).to_i(), "20 um")

painter.end()
if not image.save(os.environ["PICTURE_PNG"], "PNG"):
    raise RuntimeError(f"picture: {os.environ['PICTURE_PNG']} not written")
