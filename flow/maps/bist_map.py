#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


class MapError(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise MapError(f"missing input {path}")
    return Path(path).read_text()


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise MapError(f"no {what} in the RTL")
    return match


# PARAMETERS OF THE RTL
# The package's integer constants, each from the ones above it.
def package_constants(text):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
            raise MapError(f"unreadable constant {name} = {expression}")
        values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
    codes = {}
    for msb, name, value in re.findall(r"localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s*=\s*\d+'h([0-9A-Fa-f]+)\s*;", text):
        codes[name] = (int(msb) + 1, int(value, 16))
    return values, codes


# Bits of a concatenation of column bits, most significant first: {column[9:7], column[5:1]} gives 9 8 7 5 4 3 2 1.
def column_bits(expression):
    bits = []
    for part in re.split(r"\s*,\s*", expression.strip().strip("{}")):
        match = re.fullmatch(r"column\[(\d+)(?::(\d+))?\]", part.strip())
        if not match:
            raise MapError(f"unreadable column select {part!r}")
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        bits += list(range(high, low - 1, -1))
    return bits


def coordinate(bit):
    return f"y[{bit - 6}]" if bit >= 6 else f"x[{bit}]"


def value_of(bits, column):
    value = 0
    for bit in bits:
        value = (value << 1) | ((column >> bit) & 1)
    return value


# Width of one part of a concatenation in the output register.
def part_width(part, module, codes, constants):
    part = part.strip()
    if re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", part) or re.fullmatch(r"\d+'\(.*\)", part):
        return int(part.split("'")[0])
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", part)
    if match:
        return int(match.group(2)) - int(match.group(3)) + 1
    if part in codes:
        return codes[part][0]
    match = re.search(r"logic\s+\[(\d+):0\]\s+" + re.escape(part) + r"\s*;", module)
    if match:
        return int(match.group(1)) + 1
    if re.search(r"logic\s+" + re.escape(part) + r"\s*;", module):
        return 1
    raise MapError(f"no width for {part!r} in the output word")


def word_fields(concatenation, module, codes, constants):
    parts = [part.strip() for part in concatenation.split(",")]
    widths = [part_width(part, module, codes, constants) for part in parts]
    if sum(widths) != 64:
        raise MapError(f"the output word {{{concatenation}}} has {sum(widths)} bits, not 64")
    fields = []
    high = 63
    for part, width in zip(parts, widths):
        fields.append((f"[{high}:{high - width + 1}]" if width > 1 else f"[{high}]", part))
        high -= width
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slab-netlist", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--figures", required=True, help="table of measured figures")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rtl = Path(arguments.rtl)

    package = read(rtl / "drr_pkg.sv")
    top = read(rtl / "drr_top.sv")
    load = read(rtl / "slab_load.sv")
    bank = read(rtl / "slab_bank.sv")
    bist = read(rtl / "slab_bist.sv")
    controller = read(rtl / "drr_mbist.sv")
    transmit = read(rtl / "drr_axis_tx.sv")
    constants, codes = package_constants(package)
    for name in ("MACRO_WORDS", "MACRO_BITS", "WORD_BITS", "VOXEL_BITS", "SLAB_SLICES"):
        if name not in constants:
            raise MapError(f"no {name} in the package")
    slabs = int(find(r"parameter\s+int\s+NUM_SLABS\s*=\s*(\d+)", top, "NUM_SLABS").group(1))

    # ADDRESS DECODE
    bank_bits = column_bits(find(r"load_bank\[(\{[^}]*\})\]\s*=\s*valid", load, "bank decode").group(1))
    macro_bits = column_bits(find(r"assign\s+load_macro\s*=\s*([^;]+);", load, "macro decode").group(1))
    word_bits = column_bits(find(r"assign\s+load_address\s*=\s*([^;]+);", load, "word decode").group(1))
    if sorted(bank_bits + macro_bits + word_bits) != list(range(12)):
        raise MapError("the bank, macro and word decode do not use every column bit once")
    if 2 ** len(word_bits) != constants["MACRO_WORDS"]:
        raise MapError(f"{len(word_bits)} word bits for {constants['MACRO_WORDS']} words")
    find(r"enable_next\[load_macro\]", bank, "macro enable by load_macro")
    find(r"\.chip_enable\s*\(\s*enable\[m\]\s*\)", bank, "macro m enabled by enable[m]")
    flag_step = int(find(r"fail_next\[(\d+)\s*\*\s*b\s*\+\s*int'\(macro_read\)\]", bist, "fail flag index").group(1))

    # MACROS IN THE NETLISTS
    slab_text = read(arguments.slab_netlist)
    top_text = read(arguments.top_netlist)
    macros = re.findall(r"^\s*(\w+)\s+\\?(g_bank\[(\d+)\]\.u_bank\.g_macro\[(\d+)\]\.u_sram\.u_macro)\s*\(",
                        slab_text, flags=re.M)
    cells = {cell for cell, _, _, _ in macros}
    if not macros or len(cells) != 1:
        raise MapError(f"{len(macros)} macros of cells {sorted(cells)} in {arguments.slab_netlist}")
    instances = re.findall(r"^\s*drr_slab\s+\\?(g_slab\[(\d+)\]\.u_slab)\s*\(", top_text, flags=re.M)
    if len(instances) != slabs:
        raise MapError(f"{len(instances)} slab instances in {arguments.top_netlist}, the RTL has {slabs}")
    banks = 2 ** len(bank_bits)
    per_bank = 2 ** len(macro_bits)
    if len(macros) != banks * per_bank:
        raise MapError(f"{len(macros)} macros in the slab, the decode gives {banks * per_bank}")

    # MAP
    cell = cells.pop()
    rows = []
    for slab_path, slab in sorted(instances, key=lambda entry: int(entry[1])):
        for _, path, bank_index, macro_index in sorted(macros, key=lambda entry: (int(entry[2]), int(entry[3]))):
            b, m = int(bank_index), int(macro_index)
            columns = [column for column in range(4096)
                       if value_of(bank_bits, column) == b and value_of(macro_bits, column) == m]
            xs = sorted({column & 63 for column in columns})
            ys = sorted({column >> 6 for column in columns})
            slab_k = int(slab)
            first_voxel = constants["SLAB_SLICES"] * slab_k
            rows.append({
                "slab": slab_k,
                "bank": b,
                "macro": m,
                "instance": f"{slab_path}/{path}",
                "cell": cell,
                "columns": len(columns),
                "bank_rule": " ".join(f"{coordinate(bit)}={(b >> (len(bank_bits) - 1 - i)) & 1}"
                                      for i, bit in enumerate(bank_bits)),
                "macro_rule": " ".join(f"{coordinate(bit)}={(m >> (len(macro_bits) - 1 - i)) & 1}"
                                       for i, bit in enumerate(macro_bits)),
                "x_values": f"{xs[0]}..{xs[-1]} step {xs[1] - xs[0]}" if len(xs) > 1 else str(xs[0]),
                "y_values": ",".join(str(y) for y in ys),
                "word_address": "{" + ", ".join(coordinate(bit) for bit in word_bits) + "}",
                "voxels": f"{first_voxel} to {first_voxel + constants['SLAB_SLICES']} in bits "
                          f"[{constants['WORD_BITS'] - 1}:0], {first_voxel} in [{constants['VOXEL_BITS'] - 1}:0]",
                "report_word": slab_k + 1,
                "report_bit": flag_step * b + m,
            })
    with open(Path(arguments.out) / "bist_map.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    # MARCH TEST
    march = find(r"//\s*March C- elements:\s*(.*)$", controller, "March C- element list", re.M).group(1)
    elements = [element.strip() for element in march.split(";") if element.strip()]
    last = int(find(r"localparam\s+int\s+LAST_ELEMENT\s*=\s*(\d+)", controller, "LAST_ELEMENT").group(1))
    descending = {int(value) for value in re.findall(r"element == 3'd(\d+)",
                  find(r"assign\s+descending\s*=\s*([^;]+);", controller, "descending elements").group(1))}
    single = find(r"assign\s+single\s*=\s*([^;]+);", controller, "single elements").group(1)
    single = {int(value) for value in re.findall(r"element == 3'd(\d+)", single)} | \
        ({last} if "LAST_ELEMENT" in single else set())
    passes = int(find(r"if\s*\(pass\s*==\s*2'd(\d+)\)", controller, "last pass").group(1)) + 1
    operations = []
    for index, element in enumerate(elements):
        match = re.fullmatch(r"(up|down)\(([rw][01](?:,\s*[rw][01])*)\)", element)
        if not match:
            raise MapError(f"unreadable March element {element!r}")
        steps = [step.strip() for step in match.group(2).split(",")]
        if (match.group(1) == "down") != (index in descending) or (len(steps) == 1) != (index in single):
            raise MapError(f"March element {index} ({element}) differs from the controller's sequence")
        operations.append(len(steps))
    if len(elements) != last + 1:
        raise MapError(f"{len(elements)} March elements, the controller runs {last + 1}")
    operation_cycles = passes * sum(operations) * constants["MACRO_WORDS"]

    figures = {}
    for row in csv.reader(read(arguments.figures).splitlines()):
        if len(row) == 3:
            figures[(row[0], row[1])] = row[2]
    measured = figures.get(("drr_top", "bench_mbist_cycles"))
    if measured is None or not measured.isdigit():
        raise MapError(f"no drr_top bench_mbist_cycles in {arguments.figures}")

    # REPORT PACKET
    words = dict(re.findall(r"m_axis_tdata\s*<=\s*\{(OUT_MBIST_\w+),\s*([^;]*)\};", transmit))
    if set(words) != {"OUT_MBIST_SLAB", "OUT_MBIST_SUMMARY"}:
        raise MapError("no summary and slab words in the output register")
    lines = [f"MBIST of {len(rows)} macros ({cell}, {constants['MACRO_WORDS']} x {constants['MACRO_BITS']}), "
             f"{slabs} slabs x {banks} banks x {per_bank} macros",
             "",
             f"March C-: {'; '.join(elements)}",
             f"{sum(operations)} operations a word, {passes} passes (pass m tests macro m of every bank in every slab), "
             f"{constants['MACRO_WORDS']} words: {operation_cycles} operation cycles",
             f"whole test, header to the report's last word: {measured} cycles (drr_top bench_mbist_cycles in "
             f"{arguments.figures})",
             "",
             "address decode of column c = {y[5:0], x[5:0]}:",
             f"  bank  {{{', '.join(coordinate(bit) for bit in bank_bits)}}}",
             f"  macro {{{', '.join(coordinate(bit) for bit in macro_bits)}}}",
             f"  word  {{{', '.join(coordinate(bit) for bit in word_bits)}}}",
             "",
             f"report packet, {slabs + 1} words: word 0 the summary, word k + 1 slab k, tlast on word {slabs}"]
    for name in ("OUT_MBIST_SUMMARY", "OUT_MBIST_SLAB"):
        fields = word_fields(f"{name}, {words[name]}", transmit, codes, constants)
        lines.append(f"  {name} (type {codes[name][1]}): " + ", ".join(f"{bits} {part}" for bits, part in fields))
    lines.append(f"  fail flag of macro m in bank b: bit {flag_step}b + m of its slab's word")
    (Path(arguments.out) / "bist.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"bist map: {len(rows)} macros in {Path(arguments.out) / 'bist_map.csv'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MapError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
