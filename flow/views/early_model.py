#!/usr/bin/env python3
"""Early model: the late model with each clock to output moved to its early arrival"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("late")
    parser.add_argument("shifts", help="port, rise or fall, early minus late arrival in ps")
    parser.add_argument("early")
    arguments = parser.parse_args()

    shifts = {}
    with open(arguments.shifts) as table:
        for line in table:
            port, edge, shift = line.split()
            shifts[(port, edge)] = float(shift)

    text = open(arguments.late).read()
    text = re.sub(r"^library \((\w+)\)", r"library (\1_early)", text, count=1, flags=re.M)

    # Shift cell_rise and cell_fall of every clocked output arc
    moved = set()
    pieces = []
    at = 0
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = pin.group(1)
        depth, end = 1, pin.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        body = text[pin.end():end]
        if not re.search(r"timing_type\s*:\s*(rising|falling)_edge", body):
            continue

        def shifted(table):
            edge = table.group(2)
            if (name, edge) not in shifts:
                raise KeyError(f"no early arrival for {name} {edge}")
            moved.add((name, edge))
            values = [float(value) + shifts[(name, edge)] for value in table.group(3).split(",")]
            return table.group(1) + ",".join(f"{value:.5f}" for value in values) + table.group(4)

        body = re.sub(r'(cell_(rise|fall)\(\w+\)\s*\{\s*(?:index_1\("[^"]*"\);\s*)?values\(")([^"]*)(")',
                      shifted, body)
        pieces.append(text[at:pin.end()])
        pieces.append(body)
        at = end
    pieces.append(text[at:])

    if not moved:
        print("early_model: FAIL no clocked output arc found")
        return 1
    maker = "(flow/views/timing_model.tcl, flow/views/sort_timing.py)"
    early = "".join(pieces)
    if maker not in early:
        print(f"early_model: FAIL no line naming {maker} in {arguments.late}")
        return 1
    with open(arguments.early, "w") as target:
        target.write(early.replace(maker, "(flow/views/timing_model.tcl, flow/views/sort_timing.py and "
                                          "flow/views/early_model.py)", 1))
    print(f"early_model: moved {len(moved)} clocked output tables to their early arrival")
    return 0


if __name__ == "__main__":
    sys.exit(main())
