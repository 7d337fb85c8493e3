import argparse
import os
import re
import sys

import layout
from check_floorplan import trace_chains

FAULTS = {
    "keepout": "a placed cell moved into the keep-out",
    "pin": "ffe_valid[0] moved to the north edge",
    "macro": "the western SRAM of one pair turned so that its pins face west",
    "chain": "one flop's scan input cut from its chain",
    "site": "one slice register moved by one site",
    "strap": "a VDD strap added on M4",
    "row-end": "the M2 to M3 vias of the VDD column nearest the core's west edge taken out",
    "slvt": "a third of the LVT cells renamed to SLVT",
    "scan-netlist": "one flop's scan input tied low in the netlist",
    "spare": "one spare NAND2 input taken off its tie and put on a functional net",
    "spare-take": "the connect lines of a change applied to the nets, without routes",
    "spare-tie": "a pin that a change tied moved onto the fullest spare tie net",
    "wire": "one M2 wire of a signal net moved up by one track",
}


def die_size(lines):
    for line in lines:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            return numbers[2], numbers[3]
    raise SystemExit("break_layout: no DIEAREA")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def take_pin(lines, start, end, instance, pin):
    pattern = re.compile(r"(?<=\s)\( " + re.escape(instance) + " " + re.escape(pin) + r" \)( |(?=\n))")
    for index in range(start, end):
        if pattern.search(lines[index]):
            lines[index] = pattern.sub("", lines[index], count=1)
            return


def put_pin(lines, start, end, instance, pin, net):
    for index in range(start, end):
        if lines[index].startswith(f"    - {net} "):
            head = f"    - {net} "
            lines[index] = head + f"( {instance} {pin} ) " + lines[index][len(head):]
            return end
    lines.insert(end, f"    - {net} ( {instance} {pin} ) + USE SIGNAL ;\n")
    lines[start] = re.sub(r"\d+", lambda match: str(int(match.group()) + 1), lines[start], count=1)
    return end + 1


def net_loads(lines, start, end):
    # Loads of each net, by the connections on its first lines up to its first '+'
    loads, name = {}, None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            loads[name] = []
        elif not line.startswith("      ("):
            name = None
        if name is not None:
            loads[name] += re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
            if " + " in line or line.rstrip().endswith(";"):
                name = None
    return loads


def break_def(lines, fault, chains, sites, change=None):
    width, height = die_size(lines)
    if fault == "keepout":
        start, end = section(lines, "COMPONENTS")
        for index in range(start, end):
            if "+ PLACED" in lines[index] and "FILLER" not in lines[index]:
                lines[index] = re.sub(r"PLACED \( -?\d+ -?\d+ \)", f"PLACED ( {width - 15000} 15120 )", lines[index])
                return lines
    if fault == "pin":
        start, end = section(lines, "PINS")
        for index in range(start, end):
            if re.match(r"\s*- ffe_valid\\?\[0\\?\]", lines[index]):
                for other in range(index, end):
                    if re.search(r"(PLACED|FIXED) \(", lines[other]):
                        lines[other] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {width // 2} {height} )", lines[other])
                        return lines
    if fault == "macro":
        start, end = section(lines, "COMPONENTS")
        for index in range(start, end):
            if "fakeram_256x64" in lines[index] and lines[index].rstrip().endswith(" FN ;"):
                lines[index] = lines[index].rstrip()[:-4] + " N ;\n"
                return lines
    if fault == "chain":
        flop = chains[3][100]
        start, end = section(lines, "NETS")
        for index in range(start, end):
            for match in re.finditer(r"\( (\S+) SI \) ", lines[index]):
                if match.group(1).replace("\\", "") == flop:
                    lines[index] = lines[index][:match.start()] + lines[index][match.end():]
                    return lines
    if fault == "site":
        name = sites[0]
        start, end = section(lines, "COMPONENTS")
        for index in range(start, end):
            words = lines[index].split()
            if len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") == name:
                lines[index] = re.sub(r"(PLACED|FIXED) \( (-?\d+) ",
                                      lambda match: f"{match.group(1)} ( {int(match.group(2)) + 54} ", lines[index])
                return lines
    if fault == "strap":
        start, end = section(lines, "SPECIALNETS")
        for index in range(start, end):
            if "+ ROUTED" in lines[index]:
                lines.insert(index + 1, f"      NEW M4 24 + SHAPE STRIPE ( 20000 60000 ) ( 80000 60000 )\n")
                return lines
    if fault == "row-end":
        start, end = section(lines, "SPECIALNETS")
        net = next(index for index in range(start, end) if re.match(r"\s*- VDD\b", lines[index]))
        last = next((index for index in range(net + 1, end) if re.match(r"\s*- ", lines[index])), end)
        columns = [int(match.group(1)) for index in range(net, last)
                   for match in [re.search(r"\sM9 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( \1 ", lines[index])] if match]
        if columns:
            x = min(columns)
            stack = re.compile(rf"\s(?:NEW|ROUTED) M2 \d+ \+ SHAPE STRIPE \( {x} -?\d+ \) VIA23\w*\s*$")
            kept = [line for line in lines[net:last] if not stack.search(line)]
            if len(kept) < last - net:
                lines[net:last] = kept
                return lines
    if fault == "slvt":
        start, end = section(lines, "COMPONENTS")
        count = 0
        for index in range(start, end):
            if "_ASAP7_75t_L " in lines[index] and not re.search(r"(TAPCELL|FILLER|DECAP)", lines[index]):
                count += 1
                if count % 3 == 0:
                    lines[index] = lines[index].replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ")
        return lines
    if fault == "spare":
        pin = "( spare_i12_nand2_0 A ) "
        start, end = section(lines, "NETS")
        tied = next((index for index in range(start, end) if pin in lines[index]), None)
        target = next((index for index in range(start, end)
                       if lines[index].startswith("    - ") and "spare_" not in lines[index]), None)
        if tied is not None and target is not None:
            lines[tied] = lines[tied].replace(pin, "", 1)
            words = lines[target].split(" ", 6)
            lines[target] = " ".join(words[:6]) + " " + pin + (words[6] if len(words) > 6 else "\n")
            return lines
    if fault == "spare-take":
        start, end = section(lines, "NETS")
        # An open pin, such as a spare's output, is on no net to leave.
        for words in change:
            if words[0] == "connect":
                take_pin(lines, start, end, words[1], words[2])
                end = put_pin(lines, start, end, words[1], words[2], words[3])
        return lines
    if fault == "spare-tie":
        start, end = section(lines, "NETS")
        loads = net_loads(lines, start, end)
        ties = {net: pins for net, pins in loads.items() if re.fullmatch(r"spare_i\d+_tie_low_\d+_net", net)}
        tied = next(((instance, pin) for pins in ties.values() for instance, pin in pins
                     if not instance.startswith("spare_")), None)
        if tied is not None:
            fullest = max((net for net, pins in ties.items() if tied not in pins), key=lambda net: len(ties[net]))
            take_pin(lines, start, end, *tied)
            put_pin(lines, start, end, *tied, fullest)
            return lines
    if fault == "wire":
        start, end = section(lines, "NETS")
        for index in range(start, end):
            match = re.match(r"(\s+NEW M2 \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \)\s*)$", lines[index])
            if match:
                lines[index] = f"{match.group(1)}{int(match.group(2)) + 36}{match.group(3)}"
                return lines
    raise SystemExit(f"break_layout: fault {fault} found nothing to change")


def break_netlist(lines, flop):
    escaped = "\\" + flop + " "
    for index, line in enumerate(lines):
        if escaped in line or re.search(r"\s" + re.escape(flop) + r"\s", line):
            for other in range(index, min(index + 12, len(lines))):
                if ".SI(" in lines[other]:
                    lines[other] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[other])
                    return lines
    raise SystemExit(f"break_layout: no instance {flop} in the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--layout", help="the DEF whose chains are traced, when not the source")
    parser.add_argument("--sites", help="the slice site map")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--change", help="the change description that spare-take applies")
    options = parser.parse_args()

    chains = {}
    if options.fault in ("chain", "scan-netlist"):
        design = layout.Def(options.layout or options.source, layout.platform_lef(options.platform), read_routes=False)
        traced = trace_chains(design)[1]
        chains = {index: flops for index, (flops, inversions) in traced.items()}
    sites = []
    if options.sites:
        with open(options.sites) as handle:
            sites = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

    change = []
    if options.fault == "spare-take":
        if not options.change:
            raise SystemExit("break_layout: spare-take needs --change")
        with open(options.change) as handle:
            change = [line.split() for line in handle if line.split() and not line.startswith("#")]

    with open(options.source) as handle:
        lines = handle.readlines()
    if options.fault == "scan-netlist":
        lines = break_netlist(lines, chains[3][100])
    else:
        lines = break_def(lines, options.fault, chains, sites, change)
    with open(options.output, "w") as handle:
        handle.writelines(lines)
    print(f"break_layout: {options.output}: {FAULTS[options.fault]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
