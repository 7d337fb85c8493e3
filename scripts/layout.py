import gzip
import os
import re
import subprocess


class CheckError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain(name):
    return name.replace("\\", "")


def statements(handle):
    # A statement ends at the next ';', which no name in the flow's DEF holds.
    buffer = []
    for line in handle:
        if ";" not in line:
            buffer.append(line)
            continue
        parts = line.split(";")
        for part in parts[:-1]:
            buffer.append(part)
            yield " ".join(buffer).split()
            buffer = []
        buffer.append(parts[-1])


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}            # name -> list of (layer, x1, y1, x2, y2)
        self.pin_use = {}
        self.pin_direction = {}


class Lef:
    def __init__(self):
        self.macros = {}
        self.layer_width = {}     # routing layer -> default width, um
        self.layer_order = []
        self.vias = {}            # via -> list of (layer, x1, y1, x2, y2) in um

    def read(self, path):
        with open_text(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split() != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif words[0] == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[0] == "MACRO":
                index = self._macro(lines, index, words[1])

    def _layer(self, lines, index, name):
        routing = False
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif words and words[0] == "WIDTH" and routing and name not in self.layer_width:
                self.layer_width[name] = float(words[1])
        self.layer_order.append(name)
        return index

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                shapes.append((layer, *map(float, words[1:5])))
        self.vias[name] = shapes
        return index

    def _macro(self, lines, index, name):
        macro = Macro(name)
        self.macros[name] = macro
        pin = None
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                break
            if words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = []
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and pin is not None:
                macro.pin_use[pin] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pin_direction[pin] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer:
                macro.pins[pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "OBS":
                pin = None
        return index


def platform_lef(platform_dir):
    lef = Lef()
    base = os.path.join(platform_dir, "lef")
    lef.read(os.path.join(base, "asap7_tech_1x_201209.lef"))
    for flavour in ("L", "SL", "R"):
        lef.read(os.path.join(base, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    lef.read(os.path.join(base, "fakeram_256x64.lef"))
    return lef


# DEF

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = ""
        self.use = "SIGNAL"
        self.direction = ""
        self.shapes = []          # (layer, x1, y1, x2, y2), relative
        self.places = []          # (x, y, orient)


class Net:
    __slots__ = ("name", "use", "connections", "shapes", "special", "rule")

    def __init__(self, name, special):
        self.name = name
        self.use = "SIGNAL"
        self.connections = []     # (instance or PIN, pin)
        self.shapes = []          # (layer, x1, y1, x2, y2, kind), dbu
        self.special = special
        self.rule = None


ROW_HEIGHT_UM = 0.27               # one ASAP7 row
ORIENT_SWAP = {"N": False, "S": False, "FN": False, "FS": False,
               "W": True, "E": True, "FW": True, "FE": True}


class Def:
    def __init__(self, path, lef, read_routes=True):
        self.path = path
        self.lef = lef
        self.units = 1000
        self.die = None
        self.rows = []            # (name, x, y, orient, count, step)
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_nets = {}
        self.vias = {}            # DEF via -> list of (layer, x1, y1, x2, y2) in dbu
        self.ndr_width = {}       # (rule, layer) -> width dbu
        self.read_routes = read_routes
        self._read()

    def um(self, value):
        return value / self.units

    def _read(self):
        section = None
        with open_text(self.path) as handle:
            for words in statements(handle):
                if not words:
                    continue
                head = words[0]
                if head == "END" and len(words) >= 2:
                    section = None
                    # an END closes a section and may run into the next statement
                    words = words[2:]
                    if not words:
                        continue
                    head = words[0]
                if section is None:
                    if head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS",
                                "NONDEFAULTRULES"):
                        section = head
                        continue
                    if head == "UNITS":
                        self.units = int(words[3])
                    elif head == "DIEAREA":
                        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif head == "ROW":
                        self.rows.append((words[1], int(words[3]), int(words[4]), words[5],
                                          int(words[7]), int(words[11])))
                    continue
                if head != "-":
                    if head.startswith("-") and len(head) > 1:
                        words = ["-", head[1:]] + words[1:]
                    else:
                        raise CheckError(f"{self.path}: unread statement in {section}: {' '.join(words[:8])}")
                if section == "COMPONENTS":
                    self._component(words)
                elif section == "PINS":
                    self._pin(words)
                elif section == "BLOCKAGES":
                    self._blockage(words)
                elif section == "NETS":
                    self._net(words, False)
                elif section == "SPECIALNETS":
                    self._net(words, True)
                elif section == "VIAS":
                    self._def_via(words)
                elif section == "NONDEFAULTRULES":
                    self._ndr(words)
        if self.die is None:
            raise CheckError(f"{self.path}: no DIEAREA")

    def _component(self, words):
        item = Component()
        item.name = plain(words[1])
        item.master = words[2]
        item.status = None
        item.x = item.y = None
        item.orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                item.status = word
                item.x = int(words[index + 2])
                item.y = int(words[index + 3])
                item.orient = words[index + 5]
            elif word == "UNPLACED":
                item.status = word
        self.components[item.name] = item

    def _pin(self, words):
        pin = Pin(plain(words[1]))
        index = 2
        layer = None
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = plain(words[index + 1])
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(w) for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)][:4]
                pin.shapes.append((layer, *numbers))
            elif word in ("PLACED", "FIXED", "COVER", "FIRM"):
                pin.places.append((int(words[index + 2]), int(words[index + 3]), words[index + 5]))
            index += 1
        self.pins[pin.name] = pin

    def _blockage(self, words):
        kind = words[2]
        layer = words[3] if kind == "LAYER" else "PLACEMENT"
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        for start in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[start:start + 4]
            self.blockages.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def _def_via(self, words):
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            cut = [int(v) for v in words[words.index("CUTSIZE") + 1:][:2]]
            spacing = [int(v) for v in words[words.index("CUTSPACING") + 1:][:2]]
            enclosure = [int(v) for v in words[words.index("ENCLOSURE") + 1:][:4]]
            layers = words[words.index("LAYERS") + 1:][:3]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                rows, columns = (int(v) for v in words[words.index("ROWCOL") + 1:][:2])
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            shapes.append((layers[1], -width // 2, -height // 2, width // 2, height // 2))
            shapes.append((layers[0], -width // 2 - enclosure[0], -height // 2 - enclosure[1],
                           width // 2 + enclosure[0], height // 2 + enclosure[1]))
            shapes.append((layers[2], -width // 2 - enclosure[2], -height // 2 - enclosure[3],
                           width // 2 + enclosure[2], height // 2 + enclosure[3]))
        else:
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON"):
                    layer = words[index + 1]
                    numbers = []
                    for value in words[index + 2:]:
                        if value in ("+", "RECT", "POLYGON"):
                            break
                        if re.fullmatch(r"-?\d+", value):
                            numbers.append(int(value))
                    xs, ys = numbers[0::2], numbers[1::2]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        self.vias[name] = shapes

    def _ndr(self, words):
        name = words[1]
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                self.ndr_width[(name, words[index + 1])] = int(words[index + 3])

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            scale = self.units
            return [(layer, round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
                    for layer, x1, y1, x2, y2 in self.lef.vias[name]]
        raise CheckError(f"{self.path}: via {name} is defined neither in the DEF nor in the LEF")

    def _net(self, words, special):
        net = Net(plain(words[1]), special)
        index = 2
        while index < len(words) and words[index] == "(":
            net.connections.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        while index < len(words):
            word = words[index]
            if word == "USE":
                net.use = words[index + 1]
            elif word == "NONDEFAULTRULE":
                net.rule = words[index + 1]
            elif word in ("RECT", "POLYGON") and special and words[index - 1] == "+" and self.read_routes:
                layer = words[index + 1]
                numbers = []
                for value in words[index + 2:]:
                    if value == "+":
                        break
                    if re.fullmatch(r"-?\d+", value):
                        numbers.append(int(value))
                xs, ys = numbers[0::2], numbers[1::2]
                net.shapes.append((layer, min(xs), min(ys), max(xs), max(ys), "RECT"))
            elif word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "SHIELD") and self.read_routes:
                index = self._route(words, index + 1, net)
                continue
            index += 1
        (self.special_nets if special else self.nets)[net.name] = net

    def _route(self, words, index, net):
        if words[index - 1] == "SHIELD":
            index += 1
        layer = words[index]
        index += 1
        width = None
        if net.special and re.fullmatch(r"\d+", words[index]):
            width = int(words[index])
            index += 1
        if width is None:
            if net.rule and (net.rule, layer) in self.ndr_width:
                width = self.ndr_width[(net.rule, layer)]
            else:
                width = round(self.lef.layer_width.get(layer, 0.0) * self.units)
        kind = "WIRE"
        points = []
        last = [0, 0]
        count = len(words)
        while index < count:
            word = words[index]
            if word == "NEW":
                break
            if word == "+":
                following = words[index + 1]
                if following == "SHAPE":
                    kind = words[index + 2]
                elif following not in ("MASK", "STYLE"):
                    break
                index += 3
                continue
            if word in ("TAPER", "VIRTUAL"):
                index += 1
                if word == "VIRTUAL":
                    index += 4
                continue
            if word == "TAPERRULE" or word == "MASK":
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                # A regular wire ends half its width past each point, a special wire at the point, unless the
                # point gives its own extension.
                extension = int(values[2]) if len(values) > 2 and re.fullmatch(r"\d+", values[2]) else None
                points.append((x, y, extension))
                last = [x, y]
                index = close + 1
                continue
            if word == "RECT":
                x1, y1, x2, y2 = (int(v) for v in words[index + 2:index + 6])
                x, y = last
                net.shapes.append((layer, x + x1, y + y1, x + x2, y + y2, kind))
                index += 7
                continue
            if word in ORIENT_SWAP:
                index += 1
                continue
            if re.fullmatch(r"[A-Za-z_][\w\-.]*", word):
                x, y = last
                for via_layer, x1, y1, x2, y2 in self.via_shapes(word):
                    net.shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2, "VIA"))
                index += 1
                continue
            raise CheckError(f"{self.path}: unread route word '{word}' in net {net.name}")
        half = width // 2
        default = 0 if net.special else half
        for (x1, y1, end1), (x2, y2, end2) in zip(points, points[1:]):
            end1 = default if end1 is None else end1
            end2 = default if end2 is None else end2
            if (x1, y1) == (x2, y2):
                net.shapes.append((layer, x1 - half, y1 - half, x1 + half, y1 + half, kind))
            elif y1 == y2:
                (low, low_end), (high, high_end) = sorted([(x1, end1), (x2, end2)])
                net.shapes.append((layer, low - low_end, y1 - half, high + high_end, y1 + half, kind))
            else:
                (low, low_end), (high, high_end) = sorted([(y1, end1), (y2, end2)])
                net.shapes.append((layer, x1 - half, low - low_end, x1 + half, high + high_end, kind))
        return index

    # GEOMETRY

    def cell_box(self, item):
        macro = self.lef.macros.get(item.master)
        if macro is None:
            raise CheckError(f"{self.path}: no LEF for cell {item.master}")
        width = round(macro.width * self.units)
        height = round(macro.height * self.units)
        if ORIENT_SWAP[item.orient]:
            width, height = height, width
        return (item.x, item.y, item.x + width, item.y + height)

    def core_box(self):
        xs1, ys1, xs2, ys2 = [], [], [], []
        for name, x, y, orient, count, step in self.rows:
            xs1.append(x)
            ys1.append(y)
            xs2.append(x + count * step)
            ys2.append(y + round(ROW_HEIGHT_UM * self.units))
        if not xs1:
            raise CheckError(f"{self.path}: no rows")
        return (min(xs1), min(ys1), max(xs2), max(ys2))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# SETTINGS

def tcl_settings(*paths):
    # Each variable comes back as its words, so a list setting may span lines.
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += "foreach name [lsort [info globals]] {if {[array exists $name]} continue; puts \"$name=[join [set $name] { }]\"}\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not read {', '.join(paths)}: {error}")
    if result.returncode != 0:
        raise CheckError(f"tclsh could not read {', '.join(paths)}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.split()
    return values


# MANHATTAN DISTANCE

def worst_distance(rows, points, keepouts=()):
    # The largest distance from a site centre of the rows to the nearest point, and where it lies
    worst = (-1, None)
    if not points:
        return worst
    for name, x, y, orient, count, step in rows:
        centre_y = y + round(ROW_HEIGHT_UM * 1000) // 2
        pieces = [(x + step // 2, x + step // 2 + (count - 1) * step)]
        for box in keepouts:
            if box[1] <= centre_y < box[3]:
                pieces = [part for low, high in pieces for part in
                          ((low, min(high, box[0] - 1)), (max(low, box[2]), high)) if part[0] <= part[1]]
        near = sorted((px, abs(centre_y - py)) for px, py in points)
        count_near = len(near)
        # forward[k]: best c - px up to point k; backward[k]: best c + px from point k on
        forward, best = [], None
        for px, cost in near:
            best = cost - px if best is None else min(best, cost - px)
            forward.append(best)
        backward, best = [0] * count_near, None
        for index in range(count_near - 1, -1, -1):
            px, cost = near[index]
            best = cost + px if best is None else min(best, cost + px)
            backward[index] = best
        edges = [px for px, _ in near]
        for low, high in pieces:
            for segment in range(-1, count_near):
                start = edges[segment] if segment >= 0 else low
                end = edges[segment + 1] if segment + 1 < count_near else high
                a, b = max(low, start), min(high, end)
                if a > b:
                    continue
                if segment < 0:
                    at, value = a, backward[0] - a
                elif segment + 1 >= count_near:
                    at, value = b, forward[segment] + b
                else:
                    at = min(max((backward[segment + 1] - forward[segment]) / 2, a), b)
                    value = min(forward[segment] + at, backward[segment + 1] - at)
                if value > worst[0]:
                    worst = (value, (at, centre_y))
    return worst
