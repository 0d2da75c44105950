#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import numpy as np

import timpani_model as tm

TOLERANCE = 0.01            # bits per subband
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def covariance(entries):
    matrix = np.zeros((tm.PORTS, tm.PORTS), dtype=complex)
    for (row, col), (re, im) in zip(tm.ENTRY_POSITIONS, entries):
        if row == col:
            matrix[row, row] = re
        else:
            matrix[row, col] = complex(re, im)
            matrix[col, row] = complex(re, -im)
    return matrix


def precoders(beam, polarization_sign, cophases):
    """Unnormalized precoder columns, shape (64, len(cophases), 32)."""
    steer = np.exp(2j * np.pi * beam * np.arange(4) / 16)
    columns = np.zeros((tm.NUM_HYPOTHESES, len(cophases), tm.PORTS), dtype=complex)
    for h in range(tm.NUM_HYPOTHESES):
        phases = tm.panel_phases(h)
        for index, n in enumerate(cophases):
            phi = polarization_sign * 1j ** n
            for g in range(tm.PANELS):
                panel = 1j ** phases[g]
                columns[h, index, 8 * g:8 * g + 4] = panel * steer
                columns[h, index, 8 * g + 4:8 * g + 8] = panel * phi * steer
    return columns


def forms(matrices, left, right):
    """left^H R right for every subband and column pair, shape (S, 64, n)."""
    return np.einsum("hna,sab,hnb->shn", left.conj(), matrices, right)


def pass_metrics(matrices, rank, beam, q, noise_var):
    """Float wideband metric in bits of the 64 hypotheses, the co-phase taken per subband by max."""
    if rank == 1:
        n1 = 32.0 * noise_var
        columns = precoders(beam, 1, range(4))
        power = forms(matrices, columns, columns).real
        per_subband = np.log2(np.maximum(n1 + power, 1.0)) - np.log2(n1)
    else:
        n2 = 64.0 * noise_var
        first = precoders(beam, 1, range(2))
        second = precoders((beam + 4 * q) % 16, -1, range(2))
        a = forms(matrices, first, first).real
        d = forms(matrices, second, second).real
        b = forms(matrices, first, second)
        det = (n2 + a) * (n2 + d) - np.abs(b) ** 2
        per_subband = np.log2(np.maximum(det, 1.0)) - 2 * np.log2(n2)
    return per_subband.max(axis=2).sum(axis=0)


def check_request(config, datas, report):
    """Gap per subband between the float maximum and the float metric of the reported hypothesis."""
    subbands = tm.subbands_from_beats(datas)
    matrices = np.array([covariance(entries) for entries in subbands])
    trace, lags = tm.beam_sums(subbands)
    kept = tm.kept_beams(tm.beam_powers(trace, lags), config.beam_subset)
    passes = tm.search_passes(kept, config.beam_subset, config.rank_restrict)
    fields = tm.decode_report(*report)

    best = -np.inf
    winner = None
    for rank, beam, q in passes:
        metrics = pass_metrics(matrices, rank, beam, q, config.noise_var)
        best = max(best, metrics.max())
        if (rank, beam, q) == (fields["rank"], fields["beam"], fields["q"]):
            winner = metrics[fields["h"]]
    if winner is None:
        raise AssertionError(f"reported pass {fields} is not in the search")
    count = len(subbands)
    return {"subbands": count,
            "gap": (best - winner) / count,
            "error": abs(fields["metric"] / 4096 - winner) / count}


def check_case(directory):
    requests, beats, reports = tm.read_case(directory)
    rows = []
    for number, ((config, _), datas, report) in enumerate(zip(requests, tm.split_requests(beats), reports)):
        if not (report[1] >> 18) & 1:
            continue
        row = check_request(config, datas, report)
        row["case"] = os.path.basename(directory.rstrip("/"))
        row["request"] = number
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Float check of the committed vectors.")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    folders = args.cases or sorted(glob.glob(os.path.join(REPO, "tests", "cases", "*")))
    if not folders:
        print("no case folders found")
        return 1

    worst_gap = 0.0
    worst_error = 0.0
    print(f"{'case':10s} {'req':>3s} {'S':>3s} {'gap/S':>10s} {'|fix-flt|/S':>12s}")
    for folder in folders:
        for row in check_case(folder):
            worst_gap = max(worst_gap, row["gap"])
            worst_error = max(worst_error, row["error"])
            print(f"{row['case']:10s} {row['request']:3d} {row['subbands']:3d} "
                  f"{row['gap']:10.6f} {row['error']:12.6f}")
    print(f"worst gap {worst_gap:.6f} bit per subband, tolerance {TOLERANCE}")
    print(f"worst fixed-point error {worst_error:.6f} bit per subband")
    return 0 if worst_gap <= TOLERANCE else 1


if __name__ == "__main__":
    sys.exit(main())
