#!/usr/bin/env python3
# =============================================================================
# eco_difference.py : registers whose logic an ECO changed
# =============================================================================

"""Lists the registers whose next state differs between two layout netlists.

Every register, memory and port output gets the same random words in both
netlists, and each register's inputs (scan pins aside) are compared by the
values that they then carry. The registers that differ, and those found in
one netlist only, must be exactly the ones that the patch report names as
changed or new. This is a check by random simulation, not a proof.
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])

from eco_patch import Liberty, Netlist, Signatures, TIE_CELLS  # noqa: E402

SCAN_PINS = ("SCD", "SCE")


def registers(netlist):
    return {name for name, (cell, _) in netlist.instances.items()
            if netlist.is_leaf(name) and cell in netlist.directions and cell not in TIE_CELLS
            and cell.startswith("sg13g2_") and not cell.startswith("sg13g2_dll")}


def expected(report):
    text = open(report).read()
    changed = re.search(r"changed registers:\n(.*?)\n\n", text, re.S)
    new = re.search(r"new registers:\n(.*?)\n\n", text, re.S)
    if changed is None or new is None:
        raise SystemExit(f"{report}: no changed or new register list")
    names = {line.split()[0] for line in changed.group(1).splitlines() if line.strip()}
    names |= {line.split()[0] for line in new.group(1).splitlines() if line.strip()}
    added = re.search(r"cells added:\n(.*?)\n\n", text, re.S)
    if added is None:
        raise SystemExit(f"{report}: no list of added cells")
    names |= {line.split()[0] for line in added.group(1).splitlines() if line.strip()}
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="layout netlist before the ECO")
    parser.add_argument("--after", required=True, help="layout netlist after the ECO")
    parser.add_argument("--report", required=True, help="the patch's report")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-pins", default=r"^scan_(in|out)\b")
    parser.add_argument("--seed", default="eco")
    args = parser.parse_args()

    liberty = Liberty(args.liberty)
    before = Netlist(args.before, liberty)
    after = Netlist(args.after, liberty)
    before_values = Signatures(before, args.seed)
    after_values = Signatures(after, args.seed)
    scan = re.compile(args.scan_pins)

    differing = set()
    old = registers(before)
    new = registers(after)
    for name in sorted(old & new):
        cell = after.cell(name)
        for pin, net in after.inputs_of(name):
            if pin in SCAN_PINS or scan.match(pin):
                continue
            other = before.bits[name].get(pin)
            if other is None or after_values.net(net) != before_values.net(other):
                differing.add(name)
    only_after = new - old
    only_before = old - new
    found = differing | only_after | only_before
    wanted = expected(args.report) & (old | new)

    print(f"registers compared {len(old & new)}, differing {len(differing)}, "
          f"only after {len(only_after)}, only before {len(only_before)}")
    print(f"the patch names {len(wanted)} of them")
    extra = sorted(found - wanted)
    missing = sorted(wanted - found)
    for name in extra[:20]:
        print(f"  differs but not in the patch: {name}")
    for name in missing[:20]:
        print(f"  in the patch but not different: {name}")
    if extra or missing:
        print("FAIL the ECO's difference is not the patch's")
        sys.exit(1)
    print("PASS the ECO changes exactly the patch's registers")


if __name__ == "__main__":
    main()
