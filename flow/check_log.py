#!/usr/bin/env python3
"""Fail a flow stage whose log shows a constraint that matched nothing."""

import re
import sys

# OpenSTA warns, and carries on, when an SDC query finds no object
UNMATCHED = re.compile(r"\[WARNING (STA-\d+)\] .*(not found|no valid objects|matched no)")
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]")


def main(paths):
    if not paths:
        print("check_log: no log given")
        return 1
    failures = 0
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as log:
                lines = log.readlines()
        except OSError as error:
            print(f"check_log: {error}")
            return 1
        for number, line in enumerate(lines, 1):
            if UNMATCHED.search(line) or ERROR.search(line):
                print(f"{path}:{number}: {line.rstrip()}")
                failures += 1
    if failures:
        print(f"check_log: {failures} unmatched constraints or errors")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
