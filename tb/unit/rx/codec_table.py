"""Write the 8b/10b tables of the reference model for the codec testbench."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from l1calo import link  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    args = parser.parse_args()

    # decode: one line per (rd, code), rd 0 negative: error comma soi rd_after data
    with open(os.path.join(args.directory, "decode.hex"), "w") as out:
        for rd_bit in (0, 1):
            rd = 1 if rd_bit else -1
            for code in range(1024):
                byte, is_k, rd_after, error = link.decode_8b10b(code, rd)
                comma = is_k and byte == link.K28_5
                soi = is_k and byte == link.K27_7
                link_error = error or (is_k and not (comma or soi))
                data = 0 if (link_error or is_k) else byte
                value = (link_error << 11) | (comma << 10) | (soi << 9) | ((rd_after > 0) << 8) | data
                out.write(f"{value:03x}\n")

    # encode: one line per (rd, symbol), symbols 0-255 data, 256 K28.5, 257 K27.7: rd_after code
    with open(os.path.join(args.directory, "encode.hex"), "w") as out:
        for rd_bit in (0, 1):
            rd = 1 if rd_bit else -1
            for symbol in range(258):
                if symbol < 256:
                    code, rd_after = link.encode_8b10b(symbol, False, rd)
                else:
                    byte = link.K28_5 if symbol == 256 else link.K27_7
                    code, rd_after = link.encode_8b10b(byte, True, rd)
                out.write(f"{((rd_after > 0) << 10) | code:03x}\n")

    # crc check value and the constants the testbenches use
    with open(os.path.join(args.directory, "constants.hex"), "w") as out:
        out.write(f"{link.crc16(b'123456789'):04x}\n")
        out.write(f"{link.INVALID_CODE:04x}\n")


if __name__ == "__main__":
    main()
