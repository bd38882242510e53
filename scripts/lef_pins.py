#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"lef pins: FAIL, {text}")
    sys.exit(1)


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = [line.split()[1] for line in lines if re.match(r"^MACRO\s+\S+", line)]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    pins = {}
    name = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and name is None:
            name = words[1]
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            if not pins[name]["shapes"]:
                fail(f"{path}:{number}: pin {name} has no shape")
            name = None
            layer = None
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                fail(f"{path}:{number}: unparsed shape of pin {name}")
            box = tuple(round(float(value), 3) for value in words[1:5])
            pins[name]["shapes"].append((layer, box))
    if name is not None:
        fail(f"{path}: pin {name} does not end")
    if not pins:
        fail(f"{path} has no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return macros[0], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("lef")
    args = parser.parse_args()
    reference_macro, reference = read_pins(args.reference)
    macro, pins = read_pins(args.lef)
    if macro != reference_macro:
        fail(f"macro {macro} against {reference_macro}")
    differences = []
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            differences.append(f"{name} is missing")
        elif name not in reference:
            differences.append(f"{name} is new")
        elif pins[name] != reference[name]:
            differences.append(f"{name} differs: {pins[name]} against {reference[name]}")
    for line in differences[:20]:
        print(line)
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    if differences:
        fail(f"{len(differences)} of {len(reference)} pins of {macro} differ from the reference")
    print(f"lef pins: PASS, {macro}: {len(pins)} pins with {shapes} shapes as in the reference")


if __name__ == "__main__":
    main()
