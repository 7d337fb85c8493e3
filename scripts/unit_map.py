import argparse
import collections
import math
import re
import struct
import sys
import types
import zlib

import layout
from layout import CheckError, plain

BIN = 10.0                        # um, histogram and marker bands
MARKER_MIN = 4                    # pixels
RATIO_RANGE = (0.9, 1.3)          # usage over capacity at the two ends of the marker colours
PHYSICAL = re.compile(r"(TAP|PHY_EDGE|FILLER|DECAP)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\b(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
MARKER = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
NUMBER = re.compile(r"-?\d+")

# UNITS AND COLOURS
UNIT_RULES = [
    (r"u_dsp\.u_capture\.g_pair\[\d\]\.u_training\.", "lock search"),
    (r"u_dsp\.u_capture|u_dsp\.pair\[\d\]\.(u_)?capture_", "capture"),
    (r"u_dsp\.pair\[(\d)\]\.u_slice[01]\.", "pair{} slices"),
    (r"u_dsp\.pair\[(\d)\]\.", "pair{} replica"),
    (r"u_dsp\.|u_renorm\.|u_command\.", "sequencer"),
    (r"u_packet_|u_inbound_fifo\.|u_outbound_fifo\.|u_mgmt_link\.|u_\w+_reset\.", "packets"),
]
BUFFER_RULES = [
    (r"clkbuf_|sram_clock_tap_", "clock buffers"),
    (r"hold\d", "hold buffers"),
    (r"(rebuffer|input|output|load_slew|remap|split|wire|scan_out_buffer_)\d", "repair buffers"),
]
PAIR_HUES = [((30, 90, 220), (120, 170, 255)), ((25, 145, 50), (130, 220, 120)),
             ((215, 115, 10), (255, 190, 110)), ((135, 55, 190), (205, 150, 245))]
COLOURS = {"capture": (225, 45, 45), "lock search": (255, 140, 160)}
for pair, (slices, replica) in enumerate(PAIR_HUES):
    COLOURS.update({f"pair{pair} slices": slices, f"pair{pair} replica": replica})
COLOURS.update({"sequencer": (235, 225, 50), "packets": (20, 200, 200), "clock buffers": (255, 255, 255),
                "hold buffers": (255, 0, 255), "repair buffers": (165, 165, 165), "other": (90, 90, 90)})
BACKGROUND, OUTLINE, CORE_LINE, KEEPOUT_LINE = (18, 18, 24), (235, 235, 235), (110, 110, 110), (255, 90, 90)
SPARE, SPARE_ISLAND = (170, 255, 0), re.compile(r"spare_i(\d+)_")
HORIZONTAL, VERTICAL = ((255, 235, 80), (255, 40, 0)), ((90, 230, 255), (40, 60, 255))  # low and high ends

# 3 x 5 glyphs, one octal digit a row
FONT = dict(item.split(":") for item in (
    "A:25755 B:65656 C:34443 D:65556 E:74647 F:74644 G:34553 H:55755 I:72227 J:11152 K:55655 "
    "L:44447 M:57755 N:65555 O:25552 P:65644 Q:25563 R:65655 S:34216 T:72222 U:55557 V:55552 "
    "W:55775 X:55255 Y:55222 Z:71247 0:75557 1:26227 2:61247 3:61216 4:55711 5:74616 6:34652 "
    "7:71222 8:25252 9:25316 .:00002 -:00700 /:11244").split())


def unit_of(name):
    for pattern, unit in UNIT_RULES:
        found = re.match(pattern, name)
        if found:
            return unit.format(*found.groups())
    return None


def buffer_of(name):
    return next((kind for pattern, kind in BUFFER_RULES if re.match(pattern, name)), None)


def microns(words, units):
    return tuple(int(word) / units for word in words if NUMBER.fullmatch(word))


def blend(colour, other, share):
    return tuple(round(a + (b - a) * share) for a, b in zip(colour, other))


# INPUTS
def read_def(path):
    design = types.SimpleNamespace(units=1000, die=None, rows=[], cells={}, nets=[], keepouts=[])
    section, collecting = None, False
    with layout.open_text(path) as handle:
        for line in handle:
            # The routed DEF's wiring is most of its lines, so they are dropped before a split.
            stripped = line.lstrip()
            if section == "NETS" and not collecting and not stripped.startswith(("-", "END")):
                continue
            words = stripped.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is None and (head == "PROPERTYDEFINITIONS" or len(words) == 3 and words[1].isdigit()):
                section = head
            elif section == "COMPONENTS":
                found = PLACED.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    design.cells[plain(name)] = (master, int(x) / design.units, int(y) / design.units, orient)
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                design.keepouts.append(microns(words, design.units)[:4])
            elif section == "NETS":
                if head == "-":
                    connections = []
                    design.nets.append(connections)
                    words = words[2:]
                index = 0
                while index + 3 < len(words) and words[index] == "(":
                    connections.append((plain(words[index + 1]), plain(words[index + 2])))
                    index += 4
                collecting = index == len(words)
            elif section is not None:
                continue
            elif head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                design.die = microns(words, design.units)[:4]
            elif head == "ROW":
                x, y = microns(words[3:5], design.units)
                design.rows.append((x, y, x + int(words[7]) * int(words[11]) / design.units))
    if design.die is None:
        raise CheckError(f"{path}: no DIEAREA")
    return design


def read_markers(path):
    with layout.open_text(path) as handle:
        return [(found.group(1), int(found.group(3)) / max(int(found.group(2)), 1),
                 tuple(map(float, found.group(4, 5, 6, 7)))) for found in MARKER.finditer(handle.read())]


# UNIT PROPAGATION
def settle(free, neighbours, derived):
    waiting = {name: {other for other in neighbours[name] if other in free and other != name} for name in free}
    behind = collections.defaultdict(list)
    for name, others in waiting.items():
        for other in others:
            behind[other].append(name)
    order = [name for name, others in waiting.items() if not others]
    for name in order:
        for other in behind[name]:
            waiting[other].discard(name)
            if not waiting[other]:
                order.append(other)

    # Cells on a combinational loop are never ready; they settle last on what their neighbours have.
    for name in order + [name for name, others in waiting.items() if others]:
        votes = collections.Counter(derived[other] for other in neighbours[name] if derived[other])
        derived[name] = votes.most_common(1)[0][0] if votes else None


def assign_units(design, lef):
    derived = {name: unit_of(name) for name in design.cells}
    macros = {name: lef.macros[master] for name, (master, *_) in design.cells.items()}
    registers = {name for name, macro in macros.items()
                 if macro.kind.startswith("BLOCK") or "CLOCK" in macro.pin_use.values() or "CLK" in macro.pins}

    # Clock and scan enable pins would pull whole trees into one unit, so only data pins vote.
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for connections in design.nets:
        ends = [(name, pin, macros[name]) for name, pin in connections if name in macros]
        sources = [name for name, pin, macro in ends if macro.pin_direction.get(pin) == "OUTPUT"]
        sinks = [name for name, pin, macro in ends if macro.pin_direction.get(pin) != "OUTPUT" and not (
                 name in registers and (macro.pin_use.get(pin) == "CLOCK" or pin in ("CLK", "clk", "SE")))]
        for source in sources:
            loads[source] += sinks
            for sink in sinks:
                drivers[sink].append(source)

    # Backwards from the registers first, then forwards from the drivers for what reached none.
    for neighbours in (loads, drivers):
        settle(dict.fromkeys(name for name in design.cells if derived[name] is None and name not in registers),
               neighbours, derived)
    return derived, registers


# PICTURE
class Canvas:
    def __init__(self, die, scale, legend_rows):
        self.left, self.bottom, self.right, self.top = die
        self.scale = scale
        self.width = math.ceil((self.right - self.left) * scale) + 1
        self.plot_height = math.ceil((self.top - self.bottom) * scale) + 1
        self.height = self.plot_height + 8 + 16 * legend_rows
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def fill(self, box, colour):
        # A pixel takes the colour of the cell over its centre, so cells narrower than a pixel still show
        # their true density.
        self.block(*self.pixel_box(box, 0), colour)

    def block(self, column1, row1, column2, row2, colour):
        for row in range(max(row1, 0), min(row2, self.height)):
            start = 3 * (row * self.width + max(column1, 0))
            count = min(column2, self.width) - max(column1, 0)
            if count > 0:
                self.pixels[start:start + 3 * count] = bytes(colour) * count

    def pixel_box(self, box, minimum=1):
        x1, x2 = ((value - self.left) * self.scale for value in (box[0], box[2]))
        y1, y2 = ((self.top - value) * self.scale for value in (box[3], box[1]))
        grow_x, grow_y = max(0.0, minimum - (x2 - x1)) / 2, max(0.0, minimum - (y2 - y1)) / 2
        return (round(x1 - grow_x), round(y1 - grow_y), round(x2 + grow_x), round(y2 + grow_y))

    def outline(self, box, colour, dash=None):
        column1, row1, column2, row2 = self.pixel_box(box)
        column2, row2 = min(column2, self.width - 1), min(row2, self.plot_height - 1)
        dash = dash or self.width + self.height
        for start in range(column1, column2 + 1, 2 * dash):
            for row in (row1, row2):
                self.block(start, row, min(start + dash, column2 + 1), row + 1, colour)
        for start in range(row1, row2 + 1, 2 * dash):
            for column in (column1, column2):
                self.block(column, start, column + 1, min(start + dash, row2 + 1), colour)

    def text(self, column, row, words, colour, size=2):
        for character in words.upper():
            for line, digit in enumerate(FONT.get(character, "00000")):
                for bit in range(3):
                    if int(digit, 8) & (4 >> bit):
                        left, top = column + bit * size, row + line * size
                        self.block(left, top, left + size, top + size, colour)
            column += 4 * size
        return column

    def legend(self, entries):
        column, row = 6, self.plot_height + 6
        for label, colours in entries:
            if column + 12 * len(colours) + 8 * len(label) + 20 > self.width:
                column, row = 6, row + 16
            for colour in colours:
                self.block(column, row, column + 10, row + 10, colour)
                column += 12
            column = self.text(column + 2, row, label, OUTLINE) + 14

    def write(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + self.pixels[row * stride:(row + 1) * stride] for row in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
                handle.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))


def draw(path, scale, layout_view, cell_shade, markers=()):
    die, core, keepouts, boxes, drawn, srams = layout_view
    canvas = Canvas(die, scale, 2 if markers else 3)
    for name, box in boxes.items():
        shade = (0.85 if markers else 0.6) if name in srams else cell_shade
        canvas.fill(box, blend(COLOURS[drawn[name]], BACKGROUND, shade))

    # FRAME
    canvas.outline(core, CORE_LINE, dash=3)
    for box in keepouts:
        canvas.outline(box, KEEPOUT_LINE, dash=4)
    for name in srams:
        canvas.outline(boxes[name], OUTLINE)
    canvas.outline(die, OUTLINE)

    # MARKERS
    low, high = RATIO_RANGE
    for direction, ratio, box in sorted(markers, key=lambda marker: marker[1]):
        ends = HORIZONTAL if direction == "Horizontal" else VERTICAL
        canvas.block(*canvas.pixel_box(box, MARKER_MIN), blend(*ends, min(max((ratio - low) / (high - low), 0.0), 1.0)))
    if markers:
        canvas.legend([("horizontal", [blend(*HORIZONTAL, step / 4) for step in range(5)]),
                       ("vertical", [blend(*VERTICAL, step / 4) for step in range(5)]),
                       (f"usage/capacity {low} to {high}", [])])
    else:
        canvas.legend([(label, [colour]) for label, colour in COLOURS.items()] + [("keep-out", [KEEPOUT_LINE])])
    canvas.write(path)


def draw_spares(path, scale, layout_view):
    # The placement dimmed, with every spare cell and an outline round each island at full strength.
    die, core, keepouts, boxes, drawn, srams = layout_view
    canvas = Canvas(die, scale, 1)
    islands = collections.defaultdict(list)
    for name, box in boxes.items():
        found = SPARE_ISLAND.match(name)
        if found:
            islands[found.group(1)].append(box)
        else:
            canvas.fill(box, blend(COLOURS[drawn[name]], BACKGROUND, 0.85 if name in srams else 0.75))
    canvas.outline(core, CORE_LINE, dash=3)
    for box in keepouts:
        canvas.outline(box, KEEPOUT_LINE, dash=4)
    for name in srams:
        canvas.outline(boxes[name], OUTLINE)
    canvas.outline(die, OUTLINE)
    for cells in islands.values():
        frame = (min(b[0] for b in cells) - 0.5, min(b[1] for b in cells) - 0.5,
                 max(b[2] for b in cells) + 0.5, max(b[3] for b in cells) + 0.5)
        canvas.outline(frame, SPARE)
        for box in cells:
            canvas.block(*canvas.pixel_box(box, 2), SPARE)
    canvas.legend([(f"spare cells, {len(islands)} islands", [SPARE]), ("keep-out", [KEEPOUT_LINE])])
    canvas.write(path)
    return len(islands), sum(len(cells) for cells in islands.values())


# SUMMARY
def bands(low, high):
    starts = [low + step * BIN for step in range(math.ceil((high - low) / BIN))]
    return [(start, min(start + BIN, high)) for start in starts]


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def print_units(boxes, drawn, registers, units):
    print(f"\n{'unit':16s} {'cells':>6s} {'regs':>6s} {'bufs':>5s} {'area um2':>9s}  "
          f"{'box x1, y1 to x2, y2 um':>27s}  {'centroid um':>13s}")
    buffered = collections.Counter(units[name] for name in boxes
                                   if buffer_of(name) in ("hold buffers", "repair buffers"))
    for label in COLOURS:
        members = [name for name in boxes if drawn[name] == label]
        if not members:
            continue
        areas = [(boxes[n][2] - boxes[n][0]) * (boxes[n][3] - boxes[n][1]) for n in members]
        total = sum(areas)
        centre = [sum(a * (boxes[n][side] + boxes[n][side + 2]) / 2 for n, a in zip(members, areas)) / total
                  for side in (0, 1)]
        box = [function(boxes[n][side] for n in members) for side, function in enumerate((min, min, max, max))]
        print(f"{label:16s} {len(members):6d} {len(registers.intersection(members)):6d} {buffered[label]:5d} "
              f"{total:9.1f}  {box[0]:6.1f}, {box[1]:5.1f} to {box[2]:5.1f}, {box[3]:5.1f}  "
              f"({centre[0]:5.1f}, {centre[1]:5.1f})")
    print("bufs are the hold and repair buffers whose loads lie in the unit; they keep their own colour")


def print_histograms(core, boxes, blocked):
    for index, axis in enumerate("xy"):
        print(f"\ncell area by {axis} over the core in {BIN:.0f} um bins, density over the area free of macros")
        print(f"{axis + ' um':>13s} {'area um2':>9s} {'density':>8s}")
        for start, end in bands(core[index], core[index + 2]):
            strip = (start, core[1], end, core[3]) if axis == "x" else (core[0], start, core[2], end)
            free = overlap_area(strip, core) - sum(overlap_area(strip, box) for box in blocked)
            area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes if start <= (b[index] + b[index + 2]) / 2 < end)
            density = 100.0 * area / free if free > 0 else 0.0
            print(f"{start:6.1f}-{end:6.1f} {area:9.1f} {density:7.1f}% {'#' * round(density / 2)}")


def print_markers(path, markers, die):
    horizontal = sum(1 for marker in markers if marker[0] == "Horizontal")
    worst = max((ratio for _, ratio, _ in markers), default=0.0)
    print(f"\ncongestion markers in {path}: {len(markers)}, {horizontal} horizontal and "
          f"{len(markers) - horizontal} vertical, usage over capacity at most {worst:.2f}")
    for index, axis in enumerate("xy"):
        print(f"{axis + ' um':>13s} {'horiz':>6s} {'vert':>5s}")
        for start, end in bands(die[index], die[index + 2]):
            counts = collections.Counter(direction for direction, _, box in markers
                                         if start <= (box[index] + box[index + 2]) / 2 < end)
            if counts:
                print(f"{start:6.1f}-{end:6.1f} {counts['Horizontal']:6d} {counts['Vertical']:5d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png")
    parser.add_argument("--congestion", nargs="*", default=[])
    parser.add_argument("--congestion-png")
    parser.add_argument("--spares-png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    options = parser.parse_args()

    try:
        lef = layout.Lef()
        for path in options.lef:
            lef.read(path)
        design = read_def(options.def_file)
        missing = {master for master, *_ in design.cells.values()} - set(lef.macros)
        if missing:
            raise CheckError(f"no LEF for {', '.join(sorted(missing)[:5])}")
        markers = [(path, read_markers(path)) for path in options.congestion]
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"unit-map: could not run: {error}")
        return 1

    # CELL BOXES
    die, keepouts = design.die, design.keepouts
    design.cells = {name: cell for name, cell in design.cells.items()
                    if not PHYSICAL.match(name) and not PHYSICAL.match(cell[0])}
    boxes, srams = {}, set()
    for name, (master, x, y, orient) in design.cells.items():
        macro = lef.macros[master]
        width, height = (macro.height, macro.width) if orient in ("E", "W", "FE", "FW") else (macro.width, macro.height)
        boxes[name] = (x, y, x + width, y + height)
        if macro.kind.startswith("BLOCK"):
            srams.add(name)
    core = die
    if design.rows:
        row_height = min(macro.height for macro in lef.macros.values() if macro.kind == "CORE" and macro.height)
        core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)

    units, registers = assign_units(design, lef)
    drawn = {name: buffer_of(name) or units[name] or "other" for name in design.cells}
    view = (die, core, keepouts, boxes, drawn, srams)
    if options.png:
        draw(options.png, options.scale, view, 0.0)
    if options.congestion_png:
        draw(options.congestion_png, options.scale, view, 0.72, [m for _, found in markers for m in found])
    if options.spares_png:
        islands, spares = draw_spares(options.spares_png, options.scale, view)
        print(f"{options.spares_png}: {spares} spare cells in {islands} islands")

    print(f"{options.def_file}: {len(design.cells)} cells without fill, tap and decap, {len(srams)} SRAMs, "
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {', '.join(f'{v:.2f}' for v in core)} um")
    cells = {name: box for name, box in boxes.items() if name not in srams}
    print_units(cells, drawn, registers, units)
    print_histograms(core, cells.values(), [boxes[name] for name in srams] + keepouts)
    for path, found in markers:
        print_markers(path, found, die)
    return 0


if __name__ == "__main__":
    sys.exit(main())
