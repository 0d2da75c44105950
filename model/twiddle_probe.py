#!/usr/bin/env python3
"""Which one-digit changes to the beam pass's twiddle constants would change a report of the committed cases.

The beam pass multiplies by 16384, 15137, 11585 and 6270 as sums of signed powers of two
(CSD digits, doc/datapath.rst). For each digit this moves it one place up or down, flips its
sign or drops it, puts the changed constant into the model's beam powers alone, and runs every
request of every case in model/gen_vectors.py. A change is shown when some report differs
from the unchanged model's, since the bench compares every report bit for bit.

This runs the model, not the RTL: it tells which changes the vectors can show, on the
assumption that the RTL with a changed digit computes what the model with that constant does.
"""
import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors  # noqa: E402
import timpani_model as tm  # noqa: E402

# digits of each constant as (shift, negative), as the beam pass's digit table holds them
DIGITS = {
    16384: ((14, 0),),
    15137: ((14, 0), (10, 1), (8, 1), (5, 0), (0, 0)),
    11585: ((13, 0), (12, 0), (10, 1), (8, 0), (6, 0), (0, 0)),
    6270: ((12, 0), (11, 0), (7, 0), (1, 1)),
}


def value(digits):
    return sum(-(1 << shift) if negative else 1 << shift for shift, negative in digits)


def changes():
    for constant, digits in DIGITS.items():
        if value(digits) != constant:
            raise ValueError(f"digits of {constant} add up to {value(digits)}")
        for index, (shift, negative) in enumerate(digits):
            others = digits[:index] + digits[index + 1:]
            for kind, digit in (("up", (shift + 1, negative)), ("down", (shift - 1, negative)),
                                ("sign", (shift, 1 - negative)), ("drop", None)):
                if digit is not None and not 0 <= digit[0] <= 15:
                    continue
                yield constant, index, kind, value(others + ((digit,) if digit else ()))


REQUESTS = []


def load_requests():
    for name, build in gen_vectors.CASES.items():
        case = build()
        for index, (config, datas) in enumerate(zip(case.configs, case.request_beats)):
            REQUESTS.append((name, index, config, datas, tm.run_request(config, datas)))


def probe(change):
    constant, _, _, changed = change
    table = {constant: changed, -constant: -changed}
    cos = tuple(table.get(v, v) for v in tm.COS)
    sin = tuple(table.get(v, v) for v in tm.SIN)

    def powers(trace, lags):
        out = []
        for beam in range(tm.NUM_BEAMS):
            total = 16384 * trace          # the trace's weight is a shift, not a table digit
            for d in range(1, 4):
                m = (beam * d) % 16
                re, im = lags[d - 1]
                total += 2 * (re * cos[m] - im * sin[m])
            out.append(total)
        return out

    shown = []
    unchanged = tm.beam_powers
    tm.beam_powers = powers
    try:
        for name, index, config, datas, words in REQUESTS:
            try:
                changed_words = tm.run_request(config, datas)
            except ValueError:             # a width the model checks is exceeded
                changed_words = None
            if changed_words != words:
                shown.append(f"{name}[{index}]")
    finally:
        tm.beam_powers = unchanged
    return change, shown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-j", type=int, default=4, help="processes")
    args = parser.parse_args()
    load_requests()
    survive = 0
    total = 0
    with Pool(args.j) as pool:             # the workers are forked with the requests loaded
        for (constant, index, kind, changed), shown in pool.imap(probe, list(changes())):
            total += 1
            survive += not shown
            where = " ".join(shown[:4]) + (" ..." if len(shown) > 4 else "")
            print(f"{constant:5d} digit {index} {kind:4s} -> {changed:6d}  "
                  f"{'shown by ' + where if shown else 'no report changes'}", flush=True)
    print(f"{survive} of {total} one-digit changes change no report of any case")
    return 0


if __name__ == "__main__":
    sys.exit(main())
