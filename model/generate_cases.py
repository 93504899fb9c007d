#!/usr/bin/env python3
# ============================================================================
# generate_cases.py
# Writes the model test cases under tests/cases
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

from channel import Channel, random_symbols
from ojai_model import (ADDR_ECHO, ADDR_FREEZE, ADDR_H0, ADDR_H1, ADDR_H2, ADDR_OFFSET,
                        ADDR_REG_RESET, ADDR_STEP, ADDR_TAIL, LANES, LATENCY,
                        LMS_STAGE, SEGMENT_BLOCKS, SEGMENT_STRIDE, TAIL_FIRST,
                        TAPS, OjaiModel, max_offset, pack_lanes, pam3_decode,
                        pam3_encode, rtl_echo_windows)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / "tests" / "cases"

# ----------------------------------------------------------------------------
# Bench timing assumptions
# ----------------------------------------------------------------------------
WRITE_CYCLES = 48
WRITE_MARGIN = 40
VALID_MARGIN = 32

# An event started in cycle c is applied in cycle c + EVENT_DELAY. The bench
# can land it anywhere in c + LANDING_EARLY .. c + LANDING_LATE, and every
# output that differs for any landing in that range is left unchecked.
EVENT_DELAY = 12
LANDING_EARLY = -1
LANDING_LATE = 40
EVENT_SPACING = 240

CASE_NAMES = ("workload", "gaps", "survivor_paths", "path_ties", "rail_pairs", "rail_steps", "tail12", "tail19",
              "echo_low", "echo_high",
              "offset_change", "adapt", "rx_reset_a", "rx_reset_b", "reg_reset", "stress")


def coef(value):
    """Accumulator word for a datapath coefficient value."""
    return (value << 6) & 0xFFFF


def echo_addr(window, tap):
    return ADDR_ECHO + 8 * window + tap


def tail_addr(delay):
    return ADDR_TAIL + delay - TAIL_FIRST


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, windows, seed, channel):
        self.name = name
        self.windows = windows
        self.rng = np.random.default_rng(seed)
        self.channel = channel
        self.cycles = 0
        self.writes = []
        self.events = []
        self.gaps = []
        self.config = None
        self.spare_zero_code = False
        self.entry_sample = 0
        self.correct_from = None
        self.runs = []
        self.pairs = []
        self.steps = []
        self.forced = {}
        self.near_ties = None

    def write(self, addr, data):
        self.writes.append((addr, data & 0xFFFF))

    def event(self, cycle, addr, data):
        self.events.append((cycle, addr, data & 0xFFFF))

    @property
    def writes_done(self):
        return WRITE_CYCLES * len(self.writes) + WRITE_MARGIN

    @property
    def valid_from(self):
        return self.writes_done + VALID_MARGIN

    def landings(self, moved=None, landing=None):
        result = []
        for index, (cycle, addr, data) in enumerate(self.events):
            when = landing if index == moved else cycle + EVENT_DELAY
            result.append((when, addr, data))
        return result


# ----------------------------------------------------------------------------
# Stimulus and expected ports
# ----------------------------------------------------------------------------
def make_stimulus(case):
    cycles = case.cycles
    rng = case.rng
    remote = random_symbols(rng, LANES * cycles)
    remote[:LANES * case.valid_from] = 0
    local = random_symbols(rng, LANES * cycles)
    entries = alternating_runs(case, remote) if case.entry_sample else []
    for first, end in case.runs:
        sign = int(rng.choice([-1, 1]))
        remote[first:end] = sign * (-1) ** np.arange(end - first)
    for first, pair, end in case.pairs:
        remote[first:pair] = -(-1) ** np.arange(pair - first)[::-1]
        remote[pair:end] = -(-1) ** np.arange(end - pair)
    for first, step in case.steps:
        remote[first:step] = 1
        remote[step] = 0
    samples = case.channel.receive(remote, local, rng)
    for symbol, sign in entries:
        samples[symbol] = sign * case.entry_sample
    for symbol, value in case.forced.items():
        samples[symbol] = value
    if case.near_ties:
        first, end, level = case.near_ties
        samples[first:end] = 8 * rng.integers(-level, level, size=end - first)

    codes = [pam3_encode(int(symbol)) for symbol in local]
    if case.spare_zero_code:
        spare = rng.integers(0, 2, size=len(codes))
        codes = [0b10 if code == 0 and spare[index] else code
                 for index, code in enumerate(codes)]

    gaps = set(case.gaps)
    valid = [int(cycle >= case.valid_from and cycle not in gaps) for cycle in range(cycles)]
    sample_blocks = samples.reshape(cycles, LANES).tolist()
    code_blocks = [codes[LANES * cycle:LANES * cycle + LANES] for cycle in range(cycles)]
    tx_blocks = [[pam3_decode(code) for code in block] for block in code_blocks]
    return remote, valid, sample_blocks, code_blocks, tx_blocks


LONG_RUN_START = 142


def alternating_runs(case, remote):
    """Alternating runs over the symbols of the released segments.

    Each run follows +1, +1, 0 and ends before a few random symbols. In every
    other segment the runs fill the positions from 20 on, and the last run
    starts at LONG_RUN_START and covers all of the next segment. Returns the
    first symbol of each run with its sign, for the entry sample.
    """
    rng = case.rng
    entries = []
    segment_symbols = LANES * SEGMENT_STRIDE
    for segment in range(0, case.cycles // SEGMENT_STRIDE, 2):
        base = segment_symbols * segment
        end = base + segment_symbols + LANES * SEGMENT_BLOCKS
        if base < LANES * case.valid_from or end > len(remote):
            continue

        # positions 0 to 19 hold the long run of the segment before
        runs = []
        position = 2 * LANES
        while True:
            position += int(rng.integers(3, 9))
            length = int(rng.integers(8, 21))
            if position + length >= LONG_RUN_START - 4:
                break
            runs.append((position, length))
            position += length
        runs.append((LONG_RUN_START, end - base - LONG_RUN_START))

        for first, length in runs:
            sign = int(rng.choice([-1, 1]))
            remote[base + first - 3:base + first - 1] = 1
            remote[base + first - 1] = 0
            remote[base + first:base + first + length] = sign * (-1) ** np.arange(length)
            entries.append((base + first, sign))
    return entries


def start_model(case, stim, landings):
    model = OjaiModel(case.windows, stim, case.config)
    for addr, data in case.writes:
        model.write(addr, data)
    for cycle, addr, data in landings:
        model.schedule(cycle, addr, data)
    return model


def block_difference(model, reference):
    """Last block and cycle at which two finished runs differ, or -1."""
    last = -1
    for block in range(len(reference.soft)):
        if (model.soft[block] != reference.soft[block]
                or model.sqi[block] != reference.sqi[block]
                or model.dfe_decisions(block) != reference.dfe_decisions(block)):
            last = block
    for cycle in range(len(reference.acc_history)):
        if model.acc_history[cycle] != reference.acc_history[cycle]:
            last = max(last, cycle)
    return last


def sweep_event(case, stim, nominal, ports, index, unchecked):
    """Mark outputs that change when one event lands elsewhere in its range."""
    start, _, _ = case.events[index]
    clone_cycle = start + LANDING_EARLY
    base = start_model(case, stim, case.landings()).run(clone_cycle)
    reach = -1
    for landing in range(start + LANDING_EARLY, start + LANDING_LATE + 1):
        if landing == start + EVENT_DELAY:
            continue
        variant = base.clone()
        variant.landings = {}
        for cycle, addr, data in case.landings(index, landing):
            variant.schedule(cycle, addr, data)

        settle = max(landing, start + EVENT_DELAY) + 2
        while variant.cycle < variant.cycles:
            variant.step()
            if variant.cycle > settle and variant.matches(nominal):
                variant.follow(nominal)
                break

        first = clone_cycle + LATENCY - 2 * SEGMENT_BLOCKS
        moved = variant.outputs(first)
        for cycle in range(max(first, 0), case.cycles):
            if (moved[0][cycle] != ports[0][cycle] or moved[1][cycle] != ports[1][cycle]
                    or moved[2][cycle] != ports[2][cycle]):
                unchecked.add(cycle)
        reach = max(reach, block_difference(variant, nominal))

    # Masks of separate events only add up when their effects do not meet.
    if index + 1 < len(case.events):
        next_start = case.events[index + 1][0]
        if reach + 2 * SEGMENT_BLOCKS >= next_start + LANDING_EARLY - LMS_STAGE:
            raise SystemExit(f"{case.name}: event {index} still acts at cycle {reach}, "
                             f"too close to the event at {next_start}")


def expected_ports(case, stim):
    nominal = start_model(case, stim, case.landings()).run()
    ports = nominal.outputs()

    # Preamble writes are taken as in place from cycle 0. Landing them one by
    # one during the preamble must give the same ports.
    staged = OjaiModel(case.windows, stim, case.config)
    for index, (addr, data) in enumerate(case.writes):
        staged.schedule(WRITE_CYCLES * (index + 1), addr, data)
    for cycle, addr, data in case.landings():
        staged.schedule(cycle, addr, data)
    if staged.run().outputs() != ports:
        raise SystemExit(f"{case.name}: preamble too short for its writes")

    unchecked = set()
    for index in range(len(case.events)):
        sweep_event(case, stim, nominal, ports, index, unchecked)
    return nominal, ports, unchecked


def decision_errors(case, remote, ports, first=0):
    errors = 0
    for cycle in range(first, case.cycles):
        if ports[0][cycle]:
            first = LANES * (cycle - LATENCY)
            errors += sum(int(decision != remote[first + lane])
                          for lane, decision in enumerate(ports[1][cycle]))
    return errors


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def link_channel(noise_rms=6.0):
    return Channel(h1=24, h2=8, tail={13: 6, 17: -4},
                   reflections=[(37, [18, -9, 4]), (150, [10, 5])], noise_rms=noise_rms)


def workload(windows):
    # Noisy enough that the detectors overrule some DFE decisions
    case = Case("workload", windows, 101, link_channel(noise_rms=20.0))
    case.write(ADDR_OFFSET + 0, 35)
    case.write(ADDR_OFFSET + 1, 148)
    case.write(echo_addr(0, 2), coef(16))
    case.write(echo_addr(0, 3), coef(-8))
    case.write(echo_addr(0, 4), coef(4))
    case.write(echo_addr(1, 2), coef(8))
    case.write(echo_addr(1, 3), coef(4))
    case.write(ADDR_H1, coef(22))
    case.write(ADDR_H2, coef(8))
    case.write(tail_addr(13), coef(4))
    case.write(tail_addr(17), coef(-4))
    case.write(ADDR_STEP, 0x0222)
    case.write(ADDR_FREEZE, 0x0000)
    case.cycles = 4000
    return case


def gaps(windows):
    case = workload(windows)
    case.name = "gaps"
    case.rng = np.random.default_rng(102)
    first = case.valid_from + 3 * SEGMENT_STRIDE

    # 99 = 7 * 14 + 1, so consecutive drops step through all segment phases
    case.gaps = [first + 99 * phase for phase in range(SEGMENT_STRIDE)]
    case.cycles = case.gaps[-1] + LATENCY + 6 * SEGMENT_STRIDE
    case.correct_from = None
    return case


def survivor_paths(windows):
    # At a 1+D target an alternating run gives the same samples as all zeros
    # or the opposite run, and only its first sample tells them apart. That
    # sample is set nearer the run than the zeros, so the survivors of the
    # three states stay apart over every run.
    case = Case("survivor_paths", windows, 113, Channel(h1=128, noise_rms=6.0))
    case.write(ADDR_H1, coef(128))
    case.entry_sample = 72
    case.cycles = 1400
    case.correct_from = 0
    return case


def segment_symbol(segment, position=0):
    return LANES * SEGMENT_STRIDE * segment + position


def path_ties(windows):
    # A 1+D segment that lies wholly inside an alternating run has three
    # paths of equal metric, so the tie rule and the cleared path metrics
    # alone choose its decisions. Detector 0 gets such segments first.
    case = Case("path_ties", windows, 114, Channel(h1=128, noise_rms=6.0))
    case.write(ADDR_H1, coef(128))
    for segment in (12, 18, 24, 30):
        case.runs.append((segment_symbol(segment, -12), segment_symbol(segment, 172)))

    # A run segment of detectors 1 and 2 ends on q = -11, which a target of
    # G0 = -4 reads differently. H0 moves there after the snapshot of that
    # segment and before the next one of its detector.
    for segment in (34, 71):
        case.runs.append((segment_symbol(segment, -12), segment_symbol(segment, 159)))
        case.forced[segment_symbol(segment, 159)] = -88
    case.event(SEGMENT_STRIDE * 34 + 12, ADDR_H0, coef(-32))
    case.event(SEGMENT_STRIDE * 34 + 12 + EVENT_SPACING, ADDR_H0, coef(128))
    case.event(SEGMENT_STRIDE * 71 + 12, ADDR_H0, coef(-32))

    # A weak target (-4, -4) on samples spread evenly over +-8 levels brings
    # lookahead sums within a few units of each other
    case.event(SEGMENT_STRIDE * 71 + 12 + EVENT_SPACING, ADDR_H1, coef(-32))
    case.near_ties = (segment_symbol(92), segment_symbol(114), 8)
    case.cycles = SEGMENT_STRIDE * 114 + LATENCY + 4 * SEGMENT_STRIDE
    return case


def rail_pairs(windows):
    # An alternating 1+D run with one repeated -1, on the third position of a
    # step, has the opposite run as its rival, which differs only there. That
    # rival predicts +1 +1 against a sample at the rail, an error of -64,
    # which the branch metric must clip to its largest value. The rival ends
    # on state -1, so it wins the segment if that metric is ever smaller.
    case = Case("rail_pairs", windows, 115, Channel(h1=128, noise_rms=6.0))
    case.write(ADDR_H1, coef(128))
    for segment in range(12, 36, 2):
        pair = segment_symbol(segment, 82)
        case.pairs.append((segment_symbol(segment, -12), pair, segment_symbol(segment, 172)))
        case.forced[pair] = -320
    case.cycles = SEGMENT_STRIDE * 36 + LATENCY + 4 * SEGMENT_STRIDE
    return case


def rail_steps(windows):
    # At a 1-D target a run of +1 and a run of -1 give the same samples, so a
    # segment that starts inside a run of +1 has the run of -1 as its rival
    # until the run steps to 0. There the sample sits at the rail and the
    # rival, coming from -1, predicts +32 and misses by 64. Both then go on
    # as one path, and the rival wins on a tie, so every branch metric of
    # that step must clip the miss to 255. The step falls on each of the four
    # positions of a step in turn in the segments of each detector.
    case = Case("rail_steps", windows, 116, Channel(h0=256, h1=-256, noise_rms=6.0))
    case.write(ADDR_H0, coef(256))
    case.write(ADDR_H1, coef(-256))
    for segment in range(12, 36, 2):
        step = segment_symbol(segment, 80 + (segment - 12) // 6 % 4)
        case.steps.append((segment_symbol(segment, -12), step))
        case.forced[step] = -300
    case.cycles = SEGMENT_STRIDE * 36 + LATENCY + 4 * SEGMENT_STRIDE
    return case


def tail_tap(windows, delay, seed):
    case = Case(f"tail{delay}", windows, seed, Channel(tail={delay: 40}, noise_rms=6.0))
    case.write(tail_addr(delay), coef(40))
    case.cycles = 1500
    case.correct_from = 0
    return case


def echo_split(windows, reflection, rng):
    """Echo taps spread over all windows, every tap nonzero."""
    taps = np.zeros((windows, TAPS), dtype=np.int64)
    for tap, total in enumerate(reflection):
        parts = rng.integers(1, 6, size=windows - 1) * rng.choice([-1, 1], size=windows - 1)
        taps[:-1, tap] = parts
        taps[-1, tap] = total - parts.sum()
        if taps[-1, tap] == 0:
            taps[0, tap] += 1
            taps[-1, tap] -= 1
    return taps


def echo_end(windows, name, seed, offset_words, offset):
    reflection = [30, -14, 8, -5, 3, -2]
    case = Case(name, windows, seed,
                Channel(reflections=[(offset, reflection)], noise_rms=6.0))
    for window in range(windows):
        case.write(ADDR_OFFSET + window, offset_words[window % len(offset_words)])
    for window, taps in enumerate(echo_split(windows, reflection, case.rng)):
        for tap, value in enumerate(taps):
            case.write(echo_addr(window, tap), coef(int(value)))
    case.spare_zero_code = True
    case.cycles = case.writes_done + VALID_MARGIN + 1500
    case.correct_from = 0
    return case


def echo_low(windows):
    return echo_end(windows, "echo_low", 103, [0], 0)


def echo_high(windows):
    top = max_offset(windows)

    # raw words above the range and with upper bits set must clamp to the top
    words = [0x01FF, 0xFFFF, top, top + 1]
    return echo_end(windows, "echo_high", 104, words, top)


def window_channel(noise_rms=6.0):
    return Channel(h1=24, h2=8, reflections=[(100, [20, -10, 5])], noise_rms=noise_rms)


def offset_change(windows):
    case = Case("offset_change", windows, 105, window_channel())
    case.write(ADDR_OFFSET + 1, 98)
    case.write(echo_addr(1, 2), coef(20))
    case.write(echo_addr(1, 3), coef(-10))
    case.write(echo_addr(1, 4), coef(5))
    case.write(ADDR_H1, coef(24))
    case.write(ADDR_H2, coef(8))

    changes = [(ADDR_OFFSET + 1, 99),
               (echo_addr(1, 1), coef(20)),
               (echo_addr(1, 2), coef(-10)),
               (echo_addr(1, 3), coef(5)),
               (ADDR_H1, coef(26)),
               (tail_addr(15), coef(3))]
    cycle = case.valid_from + 6 * SEGMENT_STRIDE
    for addr, data in changes:
        case.event(cycle, addr, data)
        cycle += EVENT_SPACING
    case.cycles = cycle + LATENCY
    return case


def adapt(windows):
    case = Case("adapt", windows, 106, Channel(h1=24, h2=8,
                reflections=[(60, [24, -12, 6])], noise_rms=6.0))
    case.write(ADDR_OFFSET + 0, 58)
    case.write(ADDR_STEP, 0x0335)
    case.write(ADDR_FREEZE, 0x0000)
    case.cycles = 3000
    case.correct_from = case.valid_from + 1000
    return case


def reset_channel():
    return Channel(h1=20, h2=6, tail={14: 5}, reflections=[(80, [16, -8, 4])], noise_rms=6.0)


def rx_reset_a(windows):
    case = Case("rx_reset_a", windows, 107, reset_channel())
    case.write(ADDR_OFFSET + 1, 78)
    case.write(ADDR_OFFSET + 2, 140)
    case.write(echo_addr(1, 2), coef(16))
    case.write(echo_addr(1, 3), coef(-8))
    case.write(echo_addr(1, 4), coef(4))
    case.write(ADDR_H1, coef(20))
    case.write(ADDR_H2, coef(6))
    case.write(tail_addr(14), coef(5))
    case.write(ADDR_STEP, 0x0233)
    case.write(ADDR_FREEZE, 0x0000)
    case.cycles = 1500
    case.correct_from = 0
    return case


def rx_reset_b(windows):
    before = rx_reset_a(windows)
    model = OjaiModel(windows, ([], [], []))
    for addr, data in before.writes:
        model.write(addr, data)

    # configuration survives the rx reset, coefficients are written again
    case = Case("rx_reset_b", windows, 108, reset_channel())
    case.config = model.config()
    case.write(echo_addr(1, 2), coef(15))
    case.write(echo_addr(1, 3), coef(-8))
    case.write(echo_addr(1, 4), coef(3))
    case.write(ADDR_H1, coef(19))
    case.write(ADDR_H2, coef(6))
    case.write(tail_addr(14), coef(4))
    case.cycles = 1500
    case.correct_from = 0
    return case


def reg_reset(windows):
    case = Case("reg_reset", windows, 109, window_channel())
    case.write(ADDR_OFFSET + 1, 98)
    case.write(ADDR_OFFSET + 3, 30)
    case.write(echo_addr(1, 2), coef(20))
    case.write(echo_addr(1, 3), coef(-10))
    case.write(echo_addr(1, 4), coef(5))
    case.write(ADDR_H1, coef(24))
    case.write(ADDR_H2, coef(8))
    case.write(ADDR_STEP, 0x0123)

    # the reset moves window 1 back to 64 and clears every echo tap, then
    # the events program window 1 again
    changes = [(ADDR_REG_RESET, 0x0000),
               (ADDR_OFFSET + 1, 98),
               (echo_addr(1, 2), coef(20)),
               (echo_addr(1, 3), coef(-10)),
               (echo_addr(1, 4), coef(5))]
    cycle = case.valid_from + 6 * SEGMENT_STRIDE
    for addr, data in changes:
        case.event(cycle, addr, data)
        cycle += EVENT_SPACING
    case.cycles = cycle + LATENCY
    return case


def stress(windows):
    # Full-scale samples and extreme coefficients reach the clamps, the widest
    # sums and accumulator saturation; the decisions themselves are not judged
    case = Case("stress", windows, 112, Channel(h1=24, h2=8, noise_rms=400.0))
    for window in range(windows):
        case.write(ADDR_OFFSET + window, 64 * window + 29 * window)
        for tap in range(6):
            case.write(echo_addr(window, tap), 0x7FFF if (window + tap) % 2 else 0x8000)
    for delay in range(12, 20):
        case.write(tail_addr(delay), 0x8000 if delay % 2 else 0x7FFF)
    case.write(ADDR_H1, 0x7FFF)
    case.write(ADDR_H2, 0x8000)
    case.write(ADDR_H0, 0x8000)
    case.write(ADDR_STEP, 0x0FFF)
    case.write(ADDR_FREEZE, 0x0000)
    case.cycles = case.valid_from + 1400
    return case


BUILDERS = {
    "workload": workload,
    "gaps": gaps,
    "survivor_paths": survivor_paths,
    "path_ties": path_ties,
    "rail_pairs": rail_pairs,
    "rail_steps": rail_steps,
    "tail12": lambda windows: tail_tap(windows, 12, 110),
    "tail19": lambda windows: tail_tap(windows, 19, 111),
    "echo_low": echo_low,
    "echo_high": echo_high,
    "offset_change": offset_change,
    "adapt": adapt,
    "rx_reset_a": rx_reset_a,
    "rx_reset_b": rx_reset_b,
    "reg_reset": reg_reset,
    "stress": stress,
}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_lines(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def generate(name, windows, out_dir):
    case = BUILDERS[name](windows)
    remote, valid, samples, codes, tx = make_stimulus(case)
    nominal, ports, unchecked = expected_ports(case, (valid, samples, tx))

    directory = out_dir / name
    directory.mkdir(parents=True, exist_ok=True)
    header = [case.cycles, case.writes_done, len(case.writes), len(case.events)]
    write_lines(directory / "header.hex", header, 8)

    stim = [(valid[cycle] << 120) | (pack_lanes(samples[cycle], 10) << 20)
            | pack_lanes(codes[cycle], 2)
            for cycle in range(case.cycles)]
    write_lines(directory / "stim.hex", stim, 31)

    expect = []
    for cycle in range(case.cycles):
        check = int(cycle not in unchecked)
        symbols = pack_lanes([pam3_encode(value) for value in ports[1][cycle]], 2)
        expect.append((check << 37) | (ports[0][cycle] << 36) | (symbols << 16) | ports[2][cycle])
    write_lines(directory / "expect.hex", expect, 10)

    write_lines(directory / "writes.hex", [(addr << 16) | data for addr, data in case.writes], 6)
    write_lines(directory / "events.hex",
                [(cycle << 24) | (addr << 16) | data for cycle, addr, data in case.events], 11)

    if case.correct_from is not None:
        errors = decision_errors(case, remote, ports, case.correct_from)
        if errors:
            raise SystemExit(f"{name}: {errors} decision errors from cycle {case.correct_from}")
    return (f"{name:14s} {case.cycles:6d} {len(case.writes):4d} {len(case.events):4d} "
            f"{sum(ports[0]):6d} {len(unchecked):6d} {decision_errors(case, remote, ports):6d}")


def main():
    parser = argparse.ArgumentParser(description="Write the model test cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--windows", type=int, default=None,
                        help="ECHO_WINDOWS (default from the top-level RTL)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()

    windows = rtl_echo_windows() if args.windows is None else args.windows
    if not 3 <= windows <= 6:
        parser.error("ECHO_WINDOWS must be 3 to 6")
    names = args.names or list(CASE_NAMES)
    for name in names:
        if name not in BUILDERS:
            parser.error(f"unknown case {name}")

    print(f"ECHO_WINDOWS {windows}")
    print(f"{'case':14s} {'cycles':>6s} {'wr':>4s} {'ev':>4s} {'valid':>6s} {'masked':>6s} {'errors':>6s}")
    for name in names:
        print(generate(name, windows, args.out), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
