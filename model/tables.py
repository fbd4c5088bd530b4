# ===========================================================================
# tables.py: constant tables and Gold sequence of the PRD
# ===========================================================================

import math
from fractions import Fraction

# ---- Sine table -------------------------------------------------------------

SIN_AMPLITUDE = 2047


def sin_value(k):
    return math.floor(SIN_AMPLITUDE * math.sin(2 * math.pi * (k % 1024) / 1024) + 0.5)


def cos_value(k):
    return math.floor(SIN_AMPLITUDE * math.cos(2 * math.pi * (k % 1024) / 1024) + 0.5)


SIN_QUARTER = [sin_value(k) for k in range(257)]

# ---- Phase words --------------------------------------------------------------

W12 = [math.floor(Fraction(j * 65536, 12) + Fraction(1, 2)) for j in range(12)]
ZC_PHASE = [math.floor(Fraction(p * 65536, 142) + Fraction(1, 2)) for p in range(142)]
ZC_LENGTH = 71


def zc_root(u, v):
    qbar = Fraction(ZC_LENGTH * (u + 1), 31)
    sign = -1 if math.floor(2 * qbar) % 2 else 1
    return math.floor(qbar + Fraction(1, 2)) + v * sign


ZC_Q = [[zc_root(u, v) for v in range(2)] for u in range(30)]

# ---- Base sequences of length 12 ----------------------------------------------

# phi(n) of 3GPP TS 36.211 Table 5.5.1.2-1, one row per sequence group u.
PHI_ROWS = """
-1  1  3 -3  3  3  1  1  3  1 -3  3
 1  1  3  3  3 -1  1 -3 -3  1 -3  3
 1  1 -3 -3 -3 -1 -3 -3  1 -3  1 -1
-1  1  1  1  1 -1 -3 -3  1 -3  3 -1
-1  3  1 -1  1 -1 -3 -1  1 -1  1  3
 1 -3  3 -1 -1  1  1 -1 -1  3 -3  1
-1  3 -3 -3 -3  3  1 -1  3  3 -3  1
-3 -1 -1 -1  1 -3  3 -1  1 -3  3  1
 1 -3  3  1 -1 -1 -1  1  1  3 -1  1
 1 -3 -1  3  3 -1 -3  1  1  1  1  1
-1  3 -1  1  1 -3 -3 -1 -3 -3  3 -1
 3  1 -1 -1  3  3 -3  1  3  1  3  3
 1 -3  1  1 -3  1  1  1 -3 -3 -3  1
 3  3 -3  3 -3  1  1  3 -1 -3  3  3
-3  1 -1 -3 -1  3  1  3  3  3 -1  1
 3 -1  1 -3 -1 -1  1  1  3  1 -1 -3
 1  3  1 -1  1  3  3  3 -1 -1  3 -1
-3  1  1  3 -3  3 -3 -3  3  1  3 -1
-3  3  1  1 -3  1 -3 -3 -1 -1  1 -3
-1  3  1  3  1 -1 -1  3 -3 -1 -3 -1
-1 -3  1  1  1  1  3  1 -1  1 -3 -1
-1  3 -1  1 -3 -3 -3 -3 -3  1 -1 -3
 1  1 -3 -3 -3 -3 -1  3 -3  1 -3  3
 1  1 -1 -3 -1 -3  1 -1  1  3 -1  1
 1  1  3  1  3  3 -1  1 -1 -3 -3  1
 1 -3  3  3  1  3  3  1 -3 -1 -1  3
 1  3 -3 -3  3 -3  1 -1 -1  3 -1 -3
-3 -1 -3 -1 -3  3  1 -1  1  3 -3 -3
-1  3 -3  3 -1  3  3 -3  3  3 -1 -1
 3 -3 -3 -1 -1 -3 -1  3 -3  3  1 -1
"""

PHI = [[int(value) for value in row.split()] for row in PHI_ROWS.strip().splitlines()]
PHI_PHASE = [[(8192 * phi) % 65536 for phi in row] for row in PHI]

# ---- Gold sequence (3GPP TS 36.211 section 7.2) ------------------------------

GOLD_OFFSET = 1600


def _x1(length):
    bits = [1] + [0] * 30
    while len(bits) < length:
        n = len(bits) - 31
        bits.append(bits[n + 3] ^ bits[n])
    return bits


def _x2(c_init, length):
    bits = [(c_init >> i) & 1 for i in range(31)]
    while len(bits) < length:
        n = len(bits) - 31
        bits.append(bits[n + 3] ^ bits[n + 2] ^ bits[n + 1] ^ bits[n])
    return bits


def gold(c_init, length):
    total = length + GOLD_OFFSET
    x1 = _x1(total)
    x2 = _x2(c_init, total)
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


# Per-slot windows as a constant part and one mask bit per c_init bit, so
# that c(m) = X1 ^ parity(X2 & c_init).
_SPAN = 56 * 19 + 8


def _windows(index_of, bit_count, c_init_bits):
    x1 = _x1(_SPAN + GOLD_OFFSET)
    unit = [_x2(1 << b, _SPAN + GOLD_OFFSET) for b in range(c_init_bits)]
    constant = []
    masks = []
    for slot in range(20):
        word = 0
        slot_masks = []
        for i in range(bit_count):
            m = index_of(slot, i) + GOLD_OFFSET
            word |= x1[m] << i
            slot_masks.append(sum(unit[b][m] << b for b in range(c_init_bits)))
        constant.append(word)
        masks.append(slot_masks)
    return constant, masks


GH_X1, GH_X2 = _windows(lambda slot, i: 8 * slot + i, 8, 5)
PN_X1, PN_X2 = _windows(lambda slot, i: 56 * slot + i, 8, 10)
_SH_X1, _SH_X2 = _windows(lambda slot, i: slot, 1, 10)
SH_X1 = [word & 1 for word in _SH_X1]
SH_X2 = [masks[0] for masks in _SH_X2]
