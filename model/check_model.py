#!/usr/bin/env python3
# ============================================================================
# check_model.py
# Self-checks of the reference model and committed cases
# ============================================================================

import itertools
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

import generate_cases
from channel import Channel, random_symbols
from ojai_model import (ACC_MAX, ADDR_ECHO, ADDR_FREEZE, ADDR_H0, ADDR_H1,
                        ADDR_H2, ADDR_OFFSET, ADDR_STEP, ADDR_TAIL, LANES,
                        SLOT_H0, STATE_SYMBOLS, simulate, viterbi)


# ----------------------------------------------------------------------------
# Viterbi against exhaustive search
# ----------------------------------------------------------------------------
def path_metric(soft, g0, g1, previous, symbols):
    before = np.concatenate(([previous], symbols[:-1]))
    return int((np.minimum(1023, np.square(soft - g0 * symbols - g1 * before)) >> 2).sum())


def check_viterbi():
    rng = np.random.default_rng(1)
    positions = 8
    sequences = np.array(list(itertools.product((-1, 0, 1), repeat=positions + 1)))
    for _ in range(300):
        soft = rng.integers(-32, 32, size=positions)
        g0 = int(rng.integers(0, 24))
        g1 = int(rng.integers(-8, 9))

        previous = sequences[:, 0]
        symbols = sequences[:, 1:]
        before = np.concatenate((previous[:, None], symbols[:, :-1]), axis=1)
        metrics = (np.minimum(1023, np.square(soft - g0 * symbols - g1 * before)) >> 2).sum(axis=1)
        best = metrics.min()

        decisions, metric = viterbi(soft, g0, g1)
        decisions = decisions[0]
        assert metric[0] == best, "path metric is not the minimum"
        assert min(path_metric(soft, g0, g1, start, decisions) for start in (-1, 0, 1)) == best, \
            "decisions do not reach the minimum metric"
        winners = {tuple(row) for row in symbols[metrics == best]}
        if len(winners) == 1:
            assert tuple(decisions) in winners, "unique best path not found"

    # equal metrics, ties to the lowest index
    decisions, _ = viterbi(np.zeros(160, dtype=int), 0, 0)
    assert (decisions == STATE_SYMBOLS[0]).all(), "tie rule"


# ----------------------------------------------------------------------------
# Model DFE against the nine-candidate form
# ----------------------------------------------------------------------------
def check_speculative_dfe():
    windows = 4
    rng = np.random.default_rng(2)
    cycles = 600
    channel = Channel(h1=30, h2=-12, tail={12: 9, 15: -7, 19: 5},
                      reflections=[(3, [20, -10]), (140, [12, 6, -3])], noise_rms=25.0)
    remote = random_symbols(rng, LANES * cycles)
    local = random_symbols(rng, LANES * cycles)
    samples = channel.receive(remote, local, rng)
    valid = [int(rng.random() > 0.05) for _ in range(cycles)]
    stim = (valid, samples.reshape(cycles, LANES).tolist(), local.reshape(cycles, LANES).tolist())

    h0, h1, h2 = 121, 30, -12
    tail = {12: 9, 15: -7, 19: 5}
    offsets = [0, 100, 139, 200]
    echo = {(0, 3): 20, (0, 4): -10, (2, 1): 12, (2, 2): 6, (2, 3): -3, (3, 5): 7}
    writes = [(ADDR_H0, h0 << 6), (ADDR_H1, h1 << 6), (ADDR_H2, (h2 << 6) & 0xFFFF)]
    writes += [(ADDR_TAIL + d - 12, (value << 6) & 0xFFFF) for d, value in tail.items()]
    writes += [(ADDR_OFFSET + w, offset) for w, offset in enumerate(offsets)]
    writes += [(ADDR_ECHO + 8 * w + k, (value << 6) & 0xFFFF) for (w, k), value in echo.items()]
    model = simulate(windows, stim, writes)

    # echo by convolution over the whole stream
    x = samples * np.repeat(np.array(valid) * (np.arange(cycles) > 0), LANES)
    v = x.copy()
    for (w, k), value in echo.items():
        delay = offsets[w] + k
        v[delay:] -= value * local[:len(local) - delay]

    # block b-2 terms ahead of the loop, block b-1 terms inside it
    a = np.zeros(LANES * cycles, dtype=np.int64)
    threshold = h0 >> 1
    for block in range(cycles - 5):
        base = LANES * block
        early = np.zeros(LANES, dtype=np.int64)
        late = np.zeros(LANES, dtype=np.int64)
        for lane in range(LANES):
            for d, value in tail.items():
                n = base + lane - d
                if n < 0:
                    continue
                if n < base - LANES:
                    early[lane] += value * a[n]
                else:
                    late[lane] += value * a[n]
        candidates = {}
        for p1, p2 in itertools.product((-1, 0, 1), repeat=2):
            y = v[base:base + LANES] - early - late - h1 * p1 - h2 * p2
            candidates[p1, p2] = np.where(y > threshold, 1, np.where(y < -threshold, -1, 0))
        p1 = a[base - 1] if block else 0
        p2 = a[base - 2] if block else 0
        for lane in range(LANES):
            a[base + lane] = candidates[p1, p2][lane]
            p1, p2 = a[base + lane], p1
        assert model.dfe_decisions(block) == a[base:base + LANES].tolist(), f"block {block}"


# ----------------------------------------------------------------------------
# Accumulator saturation
# ----------------------------------------------------------------------------
def check_saturation():
    rng = np.random.default_rng(3)
    cycles = 300
    remote = random_symbols(rng, LANES * cycles)
    remote[remote == 0] = 1
    samples = Channel(h0=200).receive(remote, np.zeros_like(remote), rng)
    stim = ([1] * cycles, samples.reshape(cycles, LANES).tolist(), [[0] * LANES] * cycles)
    model = simulate(4, stim, [(ADDR_STEP, 0x0F00), (ADDR_FREEZE, 0x0003)])
    values = [acc[SLOT_H0] for acc in model.acc_history]
    assert max(values) == ACC_MAX, "H0 did not reach the upper limit"
    assert values[-1] == ACC_MAX, "H0 left the upper limit"


# ----------------------------------------------------------------------------
# Committed cases regenerate bit for bit
# ----------------------------------------------------------------------------
def check_cases():
    committed = generate_cases.CASES_DIR
    windows = generate_cases.rtl_echo_windows()
    with tempfile.TemporaryDirectory() as scratch:
        for name in generate_cases.CASE_NAMES:
            generate_cases.generate(name, windows, Path(scratch))
            for fresh in sorted((Path(scratch) / name).iterdir()):
                kept = committed / name / fresh.name
                assert kept.exists(), f"{kept} missing"
                assert kept.read_bytes() == fresh.read_bytes(), f"{kept} differs"


CHECKS = [check_viterbi, check_speculative_dfe, check_saturation, check_cases]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"PASS {check.__name__}", flush=True)
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}", flush=True)
            traceback.print_exc()
    print(f"check_model: {len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
