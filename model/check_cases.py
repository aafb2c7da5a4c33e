#!/usr/bin/env python3
"""Check the solutions of the committed cases against float64, normwise and componentwise."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import elara_model  # noqa: E402
import gen_cases  # noqa: E402


def read_words(path):
    """Words of a hex file by address, skipping the header."""
    words = {}
    address = 0
    for text in path.read_text().splitlines():
        text = text.strip()
        if not text or text.startswith("//"):
            continue
        if text.startswith("@"):
            address = int(text[1:], 16)
            continue
        words[address] = int(text, 16)
        address += 1
    return words


def case_lines(folder, name):
    """Coefficients and x of each line of a case, as lists of FP32 patterns."""
    coefficients = read_words(folder / f"{name}.coef.hex")
    solutions = read_words(folder / f"{name}.x.hex")
    lines = {}
    for address, word in coefficients.items():
        line, point = divmod(address, elara_model.MAX_LINE_LEN)
        lines.setdefault(line, []).append((point, word, solutions.get(address)))
    for line, points in sorted(lines.items()):
        points.sort()
        if [point for point, _, _ in points] != list(range(len(points))) or None in [x for _, _, x in points]:
            raise ValueError(f"{name} line {line}: points or solutions missing")
        mask = (1 << 32) - 1
        columns = [[(word >> shift) & mask for _, word, _ in points] for shift in (0, 32, 64, 96)]
        yield line, columns, [x for _, _, x in points]


def checked_lines(name):
    """Lines that the generator holds to the float64 bounds, or None for every line.

    They follow from each line's kind and number alone, so the seed does not matter.
    """
    if name not in gen_cases.CASES:
        return None
    lines, n, kind = gen_cases.CASES[name]
    rng = random.Random(f"1:{name}")
    return set(gen_cases.build_case(name, lines, n, kind, rng)[4])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to check, by default every case of the generator")
    parser.add_argument("--cases", default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases",
                        type=pathlib.Path)
    options = parser.parse_args()
    if not __debug__:
        print("CASES FAIL: the bounds are assertions, which python -O drops")
        return 1

    failures = 0
    for name in options.names or list(gen_cases.CASES):
        wanted = checked_lines(name)
        count = 0
        worst = 0.0
        before = failures
        try:
            for line, (a, b, c, d), x in case_lines(options.cases, name):
                if wanted is not None and line not in wanted:
                    continue
                try:
                    _, _, backward, _ = elara_model.check_against_float64(a, b, c, d, x)
                except AssertionError as error:
                    print(f"CASES FAIL: {name} line {line}: {error}")
                    failures += 1
                    continue
                count += 1
                worst = max(worst, backward)
        except (OSError, ValueError) as error:
            print(f"CASES FAIL: {name}: {error}")
            failures += 1
            continue
        if wanted is not None and count < len(wanted) and failures == before:
            print(f"CASES FAIL: {name}: {count} of {len(wanted)} checked lines found")
            failures += 1
        print(f"{name}: {count} lines within both bounds, worst componentwise backward error {worst:.2e}")
    if failures:
        print(f"CASES FAIL: {failures} lines or cases")
        return 1
    print("CASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
