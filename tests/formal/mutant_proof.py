#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


# TOP 2 EDITS
# The lap sum of one distance call is copied, with one bit held at 1.
def stuck_distance(bit):
    return "\n".join([
        "",
        "  function automatic logic [POINTER_W-1:0] distance_stuck(input logic [POINTER_W-1:0] ahead,",
        "                                                          input logic [POINTER_W-1:0] behind);",
        "    logic [POINTER_W-1:0] result;",
        "    result = {1'b0, ahead[INDEX_W-1:0]} - {1'b0, behind[INDEX_W-1:0]};",
        "    if (ahead[LAP] != behind[LAP]) begin",
        "      result = result + POINTER_W'(HALF_DEPTH);",
        f"      result[{bit}] = 1'b1;",
        "    end",
        "    return result;",
        "  endfunction",
    ])


ROOM = "assign room[h] = distance(write_after[h], read_seen[h]) < POINTER_W'(HALF_DEPTH);"
ROOM_STUCK = ("assign room[h] = (h == 0 ? distance_stuck(write_after[h], read_seen[h])"
              " : distance(write_after[h], read_seen[h])) < POINTER_W'(HALF_DEPTH);")


# MUTANTS
# Each edit names a line of the original file and its exact text, so that an
# RTL change under a mutant stops the run instead of mutating another line.
MUTANTS = {
    "93": ("rtl/trb_port_config.sv", [
        (116, "end else if (trc_running && ack_sync != ack_seen) begin", "end else begin"),
        (117, "cfg_ack <= !cfg_ack;", "cfg_ack <= cfg_ack ^ (trc_running && ack_sync != ack_seen);"),
    ]),
    "95": ("rtl/trb_port_config.sv", [
        (135, "ack_toggle <= 1'b0;", "ack_toggle <= (src_realign || access) ? request_sync : ack_toggle;"),
    ]),
    # 96 is built twice, as the flop taking the inverted pin and as every
    # reader of the flop taking it inverted. The two differ only in what the
    # flop holds, and so only before the second trc_clk edge.
    "96": ("rtl/trb_port_config.sv", [
        (70, "request_pin <= cfg_req;", "request_pin <= !cfg_req;"),
    ]),
    "96q": ("rtl/trb_port_config.sv", [
        (79, "assign forward = trc_running && request_pin != request_last && request_toggle == ack_seen;",
         "assign forward = trc_running && !request_pin != request_last && request_toggle == ack_seen;"),
        (82, "request_last <= request_pin;", "request_last <= !request_pin;"),
    ]),
    "101": ("rtl/trb_port_flush.sv", [
        (99, "ack_toggle <= 1'b0;", "ack_toggle <= 1'b1;"),
    ]),
    # Not a drawn mutant: cfg_rdata resets to all ones, to see the read check
    # fail inside a window that the interface defines.
    "93r": ("rtl/trb_port_config.sv", [
        (115, "cfg_rdata <= '0;", "cfg_rdata <= '1;"),
    ]),
    "92": ("rtl/trb_port_config.sv", [
        (139, "end else if (access) begin", "end else if (1'b1) begin"),
    ]),
    "14": ("rtl/trb_port_flush.sv", [
        (89, "end else if (written_delay[ACK_DELAY-1]) begin", "end else begin"),
    ]),
    # Top mutants, numbered as in the top's sign-off listing. Top 2 holds one
    # bit of the lap sum at 1 in the distance that feeds room[0] only, so that
    # call gets its own copy of the function.
    "top2": ("rtl/trb_port_fifo.sv", [
        (80, "endfunction", "endfunction\n" + stuck_distance(2)),
        (178, ROOM, ROOM_STUCK),
    ]),
    # Not a drawn mutant: bit 3 of the same sum at 1, which the room compare reads.
    "top2b": ("rtl/trb_port_fifo.sv", [
        (80, "endfunction", "endfunction\n" + stuck_distance(3)),
        (178, ROOM, ROOM_STUCK),
    ]),
    # Top 17 reads record_pad at index 3 of three entries. Verilator returns
    # a value fixed when the model is built from its seed, so each value is
    # built as a constant.
    "top17": ("rtl/trb_top_lanes.sv", [
        (77, "current_pad = record_pad[POP_TO_LANDING-1];", "current_pad = 1'b0;"),
    ]),
    "top17b": ("rtl/trb_top_lanes.sv", [
        (77, "current_pad = record_pad[POP_TO_LANDING-1];", "current_pad = 1'b1;"),
    ]),
    "top93": ("rtl/trb_port_flush.sv", [
        (48, "request_toggle <= ack_sync;", "request_toggle <= !ack_sync;"),
    ]),
    # Top 97 and the caught top 7 sit in the src side's restart handshake,
    # which the running slice alone takes from the mutant.
    "top97": ("rtl/trb_port_restart.sv", [
        (56, "assign running = settled && !peer_flag_sync;", "assign running = settled && !1'b0;"),
    ]),
    "top7": ("rtl/trb_port_restart.sv", [
        (54, "assign clear = !rst_n && peer_flag_sync;", "assign clear = !(!rst_n && peer_flag_sync);"),
    ]),
}

# PROOFS
# Each proof names its mutant, miter, defines, sby task and the outcome that
# the run must give. Lemmas assert (or, when an earlier proof has shown them,
# assume) every register equal in both copies, except those listed as
# differing, plus the relations given. A proof that takes others' results
# names them in needs, and stays undecided unless each one is proved. An open
# proof has not been decided within its time-out, so it runs only when named
# with --only. Early lemmas do the same for the registers outside
# early_differ, but only up to the first restart state of FROM_RESTART.
def proof(name, mutant, miter, expected, defines="", task="pdr", lemmas=None, differ=(), relations=(),
          minutes=20, needs=None, open_proof=False, early=None, early_differ=()):
    return {"name": name, "mutant": mutant, "miter": miter, "expected": expected, "defines": defines,
            "task": task, "lemmas": lemmas, "differ": differ, "relations": relations, "minutes": minutes,
            "needs": needs, "open": open_proof, "early": early, "early_differ": early_differ}


REQUEST_PIN = ("request_pin", "request_last")
REQUEST_PIN_RELATIONS = (
    "assert (u_mutant.request_pin == (trc_edges >= 2'd1 ? !u_original.request_pin : u_original.request_pin));",
    "assert (u_mutant.request_last == (trc_edges >= 2'd2 ? !u_original.request_last : u_original.request_last));",
)
REQUEST_LAST_RELATIONS = (
    "assert (u_mutant.request_last == (trc_edges >= 2'd1 ? !u_original.request_last : u_original.request_last));",
)
READ_DATA = ("u_config.cfg_rdata",)
TOGGLES = ("u_config.request_toggle", "u_config.u_request_sync.stage1", "u_config.u_request_sync.q",
           "u_config.ack_toggle", "u_config.u_ack_sync.stage1", "u_config.u_ack_sync.q", "u_config.ack_seen")
SPEC = "-DCLOCK_RATES=1 -DMINIMUM_ROUNDS=4"
ACK_CHAIN = TOGGLES[3:]
READ_RULES = f"-DHOST_RULE {SPEC}"

PROOFS = [
    proof("95_module", "95", "config_module", "refuted"),
    proof("95_power_on", "95", "config_slice", "refuted", f"-DCONTROL {SPEC}"),
    proof("95_slice", "95", "config_slice", "refuted", "-DCONTROL -DSTART_IN_RESET"),
    proof("95_rates", "95", "config_slice", "refuted", "-DCONTROL -DSTART_IN_RESET -DCLOCK_RATES=1"),
    proof("95_control", "95", "config_slice", "proved", f"-DCONTROL -DSTART_IN_RESET {SPEC}", minutes=60),
    proof("95_registers", "95", "config_slice", "proved", f"-DCONTROL_PROVED -DSTART_IN_RESET {SPEC}", "yices",
          "assert", TOGGLES, needs="95_control"),
    proof("95_start", "95", "config_slice", "proved", f"-DFROM_RESTART -DPOWER_ON_REACH {SPEC}", minutes=30,
          early="assert", early_differ=ACK_CHAIN),
    proof("95_start_equal", "95", "config_slice", "refuted", f"-DFROM_RESTART -DPOWER_ON_REACH {SPEC}",
          early="assert"),
    proof("95_start_short", "95", "config_slice", "refuted",
          f"-DFROM_RESTART -DPOWER_ON_REACH -DPOWER_ON_ROUNDS=2 {SPEC}", early="assert", early_differ=ACK_CHAIN),
    proof("95_start_held", "95", "config_slice", "refuted", f"-DCONTROL -DFROM_RESTART -DRESET_HELD {SPEC}"),
    proof("95_start_control", "95", "config_slice", "proved", f"-DCONTROL -DFROM_RESTART {SPEC}", minutes=60),
    proof("95_start_registers", "95", "config_slice", "proved", f"-DCONTROL_PROVED -DFROM_RESTART {SPEC}", "yices",
          "assert", TOGGLES, early="assume", early_differ=ACK_CHAIN, needs=("95_start", "95_start_control")),
    proof("96_module", "96", "config_module", "proved", task="induction", lemmas="assert",
          differ=REQUEST_PIN, relations=REQUEST_PIN_RELATIONS),
    proof("96_readers", "96q", "config_module", "proved", task="induction", lemmas="assert",
          differ=("request_last",), relations=REQUEST_LAST_RELATIONS),
    proof("101_module", "101", "flush_module", "refuted"),
    proof("101_slice", "101", "flush_slice", "refuted"),
    proof("101_rates", "101", "flush_slice", "refuted", "-DCLOCK_RATES=1"),
    proof("101_spec", "101", "flush_slice", "proved", SPEC, minutes=60),
    proof("93_registers", "93", "config_slice", "proved", "-DREAD_DATA_APART", "yices", "assert", READ_DATA),
    proof("93_reset_value", "93r", "config_slice", "refuted", "-DREAD_BACK", lemmas="assume", differ=READ_DATA),
    proof("93_handshake", "93", "config_slice", "proved", f"-DREAD_CONTROL {READ_RULES}", minutes=60),
    proof("93_handshake_free", "93", "config_slice", "refuted", f"-DREAD_CONTROL {SPEC}", minutes=30),
    proof("93_rules", "93", "config_slice", "proved", f"-DREAD_BACK -DREAD_CONTROL_PROVED {READ_RULES}", "induction",
          "assume", READ_DATA, needs=("93_registers", "93_handshake")),
    proof("93_rules_reset_value", "93r", "config_slice", "refuted", f"-DREAD_BACK -DREAD_CONTROL_PROVED {READ_RULES}",
          "induction", "assume", READ_DATA),
    proof("93_free", "93", "config_slice", "refuted", "-DREAD_BACK", "bmc", "assume", READ_DATA),
    proof("93_host", "93", "config_slice", "refuted", "-DREAD_BACK -DHOST_RULE", "bmc", "assume", READ_DATA),
    proof("92_module", "92", "config_module", "refuted"),
    proof("92_induction", "92", "config_module", "not proved", task="induction", lemmas="assert",
          differ=REQUEST_PIN, relations=REQUEST_PIN_RELATIONS),
    proof("92_registers", "92", "config_slice", "not proved", f"-DREAD_DATA_APART {SPEC}", "yices", "assert",
          READ_DATA),
    proof("92_control", "92", "config_slice", "refuted", f"-DCONTROL {SPEC}"),
    proof("14_slice", "14", "flush_slice", "refuted", SPEC),
    proof("top2_module", "top2", "fifo_module", "proved", lemmas="assert"),
    proof("top2b_module", "top2b", "fifo_module", "refuted", lemmas="assert"),
    proof("top17_zero", "top17", "lanes", "proved"),
    proof("top17_one", "top17b", "lanes", "refuted"),
    proof("top93_spec", "top93", "flush_slice", "refuted", SPEC),
    proof("top97_quiet", "top97", "running_slice", "proved", "-DREALIGN_QUIET", "yices", "assert"),
    proof("top7_quiet", "top7", "running_slice", "refuted", "-DREALIGN_QUIET", "yices", "assert"),
]

# The unit inside each miter, whose registers start equal in both copies
UNITS = {
    "config_module": "trb_port_config",
    "config_slice": "config_slice",
    "flush_module": "trb_port_flush",
    "flush_slice": "flush_slice",
    "fifo_module": "trb_port_fifo",
    "lanes": "trb_top_lanes",
    "running_slice": "running_slice",
}

OUTCOMES = {"PASS": "proved", "FAIL": "refuted"}


def write_mutant(number, folder):
    path, edits = MUTANTS[number]
    with open(os.path.join(ROOT, path)) as source:
        lines = source.read().split("\n")
    for line, old, new in edits:
        text = lines[line - 1]
        if text.strip() != old:
            raise SystemExit(f"{path}:{line}: expected '{old}', found '{text.strip()}'")
        lines[line - 1] = text[:len(text) - len(text.lstrip())] + new
    module = os.path.splitext(os.path.basename(path))[0]
    text = "\n".join(lines)
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{path}: module {module} not found once")
    with open(os.path.join(folder, "mutant.sv"), "w") as mutant:
        mutant.write(text)


def sby_files(text):
    section = text.split("[files]\n", 1)[1].split("\n[", 1)[0]
    return [line.strip() for line in section.splitlines() if line.strip()]


# COMMON START
# Every flop and memory word of the original unit gets an assumption that
# the mutant's copy holds the same value in the first step.
def write_start(miter, files, folder):
    start = os.path.join(folder, "start.svh")
    for empty in ("start.svh", "lemma.svh"):
        with open(os.path.join(folder, empty), "w"):
            pass
    sources = [f for f in files if f.endswith(".sv") and not f.endswith("_miter.sv")]
    netlist = os.path.join(folder, "unit.json")
    command = f"read_slang --top {UNITS[miter]} {' '.join(sources)}; proc; flatten; write_json {netlist}"
    with open(os.path.join(folder, "unit.log"), "w") as log:
        subprocess.run(["yosys", "-p", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                       stdin=subprocess.DEVNULL, check=True)
    with open(netlist) as netlist_file:
        module = json.load(netlist_file)["modules"][UNITS[miter]]

    flop_bits = set()
    read_bits = set()
    for cell in module["cells"].values():
        if re.fullmatch(r"\$(a?l?dff|adff|sdff|dffe|adffe|sdffe|sdffce|aldffe|dffsr|dffsre|ff)", cell["type"]):
            flop_bits.update(cell["connections"]["Q"])
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                read_bits.update(bits)
    for port in module["ports"].values():
        if port["direction"] == "output":
            read_bits.update(port["bits"])

    # A loop variable of a clocked block becomes a flop that nothing reads,
    # and it needs no start value.
    flop_bits &= read_bits

    # Registers are compared as whole variables, inner names first, so that
    # an unpacked array needs no bit order.
    covered = set()
    lines = []
    nets = sorted(module["netnames"].items(), key=lambda item: (-item[0].count("."), item[0]))
    for name, net in nets:
        bits = set(net["bits"])
        if net["hide_name"] or not bits <= flop_bits or bits <= covered:
            continue
        covered |= bits
        lines.append(f"      assume (u_original.{name} == u_mutant.{name});")
    if covered != flop_bits:
        raise SystemExit(f"{miter}: {len(flop_bits - covered)} flop bits have no whole variable")
    for name, memory in sorted(module.get("memories", {}).items()):
        for word in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
            lines.append(f"      assume (u_original.{name}[{word}] == u_mutant.{name}[{word}]);")
    with open(start, "w") as start_file:
        start_file.write("\n".join(lines) + "\n")
    return lines


def write_lemmas(entry, start_lines, folder):
    lines = []
    if entry["lemmas"] or entry["early"]:
        names = [re.search(r"u_original\.(\S+) ==", line)[1] for line in start_lines]
        for differ in (entry["differ"], entry["early_differ"]):
            for missing in [d for d in differ if not any(n == d or n.endswith("." + d) for n in names)]:
                raise SystemExit(f"{entry['name']}: no register {missing}")
    if entry["lemmas"]:
        for name, line in zip(names, start_lines):
            if not any(name == d or name.endswith("." + d) for d in entry["differ"]):
                lines.append(line.replace("assume", entry["lemmas"]))
        lines += [f"      {relation}" for relation in entry["relations"]]
    if entry["early"]:
        lines.append("      if (!restart_seen) begin")
        for name, line in zip(names, start_lines):
            if not any(name == d or name.endswith("." + d) for d in entry["early_differ"]):
                lines.append("  " + line.replace("assume", entry["early"]))
        lines.append("      end")
    with open(os.path.join(folder, "lemma.svh"), "w") as lemma_file:
        lemma_file.write("\n".join(lines) + "\n")


def run_proof(entry, out, scale):
    name = entry["name"]
    task = entry["task"]
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    write_mutant(entry["mutant"], folder)

    with open(os.path.join(HERE, f"{entry['miter']}.sby")) as template:
        text = template.read()
    timeout = int(entry["minutes"] * 60 * scale)
    text = text.replace("@ROOT@", ROOT).replace("@DEFINES@", entry["defines"]).replace("@TIMEOUT@", str(timeout))
    with open(os.path.join(folder, f"{name}.sby"), "w") as script:
        script.write(text)
    start_lines = write_start(entry["miter"], sby_files(text), folder)
    write_lemmas(entry, start_lines, folder)

    start = time.monotonic()
    with open(os.path.join(folder, "sby.log"), "w") as log:
        subprocess.run(["sby", "-f", f"{name}.sby", task], cwd=folder, stdout=log,
                       stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    seconds = time.monotonic() - start

    status_path = os.path.join(folder, f"{name}_{task}", "status")
    status = "ERROR"
    if os.path.exists(status_path):
        with open(status_path) as status_file:
            words = status_file.read().split()
        if words:
            status = words[0]
    outcome = OUTCOMES.get(status, "undecided")
    # A bounded check that passes has found no trace, which proves nothing.
    if task == "bmc" and outcome == "proved":
        outcome = "undecided"

    detail = []
    with open(os.path.join(folder, "sby.log")) as log:
        for line in log:
            if re.search(r"summary: |Assert failed|failed assertion|DONE \(", line):
                detail.append(line.rstrip())
    return entry, outcome, status, seconds, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_proof"))
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every proof's time-out")
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="proof names, open ones included")
    arguments = parser.parse_args()

    if arguments.only:
        proofs = [p for p in PROOFS if p["name"] in arguments.only]
    else:
        proofs = [p for p in PROOFS if not p["open"]]
    if not proofs:
        raise SystemExit("no proof selected")
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)

    # Long proofs start first, so that the short ones fill the other thread.
    order = sorted(proofs, key=lambda p: -p["minutes"])
    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        done = dict(zip([p["name"] for p in order],
                        pool.map(lambda p: run_proof(p, arguments.out, arguments.scale), order)))
    results = [done[p["name"]] for p in proofs]

    passed = 0
    failed = 0
    for entry, outcome, status, seconds, detail in results:
        needs = entry["needs"] or ()
        if isinstance(needs, str):
            needs = (needs,)
        for premise_name in needs:
            premise = done.get(premise_name)
            if premise is None or premise[1] != "proved":
                outcome = "undecided"
                detail = detail + [f"    takes {premise_name} as shown, which this run did not prove"]
        expected = entry["expected"]
        good = outcome == expected or (expected == "not proved" and outcome != "proved")
        passed += good
        failed += not good
        print(f"{'ok ' if good else 'BAD'} {entry['name']}: mutant {entry['mutant']}, {entry['miter']}, "
              f"{entry['task']}, {outcome} ({status}) in {seconds:.0f} s, expected {expected}")
        for line in detail:
            print(f"    {line}")
    print(f"mutant proofs: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
