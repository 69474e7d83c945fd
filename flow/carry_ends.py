#!/usr/bin/env python3
# nextpnr-ecp5 ends a carry chain with a feed-out cell whenever the last carry out is connected,
# read or not, and starts one with a feed-in cell whenever the first carry in is connected,
# constant or not, two logic cells each; such a carry out or carry in that nothing depends on is
# left open
import argparse
import json
import sys


class NetlistError(Exception):
    pass


def expect_object(value, what):
    if not isinstance(value, dict):
        raise NetlistError(f"{what} is not a JSON object")
    return value


def readers(module):
    count = {}
    for name, cell in expect_object(module.get("cells", {}), "cells").items():
        expect_object(cell, f"cell {name}")
        if "type" not in cell or "connections" not in cell:
            raise NetlistError(f"cell {name} has no type or no connections")
        directions = cell.get("port_directions")
        if directions is None:
            raise NetlistError(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            if port not in directions:
                raise NetlistError(f"cell {name} port {port} has no direction")
            if directions[port] != "output":
                for bit in bits:
                    count[bit] = count.get(bit, 0) + 1
    for name, port in expect_object(module.get("ports", {}), "ports").items():
        if "direction" not in port or "bits" not in port:
            raise NetlistError(f"module port {name} has no direction or no bits")
        if port["direction"] != "input":
            for bit in port["bits"]:
                count[bit] = count.get(bit, 0) + 1
    return count


def one_bit(cell, port):
    bits = cell["connections"].get(port)
    if bits is None or len(bits) != 1:
        raise NetlistError(f"CCU2C without a one-bit {port} connection")
    return bits[0]


def carry_in_ignored(cell, read):
    # a constant carry in matters only through the first half; it can be left open when that
    # half's LUT is zero for every value its inputs can take and its sum is not read
    if isinstance(one_bit(cell, "CIN"), int):
        return False
    if read.get(one_bit(cell, "S0"), 0) if isinstance(one_bit(cell, "S0"), int) else False:
        return False
    text = str(cell.get("parameters", {}).get("INIT0", ""))
    if not text or set(text) - {"0", "1"}:
        return False
    table = int(text, 2)
    choices = []
    for port in ("A0", "B0", "C0", "D0"):
        bit = one_bit(cell, port)
        choices.append([0, 1] if isinstance(bit, int) or bit not in ("0", "1") else [int(bit)])
    for a in choices[0]:
        for b in choices[1]:
            for c in choices[2]:
                for d in choices[3]:
                    if (table >> (d * 8 + c * 4 + b * 2 + a)) & 1:
                        return False
    return True


def open_carry_ends(netlist):
    opened = 0
    heads = 0
    for name, module in expect_object(netlist.get("modules"), "modules").items():
        read = readers(expect_object(module, f"module {name}"))
        for cell in module.get("cells", {}).values():
            if cell["type"] != "CCU2C":
                continue
            bit = one_bit(cell, "COUT")
            if isinstance(bit, int) and read.get(bit, 0) == 0:
                cell["connections"]["COUT"] = ["x"]
                opened += 1
            if one_bit(cell, "CIN") != "x" and carry_in_ignored(cell, read):
                cell["connections"]["CIN"] = ["x"]
                heads += 1
    return opened, heads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        if not expect_object(netlist, "netlist").get("modules"):
            raise NetlistError("netlist has no modules")
        opened, heads = open_carry_ends(netlist)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, NetlistError) as error:
        print(f"carry_ends: error: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        json.dump(netlist, handle)
    print(f"carry_ends: {opened} unread carry outs and {heads} ignored carry ins left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
