#!/usr/bin/env python3
# =============================================================================
# view_arcs.py : insertion delay and port arcs of a block's timing view
# =============================================================================

import argparse
import re
import sys


def pin_body(text, name):
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        raise ValueError(f"pin {name} not found")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    raise ValueError(f"pin {name} has no end")


def timing_groups(body):
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        depth = 0
        for index in range(match.end() - 1, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append(body[match.end():index])
                    break
    return groups


def first_value(group, table):
    match = re.search(r"\b%s\([^)]*\)\s*\{\s*values\(\s*\"([^\",]+)" % table, group)
    if not match:
        raise ValueError(f"no {table} table")
    return float(match.group(1))


# The first entry of each table is at the smallest input slew and load. Of
# the rise and fall entries the larger is taken, as a timer takes the worse.
def arc(text, pin, timing_type, tables):
    values = []
    for group in timing_groups(pin_body(text, pin)):
        found = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if found and found.group(1) == timing_type:
            values += [first_value(group, table) for table in tables]
    if not values:
        raise ValueError(f"pin {pin} has no {timing_type} arc")
    return max(values)


def main():
    parser = argparse.ArgumentParser(description="Prints a timing view's insertion delay and port arcs.")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--west", default="s_axis_tdata[0]")
    parser.add_argument("--east", default="m_axis_tdata[0]")
    parser.add_argument("--label", required=True)
    parser.add_argument("liberty")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            text = handle.read()
        earliest = min(first_value(group, table)
                       for group in timing_groups(pin_body(text, args.clock))
                       if re.search(r"timing_type\s*:\s*min_clock_tree_path", group)
                       for table in ("cell_rise", "cell_fall"))
        latest = arc(text, args.clock, "max_clock_tree_path", ("cell_rise", "cell_fall"))
        west = arc(text, args.west, "setup_rising", ("rise_constraint", "fall_constraint"))
        east = arc(text, args.east, "rising_edge", ("cell_rise", "cell_fall"))
    except (OSError, ValueError) as error:
        print(f"view_arcs: {args.liberty}: {error}", file=sys.stderr)
        return 1

    print(f"view {args.label} insertion {earliest:.3f} {latest:.3f}")
    print(f"view {args.label} west_setup {west:.3f}")
    print(f"view {args.label} east_output {east:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
