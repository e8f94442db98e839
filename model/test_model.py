import cmath
import math
import random

import pytest

import srsf_model as m


# phase table

def test_phase_table_values():
    assert m.PHASE_COS[:7] == [16384, 15826, 14189, 11585, 8192, 4240, 0]
    assert m.PHASE_SIN[:7] == [0, 4240, 8192, 11585, 14189, 15826, 16384]
    assert m.PHASE_COS[12] == -16384 and m.PHASE_SIN[18] == -16384
    assert m.PHASE_COS[18] == 0 and m.PHASE_SIN[12] == 0


def test_lanes_from_package():
    assert 3 <= m.lanes() <= 10


# symbol order

def test_first_next_symbol_is_the_earliest():
    assert m.first_next_symbol([40, 39, 39, 39]) == 39
    assert m.first_next_symbol([None, 12, None, 10]) == 10
    assert m.first_next_symbol([1, None, 255, None]) == 255
    assert m.first_next_symbol([7, 7, 7, 7]) == 7


def test_section_late_before_the_next_symbol():
    assert not m.section_late(109, None)
    assert m.section_late(109, 111) and m.section_late(110, 111)
    assert not m.section_late(111, 111) and not m.section_late(112, 111)
    assert m.section_late(255, 0) and not m.section_late(0, 255)
    assert m.section_late(212, 214, 212) and not m.section_late(215, 214, 212)


# decimation

def test_decimate_comb2_offset_modulo():
    res = [(i, -i) for i in range(10)]
    slice_res, short, long = m.decimate(res, 2, 3, 5)
    assert slice_res == [(1, -1), (3, -3), (5, -5), (7, -7), (9, -9)]
    assert not short and not long


def test_decimate_comb4_short_and_long():
    res = [(i, 0) for i in range(16)]
    slice_res, short, long = m.decimate(res, 4, 2, 6)
    assert slice_res == [(2, 0), (6, 0), (10, 0), (14, 0), (0, 0), (0, 0)]
    assert short and not long
    slice_res, short, long = m.decimate(res, 4, 0, 3)
    assert slice_res == [(0, 0), (4, 0), (8, 0)]
    assert long and not short


def test_decimate_empty_section_is_short():
    slice_res, short, long = m.decimate([], 2, 0, 4)
    assert slice_res == [(0, 0)] * 4 and short and not long


# product and rotation

def test_product_rounds_half_up():
    assert m.product((1, 0), (16384, 0)) == (1, 0)
    assert m.product((1, 0), (16383, 0)) == (0, 0)
    assert m.product((-1, 0), (16384, 0)) == (0, 0)
    assert m.product((-1, 0), (16385, 0)) == (-1, 0)


def test_product_conjugates_base():
    # (3 + 4j) times conj(2 + 1j) is 10 + 5j, scaled by 2^15 / 2^15
    assert m.product((3 << 10, 4 << 10), (2 << 5, 1 << 5)) == (10, 5)


def test_product_full_scale():
    assert m.product((-32768, -32768), (-32768, -32768)) == (65536, 0)
    assert m.product((-32768, -32768), (-32768, 32767)) == (1, 65535)


def test_rotation_by_quarter_turn_is_minus_j():
    assert m.rotate((1000, 0), 6) == (0, -1000)
    assert m.rotate((0, 1000), 6) == (1000, 0)


def test_rotation_rounding():
    # 1000 * 15826 / 16384 = 965.94, 1000 * 4240 / 16384 = 258.79
    assert m.rotate((1000, 0), 1) == (966, -259)
    assert m.rotate((-1000, 0), 1) == (-966, 259)


def test_phase_index_per_comb():
    assert m.phase_index(1, 1, 2) == 3
    assert m.phase_index(1, 1, 4) == 2
    assert m.phase_index(7, 5, 2) == (7 * 5 * 3) % 24
    assert m.phase_index(15, 3, 4) == (15 * 3 * 2) % 24


# coherent window and energy

def test_window_energy_saturates_at_full_scale():
    assert m.window_energy((1 << 27) - 1, -(1 << 27), 0) == 32767 ** 2 + 32768 ** 2
    assert m.window_energy(-(1 << 20), 0, 4) == 1 << 30
    assert m.window_energy(-(1 << 20), 0, 5) == 32768 ** 2
    assert m.window_energy(-(1 << 20), 0, 6) == 16384 ** 2


def test_window_energy_shift_rounds_down():
    assert m.window_energy(-1, 7, 2) == 1 + 1
    assert m.window_energy(-5, 0, 2) == 4


def test_lane_energy_windows_and_short_last_window():
    base = [(32767, 0)] * 8
    assert m.lane_energy([(100, 0)] * 4, base, 0, 2, 2, 0) == 80000
    assert m.lane_energy([(100, 0)] * 4, base, 0, 2, 2, 2) == 5000
    assert m.lane_energy([(100, 0)] * 5, base, 0, 2, 2, 0) == 90000


def test_lane_energy_saturates_at_32_bits():
    base = [(16384, 0)] * 16
    slice_res = [(-32768, -32768)] * 16
    assert m.product(slice_res[0], base[0]) == (-16384, -16384)
    assert m.lane_energy(slice_res[:2], base, 0, 2, 2, 0) == 1 << 31
    assert m.lane_energy(slice_res[:3], base, 0, 2, 3, 0) == 1 << 31
    assert m.lane_energy(slice_res[:4], base, 0, 2, 2, 0) == m.ENERGY_MAX
    # one full-scale product alone stays below the clamp
    assert m.lane_energy([(-32768, -32768)], [(-32768, -32768)], 0, 2, 1, 0) == 32767 ** 2


def test_ru_energies_match_lane_energy():
    rnd = random.Random(7)
    base = [(rnd.randint(-32768, 32767), rnd.randint(-32768, 32767)) for _ in range(40)]
    slice_res = [(rnd.randint(-32768, 32767), rnd.randint(-32768, 32767)) for _ in range(40)]
    ncs = [0, 3, 3, 15, 7]
    expected = [m.lane_energy(slice_res, base, v, 4, 5, 6) for v in ncs]
    assert m.ru_energies(slice_res, base, ncs, 4, 5, 6) == expected


@pytest.mark.parametrize("comb,n_cs", [(2, 3), (2, 1), (4, 5), (4, 2)])
def test_own_cyclic_shift_wins(comb, n_cs):
    n_cs_max = 8 if comb == 2 else 12
    rnd = random.Random(comb * 100 + n_cs)
    count = 48
    base = []
    for _ in range(count):
        angle = rnd.uniform(0, 2 * math.pi)
        base.append((round(20000 * math.cos(angle)), round(20000 * math.sin(angle))))
    slice_res = []
    for n, (xi, xq) in enumerate(base):
        # TS 38.211 section 6.4.1.4.2: the UE's sequence is exp(+j 2 pi n_cs n / n_cs_max) times the base
        value = complex(xi, xq) * cmath.exp(2j * math.pi * n_cs * n / n_cs_max) * 0.5
        slice_res.append((round(value.real), round(value.imag)))
    energies = m.ru_energies(slice_res, base, list(range(n_cs_max)), comb, 24, 4)
    best = max(range(n_cs_max), key=lambda v: energies[v])
    assert best == n_cs
    assert energies[n_cs] > 100 * energies[(n_cs_max - n_cs) % n_cs_max]


# combiner

def test_combine_rounding_and_saturation():
    slices = [[(32767, -32768), (1, -1), (2, -2)] for _ in range(4)]
    assert m.combine(slices) == [(32767, -32768), (2, -2), (4, -4)]
    odd = [[(3, -3)], [(0, 0)], None, None]
    assert m.combine(odd) == [(2, -1)]
    assert m.combine([[(1, -1)], None, None, None]) == [(1, 0)]


# energy sum, ranking and selection

def test_energy_sum_shift_serving_and_threshold():
    energies = [
        [m.ENERGY_MAX, 7, 0],
        [m.ENERGY_MAX, 9, 0],
        [m.ENERGY_MAX, 9, 0],
        [m.ENERGY_MAX, 3, 0],
    ]
    sums, serving, detected = m.energy_sum(energies, [0xFFFFFFFC, 6, 1])
    assert sums == [4 * ((1 << 30) - 1), 1 + 2 + 2 + 0, 0]
    assert serving == [0, 1, 0]
    assert detected == [True, False, False]


def test_rank_ties_lower_ue_first():
    assert m.rank([5, 9, 9, 0, 5]) == [1, 2, 0, 4, 3]


def test_select_sections():
    serving = [2, 0, 2, 3]
    detected = [True, False, True, True]
    ranks = [1, 3, 0, 2]
    assert m.select_sections(m.MODE_SELECTIVE, serving, detected, ranks) == [4, 3]
    assert m.select_sections(m.MODE_SELECTIVE, serving, [False] * 4, ranks) == [0]
    assert m.select_sections(m.MODE_MERGED, serving, detected, ranks) == [0]
    assert m.select_sections(3, serving, detected, ranks) == [0]
    assert m.select_sections(m.MODE_UNMERGED, serving, detected, ranks) == [1, 2, 3, 4]


# schedule

def test_symbol_cycles():
    assert m.symbol_cycles(816, 64, 8) == 6528
    assert m.symbol_cycles(4, 64, 8) == 8 * 16
    assert m.symbol_cycles(816, 13, 8) == 2 * 816
    assert m.symbol_cycles(4, 1, 3) == 11
    assert m.decision_bound(816, 64, 8) == 6633


# egress

def test_header_and_abort_layout():
    bank = m.Bank(8)
    bank.comb = 4
    bank.offset = 3
    bank.n_re = 12
    word = m.header_beat(0x1F2, 3, 0b0101, bank, 1, 0xDEADBEEF, 1 << 63)
    assert word & 0xFF == 0xF2
    assert (word >> 8) & 0xF == 3
    assert (word >> 12) & 0xF == 5
    assert (word >> 16) & 0x3FF == 12
    assert (word >> 26) & 7 == 0b111 and (word >> 29) & 3 == 1
    assert (word >> 32) & 0xFFFFFFFF == 0xDEADBEEF
    assert word >> 64 == 1 << 63
    assert m.abort_beat() == 0xF00


def test_run_symbol_missing_ru_and_tag():
    bank = m.Bank(8)
    bank.n_re = 4
    bank.ue_count = 3
    bank.threshold = [0] * 64
    bank.shift = 0
    bank.mode = m.MODE_UNMERGED
    bank.bseq = [(16384, 0)] * 1024
    sections = [None, m.Section(9, 0x22, [(64, 0)] * 8), m.Section(9, 0x33, [(8, 0)] * 6), None]
    result = m.run_symbol(9, bank, 0, sections, 8)
    assert result.missing == 0b1001
    assert result.tag == 0x22
    assert result.short == [False, False, True, False]
    assert result.kinds == [1, 2, 3, 4]
    assert len(result.beats) == 4 * 2
    assert result.beats[1][0] == 0
    assert result.rank_words[0] == (0 | (1 << 8) | (1 << 16) | (9 << 24))
    assert result.energies[1] == [128 ** 2] * 3 and result.energies[2] == [12 ** 2] * 3
    assert result.rank_words[3:] == [0] * 61
