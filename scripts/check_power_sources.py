#!/usr/bin/env python3
# ============================================================================
# check_power_sources.py : build's IR feed points against committed ones
# ============================================================================
#
#   check_power_sources.py GENERATED.toml COMMITTED.toml

import sys
import tomllib

NETS = ("VDD", "VSS")
PAD_UM = 16.0


def read_sources(path):
    with open(path, "rb") as file:
        text = file.read().decode()
    sources = tomllib.loads(text)["power"]["sources"]
    points = {}
    for net in NETS:
        points[net] = []
        for layer, x, y in sources[net]:
            if layer != "M9" or not all(isinstance(value, (int, float)) for value in (x, y)):
                raise ValueError(f"{net} feed point {[layer, x, y]} is not an M9 point in um")
            points[net].append((x, y))
    return text, points


# Bumps of one net are at least 50 um apart and every feed point lies inside
# its bump's 16 um pad, so points closer than a pad belong to the same bump.
def count_bumps(points):
    owner = list(range(len(points)))

    def root(index):
        while owner[index] != index:
            owner[index] = owner[owner[index]]
            index = owner[index]
        return index

    for first, (x1, y1) in enumerate(points):
        for second in range(first + 1, len(points)):
            x2, y2 = points[second]
            if max(abs(x1 - x2), abs(y1 - y2)) <= PAD_UM:
                owner[root(first)] = root(second)
    return len({root(index) for index in range(len(points))})


def main():
    if len(sys.argv) != 3:
        print("usage: check_power_sources.py GENERATED.toml COMMITTED.toml", file=sys.stderr)
        return 2

    sides = {}
    for side, path in zip(("generated", "committed"), sys.argv[1:]):
        try:
            sides[side] = read_sources(path)
        except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
            print(f"FAIL: cannot read the {side} feed points {path}: {error}")
            return 2

    # counts table
    print(f"generated  {sys.argv[1]}")
    print(f"committed  {sys.argv[2]}")
    print(f"{'':11}{'VDD bumps':>10}{'VSS bumps':>11}{'VDD points':>12}{'VSS points':>12}")
    for side, (text, points) in sides.items():
        bumps = [count_bumps(points[net]) for net in NETS]
        counts = [len(points[net]) for net in NETS]
        print(f"{side:11}{bumps[0]:>10}{bumps[1]:>11}{counts[0]:>12}{counts[1]:>12}")

    if sides["generated"][0] == sides["committed"][0]:
        print("power sources match")
        return 0

    # first differing line
    generated = sides["generated"][0].split("\n")
    committed = sides["committed"][0].split("\n")
    line = next((index for index, pair in enumerate(zip(generated, committed)) if pair[0] != pair[1]),
                min(len(generated), len(committed)))
    print(f"FAIL: power sources differ, first at line {line + 1}")
    for side, lines in (("generated", generated), ("committed", committed)):
        text = lines[line] if line < len(lines) else "(end of file)"
        print(f"  {side}  {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
