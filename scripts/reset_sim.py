#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import PIPE_FINAL, ROOT, STDCELL, TOP_FINAL, copy_netlist, sequential_models
import reset_netlist

TESTBENCH = {"tmu": "tmu_reset_tb", "tmu_pipe": "reset_pipe_tb"}
SOURCE = {"tmu": "tmu_reset_tb.sv", "tmu_pipe": "reset_pipe_tb.sv"}
CELLS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
         "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
RESET_FLOP = re.compile(r"^(rst_q|u_reset_sync\.)")
RESET_CELL = re.compile(r"\$_(SDFF|DFF_[PN][PN][01]_)")


def fail(message):
    print(f"RESET FAIL {message}")
    sys.exit(1)


def rtl_sources(folder):
    names = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
    packages = [name for name in ("tmu_pkg.sv", "tmu_pipe_pkg.sv") if name in names]
    return [os.path.join(folder, name) for name in packages + [name for name in names if name not in packages]]


def sim_models():
    sim = os.path.join(ROOT, "sim")
    return [os.path.join(sim, name) for name in sorted(os.listdir(sim)) if name.endswith(".sv")]


def compile_image(roots, sources, image, options=()):
    command = ["iverilog", "-g2012", "-o", image] + [f"-s{root}" for root in roots] + list(options) + sources
    run = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in run.stdout.splitlines() + run.stderr.splitlines()
                if "sorry: ifnone" not in line and "timescale" not in line]
    if run.returncode != 0:
        print("\n".join(messages[:40]))
        fail(f"iverilog stopped with {run.returncode}")


# Only the failures are shown, the rest stays in the log.
def run_image(image, log, plusargs=(), to_settle=False, quiet=False):
    with open(log, "w") as stream:
        run = subprocess.run(["vvp", "-n", image] + list(plusargs), stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        output = stream.read()
    if run.returncode != 0:
        output += f"simulator stopped with {run.returncode}\n"
    for line in [line for line in output.splitlines() if line.startswith("RESET FAIL") and not quiet][:3]:
        print(f"  {line}")
    stopped = "RESET FAIL" in output or "simulator stopped" in output
    if to_settle:
        passed = "reset settle at" in output and not stopped
    else:
        passed = "RESET PASS" in output and not stopped
    return output, passed


def trace_of(output):
    return [line for line in output.splitlines() if line.startswith("trace ")]


def compare(reference, trace, label):
    if len(trace) != len(reference):
        return f"{label}: {len(trace)} traced cycles against {len(reference)} in the RTL run"
    for expected, seen in zip(reference, trace):
        if expected != seen:
            return f"{label} differs from the RTL run:\n  RTL:  {expected}\n  gate: {seen}"
    return None


# RTL RUNS
# The top's run is the reference of the top's gate-level runs and records the partition's inputs,
# which the partition's own runs replay.
def rtl(arguments, work, levels):
    rtl_folder = arguments.rtl
    if arguments.patch:
        copy = os.path.join(work, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(arguments.rtl, os.path.join(copy, "rtl"))
        with open(arguments.patch) as stream:
            if subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=stream).returncode != 0:
                fail(f"{arguments.patch} does not apply")
        rtl_folder = os.path.join(copy, "rtl")
    sources = rtl_sources(rtl_folder) + sim_models()
    references = {}

    started = time.time()
    image = os.path.join(work, "reset.vvp")
    stimulus = os.path.join(work, "pipe_stimulus.txt")
    compile_image(["tmu_reset_tb"], [os.path.join(ROOT, "tb", "tmu_reset_tb.sv")] + sources, image)
    output, passed = run_image(image, os.path.join(work, "reset.log"), ["+trace", f"+record={stimulus}"])
    if not passed:
        fail(f"RTL of tmu, see {os.path.join(work, 'reset.log')}")
    references["tmu"] = trace_of(output)
    for line in output.splitlines():
        if line.startswith(("every control signal", "RESET PASS")) or "result beats" in line:
            print(f"rtl tmu: {line}")
    print(f"rtl tmu: {len(references['tmu'])} cycles traced, {time.time() - started:.0f} s")

    if "tmu_pipe" in levels:
        started = time.time()
        with open(stimulus) as stream:
            cycles = sum(1 for line in stream if line.strip())
        image = os.path.join(work, "reset_pipe.vvp")
        compile_image(["reset_pipe_tb"], [os.path.join(ROOT, "tb", "reset_pipe_tb.sv")] + sources, image)
        output, passed = run_image(image, os.path.join(work, "reset_pipe.log"),
                                   ["+trace", f"+stimulus={stimulus}", f"+cycles={cycles}"])
        if not passed:
            fail(f"RTL of tmu_pipe, see {os.path.join(work, 'reset_pipe.log')}")
        references["tmu_pipe"] = trace_of(output)
        print(f"rtl tmu_pipe: {len(references['tmu_pipe'])} cycles traced, {time.time() - started:.0f} s")
    return references, stimulus


# POWER-UP STATE
# A run-time copy of the kit's flop primitives takes one more input. Its first edge, from x to 0
# or 1, sets the flop's state: at 1 ps to a random bit of the seed, or at the settle point to a
# proven reset value. With no seed and no proof it stays x.
def power_up_models(target):
    sequential_models(target)
    with open(target) as stream:
        text = stream.read()
    added = []
    for name in ("altos_dff", "altos_dff_sr_0"):
        match = re.search(rf"\bprimitive {name} \((.*?)\);(.*?)\bendprimitive\b", text, flags=re.S)
        if not match:
            fail(f"no primitive {name} in the kit's sequential models")
        terminals = match.group(1) + ", p"
        body = re.sub(r"(\binput [^;]*);", r"\1, p;", match.group(2), count=1)
        rows = []
        for line in body.splitlines():
            if re.match(r"\s*[^/\s].*:.*:.*;\s*$", line) and "table" not in line:
                inputs, rest = line.split(":", 1)
                rows.append(f"{inputs} ? :{rest}")
            elif "endtable" in line:
                count = len(match.group(1).split(",")) - 1
                rows.append("\t\t" + " ".join(["?"] * count) + " (x0) : ? : 0;")
                rows.append("\t\t" + " ".join(["?"] * count) + " (x1) : ? : 1;")
                rows.append(line)
            else:
                rows.append(line)
        added.append(f"primitive {name}_power_up ({terminals});" + "\n".join(rows) + "\nendprimitive\n")
        text, count = re.subn(rf"^(\s*){name} \((int_fwire_IQN,[^;]*)\);",
                              r"\1reg power_up;\n\1initial #0.001 power_up = reset_power_up.draw();\n"
                              rf"\1{name}_power_up (\2, power_up);", text, flags=re.M)
        if count == 0:
            fail(f"no flop model uses {name}")
    with open(target, "w") as stream:
        stream.write(text + "\n" + "\n".join(added))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# SETTLE POINT ANALYSIS
# A flop that is unknown at the settle point while one of the reset flops is a leaf of its cone
# is a candidate. Yosys proves its next state 0 or 1 for every value of the other leaves, with the
# reset flops as the simulation shows them and scan_en low. Only proven flops are deposited, and
# every candidate is listed in the proof log with its result.
def settle(design, dump, time_ps, module_scopes, work, log):
    conditions = {}
    unknown_by_scope = {}
    candidates = {}
    for scope, module_name in module_scopes:
        module = design.modules[module_name]
        condition = conditions.setdefault(module_name, {"scan_en": "0"})
        for name, cell, pins in reset_netlist.flops(module):
            if "QN" not in pins or "D" not in pins:
                fail(f"{module_name}: flop {name} ({cell}) has no D or QN pin, which the proof expects")
            if RESET_FLOP.match(name):
                value = dump.value(scope, pins["QN"][0], time_ps)
                if value not in "01":
                    fail(f"reset flop {scope}.{name} is {value} at the settle point")
                condition[pins["QN"][0]] = value
        unknown = []
        for name, cell, pins in reset_netlist.flops(module):
            if dump.value(scope, pins["QN"][0], time_ps) in "01":
                continue
            unknown.append(name)
            if name in candidates.get(module_name, {}):
                continue
            outputs = [pins["D"][0]] + pins.get("SE", [])
            leaves, cells = reset_netlist.cone(design, scope, outputs)
            if leaves & (set(condition) - {"scan_en"}):
                candidates.setdefault(module_name, {})[name] = (outputs, leaves, cells)
        unknown_by_scope[scope] = unknown

    text = []
    claims = []
    owners = []
    refuted = {}
    functions = reset_netlist.kit_functions()
    generator = random.Random(1)
    for module_name, flops in sorted(candidates.items()):
        scope = next(scope for scope, each in module_scopes if each == module_name)
        for name, (outputs, leaves, cells) in sorted(flops.items()):
            if reset_netlist.varies(design, functions, scope, leaves, outputs[0], conditions[module_name],
                                    generator):
                refuted.setdefault(module_name, []).append(name)
                continue
            label = f"cone{len(owners)}"
            alias = {}
            text.append(reset_netlist.cone_module(label, leaves, cells, outputs, alias))
            condition = {alias[net]: value for net, value in conditions[module_name].items() if net in leaves}
            scan = {alias[net]: "0" for net in outputs[1:]}
            for value in "01":
                claims.append((label, condition, {alias[outputs[0]]: value, **scan}))
            owners.append((module_name, name, len(cells), len(leaves)))
    proven = {}
    for module_name, names in sorted(refuted.items()):
        print(f"{module_name}: {len(names)} candidates take both values under reset, not deposited:", file=log)
        for name in names:
            print(f"  {name}", file=log)
    if not claims:
        print("no candidate left for the cone proof", file=log)
        return proven, unknown_by_scope
    cones_file = os.path.join(work, "cones.v")
    with open(cones_file, "w") as stream:
        stream.write("\n".join(text))
    prove_log = os.path.join(work, "prove.log")
    results = reset_netlist.prove(work, cones_file, claims, prove_log)
    if results is None:
        fail(f"yosys stopped, see {prove_log}")
    for module_name, condition in sorted(conditions.items()):
        if module_name in candidates:
            names = {pins["QN"][0]: name for name, cell, pins in reset_netlist.flops(design.modules[module_name])}
            print(f"cone proof in {module_name}, with scan_en low and the reset flops' QN at "
                  f"{', '.join(f'{names[net]}={value}' for net, value in sorted(condition.items()) if net != 'scan_en')}:",
                  file=log)
            for index, (owner, name, size, count) in enumerate(owners):
                if owner != module_name:
                    continue
                zero, one = results[2 * index], results[2 * index + 1]
                value = "0" if zero else "1" if one else None
                outcome = f"next state {value}, proven" if value else "next state not constant, not deposited"
                print(f"  {name} ({size} cells, {count} leaves): {outcome}", file=log)
                if value:
                    proven.setdefault(module_name, {})[name] = value
    return proven, unknown_by_scope


def deposit_lists(design, dump, time_ps, module_scopes, proven, unknown_by_scope, tb_scope):
    holds = []
    deposit = []
    check = []
    for scope, module_name in module_scopes:
        local = scope[len(tb_scope) + 1:]
        reference = "dut" + "".join(f".{escaped(part)}" for part in local.split(".") if part)
        for name, cell, pins in reset_netlist.flops(design.modules[module_name]):
            if RESET_FLOP.match(name):
                holds.append((f"{reference}.{escaped(name)}.QN", dump.value(scope, pins["QN"][0], time_ps),
                              f"{local}.{name}".lstrip(".")))
        for name in unknown_by_scope[scope]:
            value = proven.get(module_name, {}).get(name)
            if value is None:
                continue
            state = "0" if value == "1" else "1"
            deposit.append(f"    {reference}.{escaped(name)}.power_up = 1'b{state};")
            check.append(f"    if ({reference}.{escaped(name)}.QN !== 1'b{state}) report(\"proven flop "
                         f"{(local + '.' + name).lstrip('.')} left its reset value\");")
    return holds, deposit, check


def write_deposits(path, holds, deposit, check):
    lines = ["  task automatic reset_hold_check();"]
    for signal, value, name in holds:
        lines.append(f"    if ({signal} !== 1'b{value}) report(\"{name} is not in reset at the settle point\");")
    lines += ["  endtask", "", "  task automatic reset_deposit();"] + deposit
    lines += ["  endtask", "", "  task automatic reset_deposit_check();"] + check + ["  endtask", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def dump_module(path, scopes):
    lines = ["module reset_dump;", "  string file;", "  initial begin",
             "    if ($value$plusargs(\"dump=%s\", file)) begin", "      $dumpfile(file);"]
    lines += [f"      $dumpvars(1, {scope});" for scope in scopes]
    lines += ["    end", "  end", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def failure_point(output):
    for line in output.splitlines():
        match = re.match(r"RESET FAIL cycle \d+ .*? at (\d+) ps: (\S+) is ", line)
        if match:
            return int(match.group(1)), match.group(2)
    return None


# UNKNOWN TRACE
# From the first unknown control signal back to the flops that were never known.
def diagnose(design, image, work, plusargs, tb_scope, level, label):
    vcd = os.path.join(work, f"{label}.vcd")
    output, passed = run_image(image, os.path.join(work, f"{label}_dump.log"), list(plusargs) + [f"+dump={vcd}"],
                               quiet=True)
    point = failure_point(output)
    if point is None:
        print(f"  {label}: no unknown control signal to trace")
        return []
    time_ps, signal = point
    dump = reset_netlist.Dump(vcd)
    parts = signal.split(".")
    scope = tb_scope + ("." + ".".join(parts[:-1]) if len(parts) > 1 else "")
    net = parts[-1]
    if level == "tmu" and len(parts) == 1:
        net = {"req_ready": "req_ready", "res_valid": "res_valid", "l1_req_valid": "l1_req_valid"}[net]
    paths, cut = design.trace(dump, scope, net, time_ps)
    print(f"  {label}: {signal} unknown at {time_ps} ps, {len(paths)} sources{' (trace cut short)' if cut else ''}")
    # Synthesis names each flop after its generic cell, which tells whether the RTL gave it a reset.
    roots = sorted(paths, key=lambda root: (not RESET_CELL.search(root[2]), root))
    for root in roots[:12]:
        hint = " (synthesised with a reset)" if RESET_CELL.search(root[2]) else ""
        print(f"    {root[0]} {root[1][len(tb_scope) + 1:] + '.' if root[1] != tb_scope else ''}{root[2]}{hint}")
    if roots:
        print(f"  path from {roots[0][2]}:")
        for node in paths[roots[0]]:
            print("    " + design.describe(dump, node))
    return roots


# GATE-LEVEL RUNS
def gate(level, arguments, work, reference, stimulus):
    os.makedirs(work, exist_ok=True)
    started = time.time()
    netlists = [os.path.join(work, "tmu_pipe.v")]
    copy_netlist(arguments.pipe_netlist, netlists[0])
    if level == "tmu":
        netlists.append(os.path.join(work, "tmu.v"))
        copy_netlist(arguments.top_netlist, netlists[1])
    sequential = os.path.join(work, "asap7_seq.v")
    power_up_models(sequential)
    design = reset_netlist.Design(netlists, level, f"{TESTBENCH[level]}.dut")
    tb_scope = f"{TESTBENCH[level]}.dut"
    module_scopes = [(tb_scope, level)]
    if level == "tmu":
        module_scopes += [(f"{tb_scope}.u_pipe{pipe}", "tmu_pipe") for pipe in range(4)]
    dump_source = os.path.join(work, "reset_dump.v")
    dump_module(dump_source, [scope for scope, module_name in module_scopes])
    sources = [os.path.join(ROOT, "tb", SOURCE[level]), os.path.join(ROOT, "tb", "reset_power_up.sv")] + netlists + \
        [os.path.join(STDCELL, name) for name in CELLS] + [sequential] + sim_models() + [dump_source]
    roots = [TESTBENCH[level], "reset_power_up", "reset_dump"]
    plusargs = ["+trace"]
    if level == "tmu_pipe":
        with open(stimulus) as stream:
            plusargs += [f"+stimulus={stimulus}", f"+cycles={sum(1 for line in stream if line.strip())}"]
    image = os.path.join(work, "reset.vvp")
    compile_image(roots, sources, image)
    print(f"{level}: compiled in {time.time() - started:.0f} s")
    results = []

    # ALL FLOPS UNKNOWN, SETTLE POINT
    vcd = os.path.join(work, "settle.vcd")
    output, passed = run_image(image, os.path.join(work, "settle.log"), plusargs + ["+settle_only", f"+dump={vcd}"],
                               to_settle=True)
    if not passed:
        fail(f"{level}: the run to the settle point failed, see {os.path.join(work, 'settle.log')}")
    time_ps = int(re.search(r"reset settle at (\d+) ps", output).group(1))
    dump = reset_netlist.Dump(vcd)
    with open(os.path.join(work, "proof.log"), "w") as log:
        proven, unknown = settle(design, dump, time_ps, module_scopes, work, log)
    with open(os.path.join(work, "proof.log")) as stream:
        print("".join(line for line in stream if not line.startswith("  ") or "proven" in line), end="")
    holds, deposits, checks = deposit_lists(design, dump, time_ps, module_scopes, proven, unknown, tb_scope)
    total_unknown = sum(len(names) for names in unknown.values())
    print(f"{level}: {total_unknown} flops unknown at the settle point ({time_ps} ps), "
          f"{len(deposits)} of them proven constant under reset and deposited")
    include_folder = os.path.join(work, "deposit")
    os.makedirs(include_folder, exist_ok=True)
    write_deposits(os.path.join(include_folder, "reset_deposit.svh"), holds, deposits, checks)
    proven_image = os.path.join(work, "reset_proven.vvp")
    compile_image(roots, sources, proven_image, ["-DRESET_DEPOSIT", f"-I{include_folder}"])

    # ALL FLOPS UNKNOWN, WITHOUT AND WITH THE PROVEN VALUES
    output, passed = run_image(image, os.path.join(work, "unknown.log"), plusargs)
    if passed:
        print(f"{level}: all unknown, no value deposited: passes")
    else:
        print(f"{level}: all unknown, no value deposited: fails, which the proof must cover")
        diagnose(design, image, work, plusargs, tb_scope, level, "unknown")
    output, passed = run_image(proven_image, os.path.join(work, "proven.log"), plusargs)
    problem = None if passed else f"see {os.path.join(work, 'proven.log')}"
    problem = problem or compare(reference, trace_of(output), "all unknown with the proven values")
    results.append(("all unknown, proven values deposited", problem))
    if not passed:
        diagnose(design, proven_image, work, plusargs, tb_scope, level, "proven")

    # RANDOM POWER-UP STATES
    states = []
    for seed in range(1, arguments.seeds + 1):
        log = os.path.join(work, f"seed{seed}.log")
        output, passed = run_image(image, log, plusargs + [f"+power_up_seed={seed}"])
        problem = None if passed else f"see {log}"
        problem = problem or compare(reference, trace_of(output), f"seed {seed}")
        results.append((f"seed {seed}", problem))
        states.append(tuple(line for line in output.splitlines() if line.startswith("power-up")))
        if not passed:
            diagnose(design, image, work, plusargs + [f"+power_up_seed={seed}"], tb_scope, level, f"seed{seed}")
    if len(set(states)) != len(states):
        results.append(("power-up states", "two seeds gave the same power-up state, so the comparison shows nothing"))

    failures = [f"{label}: {problem}" for label, problem in results if problem]
    for label, problem in results:
        print(f"{level}: {label}: {'agrees with the RTL run' if problem is None else 'FAILS'}")
    print(f"{level}: {time.time() - started:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rtl", "pipe", "top", "all"],
                        help="rtl: the top's RTL; pipe, top: that netlist against the RTL; all: every run")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--patch", help="a patch to the RTL, applied to a copy")
    parser.add_argument("--pipe-netlist", default=os.path.join(PIPE_FINAL, "6_final.v"))
    parser.add_argument("--top-netlist", default=os.path.join(TOP_FINAL, "6_final.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_sim"))
    parser.add_argument("--seeds", type=int, default=4, help="random power-up states per netlist")
    arguments = parser.parse_args()
    levels = {"rtl": [], "pipe": ["tmu_pipe"], "top": ["tmu"], "all": ["tmu_pipe", "tmu"]}[arguments.level]
    if arguments.seeds < 2:
        fail("at least two seeds are needed")

    work = os.path.join(arguments.work, "rtl")
    os.makedirs(work, exist_ok=True)
    references, stimulus = rtl(arguments, work, levels)
    failures = []
    for level in levels:
        failures += gate(level, arguments, os.path.join(arguments.work, level), references[level], stimulus)
    if failures:
        for failure in failures:
            print(f"RESET FAIL {failure}")
        sys.exit(1)
    print(f"RESET PASS {', '.join(['rtl'] + levels)}")


if __name__ == "__main__":
    main()
