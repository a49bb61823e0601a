import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [rule + "_" + layer for layer in METAL_LAYERS for rule in ("Ant.b", "Ant.e")]
              + [rule + "_" + layer for layer in VIA_LAYERS for rule in ("Ant.d", "Ant.f")])

# A metal ratio up to 220 against the kit's 200 may stand, and is listed.
METAL_LIMIT = 200.0
METAL_STANDING = 220.0
VIA_LIMIT = 20.0

if len(sys.argv) != 4:
    sys.exit("usage: antenna_report.py LEVEL REPORT.lyrdb TABLE.txt")
level, report, table_path = sys.argv[1:]


def fail(reason):
    print(f"ANTENNA {level} FAIL: {reason}")
    sys.exit(1)


try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"the report {report} cannot be read ({error})")

found = {element.findtext("name") for element in root.findall("categories/category")}
missing = [name for name in CATEGORIES if name not in found]
if missing:
    fail(f"the report lacks the rules {', '.join(missing)}")
unknown = sorted(found - set(CATEGORIES))
if unknown:
    fail(f"the report has rules that the check does not know: {', '.join(unknown)}")

# The allowance holds only against the limits that the deck states.
for element in root.findall("categories/category"):
    name = element.findtext("name")
    expected = METAL_LIMIT if name.startswith("Ant.b") else VIA_LIMIT if name.startswith("Ant.d") else None
    if expected is None:
        continue
    stated = re.search(r"= ([0-9.]+)\.$", element.findtext("description", ""))
    if not stated or float(stated.group(1)) != expected:
        fail(f"the deck states {name} as '{element.findtext('description', '')}', not {expected:.0f}")

# ITEMS
# A net is one set of per-layer ratios in one cell, and each of its gate polygons is one item in every rule
# that it breaks.
polygon_pattern = re.compile(r"^polygon: \(([-0-9.,;]+)\)$")
ratio_pattern = re.compile(r"^\[#(\w+)\] float: ([-0-9.eE+]+)$")
nets = {}
plain_items = []
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    multiplicity = item.findtext("multiplicity", "1")
    polygons = []
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        polygon = polygon_pattern.match(text)
        ratio = ratio_pattern.match(text)
        if polygon:
            points = [tuple(float(number) for number in point.split(",")) for point in polygon.group(1).split(";")]
            polygons.append(points)
        elif ratio:
            ratios[ratio.group(1)] = float(ratio.group(2))
        else:
            fail(f"unparsed value in a {category} item: {text}")
    if category not in CATEGORIES:
        fail(f"an item of the unknown rule {category}")
    if len(polygons) != 1:
        fail(f"a {category} item has {len(polygons)} polygons")
    if not category.startswith(("Ant.b", "Ant.d")):
        plain_items.append((category, cell, polygons[0]))
        continue
    missing = [name for name in METAL_RATIOS + VIA_RATIOS if name not in ratios]
    if missing:
        fail(f"a {category} item lacks {', '.join(missing)}")
    key = (cell,) + tuple(ratios[name] for name in METAL_RATIOS + VIA_RATIOS)
    net = nets.setdefault(key, {"cell": cell, "ratios": ratios, "gates": set(), "multiplicity": multiplicity})
    net["gates"].add(tuple(polygons[0]))


def cumulative(ratios, names, layers, limit):
    total = 0.0
    first = ""
    for name, layer in zip(names, layers):
        total += ratios[name]
        if total >= limit and not first:
            first = layer
    return total, first


def box_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def area_of(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


# VERDICT PER NET
# The table gives each net with its gate boxes, for the naming step that follows.
rows = []
over = 0
standing = 0
for net in nets.values():
    ratios = net["ratios"]
    metal, metal_layer = cumulative(ratios, METAL_RATIOS, METAL_LAYERS, METAL_LIMIT)
    via, via_layer = cumulative(ratios, VIA_RATIOS, VIA_LAYERS, VIA_LIMIT)
    boxes = sorted(box_of(points) for points in net["gates"])
    gate_area = sum(area_of(list(points)) for points in net["gates"])
    layers = " ".join(f"{layer}:{ratios[name]:.1f}" for name, layer in zip(METAL_RATIOS, METAL_LAYERS)
                      if ratios[name] > 0)
    if metal > METAL_STANDING or via >= VIA_LIMIT:
        verdict = "over"
        over += 1
    elif metal >= METAL_LIMIT:
        verdict = "stands"
        standing += 1
    else:
        fail(f"a net in {net['cell']} at {boxes[0][0]:.2f} {boxes[0][1]:.2f} is listed with ratio {metal:.1f}")
    rows.append((metal, verdict, net["cell"], metal_layer or "-", via, layers, gate_area, boxes,
                 net["multiplicity"]))

rows.sort(key=lambda row: -row[0])
with open(table_path, "w") as table:
    for index, row in enumerate(rows):
        metal, verdict, cell, metal_layer, via, layers, gate_area, boxes, multiplicity = row
        table.write(f"net {index} {verdict} {cell} {metal:.1f} {metal_layer} {via:.2f} {gate_area:.4f} "
                    f"{multiplicity} {layers}\n")
        for x0, y0, x1, y1 in boxes:
            table.write(f"gate {index} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        print(f"antenna {level} {verdict}: net {index} in {cell}, ratio {metal:.1f} from {metal_layer}, "
              f"via ratio {via:.2f}, {len(boxes)} gates of {gate_area:.3f} um2 from {x0:.2f} {y0:.2f} um, {layers}")

for category, cell, points in plain_items:
    x0, y0, x1, y1 = box_of(points)
    print(f"antenna {level} over: {category} in {cell} at {x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f} um")
over += len(plain_items)

summary = (f"{len(nets)} nets at a ratio of {METAL_LIMIT:.0f} or more, {standing} of them up to "
           f"{METAL_STANDING:.0f}, {over} over the limits")
if over:
    print(f"ANTENNA {level} FAIL: {summary}")
    sys.exit(1)
print(f"ANTENNA {level} PASS: {summary}")
