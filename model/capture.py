#!/usr/bin/env python3
# =============================================================================
# capture.py : spread packets and the sampled capture they form
# =============================================================================

import numpy as np

from dsb_model import PERIOD_CHIPS, SF, SYMBOLS_PER_PERIOD, descriptor_words

# =============================================================================
# Codes
# =============================================================================

def walsh_codes(mask):
    rows = [[1]]
    while len(rows) < SF:
        rows = [row + row for row in rows] + [row + [-value for value in row] for row in rows]

    codes = []
    for row in rows:
        code = 0
        for chip, value in enumerate(row):
            if value * (1 - 2 * ((mask >> chip) & 1)) < 0:
                code |= 1 << chip
        codes.append(code)
    return codes


def chip_signs(code):
    return np.array([1 - 2 * ((code >> chip) & 1) for chip in range(SF)])


# =============================================================================
# Packet signal
# =============================================================================

class Transmission:
    """One packet as sent, with its true carrier and code timing."""

    def __init__(self, rng, periods, start, code, amplitude, phase, frequency, rate, timing, drift_gain):
        self.periods = periods
        self.start = start
        self.code = code
        self.amplitude = amplitude
        self.phase = phase
        self.frequency = frequency
        self.rate = rate
        self.timing = timing
        self.drift_gain = drift_gain
        self.chips = PERIOD_CHIPS * periods + SF
        self.data = rng.choice([-1.0, 1.0], size=(7 * periods, 2)) @ np.array([1.0, 1.0j])

    def symbols(self):
        values = np.full(self.chips // SF, np.sqrt(2.0), dtype=complex)
        for period in range(self.periods):
            first = period * SYMBOLS_PER_PERIOD
            values[first + 1:first + SYMBOLS_PER_PERIOD] = self.data[7 * period:7 * period + 7]
        return values

    def chip_phase(self, chip):
        return self.phase + self.frequency * chip + self.rate * chip * (chip - 1) / 2

    def chip_timing(self, chip):
        return self.timing - self.drift_gain * (self.frequency * chip + self.rate * chip * (chip - 1) / 2)

    def chip_values(self):
        chip = np.arange(self.chips)
        spread = np.repeat(self.symbols(), SF) * np.tile(chip_signs(self.code), self.chips // SF)
        return self.amplitude * spread * np.exp(2j * np.pi * self.chip_phase(chip))

    def add_to(self, capture):
        """Samples the packet twice per chip, interpolating linearly between chips at the true timing."""
        chip = np.arange(-2, self.chips + 2)
        position = 2.0 * (self.start + chip) + self.chip_timing(chip)
        values = np.zeros(chip.size, dtype=complex)
        values[2:-2] = self.chip_values()

        first = max(0, int(np.ceil(position[0])))
        last = min(capture.size - 1, int(np.floor(position[-1])))
        samples = np.arange(first, last + 1)
        time = np.interp(samples, position, chip.astype(float))
        capture[first:last + 1] += np.interp(time, chip, values.real) + 1j * np.interp(time, chip, values.imag)

    def descriptor(self, slot, phase_error=0.0, frequency_error=0.0, rate_error=0.0, timing_error=0.0):
        phase = round((self.phase + phase_error) * (1 << 16)) % (1 << 16)
        frequency = round((self.frequency + frequency_error) * (1 << 32))
        rate = round((self.rate + rate_error) * (1 << 48))
        timing = round((self.timing + timing_error) * (1 << 20))
        return descriptor_words(slot, self.periods, self.start, self.code, phase, frequency, rate, timing)


# =============================================================================
# Capture
# =============================================================================

def capture(rng, beats, transmissions, noise):
    """Returns the chip beat words of a capture of the given length."""
    samples = np.zeros(2 * beats, dtype=complex)
    for transmission in transmissions:
        transmission.add_to(samples)
    samples += noise * (rng.standard_normal(samples.size) + 1j * rng.standard_normal(samples.size))

    value_i = np.clip(np.round(samples.real), -128, 127).astype(int) & 0xFF
    value_q = np.clip(np.round(samples.imag), -128, 127).astype(int) & 0xFF
    words = value_i[0::2] | (value_q[0::2] << 8) | (value_i[1::2] << 16) | (value_q[1::2] << 24)
    return [int(word) for word in words]


def clipped_share(words):
    samples = []
    for word in words:
        samples.extend((word >> shift) & 0xFF for shift in (0, 8, 16, 24))
    return sum(sample in (0x7F, 0x80) for sample in samples) / max(1, len(samples))
