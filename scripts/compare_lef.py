#!/usr/bin/env python3
"""Compare the outline and pins of one macro in two LEF abstracts.

Usage: compare_lef.py OLD.lef NEW.lef [--macro NAME]

Reads each file's MACRO block: its SIZE, and for every PIN its DIRECTION, USE
and the LAYER and RECT shapes of its PORTs. Obstructions are not compared,
since they follow the routing inside the macro. Prints each difference and
ends with 'compare_lef: PASS' when the outline and every pin are equal, or
'compare_lef: FAIL' (exit 1). A file without the macro, or without pins or
a size, fails (exit 2).
"""

import argparse
import sys


def read_macro(path, name):
    """Return (size, pins) of the macro NAME (or the first macro) in PATH."""
    with open(path) as handle:
        tokens = []
        for line in handle:
            line = line.split("#", 1)[0]
            tokens.extend(line.replace(";", " ; ").split())
    size = None
    pins = {}
    index = 0
    macro = None
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO" and macro is None:
            if name is None or tokens[index + 1] == name:
                macro = tokens[index + 1]
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro:
            break
        if token == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
            continue
        if token == "PIN":
            pin = tokens[index + 1]
            entry = {"direction": None, "use": None, "shapes": []}
            index += 2
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == pin):
                word = tokens[index]
                if word == "DIRECTION":
                    entry["direction"] = tokens[index + 1]
                elif word == "USE":
                    entry["use"] = tokens[index + 1]
                elif word == "LAYER":
                    layer = tokens[index + 1]
                elif word == "RECT":
                    box = tuple(round(float(v), 4) for v in tokens[index + 1:index + 5])
                    entry["shapes"].append((layer, box))
                index += 1
            entry["shapes"].sort()
            pins[pin] = entry
            index += 2
            continue
        index += 1
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--macro")
    args = parser.parse_args()
    results = []
    for path in (args.old, args.new):
        macro, size, pins = read_macro(path, args.macro)
        if macro is None or size is None or not pins:
            print(f"compare_lef: ERROR {path}: no macro with a size and pins")
            return 2
        results.append((macro, size, pins))
    (old_name, old_size, old_pins), (new_name, new_size, new_pins) = results
    differences = 0
    if old_size != new_size:
        print(f"compare_lef: outline {old_size[0]} x {old_size[1]} -> {new_size[0]} x {new_size[1]}")
        differences += 1
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            print(f"compare_lef: pin {pin} missing from {args.new}")
            differences += 1
        elif pin not in old_pins:
            print(f"compare_lef: pin {pin} new in {args.new}")
            differences += 1
        elif old_pins[pin] != new_pins[pin]:
            print(f"compare_lef: pin {pin} differs: {old_pins[pin]} -> {new_pins[pin]}")
            differences += 1
    shapes = sum(len(entry["shapes"]) for entry in new_pins.values())
    print(f"compare_lef: {new_name} outline {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins, "
          f"{shapes} pin shapes compared")
    if differences:
        print(f"compare_lef: FAIL {differences} differences")
        return 1
    print("compare_lef: PASS outline and every pin equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
