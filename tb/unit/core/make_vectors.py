#!/usr/bin/env python3
"""Stimulus and expected results for the cluster core testbench.

Writes one block per image: the registers, the 30 stored rows and the model's
result. Images come from the variant E case files and from random images drawn
here; every expected result is the reference model's.
"""

import argparse
import json
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from l1calo import cluster  # noqa: E402
from l1calo.image import ETA_ROWS, PHI_COLUMNS, Image  # noqa: E402

VARIANT = "E"


def store_entry(image, e, p):
    return (image.sat[e][p] << 17) | (image.dead[e][p] << 16) | (image.time[e][p] << 13) | image.energy[e][p]


def block(name, image, regs):
    result = cluster.image_result(image, VARIANT, regs)
    lines = [f"image {name}",
             f"regs {regs.seed_threshold} {regs.time_window} {regs.strip_limit} {regs.pair_threshold}"]
    for e in range(ETA_ROWS):
        lines.append("row " + " ".join(f"{store_entry(image, e, p):05x}" for p in range(PHI_COLUMNS)))
    lines.append(f"expect {result.count} {result.found} {result.pair_count} "
                 + " ".join(f"{r:016x}" for r in result.records))
    return "\n".join(lines) + "\n"


def case_blocks(directory, names):
    blocks = []
    for path in sorted(pathlib.Path(directory).glob("*.json")):
        case = json.loads(path.read_text())
        if case["variant"] != VARIANT or (names and case["name"] not in names):
            continue
        image = Image.from_list(case["image"])
        regs = cluster.Registers(**case["registers"])
        text = block(case["name"], image, regs)
        expected = case["expected"]
        check = cluster.image_result(image, VARIANT, regs)
        if ([f"{r:016x}" for r in check.records] != expected["records"]
                or check.count != expected["count"] or check.found != expected["found"]):
            raise SystemExit(f"make_vectors: case {case['name']} disagrees with the model")
        blocks.append(text)
    return blocks


# random images

def add(image, e, p, energy, time, dead=0, sat=0):
    if 0 <= e < ETA_ROWS:
        p %= PHI_COLUMNS
        value = min(8191, image.energy[e][p] + energy)
        image.set(e, p, value, time, dead or image.dead[e][p], sat or image.sat[e][p])


def showers(rng, image):
    centre_time = rng.randint(0, 7)
    for _ in range(rng.randint(1, 12)):
        e, p = rng.randint(0, ETA_ROWS - 1), rng.randint(0, PHI_COLUMNS - 1)
        peak = rng.randint(100, 8191)
        for de in (-1, 0, 1):
            for dp in (-1, 0, 1):
                share = peak if de == dp == 0 else peak * rng.randint(2, 30) // 100
                add(image, e + de, p + dp, share, min(7, max(0, centre_time + rng.randint(-1, 1))))
        # bremsstrahlung: falling strips on one side
        side = rng.choice((-1, 1))
        level = peak // 3
        for k in range(2, rng.randint(2, 7)):
            level = level * rng.randint(40, 110) // 100
            for de in (-1, 0, 1):
                add(image, e + de, p + side * k, level // rng.randint(1, 3), centre_time)


def noise(rng, image, top):
    for e in range(ETA_ROWS):
        for p in range(PHI_COLUMNS):
            if rng.random() < 0.6:
                add(image, e, p, rng.randint(0, top), rng.randint(0, 7))


def plateaus(rng, image):
    levels = [0, 50, 50, 100, 100, 100, 200]
    for e in range(ETA_ROWS):
        for p in range(PHI_COLUMNS):
            add(image, e, p, rng.choice(levels), rng.choice((0, 0, 0, 1)))


def peaks(rng, image):
    for e in range(ETA_ROWS):
        for p in range(PHI_COLUMNS):
            if e % 2 == 0 and p % 2 == rng.randint(0, 1):
                add(image, e, p, rng.randint(1, 8191), rng.randint(0, 7))
            elif rng.random() < 0.3:
                add(image, e, p, rng.randint(0, 300), rng.randint(0, 7))


def flags(rng, image):
    for _ in range(rng.randint(0, 40)):
        e, p = rng.randint(0, ETA_ROWS - 1), rng.randint(0, PHI_COLUMNS - 1)
        if rng.random() < 0.5:
            image.set(e, p, 0, 0, 1, 0)
        else:
            image.set(e, p, rng.choice((8191, rng.randint(0, 8191))), image.time[e][p], 0, 1)


def random_image(rng):
    image = Image()
    style = rng.randint(0, 5)
    if style == 0:
        showers(rng, image)
    elif style == 1:
        showers(rng, image)
        noise(rng, image, 30)
    elif style == 2:
        noise(rng, image, rng.choice((3, 20, 8191)))
    elif style == 3:
        plateaus(rng, image)
    elif style == 4:
        peaks(rng, image)
    else:
        showers(rng, image)
        peaks(rng, image)
    if rng.random() < 0.3:
        flags(rng, image)
    regs = cluster.Registers(
        seed_threshold=rng.choice((0, 1, 5, 30, 100, 200, 1000, rng.randint(0, 8191))),
        time_window=rng.choice((0, 1, 1, 2, 7, rng.randint(0, 7))),
        strip_limit=rng.choice((0, 2, 4, 4, 4, 7, rng.randint(0, 7))),
        pair_threshold=rng.randint(0, 65535))
    return image, regs


def saturating(rng):
    """Clusters around the 16-bit limit of the output energy, many of them in the columns of one
    sort list: a seed of 8191 whose eight neighbours make Ec exactly 65535, just below it, or
    above it, so that saturated clusters tie with each other and with an exact 65535."""
    image = Image()
    first = 8 * rng.randint(0, 4)
    time = rng.randint(0, 7)
    for e in range(rng.randint(0, 2), ETA_ROWS, 3):
        for p in range(first + rng.randint(0, 1), first + 8, rng.choice((2, 4, 4))):
            if rng.random() < 0.2:
                continue
            neighbour = rng.choice((7168, 7168, 7168, 7167, 7169, 7100, 8190))
            image.set(e, p % PHI_COLUMNS, 8191, time, 0, 0)
            for de in (-1, 0, 1):
                for dp in (-1, 0, 1):
                    if (de or dp) and 0 <= e + de < ETA_ROWS and image.energy[e + de][(p + dp) % PHI_COLUMNS] == 0:
                        image.set(e + de, (p + dp) % PHI_COLUMNS, neighbour, time, 0, 0)
    regs = cluster.Registers(seed_threshold=1000, time_window=1, strip_limit=rng.choice((0, 0, 4)),
                             pair_threshold=65535)
    return image, regs


def last_row(rng):
    """A seed of row 29 in every other column, so that every sort list gets four clusters at the
    last row, the highest in the fourth column pair of each list, which the list takes last, and
    weaker clusters in the earlier rows that fill the lists first."""
    image = Image()
    time = rng.randint(0, 7)
    for _ in range(rng.randint(0, 30)):
        e, p = rng.randint(0, 25), rng.randint(0, PHI_COLUMNS - 1)
        add(image, e, p, rng.randint(200, 900), time)
    parity = rng.randint(0, 1)
    for pair in range(PHI_COLUMNS // 2):
        if rng.random() < 0.1:
            continue
        p = 2 * pair + parity
        seed = rng.randint(7000, 8191) if pair % 4 == 3 or pair == PHI_COLUMNS // 2 - 1 else rng.randint(1000, 6999)
        image.set(29, p, seed, time, 0, 0)
        for dp in (-1, 1):
            add(image, 29, p + dp, rng.randint(0, 300), time)
        for dp in (-1, 0, 1):
            add(image, 28, p + dp, rng.randint(0, 300), time)
    regs = cluster.Registers(seed_threshold=rng.choice((100, 1000)), time_window=1, strip_limit=rng.choice((0, 4)),
                             pair_threshold=65535)
    return image, regs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--names", nargs="*", default=[], help="only these cases")
    parser.add_argument("--random", type=int, default=0, help="number of random images")
    parser.add_argument("--saturating", type=int, default=0, help="number of images near the energy limit")
    parser.add_argument("--last-row", type=int, default=0, help="number of images with seeds in row 29")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = case_blocks(args.cases, set(args.names))
    rng = random.Random(args.seed)
    for n in range(args.random):
        image, regs = random_image(rng)
        blocks.append(block(f"random_{args.seed}_{n}", image, regs))
    rng = random.Random(f"saturating {args.seed}")
    for n in range(args.saturating):
        image, regs = saturating(rng)
        blocks.append(block(f"saturating_{args.seed}_{n}", image, regs))
    rng = random.Random(f"last row {args.seed}")
    for n in range(args.last_row):
        image, regs = last_row(rng)
        blocks.append(block(f"last_row_{args.seed}_{n}", image, regs))
    if not blocks:
        raise SystemExit("make_vectors: no images")
    pathlib.Path(args.out).write_text("".join(blocks))
    print(f"make_vectors: {len(blocks)} images to {args.out}")


if __name__ == "__main__":
    main()
