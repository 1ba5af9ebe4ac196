#!/usr/bin/env python3
# =============================================================================
# measure_pilot.py : pilot loop and update arrival from probe events
# =============================================================================

import argparse
import sys
from collections import defaultdict

PERIOD_CHIPS    = 128
PERIOD_WORDS    = 64
FIRST_DATA_WORD = 8
PILOT_LAST_CHIP = 15
INDEX_MASK      = 0xFFFF

# A descriptor reaches its partition a few beats after the west port has
# taken its start chip, so chip beats are looked up from this far before it.
DESCRIPTOR_LEAD_CYCLES = 128

# Stage name, first mark, second mark
STAGES = (
    ("west port to partition pin",    "line",     "pin"),
    ("partition pin to lane output",  "pin",      "lane"),
    ("lane output to pilot_valid",    "lane",     "pilot"),
    ("pilot_valid to selection",      "pilot",    "select"),
    ("phase measurement",             "select",   "residual"),
    ("least squares to upd_valid",    "residual", "topupd"),
    ("upd_valid to slot context",     "topupd",   "update"),
)


class MeasureError(Exception):
    pass


class Packet:
    def __init__(self, part, slot, start, cycle):
        self.part        = part
        self.slot        = slot
        self.start       = start
        self.cycle       = cycle
        self.periods     = None
        self.lane        = []
        self.pilot       = []
        self.select      = []
        self.residual    = []
        self.topupd      = []
        self.update      = []
        self.set_valid   = []
        self.first_reads = {}

    def name(self, slots_per_part):
        return f"slot {self.part * slots_per_part + self.slot} (partition {self.part} slot {self.slot})"


# -----------------------------------------------------------------------------
# Event log
# -----------------------------------------------------------------------------

def number(field, line_number):
    try:
        return int(field)
    except ValueError:
        raise MeasureError(f"log line {line_number}: '{field}' is not a number")


def read_events(path):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error}")

    events = []
    for line_number, text in enumerate(lines, 1):
        if not text.startswith("EVENT"):
            continue
        fields = text.split()
        if len(fields) != 6:
            raise MeasureError(f"log line {line_number}: unparsed event '{text}'")
        kind  = fields[1]
        cycle = number(fields[2], line_number)
        part  = None if fields[3] == "-" else number(fields[3], line_number)
        slot  = None if fields[4] == "-" else number(fields[4], line_number)
        events.append((kind, cycle, part, slot, fields[5], line_number))

    kinds = {event[0] for event in events}
    for needed in ("CASE", "SLOTS", "DONE"):
        if needed not in kinds:
            raise MeasureError(f"{path}: no {needed} event, so the probe did not run to its end")
    return events


class Run:
    def __init__(self, events):
        self.case           = None
        self.slots_per_part = None
        self.chips          = defaultdict(list)
        self.pins           = defaultdict(list)
        self.packets        = []
        self.activity       = []
        current             = {}
        awaiting_residual   = []

        for kind, cycle, part, slot, value, line_number in events:
            where = f"log line {line_number}"

            if kind == "CASE":
                self.case = value
            elif kind == "SLOTS":
                self.slots_per_part = number(value, line_number)
            elif kind == "DONE":
                pass
            elif kind == "CHIP":
                self.chips[number(value, line_number)].append(cycle)
            elif kind == "PIN":
                self.pins[(part, number(value, line_number))].append(cycle)
            elif kind == "DESC":
                packet = Packet(part, slot, number(value, line_number), cycle)
                current[(part, slot)] = packet
                self.packets.append(packet)
            elif kind == "UNKNOWN":
                raise MeasureError(f"{where}: unknown control bit in partition {part} at cycle {cycle}")
            elif kind == "RESIDUAL":
                if not awaiting_residual:
                    raise MeasureError(f"{where}: residual with no selected pilot")
                awaiting_residual.pop(0).residual.append(cycle)
            elif kind == "SELECT":
                if self.slots_per_part is None:
                    raise MeasureError(f"{where}: selection before the SLOTS event")
                packet = current.get(divmod(slot, self.slots_per_part))
                if packet is None:
                    raise MeasureError(f"{where}: selection of global slot {slot} before its descriptor")
                packet.select.append(cycle)
                awaiting_residual.append(packet)
                self.activity.append((cycle, packet))
            elif kind in ("PERIODS", "LANE", "PILOT", "TOPUPD", "UPD", "READ"):
                packet = current.get((part, slot))
                if packet is None:
                    raise MeasureError(f"{where}: {kind} of partition {part} slot {slot} before its descriptor")
                if kind == "PERIODS":
                    packet.periods = number(value, line_number)
                elif kind == "LANE":
                    packet.lane.append(cycle)
                elif kind == "PILOT":
                    packet.pilot.append(cycle)
                    self.activity.append((cycle, packet))
                elif kind == "TOPUPD":
                    packet.topupd.append(cycle)
                elif kind == "UPD":
                    packet.update.append(cycle)
                    packet.set_valid.append(number(value, line_number))
                else:
                    word = number(value, line_number)
                    if word % PERIOD_WORDS == FIRST_DATA_WORD:
                        packet.first_reads.setdefault(word // PERIOD_WORDS, cycle)
            else:
                raise MeasureError(f"{where}: unknown event kind {kind}")

        if not self.packets:
            raise MeasureError(f"case {self.case}: no descriptor was accepted")
        for packet in self.packets:
            if packet.periods is None:
                raise MeasureError(f"descriptor at cycle {packet.cycle} has no PERIODS event")

    def chip_line(self, index, after):
        for line in self.chips.get(index & INDEX_MASK, []):
            if line >= after:
                return line
        return None

    def pin_cycle(self, part, index, after):
        for cycle in self.pins.get((part, index & INDEX_MASK), []):
            if cycle >= after:
                return cycle
        return None


# -----------------------------------------------------------------------------
# Pilot loop
# -----------------------------------------------------------------------------

# Updates of one slot arrive in pilot order, and only pilot 0's carries no
# residual set, which confirms the pairing of pilots and updates.
def check_pairing(run, packet):
    name = packet.name(run.slots_per_part)
    pilots = packet.periods + 1
    for label, marks in (("lane outputs", packet.lane), ("pilot results", packet.pilot),
                         ("selections", packet.select), ("residuals", packet.residual),
                         ("update pulses at the pin", packet.topupd), ("slot context updates", packet.update)):
        if len(marks) != pilots:
            raise MeasureError(f"{name}: {len(marks)} {label} for {pilots} pilot fields")
    if packet.set_valid != [0] + [1] * packet.periods:
        raise MeasureError(f"{name}: residual-set flags {packet.set_valid} do not follow pilot order")


def pilot_marks(run, packet, pilot):
    index = packet.start + PERIOD_CHIPS * pilot + PILOT_LAST_CHIP
    line = run.chip_line(index, packet.cycle - DESCRIPTOR_LEAD_CYCLES)
    if line is None:
        raise MeasureError(f"{packet.name(run.slots_per_part)}: chip {index & INDEX_MASK} of pilot {pilot} never entered the west port")
    pin = run.pin_cycle(packet.part, index, line)
    if pin is None:
        raise MeasureError(f"{packet.name(run.slots_per_part)}: chip {index & INDEX_MASK} never reached partition {packet.part}")
    return {
        "line":     line,
        "pin":      pin,
        "lane":     packet.lane[pilot],
        "pilot":    packet.pilot[pilot],
        "select":   packet.select[pilot],
        "residual": packet.residual[pilot],
        "topupd":   packet.topupd[pilot],
        "update":   packet.update[pilot],
    }


def measure_loop(run, limit):
    worst = None
    stage_worst = [None] * len(STAGES)
    uncontended = 0

    for packet in run.packets:
        check_pairing(run, packet)
        for pilot in range(packet.periods + 1):
            marks = pilot_marks(run, packet, pilot)
            loop = marks["update"] - marks["line"]
            stages = [marks[second] - marks[first] for _, first, second in STAGES]
            if any(stage < 0 for stage in stages):
                raise MeasureError(f"{packet.name(run.slots_per_part)} pilot {pilot}: marks out of order {marks}")

            # Another slot's pilot result or selection inside this loop means
            # that the two could have met.
            contended = any(other is not packet and marks["line"] <= cycle <= marks["update"]
                            for cycle, other in run.activity)
            print(f"{packet.name(run.slots_per_part)} pilot {pilot}: west port line {marks['line']}, "
                  f"stages {' '.join(str(stage) for stage in stages)}, loop {loop}"
                  f"{', contended' if contended else ''}")
            if contended:
                continue

            uncontended += 1
            worst = loop if worst is None else max(worst, loop)
            stage_worst = [stage if best is None else max(best, stage) for best, stage in zip(stage_worst, stages)]

    if uncontended == 0:
        raise MeasureError(f"case {run.case}: no uncontended pilot to measure")

    print(f"Largest stage delays over {uncontended} uncontended pilots, in cycles:")
    for (label, _, _), cycles in zip(STAGES, stage_worst):
        print(f"  {label:<32} {cycles:>3}")
    print(f"pilot_loop_cycles {worst}")
    if worst > limit:
        print(f"FAIL pilot loop {worst} cycles is above {limit}")
        return 1
    print(f"PASS pilot loop {worst} cycles, limit {limit}")
    return 0


# -----------------------------------------------------------------------------
# Update arrival against the first data read
# -----------------------------------------------------------------------------

# The read cycle is the edge that registers the read request, one edge before
# the macro's own. An update written at that edge or earlier is in the slot
# context before the macro is read, so a margin of zero passes.
def measure_margin(run, limit):
    worst = None
    for packet in run.packets:
        check_pairing(run, packet)
        name = packet.name(run.slots_per_part)
        margins = []
        for period in range(packet.periods):
            read = packet.first_reads.get(period)
            if read is None:
                raise MeasureError(f"{name}: word {PERIOD_WORDS * period + FIRST_DATA_WORD} of period {period} was never read")
            margins.append(read - packet.update[period + 1])
        smallest = min(margins)
        period = margins.index(smallest)
        print(f"{name}: {packet.periods} periods, smallest margin {smallest} cycles in period {period} "
              f"(update at {packet.update[period + 1]}, read at {packet.first_reads[period]})")
        worst = smallest if worst is None else min(worst, smallest)

    print(f"update_read_margin_cycles {worst}")
    if worst < limit:
        print(f"FAIL update margin {worst} cycles is below {limit}")
        return 1
    print(f"PASS every update lands before its first data read, margin {worst} cycles")
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measure", choices=("loop", "margin"))
    parser.add_argument("log")
    parser.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()

    try:
        run = Run(read_events(arguments.log))
        if arguments.measure == "loop":
            return measure_loop(run, arguments.limit)
        return measure_margin(run, arguments.limit)
    except MeasureError as error:
        print(f"FAIL cannot measure: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
