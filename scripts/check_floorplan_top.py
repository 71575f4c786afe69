#!/usr/bin/env python3
"""Usage: python3 scripts/check_floorplan_top.py DATABASE [CONFIG]

DATABASE is an OpenROAD database of tmu from the floorplan on, CONFIG the flow settings
(default flow/tmu/config.mk). Prints a line per rule and exits 1 when one fails or when the
database cannot be read.
"""

import os
import re
import subprocess
import sys
import tempfile

DUMP = r"""
read_db {database}
set block [ord::get_db_block]
proc um {{value}} {{ return [ord::dbu_to_microns $value] }}
set die [$block getDieArea]
puts "FACT die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {{
  set master [[$inst getMaster] getName]
  if {{$master in {{tmu_pipe fakeram7_64x256}}}} {{
    set box [$inst getBBox]
    puts "FACT macro [$inst getName] $master [$inst getOrient] [$inst getPlacementStatus]\
 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }}
}}
foreach bterm [$block getBTerms] {{
  if {{[$bterm getSigType] in {{POWER GROUND}}}} continue
  foreach pin [$bterm getBPins] {{
    foreach box [$pin getBoxes] {{
      puts "FACT pin [$bterm getName] [[$box getTechLayer] getName]\
 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }}
  }}
}}
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
puts "FACT m7_pitch [um [lindex [$grid getGridPatternX 0] 2]]"
"""

WEST = {"req_valid", "req_ready", "req_data", "res_valid", "res_ready", "res_data"}
EAST = {"l1_req_valid", "l1_req_ready", "l1_req_data", "fill_valid", "fill_id", "fill_data"}
SLOTS = {"u_pipe0": ("north", "west", "R0"), "u_pipe1": ("north", "east", "R0"),
         "u_pipe2": ("south", "west", "MX"), "u_pipe3": ("south", "east", "MX")}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGE_UM = 0.5
failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def facts(database):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP.format(database=os.path.abspath(database)))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    found = {"macro": [], "pin": []}
    for line in run.stdout.splitlines():
        if line.startswith("FACT "):
            kind, *words = line.split()[1:]
            if kind in found:
                found[kind].append(words)
            else:
                found[kind] = words
    if run.returncode != 0 or "die" not in found or "m7_pitch" not in found:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        sys.exit(f"FAIL cannot read {database}")
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    database = sys.argv[1]
    flow = settings(sys.argv[2] if len(sys.argv) == 3 else "flow/tmu/config.mk")
    found = facts(database)

    # FLOW SETTINGS
    layers = (flow.get("MIN_ROUTING_LAYER"), flow.get("MAX_ROUTING_LAYER"))
    check(layers[0] in ("M1", "M2") and layers[1] == "M7", f"signal routing on {layers[0]} to {layers[1]}, up to M7 wanted")
    check(float(flow.get("CHANNEL_UM", "inf")) <= 12.0, f"channel setting {flow.get('CHANNEL_UM')} um, 12 at most")

    # DIE
    x0, y0, x1, y1 = map(float, found["die"])
    aspect = (x1 - x0) / (y1 - y0)
    check(abs(aspect - 1.2) <= 0.012, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}, 1.2 wanted")

    # PARTITIONS
    macros = {name: (master, orient, status, *map(float, box))
              for name, master, orient, status, *box in found["macro"]}
    pipes = {name: value for name, value in macros.items() if value[0] == "tmu_pipe"}
    check(sorted(pipes) == sorted(SLOTS), f"partitions {sorted(pipes)}")
    if sorted(pipes) != sorted(SLOTS):
        sys.exit("check_floorplan_top: cannot go on without the four partitions")
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    for name, (row, column, orient) in SLOTS.items():
        _, actual, status, px0, py0, px1, py1 = pipes[name]
        place = ("north" if py0 + py1 > 2 * middle_y else "south", "west" if px0 + px1 < 2 * middle_x else "east")
        check(place + (actual,) == (row, column, orient),
              f"{name} {place[0]}-{place[1]} {actual}, {row}-{column} {orient} wanted")
        check(status in ("FIRM", "LOCKED"), f"{name} fixed ({status})")
    west_edge = max(value[5] for name, value in pipes.items() if SLOTS[name][1] == "west")
    east_edge = min(value[3] for name, value in pipes.items() if SLOTS[name][1] == "east")
    channel = east_edge - west_edge
    check(0.0 < channel <= 12.0, f"channel between the columns {channel:.3f} um, 12 at most")
    spine_bottom = max(value[6] for name, value in pipes.items() if SLOTS[name][0] == "south")
    spine_top = min(value[4] for name, value in pipes.items() if SLOTS[name][0] == "north")
    check(spine_top > spine_bottom, f"spine {spine_top - spine_bottom:.2f} um tall")

    # STAGING SRAMS
    stages = sorted((value for value in macros.values() if value[0] == "fakeram7_64x256"), key=lambda value: value[3])
    check(len(stages) == 2, f"{len(stages)} staging SRAMs, 2 wanted")
    if len(stages) == 2:
        west, east = stages
        check(all(spine_bottom <= value[4] and value[6] <= spine_top for value in stages),
              "staging SRAMs inside the spine")
        check(west[3] > middle_x, "staging SRAMs at the east end of the spine")
        check(abs(west[4] - east[4]) < 0.01 and west[5] <= east[3], "staging SRAMs side by side")
        check((west[1], east[1]) == ("MY", "R0"), f"staging SRAM pins face each other ({west[1]} {east[1]}, MY R0 wanted)")

    # PINS
    pins = {name: (layer, *map(float, box)) for name, layer, *box in found["pin"]}
    above = [name for name, value in pins.items() if LAYERS.index(value[0]) > LAYERS.index("M7")]
    check(not above, f"no pin above M7 {above[:4]}")
    for group, side, on_edge in ((WEST, "west", lambda value: value[1] <= x0 + EDGE_UM),
                                 (EAST, "east", lambda value: value[3] >= x1 - EDGE_UM)):
        members = [name for name in pins if name.split("[")[0] in group]
        astray = [name for name in members if not (on_edge(pins[name]) and pins[name][0] == "M4")]
        check(members and not astray, f"{len(members)} pins on the {side} edge on M4, astray {astray[:4]}")

    pitch = float(found["m7_pitch"][0])
    channel_middle = (west_edge + east_edge) / 2
    for bus, side in (("pt_in", "north"), ("pt_out", "south")):
        bits = [value for name, value in pins.items() if name.startswith(bus + "[")]
        check(len(bits) == 288, f"{len(bits)} {bus} pins, 288 wanted")
        if len(bits) < 2:
            continue
        astray = [value for value in bits if value[0] != "M7" or
                  (value[4] < y1 - EDGE_UM if side == "north" else value[2] > y0 + EDGE_UM)]
        check(not astray, f"{bus} on the {side} edge on M7")
        centres = sorted((value[1] + value[3]) / 2 for value in bits)
        spacing = min(b - a for a, b in zip(centres, centres[1:]))
        spread = centres[-1] - centres[0]
        offset = (centres[0] + centres[-1]) / 2 - channel_middle
        check(spacing >= 2 * pitch - 0.001, f"{bus} pins {spacing:.3f} um apart, twice the M7 pitch at least")
        check(spread <= 48.0, f"{bus} spread over {spread:.1f} um, about 40 wanted")
        check(abs(offset) <= 4.0, f"{bus} centred {offset:+.1f} um off the channel")

    print(f"check_floorplan_top: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
