import argparse
import collections
import os
import re
import sys

import klayout.db as db

# The merge names the vias of the DEF VIA_*, and the router's wires reach the top cell through them.
VIA_PREFIX = "VIA_"


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        raise SystemExit(f"compare-masks: could not run: {message}")


def read_text(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def layer_names(platform):
    names = {}

    # Layer properties
    text = read_text(os.path.join(platform, "KLayout", "asap7.lyp"))
    for layer, datatype, label in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.*?)\s*</name>", text):
        words = label.split()
        if len(words) > 1 and words[-1] != "drawing":
            words[-1:] = ["." + words[-1].upper()]
        elif len(words) > 1:
            words.pop()
        names[(int(layer), int(datatype))] = "".join(words)

    # The technology's own map, whose names the router and the DEF use
    text = read_text(os.path.join(platform, "KLayout", "asap7.lyt"))
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise RuntimeError(f"no layer names in {platform}/KLayout")
    return names


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    if shape.is_text():
        return ("text", shape.text)
    return ("other", str(shape))


def placed(key, trans):
    kind, item = key
    if kind == "other":
        return key
    if trans.is_ortho() and not trans.is_mag():
        return (kind, item.transformed(trans.s_trans()))
    if kind == "box":
        return ("polygon", db.Polygon(item).transformed(trans))
    return (kind, item.transformed(trans))


def placements(instance):
    if instance.is_regular_array():
        return list(instance.cell_inst.each_cplx_trans())
    return [instance.cplx_trans]


class Gds:
    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise RuntimeError(f"{path}: no top cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise RuntimeError(f"{path}: {len(tops)} top cells, name one with --top")
            self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Top cell
        self.shapes = {}
        for layer, index in self.layers.items():
            self.shapes[layer] = collections.Counter(shape_key(shape) for shape in self.top.shapes(index).each())
        self.vias = collections.Counter()
        self.via_cells = collections.Counter()
        self.cells = collections.Counter()
        self.transforms = {}
        self.names = {}
        for instance in self.top.each_inst():
            cell = instance.cell.name
            for trans in placements(instance):
                key = (cell, str(trans))
                self.transforms[key] = trans
                if cell.startswith(VIA_PREFIX):
                    self.vias[key] += 1
                    self.via_cells[cell] += 1
                else:
                    self.cells[key] += 1
                    if instance.prop_id:
                        self.names[key] = instance.property(1)

        # Child cells
        self.children = {}
        for cell in self.layout.each_cell():
            if cell.cell_index() == self.top.cell_index():
                continue
            content = {layer: collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())
                       for layer, index in self.layers.items()}
            content["instances"] = collections.Counter((instance.cell.name, str(trans))
                                                       for instance in cell.each_inst()
                                                       for trans in placements(instance))
            self.children[cell.name] = content

    def via_shapes(self, keys):
        # Shapes of the given via placements, in the top cell's coordinates, by layer
        shapes = collections.defaultdict(collections.Counter)
        for (cell, text), count in keys.items():
            trans = self.transforms[(cell, text)]
            for layer, content in self.children[cell].items():
                if layer == "instances":
                    continue
                for key, number in content.items():
                    shapes[layer][placed(key, trans)] += number * count
        return shapes

    def count(self, layer):
        return sum(self.shapes.get(layer, {}).values()) + sum(
            sum(self.children[cell].get(layer, {}).values()) * number for cell, number in self.via_cells.items())


def compare(base, changed):
    # Via placements found in both give the same shapes to both sides, so only the others are flattened.
    base_vias = base.via_shapes(base.vias - changed.vias)
    changed_vias = changed.via_shapes(changed.vias - base.vias)
    layers = sorted(set(base.layers) | set(changed.layers))
    rows = []
    for layer in layers:
        old = base.shapes.get(layer, collections.Counter()) + base_vias.get(layer, collections.Counter())
        new = changed.shapes.get(layer, collections.Counter()) + changed_vias.get(layer, collections.Counter())
        cells = sorted(name for name in set(base.children) & set(changed.children)
                       if base.children[name].get(layer, collections.Counter())
                       != changed.children[name].get(layer, collections.Counter()))
        rows.append((layer, base.count(layer), changed.count(layer), sum((old - new).values()),
                     sum((new - old).values()), cells))
    return rows


def main():
    parser = Parser()
    parser.add_argument("--base", required=True, help="the GDS of the finished layout")
    parser.add_argument("--changed", required=True, help="the GDS after the change")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--top", help="the top cell, when a file holds more than one")
    parser.add_argument("--report", help="where the table is written too")
    parser.add_argument("--allow-layers", help="layer names that may differ, such as M1,V1,M2")
    options = parser.parse_args()

    lines = []
    try:
        names = layer_names(options.platform)
        allowed = None
        if options.allow_layers is not None:
            numbers = {name: layer for layer, name in names.items()}
            allowed = set()
            for word in filter(None, options.allow_layers.split(",")):
                match = re.fullmatch(r"(\d+)/(\d+)", word)
                if match:
                    allowed.add((int(match.group(1)), int(match.group(2))))
                elif word in numbers:
                    allowed.add(numbers[word])
                else:
                    raise RuntimeError(f"no layer {word} in the layer map")
        for path in (options.base, options.changed):
            if not os.path.isfile(path):
                raise RuntimeError(f"missing file {path}")
        base = Gds(options.base, options.top)
        changed = Gds(options.changed, options.top)
        if base.top.name != changed.top.name:
            raise RuntimeError(f"top cells {base.top.name} and {changed.top.name} differ")
    except RuntimeError as error:
        print(f"compare-masks: could not run: {error}")
        return 1

    def name(layer):
        return names.get(layer, "-")

    # LAYERS
    rows = compare(base, changed)
    inside = {layer for gds in (base, changed) for content in gds.children.values() for layer, shapes in content.items()
              if layer != "instances" and shapes}
    used = [row for row in rows if row[1] or row[2] or row[5] or row[0] in inside]
    differing = [row for row in used if row[3] or row[4] or row[5]]
    lines.append(f"base    {base.path}")
    lines.append(f"changed {changed.path}")
    lines.append(f"top cell {base.top.name}: shapes of the top cell and its via placements by layer, "
                 f"and the child cells that differ on the layer")
    lines.append("")
    lines.append(f"{'layer':8s} {'name':10s} {'base':>9s} {'changed':>9s} {'only base':>10s} {'only changed':>13s}  child cells")
    for layer, old, new, lost, gained, cells in differing:
        lines.append(f"{layer[0]:>3d}/{layer[1]:<4d} {name(layer):10s} {old:9d} {new:9d} {lost:10d} {gained:13d}  "
                     + (f"{len(cells)} ({' '.join(cells[:3])}{' ...' if len(cells) > 3 else ''})" if cells else "0"))
    if not differing:
        lines.append("(no layer differs)")
    lines.append("")
    unchanged = [row[0] for row in used if row not in differing]
    lines.append(f"unchanged layers ({len(unchanged)}): "
                 + ", ".join(f"{name(layer)} {layer[0]}/{layer[1]}" for layer in unchanged))

    # INSTANCES
    lost = base.cells - changed.cells
    gained = changed.cells - base.cells
    lines.append(f"standard-cell instances: {sum(base.cells.values())} in base, {sum(changed.cells.values())} in changed, "
                 f"{sum(lost.values())} only in base, {sum(gained.values())} only in changed")
    for side, keys, gds in (("only in base", lost, base), ("only in changed", gained, changed)):
        for key in sorted(keys)[:5]:
            lines.append(f"  {side}: {gds.names.get(key, '?')} {key[0]} {key[1]}")
    lines.append(f"via placements: {sum(base.vias.values())} in base, {sum(changed.vias.values())} in changed, "
                 f"{sum((base.vias - changed.vias).values())} only in base, "
                 f"{sum((changed.vias - base.vias).values())} only in changed")
    instances_differ = sorted(cell for cell in set(base.children) & set(changed.children)
                              if base.children[cell]["instances"] != changed.children[cell]["instances"])
    if instances_differ:
        lines.append(f"child cells whose instances differ: {' '.join(instances_differ)}")
    for side, cells in (("base", set(base.children) - set(changed.children)),
                        ("changed", set(changed.children) - set(base.children))):
        if cells:
            lines.append(f"cells only in {side}: {' '.join(sorted(cells))}")

    # VERDICT
    status = 0
    lines.append("")
    if allowed is None:
        lines.append(f"compare-masks: {len(differing)} layers differ"
                     + (f" ({' '.join(name(row[0]) for row in differing)})" if differing else "")
                     + (", standard-cell instances differ" if lost or gained else ", standard-cell instances the same"))
    else:
        outside = [row[0] for row in differing if row[0] not in allowed]
        permitted = ",".join(sorted(name(layer) for layer in allowed))
        failures = []
        if outside:
            failures.append(f"{len(outside)} layers differ outside {permitted}: "
                            + " ".join(f"{name(layer)} {layer[0]}/{layer[1]}" for layer in outside))
        if lost or gained:
            failures.append(f"standard-cell instances differ, {sum(lost.values())} only in base and "
                            f"{sum(gained.values())} only in changed")

        # Child cells must match whatever layers are allowed, since the masks of a changed cell are no base mask.
        inside_cells = sorted({cell for row in differing for cell in row[5]} | set(instances_differ))
        if inside_cells:
            failures.append(f"{len(inside_cells)} child cells differ: "
                            + " ".join(f"{name(row[0])} in {' '.join(row[5])}" for row in differing if row[5])
                            + (f" instances of {' '.join(instances_differ)}" if instances_differ else ""))
        for text in failures:
            lines.append(f"compare-masks: FAIL  {text}")
        if not failures:
            lines.append(f"compare-masks: pass  " + (f"{len(differing)} layers differ, all of them in {permitted}"
                                                       if differing else "no layer differs")
                         + ", and the standard-cell instances and child cells are the same")
        status = 1 if failures else 0

    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
