import math
import random

K28_5 = 0xBC
K27_7 = 0xFB
D16_2 = 0x50

SLOTS = 34
FRAME_WORDS = SLOTS + 2
LANES = 32
PATTERN_IMAGES = 5
PATTERN_WORDS = 192

# 5b/6b and 3b/4b sub-blocks, written abcdei and fghj, as (RD-, RD+)
SIX_BIT = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
SIX_BIT_K28 = ("001111", "110000")

FOUR_BIT_DATA = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_BIT_A7 = ("0111", "1000")
FOUR_BIT_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]
K_CODES = {0x1C | (y << 5) for y in range(8)} | {0xF7, 0xFB, 0xFD, 0xFE}


def _ones(bits):
    return bits.count("1")


def _pick(pair, rd):
    return pair[0] if rd < 0 else pair[1]


def _after(bits, rd):
    ones = _ones(bits)
    if 2 * ones == len(bits):
        return rd
    return 1 if 2 * ones > len(bits) else -1


def _encode_string(byte, is_k, rd):
    x, y = byte & 0x1F, byte >> 5
    if is_k:
        if byte not in K_CODES:
            raise ValueError(f"K{x}.{y} is not a control code")
        six = _pick(SIX_BIT_K28 if x == 28 else SIX_BIT[x], rd)
        rd = _after(six, rd)
        four = _pick(FOUR_BIT_K[y], rd)
    else:
        six = _pick(SIX_BIT[x], rd)
        rd = _after(six, rd)
        alternate = y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14)))
        four = _pick(FOUR_BIT_A7 if alternate else FOUR_BIT_DATA[y], rd)
    return six + four, _after(four, rd)


def _code(bits):
    return sum(1 << i for i, bit in enumerate(bits) if bit == "1")


ENCODE = {}
DECODE = {}
for _rd in (-1, 1):
    for _byte in range(256):
        for _is_k in (False, True):
            if _is_k and _byte not in K_CODES:
                continue
            _bits, _rd_after = _encode_string(_byte, _is_k, _rd)
            ENCODE[(_byte, _is_k, _rd)] = (_code(_bits), _rd_after)
            DECODE[(_code(_bits), _rd)] = (_byte, _is_k, _rd_after)
VALID_CODES = {code for code, _ in DECODE}


def encode_8b10b(byte, is_k, rd):
    if rd not in (-1, 1):
        raise ValueError("running disparity must be -1 or +1")
    key = (byte, bool(is_k), rd)
    if key not in ENCODE:
        raise ValueError(f"no code group for byte 0x{byte:02X} is_k={is_k}")
    return ENCODE[key]


def code_disparity(code):
    ones = bin(code & 0x3FF).count("1")
    return ones - (10 - ones)


def decode_8b10b(code, rd):
    # after an error the running disparity follows the group's own disparity
    if rd not in (-1, 1):
        raise ValueError("running disparity must be -1 or +1")
    entry = DECODE.get((code, rd))
    if entry is not None:
        byte, is_k, rd_after = entry
        return byte, is_k, rd_after, False
    disparity = code_disparity(code)
    rd_after = rd if disparity == 0 else (1 if disparity > 0 else -1)
    return 0, False, rd_after, True


def _wire(code):
    return "".join(str((code >> i) & 1) for i in range(10))


def _has_comma(bits):
    return "0011111" in bits or "1100000" in bits


def _find_invalid_code():
    # neutral so the running disparity is kept, and no comma next to any data group
    data = [_wire(code) for (byte, is_k, rd), (code, _) in ENCODE.items() if not is_k]
    for code in range(1024):
        if code in VALID_CODES or code_disparity(code) != 0:
            continue
        bits = _wire(code)
        if _has_comma(bits):
            continue
        if any(_has_comma(other + bits) or _has_comma(bits + other) for other in data):
            continue
        return code
    raise RuntimeError("no neutral invalid code group")


INVALID_CODE = _find_invalid_code()


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= (byte & 0xFF) << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


# words

def idle_word():
    return ((K28_5, True), (D16_2, False))


def soi_byte(pattern_position, image_number):
    if not 0 <= pattern_position < PATTERN_IMAGES:
        raise ValueError(f"pattern position {pattern_position} is outside 0 to 4")
    return ((image_number % 32) << 3) | pattern_position


def soi_word(pattern_position, image_number):
    return ((K27_7, True), (soi_byte(pattern_position, image_number), False))


def data_word(value):
    if not 0 <= value <= 0xFFFF:
        raise ValueError(f"word 0x{value:X} is wider than 16 bits")
    return ((value & 0xFF, False), (value >> 8, False))


def word_value(word):
    return word[0][0] | (word[1][0] << 8)


def word_bytes(values):
    data = []
    for value in values:
        data += [value & 0xFF, value >> 8]
    return data


def frame_crc(soi_data_byte, slot_words):
    return crc16([soi_data_byte] + word_bytes(slot_words))


def lane_frame_words(slot_words, image_number, pattern_position):
    if len(slot_words) != SLOTS:
        raise ValueError(f"a lane frame carries {SLOTS} words, not {len(slot_words)}")
    soi = soi_word(pattern_position, image_number)
    words = [soi] + [data_word(value) for value in slot_words]
    words.append(data_word(frame_crc(soi[1][0], slot_words)))
    return words


def word_grid(n):
    if n < 0:
        raise ValueError("image index must not be negative")
    return math.ceil(n * PATTERN_WORDS / PATTERN_IMAGES)


def encode_words(words, rd=-1):
    codes = []
    for word in words:
        for byte, is_k in word:
            code, rd = encode_8b10b(byte, is_k, rd)
            codes.append(code)
    return codes, rd


def code_bits(codes):
    bits = []
    for code in codes:
        bits += [(code >> i) & 1 for i in range(10)]
    return bits


def decode_stream(bits, offset=0, rd=-1):
    symbols = []
    for start in range(offset, len(bits) - 9, 10):
        code = sum(bits[start + i] << i for i in range(10))
        byte, is_k, rd, error = decode_8b10b(code, rd)
        symbols.append((byte, is_k, error))
    return symbols


# lanes

def lane_slot_words(image, map_entries=None):
    from .stdmap import map_target, standard_map

    if map_entries is None:
        map_entries = standard_map()
    lanes = []
    for lane in range(LANES):
        words = []
        for slot in range(SLOTS):
            target = map_target(lane, map_entries[lane][slot])
            if target is None:
                words.append(0)
            else:
                e, p = target
                words.append(image.energy[e][p] | (image.time[e][p] << 13))
        lanes.append(words)
    return lanes


def lane_streams(images, first_image=0, map_entries=None, code_errors=None,
                 dead_lanes=None, lead_idle_words=0, seed=0):
    code_errors = code_errors or {}
    dead_lanes = dead_lanes or {}
    generator = random.Random(seed)
    slot_words = [lane_slot_words(image, map_entries) for image in images]
    streams = []
    for lane in range(LANES):
        length = lead_idle_words + word_grid(first_image + len(images)) - word_grid(first_image)
        mode = dead_lanes.get(lane)
        if mode == "silent":
            streams.append([0] * (20 * length))
            continue
        if mode == "garbage":
            streams.append([generator.getrandbits(1) for _ in range(20 * length)])
            continue
        if mode is not None:
            raise ValueError(f"dead lane mode {mode!r} is not silent or garbage")

        errors = set(code_errors.get(lane, ()))
        rd = -1
        codes, rd = encode_words([idle_word()] * lead_idle_words, rd)
        for index in range(len(images)):
            n = first_image + index
            words = lane_frame_words(slot_words[index][lane], n % 32, n % PATTERN_IMAGES)
            words += [idle_word()] * (word_grid(n + 1) - word_grid(n) - FRAME_WORDS)
            for position, word in enumerate(words):
                if 1 <= position <= SLOTS and (index, position - 1) in errors:
                    # the invalid group is neutral, so the sender keeps its disparity
                    codes.append(INVALID_CODE)
                    code, rd = encode_8b10b(word[1][0], word[1][1], rd)
                    codes.append(code)
                    continue
                more, rd = encode_words([word], rd)
                codes += more
        streams.append(code_bits(codes))
    return streams
