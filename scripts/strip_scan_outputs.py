#!/usr/bin/env python3
# =============================================================================
# strip_scan_outputs.py : turns a netlist's scan outputs into plain wires
# =============================================================================

import re
import sys


def main(source, target, module="dsb_part"):
    text = open(source).read()

    header = re.search(r"module\s+" + module + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"FAIL  no {module} module header in " + source)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"FAIL  {module} has no scan_out port in " + source)
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]

    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\])\s+scan_out\s*;", r"wire \1 scan_out;", text)
    if count != 1:
        sys.exit(f"FAIL  expected one scan_out declaration, found {count}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main(*sys.argv[1:4])
