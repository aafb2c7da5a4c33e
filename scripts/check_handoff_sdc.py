#!/usr/bin/env python3
"""A hand-off SDC, read alone in plain OpenSTA, against the project SDC's figures."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THRESHOLDS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
# Liberty notes that every session of this platform prints
KNOWN_WARNINGS = re.compile(r"^Warning (1212|1111):")


def library_groups():
    """The cell library groups and their file suffixes, as the back-end sessions read them."""
    setup = (ROOT / "flow" / "be_setup.tcl").read_text()
    found = re.search(r"^set library_groups \{([^}]*)\}", setup, re.MULTILINE)
    words = found.group(1).split() if found else []
    if not words or len(words) % 2:
        raise ValueError("flow/be_setup.tcl has no readable library_groups")
    return list(zip(words[0::2], words[1::2]))


def corner_libraries(platform, corner):
    lib_dir = Path(platform) / "lib" / "NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group, suffix in library_groups():
            files.append(lib_dir / f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{suffix}")
    files += [lib_dir / f"{name}.lib" for name in MACROS]
    for path in files:
        if not path.is_file():
            raise FileNotFoundError(path)
    return files


def session_script(args, figures_path, underated_path):
    lines = [f"read_liberty {path}" for path in corner_libraries(args.platform, args.corner)]
    lines += [
        f"read_verilog {args.netlist}",
        f"link_design {args.design}",
        f"read_spef {args.spef}",
        f"read_sdc {args.sdc}",
        f"source {ROOT / 'flow' / 'timing_figures.tcl'}",
        f"write_timing_figures {figures_path}",
        # The Liberty check compares the timing models, which are written
        # without derates, against these.
        "unset_timing_derate",
        f"write_timing_figures {underated_path}",
    ]
    return "\n".join(lines) + "\n"


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "group" and len(words) == 7 and words[3] == "wns" and words[5] == "tns":
            figures[("group", words[1], words[2], "wns")] = words[4]
            figures[("group", words[1], words[2], "tns")] = words[6]
        elif words[0] == "total" and len(words) == 4:
            figures[("total", words[1], words[2])] = words[3]
        elif words[0] == "port" and len(words) == 4:
            figures[("port", words[1], words[2])] = words[3]
        else:
            raise ValueError(f"{path}:{number}: unread line: {line}")
    if not figures:
        raise ValueError(f"{path} holds no figures")
    return figures


def difference(reference, value):
    if reference == "INF" or value == "INF":
        return 0.0 if reference == value else float("inf")
    return float(value) - float(reference)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--reference", required=True, help="figures of the project SDC from flow/handoff_sdc.tcl")
    parser.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="elara_adi")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    parser.add_argument("--timeout", type=int, default=900, help="s")
    args = parser.parse_args()

    reference = read_figures(args.reference)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stem = Path(args.sdc).name.removesuffix(".sdc")
    script = work / f"{stem}.tcl"
    figures_path = work / f"{stem}.figures"
    underated_path = work / f"{stem}.underated.figures"
    log_path = work / f"{stem}.log"
    for path in (figures_path, underated_path):
        if path.exists():
            path.unlink()
    script.write_text(session_script(args, figures_path, underated_path))

    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"HANDOFF SDC FAIL: sta timed out after {args.timeout} s on {args.sdc}")
        return 1
    log = result.stdout + result.stderr
    log_path.write_text(log)

    problems = []
    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode} (log {log_path})")
    for line in log.splitlines():
        if line.startswith("Error") or (line.startswith("Warning") and not KNOWN_WARNINGS.match(line)):
            problems.append(f"sta: {line}")
    if not (figures_path.is_file() and underated_path.is_file()):
        problems.append("sta wrote no figures")
        for problem in problems:
            print(problem)
        print(f"HANDOFF SDC FAIL: {args.sdc}")
        return 1

    figures = read_figures(figures_path)
    for key in sorted(set(reference) - set(figures)):
        problems.append(f"missing in the hand-off session: {' '.join(key)}")
    for key in sorted(set(figures) - set(reference)):
        problems.append(f"not in the project session: {' '.join(key)}")

    worst = {}
    mismatches = []
    for key in sorted(set(reference) & set(figures)):
        delta = difference(reference[key], figures[key])
        kind = key[0] if key[0] != "port" else f"port {key[1]}"
        if abs(delta) > abs(worst.get(kind, (0.0, None))[0]):
            worst[kind] = (delta, key)
        if abs(delta) > args.tolerance:
            mismatches.append((key, reference[key], figures[key], delta))

    print(f"{Path(args.sdc).name} at {args.corner}: {len(figures)} figures, tolerance {args.tolerance} ps")
    print(f"{'figure':<34} {'project':>12} {'hand-off':>12} {'delta':>10}")
    for key in sorted(k for k in reference if k[0] in ("group", "total") and k in figures):
        print(f"{' '.join(key):<34} {reference[key]:>12} {figures[key]:>12} {difference(reference[key], figures[key]):>10.3f}")
    for kind, (delta, key) in sorted(worst.items()):
        if key is not None and key[0] == "port":
            print(f"largest {kind:<26} {key[2]:>25} {delta:>10.3f}")
    for key, before, after, delta in mismatches[:40]:
        problems.append(f"mismatch {' '.join(key)}: project {before}, hand-off {after} ({delta:+.3f} ps)")
    if len(mismatches) > 40:
        problems.append(f"... {len(mismatches) - 40} more mismatches")

    for problem in problems:
        print(problem)
    if problems:
        print(f"HANDOFF SDC FAIL: {Path(args.sdc).name} at {args.corner}, {len(mismatches)} figures differ")
        return 1
    print(f"HANDOFF SDC PASS: {Path(args.sdc).name} at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
