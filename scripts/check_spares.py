import argparse
import collections
import os
import sys

import layout
from check_floorplan import Report
from layout import CheckError

TIE_FUNCTIONS = {"tie_low": "L", "tie_high": "H"}
Change = collections.namedtuple("Change", "name level connects ties")


def read_sites(path):
    sites = {}
    with layout.open_text(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, master, function, island, x, y, orient = line.split()
            sites[name] = (master, function, int(island), int(x), int(y), orient)
    if not sites:
        raise CheckError(f"no sites in {path}")
    return sites


def read_change(path):
    level = None
    connects = []             # (instance, pin, net)
    ties = []                 # (instance, pin)
    sizes = {"level": 2, "net": 2, "connect": 4, "open": 3, "tie": 3, "register": 3}
    with layout.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if sizes.get(words[0]) != len(words):
                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
            if words[0] == "level":
                level = words[1]
            elif words[0] == "connect":
                connects.append((layout.plain(words[1]), words[2], layout.plain(words[3])))
            elif words[0] == "tie":
                ties.append((layout.plain(words[1]), words[2]))
    if level is None:
        raise CheckError(f"{path}: the description names no level")
    return Change(os.path.splitext(os.path.basename(path))[0], level, connects, ties)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--map", help="where the spare map is written")
    parser.add_argument("--change", nargs="+", action="extend", default=[],
                        help="change descriptions whose connect lines take spares")
    options = parser.parse_args()

    report = Report("check-spares")
    try:
        settings = layout.tcl_settings(*options.settings)
        bound = float(settings["spare_bound"][0])
        fanout = int(settings["spare_tie_fanout"][0])
        words = settings["spare_mix"]
        mix = {words[index + 1]: (words[index], int(words[index + 2])) for index in range(0, len(words), 3)}
        sites = read_sites(options.sites)

        # CHANGES
        # A spare is taken by the change whose connect lines name it, and then wired as those lines say.
        changes = [read_change(path) for path in options.change]
        levels = sorted({change.level for change in changes})
        if len(levels) > 1:
            raise CheckError(f"the changes are written for different levels: {', '.join(levels)}")
        taken = {}                # spare -> change
        wanted = collections.defaultdict(dict)
        clashes = []
        for change in changes:
            for instance, pin, net in change.connects:
                if instance not in sites:
                    continue
                if taken.setdefault(instance, change.name) != change.name:
                    clashes.append(f"{instance} by {taken[instance]} and {change.name}")
                wanted[instance][pin] = net
        tied_pins = {(instance, pin): change.name for change in changes for instance, pin in change.ties}

        lef = layout.platform_lef(options.platform)
        design = layout.Def(options.def_file, lef, read_routes=False)
        report.line(f"{options.def_file}: {len(design.components)} instances, {len(design.nets)} nets")
        islands = len({site[2] for site in sites.values()})

        # COUNT BY FUNCTION
        found = collections.Counter()
        missing = []
        for name, (master, function, island, x, y, orient) in sites.items():
            item = design.components.get(name)
            if item is None or item.master != master:
                missing.append(name)
            else:
                found[function] += 1
        short = [f"{function} {found[function]} of {islands * count}" for function, (master, count) in mix.items()
                 if found[function] != islands * count]
        report.check(not missing and not short and set(found) <= set(mix),
                     f"{sum(found.values())} spares in {islands} islands: "
                     + ", ".join(f"{function} {found[function]}" for function in mix)
                     + (f"; missing {missing[0]}" if missing else "") + (f"; {short[0]}" if short else ""))
        extra = [item.name for item in design.components.values() if item.name.startswith("spare_") and item.name not in sites]
        report.check(not extra, f"no spare outside the plan" + (f"; first {extra[0]}" if extra else ""))

        # PLANNED SITES
        moved, off_site = [], []
        for name, (master, function, island, x, y, orient) in sites.items():
            item = design.components.get(name)
            if item is not None and ((item.x, item.y, item.orient) != (x, y, orient) or item.status != "FIXED"):
                off_site.append(name)
                moved.append(f"{name} at ({design.um(item.x):.3f}, {design.um(item.y):.3f}) {item.orient} {item.status}, "
                             f"plan ({design.um(x):.3f}, {design.um(y):.3f}) {orient}")
        report.check(not moved, f"{len(sites) - len(moved) - len(missing)} of {len(sites)} spares FIXED on their planned sites"
                     + (f"; first {moved[0]}" if moved else ""))

        # CONNECTIONS
        pins_of = collections.defaultdict(dict)
        for net in design.nets.values():
            for instance, pin in net.connections:
                if instance in sites or (instance, pin) in tied_pins:
                    pins_of[instance][pin] = net
        open_inputs, untied, loaded, foreign, crowded, shared = [], [], [], [], [], []
        miswired, unnamed = [], []
        tie_loads = collections.Counter()
        tie_nets = set()
        for name, (master, function, island, x, y, orient) in sites.items():
            if name not in design.components:
                continue
            macro = lef.macros[master]
            cell_ties = []
            used = driving = False
            for pin in wanted.get(name, {}):
                if pin not in macro.pin_direction:
                    miswired.append(f"{name} has no pin {pin}")
            for pin, direction in macro.pin_direction.items():
                if macro.pin_use.get(pin) in ("POWER", "GROUND"):
                    continue
                net = pins_of[name].get(pin)

                # Pins that a change names
                if pin in wanted.get(name, {}):
                    others = [c for c in net.connections if c != (name, pin)] if net else []
                    if net is None:
                        miswired.append(f"{name}/{pin} open, change {taken[name]} puts it on {wanted[name][pin]}")
                    elif net.name != wanted[name][pin]:
                        miswired.append(f"{name}/{pin} on {net.name}, change {taken[name]} puts it on {wanted[name][pin]}")
                    elif any(sites.get(instance, (None, None))[1] == "tie_low" and other_pin == "L"
                             for instance, other_pin in others):
                        miswired.append(f"{name}/{pin} left tied on {net.name}")
                    elif direction == "OUTPUT" and not others:
                        miswired.append(f"{name}/{pin} drives nothing on {net.name}")
                    elif direction == "OUTPUT":
                        driving = True
                    continue

                if direction == "OUTPUT":
                    others = [c for c in net.connections if c != (name, pin)] if net else []
                    if function in TIE_FUNCTIONS and TIE_FUNCTIONS[function] == pin and function == "tie_low":
                        tie_nets.add(net.name if net else None)
                        for instance, other_pin in others:
                            site = sites.get(instance)
                            if (instance, other_pin) in tied_pins:
                                continue
                            if site is None or site[2] != island or site[1] in TIE_FUNCTIONS:
                                foreign.append(f"{instance}/{other_pin} on {net.name}")
                        tie_loads[name] = len(others)
                        if len(others) > fanout:
                            crowded.append(f"{name} drives {len(others)}")
                    elif others:
                        loaded.append(f"{name}/{pin} drives {net.name}")
                        used = True
                    continue
                if net is None:
                    open_inputs.append(f"{name}/{pin}")
                    continue
                drivers = [instance for instance, other_pin in net.connections
                           if sites.get(instance, (None, None, None))[1] == "tie_low" and other_pin == "L"
                           and sites[instance][2] == island]
                if len(drivers) != 1:
                    untied.append(f"{name}/{pin} on {net.name}")
                    used = True
                elif drivers[0] in cell_ties:
                    shared.append(f"{name}/{pin} on {net.name}")
                else:
                    cell_ties.append(drivers[0])
            if used and name not in taken:
                unnamed.append(name)
            if name in taken and not driving:
                miswired.append(f"{name} drives no net")
        inputs = sum(tie_loads.values())
        report.check(not open_inputs and not untied,
                     f"{inputs} spare inputs tied low, each to a tie cell of its own island"
                     + (f"; first open {open_inputs[0]}" if open_inputs else "")
                     + (f"; first not tied {untied[0]}" if untied else ""))
        report.check(not shared, "the inputs of each spare on different tie cells"
                     + (f"; first {shared[0]}" if shared else ""))
        tie_net_of = {key: getattr(pins_of[key[0]].get(key[1]), "name", None) for key in tied_pins}
        from_changes = sum(1 for key in tied_pins if tie_net_of[key] in tie_nets)
        report.check(not crowded, f"at most {max(tie_loads.values(), default=0)} inputs on a tie cell (at most {fanout})"
                     + (f", counting the {from_changes} pins that the changes tie" if changes else "")
                     + (f"; {crowded[0]}" if crowded else ""))
        report.check(not loaded, "every spare output open, the tie-low outputs aside"
                     + (" and the taken spares' outputs" if changes else "")
                     + (f"; {len(loaded)} driving, first {loaded[0]}" if loaded else ""))
        if not changes:
            report.check(not foreign, "nothing but spare inputs of their own island on the tie nets"
                         + (f"; first {foreign[0]}" if foreign else ""))
        else:
            report.check(not foreign, f"nothing on the tie nets but spare inputs of their own island and the "
                         f"{len(tied_pins)} pins that the changes tie" + (f"; first {foreign[0]}" if foreign else ""))

            # Taken spares
            untied_changes = [f"{instance}/{pin} of {name} on {tie_net_of[(instance, pin)] or 'no net'}"
                              for (instance, pin), name in tied_pins.items() if tie_net_of[(instance, pin)] not in tie_nets]
            report.check(not untied_changes, f"every pin that the changes tie on a spare tie net"
                         + (f"; first {untied_changes[0]}" if untied_changes else ""))
            displaced = [name for name in taken if name in missing or name in off_site]
            report.check(not displaced and not miswired and not clashes,
                         f"{len(taken)} taken spare{'s' if len(taken) != 1 else ''} on their sites and wired as their change says"
                         + (f"; {displaced[0]} off its site" if displaced else "")
                         + (f"; first {miswired[0]}" if miswired else "")
                         + (f"; {clashes[0]}" if clashes else ""))
            report.check(not unnamed, "every spare in use named by a change"
                         + (f"; {len(unnamed)} not, first {unnamed[0]}" if unnamed else ""))
            for change in changes:
                names = [name for name in taken if taken[name] == change.name]
                by_function = collections.defaultdict(list)
                for name in names:
                    by_function[sites[name][1]].append(name)
                report.line(f"{change.name} takes {len(names)} spare{'s' if len(names) != 1 else ''}: "
                            + ", ".join(f"{function} {len(by_function[function])} ({' '.join(by_function[function])})"
                                        for function in mix if function in by_function))
            counts = collections.Counter(sites[name][1] for name in taken)
            report.line(f"{len(sites) - len(taken)} of {len(sites)} spares free: "
                        + ", ".join(f"{function} {found[function] - counts[function]}" for function in mix))

        # DISTANCE
        row_height = round(layout.ROW_HEIGHT_UM * design.units)
        keepout = round(float(settings["keepout_size"][0]) * design.units) if "keepout_size" in settings else 0
        keepouts = [(design.die[2] - keepout, design.die[1], design.die[2], design.die[1] + keepout)] if keepout else []
        far = []
        worst_all = 0.0
        for function, (master, count) in mix.items():
            width = round(lef.macros[master].width * design.units)
            placed = [(name, design.components[name]) for name, site in sites.items()
                      if site[1] == function and name in design.components]
            points = [(item.x + width // 2, item.y + row_height // 2) for name, item in placed]
            worst, where = layout.worst_distance(design.rows, points, keepouts)
            if worst < 0:
                far.append(f"{function} has no cell")
                continue
            if not changes:
                worst_all = max(worst_all, design.um(worst))
                report.line(f"{function:9s} worst distance {design.um(worst):6.2f} um, at ({design.um(where[0]):.2f}, "
                            f"{design.um(where[1]):.2f})")
                if design.um(worst) > bound:
                    far.append(f"{function} {design.um(worst):.2f} um")
                continue

            # Over the free spares
            free = [point for point, (name, item) in zip(points, placed) if name not in taken]
            takers = sorted({taken[name] for name, item in placed if name in taken})
            free_worst, free_where = (worst, where) if len(free) == len(points) else \
                layout.worst_distance(design.rows, free, keepouts)
            if free_worst < 0:
                far.append(f"{function} has no free spare")
                continue
            worst_all = max(worst_all, design.um(free_worst))
            report.line(f"{function:9s} worst distance {design.um(free_worst):6.2f} um over {len(free)} free, at "
                        f"({design.um(free_where[0]):.2f}, {design.um(free_where[1]):.2f}), "
                        f"{design.um(worst):6.2f} um over all {len(points)}")
            if free_worst > worst:
                report.line(f"{function} widened by {' '.join(takers)} from {design.um(worst):.2f} um at "
                            f"({design.um(where[0]):.2f}, {design.um(where[1]):.2f}) to {design.um(free_worst):.2f} um "
                            f"at ({design.um(free_where[0]):.2f}, {design.um(free_where[1]):.2f})")
            if design.um(free_worst) > bound:
                far.append(f"{function} {design.um(free_worst):.2f} um with {' '.join(takers)} taken")
        report.check(not far, f"every standard-cell site within {worst_all:.2f} um of a "
                     + ("free " if changes else "") + f"spare of each function (at most {bound} um)"
                     + (f"; {far[0]}" if far else ""))

        # SPARE MAP
        if options.map:
            with open(options.map, "w") as handle:
                handle.write("# Spare cells of the finished layout: instance, cell, function, island, "
                             "site (lower left x and y in um) and orientation"
                             + (", then free or taken with the change that took it.\n" if changes else ".\n"))
                for name, (master, function, island, x, y, orient) in sorted(sites.items(), key=lambda item: (item[1][2], item[0])):
                    item = design.components.get(name)
                    if item is not None:
                        state = (f" taken:{taken[name]}" if name in taken else " free") if changes else ""
                        handle.write(f"{name} {item.master} {function} {island} {design.um(item.x):.3f} "
                                     f"{design.um(item.y):.3f} {item.orient}{state}\n")
            report.line(f"spare map written to {options.map}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report.check(False, f"could not run: {error}")
    if report.failures:
        report.line(f"{len(report.failures)} checks failed")
        return 1
    report.line("all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
