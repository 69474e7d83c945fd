import itertools
import random

import pytest

from l1calo import link, stdmap
from l1calo.image import Image

from builders import make_image
import specref

K28_5_NEGATIVE = 0b0101111100  # abcdei fghj = 001111 1010, bit a in bit 0
K28_5_POSITIVE = 0b1010000011  # 110000 0101
K27_7_NEGATIVE = 0b0001011011  # 110110 1000
K27_7_POSITIVE = 0b1110100100  # 001001 0111
D16_2_POSITIVE = 0b1010001001  # 100100 0101


# 8b/10b

def test_named_symbols():
    assert (link.K28_5, link.K27_7, link.D16_2) == (0xBC, 0xFB, 0x50)
    assert link.idle_word() == ((0xBC, True), (0x50, False))


def test_k28_5_and_k27_7_code_groups():
    assert link.encode_8b10b(0xBC, True, -1) == (K28_5_NEGATIVE, 1)
    assert link.encode_8b10b(0xBC, True, 1) == (K28_5_POSITIVE, -1)
    assert link.encode_8b10b(0xFB, True, -1) == (K27_7_NEGATIVE, -1)
    assert link.encode_8b10b(0xFB, True, 1) == (K27_7_POSITIVE, 1)


def test_comma_leaves_first_bit_a_first():
    assert link.code_bits([K28_5_NEGATIVE]) == [0, 0, 1, 1, 1, 1, 1, 0, 1, 0]
    assert link.code_bits([K28_5_POSITIVE, K28_5_NEGATIVE]) == [1, 1, 0, 0, 0, 0, 0, 1, 0, 1,
                                                                0, 0, 1, 1, 1, 1, 1, 0, 1, 0]


@pytest.mark.parametrize("rd", [-1, 1])
def test_every_data_byte_encodes_as_clause_36_table(rd):
    for byte in range(256):
        assert link.encode_8b10b(byte, False, rd) == specref.encode(byte, False, rd), hex(byte)


@pytest.mark.parametrize("rd", [-1, 1])
def test_every_valid_control_code_encodes(rd):
    for byte in specref.K_CODES:
        assert link.encode_8b10b(byte, True, rd) == specref.encode(byte, True, rd), hex(byte)


@pytest.mark.parametrize("byte", [0x00, 0x50, 0xBD, 0xFF, 0x1B])
def test_undefined_control_code_raises(byte):
    with pytest.raises(ValueError):
        link.encode_8b10b(byte, True, -1)


@pytest.mark.parametrize("rd", [-1, 1])
def test_disparity_of_every_code_is_balanced_or_two_against_running_disparity(rd):
    for byte in range(256):
        code, after = link.encode_8b10b(byte, False, rd)
        ones = bin(code).count("1")
        assert ones in (5, 6 if rd < 0 else 4), hex(byte)
        assert after == (rd if ones == 5 else -rd), hex(byte)
        longest = max(len(list(run)) for _, run in itertools.groupby(link.code_bits([code])))
        assert longest <= 4, hex(byte)


@pytest.mark.parametrize("rd", [-1, 1])
def test_every_data_byte_decodes_back(rd):
    for byte in range(256):
        code, after = link.encode_8b10b(byte, False, rd)
        assert link.decode_8b10b(code, rd) == (byte, False, after, False), hex(byte)


@pytest.mark.parametrize("rd", [-1, 1])
def test_control_codes_decode_back(rd):
    for byte in specref.K_CODES:
        code, after = link.encode_8b10b(byte, True, rd)
        assert link.decode_8b10b(code, rd) == (byte, True, after, False), hex(byte)


def test_code_from_wrong_disparity_column_is_an_error():
    for byte in range(256):
        negative, _ = specref.encode(byte, False, -1)
        positive, _ = specref.encode(byte, False, 1)
        if negative != positive:
            assert link.decode_8b10b(positive, -1)[3], hex(byte)
            assert link.decode_8b10b(negative, 1)[3], hex(byte)
    assert link.decode_8b10b(K28_5_POSITIVE, -1)[3]


def test_invalid_code_groups_are_errors():
    valid = set(specref.decode_table())
    invalid = [code for code in range(1024) if (code, -1) not in valid and (code, 1) not in valid]
    for code in invalid:
        for rd in (-1, 1):
            byte, _, _, error = link.decode_8b10b(code, rd)
            assert error and byte == 0, hex(code)


def test_injected_invalid_code_is_neutral_and_invalid():
    code = link.INVALID_CODE
    assert bin(code).count("1") == 5
    assert link.decode_8b10b(code, -1)[3] and link.decode_8b10b(code, 1)[3]
    bits = "".join(map(str, link.code_bits([code])))
    assert "0011111" not in bits and "1100000" not in bits


def test_running_disparity_carries_across_words():
    codes, rd = link.encode_words([link.idle_word(), link.idle_word()])
    assert codes == [K28_5_NEGATIVE, D16_2_POSITIVE, K28_5_NEGATIVE, D16_2_POSITIVE]
    assert rd == -1

    generator = random.Random(5)
    words = [link.data_word(generator.randrange(65536)) for _ in range(300)]
    words.insert(100, link.soi_word(3, 17))
    codes, rd = link.encode_words(words, rd=1)
    expected, expected_rd = specref.encode_symbols([s for w in words for s in w], rd=1)
    assert (codes, rd) == (expected, expected_rd)


# crc

def test_crc16_check_value():
    assert link.crc16(b"123456789") == 0x29B1
    assert link.crc16(list(b"123456789")) == 0x29B1


def test_crc16_matches_bitwise_reference():
    generator = random.Random(3)
    for length in (0, 1, 2, 69, 200):
        data = [generator.randrange(256) for _ in range(length)]
        assert link.crc16(data) == specref.crc16(data)
    assert link.crc16([]) == 0xFFFF


# lane words and frame

@pytest.mark.parametrize("position,number,byte", [(0, 0, 0x00), (4, 31, 0xFC), (3, 37, 0x2B), (1, 64, 0x01)])
def test_soi_byte_layout(position, number, byte):
    assert link.soi_byte(position, number) == byte
    assert link.soi_word(position, number) == ((0xFB, True), (byte, False))


def test_data_word_low_byte_first():
    assert link.data_word(0xA1B2) == ((0xB2, False), (0xA1, False))
    assert link.word_value(link.data_word(0xA1B2)) == 0xA1B2


def test_lane_frame_layout_and_crc():
    generator = random.Random(9)
    slots = [generator.randrange(65536) for _ in range(34)]
    words = link.lane_frame_words(slots, 45, 2)
    soi = link.soi_byte(2, 45)
    assert soi == (13 << 3) | 2
    crc = specref.crc16([soi] + specref.words_low_byte_first(slots))

    assert len(words) == 36
    assert words[0] == ((0xFB, True), (soi, False))
    assert [link.word_value(w) for w in words[1:35]] == slots
    assert all(not s[1] for w in words[1:] for s in w)
    assert words[35] == ((crc & 0xFF, False), (crc >> 8, False))
    assert link.frame_crc(soi, slots) == crc


# word grid and the five-image pattern

def test_word_grid_pattern_starts():
    assert [link.word_grid(n) for n in range(6)] == [0, 39, 77, 116, 154, 192]


def test_word_grid_periods_repeat_every_five_images():
    starts = [link.word_grid(n) for n in range(201)]
    assert starts == [(384 * n + 9) // 10 for n in range(201)]
    periods = [b - a for a, b in zip(starts, starts[1:])]
    assert periods[:5] == [39, 38, 39, 38, 38]
    assert periods == periods[:5] * 40


def soi_positions(symbols):
    return [index // 2 for index, (byte, is_k) in enumerate(symbols) if is_k and byte == 0xFB]


def test_lane_streams_soi_words_and_pattern_positions():
    images = [Image() for _ in range(6)]
    streams = link.lane_streams(images)
    assert len(streams) == 32
    for lane in (0, 15, 16, 31):
        bits = streams[lane]
        assert len(bits) == 20 * link.word_grid(6)
        symbols = specref.decode_bits(bits)
        assert soi_positions(symbols) == [0, 39, 77, 116, 154, 192]
        assert [symbols[2 * w + 1] for w in soi_positions(symbols)] == [
            (n << 3 | n % 5, False) for n in range(6)]


def test_lane_streams_from_later_image_keep_grid_and_numbers():
    images = [Image() for _ in range(7)]
    streams = link.lane_streams(images, first_image=33, lead_idle_words=3)
    symbols = specref.decode_bits(streams[7])
    first = link.word_grid(33)
    starts = [link.word_grid(33 + i) - first + 3 for i in range(7)]
    assert soi_positions(symbols) == starts
    for i, word in enumerate(starts):
        n = 33 + i
        assert symbols[2 * word + 1] == ((n % 32) << 3 | n % 5, False)
    assert symbols[:6] == [(0xBC, True), (0x50, False)] * 3
    assert len(symbols) == 2 * (link.word_grid(40) - first + 3)


def test_lane_streams_fill_with_idle_and_carry_frame():
    image = make_image([(5, 2, 1234, 3), (5, 20, 4321, 6), (29, 17, 8191, 7)])
    streams = link.lane_streams([image, image])
    lane, slot = specref.lane_and_slot(5, 2)
    assert (lane, slot) == (1, 7)
    symbols = specref.decode_bits(streams[lane])
    words = [(symbols[2 * i], symbols[2 * i + 1]) for i in range(len(symbols) // 2)]

    expected = [0] * 34
    expected[slot] = 1234 | 3 << 13
    assert words[:36] == link.lane_frame_words(expected, 0, 0)
    assert all(w == link.idle_word() for w in words[36:39])
    assert words[39:75] == link.lane_frame_words(expected, 1, 1)
    assert all(w == link.idle_word() for w in words[75:])


def test_lane_slot_words_follow_standard_map():
    image = make_image([(5, 2, 1234, 3), (5, 20, 4321, 6), (29, 17, 8191, 7), (0, 35, 77, 1)])
    words = link.lane_slot_words(image, stdmap.standard_map())
    assert len(words) == 32 and all(len(lane) == 34 for lane in words)
    expected = [[0] * 34 for _ in range(32)]
    for e, p, energy, time in [(5, 2, 1234, 3), (5, 20, 4321, 6), (29, 17, 8191, 7), (0, 35, 77, 1)]:
        lane, slot = specref.lane_and_slot(e, p)
        expected[lane][slot] = energy | time << 13
    assert words == expected
    assert specref.lane_and_slot(5, 20) == (17, 7)
