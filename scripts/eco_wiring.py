import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and routing and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def read_sections(path):
    """Return the lines before NETS, the net entries by name in order, and the lines from END NETS on."""
    head, tail, entries = [], [], {}
    with open(path) as handle:
        for line in handle:
            head.append(line)
            if line.startswith("NETS "):
                break
        entry = None
        for line in handle:
            if line.startswith("END NETS"):
                tail.append(line)
                break
            if line.startswith("    - "):
                entry = [line]
                entries[line.split()[1]] = entry
            else:
                entry.append(line)
        tail.extend(handle)
    return head, entries, tail


def special_sections(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    return start, end


# WIRING TO SHAPES
def wiring_start(entry):
    return next((i for i, line in enumerate(entry) if line.lstrip().startswith(("+ ROUTED", "NEW "))), None)


def held_shapes(name, entry, widths):
    """Rectangles and vias of a net's regular wiring, drawn exactly as the router sees them."""
    rects, vias = [], []
    for line in entry[wiring_start(entry):]:
        text = line.strip().rstrip(";").strip()
        text = re.sub(r"^(\+ ROUTED|NEW)\s+", "", text)
        layer, rest = text.split(None, 1)
        rest = re.sub(r"^TAPER\s+", "", rest)
        if re.match(r"^(TAPERRULE|STYLE|MASK|VIRTUAL)\b", rest):
            raise SystemExit(f"eco-wiring: {name}: unsupported wiring: {text}")
        points = []
        for x, y, extension in POINT.findall(rest.split("RECT")[0]):
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, int(extension) if extension else None))
        after = POINT.sub("", rest.split("RECT")[0]).split()
        if "RECT" in rest:
            dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", rest.split("RECT")[1]))
            x, y, _ = points[0]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif after:
            if len(points) != 1 or len(after) > 2:
                raise SystemExit(f"eco-wiring: {name}: unsupported via: {text}")
            vias.append((layer, points[0][0], points[0][1], " ".join(after)))
        else:
            half = widths[layer] // 2
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                e1 = half if e1 is None else e1
                e2 = half if e2 is None else e2
                if y1 == y2:
                    (xa, ea), (xb, eb) = sorted([(x1, e1), (x2, e2)])
                    rects.append((layer, xa - ea, y1 - half, xb + eb, y1 + half))
                elif x1 == x2:
                    (ya, ea), (yb, eb) = sorted([(y1, e1), (y2, e2)])
                    rects.append((layer, x1 - half, ya - ea, x1 + half, yb + eb))
                else:
                    raise SystemExit(f"eco-wiring: {name}: diagonal wire: {text}")
    return rects, vias


def special_entry(entry, rects, vias):
    header = "".join(entry[:wiring_start(entry)])
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header).rstrip("\n")
    if not rects and not vias:
        return [header + "\n"]
    lines = [header + "\n"]
    for layer, x1, y1, x2, y2 in rects:
        # The DEF reader wants one side of a special rectangle even, so an odd one is drawn as two that overlap.
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2 - 1} )\n")
            y1 += 1
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
    for index, (layer, x, y, via) in enumerate(vias):
        lead = "+ ROUTED" if index == 0 else "NEW"
        lines.append(f"      {lead} {layer} 0 ( {x} {y} ) {via}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# COMMANDS
def hold(arguments):
    widths = read_widths(arguments.lef)
    touched = read_names(arguments.touched)
    head, entries, tail = read_sections(arguments.define)
    missing = sorted(touched - set(entries))
    if missing:
        raise SystemExit(f"eco-wiring: {len(missing)} touched nets are not in {arguments.define}, first {missing[0]}")
    kept, held = [], []
    for name, entry in entries.items():
        if name in touched:
            kept.append(entry)
        elif wiring_start(entry) is None:
            held.append(special_entry(entry, [], []))
        else:
            held.append(special_entry(entry, *held_shapes(name, entry, widths)))
    start, end = special_sections(head)
    count = int(head[start].split()[1]) + len(held)
    head[start] = f"SPECIALNETS {count} ;\n"
    head[-1] = f"NETS {len(kept)} ;\n"
    with open(arguments.output, "w") as handle:
        handle.writelines(head[:end])
        for entry in held:
            handle.writelines(entry)
        handle.writelines(head[end:])
        for entry in kept:
            handle.writelines(entry)
        handle.writelines(tail)
    print(f"eco-wiring: {len(held)} nets held as special wiring, {len(kept)} left to route")


def compare(arguments):
    _, base, _ = read_sections(arguments.base)
    _, result, _ = read_sections(arguments.result)
    expected = read_names(arguments.expect) if arguments.expect else set()
    changed = sorted(name for name in base if name in result and base[name] != result[name])
    added = sorted(set(result) - set(base))
    removed = sorted(set(base) - set(result))
    unexpected = [name for name in changed + added + removed if name not in expected]
    print(f"nets_compared {len(base)}")
    print(f"nets_rewired {len(changed) + len(added) + len(removed)}")
    print(f"nets_changed {len(changed)}")
    print(f"nets_added {len(added)}")
    print(f"nets_removed {len(removed)}")
    if arguments.expect:
        print(f"nets_unexpected {len(unexpected)}")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for name in changed + added + removed:
                handle.write(f"{name}\n")
    if arguments.expect and unexpected:
        print(f"eco-wiring: {len(unexpected)} nets changed that the change did not touch, first {unexpected[0]}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Wiring of a metal-only change: held nets and comparisons by net.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="move every net but the touched ones into SPECIALNETS")
    command.add_argument("--def", dest="define", required=True)
    command.add_argument("--touched", required=True, help="file with one touched net name a line")
    command.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
    command.add_argument("--output", required=True)
    command.set_defaults(run=hold)
    command = commands.add_parser("compare", help="count the nets whose NETS entry differs between two DEFs")
    command.add_argument("--base", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--expect", help="file of net names that may differ; any other difference fails")
    command.add_argument("--list", help="file that gets the names of the nets that differ")
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments) or 0)


if __name__ == "__main__":
    main()
