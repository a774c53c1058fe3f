#!/usr/bin/env python3
import argparse
import fnmatch
from pathlib import Path

import klayout.db

CONTENTS = [
    ("*.gds", "layout, streamed from the routed database"),
    ("*.lef", "abstract: pins with layer and shape, each routing layer in use blocked"),
    ("*_??.lib", "timing model of the corner, clock tree inside, with every port path of func, mbist and shift"),
    ("*.pg.v", "routed netlist with supply pins"),
    ("*.v", "routed netlist"),
    ("*_??.spef", "parasitics of the routed wires"),
    ("*.sdc", "constraints of one mode at one corner, stand-alone"),
    ("*_spares.csv", "spare map: every spare cell's instance, cell, group and place, for a metal-only ECO"),
]


# ASAP7 has one extraction rule file, so every corner's parasitics come from the same rules.
def spef_note(paths):
    texts = [path.read_text().splitlines() for path in paths]
    if all(text == texts[0] for text in texts):
        return (f"ASAP7 has one extraction rule file, so one extraction serves every corner and the {len(paths)} "
                "SPEF files are copies of it.")
    apart = max(sum(ours != theirs for ours, theirs in zip(texts[0], text)) + abs(len(text) - len(texts[0]))
                for text in texts[1:])
    return (f"ASAP7 has one extraction rule file, so every corner's SPEF comes from the same rules. The {len(paths)} "
            f"files were extracted in sessions of their own and differ in at most {apart} of {len(texts[0])} lines.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revision", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    layout = klayout.db.Layout()
    layout.read(str(folder / f"{arguments.level}.gds"))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

    rows = []
    for path in sorted(folder.iterdir()):
        for pattern, contents in CONTENTS:
            if fnmatch.fnmatch(path.name, pattern):
                rows.append((path.name, contents))
                break
    width = max(len(name) for name, contents in rows)
    lines = [f"{arguments.level} hand-off views", "", f"Revision: {arguments.revision}.", ""]
    lines += [f"{name:<{width}}  {contents}" for name, contents in rows]
    lines.append("")
    if empty:
        lines.append(f"The GDS holds these cells empty: {', '.join(empty)}.")
    if "fakeram_256x64" in empty:
        lines.append("The kit has no layout for the SRAM macro (fakeram_256x64), so its layout must be merged before "
                     "the chip's GDS is complete.")
    lines.append(spef_note(sorted(folder.glob("*_??.spef"))))
    lines.append("Each Liberty model serves every mode. It was written with scan_en free, so scan_en has setup "
                 "and hold arcs, and a mode that holds scan_en at 0 sets that case on the instance. The setup and "
                 "hold arcs carry the block's 5% derates already. The clock-to-output arcs carry none, so the "
                 "instance takes cell delay derates of 0.95 early and 1.05 late and no check derate.")
    lines.append("Each port budget counts from the mean clock arrival at the registers. The SDC files hold it as a "
                 "number for the routed clock tree at their corner, so each corner has its own file, and none of them "
                 "reads another file.")
    (folder / "README").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
