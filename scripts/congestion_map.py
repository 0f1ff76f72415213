# ============================================================================
# congestion_map.py : global route usage per gcell as a small PNG
# ============================================================================
# usage: $PYTHON_EXE scripts/congestion_map.py DUMP OUT.png
# DUMP comes from scripts/congestion_dump.tcl. A layer's usage in a gcell is
# its routed demand over the tracks that the power grid, the macros and the
# layer adjustment leave, as in the router's own congestion report.

import sys

import klayout.db as db
import klayout.lay as lay

HOT = 0.9
BINS = 10
WINDOW = 20
STEPS = [(0.0, (20, 30, 120)), (0.25, (0, 160, 220)), (0.5, (40, 180, 60)),
         (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
OVERFLOW = 0xb000b0
BLOCKED = 0xd8d8d8
DARK = 0x303030


def fail(text):
    print("CONGESTION MAP FAIL: " + text)
    sys.exit(1)


def colour(fraction):
    for (f0, c0), (f1, c1) in zip(STEPS, STEPS[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            red, green, blue = (int(a + (b - a) * t) for a, b in zip(c0, c1))
            return (red << 16) | (green << 8) | blue
    return OVERFLOW


# ---------------------------------------------------------------- read
if len(sys.argv) != 3:
    fail("usage: congestion_map.py DUMP OUT.png")
dump, out = sys.argv[1:3]

database = None
die = None
layers = columns = rows = None
macros = []
gcells = {}
try:
    source = open(dump)
except OSError as error:
    fail(f"{dump}: {error.strerror}")
with source:
    for number, line in enumerate(source, start=1):
        words = line.split()
        try:
            if not words:
                continue
            if words[0] == "database":
                database = words[1]
            elif words[0] == "die":
                die = db.DBox(*map(float, words[1:5]))
            elif words[0] == "layers":
                layers = words[1:]
            elif words[0] == "columns":
                columns = [float(word) for word in words[1:]]
            elif words[0] == "rows":
                rows = [float(word) for word in words[1:]]
            elif words[0] == "macro":
                macros.append(db.DBox(*map(float, words[2:6])))
            elif words[0] == "gcell" and layers and len(words) == 3 + 3 * len(layers):
                values = [int(word) for word in words[1:]]
                gcells[(values[0], values[1])] = values[2:]
            else:
                raise ValueError
        except (ValueError, TypeError, IndexError):
            fail(f"{dump} line {number} cannot be read")

if database is None or die is None or not layers or not columns or not rows:
    fail(f"{dump} lacks the database name, the die, the layers or the grid")
expected = (len(columns) - 1) * (len(rows) - 1)
if len(gcells) != expected:
    fail(f"{dump} has {len(gcells)} gcells, the grid {expected}")

# ---------------------------------------------------------------- usage
# Usage in the gcell grid already counts the tracks taken away from the
# router, so that part is its usage less the demand of the guides.
worst = {}
stats = []
for index, name in enumerate(layers):
    demand_sum = free_sum = 0
    peak = 0.0
    hot = over = 0
    for key, values in gcells.items():
        capacity, usage, demand = values[3 * index:3 * index + 3]
        free = capacity - max(0, usage - demand)
        demand_sum += demand
        free_sum += max(free, 0)
        if free <= 0 and demand == 0:
            continue
        fraction = demand / free if free > 0 else float("inf")
        peak = max(peak, fraction)
        hot += fraction > HOT
        over += fraction > 1.0
        if fraction > worst.get(key, (-1.0, ""))[0]:
            worst[key] = (fraction, name)
    mean = demand_sum / free_sum if free_sum else 0.0
    stats.append(f"{name}  mean {100 * mean:5.1f}%  peak {100 * peak:5.1f}%  "
                 f"over 90% {hot:6d}  over 100% {over:5d} gcells")

# ---------------------------------------------------------------- hot spots
# windows of WINDOW by WINDOW gcells with the most gcells over 90%
windows = {}
for (x, y), (fraction, name) in worst.items():
    if fraction > HOT:
        window = windows.setdefault((x // WINDOW, y // WINDOW), {})
        window[name] = window.get(name, 0) + 1
spots = sorted(windows.items(), key=lambda item: -sum(item[1].values()))[:5]

# ---------------------------------------------------------------- shapes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
shapes = {}


def region(name):
    return shapes.setdefault(name, db.Region())


for (x, y), (fraction, _) in worst.items():
    box = db.DBox(columns[x], rows[y], columns[x + 1], rows[y + 1]).to_itype(layout.dbu)
    if fraction > 1.0:
        region("over").insert(box)
    else:
        region("bin %d" % min(BINS - 1, int(fraction * BINS))).insert(box)
for x in range(len(columns) - 1):
    for y in range(len(rows) - 1):
        if (x, y) not in worst:
            region("blocked").insert(db.DBox(columns[x], rows[y], columns[x + 1], rows[y + 1]).to_itype(layout.dbu))
for box in macros:
    region("macro").insert(box.to_itype(layout.dbu))
region("die").insert(db.Region(die.to_itype(layout.dbu)).sized(300) - db.Region(die.to_itype(layout.dbu)))

# ---------------------------------------------------------------- legend
text_layer = layout.layer(1000, 0, "text")
texts = [f"{database}, worst layer usage per {columns[1] - columns[0]:.2f} um gcell (routed demand over free tracks)"] + stats
line = 5.0
key_top = die.bottom - 3.0
for step in range(BINS + 2):
    left = die.left + 30.0 * step
    name = "bin %d" % step if step < BINS else ("over" if step == BINS else "blocked")
    region(name).insert(db.DBox(left, key_top - 3.0, left + 8.0, key_top).to_itype(layout.dbu))
    label = f"{10 * step}-{10 * step + 10}%" if step < BINS else (">100%" if step == BINS else "no tracks")
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(left + 9.0, key_top - 3.0))))
for row, text in enumerate(texts):
    top.shapes(text_layer).insert(db.DText(text, db.DTrans(db.DVector(die.left, key_top - 5.0 - line * (row + 1)))))
bottom = key_top - 5.0 - line * (len(texts) + 1)

numbers = {}
for name, shape_region in shapes.items():
    numbers[name] = len(numbers) + 1
    top.shapes(layout.layer(numbers[name], 0, name)).insert(shape_region.merged())

# ---------------------------------------------------------------- colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#303030")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().cell("congestion").cell_index(), cellview)


def colour_of(name):
    if name.startswith("bin "):
        return colour((int(name[4:]) + 0.5) / BINS)
    return {"over": OVERFLOW, "blocked": BLOCKED}.get(name, DARK)


for name, number in list(numbers.items()) + [("text", 1000)]:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, cellview + 1)
    properties.fill_color = colour_of(name)
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 1 if name == "macro" else 0
    properties.width = 2 if name == "macro" else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
width = 1200
frame = db.DBox(die.left - 2.0, bottom, die.right + 2.0, die.top + 2.0)
view.zoom_box(frame)
view.save_image(out, width, int(width * frame.height() / frame.width()))

for text in stats:
    print(text)
for (column, row), counts in spots:
    x = (column + 0.5) * WINDOW * (columns[1] - columns[0]) + columns[0]
    y = (row + 0.5) * WINDOW * (rows[1] - rows[0]) + rows[0]
    layers_seen = ", ".join(f"{name} {count}" for name, count in sorted(counts.items(), key=lambda item: -item[1]))
    print(f"hot spot near ({x:.0f}, {y:.0f}) um: {sum(counts.values())} gcells over 90% ({layers_seen})")
print(out)
