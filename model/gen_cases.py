#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py: writes the PRD test cases to tests/cases
# ===========================================================================

import argparse
import pathlib
import random
import sys
from dataclasses import replace

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from case_file import STATUS_SETTLE, Case  # noqa: E402
from prd_model import (LANES, ADDR_ATTEMPT, ADDR_CELL, ADDR_COUNT0, ADDR_COUNT1,  # noqa: E402
                       ADDR_COUNT2, ADDR_CTRL, ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS,
                       ADDR_LANE, ADDR_LAST, ADDR_LOOP, ADDR_OFFSET, ADDR_RANK, ADDR_STATE,
                       LATENCY, LTE_M, NB_IOT, RE_PER_REP, Cell, Inputs, Lane, Setup,
                       registers_from_setup)
from stimulus import Channel, Scripted, Transmitter, dmrs_with_sums, occasion_inputs  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
OCCASION_GAP = 32

# ---------------------------------------------------------------------------
# Cells and setups
# ---------------------------------------------------------------------------

CELL_PLAIN = Cell(n_id=69, alloc=LTE_M, cs_base=2)
CELL_GROUP = Cell(n_id=123, alloc=LTE_M, grp_hop=1, seq_hop=1, cs_hop=1, delta_ss=5, cs_base=3)
CELL_SEQUENCE = Cell(n_id=301, alloc=LTE_M, seq_hop=1, cs_hop=1, delta_ss=17, cs_base=9)
CELL_NBIOT = Cell(n_id=77, alloc=NB_IOT, grp_hop=1, cs_hop=1, delta_ss=2, cs_base=14)
CELL_NBIOT_PLAIN = Cell(n_id=450, alloc=NB_IOT, delta_ss=29, cs_base=5)

SETUP_BASE = Setup(cells=(CELL_GROUP, CELL_SEQUENCE, CELL_NBIOT), half_spacing=768,
                   loop_shift=4, retire_shift=1, retire_en=1, first=1, period=1)

# No attempt, so that two setups can give the same stream
SETUP_QUIET = replace(SETUP_BASE, first=0)
SETUP_QUIET_NBIOT = replace(SETUP_QUIET, cells=(CELL_NBIOT, CELL_SEQUENCE, CELL_NBIOT))

# Reset delays in core_clk cycles. From the edge that starts the setup
# phase of a commit, 46 delays put the APB reset's action on every apb_clk
# edge of the transfer, and 45 delays span more than one status transfer.
SETUP_SWEEP = 46
STATUS_SWEEP = 45


def with_crc(inputs, passed, tag):
    return replace(inputs, crc_valid=1, crc_pass=int(passed), crc_tag=tag)


def gap(case, cycles):
    for _ in range(cycles):
        case.step()


def rankings(case):
    return [entry for entry in case.core.trace if entry[0] == "rank"]


def wait_for_start(case, events):
    """Idle until 33 cycles after the last accepted RE, with CRC passes at offsets from the start."""
    start = case.core.last_accepted + 33
    assert case.cycles <= start + min(events, default=0)
    while case.cycles < start:
        tag = events.get(case.cycles - start)
        case.step(with_crc(Inputs(), True, tag) if tag is not None else None)


def occasion(case, transmitter, reps, cell_index, tag, **options):
    case.stream(occasion_inputs(transmitter, reps, cell_index, tag, **options))


def truncated_occasion(case, transmitter, cell_index, tag, stop_pair, antenna=0,
                       passes=None, tail_pairs=3):
    """One repetition cut by its own CRC pass, applied at pair stop_pair on the antenna given."""
    stream = occasion_inputs(transmitter, 1, cell_index, tag)
    landing = 2 * stop_pair + antenna
    stream[landing - 3] = with_crc(stream[landing - 3], True, tag)
    for index, (passed, other_tag) in (passes or {}).items():
        stream[index] = with_crc(stream[index], passed, other_tag)
    case.stream(stream[:landing + 2 * tail_pairs])


def subcarrier_gaps(transmitter, reps, seed, share=0.08, longest=3):
    """Idle cycles before a random share of subcarriers, never before the occasion start."""
    chooser = random.Random(seed)
    gaps = {}
    for rep in range(1, reps + 1):
        for sym in range(transmitter.nsym):
            for sc in range(transmitter.nsc):
                if chooser.random() < share and (rep, sym, sc) != (1, 0, 0):
                    gaps[(rep, sym, sc)] = chooser.randint(1, longest)
    return gaps


def crc_traffic(case, cycles, tag, starts=()):
    """A CRC result every third cycle, pass and fail in turn, and rejected starts."""
    for n in range(cycles):
        inputs = Inputs()
        if n % 3 == 0:
            inputs = with_crc(inputs, n // 3 % 2 == 0, tag)
        elif n in starts:
            inputs = Inputs(valid=1, occ_start=1, cell=3, tag=tag + 1 + n % 64, slot=1)
        case.step(inputs)


def probe_unconfigured(case, tag):
    """Starts on cells 0 to 2, 40 cycles apart, all rejected as unconfigured."""
    for cell_index in range(3):
        case.step(Inputs(valid=1, occ_start=1, cell=cell_index, tag=tag + cell_index,
                         slot=cell_index))
        gap(case, 39)
    assert case.core.status.last_cause == 4 and case.core.status.end_count == 3
    case.check_status((ADDR_COUNT0, ADDR_COUNT2, ADDR_LAST))


def retired_lanes(ranking):
    return [lane for lane in range(LANES) if not ranking[5] >> lane & 1]


def nbiot_user(seed, offset=-0.02, cell=CELL_NBIOT, slot=3, noise=120.0):
    return Transmitter(cell, slot, Channel(gains=(0.9, -0.5 + 0.6j), offset=offset,
                                           noise=noise), seed)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_smoke():
    case = Case("smoke", "one LTE-M occasion, two repetitions, attempt on each")
    setup = replace(SETUP_BASE, cells=(CELL_PLAIN, CELL_SEQUENCE, CELL_NBIOT),
                    half_spacing=512, loop_shift=3, retire_shift=4)
    case.program(setup)
    user = Transmitter(CELL_PLAIN, 0, Channel(offset=400 / 65536), seed=11)
    occasion(case, user, 2, 0, 0x5A)
    case.check_status()
    return case


def case_lte_track():
    case = Case("lte_track", "LTE-M with hopping, leader change and retirement")
    case.program(SETUP_BASE)
    user = Transmitter(CELL_GROUP, 7, Channel(offset=3600 / 65536), seed=3)
    occasion(case, user, 5, 0, 0x21)
    first, second = rankings(case)[:2]
    old_leader = first[2]
    assert first[3][0] != old_leader and first[5] >> old_leader & 1
    assert not second[5] >> old_leader & 1
    case.check_status()
    return case


def case_nbiot_track():
    case = Case("nbiot_track", "NB-IoT six 12-tone units, step convergence")
    setup = replace(SETUP_BASE, loop_shift=3, retire_shift=2)
    case.program(setup)
    user = Transmitter(CELL_NBIOT, 12, Channel(gains=(0.8, 0.6 - 0.5j),
                                               offset=-1800 / 65536), seed=5)
    # pauses after the DMRS symbols of repetition 2: a new step then arrives
    # before the next symbol and must wait for the symbol after it
    pauses = {(2, sym, 0): 30 for sym in range(4, 84, 7)}
    occasion(case, user, 3, 2, 0x44, gaps=pauses)
    leader = case.core.lanes[case.core.leader]
    assert abs(leader.step - (65536 - 1800)) < 150

    # full loop gain: every bit of the phase detector reaches the steps, and
    # the overcorrected loop swings the phase into the left half-plane
    case.drain()
    case.program(replace(setup, loop_shift=0, retire_en=0))
    occasion(case, Transmitter(CELL_NBIOT, 7, Channel(gains=(0.7, -0.3 + 0.8j),
                                                      offset=2300 / 65536), seed=6),
             1, 2, 0x45)

    # each lane in turn leads: the true offset sits on the lane's start
    # offset, and only repetition 2 is output, after the ranking has named
    # the lane whose phase detector and steps shaped it
    spacing = 512
    case.drain()
    case.program(replace(setup, half_spacing=spacing, loop_shift=2, retire_en=0,
                         first=2, period=0))
    for lane in range(LANES):
        offset = ((2 * lane - (LANES - 1)) * spacing + 90) / 65536
        user = Transmitter(CELL_NBIOT, 2 * lane, Channel(gains=(0.9, 0.2 + 0.7j),
                                                          offset=offset), seed=60 + lane)
        occasion(case, user, 2, 2, 0x46 + lane)
        gap(case, 40)
    case.check_status()
    return case


def case_scale():
    case = Case("scale", "17 repetitions, scale changes at 9 and 17")
    setup = replace(SETUP_BASE, half_spacing=640, loop_shift=5, retire_shift=2)
    case.program(setup)
    user = Transmitter(CELL_GROUP, 15, Channel(gains=(1.2, 0.4 + 0.9j), amplitude=650.0,
                                               offset=-2500 / 65536, noise=200.0), seed=17)
    occasion(case, user, 17, 0, 0x99)
    before_scale = rankings(case)[:8]
    assert before_scale[-1][5] != (1 << 6) - 1
    case.check_status()
    return case


def case_cells():
    case = Case("cells", "occasions of all three cells, 32 cycles apart")
    case.program(SETUP_BASE)
    users = (
        (Transmitter(CELL_GROUP, 2, Channel(offset=1200 / 65536), seed=21), 0, 0x10, 2),
        (Transmitter(CELL_SEQUENCE, 11, Channel(gains=(0.6j, 1.1), offset=-2900 / 65536),
                     seed=22), 1, 0x11, 2),
        (Transmitter(CELL_NBIOT, 19, Channel(gains=(0.7, 0.7), offset=300 / 65536),
                     seed=23), 2, 0x12, 1),
    )
    for index, (user, cell_index, tag, reps) in enumerate(users):
        if index:
            gap(case, OCCASION_GAP)
        occasion(case, user, reps, cell_index, tag)
    case.check_status()
    return case


def case_crc():
    case = Case("crc", "CRC pass, fail and late passes around a start")
    setup = replace(SETUP_BASE, cells=(CELL_GROUP, CELL_SEQUENCE, CELL_NBIOT_PLAIN))
    case.program(setup)

    # pass and fail inside an LTE-M occasion
    user = Transmitter(CELL_GROUP, 4, Channel(offset=900 / 65536), seed=31)
    stream = occasion_inputs(user, 1, 0, 0x70)
    stream[400] = with_crc(stream[400], False, 0x70)
    stream[401] = with_crc(stream[401], False, 0x3F)
    stream[1500] = with_crc(stream[1500], True, 0x6F)
    stream[1700] = with_crc(stream[1700], True, 0x70)
    case.stream(stream[:1706])

    # late pass for the previous occasion at s+k around each start s
    previous = 0x70
    for k in range(-2, 9):
        tag = 0x80 + k + 2
        user = nbiot_user(40 + k, offset=(150 * k) / 65536, cell=CELL_NBIOT_PLAIN, slot=k + 2)
        events = {k: previous} if k < 0 else {}
        if k == -2:
            events[-3] = tag
        wait_for_start(case, events)
        stream = occasion_inputs(user, 1, 2, tag)
        if k >= 0:
            stream[k] = with_crc(stream[k], True, previous)
        landing = 2 * (130 + 3 * k) + k % 2
        stream[landing - 3] = with_crc(stream[landing - 3], True, tag)
        case.stream(stream[:landing + 4])
        previous = tag

    # pass after the last RE of a complete occasion
    gap(case, OCCASION_GAP)
    user = nbiot_user(52, cell=CELL_NBIOT_PLAIN, slot=0)
    stream = occasion_inputs(user, 1, 2, 0xC3)
    case.stream(stream)
    case.step(with_crc(Inputs(), True, 0xC3))
    case.check_status()
    return case


def case_faults():
    case = Case("faults", "malformed, early and unconfigured occasions")
    user = nbiot_user(61)
    case.idle(20)
    stream = occasion_inputs(user, 1, 0, 0xE0)
    case.stream(stream[:24])
    case.drain()
    case.program(SETUP_BASE)

    # rejected starts
    for cell_index, slot, tag in ((3, 5, 0xE1), (2, 20, 0xE2)):
        stream = occasion_inputs(nbiot_user(62, slot=slot), 1, cell_index, tag)
        case.stream(stream[:48])
        gap(case, OCCASION_GAP)
    stream = occasion_inputs(nbiot_user(63), 1, 2, 0xE3)
    stream[0] = replace(stream[0], dmrs=1)
    case.stream(stream[:48])
    gap(case, OCCASION_GAP)

    # broken antenna pair in an attempt, then a start 32 cycles after its last RE
    stream = occasion_inputs(nbiot_user(64), 1, 2, 0xE4)
    case.stream(stream[:2 * 110 + 1])
    gap(case, 31)
    stream = occasion_inputs(nbiot_user(65), 1, 2, 0xE5)
    case.stream(stream[:40])
    gap(case, OCCASION_GAP)
    stream = occasion_inputs(nbiot_user(66), 1, 2, 0xE6)

    # missing symbol end marker
    stream[2 * 12 * 5 - 1] = replace(stream[2 * 12 * 5 - 1], sym_end=0)
    case.stream(stream[:2 * 12 * 6])
    gap(case, OCCASION_GAP)

    # wrong DMRS marker
    stream = occasion_inputs(nbiot_user(67), 1, 2, 0xE7)
    stream[2 * 12 * 3 + 4] = replace(stream[2 * 12 * 3 + 4], dmrs=0)
    case.stream(stream[:2 * 12 * 4])
    gap(case, OCCASION_GAP)

    # antenna 1 without antenna 0, after a legal gap between subcarriers
    stream = occasion_inputs(nbiot_user(68), 1, 2, 0xE8)
    case.stream(stream[:2 * 100])
    gap(case, 5)
    case.stream(stream[2 * 100 + 1:2 * 104])
    gap(case, OCCASION_GAP)

    # start marker inside an open occasion
    stream = occasion_inputs(nbiot_user(69), 1, 2, 0xE9)
    intruder = occasion_inputs(nbiot_user(70), 1, 2, 0xEA)
    case.stream(stream[:2 * 130] + intruder[:30])
    gap(case, OCCASION_GAP)

    # complete occasion after the faults
    occasion(case, nbiot_user(71, offset=0.01), 1, 2, 0xEB)
    case.check_status()
    return case


def case_workload():
    case = Case("workload", "sustained back-to-back repetitions, both allocations")
    setup = replace(SETUP_BASE, retire_shift=3)
    case.program(setup)
    users = (
        (Transmitter(CELL_GROUP, 1, Channel(offset=2000 / 65536), seed=81), 0, 0x01, 3),
        (Transmitter(CELL_NBIOT, 6, Channel(gains=(0.5, 1.0j), offset=-700 / 65536),
                     seed=82), 2, 0x02, 3),
        (Transmitter(CELL_SEQUENCE, 13, Channel(gains=(1.0, -0.3), offset=150 / 65536),
                     seed=83), 1, 0x03, 2),
    )
    for index, (user, cell_index, tag, reps) in enumerate(users):
        if index:
            gap(case, OCCASION_GAP)
        occasion(case, user, reps, cell_index, tag)
    case.check_status()
    return case


def sweep_setup(k):
    cell = replace(CELL_NBIOT, n_id=10 + 7 * k, cs_base=k % 16)
    return replace(SETUP_BASE, cells=(CELL_GROUP, CELL_SEQUENCE, cell),
                   half_spacing=256 + 32 * k, loop_shift=3 + k % 3)


def case_reset_core():
    case = Case("reset_core", "core reset at boot, in traffic and after commits")
    case.core_reset(8)
    gap(case, 8)
    case.drain()
    case.program(SETUP_BASE)

    # reset in mid-traffic, then a start in the first cycle after it ends
    user = Transmitter(CELL_GROUP, 9, Channel(offset=1000 / 65536), seed=91)
    stream = occasion_inputs(user, 2, 0, 0x31)
    case.stream(stream[:1500])
    case.core_reset(8)
    gap(case, 4)
    rejected = occasion_inputs(nbiot_user(92), 1, 2, 0x32)
    case.stream(rejected[:48])
    case.idle(100)
    case.wait_config()

    # occasion on the resent setup
    occasion(case, Transmitter(CELL_GROUP, 9, Channel(offset=1000 / 65536), seed=93),
             1, 0, 0x33)
    case.check_status()

    # reset 0 to 3 cycles after the first soft symbol of an attempt on
    # repetition 2, so that the output pipeline holds pairs with an estimate
    for delay in range(4):
        tag = 0x34 + delay
        user = nbiot_user(94 + delay, offset=(250 * delay - 400) / 65536, slot=2 * delay)
        stream = occasion_inputs(user, 2, 2, tag)
        head = 2 * RE_PER_REP + LATENCY
        case.stream(stream[:head])
        first = case.core.outputs[case.cycles]
        assert first.sym_valid and first.sym_index == 0 and first.sym_tag == tag
        assert first.sym_i or first.sym_q
        case.stream(stream[head:head + delay])
        case.core_reset(8)
        case.idle(100)
        case.wait_config()

    # reset k cycles after a commit
    for k in range(41):
        setup = sweep_setup(k)
        for address, value in sorted(registers_from_setup(setup).items()):
            case.apb_write(address, value)
        case.commit()
        gap(case, k)
        case.core_reset(8)
        case.idle(100)
        case.wait_config()
        user = nbiot_user(100 + k, offset=(60 * k - 1200) / 65536, slot=k % 20)
        truncated_occasion(case, user, 2, 0x40 + k, stop_pair=72 + 2 * (k % 5),
                           antenna=k % 2)
        case.drain()

    # staging edited after a commit: a resend after a core reset carries the
    # committed set, never the half-edited staging registers
    committed = sweep_setup(7)
    case.program(committed)
    case.apb_write(ADDR_CELL[2], 0x3FFFFF)
    case.apb_write(ADDR_OFFSET, 0x1234)
    case.core_reset(8)
    case.idle(100)
    case.wait_config()
    occasion(case, nbiot_user(150, offset=-780 / 65536, slot=5), 1, 2, 0x70)
    case.check_status()

    # both resets in one instant in each cycle of a setup transfer, with the
    # core held for its minimum length and released first, or held until
    # after the APB window and released last
    for core_edges in (8, 64):
        for k in range(SETUP_SWEEP):
            case.program(sweep_setup(k))
            case.apb_read(ADDR_STATE)
            case.apb_write(ADDR_CELL[2], sweep_setup(k + 1).cells[2].word())
            case.reset_overlapped(core_edges=core_edges, apb_edges=8, delay=k)
            case.apb_write_in_reset(ADDR_CTRL, 1)
            case.reset_wait()
            case.apb_read(ADDR_ID)
            case.idle(STATUS_SETTLE)
            case.apb_read(ADDR_STATE)
            probe_unconfigured(case, 0x80 + k)

    # both resets in each cycle of a status transfer, with counts to clear
    for core_edges in (8, 64):
        for k in range(STATUS_SWEEP):
            crc_traffic(case, 18, 0x20 + k)
            case.drain()
            case.reset(core_edges=core_edges, apb_edges=8, delay=k, read_id=False)
            case.apb_read(ADDR_COUNT1)
            case.apb_write(ADDR_IRQ_ENABLE, 0x7)
            case.idle(STATUS_SETTLE)
            case.apb_read(ADDR_IRQ_STATUS)
            case.apb_read(ADDR_COUNT1)

    # core reset alone in each cycle of a status transfer. Reads may return
    # the last snapshot before the reset until the first one after it.
    for k in range(STATUS_SWEEP):
        crc_traffic(case, 18, 0x60 + k)
        case.drain()
        case.idle(STATUS_SETTLE)
        before = case.registers.read(ADDR_COUNT1)[0]
        gap(case, k)
        case.core_reset(8)
        case.drain()
        for read in range(4):
            case.apb_read_either(ADDR_COUNT1, before, restart=read == 0)
        case.idle(STATUS_SETTLE)
        case.apb_read(ADDR_COUNT1)
        case.apb_read(ADDR_IRQ_STATUS)
    return case


def case_reset_apb():
    case = Case("reset_apb", "APB reset in traffic, both resets together")
    case.program(SETUP_BASE)

    # APB reset inside an occasion, during a gap between subcarriers
    user = Transmitter(CELL_SEQUENCE, 5, Channel(offset=-800 / 65536), seed=111)
    stream = occasion_inputs(user, 2, 1, 0x51)
    split = 2 * (72 + 30)
    case.stream(stream[:split])
    case.drain()
    case.apb_reset(8)
    case.apb_read(ADDR_ID)
    case.apb_write(ADDR_IRQ_ENABLE, 0x5)
    case.apb_read(ADDR_IRQ_ENABLE)
    case.stream(stream[split:])
    case.check_status((ADDR_STATE, ADDR_COUNT0, ADDR_COUNT1, ADDR_COUNT2, ADDR_LAST,
                       ADDR_LANE, ADDR_RANK))
    for address in (*ADDR_CELL, ADDR_OFFSET, ADDR_LOOP, ADDR_ATTEMPT):
        case.apb_read(address)

    # the core keeps its setup through the APB reset
    gap(case, OCCASION_GAP)
    occasion(case, nbiot_user(112, offset=0.015), 1, 2, 0x52)
    case.drain()

    # both resets in one instant at their minimum length, then a fresh setup
    case.reset(core_edges=8, apb_edges=8)
    case.idle(100)
    case.apb_read(ADDR_STATE)
    setup = replace(SETUP_BASE, cells=(CELL_PLAIN, CELL_SEQUENCE, CELL_NBIOT_PLAIN),
                    half_spacing=300, first=2, period=0)
    case.program(setup)
    occasion(case, nbiot_user(113, cell=CELL_NBIOT_PLAIN, slot=17), 2, 2, 0x53)
    case.check_status((ADDR_STATE, ADDR_COUNT0, ADDR_COUNT1, ADDR_COUNT2, ADDR_LAST,
                       ADDR_LANE, ADDR_RANK))

    # a long APB reset while the counts move, then reads from the first
    # cycle after it: the copy is either cleared or a snapshot taken after
    # the reset, and no interrupt follows
    case.program(SETUP_BASE)
    case.apb_write(ADDR_IRQ_ENABLE, 0x7)
    crc_traffic(case, 18, 0x54)
    case.drain()
    case.idle(260)
    case.reset_overlapped(apb_edges=100)
    crc_traffic(case, 300, 0x55, starts=range(1, 300, 30))
    case.drain()
    case.reset_wait()
    for read in range(8):
        case.apb_read_either(ADDR_COUNT1, 0, restart=read == 0)
    case.apb_write(ADDR_IRQ_ENABLE, 0x7)
    case.idle(1000)
    case.apb_read(ADDR_IRQ_STATUS)
    case.check_status()

    # APB reset alone at its minimum length in each cycle of a status
    # transfer, with CRC results before and during it
    for k in range(STATUS_SWEEP):
        case.reset_overlapped(apb_edges=8, delay=k)
        crc_traffic(case, k + 24, 0x56)
        gap(case, 4)
        case.reset_wait()
        for read in range(4):
            case.apb_read_either(ADDR_COUNT1, 0, restart=read == 0)
        case.apb_write(ADDR_IRQ_ENABLE, 0x7)
        case.idle(STATUS_SETTLE)
        case.apb_read(ADDR_IRQ_STATUS)
        case.apb_read(ADDR_COUNT1)

    # APB reset alone at its minimum length in each cycle of a setup
    # transfer. The core keeps the set that it holds, the old one or the
    # new one if it was captured, and the two differ in the allocation of
    # cell 0, so an NB-IoT start on it breaks only under the old one.
    for k in range(SETUP_SWEEP):
        case.program(SETUP_QUIET)
        case.apb_read(ADDR_STATE)
        case.apb_write(ADDR_CELL[0], CELL_NBIOT.word())
        case.reset_overlapped(apb_edges=8, delay=k)
        case.apb_write_in_reset(ADDR_CTRL, 1)
        case.reset_wait()
        case.fork().receive_setup(SETUP_QUIET_NBIOT)
        case.apb_read(ADDR_ID)
        case.apb_read(ADDR_STATE)
        case.stream(occasion_inputs(nbiot_user(300 + k), 1, 0, 0x57)[:24])
        case.drain()
        case.idle(STATUS_SETTLE)
        case.apb_read_either(ADDR_COUNT0, case.alternate_read(ADDR_COUNT0))
        case.core_reset(8)
        case.drain()
        case.join()
    return case


def case_regs():
    case = Case("regs", "register reset values, access and status")
    case.idle(100)

    # reset values
    for address in (ADDR_ID, ADDR_CTRL, ADDR_STATE, *ADDR_CELL, ADDR_OFFSET, ADDR_LOOP,
                    ADDR_ATTEMPT, ADDR_COUNT0, ADDR_COUNT1, ADDR_COUNT2, ADDR_LAST,
                    ADDR_LANE, ADDR_RANK, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE):
        case.apb_read(address)

    # read and write
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000):
        for address in (*ADDR_CELL, ADDR_OFFSET, ADDR_LOOP, ADDR_ATTEMPT, ADDR_IRQ_ENABLE):
            case.apb_write(address, pattern)
            case.apb_read(address)
    for address in (ADDR_ID, ADDR_STATE, ADDR_COUNT0, ADDR_COUNT1, ADDR_COUNT2, ADDR_LAST,
                    ADDR_LANE, ADDR_RANK):
        case.apb_write(address, 0xFFFFFFFF)
        case.apb_read(address)
    case.apb_read(ADDR_CTRL)

    # unmapped addresses
    for address in (0x00C, 0x01C, 0x02C, 0x030, 0x058, 0x05C, 0x068, 0x100, 0xFFC):
        case.apb_write(address, 0x12345678)
        case.apb_read(address)

    # setup, occasions and status
    case.program(SETUP_BASE)
    case.apb_read(ADDR_STATE)
    user = nbiot_user(121)
    truncated_occasion(case, user, 2, 0x61, stop_pair=90)
    gap(case, OCCASION_GAP)
    case.stream(occasion_inputs(nbiot_user(122), 1, 3, 0x62)[:20])
    gap(case, OCCASION_GAP)
    occasion(case, nbiot_user(123, offset=-0.01), 1, 2, 0x63)
    case.step(with_crc(Inputs(), False, 0x63))
    case.check_status()

    # interrupt status and enable
    case.apb_write(ADDR_IRQ_ENABLE, 0x7)
    case.apb_read(ADDR_IRQ_ENABLE)
    case.apb_write(ADDR_IRQ_STATUS, 0x1)
    case.apb_read(ADDR_IRQ_STATUS)
    case.apb_write(ADDR_IRQ_STATUS, 0x6)
    case.apb_read(ADDR_IRQ_STATUS)
    gap(case, OCCASION_GAP)
    truncated_occasion(case, nbiot_user(124), 2, 0x64, stop_pair=80, antenna=1)
    case.check_status((ADDR_COUNT0, ADDR_COUNT1, ADDR_IRQ_STATUS))
    case.apb_write(ADDR_IRQ_STATUS, 0x7)
    case.apb_read(ADDR_IRQ_STATUS)
    return case


def tied_occasion(case, slot, tag, estimate, product, seed):
    """Three LTE-M repetitions in which every lane follows the same hypothesis."""
    user = Scripted(Transmitter(CELL_PLAIN, slot, Channel(gains=(1.0, 0.6 + 0.5j),
                                                          amplitude=1200.0, noise=40.0),
                                seed), 3)
    for sym, sums in ((3, estimate), (10, product)):
        user.replace_symbol(1, sym, dmrs_with_sums(user.references(1, sym), sums))

    # one idle cycle before every SRAM word of the DMRS symbols of repetition
    # 2, so that each word's read meets the write-back of the word before it
    pauses = {(2, sym, sc): 1 for sym in (3, 10) for sc in range(4, 72, 4)}
    pauses.update({(2, 4, 0): 1, (2, 11, 0): 1})
    stream = occasion_inputs(user, 3, 0, tag, gaps=pauses)
    case.stream(stream[:2 * RE_PER_REP])
    expected = Lane.phase_product(product, estimate)
    assert all(lane.product == expected for lane in case.core.lanes)
    case.stream(stream[2 * RE_PER_REP:])
    case.check_status((ADDR_LANE, ADDR_RANK))


def case_corners():
    case = Case("corners", "tied lanes, phase detector corners, SRAM port collisions")
    setup = replace(SETUP_BASE, cells=(CELL_PLAIN, CELL_SEQUENCE, CELL_NBIOT),
                    half_spacing=0, loop_shift=0, retire_en=0)
    case.program(setup)

    # With no offset spacing every lane derotates alike and the metrics tie,
    # so the sort names lane 0 and any lane that strays moves in RANK. The
    # DMRS sums of symbols 3 and 10 of repetition 1 set the phase product P
    # of symbol 10 exactly.
    # P = (2**16, 2**21): the exponent is 7, and P_Q sits on a power of two
    tied_occasion(case, 4, 0xB1, ((1024, 0), (0, 0)), ((64, 2048), (0, 0)), seed=131)
    # P_I in [-2**29, -2**28) and P_Q in [2**14, 2**15): exponent 14, with
    # Phat = (-24576, 1), whose Y is -1 after the half-turn
    tied_occasion(case, 9, 0xB2, ((2000, 0), (2000, 0)),
                  ((-100663, 5), (-100663, 5)), seed=132)
    # P = (-16512, -16512): exponent 0, the CORDIC meets Y = 0 at iteration 1
    tied_occasion(case, 17, 0xB3, ((128, 0), (0, 0)), ((-129, -129), (0, 0)), seed=133)

    # OCC_COUNT past 255, from occasions that open and break their first pair
    for k in range(256):
        case.step(Inputs(valid=1, occ_start=1, tag=k, slot=k % 20))
        gap(case, OCCASION_GAP)
    case.check_status((ADDR_COUNT0, ADDR_COUNT2, ADDR_LAST))
    return case


def case_lane_reuse():
    case = Case("lane_reuse", "lanes retired in one occasion lead the next ones")
    case.program(SETUP_BASE)

    # lanes 0 and 1 lie far from the offset and are retired by the first ranking
    first = Transmitter(CELL_NBIOT, 4, Channel(gains=(0.9, -0.4 + 0.6j), offset=1500 / 65536),
                        seed=201)
    occasion(case, first, 2, 2, 0x90, gaps=subcarrier_gaps(first, 2, 211))
    assert retired_lanes(rankings(case)[0]) == [0, 1]

    # the next occasion starts after the shortest gap, on lane 0's offset
    gap(case, OCCASION_GAP)
    second = Transmitter(CELL_GROUP, 9, Channel(gains=(0.5 + 0.7j, 1.0), offset=-3000 / 65536),
                         seed=202)
    occasion(case, second, 2, 0, 0x91, gaps=subcarrier_gaps(second, 2, 212))
    assert rankings(case)[2][3][0] == 0

    # the second retired lanes 2 to 4, and lane 2 streams the first
    # repetition of a third occasion, on lane 1's offset
    assert retired_lanes(rankings(case)[3]) == [2, 3, 4]
    gap(case, OCCASION_GAP)
    third = Transmitter(CELL_NBIOT, 15, Channel(gains=(0.8j, 0.6 - 0.2j), offset=-1450 / 65536),
                        seed=203)
    occasion(case, third, 2, 2, 0x92, gaps=subcarrier_gaps(third, 2, 213))
    assert rankings(case)[4][3][0] == 1
    case.check_status()
    return case


def case_reset_retired():
    case = Case("reset_retired", "core reset alone while lanes are retired")
    case.program(SETUP_BASE)

    # the first ranking retires lanes 0 and 1, then the core is reset in
    # repetition 2 with them still retired. The stream runs on through the
    # reset and after it, and all of it must be ignored.
    first = Transmitter(CELL_NBIOT, 4, Channel(gains=(0.9, -0.4 + 0.6j), offset=1500 / 65536),
                        seed=221)
    stream = occasion_inputs(first, 3, 2, 0xA0, gaps=subcarrier_gaps(first, 3, 231))
    cut = 2 * RE_PER_REP + 700
    case.stream(stream[:cut])
    assert len(rankings(case)) == 1 and retired_lanes(rankings(case)[0]) == [0, 1]
    case.stream(replace(inputs, core_reset=1) for inputs in stream[cut:cut + 8])
    case.stream(stream[cut + 8:cut + 208])
    case.drain()
    case.idle(100)
    case.wait_config()

    # the committed set comes back, and lane 0 leads from repetition 2
    second = Transmitter(CELL_GROUP, 9, Channel(gains=(0.5 + 0.7j, 1.0), offset=-3000 / 65536),
                         seed=222)
    occasion(case, second, 2, 0, 0xA1, gaps=subcarrier_gaps(second, 2, 232))
    assert rankings(case)[1][3][0] == 0
    case.check_status()
    return case


def case_estimate_gap():
    case = Case("estimate_gap", "one idle cycle after each DMRS symbol, each lane leads")
    spacing = 512
    setup = replace(SETUP_BASE, half_spacing=spacing, loop_shift=2, retire_en=0,
                    first=2, period=0)
    case.program(setup)

    # One idle cycle after every DMRS symbol of the attempt, so that the next
    # data pair meets the estimate registers just after the normalizer has
    # passed C. An estimate load in that cycle then shows at the output.
    for lane in range(LANES):
        offset = ((2 * lane - (LANES - 1)) * spacing + 90) / 65536
        user = Transmitter(CELL_NBIOT, 5 + lane, Channel(gains=(0.8, -0.3 + 0.7j),
                                                          offset=offset), seed=240 + lane)
        pauses = {(2, sym + 1, 0): 1 for sym in range(3, 84, 7)}
        occasion(case, user, 2, 2, 0xC0 + lane, gaps=pauses)
        assert rankings(case)[-2][3][0] == lane
        gap(case, OCCASION_GAP)
    case.check_status()
    return case


CASES = {
    "smoke": case_smoke,
    "lte_track": case_lte_track,
    "nbiot_track": case_nbiot_track,
    "scale": case_scale,
    "cells": case_cells,
    "crc": case_crc,
    "faults": case_faults,
    "workload": case_workload,
    "reset_core": case_reset_core,
    "reset_apb": case_reset_apb,
    "regs": case_regs,
    "corners": case_corners,
    "lane_reuse": case_lane_reuse,
    "reset_retired": case_reset_retired,
    "estimate_gap": case_estimate_gap,
}


def main():
    parser = argparse.ArgumentParser(description="Write the PRD test cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--summary", action="store_true", help="print cycles per case")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in arguments.names or CASES:
        case = CASES[name]()
        case.write(arguments.out)
        total += case.cycles
        if arguments.summary:
            print(f"{name:12s} {case.cycles:8d} core cycles  {len(case.words):8d} words")
    if arguments.summary:
        print(f"{'total':12s} {total:8d} core cycles")


if __name__ == "__main__":
    main()
