#!/usr/bin/env python3
# =============================================================================
# check_eco_chain.py : every new flip-flop of the ECO on a scan chain
# =============================================================================

"""Checks that each flip-flop that the ECO's patch added lies on a scan chain.

Reads the chain description that scripts/scan_chains.py traced from the
ECO'd netlist and the patch's report from scripts/eco_patch.py. A new
register whose name is a flip-flop's ($_DFF... or $_SDFF...) must appear in a
cell record of some chain; the clock gates among the new registers take no
chain. Prints the chains that hold new flip-flops with their lengths, and
exits 1 if any new flip-flop is on none, or if either file lacks what it
should hold.
"""

import argparse
import collections
import re
import sys

FLOP_RE = re.compile(r"\$_S?DFF")


def read_chains(path):
    chains = {}
    where = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                if len(fields) != 5:
                    raise ValueError(f"{path}: unreadable chain record: {line.strip()}")
                current = fields[1]
                chains[current] = int(fields[4])
            elif fields[0] == "cell":
                if current is None or len(fields) != 6:
                    raise ValueError(f"{path}: unreadable cell record: {line.strip()}")
                if fields[2] == "flop":
                    where[fields[3]] = current
            elif fields[0] == "end":
                current = None
    if not chains:
        raise ValueError(f"{path}: no chain records")
    return chains, where


def read_new_registers(path):
    registers = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("new registers:"):
                inside = True
                continue
            if inside:
                if not line.strip():
                    break
                registers.append(line.strip())
    if not inside:
        raise ValueError(f"{path}: no 'new registers:' section")
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description of the ECO'd top")
    parser.add_argument("--report", required=True, help="the patch's report")
    args = parser.parse_args()
    try:
        chains, where = read_chains(args.chains)
        registers = read_new_registers(args.report)
    except (OSError, ValueError) as error:
        print(f"eco chain: {error}")
        return 1

    flops = [name for name in registers if FLOP_RE.search(name)]
    if not flops:
        print("eco chain: the patch's report names no new flip-flop")
        return 1
    missing = [name for name in flops if name not in where]
    count = collections.Counter(where[name] for name in flops if name in where)
    for chain, added in sorted(count.items()):
        print(f"eco_chain {chain} new {added} length {chains[chain]}")
    for name in missing:
        print(f"eco_chain_missing {name}")
    if missing:
        print(f"ECO CHAIN FAIL: {len(missing)} of {len(flops)} new flip-flops on no chain")
        return 1
    print(f"ECO CHAIN PASS: {len(flops)} new flip-flops on {len(count)} chain(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
