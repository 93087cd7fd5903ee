#!/usr/bin/env python3
# Scan chain trace

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "logic"
        self.clock = None
        self.clock_inverted = False
        self.scan_in = None
        self.scan_enable = None
        self.scan_out = None
        self.gate_clock = None
        self.gate_out = None
        self.input = None
        self.value = None


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    group_open = re.compile(r"\s*([A-Za-z_]+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"\s*([A-Za-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in open(path):
        opened = group_open.match(line)
        if opened:
            group, argument = opened.groups()
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, Cell(argument))
            elif group == "pin" and cell is not None:
                pin = cell.pins.setdefault(argument, {})
            elif group == "ff" and len(stack) == 3:
                pin = cell.pins.setdefault("__ff__", {})
            elif group == "test_cell":
                cell.kind = "test"
        else:
            found = attribute.match(line)
            if found and pin is not None and stack and stack[-1] in ("pin", "ff"):
                name, value = found.groups()
                in_test = "test_cell" in stack
                if name == "signal_type" and in_test:
                    pin["signal_type"] = value
                elif not in_test:
                    pin[name] = value
            elif found and cell is not None and len(stack) == 2 and found.group(1) == "clock_gating_integrated_cell":
                cell.kind = "gate"
        for _ in range(line.count("}")):
            if not stack:
                break
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            if group in ("pin", "ff"):
                pin = None

    # Classify each cell by its pins
    for cell in cells.values():
        ff = cell.pins.pop("__ff__", None)
        inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
        if cell.kind == "test" and ff is not None:
            cell.kind = "scan_flop"
            cell.clock = ff.get("clocked_on", "").replace(" ", "")
            if cell.clock.startswith("!"):
                cell.clock = cell.clock[1:]
                cell.clock_inverted = True
            for name, pin in cell.pins.items():
                role = pin.get("signal_type")
                if role == "test_scan_in":
                    cell.scan_in = name
                elif role == "test_scan_enable":
                    cell.scan_enable = name
                elif role == "test_scan_out":
                    cell.scan_out = name
            if None in (cell.scan_in, cell.scan_enable, cell.scan_out) or not SIMPLE_NAME.match(cell.clock or ""):
                cell.kind = "flop"
        elif cell.kind == "gate":
            for name, pin in cell.pins.items():
                if pin.get("clock_gate_clock_pin") == "true":
                    cell.gate_clock = name
                if pin.get("clock_gate_out_pin") == "true":
                    cell.gate_out = name
        elif ff is not None:
            cell.kind = "flop"
        elif len(outputs) == 1:
            function = cell.pins[outputs[0]].get("function", "").replace(" ", "").strip("()")
            if len(inputs) == 1 and function == inputs[0]:
                cell.kind = "buffer"
                cell.input = inputs[0]
            elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'", f"(!{inputs[0]})"):
                cell.kind = "inverter"
                cell.input = inputs[0]
            elif not inputs and function in ("0", "1"):
                cell.kind = "tie"
                cell.value = function
    return cells


def read_verilog(path):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
    tokens = [token[1:] if token.startswith("\\") and SIMPLE_NAME.match(token[1:]) else token for token in tokens]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise SystemExit(f"scan_chains: {path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position]

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += read_expression(module)
                if take() == "}":
                    return bits
        token = take()
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = read_range() if peek() == "[" else None
                while True:
                    name = take()
                    if width is not None:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.ports.append(name)
                        module.direction[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = read_expression(module)
                take("=")
                source = read_expression(module)
                take(";")
                module.assigns += list(zip(target, source))
            else:
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = read_expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(Instance(keyword, name, pins))
        take("endmodule")
    return modules


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.memo = {}
        for module in modules.values():
            self.index_drivers(module)

    def index_drivers(self, module):
        drivers = module.drivers
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for number, instance in enumerate(module.instances):
            cell = self.cells.get(instance.cell)
            sub = self.modules.get(instance.cell)
            if cell is not None:
                for pin, bits in instance.pins.items():
                    if cell.pins.get(pin, {}).get("direction") == "output" and bits:
                        drivers[bits[0]] = ("cell", number, pin)
            elif sub is not None:
                for pin, bits in instance.pins.items():
                    if sub.direction.get(pin) == "output":
                        for bit, port_bit in zip(bits, sub.bits(pin)):
                            drivers[bit] = ("sub", number, port_bit)

    # Follow a net back through buffers and inverters, and through clock
    # gates where asked, to the element that drives it
    def driver(self, module, bit, through_gates):
        key = (module.name, bit, through_gates)
        if key in self.memo:
            return self.memo[key]
        inversions = 0
        start = bit
        for _ in range(10000):
            if bit.startswith("const"):
                found = ("const", bit[-1])
                break
            entry = module.drivers.get(bit)
            if entry is None:
                found = ("undriven", bit)
                break
            if entry[0] == "port":
                found = ("port", bit)
                break
            if entry[0] == "assign":
                bit = entry[1]
                continue
            if entry[0] == "sub":
                found = ("sub", entry[1], entry[2])
                break
            instance = module.instances[entry[1]]
            cell = self.cells[instance.cell]
            if cell.kind in ("buffer", "inverter"):
                inversions += cell.kind == "inverter"
                bit = instance.pins[cell.input][0]
                continue
            if through_gates and cell.kind == "gate" and entry[2] == cell.gate_out:
                bit = instance.pins[cell.gate_clock][0]
                continue
            if cell.kind == "scan_flop" and entry[2] == cell.scan_out:
                found = ("flop", entry[1])
                break
            if cell.kind == "tie":
                found = ("const", cell.value)
                break
            found = ("cell", f"{instance.name} ({instance.cell})")
            break
        else:
            found = ("loop", start)
        self.memo[key] = (found, inversions)
        return found, inversions

    # Find the net on an instance pin that carries a port bit of its module
    def parent_bit(self, module, instance, port_bit):
        name, _, index = port_bit.partition("[")
        offset = module.bits(name).index(port_bit) if index else 0
        bits = instance.pins.get(name, [])
        return bits[offset] if offset < len(bits) else None

    # Trace a net in the scope given by a list of (module, instance) pairs,
    # from the innermost module out to a port of the top
    def source(self, scope, bit, through_gates):
        inversions = 0
        scope = list(scope)
        while True:
            module = scope[-1][0]
            found, count = self.driver(module, bit, through_gates)
            inversions += count
            if found[0] != "port" or len(scope) == 1:
                return found, inversions, scope
            instance = scope[-1][1]
            bit = self.parent_bit(module, instance, found[1])
            if bit is None:
                return ("undriven", f"{instance.name}.{found[1]}"), inversions, scope
            scope.pop()

    def clock_of(self, scope, instance):
        cell = self.cells[instance.cell]
        found, inversions, _ = self.source(scope, instance.pins[cell.clock][0], True)
        inversions += cell.clock_inverted
        if found[0] != "port":
            return f"none ({found[0]} {found[1]})"
        return found[1] + (" inverted" if inversions % 2 else "")

    def enable_of(self, scope, instance):
        cell = self.cells[instance.cell]
        found, inversions, _ = self.source(scope, instance.pins[cell.scan_enable][0], False)
        if found[0] != "port":
            return f"{found[0]} {found[1]}"
        return found[1] + (" inverted" if inversions % 2 else "")

    # List every scan flop under the top with its scope
    def scan_flops(self):
        flops = []

        def visit(scope, prefix):
            module = scope[-1][0]
            for instance in module.instances:
                cell = self.cells.get(instance.cell)
                if cell is not None and cell.kind == "scan_flop":
                    flops.append((prefix + instance.name, scope, instance))
                elif instance.cell in self.modules:
                    visit(scope + [(self.modules[instance.cell], instance)], prefix + instance.name + "/")

        visit([(self.top, None)], "")
        return flops

    # Walk one chain back from a scan output to the port that feeds it
    def chain(self, out_bit):
        scope = [(self.top, None)]
        prefixes = [""]
        bit = out_bit
        flops = []
        inversions = 0
        seen = set()
        while True:
            module = scope[-1][0]
            found, count = self.driver(module, bit, False)
            inversions += count
            if found[0] == "flop":
                instance = module.instances[found[1]]
                name = prefixes[-1] + instance.name
                if name in seen:
                    return flops[::-1], ("loop", name), inversions
                seen.add(name)
                flops.append((name, list(scope), instance))
                bit = instance.pins[self.cells[instance.cell].scan_in][0]
                continue
            if found[0] == "sub":
                instance = module.instances[found[1]]
                scope.append((self.modules[instance.cell], instance))
                prefixes.append(prefixes[-1] + instance.name + "/")
                bit = found[2]
                continue
            if found[0] == "port" and len(scope) > 1:
                bit = self.parent_bit(module, scope[-1][1], found[1])
                if bit is None:
                    return flops[::-1], ("undriven", prefixes[-1] + found[1]), inversions
                scope.pop()
                prefixes.pop()
                continue
            return flops[::-1], found, inversions


def display(name):
    return "/".join(part.lstrip("\\") for part in name.split("/"))


def port_index(bit):
    match = re.match(r".*\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def trace(args):
    cells = read_liberty(args.liberty)
    modules = {}
    for path in args.netlist:
        print(f"scan_chains: reading {path}", flush=True)
        modules.update(read_verilog(path))
    if args.top not in modules:
        raise SystemExit(f"scan_chains: no module {args.top} in {' '.join(args.netlist)}")
    design = Design(modules, cells, args.top)
    top = design.top
    for port in (args.scan_in, args.scan_out, args.scan_enable, args.test_mode):
        if port not in top.direction:
            raise SystemExit(f"scan_chains: {args.top} has no port {port}")

    # Find the clock of every scan flop
    flops = design.scan_flops()
    clock = {name: design.clock_of(scope, instance) for name, scope, instance in flops}

    # Spare flops have their clock tied and belong to no chain
    spares = [name for name, _, _ in flops if clock[name].startswith("none (const")]
    if spares:
        print(f"scan_chains: {len(spares)} scan flops with a tied clock (spares) left out, for example "
              + ", ".join(map(display, spares[:2])), flush=True)
        flops = [flop for flop in flops if flop[0] not in spares]
        clock = {name: source for name, source in clock.items() if name not in spares}
    clocks = [port for port in top.ports if any(value == port for value in clock.values())]
    per_clock = Counter(clock.values())
    print(f"scan_chains: {len(flops)} scan flops, " + ", ".join(f"{count} on {name}" for name, count in sorted(per_clock.items())), flush=True)

    # Trace each chain from its scan output
    faults = []
    chains = []
    chained = Counter()
    for out_bit in sorted(top.bits(args.scan_out), key=port_index):
        index = port_index(out_bit)
        members, end, inversions = design.chain(out_bit)
        names = [name for name, _, _ in members]
        chained.update(names)
        domains = Counter(clock[name] for name in names)
        enables = Counter(design.enable_of(scope, instance) for _, scope, instance in members)
        notes = []
        length = len(members)
        if end[0] != "port" or end[1] != f"{args.scan_in}[{index}]":
            faults.append(f"chain {index}: begins at {end[0]} {end[1]}, not at {args.scan_in}[{index}]")
            length = -1
        if inversions % 2:
            faults.append(f"chain {index}: inverted ({inversions} inverters)")
        if len(domains) > 1:
            faults.append(f"chain {index}: mixes clocks " + ", ".join(f"{name} {count}" for name, count in domains.items()))
        for domain in domains:
            if domain not in clocks:
                faults.append(f"chain {index}: flops clocked from {domain}")
        for enable, count in enables.items():
            if enable != args.scan_enable:
                faults.append(f"chain {index}: {count} scan enables from {enable}")
        if names and fnmatch.fnmatch(names[-1], args.no_tail):
            faults.append(f"chain {index}: ends on {display(names[-1])}, a synchronizer's first stage")
        first_stages = sum(fnmatch.fnmatch(name, args.no_tail) for name in names)
        if first_stages:
            notes.append(f"{first_stages} first stages inside")
        domain = domains.most_common(1)[0][0] if domains else "none"
        chains.append({
            "index": index,
            "clock": domain,
            "length": length,
            "found": len(members),
            "first": display(names[0]) if names else "-",
            "last": display(names[-1]) if names else "-",
            "notes": notes,
        })
        print(f"scan_chains: chain {index}: {domain}, {len(members)} flops, ends on {chains[-1]['last']}", flush=True)

    # Every scan flop must sit in exactly one chain
    missing = [name for name, _, _ in flops if name not in chained]
    twice = [name for name, count in chained.items() if count > 1]
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, for example " + ", ".join(map(display, missing[:4])))
    if twice:
        faults.append(f"{len(twice)} scan flops in more than one chain, for example " + ", ".join(map(display, twice[:4])))

    # Compare the chains of each clock
    balance = []
    for name in clocks:
        lengths = [chain["found"] for chain in chains if chain["clock"] == name]
        if lengths:
            balance.append(f"{name}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")

    write_outputs(args, top, chains, clocks, per_clock, faults, balance)
    for fault in faults:
        print(f"scan_chains: FAULT {fault}", flush=True)
    print(f"scan_chains: {len(chains)} chains traced, {len(faults)} faults", flush=True)
    return 1 if faults else 0


def write_outputs(args, top, chains, clocks, per_clock, faults, balance):
    # Chains arrive sorted by index, which is also their position in the
    # scan port
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Chain table
    with open(out / "chains.txt", "w") as report:
        report.write(f"Scan chains of {args.top} in {' '.join(args.netlist)}\n\n")
        report.write(f"{'chain':>5}  {'clock':<10} {'flops':>6}  first / last flop\n")
        for chain in chains:
            report.write(f"{chain['index']:>5}  {chain['clock']:<10} {chain['found']:>6}  {chain['first']}\n")
            report.write(f"{'':>24}{chain['last']}\n")
            for note in chain["notes"]:
                report.write(f"{'':>24}note: {note}\n")
        report.write("\n" + "\n".join(balance) + "\n")
        report.write("\nfaults:\n" + "".join(f"  {fault}\n" for fault in faults) if faults else "\nfaults: none\n")

    # Chain parameters for the testbench
    count = len(chains)
    clock_index = [clocks.index(chain["clock"]) if chain["clock"] in clocks else -1 for chain in chains]
    windows = []
    for name in clocks:
        traced = [chain["length"] for chain in chains if chain["clock"] == name and chain["length"] > 0]
        windows.append(2 * max(traced) + 16 if traced else per_clock[name] + 16)
    with open(out / "scan_chains.svh", "w") as header:
        header.write(f"// Scan chain parameters, written by flow/scan/scan_chains.py from {args.top}\n\n")
        header.write(f"localparam int CHAINS = {count};\n")
        header.write(f"localparam int CLOCKS = {len(clocks)};\n")
        header.write("localparam int CHAIN_CLOCK [CHAINS] = '{" + ", ".join(map(str, clock_index)) + "};\n")
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};\n")
        header.write("localparam int WINDOW [CLOCKS] = '{" + ", ".join(map(str, windows)) + "};\n")
        header.write("\n")
        header.write("function automatic string clock_name(int index);\n")
        header.write("  case (index)\n")
        for number, name in enumerate(clocks):
            header.write(f"    {number}: return \"{name}\";\n")
        header.write("    default: return \"none\";\n")
        header.write("  endcase\n")
        header.write("endfunction\n")

    # Wrapper that holds the design in shift mode and ties its other inputs.
    # The test controls are constants, so that Verilator drops the functional
    # logic that shift mode never selects.
    with open(out / "scan_dut.sv", "w") as wrapper:
        wrapper.write(f"// Scan flush wrapper, written by flow/scan/scan_chains.py from {args.top}\n\n")
        wrapper.write("module scan_dut (\n")
        wrapper.write(f"  input  logic [{max(len(clocks), 1) - 1}:0] clock,\n")
        wrapper.write(f"  input  logic [{count - 1}:0] scan_in,\n")
        wrapper.write(f"  output logic [{count - 1}:0] scan_out\n")
        wrapper.write(");\n\n")
        connections = []
        for port in top.ports:
            width = len(top.bits(port))
            if port in clocks:
                value = f"clock[{clocks.index(port)}]"
            elif port == args.scan_in:
                value = "scan_in"
            elif port == args.scan_out:
                value = "scan_out"
            elif top.direction[port] != "input":
                value = ""
            elif port in (args.scan_enable, args.test_mode) or any(fnmatch.fnmatch(port, pattern) for pattern in args.tie_high):
                value = f"{{{width}{{1'b1}}}}"
            else:
                value = f"{{{width}{{1'b0}}}}"
            connections.append(f"    .{port}({value})")
        wrapper.write(f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n\n")
        wrapper.write("endmodule\n")


def break_links(args):
    cells = read_liberty(args.liberty)
    modules = read_verilog(args.netlist[0])
    design = Design(modules, cells, args.top)
    top = design.top
    edits = []

    # Tie the scan input of a chain's middle flop low
    if args.tie_scan_in is not None:
        members, _, _ = design.chain(f"{args.scan_out}[{args.tie_scan_in}]")
        own = [member for member in members if len(member[1]) == 1]
        if len(own) < 3:
            raise SystemExit(f"scan_chains: chain {args.tie_scan_in} has {len(own)} flops in {args.top}, too few to break")
        name, _, instance = own[len(own) // 2]
        edits.append((instance, cells[instance.cell].scan_in))
        print(f"scan_chains: chain {args.tie_scan_in}: scan input of {display(name)}, flop {len(own) // 2 + 1} of {len(own)}, tied low")

    # Tie the test enable of the clock gate nearest a chain's middle flop low
    if args.close_gate is not None:
        members, _, _ = design.chain(f"{args.scan_out}[{args.close_gate}]")
        own = [member for member in members if len(member[1]) == 1]
        middle = len(own) // 2
        gate = None
        for offset in range(len(own)):
            for position in (middle + offset, middle - offset):
                if gate is None and 0 <= position < len(own):
                    name, _, instance = own[position]
                    bit = instance.pins[cells[instance.cell].clock][0]
                    for _ in range(100):
                        entry = top.drivers.get(bit)
                        if entry is None or entry[0] != "cell":
                            break
                        driver = top.instances[entry[1]]
                        kind = cells[driver.cell].kind
                        if kind == "gate":
                            gate = driver
                            break
                        if kind not in ("buffer", "inverter"):
                            break
                        bit = driver.pins[cells[driver.cell].input][0]
        if gate is None:
            raise SystemExit(f"scan_chains: no flop of chain {args.close_gate} is behind a clock gate")
        test_pin = [pin for pin, info in cells[gate.cell].pins.items() if info.get("clock_gate_test_pin") == "true"]
        if len(test_pin) != 1:
            raise SystemExit(f"scan_chains: {gate.cell} has no test enable pin")
        edits.append((gate, test_pin[0]))
        print(f"scan_chains: chain {args.close_gate}: test enable of clock gate {display(gate.name)}, "
              f"which clocks {display(name)}, tied low")

    if not edits:
        raise SystemExit("scan_chains: give --tie-scan-in or --close-gate")

    # Write the copy of the netlist
    text = Path(args.netlist[0]).read_text()
    for instance, pin in edits:
        located = re.search(rf"\s{re.escape(instance.name)}\s+\(", text)
        if located is None:
            raise SystemExit(f"scan_chains: {instance.name} not found in the netlist text")
        start = located.start()
        finish = text.find(";", start)
        edited, count = re.subn(rf"\.{pin}\((?:[^()]*)\)", f".{pin}(1'b0)", text[start:finish])
        if count != 1:
            raise SystemExit(f"scan_chains: no single {pin} pin on {instance.name}")
        text = text[:start] + edited + text[finish:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"scan_chains: wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("command", choices=["trace", "break"])
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--no-tail", default="*.first_stage*")
    parser.add_argument("--tie-high", nargs="*", default=["*rst_n", "*resetn"])
    parser.add_argument("--tie-scan-in", type=int, metavar="CHAIN")
    parser.add_argument("--close-gate", type=int, metavar="CHAIN")
    args = parser.parse_args()
    for path in args.netlist + [args.liberty]:
        if not Path(path).is_file():
            raise SystemExit(f"scan_chains: no file {path}")
    sys.exit(trace(args) if args.command == "trace" else break_links(args))


if __name__ == "__main__":
    main()
