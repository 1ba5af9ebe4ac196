#!/usr/bin/env python3
# =============================================================================
# stimulus.py : west-port beat schedule for one test case
# =============================================================================

from dsb_model import CHIP_INTERVAL, DRIFT_SHIFT_ADDRESS, KIND_CHIP, KIND_CONFIG, stim_word
from gain_table import row_packet

CHIP     = "chip"
RESERVED = "reserved"


class Stimulus:

    def __init__(self, test_mode=0):
        self.test_mode = test_mode
        self.beats = []
        self.resets = []
        self.chip_words = {}

    def grow(self, count):
        while len(self.beats) < count:
            self.beats.append(None)
            self.resets.append(0)

    def free(self, line):
        self.grow(line + 1)
        return self.beats[line] is None and not self.resets[line]

    # -------------------------------------------------------------------------
    # Reset and chip beats
    # -------------------------------------------------------------------------

    def assert_reset(self, first, count):
        self.grow(first + count)
        for line in range(first, first + count):
            self.resets[line] = 1

    def chips(self, first, count, interval=CHIP_INTERVAL):
        lines = [first + interval * beat for beat in range(count)]
        for line in lines:
            self.grow(line + 1)
            if self.beats[line] is not None:
                raise ValueError(f"line {line} already holds a beat")
            self.beats[line] = CHIP
        return lines

    def epochs(self):
        """First accepting line and accepted chip beat lines of each reset epoch."""
        epochs = []
        accept_from = None
        for line, beat in enumerate(self.beats):
            if self.resets[line]:
                accept_from = None
                continue
            if accept_from is None:
                accept_from = line if self.test_mode else line + 2
                epochs.append((accept_from, []))
            if beat == CHIP and line >= accept_from:
                epochs[-1][1].append(line)
        return epochs

    def epoch_of(self, line):
        number = 0
        for index, (accept_from, _) in enumerate(self.epochs()):
            if accept_from <= line:
                number = index
        return number

    def next_index(self, line):
        _, chip_lines = self.epochs()[self.epoch_of(line)]
        return sum(1 for chip_line in chip_lines if chip_line < line)

    def chip_line(self, index, epoch):
        return self.epochs()[epoch][1][index]

    # -------------------------------------------------------------------------
    # Packets in the free cycles
    # -------------------------------------------------------------------------

    def reserve(self, count, earliest):
        lines = []
        line = earliest
        while len(lines) < count:
            if self.free(line):
                lines.append(line)
                self.beats[line] = RESERVED
            line += 1
        return lines

    def write(self, lines, kind, words, last=True):
        for position, (line, word) in enumerate(zip(lines, words)):
            tlast = int(last and position == len(words) - 1)
            self.beats[line] = (kind, word, tlast)

    def send(self, kind, words, earliest, last=True):
        lines = self.reserve(len(words), earliest)
        self.write(lines, kind, words, last)
        return lines[-1]

    def place(self, line, kind, word, last=0):
        self.grow(line + 1)
        if self.beats[line] is not None:
            raise ValueError(f"line {line} already holds a beat")
        self.beats[line] = (kind, word, last)

    def send_config(self, drift_shift, rows, earliest):
        line = self.send(KIND_CONFIG, [DRIFT_SHIFT_ADDRESS, drift_shift], earliest)
        for row, value in enumerate(rows):
            line = self.send(KIND_CONFIG, row_packet(row, value), line + 1)
        return line

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def fill_chips(self, epoch, words):
        for line, word in zip(self.epochs()[epoch][1], words):
            self.chip_words[line] = word

    def truncate(self, length):
        self.grow(length)
        del self.beats[length:]
        del self.resets[length:]

    def lines(self, rng):
        result = []
        for line, beat in enumerate(self.beats):
            reset = self.resets[line]
            if beat is None or beat == RESERVED:
                result.append(stim_word(valid=0, reset=reset, test_mode=self.test_mode))
            elif beat == CHIP:
                word = self.chip_words.get(line)
                if word is None:
                    word = int(rng.integers(0, 1 << 32))
                result.append(stim_word(word, KIND_CHIP, reset=reset, test_mode=self.test_mode))
            else:
                kind, word, tlast = beat
                result.append(stim_word(word, kind, tlast, reset=reset, test_mode=self.test_mode))
        return result
