import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "L", "H", "GCLK"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells, drivers, loads = {}, {}, collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or master.startswith("fakeram") and pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cone", nargs="*", default=[], help="INSTANCE/PIN whose fan-in cone is printed")
    parser.add_argument("--fanout", nargs="*", default=[], help="nets whose loads are printed")
    parser.add_argument("--depth", type=int, default=8)
    options = parser.parse_args()
    cells, drivers, loads = read_netlist(options.netlist)
    print(f"{len(cells)} instances")

    def show(net, depth, indent, seen):
        driver = drivers.get(net)
        if driver is None:
            print(f"{indent}{net}  <port or undriven>")
            return
        name, pin = driver
        master, pins = cells[name]
        fanout = len(loads.get(net, []))
        print(f"{indent}{net}  <- {master} {name}/{pin}  fanout {fanout}")
        if sequential(master) or depth == 0 or name in seen:
            return
        seen.add(name)
        for input_pin, input_net in sorted(pins.items()):
            if input_pin in OUTPUTS:
                continue
            print(f"{indent}  .{input_pin}:")
            show(input_net, depth - 1, indent + "    ", seen)

    for target in options.cone:
        name, pin = target.rsplit("/", 1)
        master, pins = cells[name]
        print(f"== cone of {name}/{pin} ({master})")
        show(pins[pin], options.depth, "  ", set())
    for net in options.fanout:
        print(f"== loads of {net} (driver {drivers.get(net)})")
        for name, pin in loads.get(net, []):
            print(f"  {cells[name][0]} {name}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
