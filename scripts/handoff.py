# =============================================================================
# handoff.py : hand-off constraint check and manifest
# =============================================================================

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_voltage", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
ABSOLUTE_PATH = re.compile(r"""(^|[\s{"'\[=])(/|~/)[^\s/]""", re.M)
BRACED = re.compile(r"\{[^{}]*\}")
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def commands(text):
    start, pending = 0, ""
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line, pending = (pending + line).strip(), ""
        if line and not line.startswith("#"):
            yield start, line


def check_sdc(path):
    text = open(path).read()
    faults = []

    for match in ABSOLUTE_PATH.finditer(text):
        line = text[:match.start()].count("\n") + 1
        faults.append(f"line {line}: an absolute path")

    clocks = propagated = delays = 0
    for number, line in commands(text):
        bare, count = line, 1
        while count:
            bare, count = BRACED.subn(" ", bare)
        words = bare.split()
        if words[0] not in SDC_COMMANDS:
            faults.append(f"line {number}: '{words[0]}' is no SDC command")
            continue
        if "$" in bare:
            faults.append(f"line {number}: a variable")
        for query in re.findall(r"\[\s*([\w:]+)", bare):
            if query not in SDC_QUERIES:
                faults.append(f"line {number}: '{query}' is no SDC object query")
        clocks += words[0] == "create_clock"
        propagated += words[0] == "set_propagated_clock"

        # Every port budget of ours counts from the mean clock arrival, so a
        # delay without a reference pin was resolved before the tree.
        if words[0] in ("set_input_delay", "set_output_delay"):
            delays += 1
            if len(words) < 2 or not NUMBER.match(words[1]):
                faults.append(f"line {number}: the delay is not a number")
            if "-reference_pin" not in words:
                faults.append(f"line {number}: the delay has no reference pin")

    if not clocks:
        faults.append("no clock")
    if not propagated:
        faults.append("no propagated clock")
    if not delays:
        faults.append("no port delay")
    return faults


def sdc_command(arguments):
    failed = 0
    for path in arguments.files:
        faults = check_sdc(path)
        for fault in faults[:20]:
            print(f"FAIL  {path}: {fault}")
        if len(faults) > 20:
            print(f"FAIL  {path}: {len(faults) - 20} more")
        if faults:
            failed += 1
        else:
            print(f"PASS  {path}: plain SDC, clocks propagated, every port delay a number from a reference pin")
    return 1 if failed else 0


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def read_run(level, folder):
    path = os.path.join(folder, "report.json")
    report = json.load(open(path))
    for key in ("name", "verdict", "inputs"):
        if key not in report:
            raise ValueError(f"{path} has no key '{key}'")
    if report["name"] != level:
        raise ValueError(f"{path} is the run of {report['name']}, not of {level}")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return {
        "folder": os.path.normpath(folder),
        "report": os.path.normpath(path),
        "verdict": "SIGNOFF " + report["verdict"],
        "time": stamp.strftime("%Y-%m-%dT%H:%M:%SZ"),
        "inputs": {os.path.normpath(name): digest for name, digest in report["inputs"].items()},
    }


def manifest_command(arguments):
    faults = []

    runs = {}
    for entry in arguments.signoff:
        level, folder = entry.split("=", 1)
        try:
            runs[level] = read_run(level, folder)
        except (OSError, ValueError) as error:
            faults.append(f"sign-off run of {level}: {error}")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    tree = "clean" if not changed else f"modified ({len(changed)} paths)"

    # Each file with its source, checked against what sign-off read
    rows = []
    listed = set()
    sources = set()
    entries = [(entry, False) for entry in arguments.file] + [(entry, True) for entry in arguments.written]
    for entry, written in entries:
        name, source = entry.split("=", 1)
        source = os.path.normpath(source)
        level = name.split("/", 1)[0]
        path = os.path.join(arguments.folder, name)
        listed.add(os.path.normpath(path))
        sources.add(source)
        if level not in runs:
            faults.append(f"{name}: no sign-off run of {level}")
            continue
        if not os.path.isfile(path):
            faults.append(f"{name}: missing")
            continue
        digest = sha256(path)
        readers = [other for other, run in runs.items() if source in run["inputs"]]
        use = ""
        if readers:
            use = ("from input of " if written else "input of ") + " ".join(readers)
            current = digest
            if written:
                current = sha256(source) if os.path.isfile(source) else None
            for other in readers:
                if runs[other]["inputs"][source] != current:
                    faults.append(f"{name}: {source} is not the file that the sign-off run of {other} read")
        elif source.startswith(runs[level]["folder"] + os.sep):
            use = "output"
        run = runs[level]
        if name.endswith((".gds", ".def")) and source not in run["inputs"]:
            faults.append(f"{name}: {source} is no input of the sign-off run of {level}")
        rows.append([name, os.path.getsize(path), digest, source, use, commit, tree,
                     run["verdict"], run["time"], run["report"]])

    # Nothing left over from an earlier hand-off
    manifest = os.path.normpath(arguments.out)
    for folder, _, names in os.walk(arguments.folder):
        for name in names:
            path = os.path.normpath(os.path.join(folder, name))
            if path not in listed and not path.startswith(manifest):
                faults.append(f"{os.path.relpath(path, arguments.folder)}: not made by this hand-off")

    # Every extraction corner of sign-off
    for level, run in runs.items():
        parasitics = os.path.join(run["folder"], "parasitics")
        spef = [os.path.join(parasitics, name) for name in sorted(os.listdir(parasitics))
                if name.endswith(".spef")] if os.path.isdir(parasitics) else []
        if not spef:
            faults.append(f"{level}: sign-off wrote no parasitics in {parasitics}")
        for path in spef:
            if os.path.normpath(path) not in sources:
                faults.append(f"{level}: sign-off extracted {os.path.basename(path)}, which the hand-off lacks")

    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        return 1

    header = ["file", "bytes", "sha256", "source", "signoff_use", "commit", "tree",
              "signoff_verdict", "signoff_time", "signoff_report"]
    with open(arguments.out + ".tmp", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(sorted(rows))
    os.replace(arguments.out + ".tmp", arguments.out)

    print(f"commit {commit}, tree {tree}")
    for path in changed:
        print(f"  changed {path}")
    for level, run in runs.items():
        print(f"{level}: {run['verdict']} at {run['time']} ({run['report']})")
    total = sum(row[1] for row in rows)
    print(f"{len(rows)} files, {total / 1e6:.1f} MB, listed in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)

    sdc = commands_parser.add_parser("sdc")
    sdc.add_argument("files", nargs="+")

    manifest = commands_parser.add_parser("manifest")
    manifest.add_argument("--folder", required=True)
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--signoff", action="append", required=True, metavar="LEVEL=FOLDER")
    manifest.add_argument("--file", action="append", required=True, metavar="NAME=SOURCE")
    manifest.add_argument("--written", action="append", default=[], metavar="NAME=SOURCE")

    arguments = parser.parse_args()
    if arguments.command == "sdc":
        return sdc_command(arguments)
    return manifest_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
