# Builds the miter of one proof as RTLIL, run by yosys -y with EQUIV_* set
import os
import sys

from pyosys import libyosys as ys


def fail(message):
    print(f"EQUIV FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


def bit_key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire is not None else ("const", bit.data)


def alias_map(module):
    aliases = {}
    for left, right in module.connections():
        for l, r in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            aliases[bit_key(l)] = bit_key(r)

    def resolve(bit):
        key = bit_key(bit)
        seen = set()
        while key in aliases and key not in seen:
            seen.add(key)
            key = aliases[key]
        return key

    return resolve


def ungate(module, clock):
    """Move every register behind an elara_clock_gate onto the clock, with the gate's enable."""
    resolve = alias_map(module)
    drivers = {}
    for cell in module.cells_.values():
        for port, signal in cell.connections_.items():
            if cell.output(port):
                for bit in signal.to_sigbit_vector():
                    drivers[resolve(bit)] = cell
    clock_signal = ys.SigSpec(module.wire(ys.IdString("\\" + clock)))
    clock_key = resolve(clock_signal.to_sigbit_vector()[0])
    moved = 0
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if cell.is_mem_cell():
            fail(f"{cell.name.str()}: memories must be cut out before the proof")
        if not cell.is_builtin_ff():
            continue
        if kind != "$dff":
            fail(f"{cell.name.str()}: {kind} is not a plain register")
        key = resolve(cell.getPort(ys.IdString("\\CLK")).to_sigbit_vector()[0])
        if key == clock_key:
            continue
        gate = drivers.get(key)
        if gate is None or gate.type.str() != "$and":
            fail(f"{cell.name.str()}: clock is neither {clock} nor a clock gate")
        inputs = [gate.getPort(ys.IdString(name)) for name in ("\\A", "\\B")]
        if resolve(inputs[0].to_sigbit_vector()[0]) == clock_key:
            enable = inputs[1]
        elif resolve(inputs[1].to_sigbit_vector()[0]) == clock_key:
            enable = inputs[0]
        else:
            fail(f"{cell.name.str()}: clock gate without {clock}")
        cell.type = ys.IdString("$dffe")
        cell.setPort(ys.IdString("\\CLK"), clock_signal)
        cell.setPort(ys.IdString("\\EN"), enable)
        cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        moved += 1
    return moved


cut_outputs = set()
units = {}

# Latency of each arithmetic unit, from doc/arithmetic.rst. nan_rules proves it.
LATENCY = {"elara_fp_fma": 3, "elara_fp_recip": 3, "elara_fp_mul": 2}


def cut(design, module_name, cuts):
    """Replace each listed instance by new top ports: its outputs become inputs and its inputs outputs."""
    module = design.module(ys.IdString("\\" + module_name))
    for cell in list(module.cells_.values()):
        if cell.type.str().lstrip("\\") not in cuts:
            continue
        prefix = cell.name.str().lstrip("\\").replace(".", "__").replace("[", "_").replace("]", "_")
        units[prefix] = cell.type.str().lstrip("\\")
        for port, signal in cell.connections_.items():
            wire = module.addWire(ys.IdString(f"\\cut__{prefix}__{port.str().lstrip(chr(92))}"), signal.size())
            if cell.output(port):
                wire.port_input = True
                module.connect(signal, ys.SigSpec(wire))
                cut_outputs.add(wire.name.str().lstrip("\\"))
            else:
                wire.port_output = True
                module.connect(ys.SigSpec(wire), signal)
        module.remove(cell)
    module.fixup_ports()


function_ports = {}


def base_name(kind):
    """Module name without the instance path that read_slang --keep-hierarchy appends."""
    return kind.lstrip("\\").split("$", 1)[0]


def read_only(cell):
    """Part of a table: a memory without write ports, read without a clock."""
    kind = cell.type.str()
    if kind in ("$meminit", "$meminit_v2"):
        return True
    if kind in ("$memrd", "$memrd_v2"):
        return cell.getParam(ys.IdString("\\CLK_ENABLE")).is_fully_zero()
    if kind in ("$mem", "$mem_v2"):
        return (cell.getParam(ys.IdString("\\WR_PORTS")).as_int() == 0
                and cell.getParam(ys.IdString("\\RD_CLK_ENABLE")).is_fully_zero())
    return False


def keep_function_modules(design, names):
    """Keep the listed modules as cells through flatten, once each is seen to be combinational."""
    kept = 0
    for module in design.modules_.values():
        if base_name(module.name.str()) not in names:
            continue
        for cell in module.cells_.values():
            kind = cell.type.str()
            if cell.is_mem_cell() and read_only(cell):
                continue
            if cell.is_builtin_ff() or cell.is_mem_cell():
                fail(f"{module.name.str()}: {cell.name.str()} ({kind}) holds state, so it cannot be cut as a function")
            if not kind.startswith("$") and base_name(kind) not in names:
                fail(f"{module.name.str()}: {cell.name.str()} is an instance of {kind}, which is not cut")
        module.set_bool_attribute(ys.IdString("\\keep_hierarchy"), True)
        kept += 1
    if kept == 0:
        fail("no instance of " + ", ".join(sorted(names)))
    return kept


def cut_functions(design, module_name, names, copy):
    """Replace each instance of a combinational module by new top ports, as cut() does.

    The miter then gives the gate copy's instance the gold copy's outputs in
    every cycle where the two instances' inputs are equal, and free outputs
    otherwise. A combinational module computes the same outputs from the
    same inputs, so every behaviour of the two copies is kept, and the proof
    no longer carries the module's logic.
    """
    module = design.module(ys.IdString("\\" + module_name))
    ports_of = function_ports.setdefault(copy, {})
    for cell in list(module.cells_.values()):
        if base_name(cell.type.str()) not in names:
            continue
        prefix = legal(cell.name.str().lstrip("\\"))
        ports_of[prefix] = []
        for port, signal in cell.connections_.items():
            name = port.str().lstrip("\\")
            wire = module.addWire(ys.IdString(f"\\function__{prefix}__{name}"), signal.size())
            if cell.output(port):
                wire.port_input = True
                module.connect(signal, ys.SigSpec(wire))
            else:
                wire.port_output = True
                module.connect(ys.SigSpec(wire), signal)
            ports_of[prefix].append((name, cell.output(port)))
        module.remove(cell)
    module.fixup_ports()
    return len(ports_of)


def share_functions(module):
    """Give each cut function of the gate copy the gold copy's outputs where their inputs are equal."""
    def pin(copy, prefix, port):
        wire = module.wire(ys.IdString(f"\\u_{copy}.function__{prefix}__{port}"))
        if wire is None:
            fail(f"{prefix}: no {port} pin in the {copy} copy")
        return wire

    if set(function_ports) != {"gold", "gate"} or function_ports["gold"] != function_ports["gate"]:
        fail("the two copies have different instances to cut as functions")
    for count, (prefix, ports) in enumerate(sorted(function_ports["gold"].items())):
        gold_inputs = ys.SigSpec()
        gate_inputs = ys.SigSpec()
        for port, output in ports:
            if not output:
                gold_inputs.append(ys.SigSpec(pin("gold", prefix, port)))
                gate_inputs.append(ys.SigSpec(pin("gate", prefix, port)))
        same = module.addWire(ys.IdString(f"$function{count}_same"), 1)
        module.addEq(ys.IdString(f"$function{count}_eq"), gold_inputs, gate_inputs, ys.SigSpec(same))
        for port, output in ports:
            if output:
                gold = pin("gold", prefix, port)
                free = module.addWire(ys.IdString(f"$function{count}_free_{port}"), gold.width)
                module.addMux(ys.IdString(f"$function{count}_mux_{port}"), ys.SigSpec(free), ys.SigSpec(gold),
                              ys.SigSpec(same), ys.SigSpec(pin("gate", prefix, port)))
    return len(function_ports["gold"])


def legal(name):
    return "".join(character if character.isalnum() else "_" for character in name).strip("_")


def probe(module, names, replace):
    """Bring each named register out as probe_NAME; with replace, its readers take replace_NAME instead."""
    drivers = {}
    for cell in module.cells_.values():
        if cell.is_builtin_ff():
            for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
                if bit.wire is not None:
                    drivers.setdefault(bit.wire.name.str(), cell)
    for name in names:
        wire = module.wire(ys.IdString("\\" + name))
        cell = drivers.get("\\" + name)
        if wire is None or cell is None or cell.getPort(ys.IdString("\\Q")).size() != wire.width:
            fail(f"{name}: not a whole register")
        output = module.addWire(ys.IdString("\\probe_" + legal(name)), wire.width)
        output.port_output = True
        if replace:
            cell.setPort(ys.IdString("\\Q"), ys.SigSpec(output))
            source = module.addWire(ys.IdString("\\replace_" + legal(name)), wire.width)
            source.port_input = True
            module.connect(ys.SigSpec(wire), ys.SigSpec(source))
        else:
            module.connect(ys.SigSpec(output), ys.SigSpec(wire))
    module.fixup_ports()


def valid_rule(module, prefix, latency, count):
    """Assume that a cut unit's out_valid is its in_valid delayed by its latency, cleared by its reset."""
    def pin(port):
        wire = module.wire(ys.IdString(f"\\u_gold.cut__{prefix}__{port}"))
        if wire is None:
            fail(f"{prefix}: no {port} pin")
        return ys.SigSpec(wire)

    clock = ys.SigSpec(module.wire(ys.IdString("\\clk")))
    current = pin("in_valid")
    for stage in range(latency):
        loaded = module.addWire(ys.IdString(f"$rule{count}_d{stage}"), 1)
        held = module.addWire(ys.IdString(f"$rule{count}_q{stage}"), 1)
        module.addMux(ys.IdString(f"$rule{count}_mux{stage}"), current, ys.SigSpec(ys.Const(0, 1)), pin("rst"),
                      ys.SigSpec(loaded))
        module.addDff(ys.IdString(f"$rule{count}_dff{stage}"), clock, ys.SigSpec(loaded), ys.SigSpec(held))
        current = ys.SigSpec(held)
    equal = module.addWire(ys.IdString(f"$rule{count}_equal"), 1)
    module.addEq(ys.IdString(f"$rule{count}_eq"), pin("out_valid"), current, ys.SigSpec(equal))
    module.addAssume(ys.IdString(f"$rule{count}"), ys.SigSpec(equal), ys.SigSpec(ys.Const(1, 1)))


def share_cuts(module):
    """Drive the gate's cut inputs from the gold's, and compare the cut outputs in every cycle.

    The cut instances then see the same pins in both copies in every cycle, so
    they would behave alike, and their outputs can be one free value.
    """
    wires = {wire.name.str(): wire for wire in module.wires_.values()}
    pairs = 0
    for name, wire in wires.items():
        if not name.startswith("\\u_gold.cut__"):
            continue
        twin = wires.get(name.replace("\\u_gold.", "\\u_gate.", 1))
        if twin is None:
            fail(f"{name}: no twin in the gate copy")
        local = name.replace("\\u_gold.", "", 1)
        if local in cut_outputs:
            module.connect(ys.SigSpec(twin), ys.SigSpec(wire))
        else:
            prefix, port = local[len("cut__"):].rsplit("__", 1)
            equal = module.addWire(ys.IdString(f"$equal{pairs}"), 1)
            module.addEq(ys.IdString(f"$compare{pairs}"), ys.SigSpec(wire), ys.SigSpec(twin), ys.SigSpec(equal))
            module.addAssert(ys.IdString(f"\\pin__{prefix}__{port}"), ys.SigSpec(equal), ys.SigSpec(ys.Const(1, 1)))
        pairs += 1
    for count, (prefix, kind) in enumerate(sorted(units.items())):
        if kind in LATENCY:
            valid_rule(module, prefix, LATENCY[kind], count)
    return pairs


def build(design, files, name):
    top = os.environ["EQUIV_TOP"]
    options = os.environ.get("EQUIV_SLANG", "")
    cuts = os.environ.get("EQUIV_CUT", "").replace(",", " ").split()
    functions = set(os.environ.get("EQUIV_FUNCTIONS", "").replace(",", " ").split())
    if functions:
        options += " --keep-hierarchy"
    for kept in cuts:
        options += f" --blackboxed-module {kept}"
    ys.run_pass(f"read_slang --top {top} {options} {files} {os.environ.get('EQUIV_LIB', '')}", design)
    ys.run_pass(f"hierarchy -top {top}", design)
    ys.run_pass("proc", design)
    if functions:
        print(f"{name}: {keep_function_modules(design, functions)} modules to cut as functions")
    ys.run_pass("flatten", design)
    ys.run_pass("memory_map", design)

    # The RTL's own assertions are the bench's, and the miter states what it assumes.
    ys.run_pass("chformal -remove", design)
    ys.run_pass("delete t:$print", design)
    ys.run_pass("opt_clean", design)
    if cuts:
        cut(design, top, cuts)
    if functions:
        print(f"{name}: {cut_functions(design, top, functions, name)} instances cut as functions")
    probes = [name for name in os.environ.get("EQUIV_PROBE", "").split(",") if name]
    if probes:
        probe(design.module(ys.IdString("\\" + top)), probes, name == "gate" and os.environ.get("EQUIV_REPLACE") == "1")
    moved = ungate(design.module(ys.IdString("\\" + top)), os.environ.get("EQUIV_CLOCK", "clk"))
    print(f"{name}: {moved} gated registers moved onto the clock")
    ys.run_pass(f"rename {top} {name}", design)
    ys.run_pass(f"hierarchy -top {name}", design)


design = ys.Design()
if os.environ.get("EQUIV_SINGLE") == "1":
    # a property of the patched copy alone, which the miter instantiates as gold
    build(design, os.environ["EQUIV_GATE"], "gold")
else:
    build(design, os.environ["EQUIV_GOLD"], "gold")
    ys.run_pass("design -save gold_copy", design)
    ys.run_pass("design -reset", design)
    build(design, os.environ["EQUIV_GATE"], "gate")
    ys.run_pass("design -copy-from gold_copy -as gold gold", design)
ys.run_pass(f"read_verilog -sv -formal {os.environ.get('EQUIV_DEFINES', '')} {os.environ['EQUIV_MITER']}", design)
ys.run_pass("hierarchy -top miter", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
if os.environ.get("EQUIV_CUT"):
    print(f"miter: {share_cuts(design.top_module())} pins of cut instances joined or compared")
if os.environ.get("EQUIV_FUNCTIONS"):
    print(f"miter: {share_functions(design.top_module())} functions shared where their inputs are equal")
ys.run_pass("opt_clean", design)
ys.run_pass(f"write_rtlil {os.environ['EQUIV_OUT']}", design)
