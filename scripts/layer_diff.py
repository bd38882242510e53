#!/usr/bin/env python3
"""Layers whose routing differs between two routed DEFs of one design.

Wires, patches and vias of every regular and special net are collected by
layer, vias under their cut layer, and a layer changes when any net's
shapes on it differ. A metal-only fix must leave the cells and their
places alone, so those are compared too.
"""

import re
import sys
from collections import defaultdict

VIA_NAME = re.compile(r"^(?:Via(\d)|via(\d)_(\d))")
CUT_OF_PAIR = {1: "Via1", 2: "Via2", 3: "Via3", 4: "Via4", 5: "TopVia1", 6: "TopVia2"}


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, flags=re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = match.group(1)
    return found


def via_cuts(text):
    cuts = {}
    for match in re.finditer(r"-\s+(\S+)(.*?);", text, flags=re.S):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        if layers:
            cuts[match.group(1)] = layers.group(2)
    return cuts


def cut_layer(name, cuts):
    if name in cuts:
        return cuts[name]
    match = VIA_NAME.match(name)
    if not match:
        sys.exit(f"via {name}: unknown cut layer")
    return CUT_OF_PAIR[int(match.group(1) or match.group(2))]


def net_shapes(text, cuts, layers):
    shapes = defaultdict(lambda: defaultdict(list))
    for statement in re.split(r";\s*\n", text):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        net = tokens[1]
        index = 2
        layer = None
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                index += 1
                if index < len(tokens) and tokens[index] in layers:
                    layer = tokens[index]
                    point = None
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x, y = values[0], values[1]
                if point is not None:
                    x = point[0] if x == "*" else x
                    y = point[1] if y == "*" else y
                    if layer is not None:
                        shapes[net][layer].append(("wire", point, (x, y)))
                point = (x, y)
                index = close
            elif token == "RECT":
                close = tokens.index(")", index + 1)
                shapes[net][layer].append(("rect", point, tuple(tokens[index + 2:close])))
                index = close
            elif token == "+":
                index += 1
                if index < len(tokens) and tokens[index] in ("SHAPE", "MASK", "STYLE"):
                    index += 1
                if tokens[index - 1] == "+" and tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                    continue
            elif point is not None and layer is not None and (token in cuts or VIA_NAME.match(token)):
                shapes[net][cut_layer(token, cuts)].append(("via", point, token))
            index += 1
    return shapes


def components(text):
    placed = {}
    for statement in text.split(";"):
        tokens = statement.split()
        if len(tokens) >= 3 and tokens[0] == "-":
            placed[tokens[1]] = (tokens[2], " ".join(tokens[3:]))
    return placed


def main():
    before_path, after_path = sys.argv[1:3]
    before = sections(before_path)
    after = sections(after_path)
    layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
    cuts = via_cuts(before["VIAS"])
    cuts.update(via_cuts(after["VIAS"]))

    cells_before = components(before["COMPONENTS"])
    cells_after = components(after["COMPONENTS"])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    changed = sorted(name for name in set(cells_before) & set(cells_after)
                     if cells_before[name] != cells_after[name])
    print(f"cells: {len(cells_before)} before, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} moved or resized")

    changed_nets = defaultdict(set)
    all_layers = set()
    for section in ("SPECIALNETS", "NETS"):
        old = net_shapes(before[section], cuts, layers)
        new = net_shapes(after[section], cuts, layers)
        for net in set(old) | set(new):
            for layer in set(old.get(net, {})) | set(new.get(net, {})):
                all_layers.add(layer)
                if sorted(old.get(net, {}).get(layer, [])) != sorted(new.get(net, {}).get(layer, [])):
                    changed_nets[layer].add(net)
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    for layer in order:
        if layer in all_layers:
            print(f"layer {layer}: {len(changed_nets[layer])} nets changed")
    print("changed layers: " + " ".join(l for l in order if changed_nets[l]))
    print("unchanged layers: " + " ".join(l for l in order if l in all_layers and not changed_nets[l]))
    if added or removed or changed:
        print("cells differ: " + " ".join((added + removed + changed)[:10]))


if __name__ == "__main__":
    main()
