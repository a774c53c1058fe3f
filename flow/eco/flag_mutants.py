#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# A run that takes this many times the clean copy's time, and at least the floor, counts as a hang.
RUN_TIMEOUT_FACTOR = 20
RUN_TIMEOUT_FLOOR = 60
CLEAN_RUN_TIMEOUT = 600
BUILD_TIMEOUT = 3600


class CheckError(Exception):
    pass


# ADDED LINES
def added_lines(patch):
    lines = []
    path = None
    old_left = new_left = 0
    number = 0
    for text in Path(patch).read_text().splitlines():
        if old_left > 0 or new_left > 0:
            if text.startswith("+"):
                lines.append((path, number, text[1:]))
                number += 1
                new_left -= 1
            elif text.startswith("-"):
                old_left -= 1
            elif text.startswith("\\"):
                continue
            else:
                number += 1
                old_left -= 1
                new_left -= 1
        elif text.startswith("+++ "):
            path = text[4:].split("\t")[0].strip()
            path = path[2:] if path.startswith("b/") else path
        elif text.startswith("@@"):
            match = re.match(r"@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@", text)
            if not match or path is None:
                raise CheckError(f"unreadable hunk in {patch}: {text}")
            old_left = int(match.group(1) or 1)
            number = int(match.group(2))
            new_left = int(match.group(3) or 1)
    if not lines:
        raise CheckError(f"{patch} adds no lines")
    return lines


def split_comment(text):
    position = text.find("//")
    return (text, "") if position < 0 else (text[:position], text[position:])


def brace_depths(code, start=0):
    depths = [start]
    for character in code:
        depths.append(depths[-1] + (character == "{") - (character == "}"))
    return depths


def enclosing_group(code, position):
    level = 0
    start = position
    while start > 0:
        start -= 1
        if code[start] == ")":
            level += 1
        elif code[start] == "(":
            if level == 0:
                break
            level -= 1
    level = 0
    end = position
    while end < len(code):
        if code[end] == "(":
            level += 1
        elif code[end] == ")":
            if level == 0:
                break
            level -= 1
        end += 1
    return code[start:end + 1]


def top_level_terms(expression, operator="|"):
    terms = []
    level = 0
    start = 0
    for index, character in enumerate(expression):
        if character in "([{":
            level += 1
        elif character in ")]}":
            level -= 1
        elif (character == operator and level == 0 and expression[index - 1:index] != operator
              and expression[index + 1:index + 2] != operator):
            terms.append(expression[start:index])
            start = index + 1
    terms.append(expression[start:])
    return [term.strip() for term in terms]


# MUTANTS
COMPARISON = re.compile(r"(?<![<>=!-])([<>])(?![<>=])")
ASSIGN = re.compile(r"^\s*assign\s+(\w+)\s*=")
LOCALPARAM = re.compile(r"^(\s*localparam\b.*?\b(\w+)\s*=\s*)(.+?)(\s*;)")
REGISTER_COPY = re.compile(r"^(\s*(\w+)\s*<=\s*)(\w+)(\s*;)")
ONE_BIT = re.compile(r"^\s*(?:input|output)?\s*logic\s+(\w+)\s*[,;]?\s*$")
ZERO_CONSTANT = re.compile(r"\b(\d+)'d0\b")
BIT_SELECT = re.compile(r"\b([A-Za-z_]\w*)\[([^\[\]:]+)\]")
NAME = re.compile(r"(?<![\w'.$])([A-Za-z_]\w*)(?![\w'\[(])")


def derive_mutants(lines):
    mutants = []

    def add(path, number, old, new, change):
        if new == old:
            raise CheckError(f"mutant '{change}' leaves {path}:{number} unchanged")
        mutants.append({"path": path, "line": number, "old": old, "new": new, "change": change})

    by_file = {}
    for path, number, text in lines:
        by_file.setdefault(path, []).append((number, text))
    one_bit = {match.group(1) for _, _, text in lines
               for match in [ONE_BIT.match(split_comment(text)[0])] if match}

    for path, entries in by_file.items():
        brace = 0
        previous = None
        statement = None
        for number, text in entries:
            code, comment = split_comment(text)
            # A concatenation may run over consecutive added lines
            if previous is None or number != previous + 1:
                brace = 0
            previous = number
            braces = brace_depths(code, brace)
            brace = braces[-1]

            # Comparisons
            for match in COMPARISON.finditer(code):
                operator = match.group(1)
                new = code[:match.start()] + operator + "=" + code[match.end():]
                add(path, number, text, new + comment,
                    f"{operator} as {operator}= in {enclosing_group(code, match.start())}")

            # Terms of an OR, each dropped and forced
            if ASSIGN.match(code):
                statement = {"name": ASSIGN.match(code).group(1), "lines": []}
            if statement is not None:
                statement["lines"].append((number, text, code, comment))
                if ";" in code:
                    expression = " ".join(part for _, _, part, _ in statement["lines"])
                    expression = expression.split("=", 1)[1].rsplit(";", 1)[0]
                    terms = top_level_terms(expression)
                    if len(terms) > 1:
                        for term in terms:
                            places = [entry for entry in statement["lines"] if term in entry[2]]
                            if len(places) != 1 or places[0][2].count(term) != 1:
                                raise CheckError(f"term {term} of {statement['name']} is not on one line")
                            term_line, term_text, term_code, term_comment = places[0]
                            for value in ("0", "1"):
                                add(path, term_line, term_text, term_code.replace(term, f"1'b{value}") + term_comment,
                                    f"{term} of {statement['name']} as {value}")
                    statement = None

            # Constants
            match = LOCALPARAM.match(code)
            if match:
                new = f"{match.group(1)}({match.group(3)}) ^ 1'b1{match.group(4)}{code[match.end():]}"
                add(path, number, text, new + comment, f"{match.group(2)} with its low bit inverted")

            # Registers stuck
            match = REGISTER_COPY.match(code)
            if match:
                for value in ("0", "1"):
                    new = f"{match.group(1)}1'b{value}{match.group(4)}{code[match.end():]}"
                    add(path, number, text, new + comment, f"{match.group(2)} stuck at {value}")

            # Operands of a concatenation
            for match in ZERO_CONSTANT.finditer(code):
                if braces[match.start()] < 1:
                    continue
                width = int(match.group(1))
                for bit in range(width):
                    new = code[:match.start()] + f"{width}'h{1 << bit:x}" + code[match.end():]
                    add(path, number, text, new + comment, f"{match.group(0)} with bit {bit} given a 1")
            for match in BIT_SELECT.finditer(code):
                if braces[match.start()] < 1:
                    continue
                name, index = match.group(1), match.group(2)
                neighbour = f"{name}[{index}-1]"
                add(path, number, text, code[:match.start()] + neighbour + code[match.end():] + comment,
                    f"{match.group(0)} read as {neighbour}")
                for value in ("0", "1"):
                    add(path, number, text, code[:match.start()] + f"1'b{value}" + code[match.end():] + comment,
                        f"{match.group(0)} as {value}")
            for match in NAME.finditer(code):
                if match.group(1) not in one_bit or braces[match.start()] < 1:
                    continue
                before = code[:match.start()].rstrip()[-1:]
                after = code[match.end():].lstrip()[:1]
                if not before or not after or before not in "{," or after not in ",}":
                    continue
                for value in ("0", "1"):
                    add(path, number, text, code[:match.start()] + f"1'b{value}" + code[match.end():] + comment,
                        f"{match.group(1)} in {{...}} as {value}")

    for index, mutant in enumerate(mutants, 1):
        mutant["name"] = f"m{index:02d}"
    return mutants


# SOURCES
def read_design(source):
    design_path = source / "design.json"
    try:
        design = json.loads(design_path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"no readable {design_path}: {error}")
    bench = design.get("bench") or {}
    if not bench.get("files") or not bench.get("plusargs"):
        raise CheckError(f"{design_path} names no bench files or runs")
    clocks = design.get("clocks") or []
    if not clocks or "period_ns" not in clocks[0]:
        raise CheckError(f"{design_path} names no clock period")
    models = bench.get("models")
    if models is None:
        models = sorted(str(path) for path in (source / "tb" / "models").glob("*.v"))
    files = list(design.get("files", [])) + list(models) + list(bench["files"])
    folders = list(design.get("inc", [])) + list(bench.get("inc", []))
    for path in files + folders:
        if not Path(path).exists():
            raise CheckError(f"missing input {path}")
    return design, files, folders, clocks[0]["period_ns"]


def check_patch_lines(source, lines):
    for path, number, text in lines:
        target = source / path
        try:
            found = target.read_text().splitlines()
        except OSError as error:
            raise CheckError(f"the patched copy has no {target}: {error}")
        if number > len(found) or found[number - 1] != text:
            raise CheckError(f"{target}:{number} is not the line that the patch adds")


def prepare(folder, source, files, folders, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(source / "rtl", folder / "rtl")
    if mutant:
        target = folder / mutant["path"]
        text = target.read_text().splitlines(keepends=True)
        if text[mutant["line"] - 1].rstrip("\r\n") != mutant["old"]:
            raise CheckError(f"{target}:{mutant['line']} differs from the patch")
        ending = text[mutant["line"] - 1][len(mutant["old"]):]
        text[mutant["line"] - 1] = mutant["new"] + ending
        target.write_text("".join(text))
        (folder / "mutant.txt").write_text(
            f"{mutant['path']}:{mutant['line']} {mutant['change']}\n- {mutant['old']}\n+ {mutant['new']}\n")
    rtl = (source / "rtl").resolve()
    listed = []
    for path in files:
        resolved = Path(path).resolve()
        if resolved.is_relative_to(rtl):
            resolved = (folder / "rtl" / resolved.relative_to(rtl)).resolve()
        listed.append(str(resolved))
    listed = [f"+incdir+{Path(path).resolve()}" for path in folders] + listed
    (folder / "files.f").write_text("\n".join(listed) + "\n")


# BENCH RUNS
def judge(returncode, log, timed_out, seconds):
    lines = log.splitlines()
    if timed_out:
        return f"hang, stopped after {seconds:.0f} s"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "BENCH FAIL"
    if re.search(r"^(\[[^\]]*\] )?%(Error|Fatal)", log, re.M):
        return "$error or assertion"
    if returncode < 0:
        return f"crash, signal {-returncode}"
    if returncode != 0:
        return f"exit {returncode}"
    if "BENCH PASS" not in lines:
        return "no verdict"
    return None


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else plusargs


def bench_run(program, plusargs, period, timeout, log_path):
    command = [str(program)] + shlex.split(plusargs) + [f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        log, returncode, timed_out = result.stdout + result.stderr, result.returncode, False
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode(errors="replace") + (error.stderr or b"").decode(errors="replace")
        returncode, timed_out = None, True
    except OSError as error:
        raise CheckError(f"the bench did not start: {error}")
    seconds = time.monotonic() - start
    log_path.write_text(" ".join(command) + "\n" + log)
    return judge(returncode, log, timed_out, seconds), seconds


def build(folder, simulate, program):
    start = time.monotonic()
    try:
        command = shlex.split(simulate) + [str((folder / "files.f").resolve())]
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
        log, built = result.stdout + result.stderr, result.returncode == 0
    except subprocess.TimeoutExpired:
        log, built = f"build stopped after {BUILD_TIMEOUT} s\n", False
    except OSError as error:
        log, built = f"the simulator did not start: {error}\n", False
    (folder / "build.log").write_text(log)
    built = built and (folder / program).is_file()
    return built, time.monotonic() - start


def remove_build(folder, program):
    build_folder = (folder / program).parent.resolve()
    if build_folder != folder.resolve() and build_folder.is_relative_to(folder.resolve()):
        shutil.rmtree(build_folder, ignore_errors=True)


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched source folder with design.json")
    parser.add_argument("--patch", required=True, help="RTL patch whose added lines are mutated")
    parser.add_argument("--simulate", required=True, help="build command, followed by the file list")
    parser.add_argument("--program", required=True, help="the built bench, within the folder of its build")
    parser.add_argument("--work", required=True)
    parser.add_argument("--first", help="run tried first, as its plusargs")
    parser.add_argument("--runs", nargs="+", help="plusargs of the runs, in place of design.json's")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--keep-builds", action="store_true")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    work = Path(arguments.work)
    program = Path(arguments.program)
    design, files, folders, period = read_design(source)
    runs = list(arguments.runs or design["bench"]["plusargs"])
    if arguments.first:
        if arguments.first not in runs:
            raise CheckError(f"run {arguments.first} is not among {' | '.join(runs)}")
        runs.remove(arguments.first)
        runs.insert(0, arguments.first)
    lines = added_lines(arguments.patch)
    check_patch_lines(source, lines)
    mutants = derive_mutants(lines)
    work.mkdir(parents=True, exist_ok=True)
    print(f"{len(mutants)} mutants of {len(lines)} added lines of {arguments.patch}; runs "
          f"{', '.join(run_name(run) for run in runs)}; {arguments.jobs} at a time", flush=True)

    # Clean copy first: its run times set each run's time-out
    clean_done = threading.Event()
    clean = {"failed": None, "timeouts": {}}
    printing = threading.Lock()

    def report(line):
        with printing:
            print(line, flush=True)

    def check_clean():
        folder = work / "clean"
        try:
            prepare(folder, source, files, folders, None)
            built, build_seconds = build(folder, arguments.simulate, program)
            if not built:
                clean["failed"] = f"does not build (log {folder / 'build.log'})"
                return
            total = 0.0
            for index, run in enumerate(runs):
                failure, seconds = bench_run(folder / program, run, period, CLEAN_RUN_TIMEOUT,
                                             folder / f"run{index}.log")
                total += seconds
                if failure:
                    clean["failed"] = f"fails run {run_name(run)}: {failure} (log {folder / f'run{index}.log'})"
                    return
                clean["timeouts"][run] = max(RUN_TIMEOUT_FLOOR, RUN_TIMEOUT_FACTOR * seconds)
            report(f"clean copy: passes {len(runs)} runs, build {build_seconds:.0f} s, runs {total:.1f} s")
        except Exception as error:
            clean["failed"] = f"could not run: {error}"
        finally:
            if not arguments.keep_builds:
                remove_build(folder, program)
            clean_done.set()

    def check_mutant(mutant):
        folder = work / mutant["name"]
        mutant.update(result=None, run=None, build_seconds=0.0, run_seconds=0.0)
        try:
            if clean_done.is_set() and clean["failed"]:
                raise CheckError("the clean copy failed")
            prepare(folder, source, files, folders, mutant)
            built, mutant["build_seconds"] = build(folder, arguments.simulate, program)
            clean_done.wait()
            if not built:
                mutant["result"] = "NOT BUILT"
            elif clean["failed"]:
                mutant["result"] = "NOT RUN"
            else:
                for index, run in enumerate(runs):
                    failure, seconds = bench_run(folder / program, run, period, clean["timeouts"][run],
                                                 folder / f"run{index}.log")
                    mutant["run_seconds"] += seconds
                    if failure:
                        mutant["result"] = f"killed by {run_name(run)} ({failure})"
                        mutant["run"] = run
                        break
                else:
                    mutant["result"] = "SURVIVED"
        except Exception as error:
            mutant["result"] = f"NOT RUN ({error})"
        finally:
            if not arguments.keep_builds:
                remove_build(folder, program)
        report(f"{mutant['name']} {mutant['change']}: {mutant['result']}")

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        tasks = [pool.submit(check_clean)] + [pool.submit(check_mutant, mutant) for mutant in mutants]
        for task in tasks:
            task.result()
    wall = time.monotonic() - start

    # TABLE
    places = [f"{Path(mutant['path']).name}:{mutant['line']}" for mutant in mutants]
    widths = [max(len("mutant"), 3), max(len("place"), *map(len, places)),
              max(len("change"), *(len(mutant["change"]) for mutant in mutants))]
    table = [f"{'mutant':<{widths[0]}}  {'place':<{widths[1]}}  {'change':<{widths[2]}}  build s  runs s  result"]
    for mutant, place in zip(mutants, places):
        table.append(f"{mutant['name']:<{widths[0]}}  {place:<{widths[1]}}  {mutant['change']:<{widths[2]}}  "
                     f"{mutant['build_seconds']:7.0f}  {mutant['run_seconds']:6.1f}  {mutant['result']}")
    survivors = [mutant["name"] for mutant in mutants if mutant["result"] == "SURVIVED"]
    unrun = [mutant["name"] for mutant in mutants if mutant["result"] != "SURVIVED"
             and not mutant["result"].startswith("killed by")]
    table.append("")
    table.append(f"wall time {wall:.0f} s, build {sum(mutant['build_seconds'] for mutant in mutants):.0f} s and runs "
                 f"{sum(mutant['run_seconds'] for mutant in mutants):.0f} s over the mutants")
    if clean["failed"]:
        verdict = f"FAIL the clean copy {clean['failed']}"
    elif unrun:
        verdict = f"FAIL {len(unrun)} of {len(mutants)} mutants not run: {' '.join(unrun)}"
    elif survivors:
        verdict = f"FAIL {len(survivors)} of {len(mutants)} mutants survived: {' '.join(survivors)}"
    else:
        verdict = f"FLAG MUTANTS PASS: {len(mutants)} of {len(mutants)} killed, the clean copy passes {len(runs)} runs"
    table.append(verdict)
    (work / "mutants.rpt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    return 0 if verdict.startswith("FLAG MUTANTS PASS") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
