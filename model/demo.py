#!/usr/bin/env python3
# ============================================================================
# demo.py
# Symbol error rate of the model on a reflecting link
# ============================================================================

import argparse
import math
import sys

import numpy as np

from channel import Channel, random_symbols
from ojai_model import (ADDR_ECHO, ADDR_FREEZE, ADDR_H1, ADDR_H2, ADDR_OFFSET,
                        ADDR_STEP, LANES, LATENCY, rtl_echo_windows, simulate)


def main():
    parser = argparse.ArgumentParser(description="Symbol error rates on a reflecting link.")
    parser.add_argument("--snr", type=float, default=15.0, help="main cursor SNR in dB")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    # link with ISI and one connector reflection
    h0, h1, h2 = 128, 40, 10
    delay, reflection = 90, [26, -14, 7]
    noise_rms = h0 * math.sqrt(2 / 3) / 10 ** (args.snr / 20)
    channel = Channel(h0=h0, h1=h1, h2=h2, reflections=[(delay, reflection)], noise_rms=noise_rms)

    rng = np.random.default_rng(args.seed)
    cycles = args.cycles
    remote = random_symbols(rng, LANES * cycles)
    local = random_symbols(rng, LANES * cycles)
    samples = channel.receive(remote, local, rng)
    stim = ([1] * cycles, samples.reshape(cycles, LANES).tolist(),
            local.reshape(cycles, LANES).tolist())

    # trained coefficients, adaptation on
    offset = delay - 1
    writes = [(ADDR_OFFSET + 1, offset)]
    writes += [(ADDR_ECHO + 8 + 1 + tap, (value << 6) & 0xFFFF)
               for tap, value in enumerate(reflection)]
    writes += [(ADDR_H1, h1 << 6), (ADDR_H2, h2 << 6), (ADDR_STEP, 0x0222), (ADDR_FREEZE, 0)]
    model = simulate(rtl_echo_windows(), stim, writes)
    dec_valid, dec_symbol, _ = model.outputs()

    released = 0
    detector_errors = 0
    dfe_errors = 0
    slicer_errors = 0
    for cycle in range(cycles):
        if not dec_valid[cycle]:
            continue
        block = cycle - LATENCY
        first = LANES * block
        sent = remote[first:first + LANES]
        released += LANES
        detector_errors += int((np.array(dec_symbol[cycle]) != sent).sum())
        dfe_errors += int((np.array(model.dfe_decisions(block)) != sent).sum())
        sliced = np.where(samples[first:first + LANES] > h0 // 2, 1,
                          np.where(samples[first:first + LANES] < -(h0 // 2), -1, 0))
        slicer_errors += int((sliced != sent).sum())

    print(f"link      h0 {h0}, h1 {h1}, h2 {h2}, reflection {reflection} at {delay} symbols")
    print(f"SNR       {args.snr:.1f} dB (noise rms {noise_rms:.2f} LSB)")
    print(f"symbols   {released}")
    print(f"{'decisions':18s} {'errors':>7s} {'SER':>10s}")
    for name, errors in (("released", detector_errors), ("DFE", dfe_errors),
                         ("plain slicer", slicer_errors)):
        print(f"{name:18s} {errors:7d} {errors / released:10.2e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
