#!/usr/bin/env python3
"""The block's Liberty view timed inside a small top against the block's own extracted port timing."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff_sdc import KNOWN_WARNINGS, corner_libraries, difference, read_figures  # noqa: E402

PORT_FIGURES = ("setup", "hold", "arrival_max_rise", "arrival_max_fall", "arrival_min_rise", "arrival_min_fall")


def liberty_ports(path, cell):
    """Ports of one cell (a bus with its bit range), the inputs with combinational arcs and the clock pins."""
    text = Path(path).read_text()
    types = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        if high and low:
            types[name] = (int(high.group(1)), int(low.group(1)))
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if start is None:
        raise ValueError(f"{path} has no cell {cell}")
    depth = 0
    ports = []
    stack = []
    position = start.end() - 1
    token = re.compile(r'\{|\}|(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{|direction\s*:\s*(\w+)|bus_type\s*:\s*"?(\w+)"?'
                       r'|related_pin\s*:\s*"([^"]+)"|timing_type\s*:\s*(\w+)|clock\s*:\s*(true)')
    related = None
    combinational = set()
    clocks = set()
    for match in token.finditer(text, position):
        if match.group(1):
            stack.append({"kind": match.group(1), "name": match.group(2), "depth": depth + 1,
                          "direction": None, "type": None})
            depth += 1
        elif match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            if stack and stack[-1]["depth"] == depth:
                group = stack.pop()
                if not stack:
                    ports.append(group)
            depth -= 1
            if depth == 0:
                break
        elif match.group(3) and stack:
            stack[-1]["direction"] = stack[-1]["direction"] or match.group(3)
        elif match.group(4) and stack:
            stack[-1]["type"] = match.group(4)
        elif match.group(5):
            related = match.group(5)
        elif match.group(6) == "combinational" and related:
            combinational.add(related)
        elif match.group(7) and stack:
            clocks.add(stack[-1]["name"])
    result = []
    for port in ports:
        if port["kind"] == "bus":
            if port["type"] not in types:
                raise ValueError(f"{path}: bus {port['name']} has no known bus_type")
            high, low = types[port["type"]]
            result.append((port["name"], port["direction"], (high, low)))
        else:
            result.append((port["name"], port["direction"], None))
    if not result:
        raise ValueError(f"{path}: cell {cell} has no pins")
    return result, combinational, clocks


def latency_free_ports(sdc_path):
    """Ports that the SDC bounds with set_max_delay -ignore_clock_latency."""
    names = set()
    for line in Path(sdc_path).read_text().splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            found = re.search(r"-from \[get_ports \{?([^}\]]+)\}?\]", line)
            if found:
                names.update(found.group(1).split())
    return names


def top_netlist(cell, ports):
    declarations = []
    connections = []
    names = []
    for name, direction, bus in ports:
        if direction not in ("input", "output", "inout"):
            raise ValueError(f"pin {name} has direction {direction}")
        width = f" [{bus[0]}:{bus[1]}]" if bus else ""
        declarations.append(f"  {direction}{width} {name};")
        connections.append(f"    .{name}({name})")
        names.append(name)
    return "\n".join([
        f"module {cell}_top ({', '.join(names)});",
        *declarations,
        f"  {cell} u_block (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
    ])


def bit_names(ports):
    names = set()
    for name, _direction, bus in ports:
        if bus:
            low, high = min(bus), max(bus)
            names.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            names.add(name)
    return names


def classify(key, inputs, outputs, combinational, clocks, latency_free):
    """None for a figure the check holds to the tolerance, else the reason it can differ."""
    figure, name = key[1], key[2]
    if name in clocks:
        return "clock pin: its slack is the clock network's, which the view folds into its arcs"
    if name in latency_free:
        return "set_max_delay -ignore_clock_latency: the view's check arcs carry the clock latency"
    if figure.startswith("arrival_min") or (figure == "hold" and name in outputs):
        return "the view's delay tables hold the late delay only, so early arrivals are late ones"
    if figure == "hold" and name in combinational:
        return "input with combinational arcs, which hold the late delay only"
    return None


def run_top(args, work, stem, ports, libraries):
    netlist = work / f"{stem}_top.v"
    netlist.write_text(top_netlist(args.cell, ports))
    signoff_figures = work / f"{stem}_top.figures"
    model_figures = work / f"{stem}_top.underated.figures"
    for path in (signoff_figures, model_figures):
        if path.exists():
            path.unlink()
    script = work / f"{stem}_top.tcl"
    script.write_text("\n".join(
        [f"read_liberty {path}" for path in libraries]
        + [f"read_liberty {args.lib}",
           f"read_verilog {netlist}",
           f"link_design {args.cell}_top",
           f"read_sdc {args.sdc}",
           f"source {Path(__file__).resolve().parent.parent / 'flow' / 'timing_figures.tcl'}",
           f"write_timing_figures {signoff_figures}",
           "unset_timing_derate",
           f"write_timing_figures {model_figures}", ""]))
    problems = []
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, None, [f"sta timed out after {args.timeout} s"]
    log = result.stdout + result.stderr
    (work / f"{stem}_top.log").write_text(log)
    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode}")
    for line in log.splitlines():
        if line.startswith("Error") or (line.startswith("Warning") and not KNOWN_WARNINGS.match(line)):
            problems.append(f"sta: {line}")
    if not (signoff_figures.is_file() and model_figures.is_file()):
        return None, None, problems + ["sta wrote no figures"]
    return read_figures(signoff_figures), read_figures(model_figures), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the same corner")
    parser.add_argument("--reference", required=True, help="the block's own figures, from flow/handoff_sdc.tcl")
    parser.add_argument("--underated", required=True, help="the same without derates")
    parser.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell", default="elara_adi")
    parser.add_argument("--supply", action="append", default=["VDD", "VSS"])
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--timeout", type=int, default=600, help="s")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stem = Path(args.lib).name.removesuffix(".lib")
    try:
        ports, combinational, clocks = liberty_ports(args.lib, args.cell)
        block = read_figures(args.reference)
        block_model = read_figures(args.underated)
        libraries = corner_libraries(args.platform, args.corner)
        latency_free = latency_free_ports(args.sdc)
    except (OSError, ValueError) as error:
        print(f"LIBERTY FAIL: {error}")
        return 1
    view, view_model, problems = run_top(args, work, stem, ports, libraries)
    if view is None:
        print("\n".join(problems))
        print(f"LIBERTY FAIL: {args.lib}")
        return 1

    # Ports of the view against the block's own
    block_ports = {key[2] for key in block if key[0] == "port"}
    view_ports = bit_names(ports)
    supplies = sorted(view_ports & set(args.supply))
    if supplies:
        print(f"note: {', '.join(supplies)} are plain input pins of the view (no pg_pin), left out of the comparison")
        view_ports -= set(supplies)
    for name in sorted(block_ports - view_ports):
        problems.append(f"port {name} of the block is missing from the view")
    for name in sorted(view_ports - block_ports):
        problems.append(f"pin {name} of the view is no port of the block")
    outputs = {name for name, direction, _bus in ports if direction == "output"}
    outputs = {bit for bit in view_ports if bit.split("[")[0] in outputs}
    inputs = view_ports - outputs

    # Each figure under the view's own terms (no derates on either side),
    # and as a top would read it with the hand-off SDC
    rows = []
    for key in sorted(k for k in block_model if k[0] == "port" and k[1] in PORT_FIGURES and k[2] in view_ports):
        if key not in view_model or key not in view or key not in block:
            problems.append(f"no {key[1]} figure for {key[2]} in the top")
            continue
        reason = classify(key, inputs, outputs, combinational, clocks, latency_free)
        rows.append((key, reason, block_model[key], view_model[key], difference(block_model[key], view_model[key]),
                     difference(block[key], view[key])))
    with open(work / f"{stem}_compare.txt", "w") as table:
        table.write("figure port block_underated view_underated delta signoff_delta reason\n")
        for key, reason, before, after, delta, signoff_delta in rows:
            table.write(f"{key[1]} {key[2]} {before} {after} {delta:+.3f} {signoff_delta:+.3f} {reason or 'held'}\n")

    def worst(chosen, index):
        finite = [row for row in chosen if abs(row[index]) != float("inf")]
        return max(finite, key=lambda row: abs(row[index])) if finite else None

    def median(chosen, index):
        values = sorted(row[index] for row in chosen)
        return values[len(values) // 2] if values else 0.0

    def kind(row):
        figure, name = row[0][1], row[0][2]
        if figure in ("setup", "hold"):
            return f"{figure} {'in' if name in inputs else 'out'}"
        return figure

    # Held figures are judged on the view's own terms: derates off on both
    # sides and the same fixed port delays. The sign-off columns show the same
    # figures as a top reads them with the hand-off SDC, against the block's
    # sign-off timing.
    unconstrained = [row for row in rows if row[2] == "INF" and row[3] == "INF"]
    timed = [row for row in rows if not (row[2] == "INF" and row[3] == "INF")]
    print(f"{Path(args.lib).name} in a top with {Path(args.sdc).name} at {args.corner}: {len(timed)} port figures "
          f"({len(unconstrained)} more unconstrained in both), tolerance {args.tolerance} ps on held figures")
    print("view minus block in ps; a positive slack delta is optimism of the view")
    print(f"{'figure':<17} {'held':>5} {'median':>8} {'worst':>8} {'at port':>15}   {'sign-off median':>15} "
          f"{'worst':>8} {'at port':>15}")
    kinds = []
    for row in timed:
        if kind(row) not in kinds:
            kinds.append(kind(row))
    for name in sorted(kinds, key=lambda text: (PORT_FIGURES.index(text.split()[0]), text)):
        held = [row for row in timed if kind(row) == name and row[1] is None]
        if not held:
            continue
        model_worst, signoff_worst = worst(held, 4), worst(held, 5)
        print(f"{name:<17} {len(held):>5} {median(held, 4):>+8.2f} {model_worst[4]:>+8.2f} {model_worst[0][2]:>15}   "
              f"{median(held, 5):>+15.2f} {signoff_worst[5]:>+8.2f} {signoff_worst[0][2]:>15}")
    reasons = {}
    for row in timed:
        if row[1] is not None:
            reasons.setdefault(row[1], []).append(row)
    for reason, chosen in sorted(reasons.items()):
        largest = worst(chosen, 5)
        extent = f", largest at sign-off {largest[0][1]} {largest[0][2]} {largest[5]:+.2f} ps" if largest else ""
        print(f"not held ({len(chosen)} figures{extent}): {reason}")

    mismatches = sorted((row for row in timed if row[1] is None and abs(row[4]) > args.tolerance),
                        key=lambda row: -abs(row[4]))
    for key, _reason, before, after, delta, _signoff in mismatches[:20]:
        problems.append(f"{key[1]} {key[2]}: block {before}, view {after} ({delta:+.3f} ps, derates off)")
    if len(mismatches) > 20:
        problems.append(f"... {len(mismatches) - 20} more held figures outside {args.tolerance} ps")
    for problem in problems:
        print(problem)
    if problems:
        print(f"LIBERTY FAIL: {Path(args.lib).name} at {args.corner}, {len(mismatches)} held figures outside "
              f"{args.tolerance} ps")
        return 1
    print(f"LIBERTY PASS: {Path(args.lib).name} at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
