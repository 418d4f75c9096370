#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Header lines, and each section as its count line and statements."""
    header = []
    sections = {}
    with open(path) as handle:
        lines = iter(handle.readlines())
    for line in lines:
        words = line.split()
        if words and words[0] in SECTIONS and len(words) >= 2 and words[1] != "SECTION":
            name = words[0]
            statements = []
            current = []
            for inner in lines:
                if inner.strip() == f"END {name}":
                    break
                current.append(inner)
                if inner.rstrip().endswith(";"):
                    statements.append("".join(current))
                    current = []
            if current:
                sys.exit(f"splice_def: {path}: unfinished statement in {name}")
            sections[name] = statements
            header.append(("section", name))
        elif line.strip() == "END DESIGN":
            header.append(("end", line))
        else:
            header.append(("line", line))
    return header, sections


def write_def(path, header, sections):
    with open(path, "w") as handle:
        for kind, value in header:
            if kind == "section":
                statements = sections[value]
                handle.write(f"{value} {len(statements)} ;\n")
                handle.writelines(statements)
                handle.write(f"END {value}\n")
            else:
                handle.write(value)


def statement_name(statement):
    return plain(statement.split()[1])


def net_pins(statement):
    """Pins of a net statement: the ( instance pin ) groups ahead of the first option."""
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read_layers(lef_path):
    """Routing and cut layers in order, the cut layers, and the layers of each via that the
    technology defines."""
    layers = []
    cuts = set()
    vias = {}
    current = None
    kind = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and kind is None:
                current, kind = words[1], "layer"
            elif words[0] == "VIA" and len(words) >= 2 and kind is None:
                current, kind = words[1], "via"
                vias[current] = []
            elif words[0] == "END" and len(words) == 2 and words[1] == current:
                current, kind = None, None
            elif kind == "layer" and words[0] == "TYPE" and words[1] in ("CUT", "ROUTING") and current not in layers:
                layers.append(current)
                if words[1] == "CUT":
                    cuts.add(current)
            elif kind == "via" and words[0] == "LAYER":
                vias[current].append(words[1])
    return layers, cuts, vias


def def_vias(statements):
    vias = {}
    for statement in statements:
        words = statement.split()
        layers = []
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        for index, word in enumerate(words):
            if word == "RECT" and index + 1 < len(words):
                layers.append(words[index + 1])
        vias[words[1]] = sorted(set(layers))
    return vias


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def wiring_items(statement, via_layers, cuts):
    """Shapes of a net's wiring as (layer, item) pairs, a via under each of its layers."""
    words = tokens_of(statement)
    items = collections.Counter()
    index = 0
    layer = None
    last = None
    routing = False

    def point(at):
        values = []
        at += 1
        while words[at] != ")":
            values.append(words[at])
            at += 1
        return values, at + 1

    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ROUTING_STARTS
            if routing:
                layer = words[index + 2]
                last = None
                index += 3
            else:
                index += 2
            continue
        if not routing or word == ";":
            index += 1
            continue
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif word == "(":
            values, index = point(index)
            x = values[0] if values[0] != "*" else last[0]
            y = values[1] if values[1] != "*" else last[1]
            extension = values[2] if len(values) > 2 else ""
            here = (x, y, extension)
            if last is not None:
                ends = sorted([last, here])
                items[(layer, ("wire", layer, ends[0], ends[1]))] += 1
            last = here
        elif word == "RECT":
            values, index = point(index + 1)
            items[(layer, ("patch", layer, last[:2], tuple(values)))] += 1
        elif word == "VIRTUAL":
            values, index = point(index + 1)
            last = (values[0], values[1], "")
        else:
            if word not in via_layers:
                sys.exit(f"splice_def: unknown via or keyword {word} in net {words[1]}")
            layers = via_layers[word]
            for via_layer in layers:
                items[(via_layer, ("via", word, last[:2]))] += 1
            metals = [name for name in layers if name not in cuts]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            index += 1
    return items


def changed_layers(old, new, via_layers, cuts):
    old_items = wiring_items(old, via_layers, cuts)
    new_items = wiring_items(new, via_layers, cuts)
    return {layer for layer, _ in (old_items - new_items) + (new_items - old_items)}


def layer_order(cuts):
    return lambda name: (int(re.sub(r"\D", "", name) or 0), name in cuts)


def read_names(path):
    with open(path) as handle:
        return [plain(line.strip()) for line in handle if line.strip()]


def splice(arguments):
    nets = read_names(arguments.nets)
    header, patched = read_def(arguments.patched)
    _, routed = read_def(arguments.routed)
    routed_nets = {statement_name(s): s for s in routed["NETS"] if statement_name(s) in nets}
    missing = [name for name in nets if name not in routed_nets]
    if missing:
        sys.exit(f"splice_def: {arguments.routed} lacks {len(missing)} nets: {' '.join(missing[:10])}")

    # vias that the router defined beside those of the patched DEF
    known = {statement.split()[1] for statement in patched.get("VIAS", [])}
    for statement in routed.get("VIAS", []):
        via = statement.split()[1]
        if via not in known and any(via in tokens_of(routed_nets[name]) for name in nets):
            patched.setdefault("VIAS", []).append(statement)
            print(f"splice_def: via {via} added")

    replaced = 0
    statements = patched["NETS"]
    for index, statement in enumerate(statements):
        name = statement_name(statement)
        if name not in routed_nets:
            continue
        new = routed_nets[name]
        if net_pins(new) != net_pins(statement):
            sys.exit(f"splice_def: net {name} has other pins in {arguments.routed}")
        if len(net_pins(new)) > 1 and "ROUTED" not in new.split():
            sys.exit(f"splice_def: net {name} has no wiring in {arguments.routed}")
        statements[index] = new
        replaced += 1
    if replaced != len(nets):
        sys.exit(f"splice_def: {replaced} of {len(nets)} nets found in {arguments.patched}")
    write_def(arguments.output, header, patched)
    print(f"splice_def: {replaced} nets spliced into {arguments.output}")
    return 0


def choose(arguments):
    """Of the candidate layouts, the one whose changed nets differ from the patched DEF on the
    fewest layers, then in the fewest shapes; the candidate given first wins a tie."""
    changed = read_names(arguments.nets)
    _, cuts, via_layers = read_layers(arguments.lef)
    _, patched = read_def(arguments.patched)
    via_layers.update(def_vias(patched.get("VIAS", [])))
    patched_nets = {statement_name(s): s for s in patched["NETS"] if statement_name(s) in changed}
    lines = []
    best = None
    for path in arguments.candidates:
        if not os.path.exists(path):
            lines.append(f"{path}: no clean route")
            continue
        _, candidate = read_def(path)
        candidate_vias = dict(via_layers, **def_vias(candidate.get("VIAS", [])))
        candidate_nets = {statement_name(s): s for s in candidate["NETS"] if statement_name(s) in changed}
        layers = set()
        shapes = 0
        for name in changed:
            old = wiring_items(patched_nets[name], candidate_vias, cuts)
            new = wiring_items(candidate_nets[name], candidate_vias, cuts)
            difference = (old - new) + (new - old)
            layers |= {layer for layer, _ in difference}
            shapes += len({item for _, item in difference})
        layers = sorted(layers, key=layer_order(cuts))
        lines.append(f"{path}: {len(layers)} changed layers, {' '.join(layers)}; {shapes} shapes changed")
        if best is None or (len(layers), shapes) < best[0]:
            best = ((len(layers), shapes), path)
    if best is None:
        print("\n".join(lines))
        sys.exit("splice_def: no candidate routed clean")
    shutil.copyfile(best[1], arguments.output)
    lines.append(f"chosen: {best[1]}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def components(statements):
    cells = {}
    for statement in statements:
        words = tokens_of(statement)
        state = [words[2]]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                state += [word, words[index + 2], words[index + 3], words[index + 5]]
            elif word == "UNPLACED":
                state.append(word)
        cells[plain(words[1])] = tuple(state)
    return cells


def compare(arguments):
    all_layers, cuts, via_layers = read_layers(arguments.lef)
    base_header, base = read_def(arguments.base)
    final_header, final = read_def(arguments.final)
    via_layers.update(def_vias(base.get("VIAS", [])))
    via_layers.update(def_vias(final.get("VIAS", [])))
    allowed = set(read_names(arguments.nets)) if arguments.nets else set()
    lines = []
    failures = []

    # cells
    base_cells = components(base["COMPONENTS"])
    final_cells = components(final["COMPONENTS"])
    added = sorted(set(final_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(final_cells))
    resized = sorted(name for name in set(base_cells) & set(final_cells)
                     if base_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(final_cells)
                   if base_cells[name][1:] != final_cells[name][1:])
    lines.append(f"cells: {len(base_cells)} in the base, {len(final_cells)} after the change")
    for title, names in (("added", added), ("removed", removed), ("resized or swapped", resized),
                         ("moved or with another placement status", moved)):
        lines.append(f"cells {title}: {len(names)}")
        lines.extend(f"  {name}" for name in names)
        if names:
            failures.append(f"{len(names)} cells {title}")

    # other sections
    for name in ("VIAS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        same = base.get(name, []) == final.get(name, [])
        lines.append(f"section {name}: {'unchanged' if same else 'changed'}")
        if not same and name != "VIAS":
            failures.append(f"section {name} changed")
    base_lines = [value for kind, value in base_header if kind == "line"]
    final_lines = [value for kind, value in final_header if kind == "line"]
    same = base_lines == final_lines
    lines.append(f"rows, tracks and outline: {'unchanged' if same else 'changed'}")
    if not same:
        failures.append("rows, tracks or outline changed")

    # nets
    base_nets = {statement_name(s): s for s in base["NETS"]}
    final_nets = {statement_name(s): s for s in final["NETS"]}
    made = sorted(set(final_nets) - set(base_nets))
    lost = sorted(set(base_nets) - set(final_nets))
    lines.append(f"nets: {len(base_nets)} in the base, {len(final_nets)} after the change, "
                 f"{len(made)} made, {len(lost)} removed")
    if lost:
        failures.append(f"{len(lost)} nets removed")
    rewired = []
    by_layer = collections.defaultdict(list)
    for name in sorted(set(final_nets)):
        old = base_nets.get(name, f"- {name} ;")
        new = final_nets[name]
        if old == new:
            continue
        pins_changed = net_pins(old) != net_pins(new)
        layers = sorted(changed_layers(old, new, via_layers, cuts), key=layer_order(cuts))
        rewired.append((name, pins_changed, layers))
        for layer in layers:
            by_layer[layer].append(name)
        if name not in allowed:
            failures.append(f"net {name} changed but is not a changed net")
    lines.append(f"nets with other pins or wiring: {len(rewired)}")
    for name, pins_changed, layers in rewired:
        lines.append(f"  {name}: {'pins and ' if pins_changed else ''}wiring on {' '.join(layers) or 'no layer'}")
    order = sorted(by_layer, key=layer_order(cuts))
    lines.append(f"changed layers: {' '.join(order) if order else 'none'} (a via counts on its cut layer and on the metal layers of its pads)")
    for layer in order:
        lines.append(f"  {layer}: {len(by_layer[layer])} nets")
    lines.append(f"unchanged layers: {' '.join(name for name in all_layers if name not in by_layer)}")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("compare: " + ("FAIL" if failures else "pass"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("splice", help="put the routed wiring of some nets into the patched DEF")
    one.add_argument("--patched", required=True)
    one.add_argument("--routed", required=True)
    one.add_argument("--nets", required=True, help="nets to splice, one a line")
    one.add_argument("--output", required=True)
    pick = commands.add_parser("choose", help="the candidate layout that changes the fewest layers")
    pick.add_argument("--patched", required=True)
    pick.add_argument("--candidates", required=True, nargs="+", help="spliced layouts, preferred first; missing ones are skipped")
    pick.add_argument("--nets", required=True, help="changed nets, one a line")
    pick.add_argument("--lef", required=True, help="technology LEF, for the layers of each via")
    pick.add_argument("--output", required=True)
    pick.add_argument("--report", required=True)
    two = commands.add_parser("compare", help="cells and wiring of a changed DEF against its base")
    two.add_argument("--base", required=True)
    two.add_argument("--final", required=True)
    two.add_argument("--lef", required=True, help="technology LEF, for the layers of each via")
    two.add_argument("--nets", help="nets that may change, one a line")
    two.add_argument("--report", required=True)
    arguments = parser.parse_args()
    return {"splice": splice, "choose": choose, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
