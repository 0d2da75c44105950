#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from operator import mul

# CONSTANTS

COS = (16384, 15137, 11585, 6270, 0, -6270, -11585, -15137,
       -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137)
SIN = (0, 6270, 11585, 15137, 16384, 15137, 11585, 6270,
       0, -6270, -11585, -15137, -16384, -15137, -11585, -6270)
LOG2_TABLE = (0, 358, 696, 1016, 1319, 1607, 1882, 2145, 2396,
              2637, 2869, 3092, 3307, 3514, 3715, 3908, 4096)

PORTS = 32
BLOCKS = 8
PANELS = 4
ENTRIES_PER_SUBBAND = 528
ENTRIES_PER_BEAT = 4
BEATS_PER_SUBBAND = 132
MAX_SUBBANDS = 18
NUM_BEAMS = 16
NUM_KEPT = 4
NUM_HYPOTHESES = 64
PANEL_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

CODE_OK = 0
CODE_MISMATCH = 1
CODE_COUNT = 2
CODE_NOISE = 3
CODE_NONE = 4

# WIDTHS

ROT_W = 18
TRACE_W = 26
LAG_W = 25
POWER_W = 44
GRAM_W = 22
FORM_W = 26
PAIR_W = 27
DET_W = 54
LOG2_W = 18
METRIC_W = 19
WIDEBAND_W = 28
NOISE_W = 16

# GRAM REGISTER LAYOUT
HD_BASE = 0
HU_BASE = 4
X_BASE = 16
HD2_BASE = 48
HU2_BASE = 52
X2_BASE = 64
D_BASE = 96
C01_BASE = 128
C10_BASE = 160
GRAM_TERMS = 192

RANK1_NOISE_OFFSET = 5 * 4096       # log2(32) in LOG2 units
RANK2_NOISE_OFFSET = 12 * 4096      # log2(64 * 64)


class WidthError(ArithmeticError):
    pass


def fit(value, width, name, signed=True):
    if signed:
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
    else:
        low = 0
        high = (1 << width) - 1
    if value < low or value > high:
        kind = "signed" if signed else "unsigned"
        raise WidthError(f"{name} = {value} does not fit {width} bits {kind}")
    return value


def fit_complex(value, width, name):
    fit(value[0], width, name + ".re")
    fit(value[1], width, name + ".im")
    return value


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ARITHMETIC PRIMITIVES

def rot(x, m):
    """x * w^m with the 14-bit twiddles, rounded by +8192 and a floor shift."""
    re, im = x
    c = COS[m]
    s = SIN[m]
    yr = (re * c - im * s + 8192) >> 14
    yi = (re * s + im * c + 8192) >> 14
    fit(yr, ROT_W, "rot.re")
    fit(yi, ROT_W, "rot.im")
    return (yr, yi)


def quarter_turn(x, k):
    re, im = x
    k &= 3
    if k == 0:
        return (re, im)
    if k == 1:
        return (-im, re)
    if k == 2:
        return (-re, -im)
    return (im, -re)


def log2_fixed(x):
    """LOG2 of the numeric formats, in units of 1/4096."""
    if x < 1 or x >= 1 << DET_W:
        raise WidthError(f"LOG2 argument {x} outside 1 to 2^{DET_W} - 1")
    e = x.bit_length() - 1
    f = ((x - (1 << e)) << 10) >> e
    s = f >> 6
    r = f & 63
    step = ((LOG2_TABLE[s + 1] - LOG2_TABLE[s]) * r) >> 6
    return fit(4096 * e + LOG2_TABLE[s] + step, LOG2_W, "LOG2", signed=False)


# COVARIANCE LAYOUT

ENTRY_POSITIONS = tuple((row, col) for row in range(PORTS) for col in range(row, PORTS))
ENTRY_INDEX = {position: index for index, position in enumerate(ENTRY_POSITIONS)}


def port(panel, polarization, element):
    return 8 * panel + 4 * polarization + element


def unpack_beat(data):
    entries = []
    for e in range(ENTRIES_PER_BEAT):
        word = (data >> (32 * e)) & 0xFFFFFFFF
        entries.append((to_signed(word, 16), to_signed(word >> 16, 16)))
    return entries


def pack_beat(entries):
    data = 0
    for e, (re, im) in enumerate(entries):
        fit(re, 16, "entry.re")
        fit(im, 16, "entry.im")
        data |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * e)
    return data


def subbands_from_beats(datas):
    if len(datas) % BEATS_PER_SUBBAND:
        raise ValueError(f"{len(datas)} beats is not a whole number of subbands")
    subbands = []
    for start in range(0, len(datas), BEATS_PER_SUBBAND):
        entries = []
        for data in datas[start:start + BEATS_PER_SUBBAND]:
            entries.extend(unpack_beat(data))
        subbands.append(entries)
    return subbands


def beats_from_subbands(subbands):
    datas = []
    for entries in subbands:
        if len(entries) != ENTRIES_PER_SUBBAND:
            raise ValueError("a subband holds 528 entries")
        for start in range(0, ENTRIES_PER_SUBBAND, ENTRIES_PER_BEAT):
            datas.append(pack_beat(entries[start:start + ENTRIES_PER_BEAT]))
    return datas


# BEAM PASS

def beam_sums(subbands):
    trace = 0
    lags = [[0, 0], [0, 0], [0, 0]]
    for entries in subbands:
        for block in range(BLOCKS):
            base = 4 * block
            for a in range(4):
                trace += entries[ENTRY_INDEX[base + a, base + a]][0]
                for d in range(1, 4 - a):
                    re, im = entries[ENTRY_INDEX[base + a, base + a + d]]
                    lags[d - 1][0] += re
                    lags[d - 1][1] += im
        fit(trace, TRACE_W, "T")
        for d in range(3):
            fit(lags[d][0], LAG_W, f"S{d + 1}.re")
            fit(lags[d][1], LAG_W, f"S{d + 1}.im")
    return trace, [tuple(lag) for lag in lags]


def beam_powers(trace, lags):
    powers = []
    for beam in range(NUM_BEAMS):
        total = 16384 * trace
        for d in range(1, 4):
            m = (beam * d) % 16
            re, im = lags[d - 1]
            total += 2 * (re * COS[m] - im * SIN[m])
        powers.append(fit(total, POWER_W, f"P({beam})"))
    return powers


def kept_beams(powers, beam_subset):
    allowed = [beam for beam in range(NUM_BEAMS) if (beam_subset >> beam) & 1]
    allowed.sort(key=lambda beam: (-powers[beam], beam))
    return allowed[:NUM_KEPT]


def search_passes(kept, beam_subset, rank_restrict):
    """(rank, beam, q) in search order."""
    passes = []
    for beam in kept:
        if rank_restrict & 1:
            passes.append((1, beam, 0))
        if rank_restrict & 2:
            for q in range(4):
                if (beam_subset >> ((beam + 4 * q) % 16)) & 1:
                    passes.append((2, beam, q))
    return passes


# GRAM TERMS

def rotated_matrix(entries, beam):
    """zh of every position for beam l: stored z, real diagonal, conjugated mirror."""
    zh = [[None] * PORTS for _ in range(PORTS)]
    for (row, col), (re, im) in zip(ENTRY_POSITIONS, entries):
        if row == col:
            zh[row][row] = (re, 0)
            continue
        z = rot((re, im), (beam * ((col & 3) - (row & 3))) % 16)
        zh[row][col] = z
        zh[col][row] = (z[0], -z[1])
    return zh


@dataclass
class BlockGrams:
    """G_ij(l,l), and for each q G_ij(l,l') and G_ij(l',l'), indexed [i][j]."""
    beam: int
    same: list
    cross: list
    offset: list


def block_grams(entries, beam):
    zh = rotated_matrix(entries, beam)
    same = [[None] * BLOCKS for _ in range(BLOCKS)]
    cross = [[[None] * BLOCKS for _ in range(BLOCKS)] for _ in range(4)]
    offset = [[[None] * BLOCKS for _ in range(BLOCKS)] for _ in range(4)]
    for i in range(BLOCKS):
        for j in range(BLOCKS):

            # column sums (by b) and lag sums (by b - a mod 4)
            column = [[0, 0] for _ in range(4)]
            lag = [[0, 0] for _ in range(4)]
            for a in range(4):
                row = zh[4 * i + a]
                for b in range(4):
                    re, im = row[4 * j + b]
                    column[b][0] += re
                    column[b][1] += im
                    lag[(b - a) & 3][0] += re
                    lag[(b - a) & 3][1] += im

            same[i][j] = (sum(c[0] for c in column), sum(c[1] for c in column))
            for q in range(4):
                cross_re = cross_im = 0
                offset_re = offset_im = 0
                for k in range(4):
                    re, im = quarter_turn(column[k], q * k)
                    cross_re += re
                    cross_im += im
                    re, im = quarter_turn(lag[k], q * k)
                    offset_re += re
                    offset_im += im
                cross[q][i][j] = (cross_re, cross_im)
                offset[q][i][j] = (offset_re, offset_im)
    return BlockGrams(beam, same, cross, offset)


def _add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def _sub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def _panel_terms(grams):
    """Hd, Hu and X of one Gram set."""
    hd = [_add(grams[2 * g][2 * g], grams[2 * g + 1][2 * g + 1])[0] for g in range(PANELS)]
    hu = [_add(grams[2 * g][2 * g2], grams[2 * g + 1][2 * g2 + 1]) for g, g2 in PANEL_PAIRS]
    x = [grams[2 * g][2 * g2 + 1] for g in range(PANELS) for g2 in range(PANELS)]
    return hd, hu, x


@dataclass
class PassTerms:
    Hd: list
    Hu: list
    X: list
    Hd2: list = None
    Hu2: list = None
    X2: list = None
    D: list = None
    C01: list = None
    C10: list = None
    flats: dict = field(default=None, repr=False, compare=False)

    def flat(self, name):
        """A term as one list of ints, (re, im) interleaved, kept for the 64 hypotheses."""
        if self.flats is None:
            self.flats = {}
        if name not in self.flats:
            if name == "H":
                self.flats[name] = list(self.Hd) + _flatten(self.Hu)
            elif name == "H2":
                self.flats[name] = list(self.Hd2) + _flatten(self.Hu2)
            else:
                self.flats[name] = _flatten(getattr(self, name))
        return self.flats[name]


def pass_terms(grams, rank, q=0):
    """Gram terms of one subband for a rank-1 pass or a rank-2 pass at offset q."""
    hd, hu, x = _panel_terms(grams.same)
    terms = PassTerms(hd, hu, x)
    if rank == 2:
        terms.Hd2, terms.Hu2, terms.X2 = _panel_terms(grams.offset[q])
        cross = grams.cross[q]
        terms.D = [_sub(cross[2 * g][2 * g2], cross[2 * g + 1][2 * g2 + 1])
                   for g in range(PANELS) for g2 in range(PANELS)]
        terms.C01 = [cross[2 * g][2 * g2 + 1] for g in range(PANELS) for g2 in range(PANELS)]
        terms.C10 = [cross[2 * g + 1][2 * g2] for g in range(PANELS) for g2 in range(PANELS)]
    for value in gram_vector(terms):
        fit(value, GRAM_W, "Gram term")
    return terms


def gram_vector(terms):
    """Gram register contents: 48 values for rank 1, 192 for rank 2."""
    vector = list(terms.Hd)
    for value in terms.Hu:
        vector.extend(value)
    for value in terms.X:
        vector.extend(value)
    if terms.Hd2 is None:
        return vector
    vector.extend(terms.Hd2)
    for name in ("Hu2", "X2", "D", "C01", "C10"):
        for value in getattr(terms, name):
            vector.extend(value)
    assert len(vector) == GRAM_TERMS
    return vector


# QUADRATIC FORMS

def panel_phases(h):
    return (0, h & 3, (h >> 2) & 3, (h >> 4) & 3)


def _form_coefficients():
    # j^k (re + j im) as coefficients on (re, im)
    real_part = ((1, 0), (0, -1), (-1, 0), (0, 1))
    imag_part = ((0, 1), (1, 0), (0, -1), (-1, 0))
    real_table = []
    imag_table = []
    hermitian_table = []
    for h in range(NUM_HYPOTHESES):
        p = panel_phases(h)
        real_row = []
        imag_row = []
        for g in range(PANELS):
            for g2 in range(PANELS):
                k = (p[g2] - p[g]) & 3
                real_row.extend(real_part[k])
                imag_row.extend(imag_part[k])
        hermitian_row = [1, 1, 1, 1]
        for g, g2 in PANEL_PAIRS:
            k = (p[g2] - p[g]) & 3
            hermitian_row.extend(2 * c for c in real_part[k])
        real_table.append(tuple(real_row))
        imag_table.append(tuple(imag_row))
        hermitian_table.append(tuple(hermitian_row))
    return tuple(real_table), tuple(imag_table), tuple(hermitian_table)


FORM_REAL, FORM_IMAG, FORM_HERMITIAN = _form_coefficients()


def _flatten(values):
    flat = []
    for value in values:
        flat.extend(value)
    return flat


def _quad_flat(flat, h, name):
    value = (sum(map(mul, FORM_REAL[h], flat)), sum(map(mul, FORM_IMAG[h], flat)))
    return fit_complex(value, FORM_W, name)


def _hermitian_flat(flat, h, name):
    return fit(sum(map(mul, FORM_HERMITIAN[h], flat)), FORM_W, name)


def quad_form(term, h, name="Q"):
    """Q(M) = sum over g, g' of j^(p_g' - p_g) M[g][g'], M given as 16 complex values [4g + g']."""
    return _quad_flat(_flatten(term), h, name)


def hermitian_form(hd, hu, h, name="A"):
    return _hermitian_flat(list(hd) + _flatten(hu), h, name)


# PER-SUBBAND METRICS

def rank1_steps(terms, h, noise_var):
    a_value = _hermitian_flat(terms.flat("H"), h, "A")
    x = _quad_flat(terms.flat("X"), h, "x")
    v = (x[0], -x[1], -x[0], x[1])
    n = v.index(max(v))
    qv = fit(a_value + 2 * v[n], PAIR_W, "qv")
    level = fit(32 * noise_var + qv, PAIR_W, "N1 + qv")
    log_value = log2_fixed(max(level, 1))
    metric = log_value - (log2_fixed(noise_var) + RANK1_NOISE_OFFSET)
    fit(metric, METRIC_W, "metric")
    return {"A": a_value, "x": x, "v": v, "n": n, "qv": qv,
            "N1+qv": level, "LOG2": log_value, "metric": metric}


def rank2_steps(terms, h, noise_var):
    a_value = _hermitian_flat(terms.flat("H"), h, "A")
    x = _quad_flat(terms.flat("X"), h, "x")
    a2_value = _hermitian_flat(terms.flat("H2"), h, "A2")
    x2 = _quad_flat(terms.flat("X2"), h, "x2")
    delta = _quad_flat(terms.flat("D"), h, "delta")
    g01 = _quad_flat(terms.flat("C01"), h, "g01")
    g10 = _quad_flat(terms.flat("C10"), h, "g10")
    n2 = 64 * noise_var
    steps = {"A": a_value, "x": x, "A2": a2_value, "x2": x2,
             "delta": delta, "g01": g01, "g10": g10}
    levels = []
    for n in (0, 1):
        a_n = fit(a_value + 2 * quarter_turn(x, n)[0], PAIR_W, f"a{n}")
        d_n = fit(a2_value - 2 * quarter_turn(x2, n)[0], PAIR_W, f"d{n}")
        b_n = _add(_sub(delta, quarter_turn(g01, n)), quarter_turn(g10, -n))
        fit_complex(b_n, PAIR_W, f"b{n}")
        left = fit(n2 + a_n, PAIR_W, f"N2 + a{n}")
        right = fit(n2 + d_n, PAIR_W, f"N2 + d{n}")
        det = fit(left * right - b_n[0] * b_n[0] - b_n[1] * b_n[1], DET_W, f"det{n}")
        level = log2_fixed(max(det, 1))
        levels.append(level)
        steps.update({f"a{n}": a_n, f"d{n}": d_n, f"b{n}": b_n, f"det{n}": det, f"LOG2_{n}": level})
    n = 1 if levels[1] > levels[0] else 0
    metric = levels[n] - (2 * log2_fixed(noise_var) + RANK2_NOISE_OFFSET)
    fit(metric, METRIC_W, "metric")
    steps.update({"n": n, "LOG2": levels[n], "metric": metric})
    return steps


def subband_metric(terms, rank, h, noise_var):
    steps = rank1_steps(terms, h, noise_var) if rank == 1 else rank2_steps(terms, h, noise_var)
    return steps["metric"], steps["n"]


# ACCUMULATION AND SELECTION

def accumulator_word(metric, cophase):
    fit(metric, WIDEBAND_W, "wideband metric")
    return (metric & ((1 << WIDEBAND_W) - 1)) | (cophase << WIDEBAND_W)


@dataclass
class Candidate:
    order: int
    rank: int
    beam: int
    q: int
    h: int
    metric: int
    cophase: int

    @property
    def word(self):
        return accumulator_word(self.metric, self.cophase)


@dataclass
class SearchResult:
    trace: int
    lags: list
    powers: list
    kept: list
    passes: list
    best: Candidate = None
    candidates: list = field(default_factory=list)


def pass_accumulators(subbands, grams_by_subband, rank, q, noise_var):
    """Wideband metric and co-phase word of the 64 hypotheses of one pass."""
    metrics = [0] * NUM_HYPOTHESES
    cophases = [0] * NUM_HYPOTHESES
    for s in range(len(subbands)):
        terms = pass_terms(grams_by_subband[s], rank, q)
        for h in range(NUM_HYPOTHESES):
            metric, n = subband_metric(terms, rank, h, noise_var)
            metrics[h] = fit(metrics[h] + metric, WIDEBAND_W, "wideband metric")
            cophases[h] |= n << (2 * s)
    return metrics, cophases


def search(subbands, config, keep_candidates=False):
    trace, lags = beam_sums(subbands)
    powers = beam_powers(trace, lags)
    kept = kept_beams(powers, config.beam_subset)
    passes = search_passes(kept, config.beam_subset, config.rank_restrict)
    result = SearchResult(trace, lags, powers, kept, passes)

    grams = {}
    order = 0
    for rank, beam, q in passes:
        if beam not in grams:
            grams[beam] = [block_grams(entries, beam) for entries in subbands]
        metrics, cophases = pass_accumulators(subbands, grams[beam], rank, q, config.noise_var)
        for h in range(NUM_HYPOTHESES):
            candidate = Candidate(order, rank, beam, q, h, metrics[h], cophases[h])
            order += 1
            if keep_candidates:
                result.candidates.append(candidate)

            # strictly greater, so the first in search order keeps a tie
            if result.best is None or candidate.metric > result.best.metric:
                result.best = candidate
    return result


# REQUESTS AND REPORTS

@dataclass
class Config:
    num_subbands: int = 18
    beam_subset: int = 0xFFFF
    rank_restrict: int = 3
    noise_var: int = 0x0100

    def word(self, num_beats):
        return ((self.num_subbands & 0x1F)
                | (self.beam_subset & 0xFFFF) << 8
                | (self.rank_restrict & 0x3) << 24
                | (self.noise_var & 0xFFFF) << 32
                | (num_beats & 0xFFFF) << 48)

    @classmethod
    def from_word(cls, word):
        config = cls(word & 0x1F, (word >> 8) & 0xFFFF, (word >> 24) & 0x3, (word >> 32) & 0xFFFF)
        return config, (word >> 48) & 0xFFFF


def request_code(config, num_beats):
    """Codes 2, 3 and 1, in that order; code 4 needs the beam pass."""
    if config.num_subbands < 1 or config.num_subbands > MAX_SUBBANDS:
        return CODE_COUNT
    if config.noise_var == 0:
        return CODE_NOISE
    if num_beats != BEATS_PER_SUBBAND * config.num_subbands:
        return CODE_MISMATCH
    return CODE_OK


def report_words(config, request_number, code, best=None):
    word1 = ((config.num_subbands & 0x1F) << 13
             | (code & 0x7) << 19
             | (request_number & 0xFFFF) << 32)
    if code != CODE_OK:
        return 0, word1
    p = panel_phases(best.h)
    word1 |= ((best.rank - 1)
              | best.beam << 1
              | best.q << 5
              | p[1] << 7
              | p[2] << 9
              | p[3] << 11
              | 1 << 18)
    return best.word, word1


def run_request(config, datas, request_number=0, result_out=None):
    """Report words of one request, given the cov_data of its beats up to cov_last."""
    fit(config.noise_var, NOISE_W, "NOISE_VAR", signed=False)
    code = request_code(config, len(datas))
    if code != CODE_OK:
        return report_words(config, request_number, code)
    subbands = subbands_from_beats(datas)
    result = search(subbands, config)
    if result_out is not None:
        result_out.append(result)
    if result.best is None:
        return report_words(config, request_number, CODE_NONE)
    return report_words(config, request_number, CODE_OK, result.best)


def split_requests(beats):
    """Cut a beat stream of (cov_last, cov_data) into requests ending at cov_last."""
    requests = []
    current = []
    for last, data in beats:
        current.append(data)
        if last:
            requests.append(current)
            current = []
    if current:
        raise ValueError(f"{len(current)} beats after the last cov_last")
    return requests


def run_stream(configs, beats, first_request=0):
    """Reports of a stream, one configuration per request."""
    requests = split_requests(beats)
    if len(requests) != len(configs):
        raise ValueError(f"{len(requests)} requests in the stream, {len(configs)} configurations")
    return [run_request(config, datas, first_request + number)
            for number, (config, datas) in enumerate(zip(configs, requests))]


# CASE FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(directory):
    words = read_hex(f"{directory}/requests.hex")
    count = words[0]
    requests = [Config.from_word(word) for word in words[1:1 + count]]
    beats = [(value >> 128 & 1, value & ((1 << 128) - 1)) for value in read_hex(f"{directory}/beats.hex")]
    reports = read_hex(f"{directory}/reports.hex")
    return requests, beats, [(reports[2 * n], reports[2 * n + 1]) for n in range(count)]


def decode_report(word0, word1):
    metric = to_signed(word0, WIDEBAND_W)
    return {"rank": (word1 & 1) + 1, "beam": (word1 >> 1) & 15, "q": (word1 >> 5) & 3,
            "h": (word1 >> 7) & 63, "subbands": (word1 >> 13) & 31, "valid": (word1 >> 18) & 1,
            "code": (word1 >> 19) & 7, "request": (word1 >> 32) & 0xFFFF,
            "metric": metric, "cophase": word0 >> WIDEBAND_W}


# DEBUG DUMP

def dump_request(directory, number, rank=None, beam=None, q=0, subband=0, h=0, out=sys.stdout):
    requests, beats, _ = read_case(directory)
    config, _ = requests[number]
    datas = split_requests(beats)[number]
    code = request_code(config, len(datas))
    print(f"request {number}: {config} beats {len(datas)} code {code}", file=out)
    if code != CODE_OK:
        return
    subbands = subbands_from_beats(datas)
    result = search(subbands, config)
    print(f"T {result.trace}  S {result.lags}", file=out)
    for index, power in enumerate(result.powers):
        print(f"P({index:2d}) {power}", file=out)
    print(f"kept {result.kept}  passes {result.passes}", file=out)
    if result.best is not None:
        best = result.best
        print(f"best rank {best.rank} beam {best.beam} q {best.q} h {best.h} "
              f"metric {best.metric} word0 {best.word:016x}", file=out)
    if rank is None:
        return
    if beam is None:
        beam = result.kept[0]
    terms = pass_terms(block_grams(subbands[subband], beam), rank, q)
    print(f"subband {subband} rank {rank} beam {beam} q {q}", file=out)
    for name in ("Hd", "Hu", "X", "Hd2", "Hu2", "X2", "D", "C01", "C10"):
        value = getattr(terms, name)
        if value is not None:
            print(f"{name:4s} {value}", file=out)
    steps = rank1_steps(terms, h, config.noise_var) if rank == 1 else rank2_steps(terms, h, config.noise_var)
    print(f"h {h} p {panel_phases(h)}", file=out)
    for key, value in steps.items():
        print(f"  {key:8s} {value}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Dump the search steps of one request of a case.")
    parser.add_argument("case", help="case folder holding requests.hex, beats.hex and reports.hex")
    parser.add_argument("--request", type=int, default=0)
    parser.add_argument("--rank", type=int, choices=(1, 2))
    parser.add_argument("--beam", type=int)
    parser.add_argument("--q", type=int, default=0)
    parser.add_argument("--subband", type=int, default=0)
    parser.add_argument("--hypothesis", type=int, default=0)
    args = parser.parse_args()
    dump_request(args.case, args.request, args.rank, args.beam, args.q, args.subband, args.hypothesis)


if __name__ == "__main__":
    main()
