#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"netlist_diff: {message}")


# NETLIST
def liberty_files(liberty_dir):
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "SLVT"):
            found = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} SS library in {liberty_dir}, found {len(found)}")
            files.append(found[0])
    for macro in ("fakeram_256x128", "fakeram_256x64"):
        files.append(f"{liberty_dir}/{macro}.lib")
    for name in files:
        if not os.path.isfile(name):
            fail(f"missing library {name}")
    return files


def run_yosys(script, log, timeout):
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {timeout} s (log {log}); the comparison is undecided")
    if result.returncode != 0:
        fail(f"yosys failed (log {log}): {result.stderr.strip()[-2000:]}")


def read_netlist(path, libraries, work, label, timeout):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"netlist {path} is missing or empty")
    output = f"{work}/{label}.json"
    if os.path.isfile(output) and os.path.getmtime(output) > os.path.getmtime(path):
        with open(output) as handle:
            return Netlist(json.load(handle)["modules"]["dmr"], label)
    script = f"read_liberty -lib {' '.join(libraries)}; read_verilog {path}; hierarchy -check -top dmr; write_json {output}"
    run_yosys(script, f"{work}/{label}_read.log", timeout)
    with open(output) as handle:
        module = json.load(handle)["modules"]["dmr"]
    return Netlist(module, label)


def cell_kind(cell_type):
    if re.match(r"(DFF|SDF)", cell_type):
        return "flop"
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith("fakeram"):
        return "macro"
    if cell_type.startswith("TIEHI"):
        return "one"
    if cell_type.startswith("TIELO"):
        return "zero"
    if re.match(r"(BUF|HB)", cell_type):
        return "buffer"
    return "logic"


def family(master):
    return re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_\w+$", "", master)


def register_key(name):
    # Synthesis appends the cell type that it inferred ($_DFF_P_, $_SDFFE_PP0P_), which can
    # differ between the two netlists for the same register.
    if re.fullmatch(r"_\d+_", name):
        return None
    return name.split("$")[0]


class Netlist:
    def __init__(self, module, label):
        self.label = label
        self.cells = module["cells"]
        self.driver = {}
        self.leaf = {}
        self.points = {}
        self.clock_of = {}
        self.registers = {}
        for port, data in module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                if data["direction"] == "input":
                    if isinstance(bit, int):
                        self.leaf[bit] = f"I:{name}"
                else:
                    self.points[f"O:{name}"] = bit
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"{label}: cell {name} of unknown type {cell['type']}")
            kind = cell_kind(cell["type"])
            cell["kind"] = kind
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions[pin] == "output":
                        if not isinstance(bit, int):
                            continue
                        if bit in self.driver or bit in self.leaf:
                            fail(f"{label}: net bit {bit} has several drivers")
                        self.driver[bit] = (name, pin, index)
            if kind == "flop":
                key = register_key(name)
                if key is None:
                    key = f"anonymous:{name}"
                if key in self.registers:
                    fail(f"{label}: two registers named {key}")
                self.registers[key] = name
                cell["key"] = key
                output = [pin for pin in directions if directions[pin] == "output"]
                if output != ["QN"]:
                    fail(f"{label}: register {name} ({cell['type']}) has outputs {output}, expected QN")
        for name, cell in self.cells.items():
            kind = cell["kind"]
            connections = cell["connections"]
            if kind == "flop":
                self.leaf[connections["QN"][0]] = f"Q:{cell['key']}"
                self.points[f"D:{cell['key']}"] = connections["D"][0]
                self.clock_of[cell["key"]] = self.clock_source(connections["CLK"][0])
            elif kind == "gate":
                self.points[f"E:{name}/ENA"] = connections["ENA"][0]
                self.points[f"E:{name}/SE"] = connections["SE"][0]
            elif kind == "macro":
                directions = cell["port_directions"]
                for pin, bits in connections.items():
                    for index, bit in enumerate(bits):
                        label_pin = pin if len(bits) == 1 else f"{pin}[{index}]"
                        if directions[pin] == "output":
                            if isinstance(bit, int):
                                self.leaf[bit] = f"M:{name}/{label_pin}"
                        elif pin != "clk":
                            self.points[f"P:{name}/{label_pin}"] = bit
            elif kind in ("one", "zero"):
                for pin, bits in connections.items():
                    if cell["port_directions"][pin] == "output":
                        self.leaf[bits[0]] = "1" if kind == "one" else "0"

    def clock_source(self, bit):
        while True:
            if bit in self.leaf and self.leaf[bit] == "I:clk":
                return "clk"
            if bit not in self.driver:
                fail(f"{self.label}: a register clock comes from {bit}, not from clk or a clock gate")
            name, pin, index = self.driver[bit]
            cell = self.cells[name]
            if cell["kind"] == "gate":
                return f"gate:{name}"
            if cell["kind"] != "buffer":
                fail(f"{self.label}: a register clock passes {name} ({cell['type']})")
            bit = cell["connections"]["A"][0]

    def rename_leaf(self, old, new):
        for bit, leaf in self.leaf.items():
            if leaf == old:
                self.leaf[bit] = new


# STRUCTURE
# Each net bit gets the number of its structure: the same number means the same cell types
# with the same pins over the same leaves, so the same function. Buffers count as wires.
class Structure:
    def __init__(self):
        self.table = {}

    def number(self, item):
        if item not in self.table:
            self.table[item] = len(self.table)
        return self.table[item]

    def numbers(self, netlist):
        result = {}
        state = {}
        for bit in list(netlist.points.values()):
            self.visit(netlist, bit, result, state)
        return result

    def visit(self, netlist, start, result, state):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in result:
                stack.pop()
                continue
            if not isinstance(bit, int):
                result[bit] = self.number(("constant", bit))
                stack.pop()
                continue
            if bit in netlist.leaf:
                result[bit] = self.number(("leaf", netlist.leaf[bit]))
                stack.pop()
                continue
            if bit not in netlist.driver:
                result[bit] = self.number(("undriven",))
                stack.pop()
                continue
            name, pin, index = netlist.driver[bit]
            cell = netlist.cells[name]
            if cell["kind"] not in ("logic", "buffer"):
                fail(f"{netlist.label}: net bit {bit} is driven by {name} ({cell['type']}) inside a cone")
            inputs = [(p, b[0]) for p, b in sorted(cell["connections"].items())
                      if cell["port_directions"][p] == "input"]
            missing = [b for p, b in inputs if b not in result]
            if missing:
                if state.get(bit) == "open":
                    fail(f"{netlist.label}: combinational loop through {name}")
                state[bit] = "open"
                stack.extend(missing)
                continue
            state[bit] = "done"
            if cell["kind"] == "buffer":
                result[bit] = result[inputs[0][1]]
            else:
                result[bit] = self.number((cell["type"], pin, tuple((p, result[b]) for p, b in inputs)))
            stack.pop()


def pair_by_simulation(base, patched, libraries, work, timeout):
    # Registers still without a match are paired by simulation, as in signal correspondence:
    # every such register starts in one class for its clock, registers of one class read the
    # same random values, and a class splits wherever the inputs of its registers differ.
    base_left = [k for k in base.registers if k not in patched.registers]
    patched_left = [k for k in patched.registers if k not in base.registers]
    if not base_left or not patched_left:
        return {}
    members = [("base", k) for k in base_left] + [("patched", k) for k in patched_left]
    output_index, input_index = build_aig(
        base, patched, [(f"r{i}", base.points[f"D:{k}"]) for i, k in enumerate(base_left)],
        [(f"r{i}", patched.points[f"D:{k}"]) for i, k in enumerate(patched_left)], libraries, work, "pairing", timeout)
    aig = read_aiger(f"{work}/pairing.aig")
    outputs = {("base", k): aig["outputs"][output_index[f"gold_r{i}"]] for i, k in enumerate(base_left)}
    outputs.update({("patched", k): aig["outputs"][output_index[f"gate_r{i}"]] for i, k in enumerate(patched_left)})
    member_of_leaf = {f"Q:{key}": (side, key) for side, key in members}
    width = 1024
    mask = (1 << width) - 1
    generator = random.Random(2)
    fixed = {}
    classes = {(side, key): (base if side == "base" else patched).clock_of[key] for side, key in members}
    for _ in range(200):
        vectors = {c: generator.getrandbits(width) for c in set(classes.values())}
        values = [0] * (aig["inputs"] + 1)
        for leaf, index in input_index.items():
            if leaf in member_of_leaf:
                values[index + 1] = vectors[classes[member_of_leaf[leaf]]]
            else:
                values[index + 1] = fixed.setdefault(leaf, generator.getrandbits(width))
        result = simulate(aig, width, values)
        refined = {m: (classes[m], literal_value(result, outputs[m], mask)) for m in members}
        numbering = {}
        refined = {m: numbering.setdefault(c, len(numbering)) for m, c in refined.items()}
        stable = len(numbering) == len(set(classes.values()))
        classes = refined
        if stable:
            break
    groups = {}
    for member, number in classes.items():
        groups.setdefault(number, []).append(member)
    pairs = {}
    for group in groups.values():
        if len(group) == 2 and {side for side, _ in group} == {"base", "patched"}:
            base_key = [k for side, k in group if side == "base"][0]
            patched_key = [k for side, k in group if side == "patched"][0]
            pairs[base_key] = patched_key
    return pairs


def pair_registers(base, patched, structure, libraries, work, timeout):
    # A register without a namesake is matched by the structure of its input, with every
    # unmatched register taken as one leaf, until no further unique match is found.
    # Synthesis names a register after one of the signals that it drives, so a register can
    # come out under another name (u_interp.next_delta1 as u_interp.u_window.delta1).
    pairs = {}
    while True:
        base_left = [k for k in base.registers if k not in patched.registers]
        patched_left = [k for k in patched.registers if k not in base.registers]

        def signatures(netlist, keys):
            unmatched = {f"Q:{key}" for key in keys}
            saved = dict(netlist.leaf)
            for bit, leaf in netlist.leaf.items():
                if leaf in unmatched:
                    netlist.leaf[bit] = "Q:unmatched"
            numbers = {}
            state = {}
            found = {}
            for key in keys:
                bit = netlist.points[f"D:{key}"]
                structure.visit(netlist, bit, numbers, state)
                found.setdefault((numbers[bit], netlist.clock_of[key]), []).append(key)
            netlist.leaf = saved
            return found

        base_found = signatures(base, base_left)
        patched_found = signatures(patched, patched_left)
        new = 0
        for signature, keys in base_found.items():
            if len(keys) == 1 and len(patched_found.get(signature, [])) == 1:
                patched_key = patched_found[signature][0]
                pairs[keys[0]] = patched.registers[patched_key]
                adopt(patched, patched_key, keys[0])
                new += 1
        if not new:
            break

    for base_key, patched_key in pair_by_simulation(base, patched, libraries, work, timeout).items():
        pairs[base_key] = patched.registers[patched_key]
        adopt(patched, patched_key, base_key)

    # Unnamed registers left over are paired in the order of their numbers, which synthesis
    # keeps in both netlists, when their counts agree. Named ones left over are paired in
    # order of name and bit within their module and clock. A wrong pair would only show up
    # as changed points.
    def number(key):
        return int(key.split(":", 1)[1].strip("_"))

    base_left = sorted((k for k in base.registers if k not in patched.registers and k.startswith("anonymous:")), key=number)
    patched_left = sorted((k for k in patched.registers if k not in base.registers and k.startswith("anonymous:")), key=number)
    if len(base_left) == len(patched_left):
        for base_key, patched_key in zip(base_left, patched_left):
            pairs[base_key] = patched.registers[patched_key]
            adopt(patched, patched_key, base_key)

    def groups(netlist, keys):
        found = {}
        for key in sorted(keys, key=bit_order):
            module = key.rsplit(".", 1)[0] if "." in key else ""
            found.setdefault((module, netlist.clock_of[key]), []).append(key)
        return found

    base_groups = groups(base, [k for k in base.registers if k not in patched.registers and not k.startswith("anonymous:")])
    patched_groups = groups(patched, [k for k in patched.registers if k not in base.registers and not k.startswith("anonymous:")])
    for group, keys in patched_groups.items():
        for base_key, patched_key in zip(base_groups.get(group, []), keys):
            pairs[base_key] = patched.registers[patched_key]
            adopt(patched, patched_key, base_key)
    return pairs


def adopt(patched, old, key):
    if key in patched.registers:
        fail(f"register {key} of the base is also a different register of the patched netlist")
    name = patched.registers.pop(old)
    patched.registers[key] = name
    patched.cells[name]["key"] = key
    patched.rename_leaf(f"Q:{old}", f"Q:{key}")
    patched.points[f"D:{key}"] = patched.points.pop(f"D:{old}")
    patched.clock_of[key] = patched.clock_of.pop(old)


def bit_order(key):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", key)
    return (match.group(1), int(match.group(2) or 0))


# PROOF
def cone_cells(netlist, bits):
    cells = []
    seen = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    visited = set()
    while stack:
        bit = stack.pop()
        if bit in visited or bit in netlist.leaf or bit not in netlist.driver:
            continue
        visited.add(bit)
        name = netlist.driver[bit][0]
        cell = netlist.cells[name]
        if name not in seen:
            seen.add(name)
            cells.append(name)
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.extend(b for b in pin_bits if isinstance(b, int))
    return cells


def verilog_module(netlist, module_name, points, inputs, prefix):
    def net(bit):
        if not isinstance(bit, int):
            return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")
        if bit in netlist.leaf:
            leaf = netlist.leaf[bit]
            if leaf in ("0", "1"):
                return f"1'b{leaf}"
            return inputs[leaf]
        return f"{prefix}{bit}"

    lines = [f"module {module_name} ({', '.join(list(inputs.values()) + [o for o, _ in points])});"]
    lines += [f"  input {name};" for name in inputs.values()]
    lines += [f"  output {name};" for name, _ in points]
    cells = cone_cells(netlist, [bit for _, bit in points])
    wires = set()
    for name in cells:
        for pin, bits in netlist.cells[name]["connections"].items():
            for bit in bits:
                if isinstance(bit, int) and bit not in netlist.leaf:
                    wires.add(bit)
    lines += [f"  wire {prefix}{bit};" for bit in sorted(wires)]
    for index, name in enumerate(cells):
        cell = netlist.cells[name]
        pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {cell['type']} {prefix}cell{index} ({pins});")
    for output, bit in points:
        lines.append(f"  assign {output} = {net(bit)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def leaves_of(netlist, bits):
    found = set()
    for cell in cone_cells(netlist, bits):
        for pin, pin_bits in netlist.cells[cell]["connections"].items():
            if netlist.cells[cell]["port_directions"][pin] == "input":
                for bit in pin_bits:
                    if bit in netlist.leaf and netlist.leaf[bit] not in ("0", "1"):
                        found.add(netlist.leaf[bit])
    for bit in bits:
        if bit in netlist.leaf and netlist.leaf[bit] not in ("0", "1"):
            found.add(netlist.leaf[bit])
    return found


# Both sides go into one AIG whose inputs are the leaves and whose outputs are the named
# bits, gold_NAME for the base and gate_NAME for the patched netlist.
def build_aig(base, patched, base_points, patched_points, libraries, work, label, timeout):
    leaves = leaves_of(base, [bit for _, bit in base_points]) | leaves_of(patched, [bit for _, bit in patched_points])
    inputs = {leaf: f"in{index}" for index, leaf in enumerate(sorted(leaves))}
    with open(f"{work}/{label}.v", "w") as handle:
        handle.write(verilog_module(base, "gold", base_points, inputs, "g"))
        handle.write(verilog_module(patched, "gate", patched_points, inputs, "p"))
        ports = list(inputs.values())
        outs = [f"gold_{name}" for name, _ in base_points] + [f"gate_{name}" for name, _ in patched_points]
        handle.write(f"module both ({', '.join(ports + outs)});\n")
        handle.writelines(f"  input {name};\n" for name in ports)
        handle.writelines(f"  output {name};\n" for name in outs)
        for side, points in (("gold", base_points), ("gate", patched_points)):
            pins = [f".{name}({name})" for name in ports] + [f".{name}({side}_{name})" for name, _ in points]
            handle.write(f"  {side} {side}_copy ({', '.join(pins)});\n")
        handle.write("endmodule\n")
    combinational = [name for name in libraries if "_SEQ_" not in name and "fakeram" not in name]
    script = (f"read_liberty {' '.join(combinational)}; read_verilog {work}/{label}.v; "
              "hierarchy -check -top both; flatten; opt_clean; aigmap; opt_clean; "
              f"write_aiger -map {work}/{label}.map {work}/{label}.aig")
    run_yosys(script, f"{work}/{label}.log", timeout)
    output_index = {}
    input_index = {}
    by_port = {port: leaf for leaf, port in inputs.items()}
    with open(f"{work}/{label}.map") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                output_index[fields[3]] = int(fields[1])
            elif fields[0] == "input":
                input_index[by_port[fields[3]]] = int(fields[1])
    return output_index, input_index


def prove(base, patched, keys, libraries, work, timeout):
    if not keys:
        return set()
    outputs = {key: f"out{index}" for index, key in enumerate(keys)}
    output_index, _ = build_aig(base, patched, [(outputs[k], base.points[k]) for k in keys],
                                [(outputs[k], patched.points[k]) for k in keys], libraries, work, "proof", timeout)
    outs = [f"gold_{outputs[k]}" for k in keys] + [f"gate_{outputs[k]}" for k in keys]

    # SAT sweeping merges every pair of nodes that it proves equal, so a point whose two
    # outputs end on one literal is proven. The others are simulated, and a point is changed
    # where a pattern tells its sides apart.
    try:
        result = subprocess.run(["yosys-abc", "-c", f"&r {work}/proof.aig; &fraig -C 1000000; &w {work}/swept.aig"],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"SAT sweeping ran past {timeout} s; the comparison is undecided")
    with open(f"{work}/sweep.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(f"{work}/swept.aig"):
        fail(f"SAT sweeping failed (log {work}/sweep.log)")
    aig = read_aiger(f"{work}/swept.aig")
    if len(aig["outputs"]) != len(outs):
        fail(f"the swept AIG has {len(aig['outputs'])} outputs, expected {len(outs)}")
    values = simulate(aig, 4096)
    mask = (1 << 4096) - 1
    different = set()
    undecided = []
    for key in keys:
        gold = aig["outputs"][output_index[f"gold_{outputs[key]}"]]
        gate = aig["outputs"][output_index[f"gate_{outputs[key]}"]]
        if gold == gate:
            continue
        if literal_value(values, gold, mask) != literal_value(values, gate, mask):
            different.add(key)
        else:
            undecided.append(key)
    # Points that neither the sweep merged nor the simulation told apart go to a SAT solver
    # one by one, as a miter of their two cones. No conflict limit is set, so its answer is
    # final. A point that runs out of time stops the comparison.
    for key in undecided:
        gold = aig["outputs"][output_index[f"gold_{outputs[key]}"]]
        gate = aig["outputs"][output_index[f"gate_{outputs[key]}"]]
        path = f"{work}/miter.aig"
        write_miter(aig, gold, gate, path)
        try:
            result = subprocess.run(["yosys-abc", "-c", f"&r {path}; &put; dsat"], capture_output=True,
                                    text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the SAT solver ran past {timeout} s on {key}; the comparison is undecided")
        if re.search(r"UNSATISFIABLE", result.stdout):
            continue
        if re.search(r"SATISFIABLE", result.stdout):
            different.add(key)
            continue
        fail(f"no SAT answer for {key}: {result.stdout.strip()[-500:]}")
    return different


def write_miter(aig, gold, gate, path):
    inputs = aig["inputs"]
    needed = set()
    stack = [gold >> 1, gate >> 1]
    while stack:
        node = stack.pop()
        if node == 0 or node in needed:
            continue
        needed.add(node)
        if node > inputs:
            rhs0, rhs1 = aig["gates"][node - inputs - 1]
            stack.extend((rhs0 >> 1, rhs1 >> 1))
    used_inputs = sorted(n for n in needed if n <= inputs)
    used_gates = sorted(n for n in needed if n > inputs)
    index = {0: 0}
    for number, node in enumerate(used_inputs, 1):
        index[node] = number
    for number, node in enumerate(used_gates, len(used_inputs) + 1):
        index[node] = number

    def literal(old):
        return 2 * index[old >> 1] + (old & 1)

    gates = [(literal(aig["gates"][node - inputs - 1][0]), literal(aig["gates"][node - inputs - 1][1]))
             for node in used_gates]
    first = len(used_inputs) + len(gates) + 1
    gold_literal, gate_literal = literal(gold), literal(gate)
    gates.append((gold_literal, gate_literal ^ 1))
    gates.append((gold_literal ^ 1, gate_literal))
    gates.append((2 * first + 1, 2 * (first + 1) + 1))
    output = 2 * (first + 2) + 1
    body = bytearray()
    for number, (rhs0, rhs1) in enumerate(gates, len(used_inputs) + 1):
        lhs = 2 * number
        rhs0, rhs1 = max(rhs0, rhs1), min(rhs0, rhs1)
        for delta in (lhs - rhs0, rhs0 - rhs1):
            while delta >= 0x80:
                body.append((delta & 0x7F) | 0x80)
                delta >>= 7
            body.append(delta)
    header = f"aig {len(used_inputs) + len(gates)} {len(used_inputs)} 0 1 {len(gates)}\n{output}\n"
    with open(path, "wb") as handle:
        handle.write(header.encode() + bytes(body))


def read_aiger(path):
    with open(path, "rb") as handle:
        data = handle.read()
    newline = data.index(b"\n")
    header = data[:newline].split()
    if header[0] != b"aig":
        fail(f"{path} is not a binary AIGER file")
    maximum, inputs, latches, output_count, ands = (int(x) for x in header[1:6])
    if latches:
        fail(f"{path} holds latches")
    position = newline + 1
    outputs = []
    for _ in range(output_count):
        end = data.index(b"\n", position)
        outputs.append(int(data[position:end]))
        position = end + 1
    gates = []
    for index in range(ands):
        lhs = 2 * (inputs + index + 1)
        deltas = []
        for _ in range(2):
            value = 0
            shift = 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        rhs0 = lhs - deltas[0]
        rhs1 = rhs0 - deltas[1]
        gates.append((rhs0, rhs1))
    return {"inputs": inputs, "outputs": outputs, "gates": gates}


def simulate(aig, width, values=None):
    if values is None:
        generator = random.Random(1)
        values = [0] + [generator.getrandbits(width) for _ in range(aig["inputs"])]
    values = list(values)
    mask = (1 << width) - 1
    for rhs0, rhs1 in aig["gates"]:
        values.append(literal_value(values, rhs0, mask) & literal_value(values, rhs1, mask))
    return values


def literal_value(values, literal, mask):
    value = values[literal >> 1]
    return value ^ mask if literal & 1 else value


# PATCH
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--layout-cells")
    parser.add_argument("--registers-only", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    libraries = liberty_files(arguments.liberty_dir)

    base = read_netlist(arguments.base, libraries, arguments.work, "base", arguments.timeout)
    patched = read_netlist(arguments.patched, libraries, arguments.work, "patched", arguments.timeout)
    # A layout's netlist has scan, copies of clock gates and its own clock tree, so it is
    # compared with a synthesized one at register and macro inputs alone.
    if arguments.registers_only:
        for netlist in (base, patched):
            netlist.clock_of = {key: "clock" for key in netlist.clock_of}
            netlist.points = {key: bit for key, bit in netlist.points.items() if key[0] in "DP"}
    structure = Structure()
    pairs = pair_registers(base, patched, structure, libraries, arguments.work, arguments.timeout)
    renamed = {key: name for key, name in pairs.items() if not key.startswith("anonymous:")}
    base_numbers = structure.numbers(base)
    patched_numbers = structure.numbers(patched)

    # COMPARE POINTS
    common = sorted(set(base.points) & set(patched.points))
    only_base = sorted(set(base.points) - set(patched.points))
    only_patched = sorted(set(patched.points) - set(base.points))
    for key in only_base + only_patched:
        if not key.startswith("D:"):
            fail(f"{key} exists in one netlist only; ports, clock gates and macros must stay")
    same = [k for k in common if base_numbers[base.points[k]] == patched_numbers[patched.points[k]]]
    open_points = [k for k in common if k not in set(same)]
    print(f"netlist_diff: {len(common)} common points, {len(same)} alike in structure, "
          f"{len(open_points)} left to the proof")
    different = prove(base, patched, open_points, libraries, arguments.work, arguments.timeout)
    changed = sorted(different)

    # The clock tree stage pooled the gates that share an enable, so one of them can take a
    # new enable only if every gate of its pool takes the same.
    enables = [k for k in base.points if k.startswith("E:") and k.endswith("/ENA")]
    for key in changed:
        if key not in enables:
            continue
        for other in enables:
            if other != key and base_numbers[base.points[other]] == base_numbers[base.points[key]] and \
                    patched_numbers[patched.points[other]] != patched_numbers[patched.points[key]]:
                fail(f"{key} changes, and {other}, which shares its enable in the base, does not change with it")

    # CLOCKS
    clock_changed = []
    for key in sorted(set(base.registers) & set(patched.registers)):
        if base.clock_of[key] != patched.clock_of[key]:
            clock_changed.append(key)
    for key in set(patched.clock_of.values()) | set(base.clock_of.values()):
        if key not in ("clk", "clock") and key[5:] not in base.cells:
            fail(f"clock gate {key[5:]} is new; the ECO takes only the existing clock gates")

    new_registers = [k[2:] for k in only_patched]
    removed_registers = [k[2:] for k in only_base]

    # ANCHORS
    # A net of the patched netlist whose structure is that of a base net is taken from the
    # layout, where the base net's driver still stands under its name with the same function.
    # Sizing and buffering keep both, so only such drivers are used.
    layout = {}
    if arguments.layout_cells:
        with open(arguments.layout_cells) as handle:
            for line in handle:
                name, master = line.split()
                layout[name] = family(master)
    anchors = {}
    for bit, (name, pin, index) in base.driver.items():
        cell = base.cells[name]
        if cell["kind"] == "logic" and bit in base_numbers and layout.get(name) == family(cell["type"]):
            anchors.setdefault(base_numbers[bit], (name, pin))

    def through_buffers(bit):
        while isinstance(bit, int) and bit not in patched.leaf and bit in patched.driver and \
                patched.cells[patched.driver[bit][0]]["kind"] == "buffer":
            bit = patched.cells[patched.driver[bit][0]]["connections"]["A"][0]
        return bit

    def reference(bit):
        if not isinstance(bit, int):
            if bit not in ("0", "1"):
                fail(f"a copied cone reads the constant {bit}")
            return f"constant {bit}"
        bit = through_buffers(bit)
        if bit in patched.leaf:
            leaf = patched.leaf[bit]
            if leaf in ("0", "1"):
                return f"constant {leaf}"
            kind, name = leaf.split(":", 1)
            if kind == "Q":
                if name in base.registers:
                    return f"register {tcl_word(base.registers[name])}"
                return f"new {tcl_word(patched.registers[name])}"
            if kind == "I":
                return f"port {tcl_word(name)}"
            instance, pin = name.rsplit("/", 1)
            return f"macro {tcl_word(instance)} {tcl_word(pin)}"
        if bit not in patched.driver:
            fail(f"a copied cone reads the undriven bit {bit}")
        if patched_numbers[bit] in anchors:
            name, pin = anchors[patched_numbers[bit]]
            return f"anchor {tcl_word(name)} {pin}"
        return f"net {bit}"

    # CONES
    # The cells of the patched netlist in the cone of a changed point or a new register are
    # copied, cut at registers, ports, macros, constants and anchors.
    roots = [patched.points[k] for k in changed] + [patched.points[f"D:{k}"] for k in new_registers]
    cells = []
    seen = set()
    stack = list(roots)
    while stack:
        bit = stack.pop()
        if not reference(bit).startswith("net"):
            continue
        name = patched.driver[through_buffers(bit)][0]
        if name in seen:
            continue
        seen.add(name)
        cell = patched.cells[name]
        if cell["kind"] != "logic":
            fail(f"a cone to copy holds {name} ({cell['type']})")
        cells.append(name)
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.extend(bits)
    anchored = set()
    for name in cells:
        cell = patched.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and reference(bits[0]).startswith("anchor"):
                anchored.add(reference(bits[0]))
    anchored |= {reference(bit) for bit in roots if reference(bit).startswith("anchor")}

    with open(arguments.patch, "w") as handle:
        handle.write(f"set eco_summary {{common {len(common)} structure {len(same)} proven "
                     f"{len(open_points) - len(different)} changed {len(changed)} clocks {len(clock_changed)} "
                     f"new {len(new_registers)} removed {len(removed_registers)} cells {len(cells)} "
                     f"paired {len(pairs) - len(renamed)} renamed {len(renamed)} anchors {len(anchored)}}}\n")
        handle.write("set eco_cells {\n")
        for name in cells:
            cell = patched.cells[name]
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][pin] == "output":
                    pins.append(f"{pin} {{net {bits[0]}}}")
                else:
                    pins.append(f"{pin} {{{reference(bits[0])}}}")
            handle.write(f"  {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_registers {\n")
        for key in new_registers:
            name = patched.registers[key]
            cell = patched.cells[name]
            handle.write(f"  {{{tcl_word(name)} {cell['type']} {{{reference(cell['connections']['D'][0])}}} "
                         f"{tcl_word(patched.clock_of[key])} {tcl_word(clock_gate_registers(base, patched.clock_of[key]))}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed_registers {\n")
        for key in removed_registers:
            handle.write(f"  {tcl_word(base.registers[key])}\n")
        handle.write("}\n")
        handle.write("set eco_changed {\n")
        for key in changed:
            kind, name = key.split(":", 1)
            source = reference(patched.points[key])
            if kind == "D":
                handle.write(f"  {{register {tcl_word(base.registers[name])} D {{{source}}}}}\n")
            elif kind == "E":
                instance, pin = name.rsplit("/", 1)
                handle.write(f"  {{gate {tcl_word(instance)} {pin} {{{source}}} "
                             f"{tcl_word(clock_gate_registers(base, 'gate:' + instance, False))}}}\n")
            elif kind == "P":
                instance, pin = name.rsplit("/", 1)
                handle.write(f"  {{macro {tcl_word(instance)} {tcl_word(pin)} {{{source}}}}}\n")
            else:
                handle.write(f"  {{port {tcl_word(name)} {{}} {{{source}}}}}\n")
        for key in clock_changed:
            handle.write(f"  {{clock {tcl_word(base.registers[key])} {tcl_word(patched.clock_of[key])} "
                         f"{tcl_word(clock_gate_registers(base, patched.clock_of[key]))}}}\n")
        handle.write("}\n")
        handle.write("set eco_renamed {\n")
        for key, name in sorted(renamed.items()):
            handle.write(f"  {{{tcl_word(base.registers[key])} {tcl_word(name)}}}\n")
        handle.write("}\n")

    print(f"netlist_diff: {len(changed)} changed points, {len(clock_changed)} changed clocks, "
          f"{len(new_registers)} new registers, {len(removed_registers)} removed registers, "
          f"{len(cells)} cells to copy, {len(anchored)} anchors, {len(pairs) - len(renamed)} unnamed registers paired, {len(renamed)} renamed")
    for key in changed:
        print(f"changed {key}")
    for key in clock_changed:
        print(f"clock {key}: {base.clock_of[key]} to {patched.clock_of[key]}")
    for key in new_registers:
        print(f"new {key} on {patched.clock_of[key]}")
    for key in removed_registers:
        print(f"removed {key}")
    for key, name in sorted(renamed.items()):
        print(f"renamed {base.registers[key]} to {name}")


def clock_gate_registers(base, clock, required=True):
    # Registers of the base on the same clock, by which the layout's branch is found. A gate
    # of an SRAM clocks no register and keeps its name in the layout.
    if clock == "clk":
        return ""
    names = [base.registers[key] for key, source in base.clock_of.items() if source == clock]
    if not names and required:
        fail(f"{clock} clocks no register of the base")
    return " ".join(tcl_word(name) for name in sorted(names)[:8])


if __name__ == "__main__":
    main()
