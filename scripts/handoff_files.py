#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

SOURCES = ".sources.tsv"
MANIFEST = "manifest.tsv"
SUMS = "SHA256SUMS"
RESULTS = re.compile(r"^(.*results/[^/]+/[^/]+/)[^/]+(/[^/]+)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    return os.path.relpath(os.path.realpath(path), os.path.realpath(os.getcwd())) \
        if os.path.isabs(path) else os.path.normpath(path)


# SIGN-OFF RECORD
# report.json keeps the sha256 of every file that sign-off read. A file of
# another flow variant stands for the one sign-off read under the same level
# and name, so the hand-off can be taken from a copy of the results.
class Record:
    def __init__(self, path):
        self.path = path
        report = json.loads(Path(path).read_text())
        self.top = report.get("top")
        self.verdict = report.get("verdict", "?")
        self.version = report.get("version", "?")
        self.inputs = report.get("inputs") or {}
        if not self.inputs:
            raise ValueError(f"{path} lists no inputs")

    def lookup(self, source):
        key = relative(source)
        if key in self.inputs:
            return key, self.inputs[key]
        match = RESULTS.match(key)
        if match:
            for other, digest in self.inputs.items():
                found = RESULTS.match(other)
                if found and found.groups() == match.groups():
                    return other, digest
        return None, None


def mode_sdcs(toml_path):
    config = tomllib.loads(Path(toml_path).read_text())
    variables = config.get("vars", {})
    modes = []
    for mode in config.get("mode", []):
        files = []
        for name in mode.get("sdc", []):
            for key, value in variables.items():
                name = name.replace(f"${key}", str(value))
            files.append(name)
        modes.append((mode["name"], files))
    return modes


def collect(args):
    level = args.level
    out = Path(args.dir)
    failures = []

    wanted = [entry.split("=", 1) for entry in args.file]
    if args.toml:
        if not Path(args.toml).is_file():
            failures.append(f"missing {args.toml}")
        else:
            modes = mode_sdcs(args.toml)
            if not modes:
                failures.append(f"{args.toml} lists no [[mode]]")
            for mode, files in modes:
                if not files:
                    failures.append(f"mode {mode} in {args.toml} lists no SDC")
                wanted.append([f"{level}.{mode}.sdc", "+".join(files)])

    missing = [path for _, sources in wanted for path in sources.split("+") if not Path(path).is_file()]
    missing += [path for path in args.check + args.need + args.report if not Path(path).is_file()]
    for path in dict.fromkeys(missing):
        failures.append(f"missing {path}")
    if failures:
        for failure in failures:
            print(f"FAIL hand-off {level}: {failure}")
        return 1

    records = []
    for path in args.report:
        try:
            records.append(Record(path))
        except (ValueError, json.JSONDecodeError) as error:
            print(f"FAIL hand-off {level}: {path} cannot be read: {error}")
            return 1

    # Files that sign-off wrote, files that it read, and the databases behind
    # the views, each against the record of every run that read it
    signoff_dirs = [os.path.realpath(Path(record.path).parent) for record in records]
    rows = []
    for name, sources in wanted + [["", path] for path in args.check]:
        statuses = []
        for source in sources.split("+"):
            if any(os.path.realpath(source).startswith(folder + os.sep) for folder in signoff_dirs):
                statuses.append("written by sign-off")
                continue
            digest = sha256(source)
            seen = []
            listed = False
            for record in records:
                key, recorded = record.lookup(source)
                if key is None:
                    continue
                listed = True
                if recorded != digest:
                    if name in args.unsigned:
                        seen.append(f"differs from {key} in {record.path}, allowed")
                        continue
                    failures.append(f"{source} (sha256 {digest[:12]}) is not the {key} that "
                                    f"{record.path} read (sha256 {recorded[:12]})")
                else:
                    seen.append(f"read by sign-off in {record.path}")
            if not listed:
                failures.append(f"{source} was read by none of the sign-off runs {' '.join(args.report)}")
            statuses += seen
        rows.append((name, sources, "; ".join(dict.fromkeys(statuses))))
    if failures:
        for failure in failures:
            print(f"FAIL hand-off {level}: {failure}")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    with open(out / SOURCES, "w") as table:
        for record in records:
            table.write(f"#\tsign-off\t{record.path}\t{record.top}\t{record.verdict}\tsignoff {record.version}\n")
        for name, sources, status in rows:
            if not name:
                table.write(f"#\tinput\t{sources}\t{sha256(sources)}\t{status}\n")
                continue
            with open(out / name, "wb") as target:
                for source in sources.split("+"):
                    with open(source, "rb") as stream:
                        shutil.copyfileobj(stream, target, 1 << 20)
            table.write(f"{name}\t{sources}\t{status}\n")
    print(f"hand-off {level}: {len(wanted)} files collected into {out}")
    return 0


# MANIFEST
def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if commit.returncode or status.returncode:
        raise RuntimeError("git cannot tell the commit: " + (commit.stderr or status.stderr).strip())
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    return commit.stdout.strip(), changed


def manifest(args):
    level = args.level
    out = Path(args.dir)
    try:
        commit, changed = git_state()
    except (OSError, RuntimeError) as error:
        print(f"FAIL hand-off {level}: {error}")
        return 1
    sources = {}
    header = []
    for line in (out / SOURCES).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "#":
            header.append(fields[1:])
        else:
            sources[fields[0]] = fields[1:]
    for name, label in (entry.split("=", 1) for entry in args.made):
        sources[name] = [label, "made by the hand-off"]

    files = sorted(path.name for path in out.iterdir()
                   if path.is_file() and path.name not in (SOURCES, MANIFEST, SUMS))
    unknown = [name for name in files if name not in sources]
    absent = [name for name in sources if name not in files]
    if unknown or absent:
        print(f"FAIL hand-off {level}: files without a source: {' '.join(unknown) or 'none'}; "
              f"expected and absent: {' '.join(absent) or 'none'}")
        return 1

    digests = {name: sha256(out / name) for name in files}
    dirty = f"dirty, {len(changed)} changed or untracked files" if changed else "clean"
    lines = [f"# {level} hand-off", f"# commit\t{commit}\t{dirty}"]
    lines += [f"# changed\t{line}" for line in changed]
    lines += ["# " + "\t".join(fields) for fields in header]
    lines.append("file\tbytes\tsha256\tsource\tsign-off")
    for name in files:
        source, status = sources[name]
        lines.append(f"{name}\t{(out / name).stat().st_size}\t{digests[name]}\t{source}\t{status}")
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    (out / SUMS).write_text("".join(f"{digests[name]}  {name}\n" for name in files))
    (out / SOURCES).unlink()
    print(f"hand-off {level}: {len(files)} files, commit {commit[:12]} ({dirty}), manifest {out / MANIFEST}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect", help="check the inputs and copy them into the hand-off folder")
    gather.add_argument("--level", required=True)
    gather.add_argument("--dir", required=True)
    gather.add_argument("--toml", help="sign-off configuration, whose [[mode]] SDCs are delivered")
    gather.add_argument("--file", nargs="*", default=[], metavar="NAME=SOURCE")
    gather.add_argument("--check", nargs="*", default=[], help="inputs that sign-off must have read")
    gather.add_argument("--need", nargs="*", default=[], help="inputs that must exist")
    gather.add_argument("--report", nargs="+", required=True, help="report.json of each sign-off run")
    gather.add_argument("--unsigned", nargs="*", default=[], help="file names allowed to differ from sign-off")
    record = commands.add_parser("manifest", help="write the manifest of a collected folder")
    record.add_argument("--level", required=True)
    record.add_argument("--dir", required=True)
    record.add_argument("--made", nargs="*", default=[], metavar="NAME=HOW")
    args = parser.parse_args()
    return collect(args) if args.command == "collect" else manifest(args)


if __name__ == "__main__":
    sys.exit(main())
