"""Reads a LEF abstract back and holds its pins, layers and obstructions to the floorplan."""
import re
import sys

level, lef_path, tech_path, netlist_path, top_layer, supply_layers = sys.argv[1:7]
supply_layers = supply_layers.split()
failures = 0


def result(item, ok, text):
    global failures
    print(f"{'pass' if ok else 'FAIL':5s} {level:5s} {item:14s} {text}")
    if not ok:
        failures += 1


def finish():
    print(f"HANDOFF LEF {'FAIL' if failures else 'PASS'} {level}")
    sys.exit(1 if failures else 0)


# TECHNOLOGY
tech = open(tech_path).read()
directions = {}
order = []
for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", tech, re.S | re.M):
    if re.search(r"TYPE ROUTING", body):
        order.append(name)
        found = re.search(r"DIRECTION (\w+)", body)
        directions[name] = found.group(1) if found else ""
if top_layer not in order:
    result("technology", False, f"no routing layer {top_layer} in {tech_path}")
    finish()
allowed = order[: order.index(top_layer) + 1]

# ABSTRACT
try:
    text = open(lef_path).read()
except OSError as error:
    result("abstract", False, str(error))
    finish()
design = {"lane": "hawfinch_lane", "top": "hawfinch"}[level]
macro = re.search(rf"^MACRO {design}\n(.*?)^END {design}", text, re.S | re.M)
if not macro:
    result("macro", False, f"no MACRO {design} in {lef_path}")
    finish()
body = macro.group(1)
size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
width, height = float(size.group(1)), float(size.group(2))
result("macro", "CLASS BLOCK" in body, f"{design}, {width} x {height} um")

pins = {}
uses = {}
for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
    use = re.search(r"USE (\w+)", pin)
    uses[name] = use.group(1) if use else "SIGNAL"
    shapes = []
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin):
        for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects):
            shapes.append((layer, *map(float, rect)))
    pins[name] = shapes

# PORTS
# Every bit of the netlist's module ports must be a pin, and every pin a port
# or a supply.
netlist = open(netlist_path).read()
module = re.search(rf"module {design} \((.*?)\);(.*?)\n\s*\n", netlist, re.S)
ports = set()
for direction, low_high, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", module.group(2), re.M):
    if low_high:
        high, low = map(int, re.findall(r"\d+", low_high))
        ports.update(f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
    else:
        ports.add(name)
signals = {name for name, use in uses.items() if use not in ("POWER", "GROUND")}
missing = sorted(ports - signals)
extra = sorted(signals - ports)
result("ports", not missing and not extra, f"{len(signals)} signal pins for {len(ports)} port bits, missing {missing[:4]}, extra {extra[:4]}")
result("empty_pins", all(pins[name] for name in signals), f"{sum(1 for name in signals if not pins[name])} pins without a shape")

# SIDES
# The floorplan's pin rules: the edge, the part of it that a pin must lie
# in, in um from its west or south end, and the layer where the floorplan
# names one. The lane's spans are given to the pin pitch, so they are held
# to half of it.
pitch = 0.288
if level == "top":
    def share(low, high, side):
        length = width if side in ("north", "south") else height
        return (low * length, high * length)
    rules = [(r"cfr\d_", "north", share(0, 1, "north"), None), (r"dac\d_", "south", share(0, 1, "south"), None),
             (r"obs_", "east", share(0, 1, "east"), None), (r"(sts_|rate_ack)", "west", share(0, 1, "west"), None),
             (r"(clk_|scan_clk|rst_n|adp_rst_n|rate_sel|mute)", "south", share(1 / 3, 2 / 3, "south"), None),
             (r"", "south", share(0, 1, "south"), None)]
    margin = 0.001
else:
    rules = [(r"in_", "north", (0.1 * width, 0.9 * width), "M5"), (r"clk$", "south", (width / 2, width / 2), "M5"),
             (r"(out_|nbr_)", "south", (14.5, 33.2), "M5"), (r"(rst_n|cfg_|mute|scan_)", "south", (33.8, 49.3), "M5"),
             (r"left_", "west", (1.0, 10.5), "M4"), (r"right_", "east", (1.0, 10.5), "M4")]
    margin = pitch / 2


def edge(shape):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    return "inside", 0.0


wrong_side = []
wrong_layer = []
unruled = []
for name in sorted(signals):
    rule = next((rule for rule in rules if re.match(rule[0], name)), None)
    if rule is None:
        unruled.append(name)
        continue
    pattern, side, span, wanted = rule
    for shape in pins[name]:
        found, along = edge(shape)
        if found != side or not span[0] - margin <= along <= span[1] + margin:
            wrong_side.append(f"{name}:{found}:{along:.3f}")
            break
    for shape in pins[name]:
        layer = shape[0]
        across = "VERTICAL" if side in ("north", "south") else "HORIZONTAL"
        if layer not in allowed or directions.get(layer) != across or wanted not in (None, layer):
            wrong_layer.append(f"{name}:{layer}")
            break
wrong_side += [f"{name}:no rule" for name in unruled]
result("pin_sides", not wrong_side, f"{len(wrong_side)} pins off their side or span {wrong_side[:4]}")
result("pin_layers", not wrong_layer, f"{len(wrong_layer)} pins above {top_layer} or on a layer that does not leave their edge {wrong_layer[:4]}")

# PATH ORDER
if level == "top":
    for group in ("cfr", "dac"):
        centres = []
        for path in range(4):
            xs = [(shape[1] + shape[3]) / 2 for name in signals if name.startswith(f"{group}{path}_") for shape in pins[name]]
            centres.append(sum(xs) / len(xs) if xs else -1.0)
        result(f"{group}_order", all(x >= 0 for x in centres) and centres == sorted(centres),
               f"mean x of paths 0 to 3: {', '.join(f'{x:.1f}' for x in centres)} um")

    # Each lane's scan pins stand below it, which the span of its cfr pins
    # marks, and the top's own chains in the centre third.
    def xs(prefix, bits=None):
        return [(shape[1] + shape[3]) / 2 for name in signals for shape in pins[name]
                if re.match(prefix, name) and (bits is None or int(re.search(r"\[(\d+)\]", name).group(1)) in bits)]
    misplaced = []
    for path in range(4):
        lane = xs(rf"cfr{path}_")
        for x in xs(r"scan_(in|out)\[", range(4 * path, 4 * path + 4)):
            if not lane or not min(lane) <= x <= max(lane):
                misplaced.append(f"lane {path}:{x:.1f}")
    for x in xs(r"scan_(in|out)\[", range(16, 23)):
        if not width / 3 <= x <= 2 * width / 3:
            misplaced.append(f"top:{x:.1f}")
    count = len(xs(r"scan_(in|out)\["))
    result("scan_pins", not misplaced and count == 46,
           f"{count} scan pins, {len(misplaced)} off their lane or the centre {misplaced[:4]}")

# SUPPLIES
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    shapes = pins.get(name, [])
    layers = sorted({shape[0] for shape in shapes})
    covered = all(any(shape[0] == layer for shape in shapes) for layer in supply_layers)
    result(f"supply_{name}", uses.get(name) == use and covered,
           f"USE {uses.get(name)}, {len(shapes)} shapes on {' '.join(layers) or 'no layer'}, wanted on {' '.join(supply_layers)}")

# OBSTRUCTIONS
# Every routing layer up to the level's top one is blocked over the whole
# block, and none above it.
obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
blocked = {}
if obs:
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", obs.group(1)):
        boxes = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects)]
        blocked[layer] = boxes
open_layers = [layer for layer in allowed
               if not any(x0 <= 0.001 and y0 <= 0.001 and x1 >= width - 0.001 and y1 >= height - 0.001
                          for x0, y0, x1, y1 in blocked.get(layer, []))]
high = [layer for layer in blocked if layer in order and layer not in allowed]
result("obstructions", not open_layers and not high,
       f"whole block on {allowed[0]} to {top_layer}, not covered: {open_layers}, above {top_layer}: {high}")
finish()
