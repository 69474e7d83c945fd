#!/usr/bin/env python3
"""Divider vectors: energy, numerators, seed crystal and the model's positions.

Covers every bit length of the cluster energy, the numerator bounds of a real
window (|eta| <= Ec and 11 * 8191, |phi| <= 5 Ec and 45 * 8191) and random values.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from l1calo import cluster  # noqa: E402

ENERGY_MAX = 33 * 8191
ETA_MAX = 11 * 8191
PHI_MAX = 45 * 8191


def line(ec, eta, phi, row, column):
    eta_pos = 16 * row + cluster.divide(eta, ec)
    phi_pos = (16 * column + cluster.divide(phi, ec)) % 576
    if not 0 <= eta_pos <= 464:
        return None
    return f"{ec} {eta} {phi} {row} {column} {eta_pos} {phi_pos}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    energies = [1, 2, 3, 511, 512, 513, 1023, 1024, 1025, ENERGY_MAX, ENERGY_MAX - 1, 2 ** 18, 2 ** 18 - 1]
    energies += [2 ** n + d for n in range(19) for d in (-1, 0, 1) if 1 <= 2 ** n + d <= ENERGY_MAX]
    lines = []
    while len(lines) < args.count:
        ec = energies[len(lines)] if len(lines) < len(energies) else rng.choice(
            (rng.randint(1, 600), rng.randint(1, ENERGY_MAX), 2 ** rng.randint(0, 18)))
        eta_bound = min(ec, ETA_MAX)
        phi_bound = min(5 * ec, PHI_MAX)
        eta = rng.choice((eta_bound, -eta_bound, 0, rng.randint(-eta_bound, eta_bound)))
        phi = rng.choice((phi_bound, -phi_bound, 0, rng.randint(-phi_bound, phi_bound)))
        row = 0 if eta > 0 and rng.random() < 0.1 else 29 if eta < 0 and rng.random() < 0.1 else rng.randint(1, 28)
        text = line(ec, eta, phi, row, rng.randint(0, 35))
        if text:
            lines.append(text)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"make_divisions: {len(lines)} divisions to {args.out}")


if __name__ == "__main__":
    main()
