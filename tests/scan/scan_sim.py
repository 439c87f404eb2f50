#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
CONSTANTS = {"0", "1", "x", "z"}
MARGIN = 64


def read_liberty_kinds(paths):
    kinds = {}
    for path in paths:
        cell = None
        pin = None
        pins = {}
        flags = set()

        def close():
            if cell is None:
                return
            inputs = [name for name, info in pins.items() if info.get("direction") == "input"]
            outputs = [name for name, info in pins.items() if info.get("direction") == "output"]
            kind = "logic"
            if "clock_gate" in flags:
                kind = "clock_gate"
            elif flags & {"ff", "latch", "statetable"}:
                kind = "scan_flop" if {"SCD", "SCE", "CLK"} <= set(inputs) else "sequential"
            elif len(inputs) == 1 and len(outputs) == 1 and "three_state" not in flags:
                function = pins[outputs[0]].get("function", "").replace(" ", "")
                if function in (inputs[0], f"({inputs[0]})"):
                    kind = "buffer"
                elif function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                    kind = "inverter"
            kinds[cell] = {"kind": kind, "pins": pins}

        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                close()
                cell, pin, pins, flags = match.group(1), None, {}, set()
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                pins[pin] = {}
                continue
            match = re.match(r'\s*(ff|latch|statetable)\s*\(', line)
            if match:
                flags.add(match.group(1))
            if "clock_gating_integrated_cell" in line:
                flags.add("clock_gate")
            if re.match(r"\s*three_state\s*:", line):
                flags.add("three_state")
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                pins[pin]["direction"] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                pins[pin]["function"] = match.group(1)
        close()
    return kinds


class Design:
    def __init__(self, netlist_json, kinds):
        self.kinds = kinds
        self.modules = {}
        self.directions = {}
        for name, body in netlist_json["modules"].items():
            self.directions[name] = {port: info["direction"] for port, info in body["ports"].items()}
            if body.get("attributes", {}).get("blackbox") or name in kinds:
                continue
            self.modules[name] = body
        self.drivers = {name: self.index_drivers(name) for name in self.modules}
        self.port_cache = {}
        self.root_cache = {}

    def direction(self, cell_type, pin):
        return self.directions[cell_type][pin]

    def index_drivers(self, module_name):
        module = self.modules[module_name]
        drivers = {}
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    drivers[bit] = ("port", port, index)
        for inst, cell in module["cells"].items():
            if cell["type"] not in self.directions:
                raise SystemExit(f"{module_name}: cell {inst} of unknown type {cell['type']}")
            for pin, bits in cell["connections"].items():
                if self.direction(cell["type"], pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit not in CONSTANTS:
                        drivers[bit] = ("cell", inst, pin, index)
        return drivers

    def buffer_input(self, cell):
        inputs = [pin for pin in cell["connections"] if self.direction(cell["type"], pin) == "input"]
        return cell["connections"][inputs[0]][0]

    def kind(self, cell_type):
        if cell_type in self.modules:
            return "module"
        return self.kinds.get(cell_type, {"kind": "logic"})["kind"]

    def scan_flops(self, module_name):
        flops = []
        others = []
        for inst, cell in self.modules[module_name]["cells"].items():
            kind = self.kind(cell["type"])
            if kind == "scan_flop":
                flops.append(inst)
            elif kind == "sequential":
                others.append(f"{inst} ({cell['type']})")
            elif kind == "module":
                sub_flops, sub_others = self.scan_flops(cell["type"])
                flops += [f"{inst}/{name}" for name in sub_flops]
                others += [f"{inst}/{name}" for name in sub_others]
        return flops, others

    # Walks back from an output port bit through buffers, inverters, scan
    # flops (Q to SCD) and submodules to an input port of the module.
    def trace_port(self, module_name, port, index):
        key = (module_name, port, index)
        if key not in self.port_cache:
            bit = self.modules[module_name]["ports"][port]["bits"][index]
            self.port_cache[key] = self.trace_bit(module_name, bit)
        return self.port_cache[key]

    def trace_bit(self, module_name, bit):
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        flops = []
        seen_flops = set()
        seen_bits = set()
        inverted = False
        while True:
            if bit in CONSTANTS:
                return {"flops": flops, "error": f"break: tied to constant {bit}"}
            if bit in seen_bits:
                return {"flops": flops, "error": "loop through buffers"}
            seen_bits.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                where = flops[-1] if flops else "the output"
                return {"flops": flops, "error": f"break: scan input of {where} is undriven"}
            if driver[0] == "port":
                return {"flops": flops, "start": (driver[1], driver[2]), "inverted": inverted}
            _, inst, pin, index = driver
            cell = module["cells"][inst]
            kind = self.kind(cell["type"])
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                bit = self.buffer_input(cell)
            elif kind == "scan_flop":
                if inst in seen_flops:
                    return {"flops": flops, "error": f"loop at {inst}"}
                seen_flops.add(inst)
                flops.append(inst)
                function = self.kinds[cell["type"]]["pins"][pin].get("function", "")
                inverted ^= function.startswith("IQN")
                scan_data = cell["connections"].get("SCD", [])
                if not scan_data:
                    return {"flops": flops, "error": f"break: scan input of {inst} is unconnected"}
                bit = scan_data[0]
            elif kind == "module":
                sub = self.trace_port(cell["type"], pin, index)
                flops += [f"{inst}/{name}" for name in sub["flops"]]
                if "error" in sub:
                    return {"flops": flops, "error": f"{sub['error']} in {inst}"}
                inverted ^= sub["inverted"]
                sub_port, sub_index = sub["start"]
                bit = cell["connections"][sub_port][sub_index]
            else:
                return {"flops": flops, "error": f"break: scan path through {cell['type']} {inst}"}

    # Resolves a pin of every flop below the module to an input port of the
    # module, through buffers, inverters, clock gates and submodule ports.
    def flop_roots(self, module_name, pin):
        key = (module_name, pin)
        if key in self.root_cache:
            return self.root_cache[key]
        module = self.modules[module_name]
        roots = {}
        for inst, cell in module["cells"].items():
            kind = self.kind(cell["type"])
            if kind == "scan_flop":
                roots[inst] = self.root_bit(module_name, (cell["connections"].get(pin) or ["z"])[0])
            elif kind == "module":
                for name, root in self.flop_roots(cell["type"], pin).items():
                    if root[0] == "port":
                        bit = cell["connections"][root[1]][root[2]]
                        upper = self.root_bit(module_name, bit)
                        if upper[0] == "port":
                            root = ("port", upper[1], upper[2], upper[3] ^ root[3])
                        else:
                            root = upper
                    roots[f"{inst}/{name}"] = root
        self.root_cache[key] = roots
        return roots

    def root_bit(self, module_name, bit):
        module = self.modules[module_name]
        inverted = False
        for _ in range(1000):
            if bit in CONSTANTS:
                return ("constant", bit)
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                return ("undriven",)
            if driver[0] == "port":
                return ("port", driver[1], driver[2], inverted)
            _, inst, pin, _ = driver
            cell = module["cells"][inst]
            kind = self.kind(cell["type"])
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                bit = self.buffer_input(cell)
            elif kind == "clock_gate":
                bit = (cell["connections"].get("CLK") or ["z"])[0]
            else:
                return ("logic", cell["type"], inst)
        return ("loop",)


def port_name(module, port, index):
    width = len(module["ports"][port]["bits"])
    return port if width == 1 else f"{port}[{index}]"


def is_first_stage(name):
    leaf = name.split("$")[0].rpartition("/")[2]
    return re.fullmatch(r"stage1(\[\d+\])?", leaf) is not None


def locate(design, module_name, name):
    prefix = ""
    while name not in design.modules[module_name]["cells"]:
        for inst, cell in design.modules[module_name]["cells"].items():
            if cell["type"] in design.modules and name.startswith(inst + "/"):
                module_name, name, prefix = cell["type"], name[len(inst) + 1:], prefix + inst + "/"
                break
        else:
            raise SystemExit(f"flop {name} not found below {module_name}")
    return module_name, prefix, name


# A synchronizer's first stage must be followed on its chain by the flop
# that it feeds through D, which is its second stage.
def first_stage_feeds(design, top, first, following):
    if following is None:
        return False
    module_name, prefix, local = locate(design, top, first)
    next_module, next_prefix, next_local = locate(design, top, following)
    if (next_module, next_prefix) != (module_name, prefix):
        return False
    module = design.modules[module_name]
    bit = module["cells"][next_local]["connections"]["D"][0]
    for _ in range(100):
        driver = design.drivers[module_name].get(bit)
        if driver is None or driver[0] != "cell":
            return False
        cell = module["cells"][driver[1]]
        if design.kind(cell["type"]) != "buffer":
            return driver[1] == local and driver[2] == "Q"
        bit = design.buffer_input(cell)
    return False


def trace_chains(design, top, clocks):
    module = design.modules[top]
    scan_in = module["ports"].get("scan_in")
    scan_out = module["ports"].get("scan_out")
    problems = []
    if scan_in is None or scan_out is None:
        raise SystemExit(f"{top} has no scan_in or scan_out port")
    if not len(scan_in["bits"]) == len(scan_out["bits"]) == len(clocks):
        raise SystemExit(f"{top} has {len(scan_out['bits'])} scan outputs, {len(clocks)} chains expected")

    clock_roots = design.flop_roots(top, "CLK")
    all_flops, unscanned = design.scan_flops(top)
    for name in unscanned:
        problems.append(f"flop without scan: {name}")

    chains = []
    owner = {}
    for number, expected_clock in enumerate(clocks):
        result = design.trace_port(top, "scan_out", number)
        # flops in shift order, scan_in first
        raw = list(reversed(result["flops"]))
        errors = []
        complete = result.get("start") == ("scan_in", number)
        if "error" in result:
            errors.append(result["error"])
        elif not complete:
            errors.append(f"break: chain starts at {port_name(module, *result['start'])}")
        elif not raw:
            errors.append("no flop between scan_in and scan_out")
        for name in raw:
            if name in owner:
                errors.append(f"{name} also on chain {owner[name]}")
            owner[name] = number

        seen_clocks = set()
        for name in raw:
            root = clock_roots[name]
            if root[0] != "port":
                errors.append(f"{name} clocked from {' '.join(map(str, root))}")
            elif root[3]:
                errors.append(f"{name} clocked by inverted {port_name(module, root[1], root[2])}")
            else:
                seen_clocks.add(port_name(module, root[1], root[2]))
        if seen_clocks - {expected_clock}:
            errors.append(f"clocks {' '.join(sorted(seen_clocks))}, expected {expected_clock}")

        for position, name in enumerate(raw):
            if not is_first_stage(name):
                continue
            following = raw[position + 1] if position + 1 < len(raw) else None
            if not first_stage_feeds(design, top, name, following):
                where = following.split("$")[0] if following else "scan_out"
                errors.append(f"synchronizer stage1 {name.split('$')[0]} is followed by {where}")

        chains.append({
            "number": number,
            "clock": expected_clock,
            "flops": raw,
            "length": len(raw),
            "inverted": result.get("inverted", False),
            "complete": complete,
            "errors": errors,
        })

    # The first stages are found by their register name. Synthesis that
    # renamed them would otherwise pass this check unseen.
    first_stages = sum(is_first_stage(name) for name in all_flops)
    if first_stages == 0:
        problems.append("no synchronizer first stage found by name (stage1)")

    orphans = [name for name in all_flops if name not in owner]
    if orphans:
        problems.append(f"{len(orphans)} flops on no chain, first {orphans[0]}")
        problems += describe_orphans(design, top, orphans)
    return chains, problems, len(all_flops), first_stages


def describe_orphans(design, top, orphans):
    module = design.modules[top]
    leftover = set(orphans)
    notes = []
    for name in orphans:
        if name not in leftover or name not in module["cells"]:
            continue
        path = []
        current = name
        while current in leftover and current in module["cells"] and current not in path:
            path.append(current)
            bit = (module["cells"][current]["connections"].get("SCD") or ["z"])[0]
            result = design.trace_bit(top, bit)
            current = result["flops"][0] if result["flops"] else None
        if current in path:
            notes.append(f"loop of {len(path) - path.index(current)} flops through {current}")
        leftover -= set(path)
    return notes


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"{command[0]} timed out after {timeout} s, see {log}")
    if status != 0:
        tail = open(log).read().splitlines()[-20:]
        raise SystemExit("\n".join(tail + [f"{command[0]} failed ({status}), see {log}"]))


def read_netlists(args, work):
    script = [f"read_liberty -lib {path};" for path in args.liberty + args.macro_liberty]
    script += [f"read_verilog {path};" for path in args.netlist]
    script += [f"hierarchy -check -top {args.top};", f"write_json {work}/netlist.json"]
    run(["yosys", "-q", "-p", " ".join(script)], work / "yosys_read.log", 600)
    return json.load(open(work / "netlist.json"))


def write_cell_models(args, work):
    models = work / "cells.v"
    script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in args.liberty]
    script += [f"read_liberty -lib {path};" for path in args.macro_liberty]
    script += [f"write_verilog -noattr {models};", f"write_verilog -noattr -blackboxes {work}/macros.v"]
    run(["yosys", "-q", "-p", " ".join(script)], work / "yosys_cells.log", 300)
    text = models.read_text() + (work / "macros.v").read_text()
    if "module sg13g2_slgcp_1(" not in text:
        text += "\n" + (HERE / "sg13g2_slgcp_1.v").read_text()
    models.write_text(text)
    return models


def write_bench_setup(design, top, chains, clocks, work):
    module = design.modules[top]
    clock_ports = list(dict.fromkeys(clocks))
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CLOCKS = {len(clock_ports)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam int CLOCK_OF [CHAINS] = '{" + ", ".join(str(clock_ports.index(c["clock"])) for c in chains) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(c["inverted"])) for c in chains) + "};",
        "localparam bit CHECKED [CHAINS] = '{" + ", ".join(str(int(c["complete"])) for c in chains) + "};",
        f"localparam int MARGIN = {MARGIN};",
        "",
        "logic [CLOCKS-1:0] test_clock;",
        "logic [CHAINS-1:0] chain_in;",
        "wire [CHAINS-1:0] chain_out;",
        "",
        f"{top} dut (",
    ]
    connections = []
    for port, info in module["ports"].items():
        if port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif info["direction"] == "output":
            value = ""
        elif port in clock_ports:
            value = f"test_clock[{clock_ports.index(port)}]"
        elif port in ("scan_en", "scan_mode") or re.fullmatch(r"rst_\w*_n", port):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"  .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    missing = [port for port in clock_ports if port not in module["ports"]]
    if missing:
        raise SystemExit(f"{top} has no clock port {' '.join(missing)}")
    (work / "scan_setup.svh").write_text("\n".join(lines) + "\n")


def simulate(args, design, models, work, chains):
    build = work / "obj"

    # The partition is kept as one module for its four instances, and the
    # scoped data-flow pass is left out: on the whole top it alone took four
    # minutes.
    config = work / "scan.vlt"
    blocks = [name for name in design.modules if name != args.top]
    config.write_text("`verilator_config\n" + "".join(f'no_inline -module "{name}"\n' for name in blocks))
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "-fno-dfg-scoped",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "scan_tb", "--Mdir", str(build), "-I" + str(work),
        str(config), str(HERE / "scan_tb.sv"), str(models), *args.netlist,
    ]
    started = time.monotonic()
    run(command, work / "verilator.log", args.timeout)
    built = time.monotonic()
    run([str(build / "Vscan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], work / "sim.log", args.timeout)
    finished = time.monotonic()
    print(f"verilator build {built - started:.0f} s, shift {finished - built:.0f} s")

    results = {}
    for line in open(work / "sim.log"):
        match = re.match(r"CHAIN (\d+) bits (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for chain in chains:
        if not chain["complete"]:
            continue
        result = results.get(chain["number"])
        if result is None:
            chain["errors"].append("no result from the simulation")
            continue
        bits, mismatches, first = result
        if bits != chain["length"] + MARGIN:
            chain["errors"].append(f"simulation compared {bits} bits")
        if mismatches:
            chain["errors"].append(f"shift mismatch in {mismatches} of {bits} bits, first at bit {first}")


def find_instance(text, name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        pattern = r"(?<![\w$\\])" + re.escape(name) + r"\s*\("
    else:
        pattern = re.escape("\\" + name) + r"\s+\("
    match = re.search(pattern, text)
    if match is None:
        raise SystemExit(f"instance {name} not found in the netlist text")
    return match.start(), text.index(");", match.start())


def pin_value(text, name, pin):
    start, end = find_instance(text, name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


def set_pin(text, name, pin, value):
    start, end = find_instance(text, name)
    block = re.sub(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({value})", text[start:end], count=1)
    return text[:start] + block + text[end:]


# Each bad input must fail for its own reason, found by the text given here.
# Only the last two need the simulation to show it.
MUTATIONS = {
    "cut": ("break", False),
    "swap": ("loop", False),
    "sync": ("synchronizer stage1", False),
    "clock": ("expected clk", False),
    "gate": ("shift mismatch", True),
    "enable": ("shift mismatch", True),
}


def mutate(kind, design, top, chains, text):
    module = design.modules[top]
    own = [c for c in chains if c["complete"] and any(name in module["cells"] for name in c["flops"])]
    longest = max(own, key=lambda c: c["length"])
    flops = [name for name in longest["flops"] if name in module["cells"]]
    if kind == "cut":
        victim = flops[len(flops) // 2]
        return f"scan input of {victim} left open", set_pin(text, victim, "SCD", "")
    if kind == "swap":
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        first_input, second_input = pin_value(text, first, "SCD"), pin_value(text, second, "SCD")
        text = set_pin(text, first, "SCD", second_input)
        return f"scan inputs of {first} and {second} swapped", set_pin(text, second, "SCD", first_input)
    if kind == "sync":
        for chain in chains:
            order = chain["flops"]
            for position in range(len(order) - 2):
                if is_first_stage(order[position]) and order[position + 2] in module["cells"]:
                    stage1, stage2, after = order[position:position + 3]
                    inputs = [pin_value(text, name, "SCD") for name in (stage1, stage2, after)]
                    text = set_pin(text, stage2, "SCD", inputs[0])
                    text = set_pin(text, stage1, "SCD", inputs[2])
                    return f"{stage1} moved behind {stage2}", set_pin(text, after, "SCD", inputs[1])
        raise SystemExit("no synchronizer pair inside a chain to reorder")
    if kind == "clock":
        victim = flops[len(flops) // 2]
        other = next(clock for clock in dict.fromkeys(c["clock"] for c in chains) if clock != longest["clock"])
        return f"{victim} clocked by {other}", set_pin(text, victim, "CLK", other)
    if kind == "gate":
        gates = sorted(name for name, cell in module["cells"].items() if design.kind(cell["type"]) == "clock_gate")
        if not gates:
            raise SystemExit("no clock gate to break")
        for gate in gates:
            text = set_pin(text, gate, "SCE", "1'b0")
        return f"test enable of {len(gates)} clock gates tied low", text
    if kind == "enable":
        victim = flops[len(flops) // 2]
        return f"scan enable of {victim} tied low", set_pin(text, victim, "SCE", "1'b0")
    raise SystemExit(f"unknown mutation {kind}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--mutate", choices=sorted(MUTATIONS))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    clocks = args.clocks.split()
    for path in args.netlist + args.liberty + args.macro_liberty:
        if not os.path.isfile(path):
            raise SystemExit(f"missing input {path}")
    kinds = read_liberty_kinds(args.liberty + args.macro_liberty)

    started = time.monotonic()
    design = Design(read_netlists(args, work), kinds)
    if args.mutate:
        chains, problems, _, _ = trace_chains(design, args.top, clocks)
        if problems or any(chain["errors"] for chain in chains):
            raise SystemExit(f"{args.netlist[0]} fails its trace before any change")
        change, text = mutate(args.mutate, design, args.top, chains, Path(args.netlist[0]).read_text())
        print(f"bad input ({args.mutate}): {change}")
        args.netlist[0] = str(work / f"{args.top}.{args.mutate}.v")
        Path(args.netlist[0]).write_text(text)
        design = Design(read_netlists(args, work), kinds)
    chains, problems, total, first_stages = trace_chains(design, args.top, clocks)
    print(f"trace {time.monotonic() - started:.0f} s")

    if args.mutate and not MUTATIONS[args.mutate][1]:
        print("simulation not run: this bad input is found by the trace")
    else:
        models = write_cell_models(args, work)
        write_bench_setup(design, args.top, chains, clocks, work)
        simulate(args, design, models, work, chains)

    failed = bool(problems)
    for chain in chains:
        failed |= bool(chain["errors"])
        verdict = "FAIL" if chain["errors"] else "PASS"
        print(f"scan chain {chain['number']:2d}  {chain['clock']:8s}  {chain['length']:5d} flops  {verdict}")
        for error in chain["errors"][:5]:
            print(f"    {error}")
    for problem in problems:
        print(f"    {problem}")
    elapsed = time.monotonic() - started
    on_chains = sum(c["length"] for c in chains)
    print(f"{args.top}: {total} scan flops, {on_chains} on chains, {first_stages} synchronizer first stages, "
          f"{elapsed:.0f} s, {'FAIL' if failed else 'PASS'}")

    if args.mutate:
        messages = problems + [error for chain in chains for error in chain["errors"]]
        expected = MUTATIONS[args.mutate][0]
        if any(expected in message for message in messages):
            print(f"bad input ({args.mutate}) caught: PASS")
            return 0
        print(f"bad input ({args.mutate}) not caught as '{expected}': FAIL")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
