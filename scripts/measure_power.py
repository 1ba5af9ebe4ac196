# =============================================================================
# measure_power.py : activity window and power ratios between workloads
# =============================================================================

import argparse
import re
import sys

# -----------------------------------------------------------------------------
# Activity window
# -----------------------------------------------------------------------------

# Copies the nets declared in one scope of a VCD and the pins of the cells
# just below it, from the first time that the marker net is 1 to the end of
# the run. The copy starts at time zero with every value as it stood then,
# under the same scope path. Power analysis reads pins, not nets.
def cut_window(source, target, scope, marker):
    path = scope.split(".")
    stack = []
    codes = set()
    declarations = {}
    marker_code = None
    header_done = False
    values = {}
    start = None
    last_time = 0
    time = 0

    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            if not header_done:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    out.write(line)
                elif words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    inner = stack[1:] if stack[:1] == ["TOP"] else stack
                    if inner[:len(path)] != path or len(inner) > len(path) + 1:
                        continue
                    code = words[3]
                    codes.add(code)
                    cell = inner[len(path)] if len(inner) > len(path) else ""
                    declarations.setdefault(cell, []).append(
                        f"$var {words[1]} {words[2]} {code} {' '.join(words[4:-1])} $end")
                    if not cell and words[4] == marker:
                        marker_code = code
                elif words[0] == "$enddefinitions":
                    header_done = True
                    if marker_code is None:
                        raise ValueError(f"no net {marker} in scope {scope}")
                    for name in path:
                        out.write(f"$scope module {name} $end\n")
                    for cell, lines in declarations.items():
                        if cell:
                            out.write(f"$scope module {cell} $end\n")
                        out.write("\n".join(lines) + "\n")
                        if cell:
                            out.write("$upscope $end\n")
                    for name in path:
                        out.write("$upscope $end\n")
                    out.write("$enddefinitions $end\n")
                continue

            if line.startswith("#"):
                time = int(line[1:])
                last_time = time
                if start is not None:
                    out.write(f"#{time - start}\n")
                continue
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] in "bBrR":
                value, code = line.split()
            else:
                value, code = line[0], line[1:]
            if code not in codes:
                continue
            if start is None:
                values[code] = value
                if code == marker_code and value in ("1", "b1"):
                    start = time
                    out.write("#0\n$dumpvars\n")
                    for held_code, held in values.items():
                        out.write(f"{held}{held_code}\n" if len(held) == 1 else f"{held} {held_code}\n")
                    out.write("$end\n")
            else:
                out.write(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n")
        if start is None:
            raise ValueError(f"{marker} is never 1 in scope {scope}")
    return start, last_time, len(codes)


# -----------------------------------------------------------------------------
# Power reports
# -----------------------------------------------------------------------------

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_report(path):
    power = {}
    annotated = None
    for line in open(path):
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            try:
                power[words[0]] = float(words[4])
            except ValueError:
                pass
        match = re.search(r"annotated\s+(\d+)\s+of\s+(\d+)", line)
        if match:
            annotated = (int(match[1]), int(match[2]))
    if "Total" not in power:
        raise ValueError(f"{path}: no power report")
    power["Cells"] = power["Total"] - power.get("Macro", 0.0)
    return power, annotated


def ratios(arguments):
    reports = {}
    for item in arguments.report:
        name, path = item.split("=", 1)
        reports[name] = read_report(path)

    for name, (power, annotated) in reports.items():
        print(f"power_{name}_cells_w {power['Cells']:.6f}")
        print(f"power_{name}_macros_w {power.get('Macro', 0.0):.6f}")
        if annotated:
            print(f"power_{name}_annotated {annotated[0]} of {annotated[1]}")

    reference = reports[arguments.reference][0]["Cells"]
    failures = 0
    for item in arguments.limit:
        name, limit = item.split("=")
        share = 100.0 * reports[name][0]["Cells"] / reference
        print(f"power_{name}_pct {share:.1f}")
        if share > float(limit):
            print(f"power: {name} draws {share:.1f}% of {arguments.reference}, above {limit}%")
            failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window")
    window.add_argument("source")
    window.add_argument("target")
    window.add_argument("--scope", required=True)
    window.add_argument("--marker", default="chip_valid")

    ratio = commands.add_parser("ratios")
    ratio.add_argument("--report", action="append", required=True, help="NAME=REPORT")
    ratio.add_argument("--reference", required=True)
    ratio.add_argument("--limit", action="append", default=[], help="NAME=PERCENT")

    arguments = parser.parse_args()
    try:
        if arguments.command == "window":
            start, end, nets = cut_window(arguments.source, arguments.target, arguments.scope, arguments.marker)
            print(f"window from {start} to {end} in VCD time units, {nets} traced nets")
            return 0
        return ratios(arguments)
    except (ValueError, OSError) as error:
        print(f"power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
