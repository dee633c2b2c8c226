# Placement picture from a DEF: cells by unit, SRAMs by role, outlines and pin groups

import collections
import os
import re

import pya

UNITS = [
    ("u_core.u_capture.", "capture front", "#1f77b4"),
    ("u_core.u_feeder.", "feeder", "#8c564b"),
    ("u_core.u_lane_array.", "correlator lanes", "#ff7f0e"),
    ("u_core.u_peak_unit.", "peak unit", "#2ca02c"),
    ("u_core.u_candidate_file.", "candidate file", "#d62728"),
    ("u_core.u_subtract.", "subtraction unit", "#9467bd"),
    ("u_core.u_sequencer.", "sequencer", "#e377c2"),
    ("u_apb_regs.", "APB registers", "#bcbd22"),
    ("u_core.", "memory ports and results", "#17becf"),
]
OTHER = ("no unit: clock tree, repair, ties", "#8c8c8c")

SRAM_ROLES = {
    "u_core.u_full_basis.": "full-rate basis",
    "u_core.u_full_receive.": "full-rate receive",
    "u_core.u_residual.": "residual receive",
    "u_core.u_decimated_basis.": "decimated basis",
    "u_core.u_decimated_receive.": "decimated receive",
    "u_core.u_coarse_list.": "coarse candidate list",
}

PIN_FAMILIES = [
    (r"cap_", "capture bus"),
    (r"apb_|presetn$", "APB"),
    (r"clk_core$|pclk$", None),
    (r"rst_", "reset"),
    (r"irq_", "interrupt"),
    (r"scan_|test_mode$", "scan"),
]

WIDTH = int(os.environ.get("IMAGE_WIDTH", "900"))
OVERSAMPLING = 3


# LEF masters
masters = {}
site_sizes = {}
for lef in os.environ["LEF_FILES"].split():
    macro = None
    pin = None
    site = None
    with open(lef) as file:
        properties = False
        for line in file:
            words = line.split()
            if not words or properties:
                properties = properties and words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[0] == "SITE":
                site = words[1]
            elif words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None and site and words[0] == "SIZE":
                site_sizes[site] = (float(words[1]), float(words[3]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and not macro["class"]:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro["pins"].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif macro and words[1] in masters and masters[words[1]] is macro:
                    macro = None


# DEF placement and connectivity
# Section ends carry no semicolon, so they are statements of their own.
def statements(lines):
    words = []
    for line in lines:
        if line.startswith("END "):
            yield line.split()
            continue
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def placed_box(master_name, x, y, orient):
    width, height = masters[master_name]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


# Wiring of the nets named in IMAGE_NEW_NETS (a file, one name a line) is
# drawn on top, as the release 2.2 picture does with the change's nets.
wired_names = set()
if os.environ.get("IMAGE_NEW_NETS"):
    with open(os.environ["IMAGE_NEW_NETS"]) as file:
        wired_names = {line.strip().replace("\\", "") for line in file if line.strip()}
wiring = []


def segments(words):
    found = []
    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW") and index + 10 < len(words):
            at = index + 2
            while words[at] != "(":
                at += 1
            if words[at + 3] == ")" and words[at + 4] == "(":
                x0, y0 = int(words[at + 1]), int(words[at + 2])
                x1 = x0 if words[at + 5] == "*" else int(words[at + 5])
                y1 = y0 if words[at + 6] == "*" else int(words[at + 6])
                found.append((x0, y0, x1, y1))
    return found


units = 1000
die = None
rows = []
cells = {}
pins = []
nets = []
with open(os.environ["LAYOUT_DEF"]) as file:
    section = None
    for words in statements(file):
        head = words[0]
        if section is None:
            if head == "UNITS":
                units = int(words[3])
            elif head == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif head == "ROW":
                count = int(words[7])
                step = int(words[11])
                height = round(site_sizes[words[2]][1] * units)
                x, y = int(words[3]), int(words[4])
                rows.append((x, y, x + count * step, y + height))
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            continue
        if head == "END":
            section = None
            continue
        if section == "COMPONENTS":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                source = words[words.index("SOURCE") + 1] if "SOURCE" in words else None
                name = words[1].replace("\\", "")
                cells[name] = {
                    "master": words[2],
                    "source": source,
                    "box": placed_box(words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]),
                }
        elif section == "PINS":
            if "SPECIAL" in words or not ("PLACED" in words or "FIXED" in words):
                continue
            at = words.index("PLACED" if "PLACED" in words else "FIXED")
            pins.append((words[1], int(words[at + 2]), int(words[at + 3])))
        elif section == "NETS":
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            nets.append((connections, "CLOCK" in words[index:index + 3]))
            if words[1].replace("\\", "") in wired_names:
                wiring.extend(segments(words))

core = (min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[2] for row in rows), max(row[3] for row in rows))


# Unit of each cell
def unit_of(name):
    for number, (prefix, label, colour) in enumerate(UNITS):
        if name.startswith(prefix):
            return number
    return None


def driver_of(connections):
    drivers = [name for name, pin in connections
               if name in cells and masters[cells[name]["master"]]["pins"].get(pin) == "OUTPUT"]
    return drivers[0] if len(drivers) == 1 else None


clock_drivers = {driver_of(connections) for connections, clock in nets if clock}

srams = []
unit = {}
spread = set()
for name, cell in cells.items():
    kind = masters[cell["master"]]["class"]
    inputs = [pin for pin, direction in masters[cell["master"]]["pins"].items() if direction == "INPUT"]
    if kind.startswith("BLOCK"):
        srams.append(name)
    elif kind.startswith("CORE SPACER") or kind.startswith("CORE ANTENNACELL"):
        continue
    elif not inputs or cell["source"] in ("TIMING", "DIST") or name in clock_drivers:
        unit[name] = None
    elif re.fullmatch(r"_\d+_", name):
        unit[name] = None
        spread.add(name)
    else:
        unit[name] = unit_of(name)

# Synthesis names only registers and clock gates by hierarchy, and leaves the
# gates with bare numbers. A gate takes the unit of the named cells nearest to
# it through drivers and loads, by majority at each step. Sibling loads of one
# net do not vote, because a scan chain hop would then pull gates into the
# neighbouring unit.
neighbours = collections.defaultdict(list)
for connections, clock in nets:
    members = [name for name, pin in connections if name in unit]
    driver = driver_of(connections)
    if clock or driver not in unit or len(members) > 41:
        continue
    for name in members:
        if name != driver:
            neighbours[name].append(driver)
            neighbours[driver].append(name)

labelled = {name: number for name, number in unit.items() if number is not None}
frontier = list(labelled)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for other in neighbours[name]:
            if other not in labelled and other in unit:
                votes[other][labelled[name]] += 1
    for name, counter in votes.items():
        labelled[name] = min(counter, key=lambda number: (-counter[number], number))
    frontier = list(votes)
for name in spread:
    unit[name] = labelled.get(name)


# Picture geometry
def make_font(size, weight=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(weight)
    return result


font = make_font(13)
metrics = pya.QFontMetrics(font)
line = metrics.height()
CENTRED = int(pya.Qt.AlignCenter)
LEFT = int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter)

edge_room = 8 + line + 6
scale = (WIDTH - 2 * edge_room) / (die[2] - die[0])
die_height = round((die[3] - die[1]) * scale)
origin_x = edge_room
origin_y = edge_room


def to_px(x, y):
    return (origin_x + (x - die[0]) * scale, origin_y + (die[3] - y) * scale)


def rect_px(box):
    left, top = to_px(box[0], box[3])
    right, bottom = to_px(box[2], box[1])
    return pya.QRectF(left, top, right - left, bottom - top)


# Cells named in IMAGE_MARKED (a file, one name a line) are marked on top, as
# the release 1.1 picture does with the ECO's new cells.
MARK = ("ECO cells of release 1.1", "#000000")
marked = []
if os.environ.get("IMAGE_MARKED"):
    with open(os.environ["IMAGE_MARKED"]) as file:
        marked = [line.strip() for line in file if line.strip() in cells]

# Spare cells listed in IMAGE_USED_SPARES (a change's record: cell name first,
# '#' lines and a header skipped) are marked, as in the release 2.2 picture.
USED_MARK = ("spare cells used by release 2.2, and their wiring", "#d00000")
used_spares = []
if os.environ.get("IMAGE_USED_SPARES"):
    with open(os.environ["IMAGE_USED_SPARES"]) as file:
        used_spares = [line.split("\t")[0] for line in file
                       if not line.startswith("#") and not line.startswith("cell\t") and line.split("\t")[0] in cells]

# With IMAGE_SPARE_GROUPS set, each group of spare cells (instances named
# spare_<group>_<cell>) is marked by a ring at its centroid, as in the release
# 2.1 picture.
GROUP_MARK = (os.environ.get("IMAGE_SPARE_LABEL") or "spare cell groups of release 2.1", "#000000")
spare_groups = collections.defaultdict(list)
if os.environ.get("IMAGE_SPARE_GROUPS"):
    for name, cell in cells.items():
        match = re.match(r"spare_(g\d+)_", name)
        if match:
            spare_groups[match.group(1)].append(cell["box"])

# With IMAGE_GATED (a file of gated flops, one name a line), the flops behind
# a clock gate keep their unit's colour and the flops on the free clock are
# drawn in a darker shade of it, as in the release 2.3 picture. A flop here is
# a load of a clock net that drives no clock net itself.
def shade(colour):
    colour = pya.QColor(colour)
    return "#%02x%02x%02x" % tuple(round(part * 0.5) for part in (colour.red, colour.green, colour.blue))


GATED_SWATCH = [UNITS[2][2], UNITS[4][2], UNITS[5][2]]
GATED_MARKS = [("flops behind a clock gate, unit colour", GATED_SWATCH),
               ("flops on the free clock, darker shade", [shade(colour) for colour in GATED_SWATCH])]
gated_flops = set()
free_flops = set()
if os.environ.get("IMAGE_GATED"):
    with open(os.environ["IMAGE_GATED"]) as file:
        gated_flops = {line.strip() for line in file if line.strip()}
    clocked = {name for connections, clock in nets if clock
               for name, pin in connections if name in unit and name not in clock_drivers}
    if not gated_flops:
        raise RuntimeError(f"{os.environ['IMAGE_GATED']} lists no flop")
    if not gated_flops <= clocked:
        raise RuntimeError(f"{len(gated_flops - clocked)} flops of {os.environ['IMAGE_GATED']} "
                           "are not clocked cells of the DEF")
    free_flops = clocked - gated_flops


# Legend columns as many as fit, each as wide as its widest entry
legend_entries = [(label, colour) for prefix, label, colour in UNITS] + [OTHER] + ([MARK] if marked else []) \
    + ([GROUP_MARK] if spare_groups else []) + ([USED_MARK] if used_spares or wiring else []) \
    + (GATED_MARKS if gated_flops else [])
swatch = 12
for columns in range(len(legend_entries), 0, -1):
    widths = [max(metrics.horizontalAdvance(label) + swatch + 24
                  for label, colour in legend_entries[column::columns])
              for column in range(columns)]
    if sum(widths) <= WIDTH - 2 * edge_room:
        break
legend_rows = -(-len(legend_entries) // columns)
height = edge_room + die_height + edge_room + legend_rows * (line + 6) + 6

BACKGROUND = "#ffffff"
DIE = "#f6f6f6"
CORE = "#ebebeb"
SRAM = "#fbfbf4"


# Cells, drawn oversampled and scaled down to blend the small ones
big = pya.QImage(WIDTH * OVERSAMPLING, height * OVERSAMPLING, pya.QImage.Format_RGB32)
big.fill(pya.QColor(BACKGROUND))
painter = pya.QPainter(big)
painter.scale(OVERSAMPLING, OVERSAMPLING)
painter.fillRect(rect_px(die), pya.QColor(DIE))
painter.fillRect(rect_px(core), pya.QColor(CORE))
for name in srams:
    painter.fillRect(rect_px(cells[name]["box"]), pya.QColor(SRAM))

by_colour = collections.defaultdict(list)
for name, number in unit.items():
    colour = OTHER[1] if number is None else UNITS[number][2]
    by_colour[shade(colour) if name in free_flops else colour].append(rect_px(cells[name]["box"]))
for colour, rects in by_colour.items():
    brush = pya.QColor(colour)
    for rect in rects:
        painter.fillRect(rect, brush)
painter.end()

image = big.scaled(WIDTH, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)


# Outlines and SRAM labels at the final size
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))

painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#000000")), 1.5))
painter.drawRect(rect_px(die))
dashed = pya.QPen(pya.QBrush(pya.QColor("#707070")), 1)
dashed.setStyle(pya.Qt.DashLine)
painter.setPen(dashed)
painter.drawRect(rect_px(core))

for name in srams:
    rect = rect_px(cells[name]["box"])
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#303030")), 1.5))
    painter.drawRect(rect)
    role = next((text for prefix, text in SRAM_ROLES.items() if name.startswith(prefix)), name)
    role = role[0].upper() + role[1:]
    size = 15
    while size > 9 and pya.QFontMetrics(make_font(size, True)).horizontalAdvance(role) > rect.width - 8:
        size -= 1
    painter.setFont(make_font(size, True))
    upper = pya.QRectF(rect.left, rect.center().y - size - 3, rect.width, size + 4)
    painter.drawText(upper, CENTRED, role)
    shape = re.search(r"\d+x\d+", cells[name]["master"])
    if shape:
        painter.setFont(make_font(11))
        lower = pya.QRectF(rect.left, rect.center().y + 2, rect.width, 14)
        painter.drawText(lower, CENTRED, "SRAM " + shape.group(0))


for name in marked:
    centre = rect_px(cells[name]["box"]).center()
    painter.fillRect(pya.QRectF(centre.x - 1.5, centre.y - 1.5, 3, 3), pya.QColor(MARK[1]))

painter.setPen(pya.QPen(pya.QBrush(pya.QColor(USED_MARK[1])), 1.2))
for x0, y0, x1, y1 in wiring:
    painter.drawLine(pya.QLineF(pya.QPointF(*to_px(x0, y0)), pya.QPointF(*to_px(x1, y1))))
for name in used_spares:
    centre = rect_px(cells[name]["box"]).center()
    painter.fillRect(pya.QRectF(centre.x - 2.5, centre.y - 2.5, 5, 5), pya.QColor(USED_MARK[1]))

for group, boxes in sorted(spare_groups.items()):
    x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    centre = pya.QPointF(*to_px(x, y))
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#ffffff")), 3.5))
    painter.drawEllipse(centre, 5, 5)
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(GROUP_MARK[1])), 1.8))
    painter.drawEllipse(centre, 5, 5)


# Pin groups
# Pins are split into runs along each edge, and a run is named after the
# families it holds, so a group stays labelled wherever the pin placer puts it.
family_order = [label for pattern, label in PIN_FAMILIES]


def family(name):
    for pattern, label in PIN_FAMILIES:
        if re.match(pattern, name):
            return (family_order.index(label), label or name)
    return (len(family_order), re.sub(r"\[\d+\]$", "", name))


def edge_of(x, y):
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


# Labels on one edge are pushed apart where they would overlap, and back
# inside the die where the last one would run past it.
def spread_labels(labels, low, high):
    spans = []
    for centre, width in labels:
        start = max(centre - width / 2, spans[-1][1] + 12 if spans else low)
        spans.append([start, start + width])
    limit = high
    for span in reversed(spans):
        shift = max(0, span[1] - limit)
        span[0] -= shift
        span[1] -= shift
        limit = span[0] - 12
    return [(start + end) / 2 for start, end in spans]


by_edge = collections.defaultdict(list)
for name, x, y in pins:
    side = edge_of(x, y)
    by_edge[side].append((x if side in "NS" else y, family(name)))

painter.setFont(font)
painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#000000")), 1))
for side, members in by_edge.items():
    members.sort()
    length = (die[2] - die[0]) if side in "NS" else (die[3] - die[1])
    runs = [[members[0]]]
    for member in members[1:]:
        if member[0] - runs[-1][-1][0] > 0.1 * length:
            runs.append([])
        runs[-1].append(member)
    groups = collections.OrderedDict()
    for run in runs:
        text = ", ".join(label for order, label in sorted({name for position, name in run}))
        groups.setdefault(text, []).extend(position for position, name in run)

    # Ticks, then labels at the median pin of each group, in pixels along the edge
    labels = []
    for text, positions in groups.items():
        for position in positions:
            if side in "NS":
                x, y = to_px(position, die[3] if side == "N" else die[1])
                painter.drawLine(pya.QLineF(x, y, x, y + (-6 if side == "N" else 6)))
            else:
                x, y = to_px(die[0] if side == "W" else die[2], position)
                painter.drawLine(pya.QLineF(x, y, x + (-6 if side == "W" else 6), y))
        middle = sorted(positions)[len(positions) // 2]
        centre = to_px(middle, die[1])[0] if side in "NS" else to_px(die[0], middle)[1]
        labels.append((centre, metrics.horizontalAdvance(text) + 4, text))

    if side in "NS":
        low, high = origin_x, WIDTH - origin_x
    else:
        low, high = origin_y, origin_y + die_height
    labels.sort()
    centres = spread_labels([(centre, width) for centre, width, text in labels], low, high)
    for centre, (unused, width, text) in zip(centres, labels):
        painter.save()
        if side in "NS":
            y = to_px(die[0], die[3] if side == "N" else die[1])[1]
            top = y - 8 - line if side == "N" else y + 8
            painter.drawText(pya.QRectF(centre - width / 2, top, width, line), CENTRED, text)
        else:
            x = to_px(die[0] if side == "W" else die[2], die[1])[0]
            painter.translate(x - 8 - line / 2 if side == "W" else x + 8 + line / 2, centre)
            painter.rotate(-90 if side == "W" else 90)
            painter.drawText(pya.QRectF(-width / 2, -line / 2, width, line), CENTRED, text)
        painter.restore()


# Legend
top = origin_y + die_height + edge_room + 4
for index, (label, colour) in enumerate(legend_entries):
    row, column = divmod(index, columns)
    x = origin_x + sum(widths[:column])
    y = top + row * (line + 6)
    if isinstance(colour, str):
        painter.fillRect(pya.QRectF(x, y + 2, swatch, line - 4), pya.QColor(colour))
    else:
        for stripe, part in enumerate(colour):
            painter.fillRect(pya.QRectF(x + stripe * swatch / 3, y + 2, swatch / 3, line - 4), pya.QColor(part))
    painter.drawText(pya.QRectF(x + swatch + 5, y, widths[column], line), LEFT, label)
painter.end()


# Palette
# The picture is kept to 256 colours to stay small in the repository: every
# fill, its blends with the core background and its neighbours, and greys for
# the edges of text and lines.
def mix(first, second, part):
    first, second = pya.QColor(first), pya.QColor(second)
    return pya.QColor(round(first.red * (1 - part) + second.red * part),
                      round(first.green * (1 - part) + second.green * part),
                      round(first.blue * (1 - part) + second.blue * part)).rgb


fills = [colour for prefix, label, colour in UNITS] + [OTHER[1]]
palette = {pya.QColor(level, level, level).rgb for level in range(0, 256, 8)}
palette |= {pya.QColor(colour).rgb for colour in (BACKGROUND, DIE, CORE, SRAM, USED_MARK[1])}
for colour in fills:
    palette |= {mix(colour, CORE, step / 8) for step in range(8)}
    palette |= {mix(colour, other, 0.5) for other in fills}
# The shades join the palette only for a picture that uses them, because a
# palette change alters every older picture.
if gated_flops:
    for colour in fills:
        palette |= {mix(shade(colour), CORE, step / 4) for step in range(4)} | {mix(shade(colour), colour, 0.5)}
image = image.convertToFormat(pya.QImage.Format_Indexed8, sorted(palette), pya.Qt.ThresholdDither)
image.setText("Comment", "Generated by make image (flow/image.py) from " + os.path.basename(os.environ["LAYOUT_DEF"]))
image.save(os.environ["IMAGE"], "PNG")
