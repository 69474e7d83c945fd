# reader of the delay files that nextpnr writes with --sdf, shared by the hold and setup reports
import collections
import csv
import re

TRIPLE = re.compile(r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)")
EDGE = re.compile(r"\((posedge|negedge) (\S+)\)")
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI"}
SKIPPED = (")", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", "(CELL", "(DELAYFILE")
HEADERS = ("(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(TIMESCALE")

# edges: pin -> [(sink, min, max)]; launches: (clock pin, output, min, max);
# checks: (data pin, clock pin, clock edge, setup, hold); a pin is (instance, port)
Delays = collections.namedtuple("Delays", "edges clock_source launches checks")


class SdfError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    # the divider is the last slash that is not escaped
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), unescape(text[index + 1:])
    raise SdfError(f"no pin in '{text}'")


def bounds(text, number):
    triples = TRIPLE.findall(text)
    if not triples:
        raise SdfError(f"line {number}: no delay in {text}")
    return min(float(triple[0]) for triple in triples), max(float(triple[2]) for triple in triples)


def read(path):
    edges = collections.defaultdict(list)
    clock_source = {}
    launches = []
    checks = set()
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text in SKIPPED:
                continue
            if text.startswith(HEADERS):
                if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
                    raise SdfError(f"line {number}: unexpected time scale {text}")
                continue
            if text.startswith("(CELLTYPE"):
                instance = None
                continue
            if text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
                continue
            fields = text.split()
            if fields[0] == "(INTERCONNECT":
                source, sink = split_pin(fields[1]), split_pin(fields[2])
                low, high = bounds(text, number)
                edges[source].append((sink, low, high))
                if sink[1] in CLOCK_PINS:
                    clock_source[sink] = source
                continue
            if fields[0] == "(IOPATH":
                start, end = unescape(fields[1]), unescape(fields[2])
                low, high = bounds(text, number)
                if start in CLOCK_PINS:
                    launches.append(((instance, start), (instance, end), low, high))
                else:
                    edges[(instance, start)].append(((instance, end), low, high))
                continue
            if fields[0] == "(PORT":
                raise SdfError(f"line {number}: port delays without interconnect are not supported")
            if fields[0] == "(SETUPHOLD":
                edges_found = EDGE.findall(text)
                triples = TRIPLE.findall(text)
                if len(edges_found) != 2 or len(triples) != 2:
                    raise SdfError(f"line {number}: cannot read {text}")

                # the first triple is the setup time and the second the hold time; the writer lists
                # each check for both data edges, so the set keeps one
                setup = max(float(triples[0][0]), float(triples[0][2]))
                hold = max(float(triples[1][0]), float(triples[1][2]))
                data, clock = unescape(edges_found[0][1]), unescape(edges_found[1][1])
                checks.add(((instance, data), (instance, clock), edges_found[1][0], setup, hold))
                continue
            if fields[0] in ("(WIDTH", "(PERIOD"):
                continue
            raise SdfError(f"line {number}: cannot read {text}")
    return Delays(edges, clock_source, launches, sorted(checks))


def global_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def clock_names(path):
    names = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            names[(row["driver"], row["port"])] = global_name(row["net"])
    return names


def timed_clocks(path):
    with open(path, newline="") as handle:
        timed = [row["clock"] for row in csv.DictReader(handle) if row.get("timed") == "yes"]
    if not timed:
        raise SdfError(f"{path} lists no timed clock")
    return timed
