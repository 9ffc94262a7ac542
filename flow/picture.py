# ============================================================================
# picture.py: layout picture with the units coloured
# ============================================================================

import re
from collections import Counter

import pya

# Units in data-flow order, as named by their instances
UNITS = [
    ("u_adc_in", "ADC input", "#8c564b"),
    ("u_eq", "equalizer", "#1f77b4"),
    ("u_tr", "timing loop", "#17becf"),
    ("u_bmu", "branch metrics", "#2ca02c"),
    ("u_acs", "detector ACS", "#d62728"),
    ("u_pm", "path memory", "#ff7f0e"),
    ("u_descr", "descrambler", "#9467bd"),
    ("u_csr", "registers", "#bcbd22"),
    ("u_axi", "AXI slave", "#e377c2"),
]
OTHER_COLOR = "#c8c8c8"
CLOCK_COLOR = "#7f7f7f"
SRAM_COLOR = "#000000"
PIN_COLOR = "#000000"
SKIPPED = re.compile(r"^(FILLER|TAP|PHY|DECAP)|^(FILLER|DECAP|TAPCELL)\w*_ASAP7")

layout_def = globals()["def"]
png = globals()["png"]
lefs = globals()["lefs"].split()
pixels = int(globals().get("width", "1200"))
marks = globals().get("marks", "")
mark_label = globals().get("mark_label", "marked cells")


# ----------------------------------------------------------------------------
# Cell sizes and placement
# ----------------------------------------------------------------------------

sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(layout_def).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / scale for value in
       re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
placed = {}
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", components, re.M):
    if SKIPPED.search(name) or SKIPPED.search(master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    placed[name] = (master, int(x) / scale, int(y) / scale, width, height)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Synthesis keeps the unit only in register names. Every other cell takes
# the unit most common among the named cells on its nets, over two rounds.
prefixes = [prefix for prefix, label, color in UNITS]
unit = {}
for name in placed:
    head = name.split(".")[0]
    if head in prefixes:
        unit[name] = head
    elif name.startswith("clkbuf") or name.startswith("sram_clock"):
        unit[name] = "clock"

nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
members = [re.findall(r"\(\s*(\S+)\s+\S+\s*\)", net) for net in re.split(r"^\s*-\s+", nets, flags=re.M)[1:]]
for _ in range(2):
    votes = {}
    for cells in members:
        known = Counter(unit[cell] for cell in cells if cell in unit and unit[cell] != "clock")
        if not known:
            continue
        for cell in cells:
            if cell in placed and cell not in unit:
                votes.setdefault(cell, Counter()).update(known)
    for cell, counts in votes.items():
        unit[cell] = counts.most_common(1)[0][0]


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rcd")
classes = [(prefix, label, color) for prefix, label, color in UNITS]
classes += [("other", "other logic", OTHER_COLOR), ("clock", "clock tree", CLOCK_COLOR)]
layers = {key: layout.layer(index + 1, 0) for index, (key, label, color) in enumerate(classes)}
sram_layer = layout.layer(100, 0)
pin_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


for name, (master, x, y, width, height) in placed.items():
    if master.startswith("fakeram"):
        top.shapes(sram_layer).insert(box(x, y, x + width, y + height))
    else:
        top.shapes(layers[unit.get(name, "other")]).insert(box(x, y, x + width, y + height))

x0, y0, x1, y1 = die
top.shapes(die_layer).insert(box(x0, y0, x1, y1))

# Marked cells get a ring, since a single cell is too small to see
mark_layer = layout.layer(104, 0)
marked = [name for name in placed if marks and re.search(marks, name)]
if marks and not marked:
    raise SystemExit(f"picture: no placed cell matches {marks}")
for name in marked:
    master, x, y, width, height = placed[name]
    centre = pya.DPoint(x + width / 2, y + height / 2)
    outer = pya.DPolygon.ellipse(pya.DBox(centre.x - 2.2, centre.y - 2.2, centre.x + 2.2, centre.y + 2.2), 48)
    inner = pya.DPolygon.ellipse(pya.DBox(centre.x - 1.6, centre.y - 1.6, centre.x + 1.6, centre.y + 1.6), 48)
    ring = pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))
    top.shapes(mark_layer).insert(ring)

# Pins as short marks outside the edge, so that they stand clear of the cells
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
for entry in re.split(r"^\s*-\s+", pins, flags=re.M)[1:]:
    if "USE POWER" in entry or "USE GROUND" in entry:
        continue
    place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
    x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
    if x - x0 < x1 - x:
        top.shapes(pin_layer).insert(box(x0 - 1.6, y - 0.06, x0 - 0.2, y + 0.06))
    else:
        top.shapes(pin_layer).insert(box(x1 + 0.2, y - 0.06, x1 + 1.6, y + 0.06))

# Legend in one row under the strip, each entry as wide as its label
left = x0
spare = (x1 - x0) / sum(len(label) + 4 for key, label, color in classes)
for key, label, color in classes:
    top.shapes(layers[key]).insert(box(left, y0 - 5.5, left + 2.5, y0 - 3.0))
    top.shapes(text_layer).insert(pya.DText(label, pya.DTrans(left + 3.2, y0 - 4.25)))
    left += (len(label) + 4) * spare
if marked:
    top.shapes(mark_layer).insert(box(x0, y0 - 9.0, x0 + 2.5, y0 - 6.5))
    top.shapes(text_layer).insert(pya.DText(mark_label, pya.DTrans(x0 + 3.2, y0 - 7.75)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "1.4")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("bitmap-oversampling", "2")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, color, fill=True, frame=None, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int((frame or color)[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


for key, label, color in classes:
    show(layers[key], color)
show(die_layer, "#ffffff", fill=False, frame="#000000")
show(sram_layer, SRAM_COLOR, fill=False, width=2)
show(pin_layer, PIN_COLOR)
show(text_layer, "#000000")
show(mark_layer, "#ff0000")

# Room for a second legend row when cells are marked
bottom = 10.5 if marked else 7
view.max_hier()
view.zoom_box(box(x0 - 2, y0 - bottom, x1 + 2, y1 + 1))
ratio = (y1 - y0 + bottom + 1) / (x1 - x0 + 4)
view.save_image(png, pixels, int(pixels * ratio))
