#!/usr/bin/env python3
import argparse
import fcntl
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# STAGES
# Each stage names the stage before it, the sections of the block's config.mk
# that it reads, and the results, logs and reports that it owns.
STAGES = {
    "synth": (None, ["", "SYNTHESIS"], r"^(1_|synth_|clock_period|mem)"),
    "floorplan": ("synth", ["FLOORPLAN"], r"^2_"),
    "place_gp": ("floorplan", ["PLACEMENT"], r"^3_[123]_"),
    "place": ("place_gp", [], r"^3_([4-9]_|place)"),
    "cts": ("place", ["CLOCK TREE"], r"^4_"),
    "route": ("cts", ["ROUTING"], r"^(5_|route\.guide|updated_clks)"),
    "final": ("route", ["FINISH"], r"^6_"),
    "abstract": ("final", ["ABSTRACT"], r"^{design}(\.lef|_\w+\.lib)$"),
}
ORDER = list(STAGES)
KEY_OUTPUT = {
    "synth": "1_synth.odb",
    "floorplan": "2_floorplan.odb",
    "place_gp": "3_3_place_gp.odb",
    "place": "3_place.odb",
    "cts": "4_cts.odb",
    "route": "5_route.odb",
    "final": "6_final.gds",
    "abstract": "{design}.lef",
}
SECTION = re.compile(r"^#\s+([A-Z][A-Z ]+[A-Z])\s*$")
ASSIGNMENT = re.compile(r"^\s*(?:export\s+|override\s+)*([A-Z][A-Z0-9_]*)\s*[:+?]?=")


def read_sections(config):
    sections = {"": []}
    name = ""
    for line in config.read_text().splitlines():
        match = SECTION.match(line)
        if match:
            name = match.group(1)
            sections.setdefault(name, [])
            continue
        line = line.rstrip()
        if line and not line.lstrip().startswith("#"):
            sections[name].append(line)
    return sections


def query(make, names):
    # ORFS prints each variable as "NAME: value" and nothing else with -s.
    command = make + ["-s"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# Paths count from the checkout, so that another checkout of the same
# commit finds its stages up to date.
def relative(text, root):
    return text.replace(str(root), ".")


def describe(value, root):
    words = []
    for word in value.split():
        path = Path(word)
        if path.is_file():
            words.append(f"{path.name}:{file_digest(path)}")
        else:
            words.append(relative(word, root))
    return " ".join(words)


# A script named in a session's make arguments (RUN_SCRIPT=...) counts by
# its content, and so does each script beside it that it sources by
# [file join [file dirname [info script]] NAME].
SIBLING = re.compile(r"\[file join \[file dirname \[info script\]\] ([\w.]+)\]")


def run_scripts(run):
    found = []
    for word in shlex.split(run):
        _, equals, value = word.partition("=")
        path = Path(value)
        if not equals or not path.is_file():
            continue
        pending = [path]
        while pending:
            script = pending.pop()
            if script in found:
                continue
            found.append(script)
            if script.suffix == ".tcl":
                for name in SIBLING.findall(script.read_text()):
                    sibling = script.parent / name
                    if sibling.is_file():
                        pending.append(sibling)
    return found


def owned(stage, folders, design):
    pattern = re.compile(STAGES[stage][2].format(design=design))
    files = [path for folder in folders if folder.is_dir()
             for path in folder.iterdir() if path.is_file() and pattern.match(path.name)]
    return files


# Shift the stage's files to the present, keeping their order, so that the
# date checks of ORFS see them as newer than a freshly laid checkout.
def touch_in_order(files):
    start = time.time_ns()
    for i, path in enumerate(sorted(files, key=lambda p: p.stat().st_mtime_ns)):
        stamp = start + i * 1_000_000
        os.utime(path, ns=(stamp, stamp))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=ORDER)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--run", required=True, action="append",
                        help="make arguments of one session, repeated for more")
    parser.add_argument("--force", action="store_true")
    parser.add_argument("make", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    make = [word for word in args.make if word != "--"]

    sections = read_sections(args.config)
    previous, section_names, _ = STAGES[args.stage]
    names = sorted({ASSIGNMENT.match(line).group(1)
                    for section in section_names for line in sections.get(section, [])
                    if ASSIGNMENT.match(line)})
    folders = ["RESULTS_DIR", "LOG_DIR", "REPORTS_DIR", "OBJECTS_DIR", "DESIGN_NAME"]
    values = query(make, names + folders)
    results = Path(values["RESULTS_DIR"])
    design = values["DESIGN_NAME"]
    stage_folders = [results, Path(values["LOG_DIR"]), Path(values["REPORTS_DIR"])]

    # Two sessions on one block would overwrite each other's results.
    results.mkdir(parents=True, exist_ok=True)
    lock = open(results / "stage.lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    # HASH OF THE INPUTS
    digest = hashlib.sha256()
    if previous:
        previous_hash = results / f"{previous}.hash"
        if not previous_hash.is_file():
            sys.exit(f"stage {args.stage}: stage {previous} has no recorded inputs")
        digest.update(previous_hash.read_bytes())
    else:
        for tool in (["yosys", "-V"], ["openroad", "-version"]):
            digest.update(subprocess.run(tool, capture_output=True, text=True).stdout.encode())
    root = Path.cwd().resolve()
    digest.update(relative(repr(args.run), root).encode())
    for run in args.run:
        for script in run_scripts(run):
            digest.update(f"{relative(str(script), root)}:{file_digest(script)}\n".encode())
    for section in section_names:
        digest.update("\n".join(sections.get(section, [])).encode())
    for name in names:
        digest.update(f"{name}={describe(values.get(name, ''), root)}\n".encode())
    stage_hash = digest.hexdigest() + "\n"

    hash_file = results / f"{args.stage}.hash"
    key_output = results / KEY_OUTPUT[args.stage].format(design=design)
    if (not args.force and hash_file.is_file() and hash_file.read_text() == stage_hash
            and key_output.is_file()):
        files = owned(args.stage, stage_folders, design)
        if args.stage == "synth":
            files += [p for p in Path(values["OBJECTS_DIR"]).rglob("*") if p.is_file()]
        touch_in_order(files)
        print(f"stage {args.stage}: inputs unchanged, results kept")
        return

    # RUN THE STAGE
    for stage in ORDER[ORDER.index(args.stage):]:
        for path in owned(stage, stage_folders, design):
            path.unlink(missing_ok=True)
        (results / f"{stage}.hash").unlink(missing_ok=True)
    for run in args.run:
        print(f"stage {args.stage}: running {run}", flush=True)
        status = subprocess.run(make + shlex.split(run)).returncode
        if status != 0:
            sys.exit(status)
    hash_file.write_text(stage_hash)


if __name__ == "__main__":
    main()
