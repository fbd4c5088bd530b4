# ===========================================================================
# test_prd_model.py: unit tests of the PRD reference model
# ===========================================================================

import cmath
import math
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import tables  # noqa: E402
from prd_model import (LTE_M, NB_IOT, Cell, Core, Inputs, Lane, Setup, bfloat,  # noqa: E402
                       cordic, dmrs_sequence, rnd, sat, satsym, scale_exponent)
from stimulus import (Channel, Transmitter, dmrs_with_sums, lane_value,  # noqa: E402
                      occasion_inputs)

PHASE_UNIT = 2 * math.pi / 65536

# ---------------------------------------------------------------------------
# Floating-point DMRS of TS 36.211 sections 5.5.1 and 5.5.2.1.1
# ---------------------------------------------------------------------------


def reference_dmrs(cell, slot, nsc):
    group_id = cell.n_id // 30
    f_ss = (cell.n_id + cell.delta_ss) % 30
    c_group = tables.gold(group_id, 8 * 20)
    c_shift = tables.gold(group_id * 32 + f_ss, 56 * 20)
    f_gh = sum(c_group[8 * slot + i] * 2 ** i for i in range(8)) % 30 if cell.grp_hop else 0
    u = (f_gh + f_ss) % 30
    v = c_shift[slot] if cell.seq_hop and not cell.grp_hop and cell.alloc == LTE_M else 0
    n_pn = sum(c_shift[56 * slot + i] * 2 ** i for i in range(8)) if cell.cs_hop else 0
    alpha = 2 * math.pi * ((cell.cs_base + n_pn) % 12) / 12
    values = []
    for n in range(nsc):
        if nsc == 12:
            base = cmath.exp(1j * tables.PHI[u][n] * math.pi / 4)
        else:
            qbar = 71 * (u + 1) / 31
            q = math.floor(qbar + 0.5) + v * (-1) ** math.floor(2 * qbar)
            m = n % 71
            base = cmath.exp(-1j * math.pi * q * m * (m + 1) / 71)
        values.append(base * cmath.exp(1j * alpha * n))
    return values


class Arithmetic(unittest.TestCase):
    def test_rnd(self):
        self.assertEqual(rnd(5, 0), 5)
        self.assertEqual(rnd(1, 1), 1)
        self.assertEqual(rnd(-1, 1), 0)
        self.assertEqual(rnd(-3, 1), -1)
        self.assertEqual(rnd(-2048, 12), 0)
        self.assertEqual(rnd(-2049, 12), -1)
        self.assertEqual(rnd(6143, 12), 1)
        self.assertEqual(rnd(6144, 12), 2)

    def test_sat(self):
        self.assertEqual(sat(32767, 16), 32767)
        self.assertEqual(sat(32768, 16), 32767)
        self.assertEqual(sat(-32768, 16), -32768)
        self.assertEqual(sat(-32769, 16), -32768)
        self.assertEqual(sat(-5000, 13), -4096)
        self.assertEqual(satsym(-32768, 16), -32767)
        self.assertEqual(satsym(40000, 16), 32767)

    def test_bfloat(self):
        self.assertEqual(bfloat([2047, -2048, 0, 1], 12), [2047, -2048, 0, 1])
        self.assertEqual(bfloat([2048, 0, 0, 0], 12), [1024, 0, 0, 0])
        self.assertEqual(bfloat([-2049, 3, 0, 0], 12), [-1025, 1, 0, 0])
        self.assertEqual(bfloat([-4194304, 4194303], 12), [-2048, 2047])
        self.assertEqual(bfloat([0, 0], 16), [0, 0])

    def test_scale_exponent(self):
        self.assertEqual([scale_exponent(r) for r in (1, 8, 9, 16, 17, 32, 33, 1024, 1025, 2048)],
                         [0, 0, 1, 1, 2, 2, 3, 7, 8, 8])


class Cordic(unittest.TestCase):
    def test_against_atan2(self):
        generator = random.Random(7)
        for _ in range(5000):
            x = generator.randint(-32768, 32767)
            y = generator.randint(-32768, 32767)
            if abs(x) + abs(y) < 64:
                continue
            expected = math.atan2(y, x) / PHASE_UNIT
            error = (cordic(x, y) - expected + 32768) % 65536 - 32768
            self.assertLess(abs(error), 100, (x, y))

    def test_axes(self):
        self.assertLess(abs(cordic(20000, 0)), 100)
        self.assertLess(abs(cordic(0, 20000) - 16384), 100)
        self.assertLess(abs(abs(cordic(-20000, 0)) - 32768), 100)


class Dmrs(unittest.TestCase):
    CELLS = (
        Cell(n_id=123, alloc=LTE_M, grp_hop=1, cs_hop=1, delta_ss=5, cs_base=3),
        Cell(n_id=301, alloc=LTE_M, seq_hop=1, cs_hop=1, delta_ss=17, cs_base=9),
        Cell(n_id=511, alloc=LTE_M, cs_base=15),
        Cell(n_id=77, alloc=NB_IOT, grp_hop=1, cs_hop=1, delta_ss=2, cs_base=14),
        Cell(n_id=0, alloc=NB_IOT, seq_hop=1),
    )

    def test_unit_magnitude(self):
        for cell in self.CELLS:
            for slot in range(20):
                for ri, rq in dmrs_sequence(cell, slot):
                    self.assertLess(abs(math.hypot(ri, rq) - 2047), 2.0)

    def test_matches_reference(self):
        for cell in self.CELLS:
            for slot in range(20):
                model = dmrs_sequence(cell, slot)
                reference = reference_dmrs(cell, slot, len(model))
                for (ri, rq), value in zip(model, reference):
                    error = abs(cmath.phase(complex(ri, rq) / value))
                    self.assertLess(error, 2 * math.pi / 1024 + 1e-3, (cell, slot))

    def test_hopping_changes_sequence(self):
        cell = self.CELLS[0]
        self.assertGreater(len({tuple(dmrs_sequence(cell, slot)) for slot in range(20)}), 10)

    def test_gold_windows(self):
        for c_init in (0, 1, 17, 300, 573):
            bits = tables.gold(c_init, 56 * 20)
            for slot in range(20):
                word = tables.PN_X1[slot]
                for i in range(8):
                    parity = bin(tables.PN_X2[slot][i] & c_init).count("1") & 1
                    word ^= parity << i
                self.assertEqual(word, sum(bits[56 * slot + i] << i for i in range(8)))


class PhaseProduct(unittest.TestCase):
    def test_product_of_sums(self):
        current = ((3, 4), (-5, 7))
        previous = ((1024, 0), (0, -1024))
        self.assertEqual(Lane.phase_product(current, previous), (3072 - 7168, 4096 - 5120))

    def test_previous_sums_block_floated(self):
        current = ((1, 0), (0, 0))
        self.assertEqual(Lane.phase_product(current, ((8191, 0), (0, 0))), (2047, 0))

    def test_dmrs_with_sums(self):
        small = (((1024, 0), (0, 0)), ((64, 2048), (0, 0)), ((-129, -129), (3, -1)))
        cases = ((Cell(n_id=69, alloc=LTE_M, cs_base=2), small + (((-100663, 5), (-100663, 5)),)),
                 (Cell(n_id=77, alloc=NB_IOT, cs_base=14), small + (((-20000, 9), (7, 15000)),)))
        for cell, targets in cases:
            references = dmrs_sequence(cell, 4)
            for sums in targets:
                pairs = dmrs_with_sums(references, sums)
                self.assertEqual(len(pairs), len(references))
                for antenna in range(2):
                    values = [lane_value(pair[antenna], reference)
                              for pair, reference in zip(pairs, references)]
                    total = tuple(sum(value[k] for value in values) for k in range(2))
                    self.assertEqual(total, sums[antenna])
                    for pair in pairs:
                        self.assertTrue(all(-2048 <= part < 2048 for part in pair[antenna]))


class Tracking(unittest.TestCase):
    def run_occasion(self, cell, offset, reps, setup):
        core = Core()
        core.receive_setup(setup)
        user = Transmitter(cell, 0, Channel(offset=offset / 65536, noise=60.0), seed=1)
        outputs = [core.step(inputs) for inputs in occasion_inputs(user, reps, 0, 0x33)]
        outputs += [core.step(Inputs()) for _ in range(20)]
        return core, outputs

    def test_nbiot_converges(self):
        cell = Cell(n_id=40, alloc=NB_IOT, cs_hop=1)
        setup = Setup(cells=(cell,) * 3, half_spacing=700, loop_shift=3, retire_en=0)
        core, _ = self.run_occasion(cell, -1500, 2, setup)
        for lane in core.lanes[:4]:
            self.assertLess(abs((lane.step + 1500 + 32768) % 65536 - 32768), 120)

    def test_lte_converges_and_latency(self):
        cell = Cell(n_id=9, alloc=LTE_M, grp_hop=1, cs_hop=1)
        setup = Setup(cells=(cell,) * 3, half_spacing=700, loop_shift=2, retire_en=0)
        core, outputs = self.run_occasion(cell, 2100, 3, setup)
        leader = core.lanes[core.leader]
        self.assertLess(abs(leader.step - 2100), 120)
        first = next(n for n, out in enumerate(outputs) if out.sym_valid)
        self.assertEqual(first, 16)
        self.assertEqual(sum(out.sym_last for out in outputs), 3)


class Resets(unittest.TestCase):
    def test_idle_core_reset_drops_setup_and_counts(self):
        core = Core()
        core.receive_setup(Setup())
        core.step(Inputs(crc_valid=1))
        core.reset_idle()
        self.assertFalse(core.configured)
        self.assertEqual(core.status.fail_count, 0)
        core.step(Inputs(valid=1, occ_start=1, tag=7))
        status = core.status
        self.assertEqual((status.end_count, status.drop_count, status.last_cause, status.last_tag),
                         (1, 1, 4, 7))


if __name__ == "__main__":
    unittest.main()
