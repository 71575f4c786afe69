#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COUNTER = os.path.join(ROOT, "scripts", "replay_count.sv")
PARTITIONS = [f"tmu_tb.dut.u_pipe{index}.u_replay_count" for index in range(4)]
KEYS = ["cycles", "gated_cycles", "tag_reads", "tag_writes", "tag_fill_reads", "tag_walk_reads",
        "tag_first_reads", "tag_fresh_reads", "tag_probe_reads", "tag_replay_reads", "tag_replay_dropped",
        "tag_other_reads", "data_reads", "data_writes", "data_first_reads", "data_replay_reads",
        "data_replay_hit_reads", "data_first_unmatched", "data_replay_unmatched", "replay_compares", "replay_hits"]


def fail(message):
    print(f"REPLAY POWER FAIL {message}")
    sys.exit(1)


def run_logged(command, log):
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        done = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        return done.returncode, stream.read()


# INPUTS FROM THE PROJECT
def design():
    with open(os.path.join(ROOT, "design.json")) as stream:
        return json.load(stream)


def macro_powers():
    with open(os.path.join(ROOT, "signoff", "tmu_pipe.limits.toml"), "rb") as stream:
        limits = tomllib.load(stream)
    try:
        powers = limits["power"]["macro_mw"]
        return float(powers["fakeram7_64x28"]), float(powers["fakeram7_128x64"])
    except KeyError as missing:
        fail(f"signoff/tmu_pipe.limits.toml has no power.macro_mw entry {missing}")


def partition_power():
    with open(os.path.join(ROOT, "runs", "signoff.csv")) as stream:
        for row in csv.DictReader(stream):
            if row["name"] == "tmu_pipe" and row["figure"] == "power_mw":
                return float(row["value"])
    fail("runs/signoff.csv has no tmu_pipe power_mw")


# BUILD
def build(out):
    project = design()
    sim = os.path.join(ROOT, "sim")
    sources = sorted(os.path.join("sim", name) for name in os.listdir(sim) if name.endswith(".sv"))
    sources += project["files"] + project["bench"]["files"] + [os.path.relpath(COUNTER, ROOT)]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", project["bench"]["top"],
               "-Mdir", os.path.join(out, "obj"), "-o", "bench"] + sources
    code, output = run_logged(command, os.path.join(out, "build.log"))
    if code != 0:
        print("\n".join([line for line in output.splitlines() if "%Error" in line][:10]))
        fail(f"verilator stopped with {code}, see {os.path.join(out, 'build.log')}")
    return os.path.join(out, "obj", "bench"), project["clocks"][0]["period_ns"]


# RUN AND COUNTS
def run(image, period_ns, case, seed, stall, out):
    log = os.path.join(out, f"run_{case}_seed{seed}.log")
    plusargs = [f"+case={case}", f"+seed={seed}", f"+stall={stall}", f"+period_ns={period_ns}"]
    code, output = run_logged([image] + plusargs, log)
    if code != 0:
        fail(f"bench stopped with {code}, see {log}")
    if "BENCH PASS" not in output or "BENCH FAIL" in output:
        fail(f"bench did not pass, see {log}")

    counts = {}
    for line in output.splitlines():
        if not line.startswith("REPLAY_COUNT "):
            continue
        fields = line.split()
        pairs = [re.fullmatch(r"(\w+)=(\d+)", field) for field in fields[2:]]
        if len(fields) < 2 or not all(pairs):
            fail(f"unreadable count line in {log}: {line}")
        counts[fields[1]] = {pair.group(1): int(pair.group(2)) for pair in pairs}
    for partition in PARTITIONS:
        if partition not in counts:
            fail(f"no counts from {partition}, see {log}")
        missing = [key for key in KEYS if key not in counts[partition]]
        if missing:
            fail(f"{partition} lacks {', '.join(missing)}, see {log}")
        check(partition, counts[partition])
    if len({counts[partition]["cycles"] for partition in PARTITIONS}) != 1:
        fail(f"the partitions counted different numbers of clock cycles, see {log}")
    return [counts[partition] for partition in PARTITIONS]


# Every bank read falls in exactly one class, and every replay read but the one after a hit is compared
# in the next cycle, except at the very end of the run.
def check(partition, count):
    classes = ["tag_fill_reads", "tag_walk_reads", "tag_first_reads", "tag_fresh_reads", "tag_probe_reads",
               "tag_replay_reads", "tag_other_reads"]
    if sum(count[key] for key in classes) != count["tag_reads"]:
        fail(f"{partition}: tag read classes do not add up to {count['tag_reads']}")
    if count["data_first_reads"] + count["data_replay_reads"] != count["data_reads"]:
        fail(f"{partition}: data read classes do not add up to {count['data_reads']}")
    compared = count["tag_replay_reads"] - count["tag_replay_dropped"]
    if abs(compared - 4 * count["replay_compares"]) > 4:
        fail(f"{partition}: {compared} compared replay reads against "
             f"{count['replay_compares']} replay compares")
    if count["cycles"] == 0:
        fail(f"{partition}: no clock cycles counted")


# POWER
# The specification's SRAM powers are at full clock, so each macro is taken to spend its power divided by
# the clock frequency on every access. Sign-off adds them as a constant per macro, and the kit's Liberty
# charges every clock edge alike, so neither sees the reads.
def milliwatts(accesses, cycles, macro_mw):
    return accesses / cycles * macro_mw


# A replay that hits delivers its sample, so only the other replay reads are spent waiting.
def powers(count, tag_mw, data_mw):
    cycles = count["cycles"]
    tag_waiting = count["tag_replay_reads"] - 4 * count["replay_hits"]
    data_waiting = count["data_replay_reads"] - count["data_replay_hit_reads"]
    return {
        "tag_mw": milliwatts(count["tag_reads"] + count["tag_writes"], cycles, tag_mw),
        "data_mw": milliwatts(count["data_reads"] + count["data_writes"], cycles, data_mw),
        "replay_tag_mw": milliwatts(count["tag_replay_reads"], cycles, tag_mw),
        "replay_data_mw": milliwatts(count["data_replay_reads"], cycles, data_mw),
        "waiting_mw": milliwatts(tag_waiting, cycles, tag_mw) + milliwatts(data_waiting, cycles, data_mw),
        "gate_replay_mw": milliwatts(count["data_replay_unmatched"], cycles, data_mw),
        "gate_first_mw": milliwatts(count["data_first_unmatched"], cycles, data_mw),
    }


def show(seed, counts, figures, partition_mw):
    print(f"seed {seed}")
    print("  partition   cycles   gated  tag rd  tag rp data rd data rp unmatch  bank mW  rp mW  wait mW gate mW")
    for index, (count, figure) in enumerate(zip(counts, figures)):
        unmatched = count["data_first_unmatched"] + count["data_replay_unmatched"]
        bank = figure["tag_mw"] + figure["data_mw"]
        replay = figure["replay_tag_mw"] + figure["replay_data_mw"]
        gate = figure["gate_replay_mw"] + figure["gate_first_mw"]
        print(f"  u_pipe{index:<4} {count['cycles']:>7} {count['gated_cycles']:>7} {count['tag_reads']:>7} "
              f"{count['tag_replay_reads']:>7} {count['data_reads']:>7} {count['data_replay_reads']:>7} "
              f"{unmatched:>7} {bank:>8.2f} {replay:>6.2f} {figure['waiting_mw']:>8.2f} {gate:>7.2f}")

    # u_pipe0 gives sign-off's power run its activity
    mean = {key: sum(figure[key] for figure in figures) / len(figures) for key in figures[0]}
    for label, figure in (("u_pipe0", figures[0]), ("mean of the four partitions", mean)):
        replay = figure["replay_tag_mw"] + figure["replay_data_mw"]
        gate = figure["gate_replay_mw"] + figure["gate_first_mw"]
        print(f"  {label}, against {partition_mw:.1f} mW of workload power:")
        print(f"    bank accesses    {figure['tag_mw'] + figure['data_mw']:6.2f} mW "
              f"(tag {figure['tag_mw']:.2f}, data {figure['data_mw']:.2f})")
        print(f"    replay reads     {replay:6.2f} mW, {100 * replay / partition_mw:.1f}% "
              f"(tag {figure['replay_tag_mw']:.2f}, data {figure['replay_data_mw']:.2f})")
        waiting = figure["waiting_mw"]
        print(f"    spent waiting    {waiting:6.2f} mW, {100 * waiting / partition_mw:.1f}%")
        print(f"    per-bank enable  {gate:6.2f} mW saved, {100 * gate / partition_mw:.1f}% "
              f"(in replays {figure['gate_replay_mw']:.2f}, in first compares {figure['gate_first_mw']:.2f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "replay_power"))
    parser.add_argument("--case", default="workload")
    parser.add_argument("--stall", type=int, default=0)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    tag_mw, data_mw = macro_powers()
    partition_mw = partition_power()
    print(f"SRAM power at full clock: {tag_mw} mW per 64x28, {data_mw} mW per 128x64; "
          f"partition workload power {partition_mw:.1f} mW")

    image, period_ns = build(out)
    for seed in arguments.seeds:
        counts = run(image, period_ns, arguments.case, seed, arguments.stall, out)
        show(seed, counts, [powers(count, tag_mw, data_mw) for count in counts], partition_mw)
    print("REPLAY POWER DONE")


if __name__ == "__main__":
    main()
