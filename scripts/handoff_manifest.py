#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import subprocess
import sys

# PRODUCTS
# Every file of a level's hand-off, by pattern, with what it was made from and how. A product that is
# missing or empty, or a file that no pattern names, fails the manifest.
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def products(level):
    rows = [
        (f"{level}.gds", ["db:6_final.gds"], "copy of the final GDS"),
        (f"{level}.odb", ["db:6_final.odb"], "copy of the final database"),
        (f"{level}.v", ["db:6_final.v"], "copy of the final netlist, physical-only cells left out"),
    ]
    if level == "tmu_pipe":
        rows.append((f"{level}.lef", [f"db:{level}.lef"], "copy of the abstract written by make pipe-views"))
    else:
        rows.append((f"{level}.lef", ["db:6_final.odb"], "write_abstract_lef -bloat_occupied_layers"))
    for corner in CORNERS:
        rows.append((f"{level}_{corner}.spef", ["db:6_final.odb"],
                     "extract_parasitics with the kit's one rule set, the same file at every corner"))
        if level == "tmu_pipe":
            rows.append((f"{level}_{corner}.lib", [f"db:{level}_{corner}.lib"],
                         "copy of the timing model written by make pipe-views"))
        else:
            rows.append((f"{level}_{corner}.lib", ["db:6_final.odb", f"{level}_{corner}.spef",
                                                     f"../tmu_pipe/tmu_pipe_{corner}.lib"],
                         f"write_timing_model, {corner} corner alone, no driving cell, source latency 0"))
            rows.append((f"clock_arrival_{corner}.txt", ["db:6_final.odb", f"{level}_{corner}.spef"],
                         "clock arrival at the top's registers, from an ideal and a driven clk"))
    for mode in MODES:
        rows.append((f"{level}_{mode}.sdc", ["db:6_final.odb", f"{level}_slow.spef", f"{level}_fast.spef"],
                     f"write_sdc after constraints/{level}_{mode}.sdc, slow and fast corners loaded"))
    rows += [
        ("constraints/*.sdc", [], "constraints as kept in the repository"),
        ("cells/cell_list.tcl", [], "the script that derives the approved cell list"),
        ("cells/*.txt", [], "cell lists from the installed kit"),
        ("cells/cell_list.rpt", [], "cell list counts by withdrawal rule"),
        ("logs/*.log", [], "session log"),
    ]
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *arguments):
    return subprocess.run(["git", "-C", root, *arguments], check=True, capture_output=True,
                          text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("database", help="folder of the final database")
    parser.add_argument("out", help="the level's hand-off folder")
    arguments = parser.parse_args()

    root = git(os.getcwd(), "rev-parse", "--show-toplevel")
    database = os.path.abspath(arguments.database)
    rows = products(arguments.level)
    problems = []

    files = []
    for folder, _, names in os.walk(arguments.out):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), arguments.out)
            if path != "manifest.json":
                files.append(path)

    sources = {}
    entries = []
    for path in sorted(files):
        row = next((row for row in rows if fnmatch.fnmatch(path, row[0])), None)
        if row is None:
            problems.append(f"{path}: not a hand-off product")
            continue
        full = os.path.join(arguments.out, path)
        if os.path.getsize(full) == 0 and not path.startswith("logs/"):
            problems.append(f"{path}: empty")
        origin = []
        for source in row[1]:
            if source.startswith("db:"):
                source_path = os.path.join(database, source[3:])
                if source_path not in sources:
                    sources[source_path] = sha256(source_path)
                origin.append(os.path.relpath(source_path, root))
            else:
                origin.append(source)
        entries.append({"file": path, "sha256": sha256(full), "bytes": os.path.getsize(full),
                        "from": origin, "made_by": row[2]})

    for pattern, _, _ in rows:
        if "*" not in pattern and pattern not in files:
            problems.append(f"{pattern}: missing")

    status = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True, capture_output=True,
                            text=True).stdout.rstrip("\n")
    manifest = {
        "level": arguments.level,
        "database": os.path.relpath(database, root),
        "database_files": {os.path.relpath(path, root): digest for path, digest in sorted(sources.items())},
        "git_commit": git(root, "rev-parse", "HEAD"),
        "git_dirty": bool(status),
        "git_changes": status.splitlines(),
        "openroad": subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip(),
        "flow_home": os.environ.get("FLOW_HOME", ""),
        "files": entries,
    }
    with open(os.path.join(arguments.out, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")

    print(f"handoff {arguments.level}: {len(entries)} files from {manifest['database']}, "
          f"commit {manifest['git_commit'][:12]}{' (dirty tree)' if status else ''}")
    for problem in problems:
        print(f"handoff {arguments.level}: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
