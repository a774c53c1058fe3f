#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


class MapError(Exception):
    pass


# A point of a pin shape in the pin's own frame, turned by its orientation.
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, flags=re.S | re.M)
    if not match:
        raise MapError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, flags=re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, flags=re.M)
    if not units or not die:
        raise MapError(f"{path}: no units or no rectangular die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    count, body = section(text, "PINS", path)

    pins = []
    supplies = {}
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    if len(statements) != count:
        raise MapError(f"{path}: {len(statements)} pins, the section header gives {count}")
    for statement in statements:
        head = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if not head or not direction:
            raise MapError(f"{path}: unreadable pin {statement[:60]!r}")
        name = head.group(1).replace("\\", "")
        if "+ SPECIAL" in statement:
            layers = sorted(set(re.findall(r"\+\s+LAYER\s+(\S+)", statement)))
            supplies[name] = f"{name} {statement.count('+ PORT')} ports on {', '.join(layers)}"
            continue

        # One port with one shape: a port of several shapes or several ports is not a signal pin of this flow.
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if len(shapes) != 1 or len(places) != 1 or statement.count("+ PORT") > 1:
            raise MapError(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} places, one of each "
                           "is expected")
        layer, x0, y0, x1, y1 = shapes[0]
        px, py, orientation = places[0]
        if orientation not in TURN:
            raise MapError(f"{path}: pin {name} has orientation {orientation}")
        corners = [TURN[orientation](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
        xs = [int(px) + x for x, _ in corners]
        ys = [int(py) + y for _, y in corners]
        box = [min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale]

        # The edge is the die side that the shape touches.
        gaps = {"W": box[0] - die[0], "S": box[1] - die[1], "E": die[2] - box[2], "N": die[3] - box[3]}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 0.001:
            raise MapError(f"{path}: pin {name} lies {gaps[edge]:.3f} um inside the die edge")
        pins.append({
            "pin": name,
            "direction": direction.group(1).lower(),
            "use": (use.group(1) if use else "SIGNAL").lower(),
            "edge": edge,
            "layer": layer,
            "x_um": f"{(box[0] + box[2]) / 2:.3f}",
            "y_um": f"{(box[1] + box[3]) / 2:.3f}",
        })
    if not pins:
        raise MapError(f"{path}: no signal pins")
    return pins, die, supplies


# Pins run along each edge in the order of the edge's coordinate, west and east from south to north, south and north
# from west to east.
def edge_order(pin):
    along = float(pin["y_um"]) if pin["edge"] in "WE" else float(pin["x_um"])
    return ("WSEN".index(pin["edge"]), along, pin["pin"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not Path(arguments.def_file).is_file():
        raise MapError(f"missing input {arguments.def_file}")

    pins, die, supplies = read_pins(arguments.def_file)
    pins.sort(key=edge_order)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(pins[0].keys()))
        writer.writeheader()
        writer.writerows(pins)

    counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in "WSEN"}
    print(f"pins: {len(pins)} signal pins of {arguments.def_file} (die {die[2]:.3f} x {die[3]:.3f} um), "
          f"west {counts['W']}, south {counts['S']}, east {counts['E']}, north {counts['N']}, in {arguments.out}")
    print(f"pins: supply pins left out: {'; '.join(supplies.values()) or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MapError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
