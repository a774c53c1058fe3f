#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_dump(path):
    size, instance = None, None
    pins = defaultdict(lambda: {"direction": None, "use": None, "shapes": Counter()})
    obstructions = defaultdict(int)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "size" and len(fields) == 3:
            size = tuple(float(value) for value in fields[1:])
        elif fields[0] == "instance" and len(fields) == 5:
            instance = (fields[2], int(fields[3]))
        elif fields[0] == "pin" and len(fields) == 9:
            pin = pins[fields[1]]
            pin["direction"], pin["use"] = fields[2], fields[3]
            pin["shapes"][(fields[4], *(round(float(value), 3) for value in fields[5:]))] += 1
        elif fields[0] == "obstruction" and len(fields) == 6:
            obstructions[fields[1]] += 1
        else:
            raise ValueError(f"{path}: unexpected line '{line}'")
    if size is None or instance is None:
        raise ValueError(f"{path}: no size or instance line")
    return size, instance, pins, obstructions


# The routed DEF's pins, each shape placed on the die, in microns.
def read_def(path):
    units, die, text = None, None, []
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("PINS"):
                text.append("")
            elif line.startswith("END PINS"):
                break
            elif text:
                text.append(line)
    if units is None or die is None or not text:
        raise ValueError(f"{path}: no units, die area or pins")
    pins = {}
    for statement in " ".join(text).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"{path}: unexpected pin statement '{statement.strip()[:80]}'")
        pin = pins[tokens[1]] = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
        pending = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("DIRECTION", "USE"):
                pin[token.lower()] = tokens[index + 1]
                index += 2
            elif token == "LAYER":
                start = tokens.index("(", index)
                numbers = [int(value) for value in tokens[start:start + 8] if value not in "()"]
                pending.append((tokens[index + 1], numbers))
                index = start + 8
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orientation != "N":
                    raise ValueError(f"{path}: pin {tokens[1]} has orientation {orientation}, which is not handled")
                for layer, (left, bottom, right, top) in pending:
                    shape = (left + x, bottom + y, right + x, top + y)
                    pin["shapes"][(layer, *(round(value / units, 3) for value in shape))] += 1
                pending = []
                index += 6
            else:
                index += 1
        if pending:
            raise ValueError(f"{path}: pin {tokens[1]} has a shape with no placement")
    return (die[0] / units, die[1] / units), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    arguments = parser.parse_args()
    name = f"lef check {arguments.level}"

    try:
        size, (status, terminals), abstract, obstructions = read_dump(arguments.dump)
        die, routed = read_def(arguments.routed)
    except (OSError, ValueError, IndexError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    failures = []
    if any(abs(ours - theirs) > 0.0005 for ours, theirs in zip(size, die)):
        failures.append(f"the abstract is {size[0]} x {size[1]} um and the routed die {die[0]} x {die[1]} um")
    if status != "PLACED" or terminals != len(abstract):
        failures.append(f"the block's instance is {status} with {terminals} terminals for {len(abstract)} pins")

    for pin in sorted(set(routed) - set(abstract)):
        failures.append(f"pin {pin} of the routed DEF is missing from the abstract")
    for pin in sorted(set(abstract) - set(routed)):
        failures.append(f"pin {pin} of the abstract is not in the routed DEF")
    for pin in sorted(set(abstract) & set(routed)):
        ours, theirs = abstract[pin], routed[pin]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                failures.append(f"pin {pin} has {key} {ours[key]} in the abstract and {theirs[key]} in the routed DEF")
        layers = sorted({shape[0] for shape in ours["shapes"]}), sorted({shape[0] for shape in theirs["shapes"]})
        if layers[0] != layers[1]:
            failures.append(f"pin {pin} is on {' '.join(layers[0])} in the abstract and on {' '.join(layers[1])} "
                            f"in the routed DEF")
        elif ours["shapes"] != theirs["shapes"]:
            failures.append(f"pin {pin} has {sum(ours['shapes'].values())} shapes in the abstract and "
                            f"{sum(theirs['shapes'].values())} in the routed DEF, not all alike")

    supplies = {pin: data for pin, data in abstract.items() if data["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if use not in [data["use"] for data in supplies.values()]:
            failures.append(f"the abstract has no {use.lower()} pin")
    for pin, data in sorted(supplies.items()):
        elsewhere = sorted({shape[0] for shape in data["shapes"]} - {arguments.supply_layer})
        if elsewhere:
            failures.append(f"supply pin {pin} has shapes on {' '.join(elsewhere)}, not only {arguments.supply_layer}")
    for layer in arguments.obstruction_layers:
        if not obstructions.get(layer):
            failures.append(f"the abstract has no obstruction on {layer}")
    if obstructions.get(arguments.supply_layer):
        failures.append(f"the abstract has an obstruction on {arguments.supply_layer}, over the supply pins")

    signals = len(abstract) - len(supplies)
    supply_shapes = sum(sum(data["shapes"].values()) for data in supplies.values())
    signal_layers = sorted({shape[0] for pin, data in abstract.items() if pin not in supplies
                            for shape in data["shapes"]})
    print(f"{name}: {len(abstract)} pins in the abstract ({signals} signal, {', '.join(sorted(supplies))} with "
          f"{supply_shapes} shapes), {len(routed)} in the routed DEF; signal pins on {' '.join(signal_layers)}; "
          f"obstructions on {' '.join(obstructions)}")
    for failure in failures[:20]:
        print(f"{name}: FAIL, {failure}")
    if len(failures) > 20:
        print(f"{name}: FAIL, and {len(failures) - 20} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
