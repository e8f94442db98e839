#!/usr/bin/env python3
"""Vectors of the top case 'collide': python3 tests/cases/top_collide/gen.py

A header that a partition accepts in the very cycle in which its symbol starts
with that partition taking part opens a slice like any other header. The
section is late, so it is discarded at its tlast (doc/interface.rst, partition
ports: only a start with sym_start_present 0 frees the slices of its symbol),
but until then its slice is in fill and keeps its bank in use.

Each trial sends symbol S from all four RUs and, from RU1, a second copy of S
whose header follows S's own tlast after a gap. The gaps of the trials step
over the cycle in which S starts, so that in one trial the header and the start
meet; the other trials take the header before or after the start, and every
trial expects the same. RU1 pauses inside the copy. S is tagged with the bank
that new headers no longer take: a commit for S + 1 names the other bank, and
S + 1 starts without RU1 by its timeout, which ends the commit. Once both
symbols have left, STATUS must show both banks in use, the bank of S held only
by the paused copy. Then the copy ends as late, its bank falls free, and the
next trial commits the other way round.
"""
import os
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as g  # noqa: E402
import srsf_model as m  # noqa: E402

NAME = "collide"
COPY_RU = 1
# idle cycles between RU1's tlast of S and the header of its copy; the start of S
# meets the header at GAP_MEET on the RTL of the freeze, and the trials around it
# allow for a few cycles' drift
GAP_MEET = 8
GAPS = [GAP_MEET + d for d in range(-3, 4)]
TIMEOUT = 200


def case_collide(gaps):
    case = g.Case(NAME, 24)
    banks = [g.full_bank(case, n_re=16, ue_count=case.lane_count, mode=m.MODE_UNMERGED,
                         timeout=TIMEOUT) for _ in range(2)]
    banks[1].offset = 1
    case.load_bank(0, banks[0])
    case.load_bank(1, banks[1])

    go = None
    previous = None
    for k, gap in enumerate(gaps):
        number = 2 * k
        # S takes the other bank than S + 1, which new headers take once S + 1 has started
        new_bank = 1 - k % 2
        old_bank = 1 - new_bank
        if previous is not None:
            case.ahb_set(previous)
            case.wait_bank_free(new_bank)
        case.commit(number + 1, new_bank)
        if go is None:
            go = case.start_traffic()
        else:
            go = case.flag()
            case.ahb_set(go)
            case.ru_wait(go)
        assert case.bank_of(number) == old_bank and case.bank_of(number + 1) == new_bank

        first = g.sections_for(case, number, banks[old_bank],
                               g.ru_gains(case, banks[old_bank], active=2, peak=6000.0))
        second = g.sections_for(case, number + 1, banks[new_bank],
                                g.ru_gains(case, banks[new_bank], active=2, peak=6000.0))
        g.send_all(case, first)
        resume = case.flag()
        case.send(COPY_RU, first[COPY_RU], gap=gap, attr=-1, pause_after=1, pause_flag=resume)
        for r in range(m.RU_COUNT):
            if r != COPY_RU:
                case.send(r, second[r])
        case.symbol(number, first)
        case.symbol(number + 1, [None if r == COPY_RU else second[r] for r in range(m.RU_COUNT)])
        case.late[COPY_RU] += 1

        # both symbols have left and the commit is over: the paused copy alone keeps the
        # bank of S in use, new headers the other
        left = case.flag()
        case.du_set(left)
        case.ahb_wait(left)
        case.ahb.append("I 40")
        case.read(m.REG_STATUS, 0x0C, 0x0E)
        previous = resume

    case.ahb_set(previous)
    case.wait_bank_free(1 - len(gaps) % 2)
    case.finish()
    return case


def main():
    g.BANNER = "# written by tests/cases/top_collide/gen.py"
    gaps = [int(x) for x in os.environ["COLLIDE_GAPS"].split(",")] if "COLLIDE_GAPS" in os.environ else GAPS
    case = case_collide(gaps)
    case.write_files(limit=200000)


if __name__ == "__main__":
    main()
