import argparse
import collections
import re
import sys

import layout
from layout import CheckError, plain
from unit_map import buffer_of, unit_of

SEQUENTIAL = re.compile(r"^(A?SYNC_)?S?DFF|^SDF|^DHL|^DLL")
GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_i\d+_")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_INPUTS = {"CLK", "A"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
BANDS = ((0.9, "> 90%"), (0.1, "10% to 90%"), (0.0, "< 10%"))


# INPUTS
def read_instances(path):
    rows = {}
    with layout.open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: unread line")
            name, cell = fields[:2]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            rows[name] = (cell, internal + switching, leakage)
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def read_activity(path):
    rates = {}
    with layout.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break
            found = ACTIVITY.match(line.strip())
            if not found:
                raise CheckError(f"{path}:{number}: unread line")
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
        else:
            raise CheckError(f"{path}: ends before the annotation loop")
    return rates


# CLOCK NETWORK
# Each clock pin is traced back through repeaters and gates to its port, which
# gives the flop's domain and the cells that carry the clock.
def clock_network(design, clocks):
    driver = {}
    for net in design.nets.values():
        for instance, pin in net.connections:
            if instance == "PIN":
                driver.setdefault(net.name, ("PIN", pin))
            elif instance in design.components:
                master = design.components[instance].master
                if (REPEATER.match(master) and pin == "Y") or (GATE.match(master) and pin == "GCLK"):
                    driver[net.name] = (instance, pin)
    inputs = collections.defaultdict(dict)
    for net in design.nets.values():
        for instance, pin in net.connections:
            if instance != "PIN":
                inputs[instance][pin] = net.name

    root_of = {}

    def root(net_name, carriers):
        seen = []
        while net_name not in root_of:
            seen.append(net_name)
            source = driver.get(net_name)
            if source is None:
                found = None
                break
            instance, pin = source
            if instance == "PIN":
                found = pin if pin in clocks else None
                break
            carriers.add(instance)
            upstream = inputs[instance].get("CLK" if GATE.match(design.components[instance].master) else "A")
            if upstream is None:
                found = None
                break
            net_name = upstream
        else:
            found = root_of[net_name]
        for name in seen:
            root_of[name] = found
        return found

    domain = {}
    carriers = set()
    for instance, pins in inputs.items():
        master = design.components[instance].master if instance in design.components else ""
        if "CLK" in pins and (SEQUENTIAL.match(master) or GATE.match(master) or instance.endswith("u_macro")):
            domain[instance] = root(pins["CLK"], carriers)
        elif "clk" in pins:
            domain[instance] = root(pins["clk"], carriers)
    return domain, carriers


# UNITS
# Synthesis flattens the logic, so a cell without a hierarchical name joins the
# unit that most of the named cells on its nets belong to, passed back a few
# levels from the registers.
def unit_owners(design, rounds=8):
    owner = {}
    for name in design.components:
        unit = unit_of(name) or buffer_of(name)
        if unit:
            owner[name] = unit
    neighbours = collections.defaultdict(set)
    for net in design.nets.values():
        members = [instance for instance, _ in net.connections if instance != "PIN"]
        if len(members) > 64:
            continue
        for instance in members:
            neighbours[instance].update(members)
    for _ in range(rounds):
        found = {}
        for name in design.components:
            if name in owner or name not in neighbours:
                continue
            votes = collections.Counter(owner[other] for other in neighbours[name]
                                        if other in owner and not buffer_of(other))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        owner.update(found)
    return owner


# CLASSES
def classify(rows, rates, domain, carriers, owner, clocks, macro_mw):
    classes = collections.OrderedDict((name, [0.0, 0.0, 0]) for name in
                                      ["SRAM allowance", "SRAM Liberty"] +
                                      [f"flops clocked {label} of cycles" for _, label in BANDS] +
                                      ["clock tree", "clock gates", "other logic", "spare cells"])
    busy = collections.defaultdict(lambda: [0.0, 0.0, 0])
    units = collections.defaultdict(lambda: [0.0, 0.0, 0])
    bands = collections.Counter()
    missing = []

    def add(name, dynamic, leakage, count=1):
        entry = classes.setdefault(name, [0.0, 0.0, 0])
        entry[0] += dynamic
        entry[1] += leakage
        entry[2] += count

    macros = [name for name, (cell, _, _) in rows.items() if cell.startswith("fakeram")]
    add("SRAM allowance", macro_mw * len(macros), 0.0, 0)
    for name, (cell, dynamic, leakage) in rows.items():
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if cell.startswith("fakeram"):
            kind = "SRAM Liberty"
        elif SPARE.match(name):
            # Spares and their tie cells are never clocked and leak alone.
            kind = "spare cells"
        elif GATE.match(cell):
            kind = "clock gates"
        elif SEQUENTIAL.match(cell):
            clock = domain.get(name)
            rate = rates.get(f"{name}.CLK")
            if clock is None or rate is None:
                missing.append(name)
                continue
            share = rate / clocks[clock]
            band = next(label for bound, label in BANDS if share > bound or bound == 0.0)
            kind = f"flops clocked {band} of cycles"
            bands[band] += 1
        elif name in carriers:
            kind = "clock tree"
        else:
            kind = "other logic"
        add(kind, dynamic, leakage)
        unit = "clock tree" if name in carriers else owner.get(name) or "other"
        if cell.startswith("fakeram"):
            unit = "SRAMs"
        elif kind == "spare cells":
            unit = "spares"
        if kind == f"flops clocked {BANDS[0][1]} of cycles":
            busy[unit][0] += dynamic
            busy[unit][1] += leakage
            busy[unit][2] += 1
        units[unit][0] += dynamic
        units[unit][1] += leakage
        units[unit][2] += 1
    if missing:
        raise CheckError(f"{len(missing)} flops without a clock domain or clock activity, such as {missing[0]}")
    units["SRAMs"][0] += macro_mw * len(macros)
    return classes, units, busy


def table(title, rows, total):
    width = max(len(title), max(len(name) for name in rows) if rows else 0, 5)
    rule = f"{'=' * width} ======= ============ ========== ========="
    lines = [rule, f"{title:<{width}} cells   dynamic (mW) leak (mW)  total (mW)", rule]
    for name, (dynamic, leakage, count) in rows.items():
        lines.append(f"{name:<{width}} {count:>7,} {dynamic:>12.2f} {leakage:>10.2f} {dynamic + leakage:>9.2f}")
    lines.append(f"{'total':<{width}} {total[2]:>7,} {total[0]:>12.2f} {total[1]:>10.2f} {total[0] + total[1]:>9.2f}")
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class and by unit.")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-mw", type=float, required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "mgmt_clk"])
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    rates = read_activity(arguments.activity)
    clocks = {}
    for clock in arguments.clocks:
        if clock not in rates or rates[clock] <= 0:
            raise CheckError(f"no activity for clock port {clock}")
        clocks[clock] = rates[clock]
    lef = layout.Lef()
    for path in arguments.lef:
        lef.read(path)
    design = layout.Def(arguments.def_file, lef, read_routes=False)
    domain, carriers = clock_network(design, clocks)
    owner = unit_owners(design)
    classes, units, busy = classify(rows, rates, domain, carriers, owner, clocks, arguments.macro_mw)

    total = [sum(entry[index] for entry in classes.values()) for index in range(3)]
    print(table("class", classes, total))
    print()
    ordered = collections.OrderedDict(sorted(units.items(), key=lambda item: -(item[1][0] + item[1][1])))
    print(table("unit", ordered, [sum(entry[index] for entry in units.values()) for index in range(3)]))
    print()
    ordered = collections.OrderedDict(sorted(busy.items(), key=lambda item: -(item[1][0] + item[1][1])))
    print(table(f"flops clocked {BANDS[0][1]}", ordered,
                [sum(entry[index] for entry in busy.values()) for index in range(3)]))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"power-classes: FAIL  {error}", file=sys.stderr)
        sys.exit(1)
