#!/usr/bin/env python3
# =============================================================================
# gain_table.py : expanding-memory least-squares gains for the pilot loop
# =============================================================================

from fractions import Fraction

from dsb_model import GAIN_ADDRESS, GAIN_ROWS, gain_row

FIELD_MAX = (1 << 21) - 1

# Field scales: alpha in 2^-20, beta in 2^-19 per pilot interval and gamma in
# 2^-18 per squared interval, which the shifts of the update turn into 2^-16
# turn, 2^-40 turn per chip and 2^-48 turn per chip squared at 128 chips.
ALPHA_SCALE = 1 << 20
BETA_SCALE  = 1 << 19
GAMMA_SCALE = 1 << 18


def gains(count):
    denominator = (count + 1) * (count + 2) * (count + 3)
    alpha = Fraction(3 * (3 * count * count + 3 * count + 2), denominator)
    beta = Fraction(18 * (2 * count + 1), denominator)
    gamma = Fraction(60, denominator)
    return alpha, beta, gamma


def scaled(value, scale):
    return min(FIELD_MAX, round(value * scale))


def gain_rows():
    rows = []
    for count in range(GAIN_ROWS):
        alpha, beta, gamma = gains(count)
        rows.append(gain_row(scaled(alpha, ALPHA_SCALE), scaled(beta, BETA_SCALE), scaled(gamma, GAMMA_SCALE)))
    return rows


def clipped_rows():
    clipped = []
    for count in range(GAIN_ROWS):
        for name, value, scale in zip(("alpha", "beta", "gamma"), gains(count), (ALPHA_SCALE, BETA_SCALE, GAMMA_SCALE)):
            if round(value * scale) > FIELD_MAX:
                clipped.append((count, name, round(value * scale)))
    return clipped


def row_packet(row, value):
    return [GAIN_ADDRESS + row, value & 0xFFFFFFFF, value >> 32]


if __name__ == "__main__":
    for count, value in enumerate(gain_rows()):
        alpha, beta, gamma = value & FIELD_MAX, (value >> 21) & FIELD_MAX, (value >> 42) & FIELD_MAX
        print(f"{count:2d}  {alpha:8d} {beta:8d} {gamma:8d}  {value:016x}")
    for count, name, wanted in clipped_rows():
        print(f"row {count} {name} clipped from {wanted} to {FIELD_MAX}")
