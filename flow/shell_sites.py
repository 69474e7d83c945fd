# run by nextpnr before placement: binds the block RAMs of the column stores and channel maps, and the
# maps' multipliers, to fixed sites in column order; run alone it prints the plan for a synthetic die
import re
import sys

COLUMNS = 36
LANES = 32
STORE_ROW = 70
READOUT_ROW = 82
MULTIPLIER_ROW = 58

STORE_CELL = re.compile(r"u_shell\.u_shell_core\.g_column\[(\d+)\]\.u_column_store\.u_(processor|readout)_copy\.")
MAP_CELL = re.compile(r"u_shell\.u_shell_core\.g_lane\[(\d+)\]\.u_channel_map\.")


class SiteError(Exception):
    pass


def window_start(side_lane):
    return (34 * side_lane) // 30


def column_place(column):
    return (column + 0.5) / COLUMNS


def lane_place(lane):
    first = window_start(lane % 16) + 18 * (lane // 16)
    return (first + 1.5) / COLUMNS


def cell_key(name, kind):
    match = STORE_CELL.match(name)
    if match and kind == "DP16KD":
        return (match.group(2), int(match.group(1)))
    match = MAP_CELL.match(name)
    if match and kind == "DP16KD":
        return ("map", int(match.group(1)))
    if match and kind == "MULT18X18D":
        return ("multiplier", int(match.group(1)))
    return None


def expected_keys():
    keys = [(copy, column) for copy in ("processor", "readout") for column in range(COLUMNS)]
    keys += [(kind, lane) for kind in ("map", "multiplier") for lane in range(LANES)]
    return keys


def plan(ram_rows, multiplier_row, keys):
    """ram_rows maps a row to its block RAM sites and multiplier_row lists the multiplier sites of
    MULTIPLIER_ROW, each site an (x, name) pair; keys are the cells found. Returns {key: site name}."""
    missing = [key for key in expected_keys() if key not in keys]
    extra = [key for key in keys if key not in expected_keys()]
    if missing or extra:
        raise SiteError(f"{len(missing)} shell cells missing (first {missing[:3]}), "
                        f"{len(extra)} unexpected (first {extra[:3]})")

    # processor copies in the store row and the readout copies under them, the maps of even lanes
    # between the processor copies and those of odd lanes between the readout copies
    rows = {STORE_ROW: [], READOUT_ROW: []}
    for column in range(COLUMNS):
        rows[STORE_ROW].append((column_place(column), ("processor", column)))
        rows[READOUT_ROW].append((column_place(column), ("readout", column)))
    for lane in range(LANES):
        rows[STORE_ROW if lane % 2 == 0 else READOUT_ROW].append((lane_place(lane), ("map", lane)))

    placed = {}
    position = {}
    for row, items in rows.items():
        sites = sorted(ram_rows.get(row, []))
        if len(items) > len(sites):
            raise SiteError(f"row {row} has {len(sites)} block RAM sites for {len(items)} cells")
        items.sort()
        for index, (_, key) in enumerate(items):
            x, name = sites[round(index * (len(sites) - 1) / max(1, len(items) - 1))]
            placed[key] = name
            position[key] = x

    # each multiplier on the free site nearest its map
    free = sorted(multiplier_row)
    if len(free) < LANES:
        raise SiteError(f"row {MULTIPLIER_ROW} has {len(free)} multiplier sites for {LANES} maps")
    for lane in sorted(range(LANES), key=lambda lane: (position[("map", lane)], lane)):
        site = min(free, key=lambda site: (abs(site[0] - position[("map", lane)]), site[0]))
        free.remove(site)
        placed[("multiplier", lane)] = site[1]
    return placed


def bind(context):
    ram_rows = {}
    multiplier_row = []
    bels = {}
    for bel in context.getBels():
        kind = str(context.getBelType(bel))
        if kind not in ("DP16KD", "MULT18X18D"):
            continue
        location = context.getBelLocation(bel)
        bels[str(bel)] = bel
        if kind == "DP16KD":
            ram_rows.setdefault(location.y, []).append((location.x, str(bel)))
        elif location.y == MULTIPLIER_ROW:
            multiplier_row.append((location.x, str(bel)))

    cells = {}
    for name, cell in context.cells:
        key = cell_key(str(name), str(cell.type))
        if key is None:
            continue
        if key in cells:
            raise SiteError(f"{key} matches two cells, {cells[key][0]} and {name}")
        cells[key] = (str(name), cell)

    placed = plan(ram_rows, multiplier_row, set(cells))
    for key, site in sorted(placed.items()):
        context.bindBel(bels[site], cells[key][1], STRENGTH_USER)  # noqa: F821
    print(f"shell sites: {len(placed)} block RAMs and multipliers bound")


if "ctx" in globals():
    bind(globals()["ctx"])
elif __name__ == "__main__":
    rams = {row: [(4 + (x * 116) // 51, f"X{x}/Y{row}") for x in range(52)] for row in (22, 46, 70, 82)}
    multipliers = [(4 + (x * 116) // 51, f"X{x}/Y{MULTIPLIER_ROW}") for x in range(52)]
    for key, site in sorted(plan(rams, multipliers, set(expected_keys())).items()):
        sys.stdout.write(f"{key[0]} {key[1]} {site}\n")
