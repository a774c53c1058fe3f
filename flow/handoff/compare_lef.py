#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


# The lines of each part of the abstract, in order: the macro's own lines, each pin and the obstructions. Comment
# lines are kept apart, since the writer puts its version there.
def read_parts(path):
    parts, comments, part = {}, [], "macro"
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.lstrip().startswith("#"):
            comments.append(line)
            continue
        if words[:1] == ["PIN"] and len(words) == 2:
            part = f"pin {words[1]}"
        elif words == ["OBS"]:
            part = "obstructions"
        if part in parts and parts[part][-1] is None:
            raise ValueError(f"{path}: {part} appears twice")
        parts.setdefault(part, []).append(line)
        if (part.startswith("pin ") and words == ["END", part[4:]]) or (part == "obstructions" and words == ["END"]):
            parts[part].append(None)
            part = "macro"
    if not parts:
        raise ValueError(f"{path}: no lines")
    return {name: [line for line in lines if line is not None] for name, lines in parts.items()}, comments


def first_difference(ours, theirs):
    for index, (mine, other) in enumerate(zip(ours, theirs)):
        if mine != other:
            return f"line {index + 1} of the part is '{mine.strip()}' here and '{other.strip()}' in the base"
    return f"{len(ours)} lines here and {len(theirs)} in the base"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--base", required=True, help="abstract written the same way from the base build")
    parser.add_argument("--abstract", required=True)
    arguments = parser.parse_args()
    name = arguments.name

    try:
        base, base_comments = read_parts(arguments.base)
        abstract, comments = read_parts(arguments.abstract)
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    failures = []
    for part in base:
        if part not in abstract:
            failures.append(f"{part} of the base is missing from the abstract")
        elif abstract[part] != base[part]:
            failures.append(f"{part} differs from the base, {first_difference(abstract[part], base[part])}")
    for part in abstract:
        if part not in base:
            failures.append(f"{part} of the abstract is not in the base")
    shared = [part for part in abstract if part in base]
    if not failures and shared != [part for part in base if part in abstract]:
        failures.append("the pins are in another order than the base's")

    lines = sum(len(part) for part in abstract.values())
    pins = sum(part.startswith("pin ") for part in abstract)
    comment_note = "alike"
    if comments != base_comments:
        comment_note = f"differing: {' | '.join(comments)} against {' | '.join(base_comments)}"
    print(f"{name}: {lines} lines and {pins} pins in the abstract, {sum(len(part) for part in base.values())} lines "
          f"and {sum(part.startswith('pin ') for part in base)} pins in the base; comment lines set aside, "
          f"{len(comments)} and {len(base_comments)}, {comment_note}")
    for failure in failures[:20]:
        print(f"{name}: FAIL, {failure}")
    if len(failures) > 20:
        print(f"{name}: FAIL, and {len(failures) - 20} more")
    if not failures:
        print(f"{name}: the abstract equals the base's line for line")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
