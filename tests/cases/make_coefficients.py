#!/usr/bin/env python3
# ===================================================================
# make_coefficients.py
# Coefficient tables for the converter testbench
# ===================================================================

import pathlib

import numpy as np

PHASES = 32
TAPS = 128
HERE = pathlib.Path(__file__).resolve().parent


def words(table):
    """Pack H[phase][tap] into APB words, taps 2m and 2m+1 per word."""
    packed = []
    for phase in range(PHASES):
        for pair in range(TAPS // 2):
            low = int(table[phase][2 * pair]) & 0xFFFF
            high = int(table[phase][2 * pair + 1]) & 0xFFFF
            packed.append((high << 16) | low)
    return packed


def lowpass(cutoff=0.22, lead_taps=4, decay_taps=24.0):
    """Windowed sinc peaking at an early tap, unity gain in every phase.

    The peak sits near tap 4 and the tail decays over the remaining taps,
    so every TAPS setting from 8 to 128 sees a useful response.
    """
    length = PHASES * TAPS
    centre = PHASES * lead_taps
    index = np.arange(length, dtype=float)
    relative = cutoff / PHASES
    prototype = 2 * relative * np.sinc(2 * relative * (index - centre))
    window = np.where(index < centre,
                      np.cos(0.5 * np.pi * (centre - index) / centre) ** 2,
                      np.exp(-(index - centre) / (PHASES * decay_taps)))
    prototype *= window
    prototype *= PHASES * 32768.0 / prototype.sum()
    table = np.zeros((PHASES, TAPS), dtype=np.int64)
    for phase in range(PHASES):
        for tap in range(TAPS):
            table[phase][tap] = int(round(prototype[PHASES * tap + phase]))
    return np.clip(table, -32768, 32767)


def stress(seed=7):
    """Full-scale coefficients that overflow the output and wrap lanes."""
    generator = np.random.default_rng(seed)
    table = generator.integers(-32768, 32768, size=(PHASES, TAPS))
    table[0:8, :] = 32767
    table[8:12, :] = -32768
    table[12:16, 0::2] = 32767
    table[12:16, 1::2] = -32768
    return table


def write(name, table):
    lines = [f"{word:08x}" for word in words(table)]
    (HERE / name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    write("coefficients_lowpass.hex", lowpass())
    write("coefficients_stress.hex", stress())
