import math
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "srsf_pkg.sv"

UE_MAX = 64
RU_COUNT = 4
RE_MAX = 816
BSEQ_ENTRIES = 1024

MODE_MERGED = 0
MODE_SELECTIVE = 1
MODE_UNMERGED = 2

KIND_COMBINED = 0
KIND_ABORT = 15

ENERGY_MAX = (1 << 32) - 1

# phase table, k in 15 degree steps
PHASE_COS = [math.floor(16384 * math.cos(2 * math.pi * k / 24) + 0.5) for k in range(24)]
PHASE_SIN = [math.floor(16384 * math.sin(2 * math.pi * k / 24) + 0.5) for k in range(24)]


def lanes(package=PACKAGE):
    text = pathlib.Path(package).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no LANES in {package}")
    return int(match.group(1))


def ue_limit(lane_count):
    return min(8 * lane_count, UE_MAX)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sym_at_or_after(a, b):
    return ((a - b) & 0xFF) < 128


def first_next_symbol(headers):
    """The symbol that starts first after a reset, from the headers accepted in the first cycle
    that has any (each RU's symbol, None where there is none): the earliest, in pairs of RUs,
    the lower RU on a tie."""
    def earlier(high, low):
        if high is None:
            return low
        if low is None or not sym_at_or_after(high, low):
            return high
        return low
    return earlier(earlier(headers[3], headers[2]), earlier(headers[1], headers[0]))


def section_late(symbol, next_symbol, started=None):
    """A section is late when its symbol is before the next one, or at or before the last
    started one. next_symbol is None before the first header, started before the first start."""
    if next_symbol is None:
        return False
    if not sym_at_or_after(symbol, next_symbol):
        return True
    return started is not None and sym_at_or_after(started, symbol)


# decimation

def decimate(res_in, comb, offset, n_re):
    phase = offset % comb
    kept = [re_ for i, re_ in enumerate(res_in) if i % comb == phase]
    short = len(kept) < n_re
    long = len(kept) > n_re
    slice_res = kept[:n_re] + [(0, 0)] * max(0, n_re - len(kept))
    return slice_res, short, long


# lane

def n_cs_max(comb):
    return 8 if comb == 2 else 12


def phase_index(ncs, n, comb):
    return (ncs * n * (24 // n_cs_max(comb))) % 24


def product(y, x):
    yi, yq = y
    xi, xq = x
    big_i = yi * xi + yq * xq
    big_q = yq * xi - yi * xq
    return (big_i + (1 << 14)) >> 15, (big_q + (1 << 14)) >> 15


def rotate(p, k):
    pi, pq = p
    c = PHASE_COS[k]
    s = PHASE_SIN[k]
    ri = (pi * c + pq * s + (1 << 13)) >> 14
    rq = (pq * c - pi * s + (1 << 13)) >> 14
    return ri, rq


def window_energy(ci, cq, shift):
    ci = sat(ci >> shift, 16)
    cq = sat(cq >> shift, 16)
    return ci * ci + cq * cq


def _lane_energy_from_products(products, ncs, comb, window, shift):
    energy = 0
    ci = cq = 0
    count = len(products)
    for n, p in enumerate(products):
        ri, rq = rotate(p, phase_index(ncs, n, comb))
        ci += ri
        cq += rq
        if (n + 1) % window == 0 or n + 1 == count:
            energy = min(energy + window_energy(ci, cq, shift), ENERGY_MAX)
            ci = cq = 0
    return energy


def lane_energy(slice_res, base, ncs, comb, window, shift):
    products = [product(y, base[n]) for n, y in enumerate(slice_res)]
    return _lane_energy_from_products(products, ncs, comb, window, shift)


def ru_energies(slice_res, base, ncs_list, comb, window, shift):
    products = [product(y, base[n]) for n, y in enumerate(slice_res)]
    cache = {}
    result = []
    for ncs in ncs_list:
        if ncs not in cache:
            cache[ncs] = _lane_energy_from_products(products, ncs, comb, window, shift)
        result.append(cache[ncs])
    return result


# combiner

def combine(slices):
    length = max(len(s) for s in slices if s is not None) if any(s is not None for s in slices) else 0
    out = []
    for n in range(length):
        si = sq = 0
        for s in slices:
            if s is not None:
                si += s[n][0]
                sq += s[n][1]
        out.append((sat((si + 1) >> 1, 16), sat((sq + 1) >> 1, 16)))
    return out


# energy sum, detection, ranking, selection

def energy_sum(energies, thresholds):
    ue_count = len(energies[0])
    sums = []
    serving = []
    detected = []
    for u in range(ue_count):
        column = [energies[r][u] for r in range(len(energies))]
        total = sum(e >> 2 for e in column)
        best = 0
        for r in range(1, len(column)):
            if column[r] > column[best]:
                best = r
        sums.append(total)
        serving.append(best)
        detected.append(total >= thresholds[u])
    return sums, serving, detected


def rank(sums):
    return sorted(range(len(sums)), key=lambda u: (-sums[u], u))


def select_sections(mode, serving, detected, ranks):
    if mode == MODE_UNMERGED:
        return [1 + r for r in range(RU_COUNT)]
    if mode != MODE_SELECTIVE:
        return [KIND_COMBINED]
    kinds = []
    for u in ranks:
        if detected[u] and 1 + serving[u] not in kinds:
            kinds.append(1 + serving[u])
    return kinds or [KIND_COMBINED]


# schedule

def passes(ue_count, lane_count):
    return -(-ue_count // lane_count)


def pass_cycles(n_re, lane_count):
    return max(n_re, lane_count + 8)


def symbol_cycles(n_re, ue_count, lanes):
    return passes(ue_count, lanes) * pass_cycles(n_re, lanes)


def decision_tail(lane_count):
    # read path, lane, energy out, spine and return, sum, insertion, selection, egress header
    return 4 + 12 + lane_count + 6 + 2 + 1 + 4 + 4


def decision_bound(n_re, ue_count, lane_count):
    return 64 + symbol_cycles(n_re, ue_count, lane_count) + decision_tail(lane_count)


# configuration bank

class Bank:
    def __init__(self, lane_count):
        self.mode = MODE_MERGED
        self.comb = 2
        self.offset = 0
        self.n_re = RE_MAX
        self.ue_count = ue_limit(lane_count)
        self.window = 12
        self.shift = 8
        self.timeout = 4096
        self.ncs = [0] * UE_MAX
        self.threshold = [ENERGY_MAX] * UE_MAX
        self.bseq = [(0, 0)] * BSEQ_ENTRIES

    def copy(self):
        other = Bank.__new__(Bank)
        other.__dict__.update(self.__dict__)
        other.ncs = list(self.ncs)
        other.threshold = list(self.threshold)
        other.bseq = list(self.bseq)
        return other


REG_ID = 0x0000
REG_FSTATUS = 0x0004
REG_STATUS = 0x0008
REG_COMMIT = 0x000C
REG_LANES = 0x0010
REG_SYMBOLS = 0x0014
REG_SKIPPED = 0x0018
ID_VALUE = 0x53525346


def reg_short(r):
    return 0x0020 + 16 * r


def reg_long(r):
    return 0x0024 + 16 * r


def reg_late(r):
    return 0x0028 + 16 * r


def reg_missing(r):
    return 0x002C + 16 * r


def reg_rank(k):
    return 0x0100 + 4 * k


def bank_base(b):
    return 0x1000 + 0x1000 * b


def reg_mode(b):
    return bank_base(b) + 0x00


def reg_comb(b):
    return bank_base(b) + 0x04


def reg_re_count(b):
    return bank_base(b) + 0x08


def reg_ue_count(b):
    return bank_base(b) + 0x0C


def reg_window(b):
    return bank_base(b) + 0x10


def reg_energy_shift(b):
    return bank_base(b) + 0x14


def reg_timeout(b):
    return bank_base(b) + 0x18


def reg_ncs(b, u):
    return bank_base(b) + 0x100 + 4 * u


def reg_threshold(b, u):
    return bank_base(b) + 0x200 + 4 * u


def reg_bseq(b, i):
    return 0x4000 + 0x1000 * b + 4 * i


def commit_value(symbol, bank):
    return (symbol & 0xFF) | (bank << 8)


def pack_re(re_):
    return (re_[0] & 0xFFFF) | ((re_[1] & 0xFFFF) << 16)


def unpack_re(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def bank_fields(bank):
    return {
        "mode": bank.mode,
        "comb": 1 if bank.comb == 4 else 0,
        "offset": bank.offset,
        "n_re": bank.n_re,
        "ue_count": bank.ue_count,
        "window": bank.window,
        "shift": bank.shift,
        "timeout": bank.timeout,
    }


def bank_writes(b, bank, reference=None, bseq_count=None):
    """Register writes that turn the reference bank (reset values when None) into this one."""
    writes = []
    old = reference
    scalar = [
        (reg_mode(b), bank.mode, None if old is None else old.mode),
        (reg_comb(b), (1 if bank.comb == 4 else 0) | (bank.offset << 4),
         None if old is None else (1 if old.comb == 4 else 0) | (old.offset << 4)),
        (reg_re_count(b), bank.n_re, None if old is None else old.n_re),
        (reg_ue_count(b), bank.ue_count, None if old is None else old.ue_count),
        (reg_window(b), bank.window, None if old is None else old.window),
        (reg_energy_shift(b), bank.shift, None if old is None else old.shift),
        (reg_timeout(b), bank.timeout, None if old is None else old.timeout),
    ]
    for address, value, previous in scalar:
        if value != previous:
            writes.append((address, value))
    for u in range(UE_MAX):
        if old is None or bank.ncs[u] != old.ncs[u]:
            if old is not None or bank.ncs[u] != 0:
                writes.append((reg_ncs(b, u), bank.ncs[u]))
        if old is None or bank.threshold[u] != old.threshold[u]:
            if old is not None or bank.threshold[u] != ENERGY_MAX:
                writes.append((reg_threshold(b, u), bank.threshold[u]))
    count = bank.n_re if bseq_count is None else bseq_count
    for i in range(count):
        if old is None or bank.bseq[i] != old.bseq[i]:
            writes.append((reg_bseq(b, i), pack_re(bank.bseq[i])))
    return writes


def bank_reads(b, bank):
    """Expected read values of MODE to THRESHOLD."""
    reads = [
        (reg_mode(b), bank.mode),
        (reg_comb(b), (1 if bank.comb == 4 else 0) | (bank.offset << 4)),
        (reg_re_count(b), bank.n_re),
        (reg_ue_count(b), bank.ue_count),
        (reg_window(b), bank.window),
        (reg_energy_shift(b), bank.shift),
        (reg_timeout(b), bank.timeout),
    ]
    reads += [(reg_ncs(b, u), bank.ncs[u]) for u in range(UE_MAX)]
    reads += [(reg_threshold(b, u), bank.threshold[u]) for u in range(UE_MAX)]
    return reads


# sections and symbols

class Section:
    def __init__(self, symbol, tag, res_in, junk=0):
        self.symbol = symbol & 0xFF
        self.tag = tag & 0xFFFFFFFF
        self.res_in = list(res_in)
        self.junk = junk

    def header(self):
        return self.symbol | (self.tag << 8) | ((self.junk & ((1 << 88) - 1)) << 40)

    def beats(self):
        """(tdata, tlast) of every ingress beat, header first."""
        res = self.res_in + [(0, 0)] * (-len(self.res_in) % 4)
        words = []
        for w in range(len(res) // 4):
            data = 0
            for k in range(4):
                data |= pack_re(res[4 * w + k]) << (32 * k)
            words.append(data)
        if not words:
            return [(self.header(), 1)]
        out = [(self.header(), 0)]
        out += [(data, 1 if w == len(words) - 1 else 0) for w, data in enumerate(words)]
        return out


def header_beat(symbol, kind, missing, bank, bank_index, tag, detected_mask):
    return ((symbol & 0xFF)
            | (kind << 8)
            | (missing << 12)
            | (bank.n_re << 16)
            | ((1 if bank.comb == 4 else 0) << 26)
            | ((bank.offset & 3) << 27)
            | (bank_index << 29)
            | ((tag & 0xFFFFFFFF) << 32)
            | (detected_mask << 64))


def abort_beat():
    return KIND_ABORT << 8


def section_beats(header, res):
    beats = [(header, 1, 1 if not res else 0)]
    words = len(res) // 4
    for w in range(words):
        data = 0
        for k in range(4):
            data |= pack_re(res[4 * w + k]) << (32 * k)
        beats.append((data, 0, 1 if w == words - 1 else 0))
    return beats


class SymbolResult:
    pass


def run_symbol(symbol, bank, bank_index, sections, lane_count):
    """sections[r] is a Section or None for an RU that takes part as zeros."""
    result = SymbolResult()
    result.symbol = symbol & 0xFF
    result.bank = bank_index
    n_re = bank.n_re
    ue_count = bank.ue_count
    slices = []
    result.short = [False] * RU_COUNT
    result.long = [False] * RU_COUNT
    for r, section in enumerate(sections):
        if section is None:
            slices.append(None)
            continue
        slice_res, short, long = decimate(section.res_in, bank.comb, bank.offset, n_re)
        result.short[r] = short
        result.long[r] = long
        slices.append(slice_res)
    result.slices = slices
    result.missing = sum(1 << r for r in range(RU_COUNT) if sections[r] is None)
    delivered = [s for s in sections if s is not None]
    result.tag = delivered[0].tag if delivered else 0

    ncs_list = bank.ncs[:ue_count]
    energies = []
    for slice_res in slices:
        if slice_res is None:
            energies.append([0] * ue_count)
        else:
            energies.append(ru_energies(slice_res, bank.bseq, ncs_list, bank.comb,
                                        bank.window, bank.shift))
    result.energies = energies
    sums, serving, detected = energy_sum(energies, bank.threshold[:ue_count])
    result.sums = sums
    result.serving = serving
    result.detected = detected
    result.ranks = rank(sums)
    result.kinds = select_sections(bank.mode, serving, detected, result.ranks)
    result.detected_mask = sum(1 << u for u in range(ue_count) if detected[u])

    combined = combine(slices)
    zeros = [(0, 0)] * n_re
    beats = []
    for kind in result.kinds:
        header = header_beat(symbol, kind, result.missing, bank, bank_index, result.tag,
                             result.detected_mask)
        if kind == KIND_COMBINED:
            res = combined
        else:
            res = slices[kind - 1] if slices[kind - 1] is not None else zeros
        beats += section_beats(header, res)
    result.beats = beats
    result.rank_words = [rank_word(symbol, u, serving[u], detected[u]) for u in result.ranks]
    result.rank_words += [0] * (UE_MAX - ue_count)
    result.cycles = symbol_cycles(n_re, ue_count, lane_count)
    return result


def rank_word(symbol, ue, serving, detected):
    return (ue & 0x3F) | ((serving & 3) << 8) | ((1 if detected else 0) << 16) | ((symbol & 0xFF) << 24)
