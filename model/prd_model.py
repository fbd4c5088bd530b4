# ===========================================================================
# prd_model.py: bit-exact, cycle-accurate PRD reference model
# ===========================================================================

import math
import pathlib
import sys
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import tables  # noqa: E402

LANES = 5
SORT_INPUTS = 8
LATENCY = 16
TERM_DELAY = 3
START_GAP = 33
RESET_RELEASE_EDGES = 4
REP_SATURATION = 2048
REPS_SATURATION = 4095

LTE_M = 0
NB_IOT = 1
GRID = {
    LTE_M: (72, 14),
    NB_IOT: (12, 84),
}
RE_PER_REP = 1008
DATA_PER_REP = 864

CAUSE_COMPLETE = 0
CAUSE_TERMINATED = 1
CAUSE_MALFORMED = 2
CAUSE_EARLY = 3
CAUSE_UNCONFIGURED = 4

CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81)


# ---------------------------------------------------------------------------
# Arithmetic helpers
# ---------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def satsym(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def bfloat(values, width):
    exponent = 0
    while not all(fits(value >> exponent, width) for value in values):
        exponent += 1
    return [value >> exponent for value in values]


def cos_word(phase):
    return tables.cos_value((phase & 0xFFFF) >> 6)


def sin_word(phase):
    return tables.sin_value((phase & 0xFFFF) >> 6)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def cordic(x0, y0):
    if x0 < 0:
        x, y, angle = -x0, -y0, 32768
    else:
        x, y, angle = x0, y0, 0
    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        assert fits(x, 18) and fits(y, 18)
    return to_signed(angle, 16)


def scale_exponent(rep):
    if rep <= 8:
        return 0
    return math.ceil(math.log2(rep)) - 3


# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Cell:
    n_id: int = 0
    alloc: int = LTE_M
    grp_hop: int = 0
    seq_hop: int = 0
    cs_hop: int = 0
    delta_ss: int = 0
    cs_base: int = 0

    def word(self):
        return (self.n_id | self.alloc << 9 | self.grp_hop << 10 | self.seq_hop << 11
                | self.cs_hop << 12 | self.delta_ss << 13 | self.cs_base << 18)

    @staticmethod
    def from_word(word):
        return Cell(word & 0x1FF, word >> 9 & 1, word >> 10 & 1, word >> 11 & 1,
                    word >> 12 & 1, word >> 13 & 0x1F, word >> 18 & 0xF)


@dataclass(frozen=True)
class Setup:
    cells: tuple = (Cell(), Cell(), Cell())
    half_spacing: int = 0
    loop_shift: int = 3
    retire_shift: int = 4
    retire_en: int = 1
    first: int = 1
    period: int = 1

    def is_attempt(self, rep):
        rep = min(rep, REP_SATURATION)
        if self.first == 0 or rep < self.first:
            return False
        if self.period == 0:
            return rep == self.first
        return (rep - self.first) % self.period == 0


# ---------------------------------------------------------------------------
# DMRS sequence
# ---------------------------------------------------------------------------

_gold_cache = {}


def gold_bits(c_init, length):
    cached = _gold_cache.get(c_init)
    if cached is None or len(cached) < length:
        cached = tables.gold(c_init, max(length, 56 * 20 + 8))
        _gold_cache[c_init] = cached
    return cached


def hopping(cell, slot):
    f_ss = (cell.n_id + cell.delta_ss) % 30
    f_gh = 0
    if cell.grp_hop:
        bits = gold_bits(cell.n_id // 30, 8 * slot + 8)
        f_gh = sum(bits[8 * slot + i] << i for i in range(8)) % 30
    u = (f_gh + f_ss) % 30
    c_init = (cell.n_id // 30) * 32 + f_ss
    v = 0
    if cell.seq_hop and not cell.grp_hop and cell.alloc == LTE_M:
        v = gold_bits(c_init, slot + 1)[slot]
    n_pn = 0
    if cell.cs_hop:
        bits = gold_bits(c_init, 56 * slot + 8)
        n_pn = sum(bits[56 * slot + i] << i for i in range(8))
    n_cs = (cell.cs_base + n_pn) % 12
    return u, v, n_cs


def dmrs_phase(cell, slot, n):
    u, v, n_cs = hopping(cell, slot)
    shift = tables.W12[(n_cs * n) % 12]
    if cell.alloc == NB_IOT:
        return (tables.PHI_PHASE[u][n] + shift) % 65536
    q = tables.ZC_Q[u][v]
    m = n % tables.ZC_LENGTH
    p = (q * m * (m + 1)) % 142
    return (shift - tables.ZC_PHASE[p]) % 65536


_dmrs_cache = {}


def dmrs_sequence(cell, slot):
    key = (cell, slot)
    if key not in _dmrs_cache:
        nsc = GRID[cell.alloc][0]
        phases = [dmrs_phase(cell, slot, n) for n in range(nsc)]
        _dmrs_cache[key] = [(cos_word(theta), sin_word(theta)) for theta in phases]
    return _dmrs_cache[key]


def strip(x, reference):
    xi, xq = x
    ri, rq = reference
    return rnd(xi * ri + xq * rq, 11), rnd(xq * ri - xi * rq, 11)


def derotate(z, phase):
    zi, zq = z
    c = cos_word(phase)
    s = sin_word(phase)
    return sat(rnd(zi * c + zq * s, 11), 13), sat(rnd(zq * c - zi * s, 11), 13)


# ---------------------------------------------------------------------------
# Hypothesis lane
# ---------------------------------------------------------------------------

class Lane:
    def __init__(self, index):
        self.index = index
        self.memory = [[(0, 0)] * RE_PER_REP for _ in range(2)]
        self.enabled = False
        self.restart(0)

    def restart(self, start_step):
        self.enabled = True
        self.step = start_step
        self.pending_step = None
        self.phase = 0
        self.held = None
        self.previous_sums = None
        self.product = None
        self.metric = 0
        self.dmrs_total = [[0, 0], [0, 0]]
        self.symbol_sums()

    def symbol_sums(self):
        self.estimate_sum = [[0, 0], [0, 0]]
        self.current_sum = [[0, 0], [0, 0]]

    def start_symbol(self, t):
        if self.pending_step is not None and t >= self.pending_step[1]:
            self.step = self.pending_step[0]
            self.pending_step = None
        if t > 0:
            self.phase = (self.phase + self.step) % 65536

    def start_repetition(self, scale_change):
        self.dmrs_total = [[0, 0], [0, 0]]
        if scale_change and self.held is not None:
            self.held = [[rnd(part, 1) for part in value] for value in self.held]

    def accumulate(self, antenna, index, z, rep, scale, scale_change, dmrs):
        y = derotate(z, self.phase)
        scaled = (rnd(y[0], scale), rnd(y[1], scale))
        if rep == 1:
            acc = (sat(scaled[0], 16), sat(scaled[1], 16))
        else:
            old = self.memory[antenna][index]
            if scale_change:
                old = (rnd(old[0], 1), rnd(old[1], 1))
            acc = (sat(old[0] + scaled[0], 16), sat(old[1] + scaled[1], 16))
        self.memory[antenna][index] = acc
        if dmrs:
            for part in range(2):
                self.estimate_sum[antenna][part] += acc[part]
                self.current_sum[antenna][part] += y[part]
        return acc

    def end_dmrs_symbol(self, first_of_occasion, last_of_repetition):
        sums = self.estimate_sum
        current = self.current_sum
        assert all(fits(v, 23) for a in sums for v in a)
        assert all(fits(v, 20) for a in current for v in a)
        self.held = [list(value) for value in sums]
        for antenna in range(2):
            for part in range(2):
                self.dmrs_total[antenna][part] += sums[antenna][part]
        dtheta = None
        if not first_of_occasion:
            self.product = self.phase_product(current, self.previous_sums)
            dtheta = cordic(*bfloat(list(self.product), 16))
        self.previous_sums = [list(value) for value in current]
        if last_of_repetition:
            self.metric = 0
            for antenna in range(2):
                for part in range(2):
                    value = self.dmrs_total[antenna][part]
                    assert fits(value, 24)
                    self.metric += satsym(value >> 8, 16) ** 2
        self.symbol_sums()
        return dtheta

    @staticmethod
    def phase_product(current, previous):
        hi0, hq0, hi1, hq1 = bfloat([previous[0][0], previous[0][1],
                                     previous[1][0], previous[1][1]], 12)
        reference = ((hi0, hq0), (hi1, hq1))
        pi = 0
        pq = 0
        for antenna in range(2):
            ci, cq = current[antenna]
            ri, rq = reference[antenna]
            pi += ci * ri + cq * rq
            pq += cq * ri - ci * rq
        assert fits(pi, 34) and fits(pq, 34)
        return pi, pq

    def estimate(self):
        if self.held is None:
            return None
        return bfloat([self.held[0][0], self.held[0][1],
                       self.held[1][0], self.held[1][1]], 12)


def combine(estimate, acc0, acc1):
    if estimate is None:
        return 0, 0
    hi0, hq0, hi1, hq1 = estimate
    out_i = hi0 * acc0[0] + hq0 * acc0[1] + hi1 * acc1[0] + hq1 * acc1[1]
    out_q = hi0 * acc0[1] - hq0 * acc0[0] + hi1 * acc1[1] - hq1 * acc1[0]
    return sat(rnd(out_i, 12), 16), sat(rnd(out_q, 12), 16)


def start_step(lane, half_spacing):
    return ((2 * lane - (LANES - 1)) * half_spacing) % 65536


# ---------------------------------------------------------------------------
# Stream ports
# ---------------------------------------------------------------------------

@dataclass
class Inputs:
    valid: int = 0
    i: int = 0
    q: int = 0
    ant: int = 0
    dmrs: int = 0
    sym_end: int = 0
    rep_end: int = 0
    occ_start: int = 0
    occ_end: int = 0
    cell: int = 0
    tag: int = 0
    slot: int = 0
    crc_valid: int = 0
    crc_pass: int = 0
    crc_tag: int = 0
    core_reset: int = 0


@dataclass
class Outputs:
    sym_valid: int = 0
    sym_i: int = 0
    sym_q: int = 0
    sym_index: int = 0
    sym_tag: int = 0
    sym_last: int = 0
    term_valid: int = 0
    term_tag: int = 0
    judged: bool = True


@dataclass
class Status:
    occ_count: int = 0
    end_count: int = 0
    pass_count: int = 0
    fail_count: int = 0
    drop_count: int = 0
    last_tag: int = 0
    last_cell: int = 0
    last_reps: int = 0
    last_cause: int = 0
    leader: int = 0
    named_leader: int = 0
    lane_en: int = 0
    rank: list = field(default_factory=lambda: [0] * SORT_INPUTS)
    ranked: bool = True


# ---------------------------------------------------------------------------
# Occasion state
# ---------------------------------------------------------------------------

@dataclass
class Occasion:
    setup: Setup
    cell_index: int
    cell: Cell
    tag: int
    slot0: int
    rep: int = 1
    sym: int = 0
    sc: int = 0
    ant: int = 0
    reps_done: int = 0
    held_re: tuple = None
    held_cycle: int = 0
    dmrs_seen: int = 0
    symbol: int = 0

    @property
    def nsc(self):
        return GRID[self.cell.alloc][0]

    @property
    def nsym(self):
        return GRID[self.cell.alloc][1]


# ---------------------------------------------------------------------------
# Core
# ---------------------------------------------------------------------------

class Core:
    def __init__(self):
        self.cycle = 0
        self.lanes = [Lane(k) for k in range(LANES)]
        self.trace = []
        self.power_on()

    def power_on(self):
        self.pending_setup = None
        self.in_reset = False
        self.blocked_until = 0
        self.clear_datapath()
        self.status = Status()

    def clear_datapath(self):
        self.occasion = None
        self.last_accepted = None
        self.outputs = {}
        self.drops = {}
        self.unjudged = set()
        self.leader = LANES // 2
        self.next_leader = LANES // 2

    # ---- Setup transfer --------------------------------------------------

    def receive_setup(self, setup):
        self.pending_setup = setup

    @property
    def configured(self):
        return self.pending_setup is not None

    # ---- One core_clk cycle ---------------------------------------------

    def step(self, inputs):
        n = self.cycle
        self.cycle += 1

        if inputs.core_reset:
            if not self.in_reset:
                self.enter_reset(n)
            self.in_reset = True
            return self.emit(n)
        if self.in_reset:
            self.in_reset = False
            self.blocked_until = n + RESET_RELEASE_EDGES
        if n < self.blocked_until:
            return self.emit(n)

        if inputs.crc_valid:
            if inputs.crc_pass:
                self.status.pass_count = (self.status.pass_count + 1) & 0xFFFF
                self.outputs.setdefault(n + TERM_DELAY, Outputs()).term_valid = 1
                self.outputs[n + TERM_DELAY].term_tag = inputs.crc_tag
                self.drops[n + TERM_DELAY] = inputs.crc_tag
            else:
                self.status.fail_count = (self.status.fail_count + 1) & 0xFFFF

        drop_tag = self.drops.pop(n, None)
        self.accept(n, inputs, drop_tag)
        return self.emit(n)

    def enter_reset(self, n):
        self.reset_idle()
        self.unjudged = {n, n + 1, n + 2}

    def reset_idle(self):
        self.clear_datapath()
        self.pending_setup = None
        self.status = Status()

    def emit(self, n):
        if self.in_reset or n < self.blocked_until:
            out = Outputs()
            self.outputs.pop(n, None)
        else:
            out = self.outputs.pop(n, Outputs())
        if n in self.unjudged:
            out = Outputs(judged=False)
            self.unjudged.discard(n)
        return out

    # ---- Ingress ----------------------------------------------------------

    def accept(self, n, inputs, drop_tag):
        occasion = self.occasion
        if occasion is not None and drop_tag is not None and drop_tag == occasion.tag \
                and not (inputs.valid and inputs.occ_start):
            if occasion.ant == 1 and inputs.valid and self.markers_ok(inputs, occasion):
                self.take(n, inputs)
            if self.occasion is not None:
                self.end_occasion(CAUSE_TERMINATED)
            return

        if occasion is None:
            if inputs.valid and inputs.occ_start:
                self.open_occasion(n, inputs)
            return

        if not inputs.valid:
            if occasion.ant == 1:
                self.end_occasion(CAUSE_MALFORMED)
            return
        if inputs.occ_start or not self.markers_ok(inputs, occasion):
            self.end_occasion(CAUSE_MALFORMED)
            return
        self.take(n, inputs)

    @staticmethod
    def markers_ok(inputs, occasion):
        sym_end = occasion.sc == occasion.nsc - 1 and occasion.ant == 1
        rep_end = sym_end and occasion.sym == occasion.nsym - 1
        return (inputs.ant == occasion.ant
                and inputs.dmrs == int(occasion.sym % 7 == 3)
                and inputs.sym_end == int(sym_end)
                and inputs.rep_end == int(rep_end)
                and (inputs.occ_end == 0 or rep_end)
                and inputs.occ_start == 0)

    def open_occasion(self, n, inputs):
        status = self.status
        cause = None
        if self.last_accepted is not None and n - self.last_accepted < START_GAP:
            cause = CAUSE_EARLY
        elif not self.configured or inputs.cell == 3 or inputs.slot > 19:
            cause = CAUSE_UNCONFIGURED
        elif (inputs.ant or inputs.dmrs or inputs.sym_end or inputs.rep_end
              or inputs.occ_end):
            cause = CAUSE_MALFORMED
        if cause is not None:
            self.record_end(inputs.tag, inputs.cell, 0, cause)
            return

        setup = self.pending_setup
        self.occasion = Occasion(setup, inputs.cell, setup.cells[inputs.cell],
                                 inputs.tag, inputs.slot)
        status.occ_count = (status.occ_count + 1) & 0xFFFF
        for lane in self.lanes:
            lane.restart(start_step(lane.index, setup.half_spacing))
        self.leader = LANES // 2
        self.next_leader = LANES // 2
        status.leader = status.named_leader = LANES // 2
        status.lane_en = (1 << LANES) - 1
        status.ranked = False
        self.take(n, inputs)

    def take(self, n, inputs):
        occasion = self.occasion
        self.last_accepted = n
        value = (inputs.i, inputs.q)
        if occasion.ant == 0:
            occasion.held_re = value
            occasion.held_cycle = n
            occasion.ant = 1
            return
        occasion.ant = 0
        self.process_pair(occasion, occasion.held_cycle, occasion.held_re, value)
        occasion.held_re = None

        occasion.sc += 1
        if occasion.sc < occasion.nsc:
            return
        occasion.sc = 0
        occasion.sym += 1
        occasion.symbol += 1
        if occasion.sym < occasion.nsym:
            return
        occasion.sym = 0
        occasion.reps_done = min(occasion.reps_done + 1, REPS_SATURATION)
        occasion.rep = min(occasion.rep + 1, REP_SATURATION)
        if inputs.occ_end:
            self.end_occasion(CAUSE_COMPLETE)

    def end_occasion(self, cause):
        occasion = self.occasion
        self.record_end(occasion.tag, occasion.cell_index, occasion.reps_done, cause)
        self.occasion = None

    def record_end(self, tag, cell, reps, cause):
        status = self.status
        status.end_count = (status.end_count + 1) & 0xFFFF
        if cause in (CAUSE_MALFORMED, CAUSE_EARLY, CAUSE_UNCONFIGURED):
            status.drop_count = (status.drop_count + 1) & 0xFFFF
        status.last_tag = tag
        status.last_cell = cell
        status.last_reps = reps
        status.last_cause = cause
        self.trace.append(("end", self.cycle - 1, tag, cause, reps))

    # ---- Lanes, tracking and output --------------------------------------

    def process_pair(self, occasion, cycle0, x0, x1):
        setup = occasion.setup
        rep = occasion.rep
        sym = occasion.sym
        sc = occasion.sc
        t = occasion.symbol
        index = sym * occasion.nsc + sc
        dmrs = sym % 7 == 3
        scale = scale_exponent(rep)
        scale_change = rep > 1 and scale > scale_exponent(rep - 1)
        active = [lane for lane in self.lanes if lane.enabled]

        if sym == 0 and sc == 0 and rep > 1:
            self.leader = self.next_leader
            self.status.leader = self.leader
            for lane in active:
                lane.start_repetition(scale_change)
        if sc == 0:
            for lane in active:
                lane.start_symbol(t)

        if dmrs:
            slot = (occasion.slot0 + t // 7) % 20
            reference = dmrs_sequence(occasion.cell, slot)[sc]
            z0 = strip(x0, reference)
            z1 = strip(x1, reference)
        else:
            z0 = x0
            z1 = x1

        accs = {}
        for lane in active:
            acc0 = lane.accumulate(0, index, z0, rep, scale, scale_change, dmrs)
            acc1 = lane.accumulate(1, index, z1, rep, scale, scale_change, dmrs)
            accs[lane.index] = (acc0, acc1)

        if not dmrs and setup.is_attempt(rep):
            leader = self.lanes[self.leader]
            acc0, acc1 = accs[self.leader]
            out_i, out_q = combine(leader.estimate(), acc0, acc1)
            data_index = (sym - (sym + 3) // 7) * occasion.nsc + sc
            out = self.outputs.setdefault(cycle0 + LATENCY, Outputs())
            out.sym_valid = 1
            out.sym_i = out_i & 0xFFFF
            out.sym_q = out_q & 0xFFFF
            out.sym_index = data_index
            out.sym_tag = occasion.tag
            out.sym_last = int(data_index == DATA_PER_REP - 1)

        if dmrs and sc == occasion.nsc - 1:
            self.end_dmrs_symbol(occasion, t, sym)

    def end_dmrs_symbol(self, occasion, t, sym):
        setup = occasion.setup
        first = occasion.dmrs_seen == 0
        last = sym == occasion.nsym - 4
        occasion.dmrs_seen += 1
        active = [lane for lane in self.lanes if lane.enabled]
        for lane in active:
            dtheta = lane.end_dmrs_symbol(first, last)
            if dtheta is not None:
                new_step = (lane.step + (dtheta >> setup.loop_shift)) % 65536
                lane.pending_step = (new_step, t + 2)
            self.trace.append(("dmrs", t, lane.index, dtheta, lane.step,
                               lane.metric if last else None))
        if last:
            self.rank(setup)

    def rank(self, setup):
        active = [lane for lane in self.lanes if lane.enabled]
        maximum = max(lane.metric for lane in active)
        if setup.retire_en:
            for lane in active:
                if lane.index != self.leader and lane.metric < (maximum >> setup.retire_shift):
                    lane.enabled = False
        keys = []
        for k in range(SORT_INPUTS):
            enabled = k < LANES and self.lanes[k].enabled
            metric = self.lanes[k].metric if enabled else 0
            keys.append((int(enabled), metric, 7 - k))
        keys.sort(reverse=True)
        order = [7 - key[2] for key in keys]
        self.next_leader = order[0]
        status = self.status
        status.rank = order
        status.named_leader = order[0]
        status.leader = self.leader
        status.lane_en = sum(1 << lane.index for lane in self.lanes if lane.enabled)
        status.ranked = True
        self.trace.append(("rank", self.cycle - 1, self.leader, order,
                           [lane.metric for lane in self.lanes], status.lane_en))


# ---------------------------------------------------------------------------
# APB registers
# ---------------------------------------------------------------------------

ID_VALUE = 0x50424400 | LANES

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATE = 0x008
ADDR_CELL = (0x010, 0x014, 0x018)
ADDR_OFFSET = 0x020
ADDR_LOOP = 0x024
ADDR_ATTEMPT = 0x028
ADDR_COUNT0 = 0x040
ADDR_COUNT1 = 0x044
ADDR_COUNT2 = 0x048
ADDR_LAST = 0x04C
ADDR_LANE = 0x050
ADDR_RANK = 0x054
ADDR_IRQ_STATUS = 0x060
ADDR_IRQ_ENABLE = 0x064

RW_MASKS = {
    ADDR_CELL[0]: 0x3FFFFF,
    ADDR_CELL[1]: 0x3FFFFF,
    ADDR_CELL[2]: 0x3FFFFF,
    ADDR_OFFSET: 0xFFFF,
    ADDR_LOOP: 0x3FF,
    ADDR_ATTEMPT: 0x3FFFFF,
    ADDR_IRQ_ENABLE: 0x7,
}
RW_RESET = {
    ADDR_LOOP: 0x243,
    ADDR_ATTEMPT: 0x801,
}
READ_ONLY = (ADDR_ID, ADDR_STATE, ADDR_COUNT0, ADDR_COUNT1, ADDR_COUNT2,
             ADDR_LAST, ADDR_LANE, ADDR_RANK)
MAPPED = set(RW_MASKS) | set(READ_ONLY) | {ADDR_CTRL, ADDR_IRQ_STATUS}


def setup_from_registers(registers):
    loop = registers[ADDR_LOOP]
    attempt = registers[ADDR_ATTEMPT]
    return Setup(
        cells=tuple(Cell.from_word(registers[address]) for address in ADDR_CELL),
        half_spacing=registers[ADDR_OFFSET] & 0xFFFF,
        loop_shift=loop & 0xF,
        retire_shift=loop >> 4 & 0x1F,
        retire_en=loop >> 9 & 1,
        first=attempt & 0x7FF,
        period=attempt >> 11 & 0x7FF)


def registers_from_setup(setup):
    registers = {address: setup.cells[index].word() for index, address in enumerate(ADDR_CELL)}
    registers[ADDR_OFFSET] = setup.half_spacing
    registers[ADDR_LOOP] = setup.loop_shift | setup.retire_shift << 4 | setup.retire_en << 9
    registers[ADDR_ATTEMPT] = setup.first | setup.period << 11
    return registers


class Registers:
    """APB side: staging and committed sets, status copy and interrupt."""

    def __init__(self, core):
        self.core = core
        self.reset()

    def reset(self):
        self.staging = {address: RW_RESET.get(address, 0) for address in RW_MASKS}
        self.committed = None
        self.irq_status = 0
        self.seen = self.counts()

    def counts(self):
        status = self.core.status
        return (status.end_count, status.pass_count, status.drop_count)

    def update_irq(self):
        now = self.counts()
        for bit, (before, after) in enumerate(zip(self.seen, now)):
            if before != after:
                self.irq_status |= 1 << bit
        self.seen = now

    def write(self, address, data):
        """Returns the expected pslverr."""
        self.update_irq()
        if address not in MAPPED:
            return 1
        if address in RW_MASKS:
            self.staging[address] = data & RW_MASKS[address]
        elif address == ADDR_CTRL and data & 1:
            self.committed = dict(self.staging)
        elif address == ADDR_IRQ_STATUS:
            self.irq_status &= ~data & 0x7
        return 0

    def committed_setup(self):
        return setup_from_registers(self.committed)

    def wait_config(self):
        self.core.receive_setup(self.committed_setup())

    def read(self, address):
        """Returns (data, mask, pslverr) as the bench compares them."""
        self.update_irq()
        if address not in MAPPED:
            return 0, 0xFFFFFFFF, 1
        status = self.core.status
        mask = 0xFFFFFFFF
        if address in RW_MASKS:
            value = self.staging[address]
        elif address == ADDR_ID:
            value = ID_VALUE
        elif address == ADDR_CTRL:
            value = 0
        elif address == ADDR_STATE:
            value = (int(self.committed is not None) << 2) | (int(self.core.configured) << 3)
        elif address == ADDR_COUNT0:
            value = status.occ_count | status.end_count << 16
        elif address == ADDR_COUNT1:
            value = status.pass_count | status.fail_count << 16
        elif address == ADDR_COUNT2:
            value = status.drop_count
        elif address == ADDR_LAST:
            value = (status.last_tag | status.last_cell << 8 | status.last_reps << 10
                     | status.last_cause << 22)
        elif address == ADDR_LANE:
            value = status.leader | status.lane_en << 8
            if status.leader != status.named_leader:
                mask &= ~0x7
        elif address == ADDR_RANK:
            value = sum(lane << (3 * position) for position, lane in enumerate(status.rank))
            if not status.ranked:
                mask = 0
        else:
            value = self.irq_status
        return value & mask, mask, 0
