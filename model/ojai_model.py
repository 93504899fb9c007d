# ============================================================================
# ojai_model.py
# Bit-true cycle model of the decision back end
# ============================================================================

import copy
import re
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and timing
# ----------------------------------------------------------------------------
LANES = 10
TAPS = 6
TAIL_FIRST = 12
TAIL_LAST = 19
SEGMENT_STRIDE = 14
SEGMENT_BLOCKS = 16
LATENCY = 58

ECHO_STAGE = 3
OFFSET_STAGE = 2
DFE_STAGE = 5
LMS_STAGE = 8
TARGET_SNAPSHOT = 8

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ADDR_FREEZE = 0x01
ADDR_STEP = 0x02
ADDR_OFFSET = 0x08
ADDR_H0 = 0x10
ADDR_H1 = 0x11
ADDR_H2 = 0x12
ADDR_TAIL = 0x18
ADDR_ECHO = 0x40

# Not a register. In case events it stands for a reg_rst_n pulse.
ADDR_REG_RESET = 0xFF

FREEZE_RESET = 0x0007
STEP_RESET = 0x0444
H0_RESET = 0x2000

FREEZE_ECHO = 1
FREEZE_DFE = 2
FREEZE_TARGET = 4

# coefficient slots
SLOT_H0 = 0
SLOT_H1 = 1
SLOT_H2 = 2
SLOT_TAIL = 3
SLOT_ECHO = SLOT_TAIL + TAIL_LAST - TAIL_FIRST + 1

ACC_MIN = -32768
ACC_MAX = 32767


def rtl_echo_windows(top=None):
    """Default ECHO_WINDOWS of the top level."""
    if top is None:
        top = Path(__file__).resolve().parent.parent / "rtl" / "ojai_dfe.sv"
    text = Path(top).read_text()
    match = re.search(r"parameter\s+int\s+ECHO_WINDOWS\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError(f"no ECHO_WINDOWS default in {top}")
    return int(match.group(1))


def max_offset(windows):
    return 64 * windows - 6


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value):
    return min(max(value, ACC_MIN), ACC_MAX)


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# PAM3 and sample coding
# ----------------------------------------------------------------------------
def pam3_decode(code):
    if code & 1:
        return -1 if code & 2 else 1
    return 0


def pam3_encode(symbol):
    return {0: 0b00, 1: 0b01, -1: 0b11}[symbol]


def pack_lanes(values, width):
    word = 0
    mask = (1 << width) - 1
    for lane, value in enumerate(values):
        word |= (value & mask) << (width * lane)
    return word


# ----------------------------------------------------------------------------
# Viterbi detector
# ----------------------------------------------------------------------------
STATE_SYMBOLS = np.array([-1, 0, 1])


def viterbi(soft, g0, g1):
    """Four-step lookahead Viterbi over a batch of segments.

    soft is [segment, position], g0 and g1 hold one target per segment.
    Ties go to the lowest state index (-1, 0, +1).
    """
    soft = np.atleast_2d(np.asarray(soft, dtype=np.int64))
    g0 = np.broadcast_to(np.asarray(g0, dtype=np.int64), soft.shape[:1])
    g1 = np.broadcast_to(np.asarray(g1, dtype=np.int64), soft.shape[:1])
    segments, positions = soft.shape
    steps = positions // 4

    # branch metrics [segment, position, previous, current]
    branch = np.minimum(1023, np.square(soft[:, :, None, None]
                    - g0[:, None, None, None] * STATE_SYMBOLS[None, None, None, :]
                    - g1[:, None, None, None] * STATE_SYMBOLS[None, None, :, None])) >> 2
    branch = branch.reshape(segments, steps, 4, 3, 3)

    # lookahead [segment, step, start, ...]
    metric = branch[:, :, 0]
    back = []
    for position in range(1, 4):
        extend = metric[..., :, :, None] + branch[:, :, position][:, :, None, :, :]
        back.append(extend.argmin(axis=3))
        metric = extend.min(axis=3)
    lookahead = metric

    # add-compare-select
    path = np.zeros((segments, 3), dtype=np.int64)
    survivor = np.zeros((segments, steps, 3), dtype=np.int64)
    for step in range(steps):
        candidate = path[:, :, None] + lookahead[:, step]
        survivor[:, step] = candidate.argmin(axis=1)
        path = candidate.min(axis=1)

    # traceback
    rows = np.arange(segments)
    decisions = np.zeros((segments, positions), dtype=np.int64)
    state = path.argmin(axis=1)
    for step in range(steps - 1, -1, -1):
        start = survivor[rows, step, state]
        decisions[:, 4 * step + 3] = state
        for position in range(2, -1, -1):
            state = back[position][rows, step, start, state]
            decisions[:, 4 * step + position] = state
        state = start
    return STATE_SYMBOLS[decisions], path.min(axis=1)


# ----------------------------------------------------------------------------
# Datapath model
# ----------------------------------------------------------------------------
class OjaiModel:
    """Cycle model from rx reset release. Call step() once per cycle."""

    def __init__(self, windows, stim, config=None):
        self.windows = windows
        self.valid, self.samples, tx = stim
        self.cycles = len(self.valid)
        self.pad = 64 * windows + LANES

        # transmit symbols are known for every cycle, indexed by symbol
        self.tx = [0] * self.pad
        for block in tx:
            self.tx.extend(block)

        # configuration (reg_rst_n domain)
        self.freeze = FREEZE_RESET
        self.step_word = STEP_RESET
        self.offsets = [64 * w for w in range(windows)]
        if config is not None:
            self.freeze, self.step_word, offsets = config
            self.offsets = list(offsets)

        # coefficients (rx_rst_n domain)
        self.acc = [0] * (SLOT_ECHO + TAPS * windows)
        self.acc[SLOT_H0] = H0_RESET

        # per-cycle history of held values
        self.acc_history = []
        self.config_history = []

        # per-block results
        self.decisions = [0] * self.pad
        self.block_valid = []
        self.residual = []
        self.soft = []
        self.error = []
        self.sqi = []

        self.cycle = 0
        self.landings = {}

    # ------------------------------------------------------------------------
    # Host access
    # ------------------------------------------------------------------------
    def config(self):
        return (self.freeze, self.step_word, tuple(self.offsets))

    def coefficient_slot(self, addr):
        if addr in (ADDR_H0, ADDR_H1, ADDR_H2):
            return addr - ADDR_H0
        if ADDR_TAIL <= addr <= ADDR_TAIL + TAIL_LAST - TAIL_FIRST:
            return SLOT_TAIL + addr - ADDR_TAIL
        if addr >= ADDR_ECHO:
            window, tap = divmod(addr - ADDR_ECHO, 8)
            if window < self.windows and tap < TAPS:
                return SLOT_ECHO + TAPS * window + tap
        return None

    def write(self, addr, data):
        """Apply a host write; the new value is held from the next cycle."""
        if addr == ADDR_REG_RESET:
            self.freeze = FREEZE_RESET
            self.step_word = STEP_RESET
            self.offsets = [64 * w for w in range(self.windows)]
            self.acc[SLOT_ECHO:SLOT_ECHO + TAPS * self.windows] = [0] * (TAPS * self.windows)
        elif addr == ADDR_FREEZE:
            self.freeze = data & 0x7
        elif addr == ADDR_STEP:
            self.step_word = data & 0xFFF
        elif ADDR_OFFSET <= addr < ADDR_OFFSET + self.windows:
            window = addr - ADDR_OFFSET
            self.offsets[window] = min(data & 0x1FF, max_offset(self.windows))
            first = SLOT_ECHO + TAPS * window
            self.acc[first:first + TAPS] = [0] * TAPS
        else:
            slot = self.coefficient_slot(addr)
            if slot is not None:
                self.acc[slot] = signed16(data)

    def schedule(self, cycle, addr, data):
        self.landings.setdefault(cycle, []).append((addr, data))

    # ------------------------------------------------------------------------
    # One rx_clk cycle
    # ------------------------------------------------------------------------
    def step(self):
        cycle = self.cycle
        self.acc_history.append(tuple(self.acc))
        self.config_history.append(self.config())

        block = cycle - DFE_STAGE
        if block >= 0:
            self.process_block(block)

        block = cycle - LMS_STAGE
        if block >= 0 and self.block_valid[block]:
            self.adapt(block)

        for addr, data in self.landings.get(cycle, []):
            self.write(addr, data)

        self.cycle += 1

    def run(self, until=None):
        until = self.cycles if until is None else until
        while self.cycle < until:
            self.step()
        return self

    def process_block(self, block):
        valid = bool(self.valid[block]) and block > 0
        tx = self.tx
        a = self.decisions
        base = self.pad + LANES * block

        # echo canceller
        offsets = self.config_history[block + OFFSET_STAGE][2]
        echo_acc = self.acc_history[block + ECHO_STAGE]
        if valid:
            v = list(self.samples[block])
        else:
            v = [0] * LANES
        for window in range(self.windows):
            first = SLOT_ECHO + TAPS * window
            coef = [value >> 6 for value in echo_acc[first:first + TAPS]]
            if not any(coef):
                continue
            start = base - offsets[window]
            for lane in range(LANES):
                n = start + lane
                v[lane] -= (coef[0] * tx[n] + coef[1] * tx[n - 1]
                            + coef[2] * tx[n - 2] + coef[3] * tx[n - 3]
                            + coef[4] * tx[n - 4] + coef[5] * tx[n - 5])

        # decision feedback, tail and Viterbi preparation
        dfe = [value >> 6 for value in self.acc_history[block + DFE_STAGE][:SLOT_ECHO]]
        h0, h1, h2 = dfe[SLOT_H0], dfe[SLOT_H1], dfe[SLOT_H2]
        tail = dfe[SLOT_TAIL:SLOT_ECHO]
        threshold = h0 >> 1
        residual = []
        soft = []
        error = []
        for lane in range(LANES):
            n = base + lane
            r = v[lane] - sum(tail[d] * a[n - TAIL_FIRST - d] for d in range(8))
            p1 = a[n - 1]
            p2 = a[n - 2]
            y = r - h1 * p1 - h2 * p2
            if y > threshold:
                decision = 1
            elif y < -threshold:
                decision = -1
            else:
                decision = 0
            a.append(decision)
            z = r - h2 * p2
            residual.append(r)
            soft.append(min(max((z + 4) >> 3, -32), 31))
            error.append(z - h1 * p1 - h0 * decision)

        # squared error
        if valid:
            clipped = [min(max(value, -127), 127) for value in error]
            sqi = sum(value * value for value in clipped) >> 2
        else:
            sqi = 0

        self.block_valid.append(valid)
        self.residual.append(residual)
        self.soft.append(soft)
        self.error.append(error)
        self.sqi.append(sqi)

    def adapt(self, block):
        lane = block % LANES
        sigma = sign(self.error[block][lane])
        if sigma == 0:
            return
        n = self.pad + LANES * block + lane
        a = self.decisions
        acc = self.acc
        mu_echo = self.step_word & 0xF
        mu_dfe = (self.step_word >> 4) & 0xF
        mu_target = (self.step_word >> 8) & 0xF

        # echo group uses the symbols and offsets of the block's own echo
        if not self.freeze & FREEZE_ECHO:
            offsets = self.config_history[block + OFFSET_STAGE][2]
            for window in range(self.windows):
                start = n - offsets[window]
                for tap in range(TAPS):
                    slot = SLOT_ECHO + TAPS * window + tap
                    acc[slot] = saturate(acc[slot] + ((sigma * self.tx[start - tap]) << mu_echo))

        if not self.freeze & FREEZE_DFE:
            acc[SLOT_H1] = saturate(acc[SLOT_H1] + ((sigma * a[n - 1]) << mu_dfe))
            acc[SLOT_H2] = saturate(acc[SLOT_H2] + ((sigma * a[n - 2]) << mu_dfe))
            for d in range(TAIL_LAST - TAIL_FIRST + 1):
                slot = SLOT_TAIL + d
                acc[slot] = saturate(acc[slot] + ((sigma * a[n - TAIL_FIRST - d]) << mu_dfe))

        if not self.freeze & FREEZE_TARGET:
            acc[SLOT_H0] = saturate(acc[SLOT_H0] + ((sigma * a[n]) << mu_target))

    # ------------------------------------------------------------------------
    # Copies for landing-cycle sweeps
    # ------------------------------------------------------------------------
    HISTORY_LISTS = ("acc_history", "config_history", "decisions", "block_valid",
                     "residual", "soft", "error", "sqi")

    def clone(self):
        twin = copy.copy(self)
        for name in self.HISTORY_LISTS:
            setattr(twin, name, list(getattr(self, name)))
        twin.acc = list(self.acc)
        twin.offsets = list(self.offsets)
        twin.landings = {cycle: list(items) for cycle, items in self.landings.items()}
        return twin

    def matches(self, finished, depth=4 * SEGMENT_BLOCKS):
        """True when this run has reached the state of a finished run.

        No datapath term looks back further than the LMS stage plus the tail,
        so equal recent history means an equal future.
        """
        cycle = self.cycle
        if cycle >= finished.cycles:
            return False
        if tuple(self.acc) != finished.acc_history[cycle]:
            return False
        if self.config() != finished.config_history[cycle]:
            return False
        for name in self.HISTORY_LISTS:
            mine = getattr(self, name)
            theirs = getattr(finished, name)
            length = len(mine)
            first = max(0, length - (LANES * depth if name == "decisions" else depth))
            if mine[first:] != theirs[first:length]:
                return False
        return True

    def follow(self, other):
        """Take the rest of a finished run whose state this one has reached."""
        for name in self.HISTORY_LISTS:
            mine = getattr(self, name)
            mine.extend(getattr(other, name)[len(mine):])
        self.acc = list(other.acc)
        self.offsets = list(other.offsets)
        self.freeze = other.freeze
        self.step_word = other.step_word
        self.cycle = other.cycle

    # ------------------------------------------------------------------------
    # Detectors and output ports
    # ------------------------------------------------------------------------
    def target(self, segment):
        held = self.acc_history[SEGMENT_STRIDE * segment + TARGET_SNAPSHOT]
        h0 = held[SLOT_H0] >> 6
        h1 = held[SLOT_H1] >> 6
        return (h0 + 4) >> 3, (h1 + 4) >> 3

    def detect(self, segments):
        """Decisions of the given segments, [segment, position]."""
        soft = []
        targets = []
        for segment in segments:
            first = SEGMENT_STRIDE * segment
            blocks = self.soft[first:first + SEGMENT_BLOCKS]
            soft.append([value for block in blocks for value in block])
            targets.append(self.target(segment))
        targets = np.array(targets, dtype=np.int64).reshape(-1, 2)
        decisions, _ = viterbi(soft, targets[:, 0], targets[:, 1])
        return decisions

    def outputs(self, first=0, last=None):
        """Port values during cycles first..last-1 (zero elsewhere).

        Returns dec_valid, dec_symbol lanes and sqi_mse per cycle.
        """
        last = self.cycles if last is None else min(last, self.cycles)
        dec_valid = [0] * self.cycles
        dec_symbol = [[0] * LANES for _ in range(self.cycles)]
        sqi = [0] * self.cycles
        released = [cycle - LATENCY for cycle in range(max(first, LATENCY + 1), last)]
        released = [block for block in released if self.block_valid[block]]
        if not released:
            return dec_valid, dec_symbol, sqi

        segments = sorted({(block - 1) // SEGMENT_STRIDE for block in released})
        decisions = dict(zip(segments, self.detect(segments).tolist()))
        for block in released:
            segment = (block - 1) // SEGMENT_STRIDE
            first = LANES * (block - SEGMENT_STRIDE * segment)
            cycle = block + LATENCY
            dec_valid[cycle] = 1
            dec_symbol[cycle] = decisions[segment][first:first + LANES]
            sqi[cycle] = self.sqi[block]
        return dec_valid, dec_symbol, sqi

    def dfe_decisions(self, block):
        start = self.pad + LANES * block
        return self.decisions[start:start + LANES]


def simulate(windows, stim, writes=(), landings=(), config=None):
    """Run a whole case with the preamble writes in place from cycle 0."""
    model = OjaiModel(windows, stim, config)
    for addr, data in writes:
        model.write(addr, data)
    for cycle, addr, data in landings:
        model.schedule(cycle, addr, data)
    return model.run()
