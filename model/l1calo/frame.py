from .cluster import image_result
from .link import crc16, data_word, encode_words, soi_word, word_bytes, word_value

FRAME_WORDS = 22
VARIANT_BIT = {"E": 0, "N": 1}


def header_bits(image_number, pattern_position, variant, dead_lane_mask):
    if not 0 <= image_number <= 0xFFFF:
        raise ValueError(f"image number {image_number} does not fit in 16 bits")
    if not 0 <= pattern_position <= 4:
        raise ValueError(f"pattern position {pattern_position} is outside 0 to 4")
    if not 0 <= dead_lane_mask <= 0xFFFFFFFF:
        raise ValueError("dead-lane mask does not fit in 32 bits")
    return (image_number << 48) | (pattern_position << 45) | (VARIANT_BIT[variant] << 44) | dead_lane_mask


def trailer_bits(result, crc_error_mask):
    if not 0 <= crc_error_mask <= 0xFFFFFFFF:
        raise ValueError("CRC-error mask does not fit in 32 bits")
    pairs = result.pair_count if result.variant == "N" else 0
    return (result.count << 60) | (pairs << 52) | (result.found << 44) | crc_error_mask


def split_words(quantity):
    return ([(quantity >> 48) & 0xFFFF, (quantity >> 32) & 0xFFFF],
            [(quantity >> 16) & 0xFFFF, quantity & 0xFFFF])


def output_frame(result, header, trailer):
    head = header_bits(header["image_number"], header["pattern_position"], result.variant,
                       header.get("dead_lane_mask", 0))
    tail = trailer_bits(result, trailer.get("crc_error_mask", 0))

    payload_a, payload_b = [], []
    for quantity in [head] + list(result.records) + [tail]:
        upper, lower = split_words(quantity)
        payload_a += upper
        payload_b += lower

    soi = soi_word(header["pattern_position"], header["image_number"])
    frames = []
    for payload in (payload_a, payload_b):
        words = [soi] + [data_word(value) for value in payload]
        words.append(data_word(crc16(word_bytes(payload))))
        frames.append(words)
    return frames[0], frames[1]


def frame_payload(words):
    return [word_value(word) for word in words[1:FRAME_WORDS - 1]]


def image_frame(image, variant, regs, image_number, pattern_position,
                dead_lane_mask=0, crc_error_mask=0):
    result = image_result(image, variant, regs)
    return output_frame(result,
                        {"image_number": image_number, "pattern_position": pattern_position,
                         "dead_lane_mask": dead_lane_mask},
                        {"crc_error_mask": crc_error_mask})


def encode_frame(words_a, words_b, rd_a=-1, rd_b=-1):
    codes_a, rd_a = encode_words(words_a, rd_a)
    codes_b, rd_b = encode_words(words_b, rd_b)
    return codes_a, codes_b, rd_a, rd_b
