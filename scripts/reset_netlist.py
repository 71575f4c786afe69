import bisect
import os
import re
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                 "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
FLOP = re.compile(r"^(SDF[HL]x\d|DFF\w*?)_ASAP7_75t_R$")
MEMORY_OUTPUTS = {"rd_out"}


def rvt(cell):
    return re.sub(r"_ASAP7_75t_(?:SL|L)$", "_ASAP7_75t_R", cell)


def kit_outputs():
    outputs = {}
    for name in COMBINATIONAL + [SEQUENTIAL]:
        with open(os.path.join(STDCELL, name)) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", text, flags=re.S):
            body = match.group(2)
            declared = re.findall(r"^\s*output\s+([\w\s,]+);", body, flags=re.M)
            outputs[match.group(1)] = {pin.strip() for line in declared for pin in line.split(",")}
    return outputs


# NETLIST
# Enough of the flow's structural Verilog to follow nets: ports, and instances whose pins carry
# scalar nets, escaped names or concatenations of them.
class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = []


def expand_declaration(kind, text, module):
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.*)", text, flags=re.S)
    names = [name.strip() for name in match.group(3).split(",") if name.strip()]
    target = module.inputs if kind == "input" else module.outputs
    for name in names:
        if match.group(1) is None:
            target.append(name)
        else:
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            target.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for token in re.findall(r"\\\S+\s|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", text + " "):
        nets.append(token[1:].strip() if token.startswith("\\") else token)
    return nets


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)
            if head[0] in ("input", "output"):
                expand_declaration(head[0], head[1], module)
                continue
            if head[0] in ("wire", "inout", "assign"):
                if head[0] == "assign":
                    raise ValueError(f"{path}: assign statements are not followed: {statement[:80]}")
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not instance:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            name = instance.group(2)[1:] if instance.group(2).startswith("\\") else instance.group(2)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3), flags=re.S):
                pins[pin.group(1)] = split_nets(pin.group(2))
            module.instances.append((instance.group(1), name, pins))
        modules[module.name] = module
    return modules


def flops(module):
    return [(name, rvt(cell), pins) for cell, name, pins in module.instances if FLOP.match(rvt(cell))]


# VALUE CHANGE DUMP
class Dump:
    def __init__(self, path):
        self.changes = {}
        codes = {}
        scope = []
        time = 0
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "$scope":
                    scope.append(fields[2])
                elif fields[0] == "$upscope":
                    scope.pop()
                elif fields[0] == "$var":
                    width, code, reference = int(fields[2]), fields[3], fields[4]
                    name = reference[1:] if reference.startswith("\\") else reference
                    bits = [name]
                    if width > 1:
                        high, low = width - 1, 0
                        if fields[5].startswith("["):
                            high, low = (int(value) for value in fields[5][1:-1].split(":"))
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    path_name = ".".join(scope)
                    codes.setdefault(code, []).append([(path_name, bit) for bit in bits])
                elif line[0] == "#":
                    time = int(line[1:])
                elif line[0] in "01xzXZ" and len(fields) == 1:
                    self.record(codes, line[1:].strip(), line[0].lower(), time)
                elif line[0] in "bB":
                    self.record(codes, fields[1], fields[0][1:].lower(), time)

    def record(self, codes, code, value, time):
        for bits in codes.get(code, []):
            value = value.rjust(len(bits), "0" if value[0] == "1" else value[0])
            for key, bit in zip(bits, value):
                history = self.changes.setdefault(key, ([], []))
                if history[0] and history[0][-1] == time:
                    history[1][-1] = bit
                elif not history[1] or history[1][-1] != bit:
                    history[0].append(time)
                    history[1].append(bit)

    def value(self, scope, net, time):
        if re.fullmatch(r"\d+'[bh].*", net):
            return net[-1].lower() if net[-2] == "b" else "?"
        history = self.changes.get((scope, net))
        if history is None:
            return "?"
        index = bisect.bisect_right(history[0], time) - 1
        return history[1][index] if index >= 0 else "x"

    def unknown_since(self, scope, net, time):
        history = self.changes.get((scope, net))
        index = bisect.bisect_right(history[0], time) - 1
        while index > 0 and history[1][index - 1] not in "01":
            index -= 1
        return history[0][index] if index >= 0 else 0


# UNKNOWN VALUE TRACE
# Walks back from an unknown net through the cells whose inputs are unknown at that time, and
# through each flop to the edge at which it became unknown. It ends at flops that were never
# known since power-up, at memory outputs and at ports of the testbench.
class Design:
    def __init__(self, netlists, top, scope):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_netlist(path))
        self.outputs = kit_outputs()
        self.top = top
        self.scope = scope
        self.drivers = {}
        self.children = {}
        self.walk(top, scope)

    def walk(self, module_name, scope):
        module = self.modules[module_name]
        drivers = {}
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_scope = f"{scope}.{name}"
                self.children[child_scope] = (scope, pins, child)
                for pin, nets in pins.items():
                    ports = [port for port in child.outputs if port == pin or port.startswith(pin + "[")]
                    for net, port in zip(nets, ports):
                        drivers[net] = ("child", child_scope, port)
                if child_scope not in self.drivers:
                    self.walk(cell, child_scope)
                continue
            outputs = self.outputs.get(rvt(cell), MEMORY_OUTPUTS)
            for pin, nets in pins.items():
                if pin in outputs:
                    for net in nets:
                        drivers[net] = ("cell", name, rvt(cell), pins)
        for port in module.inputs:
            drivers.setdefault(port, ("port", port))
        self.drivers[scope] = drivers

    def parent_net(self, scope, port):
        parent, pins, child = self.children[scope]
        name = port.split("[")[0]
        nets = pins.get(name, [])
        ports = [each for each in child.inputs if each == name or each.startswith(name + "[")]
        for net, each in zip(nets, ports):
            if each == port:
                return parent, net
        return None

    def trace(self, dump, scope, net, time, limit=4000):
        start = (scope, net, time)
        parent = {start: None}
        queue = [start]
        roots = {}
        while queue and len(parent) < limit:
            node = queue.pop(0)
            scope, net, time = node
            driver = self.drivers[scope].get(net)
            found = []
            if driver is None:
                roots.setdefault(("undriven", scope, net), node)
            elif driver[0] == "port":
                if scope == self.scope:
                    roots.setdefault(("input", scope, net), node)
                else:
                    above = self.parent_net(scope, net)
                    found.append((above[0], above[1], time))
            elif driver[0] == "child":
                found.append((driver[1], driver[2], time))
            else:
                name, cell, pins = driver[1], driver[2], driver[3]
                if FLOP.match(cell):
                    since = dump.unknown_since(scope, net, time)
                    if since == 0:
                        roots.setdefault(("flop", scope, name), node)
                    else:
                        edge = since - 11
                        for pin, nets in pins.items():
                            if pin not in ("QN", "Q") and dump.value(scope, nets[0], edge) not in "01":
                                found.append((scope, nets[0], edge))
                elif cell not in self.outputs:
                    roots.setdefault(("memory", scope, name), node)
                else:
                    for pin, nets in pins.items():
                        if pin not in self.outputs[cell] and dump.value(scope, nets[0], time) not in "01":
                            found.append((scope, nets[0], time))
            for child in found:
                if child not in parent and dump.value(child[0], child[1], child[2]) not in "01":
                    parent[child] = node
                    queue.append(child)
        paths = {}
        for root, node in roots.items():
            path = []
            while node is not None:
                path.append(node)
                node = parent[node]
            paths[root] = path
        return paths, len(parent) >= limit

    def describe(self, dump, node):
        scope, net, time = node
        driver = self.drivers[scope].get(net)
        where = scope[len(self.scope) + 1:] + "." if scope != self.scope else ""
        if driver is None or driver[0] != "cell":
            return f"{time / 1000:9.3f} ns  {where}{net}"
        name, cell, pins = driver[1], driver[2], driver[3]
        if FLOP.match(cell):
            since = dump.unknown_since(scope, net, time)
            state = "unknown since power-up" if since == 0 else f"unknown from the edge at {(since - 10) / 1000:.1f} ns"
            return f"{time / 1000:9.3f} ns  {where}{name} ({cell}), {state}"
        values = " ".join(f"{pin}={dump.value(scope, nets[0], time)}" for pin, nets in sorted(pins.items())
                          if len(nets) == 1)
        return f"{time / 1000:9.3f} ns  {where}{name} ({cell}) {values}"


# CONE PROOF
# The next state of a flop is a function of its cone, whose leaves are flop outputs, memory
# outputs and ports. Each cone is written out as a module of the kit's cells, with its leaves as
# inputs, and yosys proves that the next state is one constant under the reset condition alone.
# The proof thus holds for every power-up state of every other flop and for every input.
def cone(design, scope, nets):
    drivers = design.drivers[scope]
    leaves = set()
    cells = {}
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or re.fullmatch(r"\d+'b[01]", net):
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] != "cell" or FLOP.match(driver[2]) or driver[2] not in design.outputs:
            leaves.add(net)
            continue
        if driver[1] in cells:
            continue
        cells[driver[1]] = (driver[2], driver[3])
        for pin, pin_nets in driver[3].items():
            if pin not in design.outputs[driver[2]]:
                stack.extend(pin_nets)
    return leaves, cells


# A cone whose next state takes both values over random leaf values is refuted by that witness
# and needs no proof.
def kit_functions():
    functions = {}
    for name in COMBINATIONAL:
        with open(os.path.join(STDCELL, name)) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", text, flags=re.S):
            gates = []
            for gate in re.finditer(r"^\s*(and|or|not|buf)\s*\(([^)]*)\)\s*;", match.group(2), flags=re.M):
                terminals = [terminal.strip() for terminal in gate.group(2).split(",")]
                gates.append((gate.group(1), terminals[0], terminals[1:]))
            functions[match.group(1)] = gates
    return functions


def evaluate_cell(gates, inputs, mask):
    values = dict(inputs, **{"1'b1": mask, "1'b0": 0})
    pending = list(gates)
    while pending:
        waiting = [gate for gate in pending if any(terminal not in values for terminal in gate[2])]
        if len(waiting) == len(pending):
            raise ValueError("loop inside a cell model")
        for operation, output, terminals in pending:
            if (operation, output, terminals) in waiting:
                continue
            operands = [values[terminal] for terminal in terminals]
            result = operands[0]
            for operand in operands[1:]:
                result = result & operand if operation == "and" else result | operand
            values[output] = mask ^ result if operation == "not" else result
        pending = waiting
    return values


def varies(design, functions, scope, leaves, output, fixed, generator, patterns=256):
    mask = (1 << patterns) - 1
    values = {"1'b1": mask, "1'b0": 0}
    for leaf in leaves:
        values[leaf] = mask * int(fixed[leaf]) if leaf in fixed else generator.getrandbits(patterns)
    drivers = design.drivers[scope]
    stack = [output]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        driver = drivers[net]
        cell, pins = driver[2], driver[3]
        inputs = [nets[0] for pin, nets in pins.items() if pin not in design.outputs[cell]]
        missing = [each for each in inputs if each not in values]
        if missing:
            stack.extend(missing)
            continue
        outputs = evaluate_cell(functions[cell], {pin: values[nets[0]] for pin, nets in pins.items()
                                                  if pin not in design.outputs[cell]}, mask)
        for pin, nets in pins.items():
            if pin in design.outputs[cell]:
                values[nets[0]] = outputs[pin]
        stack.pop()
    return values[output] not in (0, mask)


def cone_module(name, leaves, cells, outputs, alias):
    def local(net):
        if re.fullmatch(r"\d+'b[01]", net):
            return net
        return alias.setdefault(net, f"n{len(alias)}")

    inputs = sorted(local(net) for net in leaves)
    ports = sorted(set(inputs) | {local(net) for net in outputs})
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {net};" for net in inputs]
    lines += [f"  output {local(net)};" for net in sorted(set(outputs) - set(leaves))]
    wires = set()
    for instance, (cell, pins) in sorted(cells.items()):
        wires.update(local(net) for pin_nets in pins.values() for net in pin_nets)
    lines += [f"  wire {net};" for net in sorted(wires - set(ports)) if not net[0].isdigit()]
    for index, (instance, (cell, pins)) in enumerate(sorted(cells.items())):
        connections = ", ".join(f".{pin}({local(pin_nets[0])})" for pin, pin_nets in sorted(pins.items()))
        lines.append(f"  {cell} cell{index} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def kit_sources(work):
    sources = []
    for name in COMBINATIONAL:
        with open(os.path.join(STDCELL, name)) as stream:
            text = stream.read()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        target = os.path.join(work, name)
        with open(target, "w") as stream:
            stream.write(text)
        sources.append(target)
    return sources


# Each claim is (module name, conditions, {net: value}) on the cone modules in cones_file.
def prove(work, cones_file, claims, log):
    script = [f"read_verilog {source}" for source in kit_sources(work)]
    script += [f"read_verilog {cones_file}", "hierarchy", "flatten -noscopeinfo"]
    for module_name, conditions, checks in claims:
        settings = " ".join(f"-set {net} 1'b{value}" for net, value in sorted(conditions.items()))
        proofs = " ".join(f"-prove {net} 1'b{value}" for net, value in sorted(checks.items()))
        script.append(f"sat {settings} {proofs} {module_name}")
    path = os.path.join(work, "prove.ys")
    with open(path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", log, path], capture_output=True, text=True)
    with open(log) as stream:
        text = stream.read()
    results = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)!", text)
    if run.returncode != 0 or len(results) != len(claims):
        return None
    return [result.startswith("no model") for result in results]
