#!/usr/bin/env python3
# =============================================================================
# loop_check.py : pilot loop tracking over one long packet
# =============================================================================

import argparse
import sys

import numpy as np

from capture import Transmission, capture, walsh_codes
from dsb_model import CHIP_INTERVAL, GAIN_ROWS, KIND_DESCRIPTOR, Model, wrap
from gain_table import gain_rows
from stimulus import Stimulus

PERIODS       = 40
AMPLITUDE     = 30.0
NOISE         = 1.0
FREQUENCY     = 3e-4
RATE          = 1e-8
LAST_PILOTS   = 10
RESIDUAL_MAX  = 5.0
REMAINING_MAX = 0.25

# Initial estimate errors: phase in turns, frequency in turns per chip, rate
# in turns per chip squared
SCENARIOS = [
    (0.10, 2e-5, 0.0),
    (0.10, 0.0, 2e-9),
    (-0.20, -3e-5, -3e-9),
    (0.05, 1e-4, 0.0),
    (0.05, 3e-4, 0.0),
]


def track(rows, phase_error, frequency_error, rate_error, seed=1):
    rng = np.random.default_rng(seed)
    stim = Stimulus()
    stim.assert_reset(0, 4)
    setup_words = 2 + 3 * GAIN_ROWS + 5
    beats = 128 * PERIODS + 16 + -(-setup_words // (CHIP_INTERVAL - 1)) + 16
    stim.chips(8, beats)
    line = stim.send_config(22, rows, 6)

    lines = stim.reserve(5, line + 1)
    start = stim.next_index(lines[-1]) + 12
    signal = Transmission(rng, PERIODS, start, walsh_codes(0)[3], AMPLITUDE, 0.3, FREQUENCY, RATE, 0.25, 2.0 ** -10)
    stim.write(lines, KIND_DESCRIPTOR, signal.descriptor(5, phase_error, frequency_error, rate_error))
    stim.fill_chips(0, capture(rng, beats, [signal], NOISE))

    packet = Model(stim.lines(rng)).packets[0]
    residuals = np.array([wrap(entry[0], 16) / 65536 * 360 for entry in packet.residuals])
    frequency = [state[1] / 2.0 ** 48 - (FREQUENCY + RATE * (128 * pilot + 16))
                 for pilot, state in enumerate(packet.states)]
    rate = packet.states[-1][2] / 2.0 ** 48 - RATE
    return residuals, frequency, rate


def main():
    parser = argparse.ArgumentParser(description="Checks that the pilot loop tracks residual errors.")
    parser.add_argument("--open", action="store_true", help="run with a zero gain table, as an open loop")
    arguments = parser.parse_args()
    rows = [0] * GAIN_ROWS if arguments.open else gain_rows()

    failed = False
    print(f"{'phase':>6} {'freq':>8} {'rate':>8} | {'e0 deg':>7} {'rms 1-5':>7} {'rms end':>7} | "
          f"{'freq err end':>12} {'rate err end':>12}")
    for phase_error, frequency_error, rate_error in SCENARIOS:
        residuals, frequency, rate = track(rows, phase_error, frequency_error, rate_error)
        early = np.sqrt(np.mean(residuals[1:6] ** 2))
        late = np.sqrt(np.mean(residuals[-LAST_PILOTS:] ** 2))
        print(f"{phase_error:>6.2f} {frequency_error:>8.1e} {rate_error:>8.1e} | {residuals[0]:>7.1f} {early:>7.2f} "
              f"{late:>7.2f} | {frequency[-1]:>12.2e} {rate:>12.2e}")

        # Tracking means a small residual at the end and most of the
        # frequency error that the open loop would reach removed.
        open_error = abs(frequency_error + rate_error * 128 * PERIODS)
        if late > RESIDUAL_MAX or abs(frequency[-1]) > REMAINING_MAX * open_error:
            print(f"FAIL the loop does not track: rms {late:.2f} deg, frequency error {frequency[-1]:.2e}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
