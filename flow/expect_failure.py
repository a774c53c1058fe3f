#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--reason", required=True, help="pattern of the line that the check must print")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no check to run")

    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print(f"{arguments.name}: FAIL, the check did not start: {error}")
        return 1
    log = result.stdout + result.stderr
    Path(arguments.log).write_text(log)

    # A check that passes the bad input, or fails for another reason such as a crash, fails here.
    found = [line.strip() for line in log.splitlines() if re.search(arguments.reason, line)]
    if result.returncode != 0 and found:
        print(f"{arguments.name}: failed as expected (exit {result.returncode}): {found[0]}")
        return 0
    if result.returncode == 0:
        print(f"{arguments.name}: FAIL, the check passed the bad input (log {arguments.log})")
    else:
        print(f"{arguments.name}: FAIL, exit {result.returncode} without a line matching {arguments.reason!r} "
              f"(log {arguments.log})")
        print("\n".join(log.splitlines()[-10:]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
