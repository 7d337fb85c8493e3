import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, help="the change description")
    parser.add_argument("--touched", required=True, help="the nets that the change stage routed again")
    parser.add_argument("--masks", required=True, help="the report of scripts/compare_masks.py")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    spares, pins, nets, level = {}, [], [], None
    with open(options.change) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "level":
                level = words[1]
            elif words[0] == "net":
                nets.append(words[1])
            elif words[0] == "connect":
                instance, pin, net = words[1:4]
                if instance.startswith("spare_"):
                    spares.setdefault(instance, []).append(f"{pin} {net}")
                else:
                    pins.append(f"{instance}/{pin} to {net}")
    with open(options.touched) as handle:
        touched = sorted(line.strip() for line in handle if line.strip())
    with open(options.masks) as handle:
        report = handle.read()
    layers = re.findall(r"^\s*\d+/\d+\s+(\S+)\s+\d+\s+\d+\s+(\d+)\s+(\d+)\s+\d+\s*$", report, re.M)
    if level is None or not spares or not touched or not layers or "standard-cell instances" not in report:
        print("change-note: could not read the change, its nets or the mask report")
        return 1
    instances = re.search(r"^standard-cell instances: .*$", report, re.M).group(0)

    with open(options.output, "w") as handle:
        handle.write(f"Metal-only change {options.change} on the layout of release 1.4, level {level}.\n\n")
        handle.write(f"Drawn layers changed ({len(layers)}), shapes only in release 1.4 and only in this layout:\n")
        for name, removed, added in layers:
            handle.write(f"  {name:4s} {int(removed):6d} {int(added):6d}\n")
        handle.write(f"Every other drawn layer is unchanged. {instances[0].upper()}{instances[1:]}.\n\n")
        handle.write(f"Spare cells taken ({len(spares)}), with the pins and nets that they take:\n")
        for spare, connections in spares.items():
            handle.write(f"  {spare}: {', '.join(connections)}\n")
        handle.write(f"\nNew nets ({len(nets)}): {', '.join(nets)}\n")
        handle.write(f"Pins of the base layers moved to another net ({len(pins)}):\n")
        for pin in pins:
            handle.write(f"  {pin}\n")
        handle.write(f"\nNets routed again, with every other net's wiring unchanged ({len(touched)}):\n")
        for net in touched:
            handle.write(f"  {net}\n")
    print(f"change-note: {len(layers)} layers, {len(spares)} spares, {len(touched)} nets written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
