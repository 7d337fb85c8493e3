import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import tomllib

import layout
from layout import CheckError, ROW_HEIGHT_UM, overlap

ASPECT = 1.5
FROZEN_DIE = (212.22, 141.48)     # um, the outline frozen with the RTL
UTILIZATION_MAX = 56.0            # percent at the start, three points over the outline's derivation
KEEPOUT = 30.0                    # um, square at the southeast corner
KEEPOUT_LAYERS = {"M6", "V6", "M7"}
CHANNEL_MIN = 15.0
POCKET_MIN = 14.0
HALO_X = 1.08                     # um, rows kept clear beside each SRAM
EDGE_GAP_MAX = 2.16               # um, one block grid between an SRAM and its core edge
ROW_END_REACH = 3.0               # um, from a rail's end to the far side of its first stack
STRAP_CLEARANCE = 0.6             # um, kept between a strap and the keep-out, over M9's wide spacing
STRAP_MAX = 2.0                   # um, longest supply shape on M3 to M7 that is only a stack landing
SUPPLY_RAIL_LAYERS = {"M1", "M2"}
SUPPLY_MESH_LAYERS = {"M8", "M9"}
STRAP_LAYERS = {"M3", "M4", "M5", "M6", "M7"}
SIGNAL_LAYERS = (1, 7)            # signals route on M1 to M7; M8 and M9 carry power
FLOW_ROOT = pathlib.Path(__file__).resolve().parent.parent / "flow"
SRAM_MASTER = "fakeram_256x64"
CORE_CHAINS = 15
CHAIN_SPREAD = 0.05
SYNC_FIRST = "stage1_q"
SYNC_SECOND = "stage2_q"

INTERFACE_EDGES = [
    (r"ffe_sample(\[\d+\])?|ffe_valid(\[\d+\])?|core_clk|core_rst_n", "west"),
    (r"mgmt_(in|out)_\w+(\[\d+\])?|mgmt_clk|mgmt_rst_n", "north"),
    (r"scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]

ODB_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S",
              "R90": "W", "MXR90": "FW", "R270": "E", "MYR90": "FE"}

# side that a west-facing edge turns to under each orientation
WEST_TURNS_TO = {"N": "west", "FS": "west", "FN": "east", "S": "east",
                 "W": "south", "FW": "north", "E": "north", "FE": "south"}


class Report:
    def __init__(self, title):
        self.title = title
        self.failures = []

    def line(self, text):
        print(f"{self.title}: {text}")

    def check(self, passed, text):
        print(f"{self.title}: {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures.append(text)


def transform(shape, x, y, orient):
    x1, y1, x2, y2 = shape
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "S":
        return (x - x2, y - y2, x - x1, y - y1)
    if orient == "FN":
        return (x - x2, y + y1, x - x1, y + y2)
    if orient == "FS":
        return (x + x1, y - y2, x + x2, y - y1)
    if orient == "W":
        return (x - y2, y + x1, x - y1, y + x2)
    if orient == "E":
        return (x + y1, y - x2, x + y2, y - x1)
    if orient == "FW":
        return (x + y1, y + x1, x + y2, y + x2)
    return (x - y2, y - x2, x - y1, y - x1)


# OUTLINE AND UTILIZATION

def check_outline(design, report, die_area_max):
    x1, y1, x2, y2 = design.die
    width, height = design.um(x2 - x1), design.um(y2 - y1)
    report.check(abs(width / height - ASPECT) <= 0.005 * ASPECT,
                 f"die {width:.3f} x {height:.3f} um, aspect {width / height:.4f} (3:2)")
    if die_area_max is None:
        report.check(abs(width - FROZEN_DIE[0]) < 0.001 and abs(height - FROZEN_DIE[1]) < 0.001,
                     f"die {width:.3f} x {height:.3f} um against the frozen {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    else:
        report.check(width * height <= die_area_max,
                     f"die area {width * height:.1f} um2 (at most {die_area_max:.1f} um2 by the limits)")


def derivative_limits(path):
    # The die area goal of a derivative's sign-off limits.
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise CheckError(f"{path} has no single die_area_um2 goal with a max")
    return float(goals[0]["max"])


def keepout_box(design):
    x1, y1, x2, y2 = design.die
    size = round(KEEPOUT * design.units)
    return (x2 - size, y1, x2, y1 + size)


def spare_cells(path):
    # The planned spares: instance and cell of each.
    spares = {}
    with layout.open_text(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                words = line.split()
                spares[words[0]] = words[1]
    return spares


def check_utilization(floorplan, report, spares, utilization_min):
    lef = floorplan.lef
    cell_area = 0.0
    macro_area = 0.0
    taps = 0
    for item in floorplan.components.values():
        macro = lef.macros.get(item.master)
        if macro is None:
            raise CheckError(f"no LEF for cell {item.master}")
        area = macro.width * macro.height
        if macro.kind.startswith("BLOCK"):
            macro_area += area
        elif macro.kind == "CORE WELLTAP" or re.match(r"(TAPCELL|FILLER|DECAP)", item.master):
            taps += 1
        else:
            cell_area += area
    # The spares enter after routing, on sites that held fill, and count as if placed from the start.
    spare_area = 0.0
    for master in spares.values():
        macro = lef.macros.get(master)
        if macro is None:
            raise CheckError(f"no LEF for spare cell {master}")
        spare_area += macro.width * macro.height
    cell_area += spare_area
    core = floorplan.core_box()
    keepout = keepout_box(floorplan)
    core_area = floorplan.um(core[2] - core[0]) * floorplan.um(core[3] - core[1])
    cut = [max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3])]
    keepout_in_core = max(0, floorplan.um(cut[2] - cut[0])) * max(0, floorplan.um(cut[3] - cut[1]))
    utilization = 100.0 * (cell_area + macro_area) / (core_area - keepout_in_core)
    report.line(f"floorplan cells {cell_area:.1f} um2 with {len(spares)} spares of {spare_area:.1f} um2, "
                f"SRAMs {macro_area:.1f} um2, {taps} taps left out, "
                f"core {core_area:.1f} um2 less {keepout_in_core:.1f} um2 of keep-out")
    if utilization_min is None:
        report.check(utilization <= UTILIZATION_MAX,
                     f"starting utilization {utilization:.2f} % (at most {UTILIZATION_MAX} %)")
    else:
        report.check(utilization >= utilization_min,
                     f"starting utilization {utilization:.2f} % (at least {utilization_min} %)")


# KEEP-OUT

def check_keepout(design, report):
    box = keepout_box(design)
    cells = [item.name for item in design.components.values()
             if item.x is not None and overlap(design.cell_box(item), box)]
    report.check(not cells, f"keep-out {design.um(box[0]):.3f} to {design.um(box[2]):.3f} x "
                            f"{design.um(box[1]):.3f} to {design.um(box[3]):.3f} um holds {len(cells)} cells"
                 + (f" (first {cells[0]})" if cells else ""))
    supply = collections.Counter()
    for net in design.special_nets.values():
        for layer, x1, y1, x2, y2, kind in net.shapes:
            if overlap((x1, y1, x2, y2), box):
                supply[f"{net.name} {layer}"] += 1
    report.check(not supply, f"keep-out holds {sum(supply.values())} supply shapes"
                 + (f" ({', '.join(sorted(supply)[:4])})" if supply else ""))
    signal = collections.Counter()
    crossing = collections.Counter()
    for net in design.nets.values():
        for layer, x1, y1, x2, y2, kind in net.shapes:
            if overlap((x1, y1, x2, y2), box):
                if layer in KEEPOUT_LAYERS and net.use != "CLOCK":
                    crossing[layer] += 1
                else:
                    signal[f"{layer} {net.name}"] += 1
    report.check(not signal, f"keep-out holds {sum(signal.values())} wire or via shapes off M6 and M7 signal routes, "
                             f"{sum(crossing.values())} on them"
                 + (f" (first {sorted(signal)[0]})" if signal else ""))
    for pin in design.pins.values():
        for x, y, orient in pin.places:
            for layer, *shape in pin.shapes:
                if overlap(transform(shape, x, y, orient), box):
                    report.check(False, f"pin {pin.name} lies in the keep-out")


# PINS

def pin_edge(design, rect):
    x1, y1, x2, y2 = design.die
    if rect[0] <= x1:
        return "west"
    if rect[2] >= x2:
        return "east"
    if rect[3] >= y2:
        return "north"
    if rect[1] <= y1:
        return "south"
    return "inside"


def check_pins(design, report):
    keepout_west = keepout_box(design)[0]
    counts = collections.Counter()
    wrong = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = None
        for pattern, edge in INTERFACE_EDGES:
            if re.fullmatch(pattern, pin.name):
                wanted = edge
        if not pin.places or not pin.shapes:
            wrong.append(f"{pin.name} unplaced")
            continue
        x, y, orient = pin.places[0]
        rect = transform(pin.shapes[0][1:], x, y, orient)
        edge = pin_edge(design, rect)
        counts[edge] += 1
        if wanted is None:
            wrong.append(f"{pin.name} belongs to no interface")
        elif edge != wanted:
            wrong.append(f"{pin.name} on the {edge} edge, not {wanted}")
        elif wanted == "south" and rect[2] > keepout_west:
            wrong.append(f"{pin.name} east of the keep-out's west side")
    report.check(not wrong, f"pins west {counts['west']}, north {counts['north']}, south {counts['south']}, "
                            f"east {counts['east']}, inside {counts['inside']}"
                 + (f"; {len(wrong)} misplaced, first: {'; '.join(wrong[:3])}" if wrong else ""))


# SRAM TILES

def pin_side(macro):
    sides = collections.Counter()
    for pin, shapes in macro.pins.items():
        if macro.pin_use.get(pin) in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in shapes:
            distances = {"west": x1, "east": macro.width - x2, "south": y1, "north": macro.height - y2}
            sides[min(distances, key=distances.get)] += 1
    if len(sides) != 1:
        raise CheckError(f"{macro.name}: signal pins on {len(sides)} sides")
    return next(iter(sides))


def facing(side, orient):
    if side != "west":
        raise CheckError(f"SRAM pins on the {side} side of the LEF; only west is handled")
    return WEST_TURNS_TO[orient]


def check_macros(design, report):
    lef = design.lef
    srams = []
    for item in design.components.values():
        macro = lef.macros[item.master]
        if macro.kind.startswith("BLOCK"):
            srams.append(item)
    report.check(len(srams) == 8 and all(item.master == SRAM_MASTER for item in srams),
                 f"{len(srams)} macros, {sum(item.master == SRAM_MASTER for item in srams)} of them {SRAM_MASTER}")
    if not srams:
        return
    side = pin_side(lef.macros[SRAM_MASTER])
    core = design.core_box()
    die_centre = (design.die[0] + design.die[2]) / 2
    boxes = {item.name: design.cell_box(item) for item in srams}
    tiles = collections.defaultdict(dict)
    for item in srams:
        found = re.search(r"pair_?\[?([0-3])\]?", item.name, re.IGNORECASE)
        role = re.search(r"capture|rebuilt", item.name, re.IGNORECASE)
        if not found or not role:
            report.check(False, f"SRAM {item.name} names no pair and role")
            continue
        tiles[int(found.group(1))][role.group(0).lower()] = item
    for pair in range(4):
        tile = tiles.get(pair, {})
        if set(tile) != {"capture", "rebuilt"}:
            report.check(False, f"pair {pair} has SRAMs {sorted(tile)}")
            continue
        west, east = sorted(tile.values(), key=lambda item: boxes[item.name][0])
        west_box, east_box = boxes[west.name], boxes[east.name]
        channel = design.um(east_box[0] - west_box[2])
        faces = (facing(side, west.orient), facing(side, east.orient))
        level = west_box[1] == east_box[1] and west_box[3] == east_box[3]
        tile_box = (west_box[0], min(west_box[1], east_box[1]), east_box[2], max(west_box[3], east_box[3]))
        half = "west" if (tile_box[0] + tile_box[2]) / 2 < die_centre else "east"
        to_south = design.um(tile_box[1] - core[1])
        to_north = design.um(core[3] - tile_box[3])
        report.check(faces == ("east", "west") and level and channel >= CHANNEL_MIN
                     and half == ("west" if pair < 2 else "east") and min(to_south, to_north) <= EDGE_GAP_MAX,
                     f"pair {pair}: {west.orient}/{east.orient}, pins face {faces[0]}/{faces[1]}, "
                     f"channel {channel:.2f} um, {half} half, "
                     f"{min(to_south, to_north):.2f} um from the {'south' if to_south < to_north else 'north'} core edge")

    # Row pieces beside each SRAM, against the next SRAM, the keep-out or the core edge.
    keepout = keepout_box(design)
    obstacles = list(boxes.values()) + [keepout]
    narrowest = None
    for name, box in boxes.items():
        beside = [other for other in obstacles if other != box and other[1] < box[3] and box[1] < other[3]]
        left = max([core[0]] + [other[2] for other in beside if other[2] <= box[0]])
        right = min([core[2]] + [other[0] for other in beside if other[0] >= box[2]])
        # A gap within the SRAM halo leaves no row piece.
        for gap in (design.um(box[0] - left), design.um(right - box[2])):
            if gap > HALO_X and (narrowest is None or gap < narrowest[0]):
                narrowest = (gap, name)
    report.check(narrowest is None or narrowest[0] >= POCKET_MIN,
                 f"narrowest pocket or channel beside an SRAM {narrowest[0]:.2f} um ({narrowest[1]})"
                 if narrowest else "no pocket beside an SRAM")


# SUPPLY LAYERS

def check_supply_layers(design, report):
    straps = collections.Counter()
    lengths = collections.Counter()
    for net in design.special_nets.values():
        for layer, x1, y1, x2, y2, kind in net.shapes:
            if kind == "VIA":
                continue
            length = design.um(max(x2 - x1, y2 - y1))
            lengths[layer] += length
            if layer in STRAP_LAYERS and length > STRAP_MAX:
                straps[layer] += 1
            elif layer not in STRAP_LAYERS | SUPPLY_RAIL_LAYERS | SUPPLY_MESH_LAYERS:
                straps[layer] += 1
    figures = ", ".join(f"{layer} {lengths[layer]:.0f}" for layer in sorted(lengths))
    report.check(not straps, f"supply wires (um): {figures}; straps on M3 to M7: {sum(straps.values())}")


# ROW ENDS
# A rail ends at a macro's halo, at the keep-out or at the core's edge, and the flow puts a column of
# stacks flush with each end. Every rail of every row piece is therefore fed by a stack of its net within
# ROW_END_REACH of each end. The one rail that may not be is the rail just above the keep-out: no strap
# comes within STRAP_CLEARANCE of the keep-out, so a piece of that rail over the keep-out's width has no
# stack of its own, and the sign-off's IR analysis judges its drop.

def check_row_ends(design, report):
    stacks = collections.defaultdict(list)      # (net, rail y) -> [(x1, x2)] of the M2 to M3 cuts
    for name in ("VDD", "VSS"):
        net = design.special_nets.get(name)
        if net is None:
            raise CheckError(f"no special net {name}")
        for layer, x1, y1, x2, y2, kind in net.shapes:
            if layer == "V2":
                stacks[(name, (y1 + y2) // 2)].append((x1, x2))
    keepout = keepout_box(design)
    clearance = round(STRAP_CLEARANCE * design.units)
    height = round(ROW_HEIGHT_UM * design.units)
    worst, misses, exempt, rails = None, [], 0, 0
    for name, x, y, orient, count, step in design.rows:
        x2 = x + count * step
        for rail in (y, y + height):
            nets = [net for net in ("VDD", "VSS") if stacks.get((net, rail))]
            if len(nets) != 1:
                misses.append(f"{name} rail {design.um(rail):.3f} um has stacks of {len(nets)} nets")
                continue
            net = nets[0]
            inside = [(a, b) for a, b in stacks[(net, rail)] if a >= x and b <= x2]
            for side, end in (("west", x), ("east", x2)):
                if keepout[3] <= rail < keepout[3] + clearance and end > keepout[0]:
                    exempt += 1
                    continue
                rails += 1
                reach = min((abs(end - (b if side == "west" else a)) for a, b in inside), default=None)
                reach_um = design.um(reach) if reach is not None else float("inf")
                if worst is None or reach_um > worst[0]:
                    worst = (reach_um, f"{name} {net} {side} end {design.um(end):.3f} um")
                if reach_um > ROW_END_REACH:
                    misses.append(f"{name} {net} {side} end {design.um(end):.3f} um: "
                                  + (f"first stack {reach_um:.2f} um in" if reach is not None else "no stack"))
    if worst is None:
        raise CheckError("no rail with stacks")
    report.check(not misses, f"{rails} rail ends have a stack within {ROW_END_REACH} um, farthest "
                             f"{worst[0]:.2f} um ({worst[1]}); {exempt} on the rail above the keep-out left out"
                 + (f"; {len(misses)} do not (first {misses[0]})" if misses else ""))


# ROUTING LAYERS
# Each stage script that routes names its layers through variables, which the flow's settings set for the
# grade and derivative in the environment, as the stage loads them.

SPACE = r"(?:[ \t]|\\\n)+"          # blanks and line continuations
ROUTING_ARGUMENT = re.compile(rf"(-(?:top|bottom)_routing_layer){SPACE}(\S+)"
                              rf"|set_routing_layers((?:{SPACE}-\w+{SPACE}\S+)+)"
                              rf"|set_global_routing_layer_adjustment{SPACE}(\S+)")
READ_LAYERS = """
if {[catch {
  set flow_root $env(CHECK_FLOW_ROOT)
  source $flow_root/load_settings.tcl
  set before [info globals]
  foreach name $env(CHECK_SETTINGS) { load_settings $name }
  foreach var [lsort -unique [concat $env(CHECK_VARIABLES) [info globals *_layer] [info globals *_layers]]] {
    if {$var in $before && $var ni $env(CHECK_VARIABLES)} continue
    puts [expr {[info exists ::$var] ? "layer\t$var\t[set ::$var]" : "unset\t$var"}]
  }
} message]} { puts stderr $message; exit 1 }
"""


def routing_arguments(text):
    # (line, option, argument, kind) of every layer argument; a range for the global router, a layer otherwise.
    text = re.sub(r"(^|;)[ \t]*#.*", r"\1", text, flags=re.MULTILINE)
    found = []
    for match in ROUTING_ARGUMENT.finditer(text):
        number = text.count("\n", 0, match.start()) + 1
        if match.group(1):
            found.append((number, match.group(1), match.group(2), "layer"))
        elif match.group(3):
            found += [(number, option, argument, "range")
                      for option, argument in re.findall(rf"(-\w+){SPACE}(\S+)", match.group(3))]
        else:
            found.append((number, "set_global_routing_layer_adjustment", match.group(4), "range"))
    return found


def layer_problem(value, kind):
    numbers = re.fullmatch(r"M(\d+)-M(\d+)" if kind == "range" else r"M(\d+)", value)
    if not numbers:
        return f"is no {'range Mi-Mj' if kind == 'range' else 'single layer'}"
    low, high = int(numbers.group(1)), int(numbers.group(numbers.lastindex))
    if low > high:
        return "runs downwards"
    if low < SIGNAL_LAYERS[0] or high > SIGNAL_LAYERS[1]:
        return f"leaves M{SIGNAL_LAYERS[0]} to M{SIGNAL_LAYERS[1]}"
    return None


def check_routing_layers(report, flow_root):
    flow_root = pathlib.Path(flow_root)
    grade, derivative = os.environ.get("GRADE"), os.environ.get("DERIVATIVE")
    report.line(f"routing-layer settings of grade {grade}" + (f", derivative {derivative}" if derivative else "")
                + f" under {flow_root}")
    literal = []
    stages = 0
    for script in sorted(flow_root.rglob("*.tcl")):
        if flow_root / "settings" in script.parents:
            continue
        text = script.read_text()
        arguments = routing_arguments(text)
        literal += [f"{flow_root.name}/{script.relative_to(flow_root)}:{number} {option} {argument}"
                    for number, option, argument, kind in arguments if not re.fullmatch(r"\$\{?\w+\}?", argument)]
        if not arguments:
            continue
        stages += 1
        kinds = {argument.strip("${}"): kind for number, option, argument, kind in arguments
                 if argument.startswith("$")}
        settings = re.findall(r"^\s*load_settings\s+(\w+)", text, re.MULTILINE)
        environment = dict(os.environ, CHECK_FLOW_ROOT=str(flow_root), CHECK_SETTINGS=" ".join(settings),
                           CHECK_VARIABLES=" ".join(kinds))
        run = subprocess.run(["tclsh"], input=READ_LAYERS, text=True, capture_output=True, env=environment)
        values = [line.split("\t") for line in run.stdout.splitlines() if line.startswith(("layer\t", "unset\t"))]
        problems = []
        if run.returncode or not values:
            problems.append("settings not read: " + (run.stderr.strip().splitlines() or ["no layer variables"])[0])
        for fields in values:
            if fields[0] == "unset":
                problems.append(f"{fields[1]} is not set")
                continue
            kind = kinds.get(fields[1], "range" if fields[1].endswith("_layers") else "layer")
            problem = layer_problem("\t".join(fields[2:]), kind)
            if problem:
                problems.append(f"{fields[1]} {fields[2]} {problem}")
        figures = [", ".join(" ".join(fields[1:]) for fields in values)] if values else []
        report.check(not problems, f"{script.stem} (settings {' '.join(settings) or 'none'}): "
                     + "; ".join(figures + problems)
                     + ("" if problems else f" within M{SIGNAL_LAYERS[0]} to M{SIGNAL_LAYERS[1]}"))
    report.check(stages > 0 and not literal, f"{stages} stage scripts route, {len(literal)} layer arguments typed in them"
                 + (f": {'; '.join(literal[:3])}" if literal else ""))


# SCAN CHAINS

class Netlist:
    def __init__(self, design):
        self.design = design
        self.lef = design.lef
        self.net_of = {}          # (instance, pin) -> net
        self.driver = {}          # net -> (instance, pin)
        self.loads = collections.defaultdict(list)
        for net in design.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net.name] = ("PIN", pin)
                    else:
                        self.loads[net.name].append(("PIN", pin))
                    continue
                item = design.components.get(instance)
                if item is None:
                    raise CheckError(f"net {net.name} names no instance {instance}")
                direction = self.lef.macros[item.master].pin_direction.get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net.name] = (instance, pin)
                else:
                    self.loads[net.name].append((instance, pin))

    def master(self, instance):
        return self.design.components[instance].master

    def is_scan_flop(self, instance):
        return instance != "PIN" and self.master(instance).startswith("SDF")

    def follows(self, instance):
        # buffers and inverters pass the chain on; the value is the inversion
        if instance == "PIN":
            return None
        master = self.master(instance)
        if re.match(r"(BUF|HB)", master):
            return 0
        if re.match(r"INV", master):
            return 1
        return None

    def next_element(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin, inversions))
                elif instance != "PIN" and pin == "SI" and self.is_scan_flop(instance):
                    found.append((instance, pin, inversions))
                elif instance != "PIN" and self.follows(instance) is not None:
                    output = self.output_net(instance)
                    if output:
                        stack.append((output, inversions + self.follows(instance)))
        return found

    def output_net(self, instance):
        macro = self.lef.macros[self.master(instance)]
        for pin, direction in macro.pin_direction.items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif re.match(r"(BUF|HB|INV)", master):
                net = self.net_of.get((source, "A"))
            else:
                return f"{source}/{pin}"
        return None


def trace_chains(design):
    netlist = Netlist(design)
    chains = {}
    problems = []
    for index in range(16):
        port = f"scan_in[{index}]"
        start = design.pins.get(port)
        if start is None or not start.net:
            problems.append(f"{port} is missing or open")
            continue
        flops = []
        inversions = 0
        net = start.net
        while True:
            found = netlist.next_element(net)
            if len(found) != 1:
                problems.append(f"chain {index} reaches {len(found)} scan inputs after {len(flops)} flops")
                break
            instance, pin, inverted = found[0]
            inversions += inverted
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if instance in flops or len(flops) > 100000:
                problems.append(f"chain {index} loops at {instance}")
                break
            flops.append(instance)
            inversions += 1           # SDFH drives QN
            net = netlist.net_of.get((instance, "QN"))
            if net is None:
                problems.append(f"chain {index}: {instance} has no QN net")
                break
        chains[index] = (flops, inversions)
    return netlist, chains, problems


def check_scan(design, report, spares):
    netlist, chains, problems = trace_chains(design)
    report.check(not problems, f"16 chains traced from scan_in to scan_out"
                 + (f"; {len(problems)} problems, first: {'; '.join(problems[:3])}" if problems else ""))
    if problems:
        return chains
    lengths = [len(chains[index][0]) for index in range(CORE_CHAINS)]
    spread = max(lengths) / min(lengths) - 1 if min(lengths) else 1.0
    report.check(spread <= CHAIN_SPREAD,
                 f"core chains {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f} % (at most 5 %), "
                 f"mgmt chain {len(chains[15][0])}")
    domains = []
    for index, (flops, inversions) in chains.items():
        wanted = "mgmt_clk" if index == 15 else "core_clk"
        roots = collections.Counter(netlist.clock_root(flop) for flop in flops)
        if set(roots) != {wanted}:
            domains.append(f"chain {index}: {dict(roots)}")
    report.check(not domains, "every flop of chains 0 to 14 on core_clk and of chain 15 on mgmt_clk"
                 + (f"; {'; '.join(domains[:3])}" if domains else ""))
    stitched = {flop for flops, inversions in chains.values() for flop in flops}
    # A spare flop stays out of the chains until a change takes it into use.
    spare_flops = {item.name for item in design.components.values()
                   if item.master.startswith("SDF") and item.name in spares and item.name not in stitched}
    loose = [item.name for item in design.components.values()
             if item.master.startswith("SDF") and item.name not in stitched and item.name not in spare_flops]
    report.check(not loose, f"{len(stitched)} scan flops in chains, {len(spare_flops)} spare flops outside them, "
                 f"{len(loose)} left out" + (f" (first {loose[0]})" if loose else ""))
    broken = []
    pairs = 0
    for index, (flops, inversions) in chains.items():
        for position, flop in enumerate(flops):
            if SYNC_FIRST not in flop:
                continue
            pairs += 1
            second = flop.replace(SYNC_FIRST, SYNC_SECOND)
            if position == len(flops) - 1:
                broken.append(f"chain {index} ends on {flop}")
            elif flops[position + 1] != second:
                broken.append(f"{flop} is followed by {flops[position + 1]}")
    report.check(not broken, f"{pairs} synchronizers with consecutive stages, none last in a chain"
                 + (f"; {len(broken)} broken, first: {broken[0]}" if broken else ""))
    return chains


def write_chains(chains, path):
    with open(path, "w") as handle:
        for index in sorted(chains):
            flops, inversions = chains[index]
            handle.write(f"chain {index} length {len(flops)} inversions {inversions}\n")
            for flop in flops:
                handle.write(f"  {flop}\n")


# SLICE SITES

def check_sites(design, report, path):
    site = round(0.054 * design.units)
    row = round(layout.ROW_HEIGHT_UM * design.units)
    moved = []
    count = 0
    with layout.open_text(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4:
                raise CheckError(f"{path}: unread line '{line.strip()}'")
            name, column, row_index, orient = words
            count += 1
            item = design.components.get(name)
            if item is None:
                moved.append(f"{name} is missing")
                continue
            wanted = (int(column) * site, int(row_index) * row, ODB_ORIENT[orient])
            if (item.x, item.y, item.orient) != wanted or item.status != "FIXED":
                moved.append(f"{name} at ({design.um(item.x):.3f}, {design.um(item.y):.3f}) {item.orient} "
                             f"{item.status}, map ({design.um(wanted[0]):.3f}, {design.um(wanted[1]):.3f}) {wanted[2]}")
    report.check(count > 0 and not moved, f"{count - len(moved)} of {count} slice registers fixed on their mapped sites"
                 + (f"; first: {moved[0]}" if moved else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--sites", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--chains", help="where the traced chains are written")
    parser.add_argument("--spares", help="the planned spare sites")
    parser.add_argument("--derivative-limits", help="a derivative's sign-off limits, whose die area goal replaces "
                        "the frozen outline")
    parser.add_argument("--utilization-min", type=float, help="a derivative's least starting utilization, percent")
    parser.add_argument("--flow-root", default=FLOW_ROOT, help="the flow whose routing-layer settings are read")
    options = parser.parse_args()

    report = Report("check-floorplan")
    try:
        lef = layout.platform_lef(options.platform)
        design = layout.Def(options.def_file, lef)
        report.line(f"{options.def_file}: {len(design.components)} instances, {len(design.nets)} nets")
        die_area_max = derivative_limits(options.derivative_limits) if options.derivative_limits else None
        check_outline(design, report, die_area_max)
        spares = spare_cells(options.spares) if options.spares else {}
        if options.floorplan:
            check_utilization(layout.Def(options.floorplan, lef, read_routes=False), report, spares,
                              options.utilization_min)
        check_keepout(design, report)
        check_pins(design, report)
        check_macros(design, report)
        check_supply_layers(design, report)
        check_row_ends(design, report)
        check_routing_layers(report, options.flow_root)
        chains = check_scan(design, report, spares)
        if options.chains:
            write_chains(chains, options.chains)
        check_sites(design, report, options.sites)
    except (CheckError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        report.check(False, f"could not run: {error}")
    if report.failures:
        report.line(f"{len(report.failures)} checks failed")
        return 1
    report.line("all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
