import os
import random

import pytest

from l1calo import gain, stdmap

import specref

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MAP_FILE = os.path.join(REPOSITORY, "tests", "cases", "standard_map.txt")


def targets(entries):
    return [[stdmap.map_target(lane, entry) for entry in lane_entries]
            for lane, lane_entries in enumerate(entries)]


# standard map

def test_standard_map_matches_column_major_order():
    entries = stdmap.standard_map()
    assert len(entries) == 32
    assert all(len(lane) == 34 for lane in entries)
    assert targets(entries) == specref.standard_lanes()
    assert all(entry.gain == 256 for lane in entries for entry in lane if entry.valid)


def test_standard_map_covers_every_crystal_once():
    written = [t for lane in targets(stdmap.standard_map()) for t in lane if t is not None]
    assert sorted(written) == [(e, p) for e in range(30) for p in range(36)]


def test_standard_map_leaves_four_empty_slots_per_side():
    lanes = targets(stdmap.standard_map())
    for side in (0, 1):
        empty = [(lane, slot) for lane in range(16 * side, 16 * side + 16)
                 for slot in range(34) if lanes[lane][slot] is None]
        assert empty == [(16 * side + 15, slot) for slot in range(30, 34)]


def test_standard_map_lane_covers_at_most_three_adjacent_columns_from_window_start():
    lanes = targets(stdmap.standard_map())
    for lane in range(32):
        start = specref.window_start(lane)
        assert stdmap.window_start(lane) == start
        columns = sorted({p for _, p in filter(None, lanes[lane])})
        assert columns[0] == start
        assert columns == list(range(start, start + len(columns)))
        assert len(columns) <= 3
        assert all(p < 18 for p in columns) if lane < 16 else all(p >= 18 for p in columns)
    assert [len({p for _, p in filter(None, lanes[lane])}) for lane in range(16)].count(3) == 1


def test_standard_map_column_covered_by_at_most_two_lanes():
    lanes = targets(stdmap.standard_map())
    for column in range(36):
        covering = [lane for lane in range(32) if any(t and t[1] == column for t in lanes[lane])]
        assert 1 <= len(covering) <= 2


def test_standard_map_no_column_written_twice_in_a_slot():
    lanes = targets(stdmap.standard_map())
    for slot in range(34):
        columns = [lanes[lane][slot][1] for lane in range(32) if lanes[lane][slot]]
        assert len(columns) == len(set(columns)), slot
    stdmap.check_single_writes(stdmap.standard_map())


def test_standard_map_slots_ascend_in_eta_then_column():
    for lane in targets(stdmap.standard_map()):
        used = [t for t in lane if t is not None]
        assert used == sorted(used)


def test_check_single_writes_rejects_a_double_write():
    entries = [list(lane) for lane in stdmap.standard_map()]
    # lane 0 slot 1 writes (0, 1); steer lane 1 slot 1 onto column 1 too
    assert stdmap.map_target(0, entries[0][1]) == (0, 1)
    entries[1][1] = entries[1][1]._replace(column=0)
    assert stdmap.map_target(1, entries[1][1])[1] == 1
    with pytest.raises(ValueError):
        stdmap.check_single_writes(entries)


def test_last_write_slot_of_standard_map():
    last = [0] * 30
    for lane in specref.standard_lanes():
        for slot, target in enumerate(lane):
            if target is not None:
                last[target[0]] = max(last[target[0]], slot)
    assert last == [min(2 * e + 1, e + 4) for e in range(30)]
    assert last[29] == 33
    assert stdmap.last_write_slot(stdmap.standard_map()) == last


def test_row_complete_slot_matches_standard_map():
    # the standard map completes row e at min(2e + 1, e + 4), because max() would pass slot 33 from row 17 on
    expected = [min(2 * e + 1, e + 4) for e in range(30)]
    assert [stdmap.row_complete_slot(e) for e in range(30)] == expected


def test_map_entry_word_layout():
    entry = stdmap.MapEntry(1, 2, 29, 256)
    assert entry.word == 1 << 17 | 2 << 15 | 29 << 10 | 256
    assert stdmap.MapEntry.from_word(entry.word) == entry
    assert stdmap.MapEntry(0, 1, 5, 1023).word == 1 << 15 | 5 << 10 | 1023


def test_map_target_invalid_cases():
    assert stdmap.map_target(0, stdmap.MapEntry(0, 0, 3, 256)) is None
    assert stdmap.map_target(0, stdmap.MapEntry(1, 0, 30, 256)) is None
    assert stdmap.map_target(0, stdmap.MapEntry(1, 0, 31, 256)) is None
    # lane 15 starts at column 17, so window column 1 would be column 18 on the other side
    assert stdmap.map_target(15, stdmap.MapEntry(1, 1, 3, 256)) is None
    assert stdmap.map_target(31, stdmap.MapEntry(1, 1, 3, 256)) is None
    assert stdmap.map_target(15, stdmap.MapEntry(1, 0, 3, 256)) == (3, 17)
    assert stdmap.map_target(31, stdmap.MapEntry(1, 0, 3, 256)) == (3, 35)
    assert stdmap.map_target(7, stdmap.MapEntry(1, 2, 4, 256)) == (4, 9)


def test_generated_map_file_names_generator_and_matches_map():
    with open(MAP_FILE) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("#") and "l1calo" in lines[0] and "stdmap" in lines[0]

    header = lines[1].lstrip("# ").split()
    rows = [dict(zip(header, line.split())) for line in lines[2:] if line.strip()]
    assert len(rows) == 32 * 34
    entries = stdmap.standard_map()
    for row in rows:
        assert len(row) == len(header), row
        entry = entries[int(row["lane"])][int(row["slot"])]
        assert int(row["entry_hex"], 16) == entry.word, row


# gain

@pytest.mark.parametrize("raw,gain_value,expected", [
    (0, 1023, (0, 0)),
    (1, 128, (1, 0)),
    (1, 127, (0, 0)),
    (3, 384, (5, 0)),
    (8000, 256, (8000, 0)),
    (8191, 256, (8191, 1)),
    (8191, 255, (8159, 1)),
    (8191, 0, (0, 1)),
    (8159, 257, (8191, 0)),
    (8160, 257, (8191, 1)),
    (8190, 1023, (8191, 1)),
    (4096, 512, (8191, 1)),
    (4095, 512, (8190, 0)),
])
def test_gain_rounding_and_saturation(raw, gain_value, expected):
    assert gain.correct(raw, gain_value) == expected


def test_gain_matches_formula_on_random_values():
    generator = random.Random(1)
    for _ in range(5000):
        raw, gain_value = generator.randrange(8192), generator.randrange(1024)
        assert gain.correct(raw, gain_value) == specref.gain_correct(raw, gain_value), (raw, gain_value)


def raw_words(cells):
    words = [[0] * 34 for _ in range(32)]
    for (e, p), value in cells.items():
        lane, slot = specref.lane_and_slot(e, p)
        words[lane][slot] = value
    return words


def test_apply_map_writes_energy_time_and_saturation():
    words = raw_words({(5, 2): 8191 | 3 << 13, (17, 30): 1000 | 7 << 13})
    image = gain.apply_map(words)
    assert (image.energy[5][2], image.time[5][2], image.sat[5][2], image.dead[5][2]) == (8191, 3, 1, 0)
    assert (image.energy[17][30], image.time[17][30], image.sat[17][30], image.dead[17][30]) == (1000, 7, 0, 0)


def test_apply_map_uses_per_slot_gain():
    entries = [list(lane) for lane in stdmap.standard_map()]
    lane, slot = specref.lane_and_slot(5, 2)
    entries[lane][slot] = entries[lane][slot]._replace(gain=255)
    words = raw_words({(5, 2): 8191 | 2 << 13, (5, 3): 8191})
    image = gain.apply_map(words, entries)
    assert (image.energy[5][2], image.time[5][2], image.sat[5][2]) == (8159, 2, 1)
    assert (image.energy[5][3], image.sat[5][3]) == (8191, 1)


def test_apply_map_code_error_gives_dead_zero_crystal():
    words = raw_words({(5, 2): 8191 | 3 << 13})
    lane, slot = specref.lane_and_slot(5, 2)
    words[lane][slot] = None
    image = gain.apply_map(words)
    assert (image.energy[5][2], image.time[5][2], image.dead[5][2], image.sat[5][2]) == (0, 0, 1, 0)
    assert sum(map(sum, image.dead)) == 1


def test_apply_map_dead_lane_marks_all_its_crystals():
    words = raw_words({(5, 2): 8191 | 3 << 13, (0, 0): 500})
    image = gain.apply_map(words, None, 1 << 1)
    lane_crystals = [t for t in specref.standard_lanes()[1] if t is not None]
    for e, p in lane_crystals:
        assert (image.energy[e][p], image.time[e][p], image.dead[e][p], image.sat[e][p]) == (0, 0, 1, 0)
    assert sum(map(sum, image.dead)) == 34
    assert image.energy[0][0] == 500


def test_apply_map_invalid_entry_leaves_crystal_unwritten():
    # an unwritten row reads as energy 0, time 0 and dead
    entries = [list(lane) for lane in stdmap.standard_map()]
    entries[0][0] = entries[0][0]._replace(valid=0)
    image = gain.apply_map(raw_words({(0, 0): 700}), entries)
    assert (image.energy[0][0], image.dead[0][0]) == (0, 1)
    assert sum(map(sum, image.dead)) == 1
