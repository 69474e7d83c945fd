import pytest

from l1calo import frame, link
from l1calo.cluster import Registers, image_result

from builders import make_image, row_image
import specref

DR1_E_ROW = [100, 2000, 800, 400, 200, 300, 600, 1000, 100]
IMAGE_NUMBER = 1234
DEAD_LANES = 0x80000001
CRC_ERRORS = 0x00010002


def word_values(words):
    return [link.word_value(w) for w in words]


def split(quantity):
    return [quantity >> 48 & 0xFFFF, quantity >> 32 & 0xFFFF], [quantity >> 16 & 0xFFFF, quantity & 0xFFFF]


def dr1_e_frame():
    image = row_image(15, 9, DR1_E_ROW)
    return frame.image_frame(image, "E", Registers(seed_threshold=150), IMAGE_NUMBER, 3,
                             dead_lane_mask=DEAD_LANES, crc_error_mask=CRC_ERRORS)


def test_header_bits_layout():
    assert frame.header_bits(1234, 3, "E", DEAD_LANES) == 1234 << 48 | 3 << 45 | DEAD_LANES
    assert frame.header_bits(0xFFFF, 4, "N", 0) == 0xFFFF << 48 | 4 << 45 | 1 << 44


def test_trailer_bits_layout():
    image = row_image(15, 8, [10, 100, 500, 50, 400, 100, 10], fill=10)
    result = image_result(image, "N", Registers(seed_threshold=300, pair_threshold=600))
    assert frame.trailer_bits(result, CRC_ERRORS) == 2 << 60 | 1 << 52 | 2 << 44 | CRC_ERRORS

    result = image_result(row_image(15, 9, DR1_E_ROW), "E", Registers(seed_threshold=150))
    assert frame.trailer_bits(result, 0) == 2 << 60 | 2 << 44


def test_trailer_saturates_found_and_pair_count():
    lattice = make_image([(e, p, 100) for e in range(0, 30, 2) for p in range(0, 36, 2)])
    result = image_result(lattice, "N", Registers(seed_threshold=50, pair_threshold=0))
    assert frame.trailer_bits(result, 0) == 8 << 60 | 255 << 52 | 255 << 44


def test_output_frame_has_22_words_per_pair_with_soi_first():
    words_a, words_b = dr1_e_frame()
    assert len(words_a) == len(words_b) == 22
    soi = link.soi_word(3, IMAGE_NUMBER)
    assert soi == ((0xFB, True), ((IMAGE_NUMBER % 32) << 3 | 3, False))
    assert words_a[0] == words_b[0] == soi
    assert all(not symbol[1] for word in words_a[1:] + words_b[1:] for symbol in word)


def test_output_frame_header_records_and_trailer_words():
    words_a, words_b = dr1_e_frame()
    values_a, values_b = word_values(words_a), word_values(words_b)

    header = IMAGE_NUMBER << 48 | 3 << 45 | DEAD_LANES
    records = [
        3500 << 48 | 240 << 39 | 170 << 29 | 15 << 24 | 10 << 18 | 1 << 10 | 2 << 7,
        2000 << 48 | 240 << 39 | 247 << 29 | 15 << 24 | 16 << 18 | 2 << 10 | 1 << 7,
    ] + [0] * 6
    trailer = 2 << 60 | 2 << 44 | CRC_ERRORS

    expected_a, expected_b = [], []
    for quantity in [header] + records + [trailer]:
        high, low = split(quantity)
        expected_a += high
        expected_b += low
    assert values_a[1:21] == expected_a
    assert values_b[1:21] == expected_b
    assert values_a[1:3] == [1234, 0x6000]
    assert values_b[1:3] == [0x8000, 0x0001]


def test_output_frame_crc_over_words_1_to_20_of_each_pair():
    for words in dr1_e_frame():
        payload = word_values(words[1:21])
        assert frame.frame_payload(words) == payload
        crc = specref.crc16(specref.words_low_byte_first(payload))
        assert words[21] == ((crc & 0xFF, False), (crc >> 8, False))


def test_output_frame_variant_bit_and_pair_count():
    image = row_image(15, 8, [10, 100, 500, 50, 400, 100, 10], fill=10)
    words_a, words_b = frame.image_frame(image, "N", Registers(seed_threshold=300, pair_threshold=600),
                                         65535, 0)
    values_a, values_b = word_values(words_a), word_values(words_b)
    assert values_a[1:3] == [65535, 1 << 12]
    assert values_b[1:3] == [0, 0]
    assert values_a[19] == 2 << 12 | 1 << 4
    assert values_a[20] == 2 << 12
    assert words_a[0] == link.soi_word(0, 65535)


def test_output_frame_from_result_matches_image_frame():
    image = row_image(15, 9, DR1_E_ROW)
    result = image_result(image, "E", Registers(seed_threshold=150))
    built = frame.output_frame(result,
                               {"image_number": IMAGE_NUMBER, "pattern_position": 3,
                                "dead_lane_mask": DEAD_LANES},
                               {"crc_error_mask": CRC_ERRORS})
    assert built == dr1_e_frame()


def test_output_frame_encodes_with_running_disparity_per_pair():
    words_a, words_b = dr1_e_frame()
    codes_a, codes_b, rd_a, rd_b = frame.encode_frame(words_a, words_b)
    expected_a, end_a = specref.encode_symbols([s for w in words_a for s in w])
    expected_b, end_b = specref.encode_symbols([s for w in words_b for s in w])
    assert (codes_a, rd_a) == (expected_a, end_a)
    assert (codes_b, rd_b) == (expected_b, end_b)
    assert len(codes_a) == len(codes_b) == 44
