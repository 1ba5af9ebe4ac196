#!/usr/bin/env python3
# =============================================================================
# dsb_model.py : bit-exact reference model of the despreader bank
# =============================================================================

import os
import re

from gen_trig_rom import cos8, sin8

# =============================================================================
# Constants
# =============================================================================

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "common", "dsb_pkg.sv")


def package_slots(path=PACKAGE):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RuntimeError(f"cannot read SLOTS from {path}: {error}") from error
    found = re.findall(r"^\s*localparam\s+int\s+SLOTS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"{path} does not hold exactly one 'localparam int SLOTS = N;'")
    slots = int(found[0])
    if slots not in (6, 8):
        raise RuntimeError(f"{path} sets SLOTS = {slots}, the model supports 6 or 8")
    return slots


SF                 = 16
SYMBOLS_PER_PERIOD = 8
PERIOD_CHIPS       = 128
PILOT_WORDS        = SF // 2
SLOTS              = package_slots()
PARTITIONS         = 4
GLOBAL_SLOTS       = SLOTS * PARTITIONS
CHIP_INTERVAL      = SLOTS // 2
LAG                = {8: 73, 6: 75}[SLOTS]
DRIFT_SHIFT_RESET  = 22
GAIN_ROWS          = 64
UPDATE_CHIP        = 48
MIN_LEAD           = 32
INDEX_MODULUS      = 1 << 16

KIND_CHIP          = 0
KIND_DESCRIPTOR    = 1
KIND_CONFIG        = 2

DRIFT_SHIFT_ADDRESS = 0x0000
GAIN_ADDRESS        = 0x1000

COSINE = [cos8(index) for index in range(256)]
SINE   = [sin8(index) for index in range(256)]

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

# Windows around the slot's last chip, in cycles, inside which the outcome of
# a descriptor or a gain write is left open by the specification. A slot
# writes one snapshot word per turn of SLOTS cycles and reads its last data
# word LAG words after writing it, which is LAG - PILOT_WORDS turns after the
# last chip. Its last symbol leaves within the symbol latency bound or soon
# after that read, whichever is later.
SYMBOL_LATENCY_CYCLES = 640
DRAIN_CYCLES          = (LAG - PILOT_WORDS) * SLOTS
BUSY_SURE_CYCLES      = DRAIN_CYCLES - 120
FREE_SURE_CYCLES      = max(SYMBOL_LATENCY_CYCLES, LAG * SLOTS) + 160
GAIN_READ_CYCLES      = 200
WINDOW_LEAD           = 30


class StimulusError(Exception):
    pass


# =============================================================================
# Arithmetic
# =============================================================================

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_field(word, low, width):
    return wrap(field(word, low, width), width)


def code_sign(code, chip):
    return 1 - 2 * ((code >> chip) & 1)


# =============================================================================
# Vector words
# =============================================================================

def stim_word(data=0, kind=0, last=0, valid=1, reset=0, test_mode=0):
    return (reset << 39) | (test_mode << 38) | (valid << 37) | (kind << 35) | (last << 34) | (data & 0xFFFFFFFF)


def symbol_data(slot, index, value_i, value_q):
    return ((value_i & 0xFFFF) << 48) | ((value_q & 0xFFFF) << 32) | (slot << 24) | index


def expect_word(symbol):
    flags = (symbol.uncontended << 2) | (symbol.optional << 1) | symbol.last
    return (flags << 96) | (symbol.line << 64) | symbol_data(symbol.slot, symbol.index, symbol.value_i, symbol.value_q)


def decode_stim(word):
    return {
        "reset":     field(word, 39, 1),
        "test_mode": field(word, 38, 1),
        "valid":     field(word, 37, 1),
        "kind":      field(word, 35, 2),
        "last":      field(word, 34, 1),
        "data":      field(word, 0, 32),
    }


# =============================================================================
# Descriptor and gain row fields
# =============================================================================

def descriptor_words(slot, periods, start, code, phase, frequency, rate, timing):
    return [
        (slot & 0x1F) | ((periods & 0xFF) << 8) | ((start & 0xFFFF) << 16),
        (code & 0xFFFF) | ((phase & 0xFFFF) << 16),
        frequency & 0xFFFFFFFF,
        rate & 0xFFFFFFFF,
        timing & 0x0FFFFFFF,
    ]


def gain_row(alpha, beta, gamma):
    return alpha | (beta << 21) | (gamma << 42)


def gain_fields(row):
    return field(row, 0, 21), field(row, 21, 21), field(row, 42, 21)


# =============================================================================
# Phase measurement and least-squares update
# =============================================================================

def cordic_angle(pilot_i, pilot_q):
    if pilot_i < 0:
        x, y, z = wrap(-pilot_i << 3, 18), wrap(-pilot_q << 3, 18), 0x8000
    else:
        x, y, z = wrap(pilot_i << 3, 18), wrap(pilot_q << 3, 18), 0

    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = wrap(x + (y >> step), 18), wrap(y - (x >> step), 18), z + angle
        else:
            x, y, z = wrap(x - (y >> step), 18), wrap(y + (x >> step), 18), z - angle

    return wrap(z, 16)


def least_squares(row, residual):
    alpha, beta, gamma = gain_fields(row)
    dphi = wrap((alpha * residual) >> 20, 16)
    dfreq = sat((beta * residual) >> 2, 26)
    drate = sat(gamma * residual, 24)
    return dphi, dfreq, drate


def residual_set(residual, previous):
    residual_prev, dphi_prev, dfreq_prev = previous
    base = wrap(residual_prev - dphi_prev, 16)
    step = wrap(residual - base, 16)
    k1 = wrap(dphi_prev - ((24 * dfreq_prev) >> 24), 16)
    k2 = wrap(dphi_prev - ((8 * dfreq_prev) >> 24), 16)
    return base, step, k1, k2


def rotate(value_i, value_q, index):
    cosine = COSINE[index & 0xFF]
    sine = SINE[index & 0xFF]
    return (value_i * cosine + value_q * sine + 64) >> 7, (value_q * cosine - value_i * sine + 64) >> 7


# =============================================================================
# Records
# =============================================================================

class Packet:

    def __init__(self, epoch, line, words):
        self.epoch = epoch
        self.line = line
        self.words = list(words)
        self.slot = field(words[0], 0, 5)
        self.periods = field(words[0], 8, 8)
        self.start = field(words[0], 16, 16)
        self.code = field(words[1], 0, 16)
        self.phase = field(words[1], 16, 16)
        self.frequency = signed_field(words[2], 0, 32)
        self.rate = signed_field(words[3], 0, 32)
        self.timing = signed_field(words[4], 0, 28)
        self.chips = PERIOD_CHIPS * self.periods + SF
        self.first_beat = None
        self.cut = False
        self.alone = False
        self.residuals = []
        self.residual_sets = {}
        self.states = []
        self.offsets = []
        self.symbols = []

    def chip_line(self, epoch, chip):
        return epoch.chip_lines[self.first_beat + chip]


class Symbol:

    def __init__(self, packet, index, value_i, value_q, line, despread):
        self.slot = packet.slot
        self.index = index
        self.value_i = value_i
        self.value_q = value_q
        self.line = line
        self.despread = despread
        self.last = int(index == 7 * packet.periods - 1)
        self.optional = 0
        self.uncontended = 0


class Epoch:

    def __init__(self, number, first_line):
        self.number = number
        self.first_line = first_line
        self.end_line = None
        self.chip_lines = []
        self.samples_i = []
        self.samples_q = []
        self.drift_writes = [(first_line, DRIFT_SHIFT_RESET)]
        self.gain_writes = {}
        self.descriptors = []
        self.packets = []

    def beats(self):
        return len(self.chip_lines)


# =============================================================================
# West port
# =============================================================================

class WestPort:

    def __init__(self):
        self.epochs = []
        self.epoch = None
        self.kind = None
        self.words = []
        self.dropped = []

    def run(self, lines):
        if not lines or not decode_stim(lines[0])["reset"]:
            raise StimulusError("the stimulus must start with the reset asserted")

        accept_from = None
        in_reset = False
        for line, word in enumerate(lines):
            beat = decode_stim(word)

            if beat["reset"]:
                if not in_reset and self.epoch is not None:
                    self.epoch.end_line = line
                in_reset = True
                accept_from = None
                continue

            if in_reset:
                in_reset = False
                accept_from = line if beat["test_mode"] else line + 2
                self.epoch = Epoch(len(self.epochs), accept_from)
                self.epochs.append(self.epoch)
                self.kind = None
                self.words = []

            if line < accept_from or not beat["valid"]:
                continue
            self.beat(line, beat)

        return self.epochs

    def beat(self, line, beat):
        kind = beat["kind"]
        data = beat["data"]

        if kind == KIND_CHIP:
            self.epoch.chip_lines.append(line)
            for shift in (0, 16):
                self.epoch.samples_i.append(signed_field(data, shift, 8))
                self.epoch.samples_q.append(signed_field(data, shift + 8, 8))
            return

        if kind not in (KIND_DESCRIPTOR, KIND_CONFIG):
            return

        # A beat of the other packet kind cuts the open packet and starts its own.
        if self.kind is not None and self.kind != kind:
            self.dropped.append((line, "cut packet", self.words))
            self.words = []
        self.kind = kind
        self.words.append(data)

        if beat["last"]:
            words = self.words
            self.kind = None
            self.words = []
            if kind == KIND_DESCRIPTOR:
                self.descriptor(line, words)
            else:
                self.configuration(line, words)

    def descriptor(self, line, words):
        if len(words) != 5:
            self.dropped.append((line, "descriptor word count", words))
            return
        self.epoch.descriptors.append((line, self.epoch.beats(), words))

    def configuration(self, line, words):
        address = field(words[0], 0, 16)
        if address == DRIFT_SHIFT_ADDRESS and len(words) == 2:
            self.epoch.drift_writes.append((line, field(words[1], 0, 5)))
        elif GAIN_ADDRESS <= address < GAIN_ADDRESS + GAIN_ROWS and len(words) == 3:
            row = address - GAIN_ADDRESS
            self.epoch.gain_writes.setdefault(row, []).append((line, words[1] | (words[2] << 32)))
        else:
            self.dropped.append((line, "configuration packet", words))


# =============================================================================
# Slot processing
# =============================================================================

class SlotModel:

    def __init__(self, epoch, packet, samples_i, samples_q, rows=None):
        self.epoch = epoch
        self.packet = packet
        self.samples_i = samples_i
        self.samples_q = samples_q
        self.rows = rows or {}

    def drift_shift(self, line):
        value = DRIFT_SHIFT_RESET
        for write_line, shift in self.epoch.drift_writes:
            if write_line <= line:
                value = shift
        return value

    def gain(self, row, pilot_line):
        if row in self.rows:
            return self.rows[row]

        # A row not written since the reset reads as zero gains
        writes = self.epoch.gain_writes.get(row, [])
        before = [value for write_line, value in writes if write_line <= pilot_line]
        value = before[-1] if before else 0
        for write_line, other in writes:
            if pilot_line < write_line <= pilot_line + GAIN_READ_CYCLES and other != value:
                raise StimulusError(f"gain row {row} rewritten at line {write_line} while read near line {pilot_line}")
        return value

    def check_drift_shift(self, last_line):
        values = {self.drift_shift(self.packet.line)}
        for write_line, shift in self.epoch.drift_writes:
            if self.packet.line <= write_line <= last_line:
                values.add(shift)
        if len(values) > 1:
            raise StimulusError(f"drift shift changed while slot {self.packet.slot} was busy")

    def correction(self, pending):
        """The pending update as the front end adds it."""
        return pending

    def available_chips(self):
        beats = self.epoch.beats()
        return max(0, min(self.packet.chips, beats - 1 - self.packet.first_beat))

    def run(self):
        packet = self.packet
        chips = self.available_chips()
        if chips < packet.chips and not packet.cut:
            raise StimulusError(f"slot {packet.slot} packet at chip {packet.start} is short of chip beats")

        phase = packet.phase << 16
        frequency = packet.frequency << 16
        rate = packet.rate
        offset = packet.timing
        pending = None
        previous = None
        residual_sets = packet.residual_sets
        compensated_i = []
        compensated_q = []

        for chip in range(chips):
            if chip % PERIOD_CHIPS == UPDATE_CHIP and pending is not None:
                dphi, dfreq, drate = self.correction(pending)
                phase = wrap(phase + (dphi << 16), 32) & 0xFFFFFFFF
                frequency = wrap(frequency + (dfreq << 8), 48)
                rate = wrap(rate + drate, 32)
                pending = None

            # Interpolation
            whole = offset >> 20
            fraction = field(offset, 16, 4)
            if not -48 <= whole <= 1:
                raise StimulusError(f"slot {packet.slot} chip {chip} timing {whole} outside the drift bound")
            packet.offsets.append(offset)
            sample = 2 * (packet.first_beat + chip) + whole
            if sample < 0:
                raise StimulusError(f"slot {packet.slot} chip {chip} reads before capture chip 0")
            a_i, b_i = self.samples_i[sample], self.samples_i[sample + 1]
            a_q, b_q = self.samples_q[sample], self.samples_q[sample + 1]
            value_i = a_i + (((b_i - a_i) * fraction) >> 4)
            value_q = a_q + (((b_q - a_q) * fraction) >> 4)

            # Carrier rotation
            index = phase >> 24
            cosine, sine = COSINE[index], SINE[index]
            compensated_i.append(sat((value_i * cosine + value_q * sine + 64) >> 7, 8))
            compensated_q.append(sat((value_q * cosine - value_i * sine + 64) >> 7, 8))

            # Recurrences
            frequency_high = frequency >> 16
            shift = self.drift_shift(packet.chip_line(self.epoch, chip))
            phase = (phase + frequency_high) & 0xFFFFFFFF
            offset = wrap(offset - (frequency_high >> shift), 28)
            frequency = wrap(frequency + rate, 48)

            # Pilot loop
            if chip % PERIOD_CHIPS == SF - 1:
                pilot = chip // PERIOD_CHIPS
                first = chip - (SF - 1)
                pilot_i = wrap(sum(code_sign(packet.code, k) * compensated_i[first + k] for k in range(SF)), 13)
                pilot_q = wrap(sum(code_sign(packet.code, k) * compensated_q[first + k] for k in range(SF)), 13)
                residual = cordic_angle(pilot_i, pilot_q)
                row = self.gain(min(pilot, GAIN_ROWS - 1), packet.chip_line(self.epoch, chip))
                dphi, dfreq, drate = least_squares(row, residual)
                if pilot >= 1:
                    residual_sets[pilot - 1] = residual_set(residual, previous)
                previous = (residual, dphi, dfreq)
                packet.residuals.append((residual, dphi, dfreq, drate, pilot_i, pilot_q))
                packet.states.append((phase, frequency, rate))
                if pilot < packet.periods:
                    pending = (dphi, dfreq, drate)

        if not packet.cut:
            self.check_drift_shift(packet.chip_line(self.epoch, packet.chips - 1))

        # Data pass
        for period in range(packet.periods):
            if period not in residual_sets:
                break
            base, step, k1, k2 = residual_sets[period]
            for symbol in range(1, SYMBOLS_PER_PERIOD):
                first = PERIOD_CHIPS * period + SF * symbol
                total_i = wrap(sum(code_sign(packet.code, k) * compensated_i[first + k] for k in range(SF)), 13)
                total_q = wrap(sum(code_sign(packet.code, k) * compensated_q[first + k] for k in range(SF)), 13)
                rho = base + ((step * symbol) >> 3)
                if symbol == 1:
                    rho += k1
                elif symbol == 2:
                    rho += k2
                rho = wrap(rho, 16) & 0xFFFF
                value_i, value_q = rotate(total_i, total_q, rho >> 8)
                index = 7 * period + symbol - 1
                line = packet.chip_line(self.epoch, first + SF - 1)
                packet.symbols.append(Symbol(packet, index, value_i, value_q, line, (total_i, total_q)))


# =============================================================================
# Top level
# =============================================================================

class Model:

    def __init__(self, lines):
        self.lines = list(lines)
        self.port = WestPort()
        self.epochs = self.port.run(self.lines)
        self.packets = []
        self.dropped = list(self.port.dropped)
        for epoch in self.epochs:
            self.accept(epoch)
        self.mark_contention()
        for packet in self.packets:
            epoch = self.epochs[packet.epoch]
            SlotModel(epoch, packet, epoch.samples_i, epoch.samples_q).run()
        self.mark_flags()

    def replay(self, packet, rows, words=None, slot_model=SlotModel):
        """The packet processed again, with the gain rows that rows names in place of the
        table's, descriptor words in place of its own, or another slot model."""
        epoch = self.epochs[packet.epoch]
        again = Packet(packet.epoch, packet.line, packet.words if words is None else words)
        again.first_beat = packet.first_beat
        again.cut = packet.cut
        slot_model(epoch, again, epoch.samples_i, epoch.samples_q, rows).run()
        return again

    def last_chip_line(self, epoch, packet):
        index = packet.first_beat + packet.chips - 1
        if index + 1 < epoch.beats():
            return epoch.chip_lines[index]
        return None

    def accept(self, epoch):
        previous = {}
        for line, beats, words in epoch.descriptors:
            packet = Packet(epoch.number, line, words)
            lead = (packet.start - beats) % INDEX_MODULUS
            packet.first_beat = beats + lead

            if packet.periods == 0:
                self.dropped.append((line, "zero periods", words))
                continue
            if lead < MIN_LEAD or lead >= INDEX_MODULUS // 2:
                self.dropped.append((line, "late descriptor", words))
                continue
            if packet.slot >= GLOBAL_SLOTS:
                raise StimulusError(f"descriptor at line {line} names slot {packet.slot}, which does not exist")

            # Busy slot
            older = previous.get(packet.slot)
            if older is not None:
                last_line = self.last_chip_line(epoch, older)
                if last_line is None or line <= last_line + BUSY_SURE_CYCLES:
                    self.dropped.append((line, "busy slot", words))
                    continue
                if line < last_line + FREE_SURE_CYCLES:
                    raise StimulusError(f"descriptor at line {line} for slot {packet.slot} while it may still drain")

            if 2 * packet.first_beat + (packet.timing >> 20) < 0:
                raise StimulusError(f"descriptor at line {line} reads before capture chip 0")
            self.check_interval(epoch, packet)
            previous[packet.slot] = packet
            epoch.packets.append(packet)
            self.packets.append(packet)

    def check_interval(self, epoch, packet):
        first = max(0, packet.first_beat - WINDOW_LEAD)
        last = packet.first_beat + packet.chips + 2
        if epoch.end_line is None and epoch.beats() < last:
            raise StimulusError(f"slot {packet.slot} packet at chip {packet.start} lacks two chip beats after its end")
        lines = epoch.chip_lines[first:last]
        for earlier, later in zip(lines, lines[1:]):
            if later - earlier != CHIP_INTERVAL:
                raise StimulusError(f"chip beats at lines {earlier} and {later} break the chip interval")

    def activity(self, packet):
        epoch = self.epochs[packet.epoch]
        first_line = packet.line
        if packet.first_beat < epoch.beats():
            first_line = max(first_line, epoch.chip_lines[packet.first_beat] - 16 * CHIP_INTERVAL)
        last_line = self.last_chip_line(epoch, packet)
        end_line = (last_line if last_line is not None else len(self.lines)) + FREE_SURE_CYCLES
        if epoch.end_line is not None and epoch.end_line < end_line:
            packet.cut = True
        return first_line, end_line

    def mark_contention(self):
        spans = [self.activity(packet) for packet in self.packets]
        for packet, span in zip(self.packets, spans):
            overlaps = [other for other in spans if other is not span and other[0] < span[1] and span[0] < other[1]]
            packet.alone = not overlaps

    def mark_flags(self):
        for packet in self.packets:
            for symbol in packet.symbols:
                symbol.optional = int(packet.cut)
                symbol.uncontended = int(packet.alone and not packet.cut)

    def symbols(self):
        ordered = []
        for slot in range(GLOBAL_SLOTS):
            for packet in self.packets:
                if packet.slot == slot:
                    ordered.extend(packet.symbols)
        return ordered

    def expect_words(self):
        return [expect_word(symbol) for symbol in self.symbols()]


# =============================================================================
# Vector files
# =============================================================================

def read_hex(path):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_hex(path, words, digits, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
