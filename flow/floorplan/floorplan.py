#!/usr/bin/env python3
# the floorplan of both variants; imported by the nextpnr scripts and the checks, run alone it prints the regions
import sys

# LFE5U-85F grid as nextpnr numbers it: logic tiles in columns 2 to 124 and rows 2 to 93, except the
# rows of multipliers and block RAM, which span the whole width
LOGIC_COLUMNS = (2, 124)
LOGIC_ROWS = (2, 93)
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)
LUTS_PER_TILE = 8
EBR_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60,
               62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114,
               116, 118, 120)
MULTIPLIER_COLUMNS = (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54, 58,
                      59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106, 109,
                      110, 114, 115, 118, 119)

# core rectangle, inclusive
CORE = (14, 15, 112, 69)

# the top level's own logic (clock and reset controller) above the rectangle, next to the oscillator
TOP_BAND = (2, 2, 124, 13)

# ring strips either side of the store row; strip 0 holds columns 0 to 17 from left to right and
# strip 1 holds columns 35 down to 18, so column 35 sits below column 0
STORE_ROW = 46
STRIPS = ((23, 45), (47, 69))
SORT_BAND = (15, 22)

COLUMNS = 36
POSITIONS = COLUMNS // 2
BUILDERS = COLUMNS // 2

# builders may spill this many tiles into the slab beside them
BUILDER_HALO = 2

# fill limits checked before placement, per bel type
FILL_LIMIT = {"TRELLIS_COMB": 0.85, "TRELLIS_FF": 0.85, "TRELLIS_RAMW": 0.9, "DP16KD": 1.0, "MULT18X18D": 1.0}


def logic_rows(first, last):
    hard = set(DSP_ROWS) | set(EBR_ROWS)
    return [row for row in range(first, last + 1) if row not in hard and LOGIC_ROWS[0] <= row <= LOGIC_ROWS[1]]


def position_of(column):
    column %= COLUMNS
    if column < POSITIONS:
        return 0, column
    return 1, COLUMNS - 1 - column


def slab(position):
    left, _, right, _ = CORE
    width = right - left + 1
    first = left + (position * width) // POSITIONS
    last = left + ((position + 1) * width) // POSITIONS - 1
    return first, last


def clip(rectangle):
    left, top, right, bottom = rectangle
    return max(left, CORE[0]), max(top, CORE[1]), min(right, CORE[2]), min(bottom, CORE[3])


def column_rectangle(column):
    strip, position = position_of(column)
    first, last = slab(position)
    top, bottom = STRIPS[strip]
    return first, top, last, bottom


def builder_rectangle(builder):
    strip, low = position_of(2 * builder)
    _, high = position_of(2 * builder + 1)
    first = slab(min(low, high))[0]
    last = slab(max(low, high))[1]
    top, bottom = STRIPS[strip]
    return clip((first - BUILDER_HALO, top, last + BUILDER_HALO, bottom))


def store_sites():
    # block RAM column of the processor copy of each store in the store row: the two stores of a
    # slab take the free sites nearest the slab centre, slabs in order; the centre of the die
    # (columns 65 to 68) has no block RAM, so position 9 borrows a site from position 8
    taken = set()
    sites = {}
    for position in range(POSITIONS):
        first, last = slab(position)
        centre = (first + last) / 2
        for column in (position, COLUMNS - 1 - position):
            free = [x for x in EBR_COLUMNS if x not in taken and CORE[0] <= x <= CORE[2]]
            best = min(free, key=lambda x: (abs(x - centre), x))
            taken.add(best)
            sites[column] = best
    return sites


def regions():
    # name -> rectangle; the core rectangle is listed first
    table = {"core": CORE}
    for builder in range(BUILDERS):
        table[f"builder{builder}"] = builder_rectangle(builder)
    for column in range(COLUMNS):
        table[f"column{column}"] = column_rectangle(column)
    return table


def inside(rectangle, x, y):
    left, top, right, bottom = rectangle
    return left <= x <= right and top <= y <= bottom


def ring_order():
    # builders in ring order with the tile distance between the centres of neighbours
    hops = []
    for builder in range(BUILDERS):
        following = (builder + 1) % BUILDERS
        a, b = builder_rectangle(builder), builder_rectangle(following)
        centre_a = ((a[0] + a[2]) / 2, (a[1] + a[3]) / 2)
        centre_b = ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)
        hops.append((builder, following, abs(centre_a[0] - centre_b[0]) + abs(centre_a[1] - centre_b[1])))
    return hops


def hard_blocks(rectangle):
    # block RAMs and multipliers inside a rectangle
    left, top, right, bottom = rectangle
    ebr = sum(1 for row in EBR_ROWS if top <= row <= bottom) * sum(1 for x in EBR_COLUMNS if left <= x <= right)
    dsp = sum(1 for row in DSP_ROWS if top <= row <= bottom) * sum(1 for x in MULTIPLIER_COLUMNS if left <= x <= right)
    return ebr, dsp


def logic_tiles(rectangle):
    left, top, right, bottom = rectangle
    columns = max(0, min(right, LOGIC_COLUMNS[1]) - max(left, LOGIC_COLUMNS[0]) + 1)
    return columns * len(logic_rows(top, bottom))


def main():
    print("region     columns  rows     tiles   LUT4  DP16KD  MULT18")
    for name, rectangle in regions().items():
        tiles = logic_tiles(rectangle)
        ebr, dsp = hard_blocks(rectangle)
        print(f"{name:10s} {rectangle[0]:3d}-{rectangle[2]:<3d} {rectangle[1]:3d}-{rectangle[3]:<3d} {tiles:6d} {tiles * LUTS_PER_TILE:6d}"
              f" {ebr:6d} {dsp:6d}")
    print("ring hops (builder, next, tiles between centres)")
    for builder, following, distance in ring_order():
        print(f"  {builder:2d} -> {following:2d} {distance:5.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
