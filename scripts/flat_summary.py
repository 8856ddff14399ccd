#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

# The specification's limits, insertion and skew in ps, stated at SS
TREE_LIMITS = {
    "flat": {"trc_clk": (595.0, 100.0), "src_clk": (350.0, 80.0)},
    "port": {"src_clk": (350.0, 80.0)},
}
GRAY_LIMIT = 700.0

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
    record = {}
    for words in lines(directory, "session.txt"):
        if words[0] in ("level", "mode", "corner", "spef", "port_spef"):
            record[words[0]] = words[1]
    return record


def parasitics_missing(record):
    return record.get("spef") == "none" or record.get("port_spef") == "none"


def number(text):
    return None if text == "none" else float(text)


def show(value):
    return "none" if value is None else f"{value:.1f}"


# SLACK
def timing(directories, name):
    failures = []
    worst_setup = worst_hold = None
    for directory in directories:
        record = session(directory)
        label = f"{record['mode']} {record['corner']}"
        figures = {}
        pins = []
        for words in lines(directory, "timing.txt"):
            if words[0] in ("setup", "hold"):
                figures[(words[0], words[1])] = words[2]
            elif words[0] == "pins" and len(words) == 4:
                pins.append((words[1], words[2], number(words[3])))
            elif words[0] == "pins" and words[2] == "none":
                pins.append((words[1], "none", None))
            else:
                raise Broken(f"{directory}/timing.txt: unread line {' '.join(words)}")
        try:
            setup = number(figures[("setup", "wns")])
            hold = number(figures[("hold", "wns")])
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
        if setup is not None:
            worst_setup = setup if worst_setup is None else min(worst_setup, setup)
        if hold is not None:
            worst_hold = hold if worst_hold is None else min(worst_hold, hold)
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
    arguments = parser.parse_args()
    missing = [path for path in arguments.inputs if not os.path.exists(path)]
    if missing:
        print(f"FAIL {arguments.name}: missing {' '.join(missing)}")
        return 1
    try:
        if arguments.check == "timing":
            return timing(arguments.directories, arguments.name)
        if arguments.check == "clock":
            return clock_tree(arguments.directories, arguments.name, arguments.level)
        return gray_skew(arguments.directories, arguments.name)
    except (Broken, ValueError, IndexError) as error:
        print(f"FAIL {arguments.name}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
