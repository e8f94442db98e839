#!/usr/bin/env python3
import cmath
import math
import pathlib
import random
import sys

import srsf_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BANNER = "# written by model/gen_cases.py"

RESP_OKAY = 0
RESP_ERROR = 1
RESP_ANY = 2
RESP_ANY_OR_LOST = 3

BOOT_FLAG = 0


def sat16(value):
    return max(-32768, min(32767, value))


# signals

def base_sequence(rnd, amplitude=16000):
    out = []
    for _ in range(m.BSEQ_ENTRIES):
        angle = rnd.uniform(0, 2 * math.pi)
        out.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return out


def srs_kept(rnd, bank, gains, noise=150.0, count=None):
    """Kept REs of one RU: every UE's cyclic shift of the base sequence, with gains by shift value."""
    n_cs_max = m.n_cs_max(bank.comb)
    count = bank.n_re if count is None else count
    out = []
    for n in range(count):
        xi, xq = bank.bseq[n % m.BSEQ_ENTRIES]
        x = complex(xi, xq) / 16384.0
        value = 0j
        for shift, gain in gains.items():
            value += gain * cmath.exp(2j * math.pi * shift * n / n_cs_max)
        value *= x
        if noise:
            value += complex(rnd.gauss(0, noise), rnd.gauss(0, noise))
        out.append((sat16(round(value.real)), sat16(round(value.imag))))
    return out


def interleave(rnd, kept, comb, offset, junk=12000):
    """Place the kept REs on the comb and fill the other positions, whole beats only."""
    phase = offset % comb
    total = len(kept) * comb
    total += -total % 4
    res = []
    for i in range(total):
        n = i // comb
        if i % comb == phase and n < len(kept):
            res.append(kept[n])
        elif i % comb == phase:
            res.append((0, 0))
        else:
            res.append((rnd.randint(-junk, junk), rnd.randint(-junk, junk)))
    return res


def random_gains(rnd, n_cs_max, active, peak):
    gains = {}
    for shift in rnd.sample(range(n_cs_max), active):
        gains[shift] = cmath.rect(rnd.uniform(0.2, 1.0) * peak, rnd.uniform(0, 2 * math.pi))
    return gains


# case builder

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rnd = random.Random(seed)
        self.lane_count = m.lanes()
        self.ru = [[] for _ in range(m.RU_COUNT)]
        self.ahb = []
        self.du = []
        self.ctl = []
        self.next_flag = 1
        self.regs = [m.Bank(self.lane_count), m.Bank(self.lane_count)]
        self.bseq_known = [0, 0]
        self.boundary = None
        self.reset_counters()
        self.last_result = None
        self.last_started = None
        self.du.append("a")

    def reset_counters(self):
        self.short = [0] * m.RU_COUNT
        self.long = [0] * m.RU_COUNT
        self.late = [0] * m.RU_COUNT
        self.missing = [0] * m.RU_COUNT
        self.symbols = 0
        self.skipped = 0

    def flag(self):
        value = self.next_flag
        self.next_flag += 1
        assert value < 256
        return value

    # ahb
    def access(self, write, address, data=0, mask=0xFFFFFFFF, response=RESP_OKAY, size=2, options=0):
        self.ahb.append(f"a {write} {address:04x} {data & 0xFFFFFFFF:08x} {mask:08x} {response} {size} {options}")

    def write(self, address, data, response=RESP_OKAY, size=2):
        self.access(1, address, data, 0, response, size)

    def read(self, address, data, mask=0xFFFFFFFF, response=RESP_OKAY, size=2):
        self.access(0, address, data, mask, response, size)

    def poll(self, address, data, mask, limit=5000):
        self.ahb.append(f"q {address:04x} {data:08x} {mask:08x} {limit}")

    def ahb_wait(self, flag):
        self.ahb.append(f"W {flag}")

    def ahb_set(self, flag):
        self.ahb.append(f"F {flag}")

    def load_bank(self, b, bank):
        """Write bank b with the settings of bank, only where the registers differ."""
        reference = self.regs[b]
        writes = m.bank_writes(b, bank, reference, 0)
        for i in range(bank.n_re):
            if i >= self.bseq_known[b] or bank.bseq[i] != reference.bseq[i]:
                writes.append((m.reg_bseq(b, i), m.pack_re(bank.bseq[i])))
        for address, value in writes:
            self.write(address, value)
        self.regs[b] = bank.copy()
        self.bseq_known[b] = max(self.bseq_known[b], bank.n_re)

    def commit(self, symbol, b, response=RESP_OKAY):
        self.write(m.REG_COMMIT, m.commit_value(symbol, b), response)
        if response == RESP_OKAY:
            self.boundary = (symbol & 0xFF, b)

    def wait_not_pending(self):
        self.poll(m.REG_STATUS, 0, 0x2)

    def wait_bank_free(self, b):
        self.poll(m.REG_STATUS, 0, 0x4 << b)

    def bank_of(self, symbol):
        if self.boundary is None:
            return 0
        c, b = self.boundary
        return b if m.sym_at_or_after(symbol, c) else 1 - b

    # ru
    def send(self, r, section, gap=0, attr=None, pause_after=None, pause_flag=None, paused_flag=None):
        beats = section.beats()
        attribute = section.symbol if attr is None else attr
        for k, (data, last) in enumerate(beats):
            if k == 0:
                self.ru[r].append(f"h {gap} {attribute} {last} {data:032x}")
            else:
                self.ru[r].append(f"{'l' if last else 'd'} {data:032x}")
            if pause_after is not None and k == pause_after:
                if paused_flag is not None:
                    self.ru[r].append(f"F {paused_flag}")
                self.ru[r].append(f"W {pause_flag}")

    def discard_section(self, r):
        """After every core reset a partition drops the beats up to the first tlast."""
        self.send(r, m.Section(0xF0 + r, 0xD15CA4D0 + r, [(r + 1, -r - 1)] * 8), 0, -1)

    def start_traffic(self, rus=range(m.RU_COUNT)):
        go = self.flag()
        self.ahb_set(go)
        self.ru_wait(go)
        for r in rus:
            self.discard_section(r)
        return go

    def core_reset(self):
        """A core reset from the AHB side, and the state that it clears."""
        self.ahb.append("P 1 16 0")
        self.poll(m.REG_FSTATUS, 0, 1)
        self.regs = [m.Bank(self.lane_count), m.Bank(self.lane_count)]
        self.boundary = None
        self.reset_counters()
        self.last_result = None
        self.last_started = None
        self.du.append("a")

    def ru_wait(self, flag, rus=range(m.RU_COUNT)):
        for r in rus:
            self.ru[r].append(f"W {flag}")

    def ru_idle(self, r, cycles):
        self.ru[r].append(f"I {cycles}")

    # du
    def expect_beats(self, beats):
        for data, user, last in beats:
            if user:
                self.du.append(f"{'y' if last else 'x'} {data:032x}")
            else:
                self.du.append(f"{'l' if last else 'd'} {data:032x}")

    def symbol(self, number, sections, b=None):
        """A symbol that starts, with its sections in RU order (None for missing)."""
        number &= 0xFF
        b = self.bank_of(number) if b is None else b
        bank = self.regs[b]
        result = m.run_symbol(number, bank, b, sections, self.lane_count)
        for r in range(m.RU_COUNT):
            if sections[r] is None:
                self.missing[r] += 1
            else:
                self.short[r] += result.short[r]
                self.long[r] += result.long[r]
        self.symbols += 1
        self.expect_beats(result.beats)
        self.last_result = result
        self.last_started = number
        return result

    def du_set(self, flag):
        self.du.append(f"F {flag}")

    def du_wait(self, flag):
        self.du.append(f"W {flag}")

    def du_ready(self, percent):
        self.du.append(f"r {percent}")

    # sections
    def section(self, r, number, bank, gains, tag=None, kept_count=None, noise=150.0):
        kept = srs_kept(self.rnd, bank, gains[r] if isinstance(gains, list) else gains, noise,
                        kept_count)
        res = interleave(self.rnd, kept, bank.comb, bank.offset)
        tag = (number * 0x01000193 + r * 0x9E3779B1) & 0xFFFFFFFF if tag is None else tag
        return m.Section(number, tag, res, junk=self.rnd.getrandbits(88))

    # checks
    def check_counters(self):
        self.read(m.REG_SYMBOLS, min(self.symbols, 0xFFFF))
        self.read(m.REG_SKIPPED, min(self.skipped, 0xFFFF))
        for r in range(m.RU_COUNT):
            self.read(m.reg_short(r), self.short[r])
            self.read(m.reg_long(r), self.long[r])
            self.read(m.reg_late(r), self.late[r])
            self.read(m.reg_missing(r), self.missing[r])

    def check_ranks(self):
        words = self.last_result.rank_words if self.last_result else [0] * m.UE_MAX
        for k in range(m.UE_MAX):
            self.read(m.reg_rank(k), words[k])

    def check_idle_status(self):
        """STATUS and COMMIT once every symbol has left; the bank-in-use bits are not checked."""
        status = 0
        commit = 0
        if self.boundary is not None:
            status |= 1
            commit = self.boundary[0] | (self.boundary[1] << 8) | (1 << 16)
        if self.last_started is not None:
            status |= 1 << 4
            status |= ((self.last_started + 1) & 0xFF) << 8
            status |= self.last_started << 16
        self.read(m.REG_STATUS, status, 0x00FFFF33)
        self.read(m.REG_COMMIT, commit)

    def check_bank(self, b):
        for address, value in m.bank_reads(b, self.regs[b]):
            self.read(address, value)

    def finish(self, du_done=None):
        done = self.flag() if du_done is None else du_done
        self.du_set(done)
        self.ahb_wait(done)
        self.ahb.append("I 40")
        self.check_counters()
        self.check_ranks()
        self.check_idle_status()
        return done

    def write_files(self, boot=(-1, -1), limit=None, window_limit=0, symbol_cycles=0):
        folder = CASES / f"top_{self.name}"
        folder.mkdir(parents=True, exist_ok=True)
        ctl = [f"B {boot[0]} {boot[1]}", f"F {BOOT_FLAG}"]
        if limit:
            ctl.append(f"T {limit}")
        if window_limit:
            ctl.append(f"L {window_limit}")
        if symbol_cycles:
            ctl.append(f"G {symbol_cycles}")
        # the fabric side sees the core leave reset a few cycles after the pin
        ready = [f"W {BOOT_FLAG}", f"q {m.REG_FSTATUS:04x} 00000000 00000001 1000"]
        streams = {"ctl.txt": ctl + self.ctl, "ahb.txt": ready + self.ahb,
                   "du.txt": self.du}
        for r in range(m.RU_COUNT):
            streams[f"ru{r}.txt"] = [f"W {BOOT_FLAG}"] + self.ru[r]
        for name, lines in streams.items():
            (folder / name).write_text("\n".join([BANNER] + lines + ["E"]) + "\n")


def full_bank(case, comb=2, offset=0, n_re=m.RE_MAX, ue_count=None, mode=m.MODE_SELECTIVE,
              window=12, shift=8, timeout=4096, bseq=None):
    bank = m.Bank(case.lane_count)
    bank.mode = mode
    bank.comb = comb
    bank.offset = offset
    bank.n_re = n_re
    bank.ue_count = m.ue_limit(case.lane_count) if ue_count is None else ue_count
    bank.window = window
    bank.shift = shift
    bank.timeout = timeout
    n_cs_max = m.n_cs_max(comb)
    bank.ncs = [(u * 5 + u // n_cs_max) % 16 if u < bank.ue_count else 0 for u in range(m.UE_MAX)]
    bank.bseq = base_sequence(case.rnd) if bseq is None else list(bseq)
    return bank


def ru_gains(case, bank, active=3, peak=3000.0):
    n_cs_max = m.n_cs_max(bank.comb)
    return [random_gains(case.rnd, n_cs_max, active, peak) for _ in range(m.RU_COUNT)]


def median_threshold(case, bank, number, sections):
    """A threshold between the summed energies, so that some UEs are detected and others not."""
    probe = m.run_symbol(number, bank, 0, sections, case.lane_count)
    ordered = sorted(set(probe.sums))
    return ordered[len(ordered) // 2] if len(ordered) > 1 else ordered[0] + 1


# cases

def case_workload():
    case = Case("workload", 11)
    bank = full_bank(case, comb=2, offset=1, mode=m.MODE_SELECTIVE)
    count = 5
    sections = []
    for s in range(count):
        gains = ru_gains(case, bank, active=4)
        sections.append([case.section(r, s, bank, gains) for r in range(m.RU_COUNT)])
    threshold = median_threshold(case, bank, 0, sections[0])
    bank.threshold = [threshold + 97 * u if u < bank.ue_count else m.ENERGY_MAX for u in range(m.UE_MAX)]
    case.load_bank(0, bank)
    case.start_traffic()
    case.poll(m.REG_STATUS, 0x30, 0x30)
    for s in range(count):
        for r in range(m.RU_COUNT):
            case.send(r, sections[s][r])
        case.symbol(s, sections[s])
    case.finish()
    cycles = m.symbol_cycles(bank.n_re, bank.ue_count, case.lane_count)
    case.write_files(limit=200000, window_limit=7000, symbol_cycles=cycles)
    return case


def sections_for(case, number, bank, gains, **options):
    return [case.section(r, number, bank, gains, **options) for r in range(m.RU_COUNT)]


def send_all(case, sections, gap=0):
    for r in range(m.RU_COUNT):
        if sections[r] is not None:
            case.send(r, sections[r], gap)


def thresholds_between(case, bank, sections, number=0):
    threshold = median_threshold(case, bank, number, sections)
    return [threshold + 31 * (u % 5) if u < bank.ue_count else m.ENERGY_MAX for u in range(m.UE_MAX)]


def case_combs():
    case = Case("combs", 12)
    wide = full_bank(case, comb=4, offset=3, mode=m.MODE_MERGED)
    narrow = full_bank(case, comb=2, offset=3, n_re=408, ue_count=case.lane_count, mode=m.MODE_UNMERGED,
                       window=17, shift=7)
    first = sections_for(case, 0, wide, ru_gains(case, wide, active=5))
    second = sections_for(case, 1, narrow, ru_gains(case, narrow, active=2))
    wide.threshold = thresholds_between(case, wide, first)
    case.load_bank(0, wide)
    case.load_bank(1, narrow)

    # the commit and its header hold fall inside the long sections of symbol 0
    case.start_traffic()
    case.ahb.append("I 60")
    case.commit(1, 1)
    send_all(case, first)
    case.symbol(0, first)
    send_all(case, second)
    case.symbol(1, second)
    case.finish()
    case.check_bank(0)
    case.write_files(limit=120000)
    return case


def case_small():
    case = Case("small", 13)
    lanes = case.lane_count
    limit = m.ue_limit(lanes)
    tiny = full_bank(case, n_re=4, mode=m.MODE_MERGED, window=3, shift=2)
    wide = full_bank(case, n_re=m.RE_MAX, mode=m.MODE_SELECTIVE)
    narrow = full_bank(case, comb=4, offset=1, n_re=8, ue_count=lanes + 5 if lanes + 5 <= limit else limit - 1,
                       mode=m.MODE_UNMERGED, window=5, shift=3)
    odd = full_bank(case, n_re=12, ue_count=limit - 3, mode=m.MODE_SELECTIVE, window=4, shift=1)
    single = full_bank(case, comb=4, n_re=4, ue_count=1, mode=m.MODE_SELECTIVE, window=1, shift=0)

    tiny_sections = [sections_for(case, s, tiny, ru_gains(case, tiny, active=3, peak=9000.0))
                     for s in range(8)]
    tiny.threshold = thresholds_between(case, tiny, tiny_sections[0])
    wide_sections = [sections_for(case, s, wide, ru_gains(case, wide, active=3)) for s in (8, 9)]
    wide.threshold = thresholds_between(case, wide, wide_sections[0], 8)
    case.load_bank(0, tiny)
    case.load_bank(1, wide)
    case.commit(8, 1)
    case.commit(10, 0, RESP_ERROR)
    case.start_traffic()
    for s in range(8):
        send_all(case, tiny_sections[s])
        case.symbol(s, tiny_sections[s])
    for k, s in enumerate((8, 9)):
        send_all(case, wide_sections[k])
        case.symbol(s, wide_sections[k])

    # narrow symbols queue behind the wide ones
    case.wait_not_pending()
    case.wait_bank_free(0)
    narrow_sections = [sections_for(case, s, narrow, ru_gains(case, narrow, active=4, peak=6000.0))
                       for s in range(10, 14)]
    case.load_bank(0, narrow)
    case.commit(10, 0)
    go = case.flag()
    case.ahb_set(go)
    case.ru_wait(go)
    for k, s in enumerate(range(10, 14)):
        send_all(case, narrow_sections[k])
        case.symbol(s, narrow_sections[k])

    case.wait_not_pending()
    case.wait_bank_free(1)
    odd_sections = [sections_for(case, s, odd, ru_gains(case, odd, active=5, peak=8000.0))
                    for s in (14, 15)]
    odd.threshold = thresholds_between(case, odd, odd_sections[0], 14)
    case.load_bank(1, odd)
    case.commit(14, 1)
    go = case.flag()
    case.ahb_set(go)
    case.ru_wait(go)
    for k, s in enumerate((14, 15)):
        send_all(case, odd_sections[k])
        case.symbol(s, odd_sections[k])

    case.wait_not_pending()
    case.wait_bank_free(0)
    single_sections = [sections_for(case, s, single, ru_gains(case, single, active=1, peak=12000.0))
                       for s in range(16, 22)]
    single.threshold = [0] * m.UE_MAX
    case.load_bank(0, single)
    case.commit(16, 0)
    go = case.flag()
    case.ahb_set(go)
    case.ru_wait(go)
    for k, s in enumerate(range(16, 22)):
        send_all(case, single_sections[k])
        case.symbol(s, single_sections[k])
    case.finish()
    case.write_files(limit=150000, window_limit=7000)
    return case


def full_scale_sections(case, number, bank, values):
    """Constant REs per RU (None for a quiet RU), so that windows, energies and sums clamp."""
    sections = []
    for r in range(m.RU_COUNT):
        if values[r] is None:
            kept = srs_kept(case.rnd, bank, {1: 200.0}, 50.0)
        else:
            kept = [values[r]] * bank.n_re
        res = interleave(case.rnd, kept, bank.comb, bank.offset)
        sections.append(m.Section(number, 0xF0000000 + number * 16 + r, res))
    return sections


def case_modes():
    case = Case("modes", 14)
    n_re = 64
    ue_count = min(2 * case.lane_count, m.ue_limit(case.lane_count))
    normal = full_bank(case, n_re=n_re, ue_count=ue_count, mode=m.MODE_SELECTIVE, window=8, shift=5)
    loud = full_bank(case, n_re=n_re, ue_count=ue_count, mode=m.MODE_SELECTIVE, window=16, shift=0,
                     bseq=[(-32768, 32767)] * m.BSEQ_ENTRIES)
    loud.threshold = [0xFFFFFFFC if u % 3 else 0xFFFFFFFD for u in range(m.UE_MAX)]
    loud.ncs[1] = 8
    quiet = [{} for _ in range(m.RU_COUNT)]
    patterns = [
        quiet,
        [{}, {}, {2: 5000.0}, {}],
        [{}, {4: 3000.0}, {}, {6: 6000.0}],
        [{0: 2500.0}, {1: 4500.0}, {2: 3500.0}, {3: 5500.0}],
        [{5: 4000.0}, {5: 4000.0}, {}, {}],
        [{7: 3000.0, 1: 3000.0}, {}, {7: 3000.0, 1: 3000.0}, {}],
    ]
    symbols = []
    for s, gains in enumerate(patterns):
        symbols.append([case.section(r, s, normal, gains[r], noise=40.0 if s else 10.0)
                        for r in range(m.RU_COUNT)])
    # ru0 and ru1 equal, so their energies tie and ru0 serves
    symbols[4][1] = m.Section(4, 0x12345678, symbols[4][0].res_in)
    probe = m.run_symbol(3, normal, 0, symbols[3], case.lane_count)
    floor_energy = sorted(probe.sums)[len(probe.sums) // 3]
    normal.threshold = [floor_energy] * m.UE_MAX
    quiet_probe = m.run_symbol(0, normal, 0, symbols[0], case.lane_count)
    assert not any(quiet_probe.detected)

    case.load_bank(0, normal)
    case.load_bank(1, loud)
    case.commit(6, 1)
    case.start_traffic()
    for s in range(6):
        send_all(case, symbols[s])
        case.symbol(s, symbols[s])
    top = (32767, -32768)
    bottom = (-32768, 32767)
    loud_symbols = [full_scale_sections(case, 6, loud, [top, (-32768, 0), (32767, 0), top]),
                    full_scale_sections(case, 7, loud, [None, None, top, None])]
    clamped = m.run_symbol(6, loud, 1, loud_symbols[0], case.lane_count)
    assert 0xFFFFFFFC in clamped.sums and any(clamped.detected) and not all(clamped.detected)
    assert m.ENERGY_MAX in clamped.energies[0]
    for k, s in enumerate((6, 7)):
        send_all(case, loud_symbols[k])
        case.symbol(s, loud_symbols[k])

    steps = [(8, 0, m.MODE_UNMERGED, normal), (10, 1, m.MODE_MERGED, loud), (12, 0, 3, normal)]
    for number, b, mode, template in steps:
        case.wait_not_pending()
        case.wait_bank_free(b)
        bank = case.regs[b].copy()
        bank.mode = mode
        case.load_bank(b, bank)
        case.commit(number, b)
        go = case.flag()
        case.ahb_set(go)
        case.ru_wait(go)
        for s in (number, number + 1):
            if b == 1:
                sections = full_scale_sections(case, s, bank, [top, top, top, top] if s == number
                                               else [bottom, bottom, bottom, (0, 0)])
            else:
                sections = sections_for(case, s, bank, ru_gains(case, bank, active=3))
            send_all(case, sections)
            case.symbol(s, sections)

    # selective order around rank 47: energies fall from one shift class to the next, each class
    # is served by one RU, and the RU whose best detected UE is 47 follows those of UEs 44 and 46
    if m.ue_limit(case.lane_count) == m.UE_MAX:
        case.wait_not_pending()
        case.wait_bank_free(1)
        classes = [u // 8 for u in range(40)] + [5] * 5 + [6] * 2 + [7] + [8] * 8 + [9] * 8
        ranked = full_bank(case, comb=4, n_re=48, ue_count=m.UE_MAX, mode=m.MODE_SELECTIVE)
        ranked.ncs = classes
        ranked.threshold = [0 if u in (44, 46, 47, 48, 63) else m.ENERGY_MAX
                            for u in range(m.UE_MAX)]
        case.load_bank(1, ranked)
        case.commit(14, 1)
        go = case.flag()
        case.ahb_set(go)
        case.ru_wait(go)
        for x in range(m.RU_COUNT):
            number = 14 + x
            owners = ([c % m.RU_COUNT for c in range(5)]
                      + [(x + k) % m.RU_COUNT for k in (2, 1, 0, 2, 3)])
            gains = [{c: 9000.0 * 0.8 ** c for c in range(10) if owners[c] == r}
                     for r in range(m.RU_COUNT)]
            sections = [case.section(r, number, ranked, gains[r], noise=0.0)
                        for r in range(m.RU_COUNT)]
            probe = m.run_symbol(number, ranked, 1, sections, case.lane_count)
            assert probe.ranks == list(range(m.UE_MAX))
            assert all(probe.serving[u] == owners[classes[u]] for u in range(m.UE_MAX))
            send_all(case, sections)
            case.symbol(number, sections)
    case.finish()
    case.write_files(limit=150000)
    return case


def case_backpressure():
    case = Case("backpressure", 15)
    bank = full_bank(case, n_re=320, ue_count=case.lane_count, mode=m.MODE_UNMERGED)
    case.load_bank(0, bank)
    case.start_traffic()
    readiness = {0: 100, 2: 35, 4: 80, 5: 100}
    for s in range(6):
        if s in readiness:
            case.du_ready(readiness[s])
        sections = sections_for(case, s, bank, ru_gains(case, bank, active=2))
        send_all(case, sections)
        case.symbol(s, sections)
    case.du_ready(100)
    case.finish()
    case.write_files(limit=150000)
    return case


def case_config():
    case = Case("config", 16)
    lanes = case.lane_count
    limit = m.ue_limit(lanes)
    banks = [
        full_bank(case, comb=2, offset=0, n_re=32, ue_count=lanes, mode=m.MODE_UNMERGED, window=6, shift=4),
        full_bank(case, comb=4, offset=1, n_re=48, ue_count=min(2 * lanes + 5, limit), mode=m.MODE_SELECTIVE,
                  window=10, shift=5, timeout=0),
        full_bank(case, comb=4, offset=2, n_re=16, ue_count=3, mode=m.MODE_MERGED, window=16, shift=3),
        full_bank(case, comb=2, offset=1, n_re=40, ue_count=limit, mode=m.MODE_SELECTIVE, window=7, shift=6),
    ]
    # the last bank keeps half of the second set's base sequence, so only part of it is rewritten
    banks[3].bseq = banks[1].bseq[:20] + banks[3].bseq[20:]
    plan = [(0, 0, 0), (1, 1, 2), (2, 0, 4), (3, 1, 6)]
    symbols = {}
    for index, b, first in plan:
        bank = banks[index]
        for s in (first, first + 1):
            symbols[s] = sections_for(case, s, bank, ru_gains(case, bank, active=3, peak=5000.0))
        bank.threshold = thresholds_between(case, bank, symbols[first], first)

    # access rules before any traffic
    case.read(m.REG_ID, m.ID_VALUE)
    case.read(m.REG_LANES, lanes)
    case.read(m.REG_FSTATUS, 0)
    case.read(m.REG_STATUS, 0)
    for address, value in [(m.reg_re_count(0), 0), (m.reg_re_count(0), 2), (m.reg_re_count(0), 820),
                           (m.reg_re_count(0), 1020), (m.reg_ue_count(0), 0),
                           (m.reg_ue_count(0), limit + 1), (m.reg_window(0), 0), (m.reg_window(1), 817)]:
        case.write(address, value, RESP_ERROR)
    case.read(m.reg_re_count(0), 816)
    case.read(m.reg_ue_count(0), limit)
    case.read(m.reg_window(0), 12)
    case.read(m.reg_window(1), 12)
    case.access(0, m.REG_ID, m.ID_VALUE, 0xFFFFFFFF, RESP_OKAY, 2, 4)
    case.access(0, m.REG_FSTATUS, 0, 0xFFFFFFFF, RESP_OKAY, 2, 4)
    case.ahb.append(f"n {m.reg_window(1):04x} 00000077 0")
    case.ahb.append(f"n {m.reg_window(1):04x} 00000078 1")
    case.read(m.reg_window(1), 12)
    case.access(1, m.reg_window(1), 500, 0, RESP_OKAY, 2, 8)
    case.access(0, m.reg_window(1), 500, 0xFFFFFFFF, RESP_OKAY, 2, 8)
    case.write(m.reg_window(1), 12)
    for address in (0x001C, 0x0060, 0x00FC, 0x0200, 0x101C, 0x1300, 0x2400, 0x3000, 0x6000, 0xFFFC):
        case.read(address, 0, 0, RESP_ERROR)
        case.write(address, 0x55, RESP_ERROR)
    case.read(0x1002, 0, 0, RESP_ERROR)
    case.write(0x1001, 1, RESP_ERROR)
    case.write(m.reg_mode(0), 1, RESP_ERROR, size=1)
    case.read(m.reg_mode(0), 0, 0, RESP_ERROR, size=0)
    case.read(m.reg_mode(0), 0)
    for address in (m.REG_ID, m.REG_LANES, m.REG_STATUS, m.REG_SYMBOLS, m.reg_late(2), m.reg_rank(0)):
        case.write(address, 0xFFFFFFFF)
    case.read(m.REG_ID, m.ID_VALUE)
    case.read(m.REG_LANES, lanes)
    case.read(m.REG_SYMBOLS, 0)
    case.read(m.reg_rank(0), 0)
    case.write(m.reg_window(1), 816)
    case.write(m.reg_window(1), 1)
    case.write(m.reg_ue_count(1), limit)
    case.write(m.reg_ue_count(1), 1)
    case.write(m.reg_re_count(1), 4)
    case.write(m.reg_ncs(1, 63), 0x3F)
    case.read(m.reg_ncs(1, 63), 0xF)
    case.write(m.reg_mode(1), 0x7)
    case.read(m.reg_mode(1), 0x3)
    case.write(m.reg_comb(1), 0xFF)
    case.read(m.reg_comb(1), 0x31)
    case.write(m.reg_bseq(1, 1023), 0x89ABCDEF)
    case.read(m.reg_bseq(1, 1023), 0x89ABCDEF)
    case.read(m.reg_bseq(1, 1023), 0x89ABCDEF)
    case.regs[1].window = 1
    case.regs[1].ue_count = 1
    case.regs[1].n_re = 4
    case.regs[1].ncs[63] = 0xF
    case.regs[1].mode = 3
    case.regs[1].comb = 4
    case.regs[1].offset = 3

    # first bank pair, second one committed for symbol 2
    case.load_bank(0, banks[0])
    case.load_bank(1, banks[1])
    case.check_bank(1)
    case.commit(2, 1)
    case.read(m.REG_COMMIT, 2 | (1 << 8) | (1 << 16))
    case.read(m.REG_STATUS, 0x3, 0x3)
    case.commit(3, 0, RESP_ERROR)
    case.write(m.reg_mode(1), 0, RESP_ERROR)
    case.write(m.reg_bseq(1, 3), 0, RESP_ERROR)
    case.read(m.reg_bseq(1, 3), 0, 0, RESP_ERROR)
    case.read(m.reg_mode(1), banks[1].mode)
    case.read(m.reg_threshold(1, 5), banks[1].threshold[5])
    case.start_traffic()
    # bank 1 has no timeout, so symbol 2 waits for a slow ru3
    for s in (0, 1, 2, 3):
        if s == 2:
            case.ru_idle(3, 5000)
        send_all(case, symbols[s])
    for s in (0, 1, 2, 3):
        case.symbol(s, symbols[s])

    # third bank into bank 0 for symbol 4
    case.wait_not_pending()
    case.commit(4, 1, RESP_ERROR)
    case.wait_bank_free(0)
    case.load_bank(0, banks[2])
    case.commit(4, 0)
    case.check_bank(0)
    go = case.flag()
    case.ahb_set(go)
    case.ru_wait(go)
    for s in (4, 5):
        send_all(case, symbols[s])
        case.symbol(s, symbols[s])

    # fourth bank into bank 1 for symbol 6
    case.wait_not_pending()
    case.wait_bank_free(1)
    case.load_bank(1, banks[3])
    case.commit(6, 1)
    go = case.flag()
    case.ahb_set(go)
    case.ru_wait(go)
    for s in (6, 7):
        send_all(case, symbols[s])
        case.symbol(s, symbols[s])
    case.finish()

    # bank 1 is the bank of new headers, bank 0 is free
    case.write(m.reg_mode(1), 0, RESP_ERROR)
    case.read(m.reg_bseq(1, 0), 0, 0, RESP_ERROR)
    case.read(m.reg_mode(1), banks[3].mode)
    case.check_bank(1)
    case.write(m.reg_bseq(0, 900), 0x01020304)
    case.read(m.reg_bseq(0, 900), 0x01020304)
    case.read(m.reg_bseq(0, 900), 0x01020304)

    # a commit for a symbol whose headers are in is refused, as is one naming the bank in use
    case.commit(7, 0, RESP_ERROR)
    case.commit(8, 1, RESP_ERROR)
    case.commit(8, 0)
    case.read(m.REG_COMMIT, 8 | (0 << 8) | (1 << 16))
    case.read(m.REG_STATUS, 0x3, 0x3)
    case.write(m.reg_mode(0), 1, RESP_ERROR)
    case.read(m.reg_bseq(0, 900), 0, 0, RESP_ERROR)
    case.commit(9, 1, RESP_ERROR)
    case.read(m.reg_mode(0), banks[2].mode)
    case.write_files(limit=150000)
    return case


def case_race():
    case = Case("race", 17)
    base = base_sequence(case.rnd)
    old = full_bank(case, n_re=16, ue_count=case.lane_count, mode=m.MODE_UNMERGED, bseq=base)
    new = full_bank(case, offset=1, n_re=16, ue_count=case.lane_count, mode=m.MODE_UNMERGED, bseq=base)
    delays = [20, 23, 27, 32]
    for trial in range(14):
        if trial:
            case.ahb.append("P 1 16 0")
            case.poll(m.REG_FSTATUS, 0, 1)
            case.regs = [m.Bank(case.lane_count), m.Bank(case.lane_count)]
            case.boundary = None
            case.reset_counters()
            case.du.append("a")
        case.load_bank(0, old)
        case.load_bank(1, new)
        number = (trial * 37 + 5) & 0xFF
        go = case.flag()
        case.ahb_set(go)
        case.ahb.append(f"I {trial}")
        case.access(1, m.REG_COMMIT, m.commit_value(number, 1), 0, RESP_ANY, 2, 2)
        answered = case.flag()
        case.ahb_set(answered)
        sections = sections_for(case, number, old, ru_gains(case, old, active=2, peak=6000.0))
        for r in range(m.RU_COUNT):
            case.ru[r].append(f"W {go}")
            case.discard_section(r)
            case.ru_idle(r, delays[r])
            case.send(r, sections[r])
        accepted = m.run_symbol(number, new, 1, sections, case.lane_count)
        refused = m.run_symbol(number, old, 0, sections, case.lane_count)
        case.du_wait(answered)
        case.du.append("o 1")
        case.expect_beats(accepted.beats)
        case.du.append("o 2")
        case.expect_beats(refused.beats)
        case.du.append("o 0")
        case.symbols = 1
        case.last_started = number
        done = case.flag()
        case.du_set(done)
        case.ahb_wait(done)
        case.read(m.REG_SYMBOLS, 1)
    case.write_files(limit=200000)
    return case


def case_sections():
    case = Case("sections", 18)
    bank = full_bank(case, n_re=64, ue_count=case.lane_count, mode=m.MODE_UNMERGED, timeout=600)
    case.load_bank(0, bank)
    case.start_traffic()

    # the symbol numbers wrap past 255, and the skipped one is 255
    def number(k):
        return (251 + k) & 0xFF

    def normal(k):
        return sections_for(case, number(k), bank, ru_gains(case, bank, active=2, peak=4000.0))

    # full symbol, which ru1 sends twice, so that it holds two ready slices of it
    s0 = normal(0)
    case.send(1, s0[1])
    for r in (0, 2, 3):
        case.ru_idle(r, 300)
    send_all(case, s0)
    case.symbol(number(0), s0)

    # short, long and empty sections
    gains = ru_gains(case, bank, active=2, peak=4000.0)
    s1 = [case.section(0, number(1), bank, gains),
          case.section(1, number(1), bank, gains, kept_count=40),
          case.section(2, number(1), bank, gains, kept_count=80),
          m.Section(number(1), 0x0BADF00D, [])]
    send_all(case, s1)
    case.symbol(number(1), s1)

    # ru2 drops a symbol and is missing because its next section is later
    s2 = normal(2)
    s3 = normal(3)
    for r in (0, 1, 3):
        case.send(r, s2[r])
    case.symbol(number(2), [s2[0], s2[1], None, s2[3]])
    send_all(case, s3)
    case.symbol(number(3), s3)

    # nobody delivers symbol 255
    s5 = normal(5)
    send_all(case, s5)
    case.skipped += 1
    case.symbol(number(5), s5)

    # ru3 misses a symbol by the timeout, then its late section is dropped and the next one flows
    s6 = normal(6)
    s7 = normal(7)
    for r in (0, 1, 2):
        case.send(r, s6[r])
        case.send(r, s7[r])
    case.ru_idle(3, 900)
    case.send(3, s6[3], attr=-1)
    case.late[3] += 1
    case.send(3, s7[3])
    case.symbol(number(6), [s6[0], s6[1], s6[2], None])
    case.symbol(number(7), s7)

    # ru0 stalls inside a section until the timeout, the rest of that section is discarded
    s8 = normal(8)
    s9 = normal(9)
    resume = case.flag()
    case.send(0, s8[0], attr=-1, pause_after=6, pause_flag=resume)
    for r in (1, 2, 3):
        case.send(r, s8[r])
    case.symbol(number(8), [None, s8[1], s8[2], s8[3]])
    case.du_set(resume)
    case.send(0, s9[0])
    for r in (1, 2, 3):
        case.send(r, s9[r])
    case.symbol(number(9), s9)

    done = case.flag()
    case.du_set(done)
    case.ahb_wait(done)
    case.ahb.append("I 40")
    late = list(case.late)
    case.read(m.REG_SYMBOLS, case.symbols)
    case.read(m.REG_SKIPPED, case.skipped)
    for r in range(m.RU_COUNT):
        case.read(m.reg_short(r), case.short[r])
        case.read(m.reg_long(r), case.long[r])
        case.read(m.reg_missing(r), case.missing[r])
        if r == 0:
            case.ahb.append(f"t {m.reg_late(0):04x} {late[0]:08x} {late[0] + 1:08x} ffffffff")
        else:
            case.read(m.reg_late(r), late[r])
    case.check_ranks()
    case.check_idle_status()
    case.write_files(limit=150000)
    return case


def case_core_reset():
    case = Case("core_reset", 19)
    bank = full_bank(case, n_re=256, ue_count=case.lane_count, mode=m.MODE_UNMERGED)
    case.load_bank(0, bank)
    case.start_traffic()
    before = [sections_for(case, s, bank, ru_gains(case, bank, active=2)) for s in range(3)]
    for s in range(3):
        send_all(case, before[s])
    case.symbol(0, before[0])
    result = case.symbol(1, before[1])
    cut_at = len(case.du) - len(result.beats) + 20
    egress_flag = case.flag()
    case.du.insert(cut_at, "c")
    case.du.insert(cut_at, f"F {egress_flag}")
    case.symbol(2, before[2])
    case.du.append("a")

    # ru1 is inside a section when the reset comes, the others are between sections
    ingress_flag = case.flag()
    resume = case.flag()
    extra = case.section(1, 3, bank, ru_gains(case, bank, active=2)[1])
    case.send(1, extra, attr=-1, pause_after=5, pause_flag=resume, paused_flag=ingress_flag)
    for r in (0, 2, 3):
        case.ru[r].append(f"W {resume}")

    case.ahb_wait(egress_flag)
    case.ahb_wait(ingress_flag)
    case.ahb.append("P 1 16 0")
    case.access(0, m.REG_FSTATUS, 0, 0, RESP_OKAY, 2, 1)
    case.access(1, m.reg_timeout(0), 777, 0, RESP_ANY, 2, 0)
    case.poll(m.REG_FSTATUS, 0, 1)
    case.ahb.append(f"t {m.reg_timeout(0):04x} {4096:08x} {777:08x} ffffffff")
    case.write(m.reg_timeout(0), 4096)
    case.regs = [m.Bank(case.lane_count), m.Bank(case.lane_count)]
    case.boundary = None
    case.reset_counters()
    case.last_result = None
    case.last_started = None
    case.check_counters()
    case.check_idle_status()
    case.check_ranks()
    case.check_bank(0)
    case.load_bank(0, bank)
    case.ahb_set(resume)

    for r in (0, 2, 3):
        case.discard_section(r)
    after = [sections_for(case, s, bank, ru_gains(case, bank, active=2)) for s in (40, 41, 42)]
    for k, s in enumerate((40, 41, 42)):
        send_all(case, after[k])
        case.symbol(s, after[k])
    case.finish()
    case.write_files(limit=150000)
    return case


def case_fabric_reset():
    case = Case("fabric_reset", 20)
    first = full_bank(case, n_re=128, ue_count=case.lane_count, mode=m.MODE_UNMERGED)
    second = full_bank(case, n_re=96, ue_count=2 * case.lane_count, mode=m.MODE_MERGED, window=9)
    case.load_bank(0, first)
    case.load_bank(1, second)
    case.commit(3, 1)
    case.start_traffic()
    plan = [(s, first if s < 3 else second) for s in range(6)]
    marks = {}
    for s, bank in plan:
        sections = sections_for(case, s, bank, ru_gains(case, bank, active=3))
        send_all(case, sections)
        result = case.symbol(s, sections)
        marks[s] = len(case.du) - len(result.beats) + 10
    egress_flag = case.flag()
    case.du.insert(marks[1], f"F {egress_flag}")

    # a fabric reset in mid-traffic, with a read in flight, then a read in the first cycle after it
    case.ahb_wait(egress_flag)
    case.ahb.append(f"x 0 {m.REG_STATUS:04x} 00000000 00000000 00000000 3 2")
    case.access(0, m.REG_ID, m.ID_VALUE, 0xFFFFFFFF, RESP_OKAY, 2, 1)
    case.read(m.REG_COMMIT, 3 | (1 << 8) | (1 << 16))
    case.ahb.append("P 2 16 16")
    case.access(0, m.REG_COMMIT, 3 | (1 << 8) | (1 << 16), 0xFFFFFFFF, RESP_OKAY, 2, 1)
    case.check_bank(0)
    case.check_bank(1)
    case.finish()
    case.write_files(limit=150000)
    return case


def case_crossing():
    case = Case("crossing", 21)
    target = m.reg_window(1)
    witness = m.reg_timeout(1)
    witness_value = 0x1234
    witness_reset = 4096
    for kind in (2, 1, 3):
        if kind == 2:
            case.write(witness, witness_value)
        for offset in range(-4 if kind & 1 else 0, 14):
            for write in (1, 0):
                old = 100 + offset + 4
                new = 200 + offset + 4
                final = 300 + offset + 4
                case.write(target, old)
                if write:
                    case.ahb.append(f"x 1 {target:04x} {new:08x} 00000000 00000000 {offset} {kind}")
                else:
                    after = witness_reset if kind & 1 else witness_value
                    case.ahb.append(f"x 0 {witness:04x} {witness_value:08x} {after:08x} ffffffff "
                                    f"{offset} {kind}")
                if kind & 1:
                    case.poll(m.REG_FSTATUS, 0, 1)
                    case.read(target, 12)
                    case.read(witness, witness_reset)
                    case.du.append("a")
                elif write:
                    case.ahb.append(f"t {target:04x} {old:08x} {new:08x} ffffffff")
                    case.read(witness, witness_value)
                else:
                    case.read(target, old)
                    case.read(witness, witness_value)
                case.write(target, final)
                case.read(target, final)
    case.regs[1].window = final
    bank = full_bank(case, n_re=32, ue_count=case.lane_count, mode=m.MODE_UNMERGED)
    case.load_bank(0, bank)
    case.start_traffic()
    sections = sections_for(case, 9, bank, ru_gains(case, bank, active=2))
    send_all(case, sections)
    case.symbol(9, sections)
    case.finish()
    case.write_files(limit=200000)
    return case


def case_powerup():
    case = Case("powerup", 22)
    reset_bank = m.Bank(case.lane_count)

    def check_all():
        case.poll(m.REG_FSTATUS, 0, 1)
        case.read(m.REG_ID, m.ID_VALUE)
        case.read(m.REG_FSTATUS, 0)
        case.read(m.REG_STATUS, 0)
        case.read(m.REG_COMMIT, 0)
        case.read(m.REG_LANES, case.lane_count)
        case.check_counters()
        case.check_ranks()
        for b in (0, 1):
            for address, value in m.bank_reads(b, reset_bank):
                case.read(address, value)

    check_all()

    # a long core reset as the fabric side sees it
    held = case.flag()
    case.ahb_set(held)
    case.ctl.append(f"W {held}")
    case.ctl.append("P 1 600 0")
    case.poll(m.REG_FSTATUS, 1, 1)
    case.write(m.reg_mode(0), 2, RESP_ERROR)
    case.read(m.reg_mode(0), 0, 0, RESP_ERROR)
    case.read(m.REG_ID, m.ID_VALUE)
    case.du.append("a")
    check_all()

    for trial in range(3):
        case.ahb.append("P 3 -1 -1")
        case.du.append("a")
        check_all()
    bank = full_bank(case, n_re=16, ue_count=case.lane_count, mode=m.MODE_UNMERGED)
    case.load_bank(0, bank)
    case.start_traffic()
    sections = sections_for(case, 200, bank, ru_gains(case, bank, active=2))
    send_all(case, sections)
    case.symbol(200, sections)
    case.finish()
    case.write_files(limit=200000)
    return case


def case_bank_race():
    case = Case("bank_race", 25)
    old = full_bank(case, n_re=16, ue_count=1, mode=m.MODE_UNMERGED, timeout=0)
    entry = (-old.bseq[0][0], old.bseq[0][1])

    def comb_word(bank):
        return (1 if bank.comb == 4 else 0) | (bank.offset << 4)

    def restart():
        case.ahb.append("P 1 16 0")
        case.poll(m.REG_FSTATUS, 0, 1)
        case.reset_counters()
        case.du.append("a")

    # Every step issues the racing write a fabric cycle later. The offset
    # trials also bring the headers a core cycle forward in between, so that
    # the write steps over RU0's header one core cycle at a time. RU0's header
    # comes three cycles ahead of the others'.
    trials = [("offset", t // 2, t % 2) for t in range(24)]
    trials += [("threshold", t, 0) for t in range(12)]
    trials += [("sequence", t, 0) for t in range(12)]
    for trial, (kind, wait, earlier) in enumerate(trials):
        if trial:
            restart()
        for address, value in m.bank_writes(0, old):
            case.write(address, value)
        case.regs = [old.copy(), m.Bank(case.lane_count)]
        new = old.copy()
        if kind == "offset":
            new.offset = 1
            address, value, before = m.reg_comb(0), comb_word(new), comb_word(old)
        elif kind == "threshold":
            new.threshold[0] = 0
            address, value, before = m.reg_threshold(0, 0), 0, old.threshold[0]
        else:
            new.bseq[0] = entry
            address, value, before = m.reg_bseq(0, 0), m.pack_re(entry), m.pack_re(old.bseq[0])

        number = (trial * 29 + 11) & 0xFF
        go = case.flag()
        case.ahb_set(go)
        case.ahb.append(f"I {wait}")
        case.access(1, address, value, 0, RESP_ANY, 2, 2)
        answered = case.flag()
        case.ahb_set(answered)
        sections = sections_for(case, number, old, ru_gains(case, old, active=1, peak=6000.0))
        for r in range(m.RU_COUNT):
            case.ru[r].append(f"W {go}")
            case.discard_section(r)
            case.ru_idle(r, 21 - earlier if r == 0 else 24 - earlier)
            case.send(r, sections[r])
        taken = m.run_symbol(number, new, 0, sections, case.lane_count)
        refused = m.run_symbol(number, old, 0, sections, case.lane_count)
        case.du_wait(answered)
        case.du.append("o 1")
        case.expect_beats(taken.beats)
        case.du.append("o 2")
        case.expect_beats(refused.beats)
        case.du.append("o 0")
        done = case.flag()
        case.du_set(done)
        case.ahb_wait(done)
        case.read(m.REG_SYMBOLS, 1)

        # the table keeps its entries through a core reset and can be read until the next header
        if kind == "sequence":
            restart()
        case.access(0, address, value, 0xFFFFFFFF, RESP_OKAY, 2, 16)
        case.access(0, address, before, 0xFFFFFFFF, RESP_OKAY, 2, 32)
    case.write_files(limit=400000)
    return case


def case_commit_early():
    case = Case("commit_early", 26)
    first = full_bank(case, n_re=32, ue_count=case.lane_count, mode=m.MODE_UNMERGED)
    second = full_bank(case, comb=4, offset=2, n_re=24, ue_count=case.lane_count, mode=m.MODE_UNMERGED)
    case.load_bank(0, first)
    case.load_bank(1, second)

    # before any header, a pending commit keeps both banks in use
    case.commit(163, 1)
    case.read(m.REG_STATUS, 0x0000000F)
    case.write(m.reg_mode(0), m.MODE_MERGED, RESP_ERROR)
    case.read(m.reg_bseq(0, 1), 0, 0, RESP_ERROR)
    case.write(m.reg_bseq(0, 1), 0, RESP_ERROR)
    case.write(m.reg_mode(1), m.MODE_MERGED, RESP_ERROR)
    case.read(m.reg_mode(0), first.mode)
    case.start_traffic()
    for number, bank in ((162, first), (163, second)):
        sections = sections_for(case, number, bank, ru_gains(case, bank, active=2))
        send_all(case, sections)
        case.symbol(number, sections)

    # once the commit is over, bank 0 is the one that no header takes
    case.wait_not_pending()
    case.wait_bank_free(0)
    case.read(m.reg_bseq(0, 1), m.pack_re(first.bseq[1]))
    case.write(m.reg_mode(0), m.MODE_SELECTIVE)
    case.regs[0].mode = m.MODE_SELECTIVE
    case.check_bank(0)
    case.finish()
    case.write_files(limit=100000)
def case_header_only():
    case = Case("header_only", 25)
    bank = full_bank(case, n_re=8, ue_count=1, mode=m.MODE_UNMERGED, timeout=0)
    case.load_bank(0, bank)
    case.start_traffic()

    # RU0's header alone of 88 makes it missing for 87, then its section of 88 is short
    first = sections_for(case, 86, bank, ru_gains(case, bank, active=2))
    second = sections_for(case, 87, bank, ru_gains(case, bank, active=2))
    third = sections_for(case, 88, bank, ru_gains(case, bank, active=2))
    second[0] = None
    third[0] = m.Section(88, 0x88000000, [])
    for sections in (first, second, third):
        send_all(case, sections)
    case.symbol(86, first)
    case.symbol(87, second)
    case.symbol(88, third)
    case.finish()

    # after a core reset every RU's first section is a header alone, which names the next symbol
    for number, timeout in ((200, 0), (30, 100)):
        case.ahb.append("P 1 16 0")
        case.poll(m.REG_FSTATUS, 0, 1)
        case.regs = [m.Bank(case.lane_count), m.Bank(case.lane_count)]
        case.boundary = None
        case.reset_counters()
        case.last_result = None
        case.last_started = None
        case.du.append("a")
        bank = bank.copy()
        bank.timeout = timeout
        case.load_bank(0, bank)
        case.start_traffic()
        alone = [m.Section(number, 0xA0000000 + number * 16 + r, []) for r in range(m.RU_COUNT)]
        full = sections_for(case, number + 1, bank, ru_gains(case, bank, active=2))
        send_all(case, alone)
        send_all(case, full)
        case.symbol(number, alone)
        case.symbol(number + 1, full)
        case.finish()
    case.write_files(limit=20000)
def wait_started(case, number, limit=400):
    """STATUS shows number as the last started symbol within about 7,000 cycles."""
    case.poll(m.REG_STATUS, 0x10 | (number & 0xFF) << 16, 0x00FF0010, limit)


def skip_after(case, bank, first, target):
    """first starts and leaves, then every RU sends target at once and the symbols between
    are skipped."""
    sections = sections_for(case, first, bank, ru_gains(case, bank, active=1))
    send_all(case, sections)
    case.symbol(first, sections)
    left = case.flag()
    case.du_set(left)
    case.ru_wait(left)
    sections = sections_for(case, target, bank, ru_gains(case, bank, active=1))
    send_all(case, sections)
    case.skipped += (target - first - 1) & 0xFF
    case.symbol(target, sections)
    wait_started(case, target)


def case_skip_late(parts=("low", "high")):
    """Every RU sends the symbol after next in one cycle, so that one symbol is skipped, below
    128 and then from 128 on after a core reset."""
    case = Case("skip_late", 25)
    plans = {"low": (11, 13), "high": (212, 214)}
    for k, part in enumerate(parts):
        if k:
            case.core_reset()
        bank = full_bank(case, n_re=8, ue_count=1, mode=m.MODE_UNMERGED, timeout=0)
        case.load_bank(0, bank)
        case.start_traffic()
        skip_after(case, bank, *plans[part])
        case.finish()
    case.write_files(limit=100000)
    return case


def lagging_ru(case, bank):
    """RU0's header of 111 names the next symbol, then RU1 sends 109 and 110, which are late."""
    named = case.flag()
    case.start_traffic()
    gains = ru_gains(case, bank, active=1)
    lagging = [case.section(1, number, bank, gains) for number in (109, 110)]
    ahead = [sections_for(case, number, bank, gains) for number in (111, 112)]
    case.send(0, ahead[0][0], pause_after=0, pause_flag=BOOT_FLAG, paused_flag=named)
    case.ru_wait(named, rus=(1, 2, 3))
    case.ru_idle(1, 20)
    for section in lagging:
        assert m.section_late(section.symbol, 111)
        case.send(1, section, attr=-1)
        case.late[1] += 1
    for r in (1, 2, 3):
        case.send(r, ahead[0][r])
    send_all(case, ahead[1])
    case.symbol(111, ahead[0])
    case.symbol(112, ahead[1])
    wait_started(case, 112)


def start_together(case):
    """The discarded first sections, then every RU's next header offered in one cycle."""
    case.start_traffic()
    together = case.flag()
    case.ahb.append("I 20")
    case.ahb_set(together)
    case.ru_wait(together)


def missing_first(case, bank, delay=0):
    """RU0 leaves out 39 after a reset. RU1 to RU3 send their first headers delay cycles after
    RU0's, so that 39 starts without RU0 when all four arrive in one cycle and is late otherwise."""
    start_together(case)
    gains = ru_gains(case, bank, active=1)
    symbols = {number: sections_for(case, number, bank, gains) for number in (39, 40, 41)}
    first = m.first_next_symbol([40] + [None if delay else 39] * 3)
    late = m.section_late(39, first)
    case.send(0, symbols[40][0])

    # a discarded section ends as soon as it is offered, so the late ones wait for the next symbol
    known = BOOT_FLAG
    if late:
        known = case.flag()
        case.poll(m.REG_STATUS, 0x10 | first << 8, 0x0000FF10)
        case.ahb_set(known)
    for r in (1, 2, 3):
        case.send(r, symbols[39][r], gap=delay, attr=-1 if late else None, pause_after=0,
                  pause_flag=known)
        case.late[r] += late
        case.send(r, symbols[40][r])
    send_all(case, symbols[41])
    if not late:
        case.symbol(39, [None] + symbols[39][1:])
    case.symbol(40, symbols[40])
    case.symbol(41, symbols[41])
    wait_started(case, 41)


def across_pairs(case, bank):
    """The first headers carry 41 but for RU2's 40, which the pick across the RU pairs finds:
    40 starts with RU2 alone, the others being missing, then 41 with all four."""
    start_together(case)
    gains = ru_gains(case, bank, active=1)
    symbols = {number: sections_for(case, number, bank, gains) for number in (40, 41)}
    firsts = [41, 41, 40, 41]
    assert m.first_next_symbol(firsts) == 40
    for r in range(m.RU_COUNT):
        case.send(r, symbols[firsts[r]][r])
    case.send(2, symbols[41][2])
    case.symbol(40, [symbols[40][r] if firsts[r] == 40 else None for r in range(m.RU_COUNT)])
    case.symbol(41, symbols[41])
    wait_started(case, 41)


def case_first_symbol(parts=("lag", "missing", "behind", "across")):
    """With no timeout, an RU that lags after a reset, and RU0 leaving out the first symbol
    after a core reset, hold up nothing. The first headers that arrive a cycle after RU0's
    are late, and the earliest first header may be any RU's."""
    case = Case("first_symbol", 26)
    plans = {"lag": lagging_ru, "missing": missing_first,
             "behind": lambda case, bank: missing_first(case, bank, delay=1),
             "across": across_pairs}
    for k, part in enumerate(parts):
        if k:
            case.core_reset()
        bank = full_bank(case, n_re=8, ue_count=1, mode=m.MODE_UNMERGED, timeout=0)
        case.load_bank(0, bank)
        plans[part](case, bank)
        case.finish()
    case.write_files(limit=100000)
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "combs": case_combs,
    "small": case_small,
    "modes": case_modes,
    "backpressure": case_backpressure,
    "config": case_config,
    "race": case_race,
    "sections": case_sections,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "crossing": case_crossing,
    "powerup": case_powerup,
    "bank_race": case_bank_race,
    "commit_early": case_commit_early,
    "header_only": case_header_only,
    "skip_late": case_skip_late,
    "first_symbol": case_first_symbol,
}


def main(names):
    for name in names or CASE_BUILDERS:
        CASE_BUILDERS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
