import argparse
import collections
import re
import sys

import layout
from layout import CheckError

SLVT_MAX = 28.0                   # % of placed cells
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    options = parser.parse_args()

    try:
        lef = layout.platform_lef(options.platform)
        design = layout.Def(options.def_file, lef, read_routes=False)
        flavours = collections.Counter()
        for item in design.components.values():
            macro = lef.macros.get(item.master)
            if macro is None:
                raise CheckError(f"no LEF for cell {item.master}")
            if macro.kind.startswith("BLOCK") or PHYSICAL.match(item.master) or macro.kind == "CORE WELLTAP":
                continue
            found = FLAVOUR.search(item.master)
            if not found:
                raise CheckError(f"cell {item.master} of {item.name} has no flavour")
            if item.status not in ("PLACED", "FIXED", "FIRM", "COVER"):
                raise CheckError(f"{item.name} is not placed")
            flavours[found.group(1)] += 1
    except (CheckError, OSError, ValueError) as error:
        print(f"check-slvt: FAIL  could not run: {error}")
        return 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"check-slvt: FAIL  no placed cells in {options.def_file}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    print(f"check-slvt: {options.def_file}: {cells} placed cells, fill, tap and decap left out")
    for flavour, name in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
        print(f"check-slvt: {name:5s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:5.1f} %")
    passed = share <= SLVT_MAX
    print(f"check-slvt: {'pass' if passed else 'FAIL'}  SLVT {share:.1f} % of placed cells (at most 28 %)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
