#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

# The specification's limits, insertion and skew in ps, stated at SS
TREE_LIMITS = {
    "flat": {"trc_clk": (595.0, 100.0), "src_clk": (350.0, 80.0)},
    "port": {"src_clk": (350.0, 80.0)},
}
GRAY_LIMIT = 700.0

# The specification's source input delay and src_ready output delay by
# check, ps, counted from the mean src_clkN arrival at the registers
SOURCE_DELAY = {"setup": 375.0, "hold": 0.0}
SOURCE_CLASSES = ("valid", "data", "ready")

# Registers that may launch each bus. Synthesis merges a Gray bit with the
# counter or pointer bit that holds the same value, so those count too.
LAUNCH = {
    "ts_gray": ["u_timestamp.*", "ts_gray[[]*"],
    "write_gray": ["*u_fifo.write_*"],
    "read_gray": ["*u_fifo.read_*"],
}


class Broken(Exception):
    pass


def lines(directory, name):
    path = os.path.join(directory, name)
    if not os.path.exists(path):
        raise Broken(f"{path} is missing, see {directory}.log")
    with open(path) as handle:
        text = [line.split() for line in handle.read().splitlines() if line.strip()]
    if not text or text[-1] != ["complete"]:
        raise Broken(f"{path} is incomplete, see {directory}.log")
    return text[:-1]


def session(directory):
    record = {"instances": []}
    for words in lines(directory, "session.txt"):
        if words[0] in ("level", "mode", "corner", "spef", "port_spef"):
            record[words[0]] = words[1]
        elif words[0] == "exceptions":
            record["instances"].append(words[1])
    return record


def parasitics_missing(record):
    return record.get("spef") == "none" or record.get("port_spef") == "none"


def number(text):
    return None if text == "none" else float(text)


def show(value):
    return "none" if value is None else f"{value:.1f}"


# SOURCE BUDGETS
def bit_order(pin):
    found = re.search(r"\[(\d+)\]$", pin)
    return int(found.group(1)) if found else -1


def source_budgets(directory, record, label):
    references = {}
    figures = {}
    missing = []
    for words in lines(directory, "source_budgets.txt"):
        kind = words[0]
        if kind == "reference" and len(words) == 6:
            references[words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
        elif kind == "reference" and words[3:] == ["none"]:
            references[words[1]] = (words[2], None, None, "none")
        elif kind == "budget" and len(words) == 14:
            instance, group, pin, check, role, launch, capture = words[1:8]
            entry = {"role": role, "launch": launch, "capture": capture, "delay": number(words[8]),
                     "latency": number(words[9]), "arrival": float(words[10]), "required": float(words[11]),
                     "slack": float(words[12]), "register": words[13]}
            figures.setdefault((instance, group, pin), {})[check] = entry
        elif kind == "unconstrained" and len(words) == 5:
            figures.setdefault((words[1], words[2], words[3]), {})[words[4]] = None
        elif kind == "missing" and len(words) == 4:
            missing.append((words[1], words[2], words[3]))
        else:
            raise Broken(f"{directory}/source_budgets.txt: unread line {' '.join(words)}")

    instances = record["instances"]
    if not instances:
        raise Broken(f"{directory}/session.txt names no partition instance")
    problems = []
    for instance, group, pin in missing:
        problems.append(f"{instance} {group} pin {pin} missing")
    strangers = sorted({key[0] for key in figures} - set(instances))
    if strangers:
        raise Broken(f"{directory}/source_budgets.txt: {' '.join(strangers)} not among the session's instances")

    rows = []
    ports = []
    widths = {}
    for instance in instances:
        clock, late, early, reference = references.get(instance, (None, None, None, "none"))
        if late is None:
            problems.append(f"{instance} has no reference register")
        elif not reference.startswith(instance + "/"):
            problems.append(f"{instance} reference {reference} lies outside the partition")
        worst = {}
        for group in SOURCE_CLASSES:
            pins = sorted((pin for owner, kind, pin in figures if (owner, kind) == (instance, group)), key=bit_order)
            if group == "data":
                widths[instance] = len(pins)
            if not pins and not any((owner, kind) == (instance, group) for owner, kind, _ in missing):
                problems.append(f"{instance} has no {group} pin")
            for pin in pins:
                for check in SOURCE_DELAY:
                    entry = figures[(instance, group, pin)].get(check, "absent")
                    reference_latency = late if check == "setup" else early
                    if entry == "absent":
                        problems.append(f"{pin} has no {check} figure")
                        continue
                    if entry is None:
                        problems.append(f"{pin} {check} unconstrained")
                        rows.append((label, instance, group, pin, check, None, reference_latency, "unconstrained"))
                        continue
                    expected_role = ("output_" if group == "ready" else "") + check
                    notes = []
                    if entry["role"] != expected_role:
                        notes.append(f"checked as {entry['role']}")
                    if entry["launch"] != clock or entry["capture"] != clock:
                        notes.append(f"clocked {entry['launch']} to {entry['capture']}")
                    if entry["delay"] is None or abs(entry["delay"] - SOURCE_DELAY[check]) > 0.1:
                        notes.append(f"delay {show(entry['delay'])} ps against {SOURCE_DELAY[check]:.0f}")
                    if not entry["register"].startswith(instance + "/"):
                        notes.append("register outside the partition")
                    if entry["slack"] < 0:
                        notes.append("fails")
                    for note in notes:
                        problems.append(f"{pin} {check} {note}")
                    rows.append((label, instance, group, pin, check, entry, reference_latency, ", ".join(notes)))
                    key = (group, check)
                    if key not in worst or entry["slack"] < worst[key][0]:
                        worst[key] = (entry["slack"], pin)
        ports.append((instance, late, early, worst))
    if len(set(widths.values())) > 1:
        problems.append("src_data widths differ: " + ", ".join(f"{instance} {width}" for instance, width in widths.items()))
    return ports, rows, problems


def show_source_budgets(ports):
    print(f"  {'':9} source budgets from the partitions' registers, worst slack setup/hold ps:")
    for instance, late, early, worst in ports:
        parts = []
        for group in SOURCE_CLASSES:
            setup = worst.get((group, "setup"), (None, ""))[0]
            hold = worst.get((group, "hold"), (None, ""))[0]
            parts.append(f"{group} {show(setup):>6}/{show(hold):>6}")
        port_setup = min((entry for key, entry in worst.items() if key[1] == "setup"), default=(None, "none"))
        port_hold = min((entry for key, entry in worst.items() if key[1] == "hold"), default=(None, "none"))
        print(f"  {'':9} {instance:8} {'  '.join(parts)}  worst {show(port_setup[0])} ({port_setup[1]})"
              f"/{show(port_hold[0])} ({port_hold[1]})  reference {show(late)}/{show(early)} ps")


def write_table(path, rows):
    def signed(value):
        return "none" if value is None else f"{0.0 if value == 0 else value:.1f}"

    order = {group: index for index, group in enumerate(SOURCE_CLASSES)}
    checks = list(SOURCE_DELAY)
    rows = sorted(rows, key=lambda row: (row[0], row[1], order[row[2]], bit_order(row[3]), checks.index(row[4])))
    with open(path, "w") as handle:
        handle.write("Source budgets of the flat timing sessions, written by scripts/flat_summary.py. Times in ps. "
                     "Delay is the input or output delay from the reference register's clock arrival (reference), "
                     "clock the clock arrival at the partition's own register.\n")
        handle.write(f"{'mode':5} {'corner':6} {'port':8} {'class':5} {'pin':16} {'check':5} {'delay':>6} "
                     f"{'reference':>9} {'clock':>6} {'arrival':>8} {'required':>8} {'slack':>7}  register  note\n")
        for label, instance, group, pin, check, entry, reference, note in rows:
            mode, corner = label.split()
            if entry is None:
                values = ["none", signed(reference)] + ["none"] * 4
                register = "none"
            else:
                values = [signed(entry["delay"]), signed(reference)] + \
                         [signed(entry[key]) for key in ("latency", "arrival", "required", "slack")]
                register = entry["register"]
            handle.write(f"{mode:5} {corner:6} {instance:8} {group:5} {pin:16} {check:5} {values[0]:>6} {values[1]:>9} "
                         f"{values[2]:>6} {values[3]:>8} {values[4]:>8} {values[5]:>7}  {register}  {note}\n".rstrip() + "\n")


# ELECTRICAL
# report_check_types writes a section only for a kind that has violators,
# and an empty file when no pin has one. The session writes the report just
# before it closes timing.txt, so a complete timing.txt vouches for it. The
# capacitance section closes every row with a blank line.
ELECTRICAL = {
    "max slew": ("slew", "Slew", "ps"),
    "max capacitance": ("capacitance", "Cap", "fF"),
    "max fanout": ("fanout", "Fanout", ""),
}
ELECTRICAL_KINDS = [kind for kind, _, _ in ELECTRICAL.values()]
ELECTRICAL_UNITS = {kind: unit for kind, _, unit in ELECTRICAL.values()}
FIGURE = r"(-?\d+(?:\.\d+)?)"
VIOLATOR = re.compile(rf"(\S+) +{FIGURE} +{FIGURE}(?: +{FIGURE})? +\(VIOLATED\)")


def electrical(directory):
    path = os.path.join(directory, "electrical.rpt")
    if not os.path.exists(path):
        raise Broken(f"{path} is missing, see {directory}.log")
    with open(path) as handle:
        text = handle.read().splitlines()
    found = {}
    kind = column = None
    state = "start"
    for index, line in enumerate(text, 1):
        where = f"{path} line {index}"
        unread = Broken(f"{where}: unread line {line.strip() or '(blank)'}")
        if state in ("start", "closed") and line in ELECTRICAL:
            kind, column, _ = ELECTRICAL[line]
            if kind in found:
                raise Broken(f"{where}: a second {line} section")
            found[kind] = []
            state = "title"
        elif state == "title":
            if line.strip():
                raise unread
            state = "heading"
        elif state == "heading":
            if line.split() != ["Pin", "Limit", column, "Slack"]:
                raise unread
            state = "rule"
        elif state == "rule":
            if not line or set(line) != {"-"}:
                raise unread
            state = "rows"
        elif state == "rows" and not line.strip():
            if not found[kind]:
                raise Broken(f"{where}: the {kind} section lists no pin")
            state = "closed"
        elif state == "rows" or (state == "closed" and kind == "capacitance"):
            match = VIOLATOR.fullmatch(line.strip())
            if not match:
                raise unread
            pin, limit, value = match.group(1), float(match.group(2)), float(match.group(3))
            slack = match.group(4)
            if (slack is None and value <= limit) or (slack is not None and abs(limit - value - float(slack)) > 0.02):
                raise Broken(f"{where}: {pin} is listed as over its limit {limit} at {value}")
            found[kind].append((pin, limit, value))
            state = "rows"
        else:
            raise unread
    if state not in ("start", "closed"):
        raise Broken(f"{path} ends inside its {kind} section")
    return found


# Only names tell where a pin lies: the partitions' port buffers (inputN,
# outputN) and the buffers that the top's repair puts beside a partition pin
# (partition_input_N). A pin on a net to a partition pin carries no such name.
def boundary(pin, level):
    found = re.match(r"(u_port\d+)/(?:input|output)\d+/", pin)
    if found:
        return f"{found.group(1)} port buffer"
    if re.match(r"partition_input_\d+/", pin):
        return "buffer at a partition pin"
    if level == "port" and re.match(r"(?:input|output)\d+/", pin):
        return "port buffer"
    return None


def amount(kind, value):
    return f"{value:.0f}" if kind == "fanout" else f"{value:.1f} {ELECTRICAL_UNITS[kind]}"


def show_electrical(violations, level):
    listed = [(kind, entry) for kind in ELECTRICAL_KINDS
              for entry in sorted(violations.get(kind, []), key=lambda entry: entry[1] - entry[2])]
    marked = sum(1 for _, (pin, _, _) in listed if boundary(pin, level))
    parts = ", ".join(f"{kind} {len(violations.get(kind, []))}" for kind in ELECTRICAL_KINDS)
    text = f"  {'':9} slew, capacitance and fanout violations {len(listed)}: {parts}"
    if listed:
        text += f"; {marked} at a partition boundary by name" if level == "flat" else f"; {marked} at a port buffer"
    print(text)
    for kind, (pin, limit, value) in listed[:20]:
        mark = boundary(pin, level)
        print(f"  {'':9} {kind} {amount(kind, value)} against {amount(kind, limit)} at {pin}"
              + (f" ({mark})" if mark else ""))
    if len(listed) > 20:
        print(f"  {'':9} and {len(listed) - 20} more")
    return len(listed)


# SLACK
def endpoint_classes(entries):
    counts = Counter(f"{start} to {end}" for _, start, end, _, _ in entries)
    return ", ".join(f"{kind} {count}" for kind, count in counts.most_common())


def timing(directories, name, table=None):
    failures = []
    passing = []
    violation_counts = []
    rows = []
    worst_setup = worst_hold = None
    for directory in directories:
        record = session(directory)
        label = f"{record['mode']} {record['corner']}"
        figures = {}
        pins = []
        failing = {"setup": [], "hold": []}
        for words in lines(directory, "timing.txt"):
            if words[0] in ("setup", "hold"):
                figures[(words[0], words[1])] = words[2]
            elif words[0] == "pins" and len(words) == 4:
                pins.append((words[1], words[2], number(words[3])))
            elif words[0] == "pins" and words[2] == "none":
                pins.append((words[1], "none", None))
            elif words[0] == "failing" and len(words) == 7 and words[1] in failing:
                failing[words[1]].append((float(words[2]), words[3], words[4], words[5], words[6]))
            else:
                raise Broken(f"{directory}/timing.txt: unread line {' '.join(words)}")
        try:
            setup = number(figures[("setup", "wns")])
            hold = number(figures[("hold", "wns")])
            for check, entries in failing.items():
                if len(entries) != int(figures[(check, "endpoints")]):
                    raise Broken(f"{directory}/timing.txt lists {len(entries)} failing {check} endpoints "
                                 f"against the timer's {figures[(check, 'endpoints')]}")
        except KeyError as missing:
            raise Broken(f"{directory}/timing.txt has no {missing}")
        bad = [figure for figure in (setup, hold) if figure is not None and figure < 0]
        verdict = "fails" if bad else "meets"
        if bad:
            failures.append(f"{label} slack")
        if parasitics_missing(record):
            verdict += ", no parasitics"
            failures.append(f"{label} without parasitics")
        print(f"  {label:9} setup {show(setup):>7} ps (TNS {figures[('setup', 'tns')]}, "
              f"{figures[('setup', 'endpoints')]} endpoints)  hold {show(hold):>7} ps "
              f"(TNS {figures[('hold', 'tns')]}, {figures[('hold', 'endpoints')]} endpoints)  {verdict}")
        by_group = {}
        for group, check, slack in pins:
            by_group.setdefault(group, {})[check] = slack
        text = "  ".join(f"{group} {show(checks.get('setup'))}/{show(checks.get('hold'))}"
                         for group, checks in by_group.items())
        where = "at partition pins" if record["level"] == "flat" else "at ports"
        print(f"  {'':9} {where}, setup/hold ps: {text}")
        for group, checks in by_group.items():
            if any(slack is not None and slack < 0 for slack in checks.values()):
                failures.append(f"{label} {group} pins")

        count = sum(len(entries) for entries in failing.values())
        passing.append((label, count))
        parts = [f"{check} {len(entries)}" + (f" ({endpoint_classes(entries)})" if entries else "")
                 for check, entries in failing.items()]
        print(f"  {'':9} failing endpoints {count}: {', '.join(parts)}; "
              f"{'every endpoint passes' if count == 0 else 'not every endpoint passes'}")

        if record["level"] == "flat" and record["mode"] == "func":
            ports, found, problems = source_budgets(directory, record, label)
            rows += found
            show_source_budgets(ports)
            for problem in problems[:20]:
                print(f"  {'':9} {problem}")
            if len(problems) > 20:
                print(f"  {'':9} and {len(problems) - 20} more")
            if problems:
                failures.append(f"{label} source budgets ({len(problems)} issues: {'; '.join(problems[:3])})")

        violations = electrical(directory)
        violation_counts.append((label, show_electrical(violations, record["level"])))
        for kind in ELECTRICAL_KINDS:
            entries = sorted(violations.get(kind, []), key=lambda entry: entry[1] - entry[2])
            if entries:
                pin, limit, value = entries[0]
                failures.append(f"{label} {kind} at {len(entries)} pin{'s' if len(entries) > 1 else ''} (worst {pin} "
                                f"{amount(kind, value)} against {amount(kind, limit)})")

        if setup is not None:
            worst_setup = setup if worst_setup is None else min(worst_setup, setup)
        if hold is not None:
            worst_hold = hold if worst_hold is None else min(worst_hold, hold)

    if table and rows:
        write_table(table, rows)
        print(f"  source budget table: {table}")
    everywhere = all(count == 0 for _, count in passing)
    counts = ", ".join(f"{label} {count}" for label, count in passing)
    print(f"  every endpoint passes in {', '.join(label for label, _ in passing)}: "
          f"{'yes' if everywhere else 'no'} (failing endpoints: {counts})")
    clean = all(count == 0 for _, count in violation_counts)
    counts = ", ".join(f"{label} {count}" for label, count in violation_counts)
    print(f"  no slew, capacitance or fanout violation in {', '.join(label for label, _ in violation_counts)}: "
          f"{'yes' if clean else 'no'} (violations: {counts})")
    figures = f"worst setup {show(worst_setup)} ps, worst hold {show(worst_hold)} ps over {len(directories)} mode-corners"
    if failures:
        print(f"FAIL {name}: {figures}; failing: {', '.join(failures)}")
        return 1
    print(f"PASS {name}: {figures}")
    return 0


# CLOCK TREE
def clock_tree(directories, name, level):
    failures = []
    judged = False
    for directory in directories:
        record = session(directory)
        corner = record["corner"]
        sinks = {}
        for words in lines(directory, "clock_sinks.txt"):
            if len(words) != 6:
                raise Broken(f"{directory}/clock_sinks.txt: unread line {' '.join(words)}")
            clock, group, kind, late = words[0], words[1], words[2], float(words[3])
            sinks.setdefault(clock, []).append((group, kind, late))
        if parasitics_missing(record):
            failures.append(f"{corner} without parasitics")
        limits = TREE_LIMITS[level]
        clocks = ["trc_clk"] + sorted(clock for clock in sinks if clock.startswith("src_clk"))
        for clock in clocks:
            if clock not in sinks:
                raise Broken(f"{directory}: {clock} reaches no sink")
            times = [late for _, _, late in sinks[clock]]
            insertion = max(times)
            skew = insertion - min(times)
            limit = limits.get("src_clk" if clock.startswith("src_clk") else clock)
            parts = []
            for group, kind in sorted({(group, kind) for group, kind, _ in sinks[clock]}):
                selected = [late for other, sort, late in sinks[clock] if (other, sort) == (group, kind)]
                parts.append(f"{group} {kind} {len(selected)} {min(selected):.1f}..{max(selected):.1f}")
            verdict = "reported"
            if limit and corner == "ss":
                judged = True
                over = insertion > limit[0] or skew > limit[1]
                verdict = f"limit {limit[0]:.0f}/{limit[1]:.0f} {'missed' if over else 'met'}"
                if over:
                    failures.append(f"{clock} {corner} {insertion:.1f}/{skew:.1f}")
            print(f"  {clock:9} {corner}  {len(times):6} sinks  insertion {insertion:6.1f} ps  "
                  f"skew {skew:6.1f} ps  {verdict}")
            print(f"  {'':9}     {'; '.join(parts)}")
    if not judged:
        raise Broken("no SS session to judge the limits")
    if failures:
        print(f"FAIL {name}: insertion/skew ps over the limits: {', '.join(failures)}")
        return 1
    print(f"PASS {name}: every clock within its insertion and skew limits at SS")
    return 0


# GRAY CROSSINGS
def gray_skew(directories, name):
    buses = {}
    broken = []
    parasitics = []
    for directory in directories:
        record = session(directory)
        corner = record["corner"]
        if parasitics_missing(record):
            parasitics.append(corner)
        for words in lines(directory, "gray_bits.txt"):
            bus, receiver, clock, kind = words[:4]
            if kind == "bit" and len(words) == 8:
                entry = buses.setdefault((bus, receiver), {"clock": clock})
                entry.setdefault(corner, []).append((float(words[4]), number(words[5])))
                if not any(fnmatch.fnmatch(words[6], pattern) for pattern in LAUNCH[bus.rstrip("01")]):
                    broken.append(f"{bus} {receiver} {corner} launched by {words[6]} at {words[7]}")
            elif kind in ("missing", "unreached"):
                broken.append(f"{bus} {receiver} {corner} {kind} {words[4]}")
            else:
                raise Broken(f"{directory}/gray_bits.txt: unread line {' '.join(words)}")
    failures = []
    for (bus, receiver), entry in sorted(buses.items()):
        slow = entry.get("ss", [])
        fast = entry.get("ff", [])
        if not slow:
            failures.append(f"{bus} {receiver} has no SS arrivals")
            continue
        late = [bit[0] for bit in slow]
        skew = max(late) - min(late)
        text = f"  {bus:11} {receiver:15} {len(slow):3} bits  SS late {min(late):6.1f}..{max(late):6.1f}  skew {skew:6.1f} ps"
        window = None
        early = [bit[1] for bit in fast]
        if fast and None not in early:
            window = max(late) - min(early)
            text += f"  window to FF early {window:6.1f} ps"
        else:
            text += "  no FF early arrivals"
        over = skew > GRAY_LIMIT or (window is not None and window > GRAY_LIMIT)
        print(text + ("  over" if over else ""))
        if over:
            failures.append(f"{bus} {receiver}")
    for item in broken:
        print(f"  {item}")
    if parasitics:
        failures.append(f"{', '.join(parasitics)} without parasitics")
    if broken:
        failures.append(f"{len(broken)} buses or bits not found, not reached or launched from elsewhere")
    figures = f"{len(buses)} buses against {GRAY_LIMIT:.0f} ps"
    if failures:
        print(f"FAIL {name}: {figures}; failing: {'; '.join(failures)}")
        return 1
    print(f"PASS {name}: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "clock", "gray"])
    parser.add_argument("directories", nargs="+")
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", choices=["flat", "port"], default="flat")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--table")
    arguments = parser.parse_args()
    missing = [path for path in arguments.inputs if not os.path.exists(path)]
    if missing:
        print(f"FAIL {arguments.name}: missing {' '.join(missing)}")
        return 1
    try:
        if arguments.check == "timing":
            return timing(arguments.directories, arguments.name, arguments.table)
        if arguments.check == "clock":
            return clock_tree(arguments.directories, arguments.name, arguments.level)
        return gray_skew(arguments.directories, arguments.name)
    except (Broken, ValueError, IndexError) as error:
        print(f"FAIL {arguments.name}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
