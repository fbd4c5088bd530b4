# ===========================================================================
# stimulus.py: physical RE streams for the PRD cases
# ===========================================================================

import cmath
import math
from dataclasses import dataclass

import numpy as np

from prd_model import GRID, NB_IOT, Inputs, derotate, dmrs_sequence, hopping, strip
import tables


def dmrs_reference(cell, slot, n):
    u, v, n_cs = hopping(cell, slot)
    alpha = 2 * math.pi * n_cs / 12
    if cell.alloc == NB_IOT:
        base = tables.PHI[u][n] * math.pi / 4
    else:
        q = tables.ZC_Q[u][v]
        m = n % tables.ZC_LENGTH
        base = -math.pi * q * m * (m + 1) / tables.ZC_LENGTH
    return cmath.exp(1j * (base + alpha * n))


@dataclass
class Channel:
    gains: tuple = (1.0, 0.7j)
    amplitude: float = 700.0
    noise: float = 150.0
    offset: float = 0.0
    start_phase: float = 0.3


def quantize(value):
    return (int(max(-2048, min(2047, round(value.real)))),
            int(max(-2048, min(2047, round(value.imag)))))


class Transmitter:
    """One UE's occasion: QPSK data repeated, DMRS of each slot."""

    def __init__(self, cell, slot0, channel, seed):
        self.cell = cell
        self.slot0 = slot0
        self.channel = channel
        self.rng = np.random.default_rng(seed)
        nsc, nsym = GRID[cell.alloc]
        self.nsc = nsc
        self.nsym = nsym
        bits = self.rng.integers(0, 2, size=(nsym * nsc, 2))
        self.data = [complex(1 - 2 * b[0], 1 - 2 * b[1]) / math.sqrt(2) for b in bits]

    def repetition(self, rep):
        """Quantized (x0, x1) per RE of repetition rep (counted from 1)."""
        channel = self.channel
        noise = self.rng.normal(0.0, channel.noise, size=(self.nsym * self.nsc, 2, 2))
        pairs = []
        for sym in range(self.nsym):
            t = (rep - 1) * self.nsym + sym
            rotation = cmath.exp(1j * (2 * math.pi * channel.offset * t + channel.start_phase))
            slot = (self.slot0 + t // 7) % 20
            for sc in range(self.nsc):
                index = sym * self.nsc + sc
                if sym % 7 == 3:
                    symbol = dmrs_reference(self.cell, slot, sc)
                else:
                    symbol = self.data[index]
                values = []
                for antenna in range(2):
                    clean = channel.amplitude * channel.gains[antenna] * symbol * rotation
                    noisy = clean + complex(noise[index, antenna, 0], noise[index, antenna, 1])
                    values.append(quantize(noisy))
                pairs.append(tuple(values))
        return pairs


class Scripted:
    """A transmitter's repetitions, held so that single symbols can be replaced."""

    def __init__(self, transmitter, reps):
        self.cell = transmitter.cell
        self.slot0 = transmitter.slot0
        self.nsc = transmitter.nsc
        self.nsym = transmitter.nsym
        self.pairs = [transmitter.repetition(rep) for rep in range(1, reps + 1)]

    def repetition(self, rep):
        return self.pairs[rep - 1]

    def replace_symbol(self, rep, sym, pairs):
        start = sym * self.nsc
        self.pairs[rep - 1][start:start + self.nsc] = pairs

    def references(self, rep, sym):
        t = (rep - 1) * self.nsym + sym
        return dmrs_sequence(self.cell, (self.slot0 + t // 7) % 20)


def lane_value(x, reference):
    """A DMRS RE after the strip and the derotation of a lane at phase 0."""
    return derotate(strip(x, reference), 0)


def dmrs_search(target, reference, reach=2):
    ri, rq = reference
    norm = ri * ri + rq * rq
    centre_i = round((target[0] * ri - target[1] * rq) * 2048 / norm)
    centre_q = round((target[0] * rq + target[1] * ri) * 2048 / norm)
    best = None
    for di in range(-reach, reach + 1):
        for dq in range(-reach, reach + 1):
            x = (max(-2048, min(2047, centre_i + di)), max(-2048, min(2047, centre_q + dq)))
            y = lane_value(x, reference)
            miss = abs(y[0] - target[0]) + abs(y[1] - target[1])
            if best is None or miss < best[0]:
                best = (miss, x, y)
    return best[1], best[2]


def dmrs_with_sums(references, sums):
    """One DMRS symbol whose RE, stripped and derotated at phase 0, sum to sums[antenna]."""
    count = len(references)
    antennas = []
    for total in sums:
        # an even share per RE, with what one RE misses carried to the next
        reached = [tuple(total[k] * (n + 1) // count - total[k] * n // count for k in range(2))
                   for n in range(count)]
        values = [None] * count
        carried = (0, 0)
        for sweep in range(4):
            for n, reference in enumerate(references):
                target = (reached[n][0] + carried[0], reached[n][1] + carried[1])
                values[n], reached[n] = dmrs_search(target, reference)
                carried = (target[0] - reached[n][0], target[1] - reached[n][1])
                if sweep and carried == (0, 0):
                    break
            if carried == (0, 0):
                break
        assert carried == (0, 0), "DMRS sum not reachable"
        antennas.append(values)
    return list(zip(antennas[0], antennas[1]))


def occasion_inputs(transmitter, reps, cell_index, tag, gaps=None, end=True):
    """Stream of Inputs for a whole occasion. gaps maps (rep, sym, sc) to idle cycles before it."""
    gaps = gaps or {}
    nsc = transmitter.nsc
    nsym = transmitter.nsym
    stream = []
    for rep in range(1, reps + 1):
        pairs = transmitter.repetition(rep)
        for sym in range(nsym):
            for sc in range(nsc):
                stream.extend(Inputs() for _ in range(gaps.get((rep, sym, sc), 0)))
                x0, x1 = pairs[sym * nsc + sc]
                first = rep == 1 and sym == 0 and sc == 0
                last_sc = sc == nsc - 1
                rep_end = last_sc and sym == nsym - 1
                common = dict(valid=1, dmrs=int(sym % 7 == 3))
                head = dict(occ_start=1, cell=cell_index, tag=tag,
                            slot=transmitter.slot0) if first else {}
                stream.append(Inputs(i=x0[0], q=x0[1], ant=0, **common, **head))
                stream.append(Inputs(i=x1[0], q=x1[1], ant=1, sym_end=int(last_sc),
                                     rep_end=int(rep_end),
                                     occ_end=int(rep_end and end and rep == reps), **common))
    return stream
