#!/usr/bin/env python3
# =============================================================================
# gen_slots8.py : back-to-back descriptor cases at SLOTS = 8
# =============================================================================

import argparse
import importlib
import os
import re
import shutil
import sys
import tempfile

ROOT      = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PACKAGE   = os.path.join("rtl", "common", "dsb_pkg.sv")
CASES_DIR = os.path.join(ROOT, "tests", "slots8", "cases")
SLOTS_LINE = re.compile(r"^(\s*localparam\s+int\s+SLOTS\s*=\s*)\d+(\s*;.*)$")

# Pairs
FIRST_LOCAL    = 3
SECOND_LOCAL   = 1
PAIR_LEAD      = 42
PAIR_PERIODS   = 1
PAIR_SPACING   = 5
AMPLITUDE      = 8.0
TIMING_PAIRS   = ((-3.75, -35.75), (-35.75, -3.75))
WAITING_TIMING = -3.75

# Run layout, in lines and chip beats
RUN_IN_BEATS   = 64
PAUSE_MARGIN   = 16
PASS_DELAY     = 10
AFTER_PACKET   = 2


# =============================================================================
# Model at the chosen build size
# =============================================================================

def sized_package(slots):
    """The package text with SLOTS set to the size given, and nothing else changed."""
    with open(os.path.join(ROOT, PACKAGE)) as handle:
        original = handle.read().splitlines(keepends=True)
    sized = [SLOTS_LINE.sub(rf"\g<1>{slots}\g<2>", line) for line in original]
    touched = [number for number, line in enumerate(original) if SLOTS_LINE.match(line)]
    changed = [number for number, (old, new) in enumerate(zip(original, sized)) if old != new]
    if len(touched) != 1 or not set(changed) <= set(touched):
        raise RuntimeError(f"{PACKAGE} does not hold exactly one SLOTS line")
    return "".join(sized)


def load_generator(tree, slots):
    """Copies the model and the case generator beside a package of the chosen size,
    where the model's package path resolves, and imports the generator from there."""
    os.makedirs(os.path.join(tree, "rtl", "common"))
    with open(os.path.join(tree, PACKAGE), "w") as handle:
        handle.write(sized_package(slots))
    shutil.copytree(os.path.join(ROOT, "model"), os.path.join(tree, "model"),
                    ignore=shutil.ignore_patterns("__pycache__"))
    os.makedirs(os.path.join(tree, "tests"))
    shutil.copy(os.path.join(ROOT, "tests", "gen_cases.py"), os.path.join(tree, "tests"))

    sys.path.insert(0, os.path.join(tree, "tests"))
    generator = importlib.import_module("gen_cases")
    model = sys.modules["dsb_model"]
    if generator.SLOTS != slots or not os.path.abspath(model.__file__).startswith(os.path.abspath(tree)):
        raise RuntimeError(f"the model copy runs at SLOTS = {generator.SLOTS}, not {slots}")
    return generator


# =============================================================================
# Cases
# =============================================================================

class Plan:

    def __init__(self, generator, name, seed, second):
        self.gen = generator
        self.name = name
        self.second = second
        self.case = generator.Case(name, seed)
        # A slot's lane turn comes once every CHIP_INTERVAL cycles, so the
        # pairs of each pause and of each partition meet every phase of it.
        self.phases = generator.CHIP_INTERVAL
        self.pairs = []
        self.waiting = []

    def slot(self, partition, local):
        return partition * self.gen.SLOTS + local

    def pair_lines(self, earliest, phase):
        """Ten lines in a row from earliest on, in a pause, the fifth on the phase."""
        first = earliest + (phase - (earliest + PAIR_SPACING - 1)) % self.phases
        lines = self.case.stim.reserve(2 * PAIR_SPACING, first)
        if lines != list(range(first, first + 2 * PAIR_SPACING)):
            raise self.gen.StimulusError(f"{self.name}: the pair at line {first} is not in a pause")
        return lines[:PAIR_SPACING], lines[PAIR_SPACING:]

    def transmission(self, start, code, timing):
        return self.case.transmission(PAIR_PERIODS, start, self.case.codes[code], AMPLITUDE, timing=timing)

    def dropped_words(self, slot, start, code, timing):
        rng = self.case.rng
        return self.gen.descriptor_words(slot, PAIR_PERIODS, start, self.case.codes[code],
                                         int(rng.integers(0, 1 << 16)), 0, 0, round(timing * (1 << 20)))

    def pause(self, number, earliest):
        """One pause: a pair in each partition, the first descriptors' last words on
        every phase once, then a pass that runs all packets. Returns the last packet chip line."""
        case = self.case
        gen = self.gen
        start = case.next_index(earliest) + PAIR_LEAD
        line = earliest

        # Slots that wait when the second descriptors name them
        if self.second == "waiting":
            for partition in range(gen.GLOBAL_SLOTS // gen.SLOTS):
                lines = case.stim.reserve(PAIR_SPACING, line)
                signal = self.transmission(start, 8 + partition, WAITING_TIMING)
                case.load(lines, self.slot(partition, SECOND_LOCAL), signal, **case.errors())
                self.waiting.append((self.slot(partition, SECOND_LOCAL), start, lines[-1]))
                line = lines[-1] + 2 * PAIR_SPACING

        for partition in range(gen.GLOBAL_SLOTS // gen.SLOTS):
            phase = (partition + number) % self.phases
            first_lines, second_lines = self.pair_lines(line, phase)
            first_timing, second_timing = TIMING_PAIRS[(partition + number) % len(TIMING_PAIRS)]
            first_slot = self.slot(partition, FIRST_LOCAL)
            second_slot = self.slot(partition, FIRST_LOCAL if self.second == "same" else SECOND_LOCAL)

            first = self.transmission(start, 2 * partition, first_timing)
            case.load(first_lines, first_slot, first, **case.errors())
            if self.second == "free":
                second = self.transmission(start, 2 * partition + 1, second_timing)
                case.load(second_lines, second_slot, second, **case.errors())
            else:
                words = self.dropped_words(second_slot, start, 2 * partition + 1, second_timing)
                case.stim.write(second_lines, gen.KIND_DESCRIPTOR, words)
            self.pairs.append((number, partition, first_slot, start, first_lines[-1], second_slot,
                               second_lines[-1]))
            line = second_lines[-1] + 1 + PAIR_SPACING

        # The pass, from a few lines after the last descriptor
        chips = gen.PERIOD_CHIPS * PAIR_PERIODS + gen.SF
        case.stim.chips(line + PASS_DELAY, PAIR_LEAD + chips + AFTER_PACKET)
        return case.chip_line(start + chips - 1)

    def build(self):
        gen = self.gen
        case = self.case
        case.stream(beats=RUN_IN_BEATS)
        line = max(case.configure(gen.FIRST_BEAT_LINE), case.chip_line(RUN_IN_BEATS - 1)) + PAUSE_MARGIN
        for number in range(self.phases):
            last = self.pause(number, line)
            line = last + gen.FREE_SURE_CYCLES
        case.build(last + gen.TAIL_LINES)
        self.check()
        return self

    # -------------------------------------------------------------------------
    # Checks of the stimulus
    # -------------------------------------------------------------------------

    def packet(self, slot, start, line):
        found = [packet for packet in self.case.model.packets
                 if (packet.slot, packet.start, packet.line) == (slot, start, line)]
        return found[0] if found else None

    def check(self):
        gen = self.gen
        model = self.case.model
        dropped = {(line, reason) for line, reason, _ in model.dropped}
        problems = []
        self.changed = []

        for slot, start, line in self.waiting:
            if self.packet(slot, start, line) is None:
                problems.append(f"slot {slot} at line {line} is not taken")

        phases = {}
        for number, partition, first_slot, start, first_line, second_slot, second_line in self.pairs:
            where = f"pause {number} partition {partition}"
            phases.setdefault(("partition", partition), set()).add(first_line % self.phases)
            phases.setdefault(("pause", number), set()).add(first_line % self.phases)

            # Chip beats stopped around the pair
            index = self.case.next_index(first_line)
            before, after = self.case.chip_line(index - 1), self.case.chip_line(index)
            first_word = first_line - PAIR_SPACING + 1
            if after - before <= gen.CHIP_INTERVAL or not before < first_word < second_line < after:
                problems.append(f"{where}: the pair is not in a pause")

            first = self.packet(first_slot, start, first_line)
            second = self.packet(second_slot, start, second_line)
            if first is None or len(first.symbols) != 7 * PAIR_PERIODS:
                problems.append(f"{where}: slot {first_slot} does not run its packet")
                continue
            if first.first_beat - self.case.next_index(first_line) != PAIR_LEAD:
                problems.append(f"{where}: lead other than {PAIR_LEAD}")
            if second_line - first_line != PAIR_SPACING:
                problems.append(f"{where}: last words {second_line - first_line} lines apart")
            if self.second == "free" and second is None:
                problems.append(f"{where}: slot {second_slot} does not take the second descriptor")
            if self.second != "free" and (second is not None or (second_line, "busy slot") not in dropped):
                problems.append(f"{where}: the second descriptor is not dropped as for a busy slot")

            # The first packet run with the second descriptor's timing offset
            timing = model.lines[second_line] & 0x0FFFFFFF
            if timing == first.words[4]:
                problems.append(f"{where}: both descriptors carry one timing offset")
            moved = model.replay(first, {}, words=first.words[:4] + [timing])
            count = sum(a != b for a, b in zip(gen.symbol_values(moved), gen.symbol_values(first)))
            self.changed.append(count)
            if count == 0:
                problems.append(f"{where}: the second timing offset leaves slot {first_slot}'s symbols as they are")

        for (kind, number), seen in phases.items():
            if len(seen) != self.phases:
                problems.append(f"{kind} {number}: first descriptors on phases {sorted(seen)} only")
        if problems:
            raise gen.StimulusError(f"{self.name}: " + "; ".join(problems))

    # -------------------------------------------------------------------------
    # Vector files
    # -------------------------------------------------------------------------

    def files(self, header):
        expect = self.case.model.expect_words()
        texts = {}
        for name, words, digits in (("meta.hex", [len(self.case.lines), len(expect)], 8),
                                    ("stim.hex", self.case.lines, 10),
                                    ("expect.hex", expect, 26)):
            texts[name] = f"// {header}\n" + "".join(f"{word:0{digits}x}\n" for word in words)
        return texts


CASES = (
    ("back_to_back_free",    1501, "free"),
    ("back_to_back_same",    1502, "same"),
    ("back_to_back_waiting", 1503, "waiting"),
)


def generate(generator):
    plans = [Plan(generator, name, seed, second).build() for name, seed, second in CASES]
    print(f"{'case':<22} {'lines':>6} {'symbols':>7} {'pairs':>5} {'changed':>9} {'errors':>9}")
    for plan in plans:
        errors, decided = plan.case.symbol_errors()
        print(f"{plan.name:<22} {len(plan.case.lines):>6} {len(plan.case.model.symbols()):>7} "
              f"{len(plan.pairs):>5} {min(plan.changed):>4}..{max(plan.changed):<4} {errors:>4}/{decided:<4}")
    return plans


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes or checks the back-to-back descriptor cases.")
    parser.add_argument("--slots", type=int, default=8, choices=(6, 8), help="build size of the model")
    parser.add_argument("--out", help=f"case folder (default {os.path.relpath(CASES_DIR, ROOT)} at SLOTS = 8)")
    parser.add_argument("--check", action="store_true", help="compare the stored cases with the generator's")
    arguments = parser.parse_args()

    out = arguments.out or (CASES_DIR if arguments.slots == 8 else None)
    if out is None:
        parser.error("--out is needed at SLOTS = 6")
    header = (f"Generated by tests/slots8/gen_slots8.py from the reference model at SLOTS = {arguments.slots}."
              " Do not edit.")

    with tempfile.TemporaryDirectory(prefix="slots8_model_") as tree:
        plans = generate(load_generator(tree, arguments.slots))

    if not arguments.check:
        for plan in plans:
            folder = os.path.join(out, plan.name)
            os.makedirs(folder, exist_ok=True)
            for name, text in plan.files(header).items():
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(text)
        return 0

    failed = False
    names = {plan.name for plan in plans}
    stored = sorted(name for name in os.listdir(out) if os.path.isdir(os.path.join(out, name))) \
        if os.path.isdir(out) else []
    for name in stored:
        if name not in names:
            print(f"FAIL {name}: no such case in the generator")
            failed = True
    for plan in plans:
        problems = []
        for name, text in plan.files(header).items():
            path = os.path.join(out, plan.name, name)
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        problems.append(f"{name} differs from the generator's")
            except OSError as error:
                problems.append(f"{name} cannot be read ({error.strerror})")
        print(f"{'FAIL' if problems else 'PASS'} {plan.name}" + "".join(f": {problem}" for problem in problems))
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
