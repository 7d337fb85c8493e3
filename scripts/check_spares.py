import argparse
import collections
import sys

import layout
from check_floorplan import Report
from layout import CheckError

TIE_FUNCTIONS = {"tie_low": "L", "tie_high": "H"}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--map", help="where the spare map is written")
    options = parser.parse_args()

    report = Report("check-spares")
    try:
        settings = layout.tcl_settings(*options.settings)
        bound = float(settings["spare_bound"][0])
        fanout = int(settings["spare_tie_fanout"][0])
        words = settings["spare_mix"]
        mix = {words[index + 1]: (words[index], int(words[index + 2])) for index in range(0, len(words), 3)}
        sites = read_sites(options.sites)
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
        moved = []
        for name, (master, function, island, x, y, orient) in sites.items():
            item = design.components.get(name)
            if item is not None and ((item.x, item.y, item.orient) != (x, y, orient) or item.status != "FIXED"):
                moved.append(f"{name} at ({design.um(item.x):.3f}, {design.um(item.y):.3f}) {item.orient} {item.status}, "
                             f"plan ({design.um(x):.3f}, {design.um(y):.3f}) {orient}")
        report.check(not moved, f"{len(sites) - len(moved) - len(missing)} of {len(sites)} spares FIXED on their planned sites"
                     + (f"; first {moved[0]}" if moved else ""))

        # CONNECTIONS
        pins_of = collections.defaultdict(dict)
        for net in design.nets.values():
            for instance, pin in net.connections:
                if instance in sites:
                    pins_of[instance][pin] = net
        open_inputs, untied, loaded, foreign, crowded, shared = [], [], [], [], [], []
        tie_loads = collections.Counter()
        for name, (master, function, island, x, y, orient) in sites.items():
            if name not in design.components:
                continue
            macro = lef.macros[master]
            cell_ties = []
            for pin, direction in macro.pin_direction.items():
                if macro.pin_use.get(pin) in ("POWER", "GROUND"):
                    continue
                net = pins_of[name].get(pin)
                if direction == "OUTPUT":
                    others = [c for c in net.connections if c != (name, pin)] if net else []
                    if function in TIE_FUNCTIONS and TIE_FUNCTIONS[function] == pin and function == "tie_low":
                        for instance, other_pin in others:
                            site = sites.get(instance)
                            if site is None or site[2] != island or site[1] in TIE_FUNCTIONS:
                                foreign.append(f"{instance}/{other_pin} on {net.name}")
                        tie_loads[name] = len(others)
                        if len(others) > fanout:
                            crowded.append(f"{name} drives {len(others)}")
                    elif others:
                        loaded.append(f"{name}/{pin} drives {net.name}")
                    continue
                if net is None:
                    open_inputs.append(f"{name}/{pin}")
                    continue
                drivers = [instance for instance, other_pin in net.connections
                           if sites.get(instance, (None, None, None))[1] == "tie_low" and other_pin == "L"
                           and sites[instance][2] == island]
                if len(drivers) != 1:
                    untied.append(f"{name}/{pin} on {net.name}")
                elif drivers[0] in cell_ties:
                    shared.append(f"{name}/{pin} on {net.name}")
                else:
                    cell_ties.append(drivers[0])
        inputs = sum(tie_loads.values())
        report.check(not open_inputs and not untied,
                     f"{inputs} spare inputs tied low, each to a tie cell of its own island"
                     + (f"; first open {open_inputs[0]}" if open_inputs else "")
                     + (f"; first not tied {untied[0]}" if untied else ""))
        report.check(not shared, "the inputs of each spare on different tie cells"
                     + (f"; first {shared[0]}" if shared else ""))
        report.check(not crowded, f"at most {max(tie_loads.values(), default=0)} inputs on a tie cell (at most {fanout})"
                     + (f"; {crowded[0]}" if crowded else ""))
        report.check(not loaded, "every spare output open, the tie-low outputs aside"
                     + (f"; {len(loaded)} driving, first {loaded[0]}" if loaded else ""))
        report.check(not foreign, "nothing but spare inputs of their own island on the tie nets"
                     + (f"; first {foreign[0]}" if foreign else ""))

        # DISTANCE
        row_height = round(layout.ROW_HEIGHT_UM * design.units)
        keepout = round(float(settings["keepout_size"][0]) * design.units) if "keepout_size" in settings else 0
        keepouts = [(design.die[2] - keepout, design.die[1], design.die[2], design.die[1] + keepout)] if keepout else []
        far = []
        worst_all = 0.0
        for function, (master, count) in mix.items():
            width = round(lef.macros[master].width * design.units)
            points = [(item.x + width // 2, item.y + row_height // 2) for name, site in sites.items()
                      if site[1] == function and (item := design.components.get(name)) is not None]
            worst, where = layout.worst_distance(design.rows, points, keepouts)
            if worst < 0:
                far.append(f"{function} has no cell")
                continue
            worst_all = max(worst_all, design.um(worst))
            report.line(f"{function:9s} worst distance {design.um(worst):6.2f} um, at ({design.um(where[0]):.2f}, "
                        f"{design.um(where[1]):.2f})")
            if design.um(worst) > bound:
                far.append(f"{function} {design.um(worst):.2f} um")
        report.check(not far, f"every standard-cell site within {worst_all:.2f} um of a spare of each function "
                     f"(at most {bound} um)" + (f"; {far[0]}" if far else ""))

        # SPARE MAP
        if options.map:
            with open(options.map, "w") as handle:
                handle.write("# Spare cells of the finished layout: instance, cell, function, island, "
                             "site (lower left x and y in um) and orientation.\n")
                for name, (master, function, island, x, y, orient) in sorted(sites.items(), key=lambda item: (item[1][2], item[0])):
                    item = design.components.get(name)
                    if item is not None:
                        handle.write(f"{name} {item.master} {function} {island} {design.um(item.x):.3f} "
                                     f"{design.um(item.y):.3f} {item.orient}\n")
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
