import bisect
import os
import re

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
tile_size = 5.4  # the M5 supply pitch, so every tile loses the same M5 tracks
heat_steps = [0.1, 0.2, 0.3, 0.4]
heat_colours = [0xf7f4e8, 0xfde39a, 0xfbb04f, 0xf0663a, 0xb8202a]
macro_labels = [
    (r"tlb4k_way(\d)", ["4 KB", "way {0}"]),
    (r"tlb64k_way(\d)", ["64 KB", "way {0}"]),
    (r"tlb2m_way(\d)", ["2 MB", "way {0}"]),
    (r"walk_cache\.u_sram_(\w+?)\.", ["walk", "cache", "{0}"]),
    (r"host_cache\.u_sram_(\w+?)\.", ["guest-", "to-host", "{0}"]),
]

# LEF
def read_lef(path):
    directions, pitches, widths, sizes, obstructions = {}, {}, {}, {}, {}
    kind, name, in_obs = None, None, False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("LAYER", "MACRO") and not in_obs and len(words) == 2:
            kind, name = words[0], words[1]
        elif words[0] == "OBS":
            in_obs = True
            obstructions[name] = set()
        elif words[0] == "END" and len(words) == 1:
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            obstructions[name].add(words[1])
        elif kind == "LAYER" and words[0] == "DIRECTION":
            directions.setdefault(name, words[1])
        elif kind == "LAYER" and words[0] == "PITCH":
            pitches.setdefault(name, float(words[1]))
        elif kind == "LAYER" and words[0] == "WIDTH" and words[2] == ";":
            widths.setdefault(name, float(words[1]))
        elif kind == "MACRO" and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
    return directions, pitches, widths, sizes, obstructions

directions, pitches, widths, _, _ = read_lef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
macro_sizes, macro_obstructions = {}, {}
for master in ("fakeram_256x128", "fakeram7_128x64"):
    _, _, _, sizes, obstructions = read_lef(os.path.join(lef_dir, master + ".lef"))
    macro_sizes.update(sizes)
    macro_obstructions.update(obstructions)

# DEF
# One pass keeps the outline, rows, tracks, macros, supply stripes, the nets'
# connections and every signal segment on M2 to M7.
point_pattern = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
rect_pattern = re.compile(r"RECT \([^)]*\)")
component_pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
stripe_pattern = re.compile(r"(M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
buffer_pattern = re.compile(r"(BUF|INV|HB)")

units = 1000
die = None
rows = []
tracks = {layer: set() for layer in signal_layers}
fill_region = None
macros = []
buffers = set()
spare_places = {}  # cluster: [(x, y)]
stripes = []
net_pins = {}
segments = []  # (layer, x1, y1, x2, y2, net)
section = None
net = None
routing = False

for line in open(in_def):
    words = line.split()
    if not words:
        continue
    head = words[0]
    if head == "END" and len(words) == 2:
        section = None
        continue
    if section is None:
        if head == "UNITS":
            units = int(words[3])
        elif head == "DIEAREA":
            die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
        elif head == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step, y))
        elif head == "TRACKS" and words[-2] in tracks:
            layer = words[-2]
            if (words[1] == "X") == (directions[layer] == "VERTICAL"):
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks[layer].update(range(start, start + count * step, step))
        elif head in ("REGIONS", "COMPONENTS", "SPECIALNETS", "NETS"):
            section = head
        continue

    if section == "REGIONS" and head == "-" and words[1] == "fill_stage":
        fill_region = [int(words[3]), int(words[4]), int(words[7]), int(words[8])]
    elif section == "COMPONENTS" and head == "-":
        match = component_pattern.search(line)
        spare = re.match(r"spare_(\d+)_", match.group(1)) if match else None
        if spare:
            spare_places.setdefault(spare.group(1), []).append((int(match.group(3)), int(match.group(4))))
        if match and match.group(2) in macro_sizes:
            macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
        elif match and buffer_pattern.match(match.group(2)):
            buffers.add(match.group(1))
    elif section == "SPECIALNETS":
        match = stripe_pattern.search(line)
        if match and match.group(1) in tracks and int(match.group(2)) > 0:
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            stripes.append((match.group(1), int(match.group(2)), x1, y1, x2, y2))
    elif section == "NETS":
        if head == "-":
            net = words[1]
            net_pins[net] = []
            routing = False
        if head == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
            routing = True
            layer = words[2]
        elif head == "NEW":
            layer = words[1]
        elif not routing:
            net_pins[net].extend(point_pattern.findall(line))
            continue
        else:
            continue
        if layer not in tracks:
            continue
        points = point_pattern.findall(rect_pattern.sub("", line))
        x, y = None, None
        for (px, py) in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None and (nx, ny) != (x, y):
                segments.append((layer, x, y, nx, ny, net))
            x, y = nx, ny

for (item, found) in (("DIEAREA", die), ("ROW", rows), ("macro", macros), ("fill_stage region", fill_region), ("signal route", segments)):
    if not found:
        raise RuntimeError("%s has no %s" % (in_def, item))
dbu = 1.0 / units
row_ys = sorted(set(r[1] for r in rows))
row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
core = [min(r[0] for r in rows), row_ys[0], max(r[2] for r in rows), row_ys[-1] + row_height]

# FILL BUS NETS
# The port nets end at port buffers, so each bit is followed through buffers
# and inverters to the register stage.
driver_of = {}
loads_of = {}
for name, pins in net_pins.items():
    for (component, pin) in pins:
        if component in buffers:
            if pin == "Y":
                driver_of[component] = name
            else:
                loads_of[component] = name

fill_nets = set()
for name, pins in net_pins.items():
    if not name.startswith(("fill_in_", "fill_out_")):
        continue
    pending = [name]
    while pending:
        current = pending.pop()
        if current in fill_nets:
            continue
        fill_nets.add(current)
        for (component, pin) in net_pins[current]:
            if component not in buffers:
                continue
            if name.startswith("fill_in_") and pin != "Y":
                pending.append(driver_of[component])
            if name.startswith("fill_out_") and pin == "Y":
                pending.append(loads_of[component])

# ROUTING DENSITY
# Signal wire length per tile over the length of the free tracks there. M2 to
# M4 are blocked over the macros, and a track is taken where a supply stripe
# lies within half a pitch of it.
tile = round(tile_size * units)
tile_columns = -(-die[2] // tile)
tile_rows = -(-die[3] // tile)
used = [[0.0] * tile_columns for _ in range(tile_rows)]
free = [[0.0] * tile_columns for _ in range(tile_rows)]

def add_span(grid, vertical, across, start, end, amount=1.0):
    if vertical:
        column = min(across // tile, tile_columns - 1)
        for row in range(max(start, 0) // tile, min(end, die[3] - 1) // tile + 1):
            overlap = min(end, (row + 1) * tile) - max(start, row * tile)
            if overlap > 0:
                grid[row][column] += amount * overlap
    else:
        row = min(across // tile, tile_rows - 1)
        for column in range(max(start, 0) // tile, min(end, die[2] - 1) // tile + 1):
            overlap = min(end, (column + 1) * tile) - max(start, column * tile)
            if overlap > 0:
                grid[row][column] += amount * overlap

for (layer, x1, y1, x2, y2, _) in segments:
    if x1 == x2:
        add_span(used, True, x1, min(y1, y2), max(y1, y2))
    elif y1 == y2:
        add_span(used, False, y1, min(x1, x2), max(x1, x2))

blockages = []
for (layer, width, x1, y1, x2, y2) in stripes:
    vertical = directions[layer] == "VERTICAL"
    if (x1 == x2) != vertical:
        continue
    reach = width // 2 + round(pitches[layer] * units / 2)
    centre = x1 if vertical else y1
    along = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
    blockages.append((layer, centre - reach, centre + reach, along[0], along[1]))
for (name, master, x, y, orientation) in macros:
    width, height = (round(v * units) for v in macro_sizes[master])
    for layer in macro_obstructions[master] & set(signal_layers):
        if directions[layer] == "VERTICAL":
            blockages.append((layer, x, x + width, y, y + height))
        else:
            blockages.append((layer, y, y + height, x, x + width))

for layer in signal_layers:
    vertical = directions[layer] == "VERTICAL"
    positions = sorted(tracks[layer])
    extent = die[3] if vertical else die[2]
    for position in positions:
        add_span(free, vertical, position, 0, extent)
    for (blocked_layer, low, high, start, end) in blockages:
        if blocked_layer != layer:
            continue
        for position in positions[bisect.bisect_right(positions, low):bisect.bisect_left(positions, high)]:
            add_span(free, vertical, position, start, end, -1.0)

density = [[used[j][i] / free[j][i] if free[j][i] > 0 else 0.0 for i in range(tile_columns)] for j in range(tile_rows)]
print("%d fill bus nets, density per tile up to %.2f" % (len(fill_nets), max(max(row) for row in density)))

# PICTURE LAYERS
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("summary")
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

# Dither pattern 0 is a solid fill and 1 an outline only.
def add_layer(colour, pattern=0, line_style=0, line_width=1):
    number = layout.layers()
    layer = layout.layer(number + 1, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (number + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.line_style = line_style
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(layer)

# Each layer is drawn over the ones before it.
heat_layers = [add_layer(colour) for colour in heat_colours]
core_outline = add_layer(0x808080, pattern=1)
fill_wires = add_layer(0x00c0f0)
macro_boxes = add_layer(0xa9b4c2)
macro_frames = add_layer(0x4a5563, pattern=1)
strip_frames = add_layer(0x202020, pattern=1, line_style=2, line_width=2)
region_frame = add_layer(0x000000, pattern=5, line_width=2)  # hatched
spare_boxes = add_layer(0xd0208a)
die_outline = add_layer(0x000000, pattern=1)
label_backs = add_layer(0xffffff)
label_frames = add_layer(0x606060, pattern=1)
labels = add_layer(0x000000)

def box(values):
    return pya.DBox(values[0] * dbu, values[1] * dbu, values[2] * dbu, values[3] * dbu)

generator = pya.TextGenerator.default_generator()

def text(strings, x, y, height, back=False, left=False):
    # The font's capitals are 0.7 um high at magnification 1.
    magnification = height / 0.7
    pitch = 1.45 * height
    first_base = y + (len(strings) - 1) * pitch / 2 - height / 2
    shapes = pya.Region()
    for number, string in enumerate(strings):
        region = generator.text(string, dbu, magnification)
        start = x if left else x - region.bbox().width() * dbu / 2
        shapes += region.moved(round(start / dbu), round((first_base - number * pitch) / dbu))
    if back:
        frame = shapes.bbox().enlarged(round(0.35 * height / dbu))
        label_backs.insert(frame)
        label_frames.insert(frame)
    labels.insert(shapes)
    return shapes.bbox()

# DENSITY
for j in range(tile_rows):
    for i in range(tile_columns):
        step = bisect.bisect_right(heat_steps, density[j][i])
        heat_layers[step].insert(box([i * tile, j * tile, min((i + 1) * tile, die[2]), min((j + 1) * tile, die[3])]))

# FILL BUS
for (layer, x1, y1, x2, y2, name) in segments:
    if name in fill_nets:
        half = round(widths[layer] * units / 2)
        fill_wires.insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

# MACROS
band_outlines = []
for (name, master, x, y, orientation) in macros:
    width, height = (round(v * units) for v in macro_sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    outline = [x, y, x + width, y + height]
    macro_boxes.insert(box(outline))
    macro_frames.insert(box(outline))
    if master == "fakeram_256x128":
        band_outlines.append(outline)
    for pattern, template in macro_labels:
        match = re.search(pattern, name)
        if match:
            size = 3.2 if master == "fakeram_256x128" else 2.4
            text([line.format(match.group(1)) for line in template], (x + width / 2) * dbu, (y + height / 2) * dbu, size)
            break
    else:
        raise RuntimeError("no label for macro " + name)

# STRIPS AND BAND
band_outlines.sort()
band = [band_outlines[0][0], min(o[1] for o in band_outlines), core[2], max(o[3] for o in band_outlines)]
west = [core[0], core[1], band[0], core[3]]
north = [band[0], band[3], core[2], core[3]]
south = [band[0], core[1], core[2], band[1]]
for outline in (west, north, south, band):
    strip_frames.insert(box(outline))
die_outline.insert(box(die))
core_outline.insert(box(core))
region_frame.insert(box(fill_region))

# SPARE CLUSTERS
# Each cluster is drawn as the box around its cells' origins, grown by a
# cell height so that the smallest stays visible.
for places in spare_places.values():
    xs = [x for x, y in places]
    ys = [y for x, y in places]
    grow = round(1.2 * units)
    spare_boxes.insert(box([min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow]))

label_size = 3.0
text(["west strip"], (west[0] + west[2]) / 2 * dbu, (west[3] * dbu) - 5, label_size, back=True)
text(["fill bus", "register stage"], (west[0] + west[2]) / 2 * dbu, (fill_region[1] + fill_region[3]) / 2 * dbu, label_size, back=True)
text(["north strip: walkers, walk port"], north[0] * dbu + 3, north[3] * dbu - 5, label_size, back=True, left=True)
text(["south strip: lookup pipeline"], south[0] * dbu + 3, south[1] * dbu + 5, label_size, back=True, left=True)
first_channel = (band_outlines[0][2] + band_outlines[1][0]) / 2
text(["band"], first_channel * dbu, band[3] * dbu - 5, label_size, back=True)

# LEGEND
legend_top = -6.0
swatch = 5.0
x = 2.0
text(["Signal wire length over free track length, M2 to M7, per %.1f um tile:" % tile_size], x, legend_top, 2.8, left=True)
y = legend_top - 9.0
names = ["under %d%%" % (heat_steps[0] * 100)]
names += ["%d to %d%%" % (low * 100, high * 100) for low, high in zip(heat_steps, heat_steps[1:])]
names += ["%d%% and over" % (heat_steps[-1] * 100)]
for step, name in enumerate(names):
    heat_layers[step].insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label_frames.insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    extent = text([name], x + swatch + 1.5, y, 2.8, left=True)
    x = extent.right * dbu + 5.0
x += 6.0
fill_wires.insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
text(["fill bus wires"], x + swatch + 1.5, y, 2.8, left=True)
x = 2.0
y -= 8.0
spare_boxes.insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
text(["spare clusters, as placed"], x + swatch + 1.5, y, 2.8, left=True)

# IMAGE
view.max_hier()
area = pya.DBox(die[0] * dbu - 3.0, y - swatch, die[2] * dbu + 3.0, die[3] * dbu + 3.0)
width = 800
height = round(width * area.height() / area.width())
view.save_image_with_options(out_png, width, height, 0, 3, 0, area, False)
