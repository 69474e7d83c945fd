# Reference model

The package `l1calo` is the bit-exact model of both variants of the cluster
finder and of the links around it. It follows the specification sections Lane
link, Crystal map and column stores, Cluster finding and Output link, and it
judges every cluster list that the RTL produces. It is plain Python 3.11 with
no compiled parts.

```
pip install -r model/requirements.txt
PYTHONPATH=model python3 -c "import l1calo"
```

Every integer in the model is a Python `int`. Energies are in 2 MeV counts,
times in 4 ns steps, eta rows 0 to 29 and phi columns 0 to 35. A variant is the
string `"E"` or `"N"`.

## Images (`l1calo.image`)

| Name | Arguments | Returns |
|------|-----------|---------|
| `ETA_ROWS`, `PHI_COLUMNS` | | 30, 36 |
| `Image()` | | an empty image: every crystal energy 0, time 0, not dead, not saturated |
| `Image.from_crystals(crystals)` | iterable of `(e, p, energy)`, `(e, p, energy, time)`, `(e, p, energy, time, dead)` or `(e, p, energy, time, dead, sat)` | `Image`; unnamed crystals are zero |
| `Image.from_list(rows)` | compact list of `[e, p, energy, time, dead, sat]` | `Image` |
| `image.to_list()` | | compact list of `[e, p, energy, time, dead, sat]` for every crystal with any non-zero field, in (e, p) order |
| `image.energy[e][p]`, `.time[e][p]`, `.dead[e][p]`, `.sat[e][p]` | | lists of 30 lists of 36 `int` (flags are 0 or 1) |
| `image.set(e, p, energy, time=0, dead=0, sat=0)` | | sets one crystal |
| `image.copy()`, `==` | | a deep copy, equality of all four fields |

Energies must be 0 to 8191 and times 0 to 7, or `ValueError` is raised.

## Cluster finding (`l1calo.cluster`)

| Name | Arguments | Returns |
|------|-----------|---------|
| `Registers(seed_threshold=1, time_window=0, strip_limit=4, pair_threshold=0)` | register values; widths 13, 3, 3 and 16 bits, out-of-range values raise `ValueError` | frozen dataclass |
| `find_clusters(image, variant, regs)` | `Image`, `"E"` or `"N"`, `Registers` | `list[Cluster]` in output order (all clusters, not only eight) |
| `image_result(image, variant, regs)` | as above | `Result` |
| `reciprocal(e_prime)` | 512 to 1023 | R(E') = floor((2^18 + floor(E'/2)) / E') |
| `reciprocal_table()` | | list of 512 entries, index E' - 512 |
| `divide(numerator, ec)` | signed numerator, Ec >= 1 | position offset in 1/16 crystal (normalize, table look-up, round) |
| `candidates(image, regs)` | | set of `(e, p)` seed candidates |
| `surviving_seeds(image, regs)` | | set of `(e, p)` candidates that survive merging |
| `linked(image, a, b)` | two candidates | `bool` |
| `cluster_key(image, x)` | crystal | E * 2048 + e * 64 + p |
| `record_of(cluster, variant)` | | 64-bit record |

Registers defaults are the model's own and not the hardware reset values.
A `strip_limit` above 4 acts as 4.

`Cluster` (frozen dataclass) fields:

| Field | Meaning |
|-------|---------|
| `seed_eta`, `seed_phi`, `seed_time` | seed crystal and its time |
| `energy` | Ec, unsaturated, 19 bits |
| `out_energy` | min(Ec, 65535) |
| `eta_numerator`, `phi_numerator` | signed numerators |
| `eta_offset`, `phi_offset` | `divide(numerator, energy)` |
| `eta_pos` | 16 e + eta offset (always 0 to 464, the model raises `AssertionError` otherwise) |
| `phi_pos` | (16 p + phi offset) mod 576 |
| `saturated`, `dead` | 0 or 1 |
| `strips_low`, `strips_high` | nl and nr (always 0 in variant N) |
| `isolation` | 5x5 isolation sum, saturated at 8191 (always 0 in variant E) |
| `key` | candidate key of the seed |
| `crystals` | tuple of the `(e, p)` crystals granted to the cluster, sorted |
| `record` | the 64-bit cluster record of the output link |

`Result` (frozen dataclass) fields:

| Field | Meaning |
|-------|---------|
| `variant` | `"E"` or `"N"` |
| `clusters` | every cluster, sorted as `find_clusters` returns them |
| `records` | list of exactly 8 ints: records 0 to 7, unused ones 0 |
| `count` | number of records sent, min(8, clusters) |
| `found` | number of clusters found, saturated at 255 |
| `pair_count` | variant N: clusters with `out_energy >= pair_threshold`, saturated at 255; variant E: 0 |

## Lane link (`l1calo.link`)

A code group is an `int` of 10 bits whose bit 0 is bit `a`, the first bit on
the wire. Running disparity is `-1` or `+1`, and every stream starts at `-1`.
A symbol is `(byte, is_k)`. A word is a tuple of two symbols, the first sent
first.

| Name | Arguments | Returns |
|------|-----------|---------|
| `crc16(data, crc=0xFFFF)` | bytes or list of ints | CRC-16, poly 0x1021, MSB first, no reflection |
| `encode_8b10b(byte, is_k, rd)` | 0 to 255, `bool`, `-1`/`+1` | `(code, rd_after)`; `ValueError` for an undefined K code |
| `decode_8b10b(code, rd)` | 10-bit code, `-1`/`+1` | `(byte, is_k, rd_after, error)`; `error` is true for an invalid code group or a disparity error, and then `byte` is 0 |
| `K28_5`, `K27_7`, `D16_2` | | 0xBC, 0xFB, 0x50 |
| `INVALID_CODE` | | the neutral, comma-free invalid code group used for error injection |
| `idle_word()` | | `((0xBC, True), (0x50, False))` |
| `soi_word(pattern_position, image_number)` | 0 to 4, any int (taken mod 32) | `((0xFB, True), (soi_byte, False))` |
| `soi_byte(pattern_position, image_number)` | | bits 2:0 position, bits 7:3 image number mod 32 |
| `data_word(value)` | 16-bit | two data symbols, low byte first |
| `word_value(word)` | word | 16-bit value, first symbol in bits 7:0 |
| `lane_frame_words(slot_words, image_number, pattern_position)` | 34 16-bit words | 36 words: SOI, 34 data, CRC |
| `frame_crc(soi_data_byte, slot_words)` | | CRC of the lane frame (69 bytes) |
| `word_grid(n)` | image index n >= 0 | ceil(38.4 n) = first word of image n |
| `encode_words(words, rd=-1)` | list of words | `(codes, rd_after)`, two codes per word |
| `code_bits(codes)` | list of codes | list of bits, bit `a` of each code first |
| `lane_slot_words(image, map_entries)` | raw `Image` and a channel map | 32 lists of 34 16-bit words (empty slots 0) |
| `lane_streams(images, first_image=0, map_entries=None, code_errors=None, dead_lanes=None, lead_idle_words=0, seed=0)` | see below | list of 32 bit lists |
| `decode_stream(bits, offset=0, rd=-1)` | bit list, start of a code group | list of `(byte, is_k, error)` |

`lane_streams` sends image `first_image + i` of `images` (raw images before
gain) on every lane from word `word_grid(first_image + i)` of the shared word
grid, with pattern position n mod 5 and image number n mod 32, and fills the
rest of each period with idle words. The stream begins with `lead_idle_words`
idle words and then the first SOI, and it ends with the last idle word before
`word_grid(first_image + len(images))`. `map_entries` defaults to the standard
map. `code_errors` is a dict `{lane: [(image_index, slot), ...]}`: the first
symbol of that data word is replaced by `INVALID_CODE` (the running disparity is
unchanged, because the code is neutral). `dead_lanes` is a dict
`{lane: "silent" | "garbage"}`: a silent lane sends all zero bits, a garbage
lane random bits from `seed`.

## Channel map and gain (`l1calo.stdmap`, `l1calo.gain`)

| Name | Arguments | Returns |
|------|-----------|---------|
| `stdmap.MapEntry(valid, column, eta, gain)` | column within the window 0 to 2, gain 10 bits (256 = 1.0) | named tuple; `.word` gives the 18-bit entry |
| `stdmap.MapEntry.from_word(word)` | 18-bit entry | `MapEntry` |
| `stdmap.window_start(lane)` | 0 to 31 | first absolute column of the lane's window |
| `stdmap.standard_map()` | | list of 32 lists of 34 `MapEntry` (gain 256) |
| `stdmap.map_target(lane, entry)` | `MapEntry` or 18-bit int | `(eta, column)`, or `None` when the entry is invalid or counts as invalid (eta above 29, column field 3, column beyond the side) |
| `stdmap.row_complete_slot(e)` | 0 to 29 | s(e) = min(2e + 1, e + 4), the last slot that writes row e (33 for row 29) |
| `stdmap.last_write_slot(map_entries)` | | list of 30: the last slot that writes each row |
| `stdmap.check_single_writes(map_entries)` | | raises `ValueError` when a column gets two writes in one slot |
| `stdmap.check_coverage(map_entries)` | | raises `ValueError` when a lane covers more than three adjacent columns or a column more than two lanes |
| `gain.correct(raw, gain)` | raw energy 0 to 8191, gain 0 to 1023 | `(energy, saturated)` |
| `gain.apply_map(raw_lane_words, map_entries=None, lane_dead=0)` | 32 lists of 34 words, a word `None` for a code error; `lane_dead` a 32-bit mask | stored `Image` |

`PYTHONPATH=model python3 -m l1calo.stdmap [path]` checks the standard map
(single writes, coverage, and the last write of every row against
`row_complete_slot`) and writes it to `tests/cases/standard_map.txt` or to
`path`.

## Output frame (`l1calo.frame`)

| Name | Arguments | Returns |
|------|-----------|---------|
| `header_bits(image_number, pattern_position, variant, dead_lane_mask)` | | 64-bit header |
| `trailer_bits(result, crc_error_mask)` | `Result` | 64-bit trailer |
| `output_frame(result, header, trailer)` | `Result`; `header` a dict with `image_number`, `pattern_position`, `dead_lane_mask`; `trailer` a dict with `crc_error_mask` | `(words_a, words_b)`, 22 words each |
| `frame_payload(words)` | 22 words of one pair | the 20 payload words 1 to 20 as 16-bit ints |
| `image_frame(image, variant, regs, image_number, pattern_position, dead_lane_mask=0, crc_error_mask=0)` | stored `Image` | `(words_a, words_b)` |
| `encode_frame(words_a, words_b, rd_a=-1, rd_b=-1)` | | `(codes_a, codes_b, rd_a, rd_b)` |

The header's variant bit comes from `result.variant`.

## Test images

`PYTHONPATH=model python3 tests/cases/generate.py` writes the test images and
their expected results; `tests/cases/README.md` gives the format.

## Efficiency

`PYTHONPATH=model python3 -m l1calo.efficiency` prints the efficiency and
resolution tables quoted in the specification section Cluster-finding
efficiency.
