#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty model in a fixed order

write_timing_model writes a pin's timing groups in the order in which the
timer found its paths, and that order can change from one build of the same
layout to the next (trst_n's groups against tck and clk came out in either
order). This sorts the groups of each pin by related pin, timing type and
text, in the places that the groups held, and changes nothing else.
"""

import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened before start"""
    depth = 1
    braces = re.compile(r"[{}]")
    at = start
    while depth:
        brace = braces.search(text, at)
        if brace is None:
            raise ValueError(f"unbalanced group at offset {start}")
        depth += 1 if brace.group() == "{" else -1
        at = brace.end()
    return at


def key(group):
    related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    return (related.group(1) if related else "", kind.group(1) if kind else "", group)


def sort_pin(body):
    """Sort the timing groups at the top depth of one pin's body"""
    spans = []
    at = 0
    opening = re.compile(r"[{}]|timing\(\)\s*\{")
    depth = 0
    while True:
        token = opening.search(body, at)
        if token is None:
            break
        if token.group() == "{":
            depth += 1
            at = token.end()
        elif token.group() == "}":
            depth -= 1
            at = token.end()
        elif depth == 0:
            end = block_end(body, token.end())
            start = body.rfind("\n", 0, token.start()) + 1
            spans.append((start, end))
            at = end
        else:
            depth += 1
            at = token.end()
    if len(spans) < 2:
        return body, 0
    groups = [body[start:end] for start, end in spans]
    ordered = sorted(groups, key=key)
    pieces = []
    at = 0
    for (start, end), group in zip(spans, ordered):
        pieces.append(body[at:start])
        pieces.append(group)
        at = end
    pieces.append(body[at:])
    return "".join(pieces), sum(1 for a, b in zip(groups, ordered) if a != b)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty file, rewritten in place")
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    pieces = []
    at = 0
    pins = 0
    moved = 0
    for pin in re.finditer(r'pin\("[^"]+"\)\s*\{', text):
        if pin.start() < at:
            raise ValueError(f"pin group inside another at offset {pin.start()}")
        end = block_end(text, pin.end())
        body, count = sort_pin(text[pin.end():end - 1])
        pieces.append(text[at:pin.end()])
        pieces.append(body + "}")
        at = end
        pins += 1
        moved += count
    pieces.append(text[at:])
    if not pins:
        print(f"sort_timing: FAIL no pin group in {arguments.model}")
        return 1
    result = "".join(pieces)
    if sorted(result) != sorted(text):
        print(f"sort_timing: FAIL the sorted model does not hold the same text as {arguments.model}")
        return 1
    with open(arguments.model, "w") as target:
        target.write(result)
    print(f"sort_timing: {pins} pins of {arguments.model}, {moved} timing groups moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
