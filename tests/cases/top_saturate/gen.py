#!/usr/bin/env python3
"""Vectors of the top case 'saturate': python3 tests/cases/top_saturate/gen.py

The per-RU event counters saturate at 0xFFFF (doc/interface.rst, register map).
After one ordinary symbol, every RU sends 65,536 two-beat sections of that
symbol, each discarded as late, so each LATE[r] counts one event past 0xFFFF
and must read 0xFFFF, where a counter that wraps reads 0. The RUs send side by
side, so four counters take the time of one (about 200,000 core cycles). The sections come from the bench's
'm' token, a count and two beats, so the vectors stay a few lines long.
"""
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as g  # noqa: E402
import srsf_model as m  # noqa: E402

NAME = "saturate"
FLOOD = 0x10000


def case_saturate():
    case = g.Case(NAME, 23)
    bank = g.full_bank(case, n_re=16, ue_count=case.lane_count, mode=m.MODE_UNMERGED)
    case.load_bank(0, bank)
    case.start_traffic()
    number = 0
    sections = g.sections_for(case, number, bank, g.ru_gains(case, bank, active=2, peak=6000.0))
    g.send_all(case, sections)
    case.symbol(number, sections)

    # once the symbol has left, its section again, over and over: every one is late
    left = case.flag()
    case.du_set(left)
    for r in range(m.RU_COUNT):
        flooded = case.flag()
        late = m.Section(number, 0x5A7E0000 + r, [(7 + r, -7 - r)] * 4)
        (header, _), (tail, tail_last) = late.beats()
        assert tail_last == 1
        case.ru[r].append(f"W {left}")
        case.ru[r].append(f"m {FLOOD} {header:032x} {tail:032x}")
        case.ru[r].append(f"F {flooded}")
        case.ahb_wait(flooded)
        # the counter saturates, one event past its range
        case.late[r] = min(case.late[r] + FLOOD, 0xFFFF)
    case.finish()
    return case


def main():
    g.BANNER = "# written by tests/cases/top_saturate/gen.py"
    case = case_saturate()
    case.write_files(limit=400000)


if __name__ == "__main__":
    main()
