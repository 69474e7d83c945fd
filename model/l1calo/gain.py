from .image import Image, ETA_ROWS, PHI_COLUMNS, ENERGY_MAX
from .stdmap import LANES, SLOTS, MapEntry, map_target, standard_map


def correct(raw, gain):
    if not 0 <= raw <= ENERGY_MAX:
        raise ValueError(f"raw energy {raw} is outside 0 to {ENERGY_MAX}")
    if not 0 <= gain <= 0x3FF:
        raise ValueError(f"gain {gain} does not fit in 10 bits")
    product = (raw * gain + 128) >> 8
    saturated = raw == ENERGY_MAX or product > ENERGY_MAX
    return min(ENERGY_MAX, product), int(saturated)


def apply_map(raw_lane_words, map_entries=None, lane_dead=0):
    if map_entries is None:
        map_entries = standard_map()
    if len(raw_lane_words) != LANES:
        raise ValueError(f"expected {LANES} lanes of slot words")

    # unwritten rows read dead
    image = Image()
    for e in range(ETA_ROWS):
        for p in range(PHI_COLUMNS):
            image.dead[e][p] = 1

    for slot in range(SLOTS):
        written = set()
        for lane in range(LANES):
            entry = map_entries[lane][slot]
            if isinstance(entry, int):
                entry = MapEntry.from_word(entry)
            target = map_target(lane, entry)
            if target is None:
                continue
            if target in written:
                raise ValueError(f"crystal {target} is written twice in slot {slot}")
            written.add(target)

            word = raw_lane_words[lane][slot]
            if (lane_dead >> lane) & 1 or word is None:
                image.set(*target, 0, 0, dead=1, sat=0)
                continue
            energy, saturated = correct(word & ENERGY_MAX, entry.gain)
            image.set(*target, energy, (word >> 13) & 7, dead=0, sat=saturated)
    return image
