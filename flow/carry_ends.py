#!/usr/bin/env python3
# nextpnr-ecp5 ends a carry chain with a feed-out cell whenever the last carry out is connected,
# read or not, which costs two logic cells a chain; a carry out that nothing reads is left open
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


def open_carry_ends(netlist):
    opened = 0
    for name, module in expect_object(netlist.get("modules"), "modules").items():
        read = readers(expect_object(module, f"module {name}"))
        for cell in module.get("cells", {}).values():
            if cell["type"] != "CCU2C":
                continue
            bits = cell["connections"].get("COUT")
            if bits is None or len(bits) != 1:
                raise NetlistError("CCU2C without a one-bit COUT connection")
            if isinstance(bits[0], int) and read.get(bits[0], 0) == 0:
                cell["connections"]["COUT"] = ["x"]
                opened += 1
    return opened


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
        opened = open_carry_ends(netlist)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, NetlistError) as error:
        print(f"carry_ends: error: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        json.dump(netlist, handle)
    print(f"carry_ends: {opened} unread carry outs left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
