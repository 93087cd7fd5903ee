#!/usr/bin/env python3
"""Fan-in cones that differ between two synthesized netlists of one top."""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

CLOCK_PINS = {"CLK", "GATE_N"}
EXHAUSTIVE_LEAVES = 16
RANDOM_PATTERNS = 1 << 16
DISTINCT_ONES = 1 << 10
TEST_PINS = {"SCD", "SCE"}


def netlist_json(netlist, libs, top):
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "netlist.json")
        reads = "; ".join(f"read_liberty -lib {lib}" for lib in libs)
        script = f"{reads}; read_verilog {netlist}; hierarchy -top {top}; write_json {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(out):
            sys.exit(f"eco_cones: FAIL, yosys could not read {netlist}: {result.stderr.strip()[-400:]}")
        with open(out) as handle:
            return json.load(handle)["modules"][top]


def sequential_cells(liberty):
    """Names of the cells that hold state: flops, latches and clock gates."""
    cells = set()
    current = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                current = match.group(1)
                continue
            if current and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                cells.add(current)
    if not cells:
        sys.exit(f"eco_cones: FAIL, no sequential cell found in {liberty}")
    return cells


def cell_functions(liberty, cells):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    current = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and current not in cells:
                text = match.group(1)
                if not re.fullmatch(r"[\w\s!*+^()]*", text):
                    sys.exit(f"eco_cones: FAIL, cannot read the function of {current}/{pin}: {text}")
                expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(current, {})[pin] = expression
    return functions


class Netlist:
    def __init__(self, module, sequential, standard):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.sequential = sequential
        self.standard = standard
        self.driver = {}
        self.names = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"eco_cones: FAIL, cell {name} of type {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.memo = {}
        self.values = {}

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type not in self.standard:
            return "macro"
        if cell_type in self.sequential:
            return "state"
        if re.match(r"sg13g2_tie(hi|lo)", cell_type):
            return "tie"
        return "logic"

    def boundary(self, bit):
        """The cone's leaf for a bit, or None where the cone goes on."""
        if bit in ("0", "1"):
            return {"kind": "const", "value": int(bit)}
        if bit in ("x", "z"):
            return {"kind": "const", "value": 0}
        source = self.driver.get(bit)
        if source is None:
            sys.exit(f"eco_cones: FAIL, net {self.names.get(bit, bit)} has no driver")
        if source[0] == "port":
            return {"kind": "port", "name": source[1], "index": source[2],
                    "width": len(self.ports[source[1]]["bits"])}
        _, name, pin = source
        kind = self.kind(name)
        if kind == "tie":
            return {"kind": "const", "value": 1 if "tiehi" in self.cells[name]["type"] else 0}
        if kind in ("state", "macro"):
            return {"kind": kind, "inst": name, "pin": pin}
        return None

    def signature(self, bit):
        """A hash of the logic that drives a bit, down to its leaves."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = "loop"
        leaf = self.boundary(bit)
        if leaf is not None:
            if leaf["kind"] == "state" and self.cells[leaf["inst"]]["type"] in self.sequential \
                    and self.cells[leaf["inst"]]["type"].startswith("sg13g2_slgcp"):
                text = f"gate:{self.input_signature(leaf['inst'])}"
            else:
                text = json.dumps(leaf, sort_keys=True)
        else:
            _, name, pin = self.driver[bit]
            text = f"{self.cells[name]['type']}.{pin}:{self.input_signature(name)}"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[bit] = digest
        return digest

    def input_signature(self, name):
        cell = self.cells[name]
        parts = []
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] == "input":
                parts.append(f"{pin}=" + ",".join(self.signature(bit) for bit in cell["connections"][pin]))
        return ";".join(parts)

    def value(self, bit, leaves, functions, mask):
        """The bit's value over the patterns, from the leaves' values."""
        if bit in self.values:
            return self.values[bit]
        leaf = self.boundary(bit)
        if leaf is not None:
            if leaf["kind"] == "const":
                result = mask if leaf["value"] else 0
            else:
                key = json.dumps(leaf, sort_keys=True)
                if key not in leaves:
                    leaves[key] = None
                result = leaves[key]
                if result is None:
                    raise KeyError(key)
        else:
            _, name, pin = self.driver[bit]
            cell = self.cells[name]
            expression = functions.get(cell["type"], {}).get(pin)
            if expression is None:
                sys.exit(f"eco_cones: FAIL, no function for {cell['type']}/{pin}")
            inputs = {other: self.value(bits[0], leaves, functions, mask)
                      for other, bits in cell["connections"].items() if cell["port_directions"][other] == "input"}
            result = eval(expression, {"__builtins__": {}}, inputs) & mask
        self.values[bit] = result
        return result

    def leaves_of(self, bit, seen=None):
        """The leaf keys of a bit's cone."""
        seen = set() if seen is None else seen
        found = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.boundary(current)
            if leaf is not None:
                if leaf["kind"] != "const":
                    found.add(json.dumps(leaf, sort_keys=True))
                continue
            _, name, _ = self.driver[current]
            cell = self.cells[name]
            for other, bits in cell["connections"].items():
                if cell["port_directions"][other] == "input":
                    stack.extend(bits)
        return found

    def sinks(self):
        """Every cone end: register and macro inputs, and output ports."""
        ends = {}
        for name, cell in self.cells.items():
            if self.kind(name) in ("state", "macro"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] != "input":
                        continue
                    for index, bit in enumerate(bits):
                        label = f"{pin}[{index}]" if len(bits) > 1 else pin
                        ends[(name, label)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    label = f"[{index}]" if len(port["bits"]) > 1 else ""
                    ends[("port", name + label)] = bit
        return ends


def layout_name(name):
    """A netlist name as the layout database keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_tcl(path, registers, cells, nets, ends, peers):
    def pins(table):
        return " ".join(f"{pin} {net}" for pin, net in sorted(table.items()))

    with open(path, "w") as handle:
        handle.write("# Generated by flow/common/eco_cones.py: the patch's cones as Tcl lists\n")
        handle.write("set eco_registers {\n")
        for name, register in sorted(registers.items()):
            handle.write(f"  {{{{{layout_name(name)}}} {register['master']} {register.get('clock') or '{}'} {{{pins(register['pins'])}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name, cell in sorted(cells.items()):
            handle.write(f"  {{{{{layout_name(name)}}} {cell['master']} {{{pins(cell['pins'])}}}}}\n")
        handle.write("}\nset eco_nets {\n")
        for key, net in sorted(nets.items(), key=lambda item: item[0]):
            leaf = net["leaf"] or {"kind": "cone"}
            kind = leaf["kind"]
            if kind in ("state", "layout", "macro", "added"):
                detail = f"{{{layout_name(leaf['inst'])}}} {leaf['pin']}"
            elif kind == "port":
                detail = f"{{{leaf['name']}}} {leaf['index'] if leaf['width'] > 1 else '{}'}"
            elif kind == "const":
                detail = f"{leaf['value']} {{}}"
            else:
                detail = "{} {}"
            handle.write(f"  {{{key} {kind} {detail}}}\n")
        handle.write("}\nset eco_ends {\n")
        for end in ends:
            handle.write(f"  {{{{{layout_name(end['inst'])}}} {end['pin']} {end['net']} {int(end['added'])} {end['patch']}}}\n")
        handle.write("}\nset eco_clock_peers {\n")
        for port, names in sorted(peers.items()):
            handle.write(f"  {port} {{{' '.join('{' + layout_name(name) + '}' for name in sorted(names))}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-libs", nargs="*", default=[], help="Liberty of the macros and blocks")
    parser.add_argument("--layout-netlist", help="netlist written from the layout, for the cells that it still has")
    parser.add_argument("--out", required=True, help="cone file to write (JSON)")
    parser.add_argument("--tcl", help="the same as Tcl lists, for the ECO script")
    arguments = parser.parse_args()

    libs = [arguments.liberty] + arguments.macro_libs
    sequential = sequential_cells(arguments.liberty)
    standard = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(arguments.liberty).read(), re.M))
    print("eco_cones: reading the netlists", flush=True)
    old = Netlist(netlist_json(arguments.old, libs, arguments.top), sequential, standard)
    new = Netlist(netlist_json(arguments.new, libs, arguments.top), sequential, standard)

    # Registers and macros are matched by name; clock gates are named by
    # synthesis, so a clock gate is matched by what drives its inputs
    def state_names(netlist):
        return {name for name in netlist.cells
                if netlist.kind(name) in ("state", "macro") and not netlist.cells[name]["type"].startswith("sg13g2_slgcp")}
    old_states = state_names(old)
    new_states = state_names(new)
    removed = sorted(old_states - new_states)
    if removed:
        sys.exit(f"eco_cones: FAIL, the patch removes registers or macros, which this ECO does not handle: {removed[:5]}")
    added = sorted(new_states - old_states)
    print(f"eco_cones: {len(added)} registers added", flush=True)

    # Compare the cone of every end that both netlists have
    old_ends = old.sinks()
    new_ends = new.sinks()
    changed = []
    differing = []
    for key, bit in sorted(new_ends.items()):
        inst, pin = key
        if inst != "port" and new.cells[inst]["type"].startswith("sg13g2_slgcp"):
            continue
        if inst in added:
            changed.append(key)
            continue
        if key not in old_ends:
            sys.exit(f"eco_cones: FAIL, {inst}/{pin} is new on an existing cell")
        if pin.split("[")[0] in CLOCK_PINS or pin in TEST_PINS:
            continue
        if new.signature(bit) != old.signature(old_ends[key]):
            differing.append(key)

    for name, cell in new.cells.items():
        if cell["type"].startswith("sg13g2_slgcp"):
            gates_old = {old.input_signature(other) for other in old.cells if old.cells[other]["type"] == cell["type"]}
            if new.input_signature(name) not in gates_old:
                print(f"eco_cones: clock gate {name} has no equal in the old netlist")
    print(f"eco_cones: {len(differing)} cone ends differ in structure", flush=True)

    # Synthesis restructures logic that the patch did not touch, so compare
    # each such end by its function: over every pattern of its leaves where
    # it has at most EXHAUSTIVE_LEAVES of them, else over random patterns.
    # An end is unchanged only if no pattern tells the two apart; sign-off's
    # equivalence check later proves the whole result.
    functions = cell_functions(arguments.liberty, sequential)
    proved = sampled = 0
    for key in differing:
        inst, pin = key
        new_bit = new_ends[key]
        old_bit = old_ends[key]
        keys = sorted(new.leaves_of(new_bit) | old.leaves_of(old_bit))
        if len(keys) <= EXHAUSTIVE_LEAVES:
            width = 1 << len(keys)
            mask = (1 << width) - 1
            leaves = {}
            for index, leaf in enumerate(keys):
                period = 1 << index
                pattern = int(("1" * period + "0" * period) * (width // (2 * period)), 2) if width > 1 else 1
                leaves[leaf] = pattern & mask
            proved += 1
        else:
            width = RANDOM_PATTERNS
            mask = (1 << width) - 1
            generator = random.Random(len(keys))
            leaves = {leaf: generator.getrandbits(width) for leaf in keys}
            sampled += 1
        new.values = {}
        old.values = {}
        if new.value(new_bit, leaves, functions, mask) != old.value(old_bit, leaves, functions, mask):
            changed.append(key)
    print(f"eco_cones: {len(changed)} ends changed in function; of the {len(differing)} compared, "
          f"{proved} over every pattern and {sampled} over {RANDOM_PATTERNS} random patterns", flush=True)

    # Give every leaf of both netlists one random pattern, and index the old
    # netlist's nets by their patterns. A net of the new cone whose pattern
    # equals an old net's, on the same leaves, is taken from the layout
    # instead of being copied. Patterns with few ones or few zeros look
    # alike for unrelated functions, so those nets are always copied.
    mask = (1 << RANDOM_PATTERNS) - 1
    shared = {}

    def global_leaves(netlist):
        for bit in list(netlist.driver):
            for key in netlist.leaves_of(bit):
                if key not in shared:
                    seed = int(hashlib.sha1(key.encode()).hexdigest()[:16], 16)
                    shared[key] = random.Random(seed).getrandbits(RANDOM_PATTERNS)

    global_leaves(old)
    global_leaves(new)
    old.values = {}
    new.values = {}
    in_layout = None
    if arguments.layout_netlist:
        with open(arguments.layout_netlist) as handle:
            in_layout = set(re.findall(r"^\s*sg13g2_\w+\s+\\?(\S+)\s*\(", handle.read(), re.M))
        if not in_layout:
            sys.exit(f"eco_cones: FAIL, no cell found in {arguments.layout_netlist}")
        print(f"eco_cones: the layout has {len(in_layout)} standard cells", flush=True)
    old_index = {}
    for bit, source in old.driver.items():
        if source[0] != "cell" or old.kind(source[1]) != "logic":
            continue
        if in_layout is not None and source[1] not in in_layout:
            continue
        pattern = old.value(bit, shared, functions, mask)
        ones = bin(pattern).count("1")
        if min(ones, RANDOM_PATTERNS - ones) < DISTINCT_ONES:
            continue
        old_index.setdefault(pattern, (source[1], source[2], old.leaves_of(bit)))

    # A buffer of a leaf is the leaf
    leaf_index = {pattern: key for key, pattern in shared.items()}

    # Collect the cone of each changed end in the new netlist
    cells = {}
    nets = {}
    reused = []

    def net_of(bit):
        key = str(bit)
        if key in nets:
            return key
        leaf = new.boundary(bit)
        if leaf is not None and leaf["kind"] == "state" and leaf["inst"] in added:
            leaf = dict(leaf, kind="added")
        if leaf is None:
            pattern = new.value(bit, shared, functions, mask)
            if pattern in leaf_index:
                leaf = json.loads(leaf_index[pattern])
                if leaf["kind"] == "state" and leaf["inst"] in added:
                    # A buffer of an added register's output is that output
                    return net_of(new.cells[leaf["inst"]]["connections"][leaf["pin"]][0])
            match = None if leaf is not None else old_index.get(pattern)
            if match is not None and match[2] == new.leaves_of(bit):
                leaf = {"kind": "layout", "inst": match[0], "pin": match[1]}
                reused.append(match[0])
        nets[key] = {"name": new.names.get(bit, key), "leaf": leaf}
        if leaf is None:
            _, name, _ = new.driver[bit]
            take(name)
        return key

    def take(name):
        if name in cells:
            return
        cell = new.cells[name]
        cells[name] = {"master": cell["type"], "pins": {}}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                sys.exit(f"eco_cones: FAIL, cell {name} pin {pin} is a bus")
            cells[name]["pins"][pin] = net_of(bits[0])

    # Where a changed end is its old function ORed or ANDed with a signal
    # that depends on none of the old function's leaves, keep the old cone
    # in the layout and add one gate in front of the end. Its nets and pin
    # access stay as they are, so the route touches only the end.
    def cone_bits(bit):
        found = []
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            if new.boundary(current) is not None:
                continue
            _, name, _ = new.driver[current]
            cell = new.cells[name]
            for other, bits in cell["connections"].items():
                if cell["port_directions"][other] == "input":
                    stack.extend(bits)
        return found

    def simple_patch(inst, pin):
        old_bit = old_ends[(inst, pin)]
        new_bit = new_ends[(inst, pin)]
        old_value = old.value(old_bit, shared, functions, mask)
        new_value = new.value(new_bit, shared, functions, mask)
        old_support = old.leaves_of(old_bit)
        for bit in cone_bits(new_bit):
            if bit in ("0", "1", "x", "z") or new.leaves_of(bit) & old_support:
                continue
            value = new.value(bit, shared, functions, mask)
            if value in (0, mask):
                continue
            if new_value == old_value | value:
                return "or", bit
            if new_value == old_value & value:
                return "and", bit
        return None, None

    ends = []
    patched = 0
    for inst, pin in changed:
        bit = new_ends[(inst, pin)]
        kind, other = (None, None) if inst in added else simple_patch(inst, pin)
        if kind is not None:
            ends.append({"inst": inst, "pin": pin, "net": net_of(other), "added": False, "patch": kind})
            patched += 1
            continue
        ends.append({"inst": inst, "pin": pin, "net": net_of(bit), "added": inst in added, "patch": "cone"})
    print(f"eco_cones: {patched} changed ends take one gate in front of their old cone", flush=True)
    registers = {}
    for name in added:
        cell = new.cells[name]
        registers[name] = {"master": cell["type"], "pins": {}}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                registers[name]["pins"][pin] = net_of(bits[0])
            else:
                registers[name]["pins"][pin] = net_of(bits[0])
                if pin in CLOCK_PINS:
                    source = new.driver.get(bits[0])
                    registers[name]["clock"] = source[1] if source and source[0] == "port" else None

    # Registers clocked straight from each clock port, for the new ones'
    # clock and scan connections
    peers = {}
    for name, cell in new.cells.items():
        if new.kind(name) != "state" or name in added or "CLK" not in cell["connections"] \
                or cell["type"].startswith("sg13g2_slgcp"):
            continue
        source = new.driver.get(cell["connections"]["CLK"][0])
        if source and source[0] == "port":
            peers.setdefault(source[1], []).append(name)

    # Every net that a new pin reads must have a driver in the patch or the
    # layout
    driven = {key for key, net in nets.items() if net["leaf"] is not None and net["leaf"]["kind"] != "added"}
    driven |= {register["pins"]["Q"] for register in registers.values()}
    for name, cell in cells.items():
        for pin, key in cell["pins"].items():
            if new.cells[name]["port_directions"][pin] == "output":
                driven.add(key)
    reads = [(name, pin, key) for name, cell in list(cells.items()) + list(registers.items())
             for pin, key in cell["pins"].items() if new.cells[name]["port_directions"][pin] == "input"]
    reads += [(end["inst"], end["pin"], end["net"]) for end in ends]
    undriven = [f"{name}/{pin}" for name, pin, key in reads if key not in driven]
    if undriven:
        sys.exit(f"eco_cones: FAIL, {len(undriven)} new pins read a net that nothing drives: {undriven[:4]}")

    if arguments.tcl:
        write_tcl(arguments.tcl, registers, cells, nets, ends, peers)

    masters = {}
    for cell in cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    with open(arguments.out, "w") as handle:
        json.dump({"added_registers": registers, "ends": ends, "cells": cells, "nets": nets}, handle, indent=1, sort_keys=True)
    print(f"eco_cones: {len(set(reused))} nets taken from the layout")
    print(f"eco_cones: {len(cells)} cone cells ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    for end in ends:
        if not end["added"]:
            print(f"eco_cones: end {end['inst']}/{end['pin']}, {end['patch']}")
    print(f"eco_cones: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
