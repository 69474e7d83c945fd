#!/usr/bin/env python3
import argparse
import dataclasses
import json
import math
import os
import pathlib
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from l1calo import gain, link, stdmap  # noqa: E402
from l1calo.cluster import COUNT_MAX, Registers, image_result  # noqa: E402
from l1calo.frame import output_frame  # noqa: E402
from l1calo.image import ETA_ROWS, PHI_COLUMNS, ENERGY_MAX, Image  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "tb", "unit", "eth"))
import make_frames  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# time in picoseconds
BIT_PS = 5000.0 / 3.0
WORD_PS = 20 * BIT_PS
IMAGE_PS = 1_280_000
LATENCY_LIMIT_PS = 700_000
LANES = 32
SIDE_LANES = 16
SLOTS = 34
ALL_LANES = (1 << LANES) - 1
SIDE_MASK = ((1 << SIDE_LANES) - 1, ((1 << SIDE_LANES) - 1) << SIDE_LANES)
DOMAINS = ("core", "tx", "rx_left", "rx_right", "eth", "rgmii_rx")

# register map
SEED_THRESHOLD = 0x0010
TIME_WINDOW = 0x0011
STRIP_LIMIT = 0x0012
PAIR_THRESHOLD = 0x0013
CONTROL = 0x0001
EPOCH_CLEAR = 0x1
MAP_SWAP = 0x2
MAP_BASE = 0x1000
# the host waits this long after the board reset before its first request (rgmii_rx monitor return)
LINK_PS = 25_000_000
RESET_REGISTERS = Registers(seed_threshold=200, time_window=1, strip_limit=4, pair_threshold=1000)

# figures of the clock and reset and receive sections, with the testbench's hold-off and PLL lock time
MONITOR_RETURN_PS = 24_600_000
PLL_RESET_PS = 1_000_000
PLL_LOCK_PS = 2_000_000
HOLDOFF_CYCLES = 500
HOLDOFF_PS = HOLDOFF_CYCLES * 8_000
# edge clock start and reset release after a monitor sees a clock
CLOCK_START_PS = 300_000
CORE_UP_PS = MONITOR_RETURN_PS + PLL_RESET_PS + PLL_LOCK_PS + HOLDOFF_PS + 1_000_000
# a relock restarts each PLL that locks on another phase than the wanted one: its reset, its lock
# and the lock filter; 40 restarts cover 99.5 % of relocks (clocks and resets, relock phase)
RESTART_PS = PLL_RESET_PS + PLL_LOCK_PS + 600_000
RELOCK_RESTARTS = 40
RELOCK_PS = CORE_UP_PS + RELOCK_RESTARTS * RESTART_PS + 1_000_000

# delay training (receive section): taps of the dwell plus 21 cycles of move and settling, then
# up to 552 cycles of grant, choosing, centring and hand-back; a side trains its lanes one at a time
RX_CYCLE_PS = 20_000 / 3
TAPS = 128
DESIGN_DWELL = 512
TESTBENCH_DWELL = 32
# a measurement that holds two idle gaps of a running link, two 39-word periods of 5 cycles
FRAMED_DWELL = 2 * 39 * 5
TRAINING_MARGIN_PS = 2_000_000

# register access time through the rgmii pins in requests of 64 accesses (the request frame,
# the accesses and the response frame); the testbench fails when the setup is late
ACCESS_PS = 320_000
# an event holds the host from 10 us before it, and a reset can end up to 2 us late while the
# host times its end against an access
EVENT_HOST_PS = (12_000_000, 15_000_000)
RESET_STRETCH_PS = 2_000_000
# a receive reset ends after its reads, which may wait for the host behind another event
RX_STRETCH_PS = 8_000_000
MAP_WRITES = LANES * SLOTS


def lane_training_ps(dwell, hand_back=552):
    return (8 + TAPS * (dwell + 21) - 4 + hand_back) * RX_CYCLE_PS


def set_training_dwell(dwell):
    """Training allowances for one dwell: a side's sixteen lanes one after another, then the 2 us
    margin and three images to alignment. Below the framed dwell a measurement can miss every idle
    gap of a running link, so the senders send idle words while their lanes train."""
    global TRAINING_DWELL, IDLE_WHILE_TRAINING, LANE_TRAINING_PS, SHORTEST_TRAINING_PS, RX_TRAINING_PS, ALIGN_PS
    global SECOND_BANK_PS
    if dwell <= 16:
        raise SystemExit(f"a training dwell of {dwell} cycles does not exceed the settling time of 16")
    TRAINING_DWELL = dwell
    IDLE_WHILE_TRAINING = dwell < FRAMED_DWELL
    LANE_TRAINING_PS = lane_training_ps(dwell)
    SHORTEST_TRAINING_PS = lane_training_ps(dwell, hand_back=29)
    RX_TRAINING_PS = training_window_ps(SIDE_LANES) + 3 * IMAGE_PS
    # lanes trained, then up to five images to a position-0 alignment and one more for the swap
    ALIGN_PS = max(MONITOR_RETURN_PS + RX_TRAINING_PS, CORE_UP_PS + (MAP_WRITES + 8) * ACCESS_PS) + 6 * IMAGE_PS
    # timed requests go ahead of the setup, so the second bank takes up to 40 us longer
    SECOND_BANK_PS = ALIGN_PS + 2 * IMAGE_PS + (MAP_WRITES + 8) * ACCESS_PS + 40_000_000


def training_window_ps(lanes):
    return lanes * LANE_TRAINING_PS + TRAINING_MARGIN_PS


def hunt_limit_ps():
    # a lane in Hunt gives up at its second hunt tick, and the ticks come every 2^ceil(log2 dwell) cycles
    return 2 * 2 ** math.ceil(math.log2(TRAINING_DWELL)) * RX_CYCLE_PS


set_training_dwell(TESTBENCH_DWELL)

MISS_NEVER, MISS_ALLOWED, MISS_BEFORE_FIRST = 0, 1, 2

# first frame after configuration: first_pass crosses into the core through two flops, and the
# first bit of an SOI at the pins reaches the epoch control in about 150 ns (the word, 8 receive
# cycles to the buffer, up to 4 core cycles of crossing and two registers), taken as 300 ns
CORE_CYCLE_PS = 32_000 / 3
TRAINING_SYNC_PS = 3 * CORE_CYCLE_PS
SOI_TO_EPOCH_PS = 300_000

# a lane that joins after the collection moves the epoch at the pass to position 0 after its first
# position-0 SOI, so it may miss releases for up to nine images after its alignment (image timing,
# core epoch)
MOVE_IMAGES = 9


class ImageSpec:
    def __init__(self, raw, regs, label):
        self.raw = raw
        self.regs = regs
        self.label = label
        self.modes = {}
        self.code_errors = set()
        self.crc_errors = set()
        self.dead_required = 0
        self.dead_allowed = 0
        self.cut = 0
        self.crc_allowed = 0
        self.miss = MISS_NEVER
        self.restart = False
        self.crc_required = 0
        self.case = None


class Scenario:
    def __init__(self, name, variant, seed, first_image, hold_ps=0, trained_together=True):
        self.name = name
        self.variant = variant
        self.rng = random.Random(seed)
        self.first_image = first_image
        self.lead_words = 30
        self.stream_start_ps = 50_000.0
        self.board_reset_release_ps = 300_000
        self.ref_phase_ps = 500 + self.rng.randrange(3500)
        self.osc_phase_ps = 1000 + self.rng.randrange(7000)
        self.rgmii_phase_ps = 1000 + self.rng.randrange(7000)
        # the phy clock runs 40 to 100 ppm off the oscillator and wanders by 50 ppm more
        self.rgmii_ppm = self.rng.choice((-1, 1)) * self.rng.uniform(40.0, 100.0)
        self.rgmii_wander = (50.0, 170_000_000.0)
        self.skew_bits = [0.0] * LANES
        self.drift_amplitude_ps = (0.0, 0.0)
        self.drift_period_ps = (60_000_000.0, 45_000_000.0)
        self.drift_phase = (0.0, 0.0)
        self.events = []
        self.quiet = []
        self.idle_checks = []
        self.divider_checks = []
        # (PLL, time, reference edge of the model's grid): the first lock of that PLL after that
        # time lands on that edge instead of drawing
        self.pll_locks = []
        # the image whose frame gives the latency of the run (the first frame without one), and
        # ranges of images whose frames may come earlier by the epoch moves still to come
        self.latency_reference = None
        self.latency_moves = []
        # the quiet window of the first pattern start ends 2 us after the first test SOI, or at the
        # first frame
        self.quiet_first_frame = False
        # bounds on the time from the end of both sides' first training passes to the first frame
        self.training_wait = None
        # (side, low, high): that side's first pass must end after low and both by high
        self.race_pass_end = None
        self.timed_writes = []
        self.second_bank = False
        self.plain_registers = False
        self.images = []
        self.last_regs = None
        self.since_change = 3
        # register steps around the setup, register reads between images, and replayed protocol cases
        self.checks_before_swap = []
        self.checks_after_swap = []
        self.checks_after_ready = []
        self.checks_after_setup = []
        self.timed_accesses = []
        self.replay = []
        # settings written before the first alignment, and the map of the second bank
        self.settings = []
        self.idle_map = None
        # pair count of the requirements, taken from the model's clusters
        self.strict_pairs = False
        # the board may be reset until hold_ps, so the lanes train again after it
        # the host sees the swap done up to about 6 us late, behind its polls and timed requests
        self.warmup = math.ceil((ALIGN_PS + hold_ps) / IMAGE_PS) + 8
        for _ in range(self.warmup):
            spec = ImageSpec(Image(), None, "warm-up")
            spec.dead_allowed = ALL_LANES
            spec.miss = MISS_BEFORE_FIRST
            spec.restart = True
            self.images.append(spec)
        self.test_start = len(self.images)
        if trained_together:
            self.train(ALL_LANES, 0, hold_ps + self.board_reset_release_ps + MONITOR_RETURN_PS + CLOCK_START_PS)

    # word grid

    @property
    def grid_origin_ps(self):
        first_word = link.word_grid(self.first_image) - self.lead_words
        return self.stream_start_ps - first_word * WORD_PS

    def soi_ps(self, index):
        return self.grid_origin_ps + link.word_grid(self.first_image + index) * WORD_PS

    def position(self, index):
        return (self.first_image + index) % 5

    def first_index_after(self, time_ps, position=None):
        index = 0
        while self.soi_ps(index) < time_ps or (position is not None and self.position(index) != position):
            index += 1
        return index

    @property
    def test_count(self):
        return len(self.images) - self.test_start

    # content

    def add(self, raw, regs, label):
        if self.plain_registers:
            regs = RESET_REGISTERS
        # a request of register writes and its response take about 2.3 us through the pins, so
        # the registers change at most every third image
        changed = regs is not None and self.last_regs is not None and regs != self.last_regs
        while changed and self.since_change < 3:
            self.images.append(ImageSpec(shower_image(self.rng), self.last_regs, "spacer"))
            self.since_change += 1
        spec = ImageSpec(raw, regs, label)
        self.images.append(spec)
        self.since_change = 1 if changed else self.since_change + 1
        if regs is not None:
            self.last_regs = regs
        return spec

    def add_random(self, count, registers=True):
        for _ in range(count):
            self.add(shower_image(self.rng), random_registers(self.rng) if registers else None,
                     f"random {self.test_count}")

    def fill_until(self, index, registers=True):
        while len(self.images) <= index:
            self.add_random(1, registers)

    def lane_skew(self, spread_bits, diverse=False):
        # two sampling phases a side keep the lane edges on few distinct times, which the
        # simulator needs; a diverse run gives every lane its own phase
        phases = [[self.rng.uniform(0.05, 0.95) for _ in range(2)] for _ in range(2)]
        skew = []
        for lane in range(LANES):
            fraction = self.rng.uniform(0.05, 0.95) if diverse else phases[lane // SIDE_LANES][lane % 2]
            skew.append(round(self.rng.randrange(spread_bits) + fraction, 3))
        self.skew_bits = skew

    def drift_ps(self, side, time_ps):
        amplitude = self.drift_amplitude_ps[side]
        if amplitude == 0.0:
            return 0.0
        return amplitude * math.sin(2.0 * math.pi * time_ps / self.drift_period_ps[side] + self.drift_phase[side])

    # disturbances

    def mark(self, first_ps, last_ps, miss=False, restart=False, dead=0):
        for index, spec in enumerate(self.images):
            if index >= self.test_start and first_ps <= self.soi_ps(index) <= last_ps:
                if miss:
                    spec.miss = MISS_ALLOWED
                if restart and self.position(index) == 0:
                    spec.restart = True
                spec.dead_allowed |= dead

    def train(self, mask, first_ps, start_ps, lanes=SIDE_LANES):
        """The lanes in mask train from start_ps at the latest, a side's lanes one after another,
        and are done by the returned time. With a short dwell their senders send idle words from
        the first image at first_ps until then."""
        until = start_ps + training_window_ps(lanes)
        if IDLE_WHILE_TRAINING:
            last = self.first_index_after(until)
            self.fill_until(last)
            for spec in self.images[self.first_index_after(first_ps):last]:
                for lane in range(LANES):
                    if (mask >> lane) & 1 and lane not in spec.modes:
                        spec.modes[lane] = "idle"
                        spec.dead_required |= 1 << lane
                        spec.dead_allowed |= 1 << lane
        return until

    def lane_joins(self, side_start_ps):
        """After a side reset its training engine takes the lanes in lane order, so lane k of a side
        has its delay at most k + 1 lane trainings after the side starts. Returns the first image
        after that for each lane."""
        return [self.first_index_after(side_start_ps[lane // SIDE_LANES] + (lane % SIDE_LANES + 1) * LANE_TRAINING_PS
                                       + TRAINING_MARGIN_PS) for lane in range(LANES)]

    def train_in_turn(self, first_ps, joins):
        """With a short dwell each lane sends idle words from the first image at first_ps until its
        image in joins, and frames from then on while the lanes after it train. A lane aligns on the
        SOI of its first frame and may be dead in that image and the two after it. This applies to
        the images made so far, so it follows the last fill; a lane that joins later stays idle."""
        first = self.first_index_after(first_ps)
        for lane, join in enumerate(joins):
            for spec in self.images[first:join]:
                if IDLE_WHILE_TRAINING and lane not in spec.modes:
                    spec.modes[lane] = "idle"
                    spec.dead_required |= 1 << lane
                spec.dead_allowed |= 1 << lane
            for spec in self.images[join:join + 3]:
                spec.dead_allowed |= 1 << lane

    def reset(self, domain, start_ps, length_ps=250_000):
        """Returns the latest end of the reset."""
        self.events.append(("reset", DOMAINS.index(domain), int(start_ps), int(start_ps + length_ps)))
        stretch = 0 if domain == "eth" else RX_STRETCH_PS if domain.startswith("rx_") else RESET_STRETCH_PS
        return start_ps + length_ps + stretch

    def core_outage(self, start_ps, end_ps, extra_ps=0):
        """Frames may be lost until the epoch realigns on a position-0 image. Images are released
        from the first pattern start after the alignment, which is that image when the epoch starts
        in the period before it and otherwise the next position-0 image (shell core path, epoch and
        alignment). The lanes rejoin up to two images after the first release."""
        realign = self.first_index_after(end_ps + extra_ps + 200_000, position=0)
        first_release = realign + 5
        self.fill_until(first_release + 3, registers=not self.plain_registers)
        self.mark(start_ps - 2 * IMAGE_PS - LATENCY_LIMIT_PS, self.soi_ps(first_release) - 1, miss=True, restart=True)
        self.images[first_release].restart = True
        # the transmit link stops with the epoch and cuts the word on the line when it starts again
        self.quiet.append((int(start_ps), int(self.soi_ps(first_release) + 2_000_000)))
        for first in (realign, first_release):
            for index in range(first, first + 3):
                self.images[index].dead_allowed = ALL_LANES
        return realign

    def side_outage(self, mask, start_ps, end_ps, recover_ps):
        """Dead for a frame cut by the outage, perhaps dead until the lanes have trained again.
        A cut frame's slots before the dead point are live (receive section, release, dead slots
        and rejoin), so its lanes are flagged but its records must not depend on them."""
        last = self.first_index_after(end_ps + recover_ps)
        self.fill_until(last + 1)
        self.mark(start_ps - IMAGE_PS - 200_000, end_ps + recover_ps, dead=mask)
        for index, spec in enumerate(self.images):
            frame_start = self.soi_ps(index)
            frame_end = frame_start + 36 * WORD_PS
            if start_ps < frame_end - 200_000 and end_ps > frame_start + 200_000:
                spec.dead_required |= mask
                spec.dead_allowed |= mask
                spec.cut |= mask
        return last

    def safe_content(self):
        # an image whose dead lanes are uncertain has clusters only where those lanes cannot reach
        for spec in self.images[self.test_start:]:
            uncertain = (spec.dead_allowed & ~spec.dead_required) | spec.cut
            if uncertain:
                columns = safe_columns(uncertain)
                spec.raw = shower_image(self.rng, columns=columns) if columns else Image()
                spec.label = "safe " + spec.label


def load_case(name):
    path = os.path.join(CASES, name + ".json")
    if not os.path.exists(path):
        raise SystemExit(f"test case {name} not found in {CASES}: run the case generator first")
    with open(path) as handle:
        case = json.load(handle)
    lanes = case["lanes"]
    raw = case["image"] if lanes["raw_image"] == "image" else lanes["raw_image"]
    registers = Registers(**case["registers"])
    return case, Image.from_list(raw), registers, lanes


def case_names(variant, standard_only=True):
    names = []
    for file_name in sorted(os.listdir(CASES)):
        if not file_name.endswith(".json"):
            continue
        with open(os.path.join(CASES, file_name)) as handle:
            case = json.load(handle)
        if case["variant"] != variant:
            continue
        lanes = case["lanes"]
        if standard_only and (lanes["dead_lane_mask"] or lanes["code_errors"]):
            continue
        names.append(case["name"])
    return names


# images

def lane_columns(lanes_mask):
    entries = stdmap.standard_map()
    columns = set()
    for lane in range(LANES):
        if (lanes_mask >> lane) & 1:
            for entry in entries[lane]:
                target = stdmap.map_target(lane, entry)
                if target is not None:
                    columns.add(target[1])
    return columns


def column_distance(a, b):
    d = abs(a - b) % PHI_COLUMNS
    return min(d, PHI_COLUMNS - d)


def safe_columns(avoid_lanes):
    # a window reaches six columns from its seed and the isolation square two
    avoid = lane_columns(avoid_lanes)
    return [p for p in range(PHI_COLUMNS) if all(column_distance(p, c) >= 8 for c in avoid)]


def shower_image(rng, showers=None, columns=None, saturate=False):
    columns = columns if columns is not None else list(range(PHI_COLUMNS))
    energy = {}
    times = {}
    count = showers if showers is not None else rng.randint(1, 9)
    for _ in range(count):
        e0 = rng.randrange(ETA_ROWS)
        p0 = rng.choice(columns)
        peak = rng.randint(150, 8191)
        time = rng.randrange(8)
        for de in (-2, -1, 0, 1, 2):
            for dp in (-2, -1, 0, 1, 2):
                e = e0 + de
                if not 0 <= e < ETA_ROWS:
                    continue
                p = (p0 + dp) % PHI_COLUMNS
                if p not in columns:
                    continue
                share = peak * (0.28 ** max(abs(de), abs(dp))) * rng.uniform(0.6, 1.2)
                value = min(ENERGY_MAX, energy.get((e, p), 0) + int(share))
                if value == 0:
                    continue
                energy[(e, p)] = value
                if (e, p) not in times or rng.random() < 0.2:
                    times[(e, p)] = (time + rng.choice((0, 0, 0, 1, -1))) % 8
    if saturate and energy:
        energy[rng.choice(sorted(energy))] = ENERGY_MAX
    crystals = []
    for (e, p), value in sorted(energy.items()):
        crystals.append((e, p, value, times[(e, p)], 0, int(value == ENERGY_MAX)))
    return Image.from_crystals(crystals)


def random_registers(rng):
    return Registers(seed_threshold=rng.choice([60, 100, 150, 200, 400]), time_window=rng.randrange(8),
                     strip_limit=rng.randrange(8), pair_threshold=rng.choice([0, 500, 1000, 3000]))


# scenarios

def images(variant):
    """Every standard case of the variant, code and CRC errors, and a lane that goes silent."""
    scenario = Scenario("images", variant, 11, 3)
    scenario.lane_skew(24)
    scenario.drift_amplitude_ps = (120.0, 90.0)
    scenario.drift_phase = (0.3, 2.1)
    for name in case_names(variant):
        case, raw, regs, _ = load_case(name)
        scenario.add(raw, regs, name).case = case

    case, raw, regs, lanes = load_case("code_errors")
    spec = scenario.add(raw, regs, case["name"])
    spec.case = case
    spec.code_errors = {tuple(item) for item in lanes["code_errors"]}
    spec = scenario.add(shower_image(scenario.rng), regs, "CRC error on lane 9")
    spec.crc_errors = {9}
    spec = scenario.add(shower_image(scenario.rng), regs, "code errors on lanes 2 and 27, CRC error on lane 30")
    spec.code_errors = {(2, 11), (27, 30)}
    spec.crc_errors = {30}
    scenario.add_random(3)

    # the lane stops sending for good, so it is dead from its first silent frame
    case, raw, regs, lanes = load_case("dead_lane_" + variant.lower())
    silent = scenario.add(raw, regs, case["name"])
    silent.case = case
    scenario.add_random(3)
    first = scenario.images.index(silent)
    for spec in scenario.images[first:]:
        for lane in range(LANES):
            if (lanes["dead_lane_mask"] >> lane) & 1:
                spec.modes[lane] = "silent"
    return scenario


def lost_lane(variant):
    """A lane lost for two images realigns on its own while the others keep their images;
    meanwhile core resets inside an image at each pattern position (DR-2), then the
    transmit and RGMII receive resets."""
    lost = 7
    scenario = Scenario("lost_lane", variant, 41, 0)
    scenario.plain_registers = True
    scenario.second_bank = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (100.0, 100.0)
    scenario.add_random(2)
    garbage = [scenario.test_start + 2, scenario.test_start + 3]
    scenario.add_random(2)
    for index in garbage:
        spec = scenario.images[index]
        spec.modes[lost] = "garbage"
        spec.label += f", lane {lost} garbage"
        spec.raw = shower_image(scenario.rng, columns=sorted(lane_columns(1 << lost)), showers=2)
    # the lane trains once its retry has failed, at the latest one hunt limit after the garbage
    end_of_garbage = scenario.soi_ps(garbage[-1] + 1)
    back_ps = scenario.train(1 << lost, end_of_garbage, end_of_garbage + hunt_limit_ps(), lanes=1) + 3 * IMAGE_PS

    index = scenario.first_index_after(SECOND_BANK_PS)
    for position in range(5):
        index = scenario.first_index_after(scenario.soi_ps(index), position=position)
        start = scenario.soi_ps(index) + 400_000 + scenario.rng.randrange(400_000)
        scenario.fill_until(index + 1)
        realign = scenario.core_outage(start, scenario.reset("core", start, 300_000))
        first_release = realign + 5
        scenario.fill_until(first_release + 10)
        for check in range(first_release, first_release + 10):
            scenario.images[check].label += f", after the reset at position {position}"
        index = first_release + 10

    start = scenario.soi_ps(index) + 500_000
    end = scenario.reset("tx", start)
    restart = scenario.first_index_after(end + 200_000, position=0)
    scenario.fill_until(restart + 4)
    scenario.mark(start - 2 * IMAGE_PS - LATENCY_LIMIT_PS, scenario.soi_ps(restart) + IMAGE_PS, miss=True)
    # the reset cuts the word on the line
    scenario.quiet.append((int(start - WORD_PS), int(scenario.soi_ps(restart) + 2_000_000)))
    index = max(restart + 4, scenario.first_index_after(end + 30_000_000))
    scenario.fill_until(index + 1)
    scenario.reset("rgmii_rx", scenario.soi_ps(index) + 700_000)
    scenario.fill_until(index + 3)

    last = scenario.first_index_after(back_ps)
    scenario.fill_until(last + 6)
    for spec in scenario.images[garbage[-1] + 1:last + 1]:
        spec.dead_allowed |= 1 << lost
    scenario.safe_content()
    return scenario


def rx_resets(variant):
    """Each receive domain's reset alone in mid-traffic; both sides train again."""
    scenario = Scenario("rx_resets", variant, 61, 9)
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (70.0, 110.0)
    scenario.add_random(3)
    start = scenario.soi_ps(scenario.test_start + 2) + 500_000
    end = scenario.reset("rx_left", start)
    scenario.side_outage(SIDE_MASK[0], start, end, RX_TRAINING_PS)
    scenario.train(SIDE_MASK[0], start, end)
    scenario.fill_until(scenario.test_start + 21)
    start = scenario.soi_ps(scenario.test_start + 20) + 700_000
    end = scenario.reset("rx_right", start)
    last = scenario.side_outage(SIDE_MASK[1], start, end, RX_TRAINING_PS)
    scenario.train(SIDE_MASK[1], start, end)
    scenario.fill_until(last + 6)
    scenario.safe_content()
    return scenario


def fwd_clock_stop(variant):
    """The right side's forwarded clock stops for 5 us; the left side keeps its images."""
    scenario = Scenario("fwd_clock_stop", variant, 71, 4)
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (90.0, 90.0)
    scenario.add_random(3)
    start = scenario.soi_ps(scenario.test_start + 2) + 500_000
    end = start + 5_000_000
    scenario.events.append(("fwdstop", 1, int(start), int(end)))
    last = scenario.side_outage(SIDE_MASK[1], start, end, MONITOR_RETURN_PS + CLOCK_START_PS + RX_TRAINING_PS)
    scenario.train(SIDE_MASK[1], start, end + MONITOR_RETURN_PS + CLOCK_START_PS)
    scenario.fill_until(last + 6)
    scenario.safe_content()
    return scenario


def board_restart(scenario, start, length_ps=250_000):
    """A board reset from start: every domain restarts, every lane trains again and the epoch
    realigns. Returns the realigning image."""
    end = scenario.reset("eth", start, length_ps)
    recover = MONITOR_RETURN_PS + CLOCK_START_PS + RX_TRAINING_PS
    realign = scenario.core_outage(start, end, recover)
    # the reset also stops the transmit domain, which cuts the word on the line
    scenario.quiet.append((int(start - WORD_PS), int(start)))
    scenario.mark(start - IMAGE_PS, end + recover, dead=ALL_LANES)
    scenario.train(ALL_LANES, start, end + MONITOR_RETURN_PS + CLOCK_START_PS)
    return realign


def board_reset_stored(variant):
    """Left lane 0 and right lane 16 lead the other lanes by 32 bits or more (five core cycles), so
    their stored arrivals lie well before epoch cycle 0. A board reset with images flowing restarts every domain, the PLLs lock
    again on their power-up phases, and the lanes train again in turn. The stored arrivals are kept,
    so the first position-0 SOI of lane 0 or 16 starts the epoch in the period before that image,
    which is released at once (image timing, core epoch, step 3) and must have its frame at the
    latency of before."""
    core_phase, tx_phase = 5, 2
    scenario = Scenario("board_reset_stored", variant, 153, 1)
    scenario.plain_registers = True
    # the board reset returns the live bank to its reset value, so both banks hold the map
    scenario.second_bank = True
    scenario.lane_skew(12)
    for lane in range(LANES):
        if lane in (0, SIDE_LANES):
            scenario.skew_bits[lane] -= math.floor(scenario.skew_bits[lane])
        else:
            scenario.skew_bits[lane] += 32.0
    scenario.drift_amplitude_ps = (60.0, 60.0)
    scenario.pll_locks += [("core", 0, core_phase), ("tx", 0, tx_phase)]

    # the lanes align on the SOI of their first frame, or one image later after a divider slip,
    # so a first frame at position 2 leaves the same position-0 image for either
    index = scenario.first_index_after(SECOND_BANK_PS)
    while True:
        start = scenario.soi_ps(index) + 400_000
        side_start = start + 250_000 + RESET_STRETCH_PS + MONITOR_RETURN_PS + CLOCK_START_PS
        joins = scenario.lane_joins((side_start, side_start))
        first = min(joins[0], joins[SIDE_LANES])
        if scenario.position(first) == 2:
            break
        index += 1
    scenario.fill_until(index + 1)
    end = scenario.reset("eth", start)
    scenario.pll_locks += [("core", start, core_phase), ("tx", start, tx_phase)]
    if scenario.soi_ps(first) < end + CORE_UP_PS:
        raise SystemExit(f"{scenario.name}: the first lanes train before the core runs again")
    realign = first + 3
    scenario.fill_until(realign + 8)
    scenario.mark(start - 2 * IMAGE_PS - LATENCY_LIMIT_PS, scenario.soi_ps(realign) - 1, miss=True, restart=True)
    scenario.images[realign].restart = True
    scenario.side_outage(ALL_LANES, start, end, 0)
    scenario.train_in_turn(start, joins)
    # the reset stops the transmit domain and the link cuts a word when the pattern starts again
    scenario.quiet.append((int(start - WORD_PS), int(scenario.soi_ps(realign) + 1_500_000)))
    for spec in scenario.images[realign:]:
        spec.label += ", realigned on stored arrivals"
    scenario.safe_content()
    return scenario


def board_reset(variant):
    """The eth domain's reset holds every other domain, so the whole board restarts."""
    scenario = Scenario("board_reset", variant, 81, 12)
    scenario.plain_registers = True
    scenario.second_bank = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (60.0, 140.0)
    index = scenario.first_index_after(SECOND_BANK_PS)
    scenario.fill_until(index + 1)
    realign = board_restart(scenario, scenario.soi_ps(index) + 400_000)
    scenario.fill_until(realign + 8)
    scenario.safe_content()
    return scenario


def ref_loss(variant, relocks=5, lane_down=2):
    """The reference stops for 30 us, five times: idle on the oscillator, then relock and realign.
    The slowest lane sends only idle words through one of the relocks, so the epoch must realign
    on the stored arrivals of the other lanes (R2-3, R3-1)."""
    scenario = Scenario("ref_loss", variant, 91, 6)
    scenario.plain_registers = True
    scenario.second_bank = True
    scenario.lane_skew(20)
    slowest = max(range(LANES), key=lambda lane: scenario.skew_bits[lane])
    index = scenario.first_index_after(SECOND_BANK_PS)
    for relock in range(relocks):
        scenario.fill_until(index + 1)
        start = scenario.soi_ps(index) + 600_000
        end = start + 30_000_000
        scenario.events.append(("refstop", 0, int(start), int(end)))
        realign = scenario.core_outage(start, end, RELOCK_PS)
        reference_idle(scenario, start, end)
        scenario.fill_until(realign + 10)
        if relock == lane_down:
            # idle from the image of the loss to the realigning image; an idle lane still times
            # the latency, and it rejoins within two images of its next frame
            for spec in scenario.images[index:realign + 1]:
                spec.modes[slowest] = "idle"
            for spec in scenario.images[realign + 1:realign + 9]:
                spec.dead_allowed |= 1 << slowest
            for spec in scenario.images[index:realign + 1]:
                spec.label += f", lane {slowest} idle"
        index = realign + 10
    scenario.safe_content()
    return scenario


def random_long(variant, count=300):
    """Hundreds of random images, every lane on its own sampling phase."""
    scenario = Scenario("random_long", variant, 101 if variant == "E" else 102, 1)
    scenario.lane_skew(24, diverse=True)
    scenario.drift_amplitude_ps = (150.0, 130.0)
    scenario.drift_phase = (1.0, 4.0)
    for k in range(count):
        scenario.add(shower_image(scenario.rng, saturate=scenario.rng.random() < 0.1),
                     random_registers(scenario.rng), f"random {k}")
    return scenario


# register access checks: command, address, data (write data, or the expected read data under the
# mask), mask, allowed access statuses (bit s for status s) and the special checks below
CHECK_NONZERO = 32
CHECK_SAME = 64
CHECK_RECORD = 128
DONE, REFUSED, NONZERO, SAME, RECORD = 1, 1 << 3, 1 | CHECK_NONZERO, 1 | CHECK_SAME, 1 | CHECK_RECORD
IDENTITY, CORE_STATUS = 0x0000, 0x0002
READOUT_THRESHOLD, RELEASE_POINT, EPOCH_LANES, ARRIVAL_TOLERANCE = 0x0014, 0x0015, 0x0016, 0x0017
LATE_WRITES, ARRIVAL_ERRORS = 0x0020, 0x0021
LANE_STATUS, LANE_CODE_ERRORS, LANE_CRC_ERRORS, LANE_REALIGNS = 0x0100, 0x0140, 0x0180, 0x01C0
TX_WORD_OFFSET = 0x2000


def access(command, address, data, mask=0xFFFFFFFF, check=DONE):
    return f"access {command:02x} {address:04x} {data & 0xFFFFFFFF:08x} {mask:08x} {check}"


def read(address, value, mask=0xFFFFFFFF, check=DONE):
    return access(0, address, value, mask, check)


def write(address, value, check=DONE):
    return access(1, address, value, 0, check)


# protocol replay: the cases of tests/cases/protocol as the testbench's host plays them

REPLAY_BOARD_NUMBER = 0
# the board is idle through the long gaps of a case, which are shortened to this many eth cycles
REPLAY_GAP = 2500
REPLAY_QUIET = 2000
REPLAY_CASE_OVERHEAD_PS = 10_000_000
REPLAY_RESET_PS = 70_000_000
PROTOCOL_CASES = os.path.join(ROOT, "tests", "cases", "protocol")


def frame_words(frame):
    return f"{len(frame)} " + " ".join(f"{b:02x}" for b in frame)


def replay_case_lines(path, serial, sweep_name=None, sweep_value=None):
    """One case with its times compressed and its sequence numbers relative to the board's
    number at its start; the host builds the register frames itself."""
    _, lines = make_frames.parse_case(path)
    name = path.stem if sweep_value is None else f"{path.stem}_{sweep_name}{sweep_value:03d}"
    out = [f"replay_case {name}"]
    events = []
    labels = {}
    resets = 0
    for number, fields, raw in lines:
        where = f"{path}:{number}"
        keyword = fields[0]
        if keyword == "prime":
            out.append(f"replay_prime {int(fields[1], 0):08x} {int(fields[2])}")
        elif keyword == "at":
            time = make_frames.case_time(fields[1], sweep_name, sweep_value, where)
            events.append((time, fields, where))
        elif keyword in ("expect", "runs"):
            events.append((None, fields, where))
        else:
            raise SystemExit(f"{where}: cannot parse '{raw}'")

    timed = sorted({time for time, _, _ in events if time is not None})
    squeezed = {}
    previous, shifted = None, 0
    for time in timed:
        shifted = time if previous is None else shifted + min(time - previous, REPLAY_GAP)
        squeezed[time] = shifted
        previous = time
    for time, fields, where in events:
        if fields[0] == "at":
            at = squeezed[time]
            action = fields[2]
            if action == "send" and len(fields) == 7:
                label, op = fields[3], fields[4]
                tag = int(fields[5].split("=")[1], 0)
                sequence = int(fields[6].split("=")[1])
                value = 0x5CA10000 + 256 * serial + len(labels) + 1
                labels[label] = value
                out.append(f"replay_send {at} {label} {make_frames.OPCODE[op]} {tag:08x} {sequence} {value:08x}")
            elif action == "send" and len(fields) == 4:
                out.append(f"replay_resend {at} {fields[3]}")
            elif action == "tx-busy":
                length = int(fields[3])
                data = make_frames.ping_data(length - 66, seed=time & 0xFF)
                out.append(f"replay_busy {at} {frame_words(make_frames.ping(data, sequence=time & 0xFFFF))}")
                out.append(f"replay_echo {frame_words(make_frames.echo_reply(data, sequence=time & 0xFFFF))}")
            elif action == "reset":
                resets += fields[3] == "on"
                out.append(f"replay_reset {at} {int(fields[3] == 'on')}")
            else:
                raise SystemExit(f"{where}: cannot parse '{' '.join(fields)}'")
        elif fields[0] == "expect":
            status = make_frames.STATUS[fields[2]]
            out.append(f"replay_expect {fields[1]} {status} {int(fields[3].split('=')[1])}")
        else:
            low, _, high = fields[2].partition("..")
            out.append(f"replay_runs {labels[fields[1]]:08x} {low} {high or low}")
    duration_ps = (shifted + REPLAY_QUIET + 2 * 1600) * 8000 + REPLAY_CASE_OVERHEAD_PS + resets * REPLAY_RESET_PS
    return out, duration_ps, resets


def replay_lines(sweep_values):
    """Cases with a reset first, so that the lanes train only once after the last of them."""
    make_frames.set_board_number(REPLAY_BOARD_NUMBER)
    data = make_frames.ping_data(32, seed=99)
    lines = [f"replay_calibrate {frame_words(make_frames.ping(data, sequence=99))}",
             f"replay_calibrate_echo {frame_words(make_frames.echo_reply(data, sequence=99))}"]
    cases = []
    for path in sorted(pathlib.Path(PROTOCOL_CASES).glob("*.txt")):
        sweep, _ = make_frames.parse_case(path)
        if sweep:
            name, first, last = sweep
            values = [value for value in sweep_values if first <= value <= last]
            cases += [(path, name, value) for value in values]
        else:
            cases.append((path, None, None))
    if not cases:
        raise SystemExit(f"no protocol cases in {PROTOCOL_CASES}")
    converted = [replay_case_lines(path, serial, name, value) for serial, (path, name, value) in enumerate(cases)]
    converted.sort(key=lambda item: item[2] == 0)
    hold_ps = sum(duration for _, duration, resets in converted if resets)
    total_ps = sum(duration for _, duration, _ in converted)
    for case_lines, _, _ in converted:
        lines += case_lines
    return lines, hold_ps, total_ps


def protocol(variant, sweep_values=None):
    """The register protocol cases through the pins, before the setup; the board resets of the
    cases restart every domain, so the lanes train after the last of them."""
    if sweep_values is None:
        sweep_values = list(range(0, 201, 50))
    lines, hold_ps, total_ps = replay_lines(sorted(set(sweep_values)))
    setup_ps = LINK_PS + total_ps + (MAP_WRITES + 8) * ACCESS_PS + 6 * IMAGE_PS
    scenario = Scenario("protocol" if len(sweep_values) < 201 else "protocol_sweep", variant, 111, 2,
                        hold_ps=max(hold_ps + LINK_PS, setup_ps - ALIGN_PS))
    scenario.replay = lines
    scenario.plain_registers = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (80.0, 60.0)
    scenario.add_random(4)
    return scenario


def protocol_sweep(variant):
    return protocol(variant, list(range(0, 201)))


def registers(variant):
    """Every register block through the pins: reset values, writes with unused bits, addresses
    without a register, an unknown command, the map banks around a swap, the lane monitor while
    a lane is lost and realigns, a duplicate, a resynchronize, sequence and format errors, and
    reads of the transmit domain while it is in reset."""
    lost = 7
    scenario = Scenario("registers", variant, 121, 7)
    scenario.plain_registers = True
    scenario.second_bank = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (90.0, 70.0)
    entries = stdmap.standard_map()
    identity = 0x4C310000 + (1 if variant == "N" else 0)

    # reset values, unused bits, values stored and restored, before the epoch is aligned
    before = scenario.checks_before_swap
    before += [read(IDENTITY, identity), read(CORE_STATUS, 0, 0x3)]
    for address, value in ((SEED_THRESHOLD, 200), (TIME_WINDOW, 1), (STRIP_LIMIT, 4), (PAIR_THRESHOLD, 1000),
                           (READOUT_THRESHOLD, 5000), (RELEASE_POINT, 10), (EPOCH_LANES, 0xFFFFFFFF),
                           (ARRIVAL_TOLERANCE, 2), (LATE_WRITES, 0), (ARRIVAL_ERRORS, 0), (TX_WORD_OFFSET, 44)):
        before.append(read(address, value))
    for address, width, value, other in ((SEED_THRESHOLD, 13, 200, 0x1ABC), (TIME_WINDOW, 3, 1, 6),
                                         (STRIP_LIMIT, 3, 4, 0), (PAIR_THRESHOLD, 16, 1000, 0xFEDC),
                                         (READOUT_THRESHOLD, 16, 5000, 0x0123), (RELEASE_POINT, 7, 10, 77),
                                         (ARRIVAL_TOLERANCE, 4, 2, 9), (TX_WORD_OFFSET, 6, 44, 45),
                                         (EPOCH_LANES, 32, 0xFFFFFFFF, 0x12345678)):
        unused = (0xFFFFFFFF << width) & 0xFFFFFFFF
        before += [write(address, unused | other), read(address, other),
                   write(address, unused | value), read(address, value)]
    # release points past the last epoch cycle are held at 119
    before += [write(RELEASE_POINT, 127), read(RELEASE_POINT, 119), write(RELEASE_POINT, 10),
               read(RELEASE_POINT, 10)]
    # addresses without a register in the core, transmit and other pages, and an unknown command
    for address in (0x0003, 0x001D, 0x0023, 0x0120, 0x0FFF, 0x2001, 0x3FFF, 0x4000, 0x8000, 0xE000, 0xFFFF):
        before += [read(address, 0, check=REFUSED), write(address, 0xA5A50000 | address, check=REFUSED)]
    before += [access(7, SEED_THRESHOLD, 0x00000111, 0), read(SEED_THRESHOLD, 200)]
    # map entries of the idle bank, written with unused bits set
    for lane in range(LANES):
        slot = (5 * lane + 3) % SLOTS
        word = entries[lane][slot].word
        before += [write(MAP_BASE + 64 * lane + slot, 0xFFFC0000 | word), read(MAP_BASE + 64 * lane + slot, word)]
    before += ["flush", "duplicate", "resync", "wrongsequence", "malformed"]

    # a swap pending until the epoch is aligned: map writes are refused and a second swap does nothing
    after = scenario.checks_after_swap
    after += [read(CORE_STATUS, 0x2, 0x3), write(MAP_BASE + 64 * 4 + 4, entries[4][4].word, check=REFUSED),
              write(CONTROL, MAP_SWAP), "flush"]
    # after one swap the idle bank is the other one, not yet written, and then the second bank
    scenario.checks_after_ready += [read(MAP_BASE + 64 * lane + 2 * lane % SLOTS, 0) for lane in range(0, LANES, 4)]
    scenario.checks_after_ready.append("flush")
    scenario.checks_after_setup += [read(MAP_BASE + 64 * lane + 2 * lane % SLOTS, entries[lane][2 * lane % SLOTS].word)
                                    for lane in range(LANES)]

    # the counters are cleared by reading them, which takes about 45 us, before the errors are sent
    clear_index = scenario.test_start
    scenario.add_random(40)
    spec = scenario.add(shower_image(scenario.rng), None, "CRC error on lane 9")
    spec.crc_errors = {9}
    spec = scenario.add(shower_image(scenario.rng), None, "code errors on lanes 2 and 27, CRC error on lane 30")
    spec.code_errors = {(2, 11), (27, 30)}
    spec.crc_errors = {30}
    status_index = len(scenario.images) + 2
    scenario.add_random(20)
    garbage = [len(scenario.images) + 1, len(scenario.images) + 2]
    scenario.add_random(4)
    for index in garbage:
        spec = scenario.images[index]
        spec.modes[lost] = "garbage"
        spec.label += f", lane {lost} garbage"
        spec.raw = shower_image(scenario.rng, columns=sorted(lane_columns(1 << lost)), showers=2)
    end_of_garbage = scenario.soi_ps(garbage[-1] + 1)
    back_ps = scenario.train(1 << lost, end_of_garbage, end_of_garbage + hunt_limit_ps(), lanes=1) + 3 * IMAGE_PS

    # counters cleared by reading them, lane states before, during and after the loss
    when = int(scenario.soi_ps(clear_index) + 400_000)
    for kind in (LANE_CODE_ERRORS, LANE_CRC_ERRORS, LANE_REALIGNS):
        for lane in range(LANES):
            scenario.timed_accesses.append((when, 0, kind + lane, 0, 0, DONE))
    scenario.timed_accesses += [(when, 0, LATE_WRITES, 0, 0, DONE), (when, 0, ARRIVAL_ERRORS, 0, 0, DONE)]
    when = int(scenario.soi_ps(status_index) + 400_000)
    for lane in range(LANES):
        scenario.timed_accesses.append((when, 0, LANE_STATUS + lane, 0x8001, 0x8003, RECORD))
    when = int(scenario.soi_ps(garbage[1]) + 600_000)
    scenario.timed_accesses += [(when, 0, LANE_STATUS + lost, 0x0002, 0x0003, DONE),
                                (when, 0, LANE_STATUS + lost - 1, 0x8001, 0x8003, DONE)]
    last = scenario.first_index_after(back_ps) + 2
    scenario.fill_until(last + 4)
    when = int(scenario.soi_ps(last) + 400_000)
    reads = [(LANE_STATUS + lost, 0x8001, 0x8003, DONE), (LANE_STATUS + lost, 0, 0x7F00, SAME)]
    for lane in range(LANES):
        reads.append((LANE_CODE_ERRORS + lane, 0, 0xFFFF, NONZERO if lane in (2, 27, lost) else DONE))
        reads.append((LANE_CRC_ERRORS + lane, 1 if lane in (2, 9, 27, 30) else 0,
                      0 if lane == lost else 0xFFFF, DONE))
        reads.append((LANE_REALIGNS + lane, 0, 0 if lane in (2, 27) else 0xFFFF,
                      NONZERO if lane == lost else DONE))
    reads += [(LANE_CODE_ERRORS + lost, 0, 0xFFFF, DONE), (LATE_WRITES, 0, 0xFFFF, DONE),
              (ARRIVAL_ERRORS, 0, 0xFFFF, DONE)]
    for address, value, mask, check in reads:
        scenario.timed_accesses.append((when, 0, address, value, mask, check))
    for spec in scenario.images[garbage[-1] + 1:scenario.first_index_after(back_ps) + 1]:
        spec.dead_allowed |= 1 << lost

    # reads of the transmit domain while it is held in reset answer status 1
    index = max(last + 40, scenario.first_index_after(SECOND_BANK_PS + 150_000_000))
    scenario.fill_until(index + 1)
    start = scenario.soi_ps(index) + 500_000
    end = scenario.reset("tx", start)
    restart = scenario.first_index_after(end + 200_000, position=0)
    scenario.fill_until(restart + 4)
    scenario.mark(start - 2 * IMAGE_PS - LATENCY_LIMIT_PS, scenario.soi_ps(restart) + IMAGE_PS, miss=True)
    scenario.quiet.append((int(start - WORD_PS), int(scenario.soi_ps(restart) + 2_000_000)))
    scenario.safe_content()
    return scenario


def domain_resets(variant):
    """A reset of each clock domain alone in mid-traffic, each with a register access or a frame
    in the first cycle after it: core, transmit, rgmii_rx, both receive sides, then eth."""
    scenario = Scenario("domain_resets", variant, 131, 3)
    scenario.plain_registers = True
    scenario.second_bank = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (100.0, 80.0)
    index = scenario.first_index_after(SECOND_BANK_PS)
    scenario.fill_until(index + 1)

    start = scenario.soi_ps(index) + 600_000
    realign = scenario.core_outage(start, scenario.reset("core", start, 300_000))
    index = realign + 8
    scenario.fill_until(index + 1)

    start = scenario.soi_ps(index) + 500_000
    end = scenario.reset("tx", start)
    restart = scenario.first_index_after(end + 200_000, position=0)
    scenario.fill_until(restart + 4)
    scenario.mark(start - 2 * IMAGE_PS - LATENCY_LIMIT_PS, scenario.soi_ps(restart) + IMAGE_PS, miss=True)
    scenario.quiet.append((int(start - WORD_PS), int(scenario.soi_ps(restart) + 2_000_000)))
    index = max(restart + 4, scenario.first_index_after(end + 30_000_000))
    scenario.fill_until(index + 1)

    scenario.reset("rgmii_rx", scenario.soi_ps(index) + 700_000)
    index += 30
    scenario.fill_until(index + 2)

    start = scenario.soi_ps(index) + 500_000
    end = scenario.reset("rx_left", start)
    scenario.side_outage(SIDE_MASK[0], start, end, RX_TRAINING_PS)
    scenario.train(SIDE_MASK[0], start, end)
    index += 30
    scenario.fill_until(index + 1)
    start = scenario.soi_ps(index) + 700_000
    end = scenario.reset("rx_right", start)
    last = scenario.side_outage(SIDE_MASK[1], start, end, RX_TRAINING_PS)
    scenario.train(SIDE_MASK[1], start, end)
    index = last + 4
    scenario.fill_until(index + 1)

    realign = board_restart(scenario, scenario.soi_ps(index) + 400_000)
    scenario.fill_until(realign + 8)
    scenario.safe_content()
    return scenario



# relock scenarios: the latency after every relock and board reset must equal that before it,
# whichever lanes or side were lost, and the core must come out of reset after each relock

def core_up_read(scenario, index):
    # bridges to the core answer status 1 while it is held, so a relock that never ends fails here
    identity = 0x4C310000 + (1 if scenario.variant == "N" else 0)
    scenario.timed_accesses.append((int(scenario.soi_ps(index) + 400_000), 0, IDENTITY, identity, 0xFFFFFFFF, DONE))


def reference_idle(scenario, start, end):
    # after the switch to the oscillator the link carries idle words
    idle_from = start + 16_400_000 + 1_000_000
    if end > idle_from + IMAGE_PS:
        scenario.idle_checks.append((int(idle_from), int(end), int(0.5 * (end - idle_from) / WORD_PS)))


def reference_stop(scenario, start, length_ps, frames=8):
    """The reference held low from start; idle words while it is missing, then the relock, the
    realignment and frames of the images after it. Returns the index after those frames."""
    end = start + length_ps
    scenario.events.append(("refstop", 0, int(start), int(end)))
    realign = scenario.core_outage(start, end, RELOCK_PS)
    reference_idle(scenario, start, end)
    first_release = realign + 5
    scenario.fill_until(first_release + frames)
    core_up_read(scenario, first_release)
    return first_release + frames


def frame_gap_ps(scenario, index):
    # the idle words after the frame of image index, once the slowest lane has sent its CRC word
    return scenario.soi_ps(index) + 36 * WORD_PS + max(scenario.skew_bits) * BIT_PS + 20_000


def left_clock_stop(scenario, index, length_ps=30_000_000):
    """The left forwarded clock stopped after the frame of image index, so the left side is reset
    and its lanes train again. Returns the first image after the training window."""
    scenario.fill_until(index + 2)
    start = frame_gap_ps(scenario, index)
    end = start + length_ps
    scenario.events.append(("fwdstop", 0, int(start), int(end)))
    back = scenario.side_outage(SIDE_MASK[0], start, end, MONITOR_RETURN_PS + CLOCK_START_PS + RX_TRAINING_PS)
    scenario.train(SIDE_MASK[0], start, end + MONITOR_RETURN_PS + CLOCK_START_PS)
    scenario.fill_until(back + 2)
    return back


def relock_scenario(name, variant, seed, first_image):
    scenario = Scenario(name, variant, seed, first_image)
    scenario.plain_registers = True
    scenario.second_bank = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (80.0, 80.0)
    return scenario


def relock_silent_anchor(variant):
    """Left lane 0 sends nothing from power-up, then the reference stops for 35 us."""
    scenario = relock_scenario("relock_silent_anchor", variant, 141, 2)
    index = scenario.first_index_after(SECOND_BANK_PS)
    scenario.fill_until(index + 1)
    last = reference_stop(scenario, scenario.soi_ps(index) + 600_000, 35_000_000)
    for spec in scenario.images[:last + 1]:
        spec.modes[0] = "silent"
    scenario.safe_content()
    return scenario


def relock_anchor_lost(variant):
    """Left lane 0 goes silent, the left forwarded clock stops for 30 us and the other left lanes
    train again, then the reference stops for 35 us."""
    scenario = relock_scenario("relock_anchor_lost", variant, 142, 4)
    # the latency stays timed from the same lane when lane 0 stops sending
    scenario.skew_bits[0] -= math.floor(scenario.skew_bits[0])
    silent_from = scenario.first_index_after(SECOND_BANK_PS)
    back = left_clock_stop(scenario, silent_from + 2)
    last = reference_stop(scenario, scenario.soi_ps(back + 2) + 600_000, 35_000_000)
    for spec in scenario.images[silent_from:last + 1]:
        spec.modes[0] = "silent"
    scenario.safe_content()
    return scenario


def relock_left_gone(variant):
    """The left forwarded clock stops for good between two frames, and 40 us later the reference
    stops for 35 us; the right lanes carry the images."""
    scenario = relock_scenario("relock_left_gone", variant, 143, 1)
    index = scenario.first_index_after(SECOND_BANK_PS)
    scenario.fill_until(index + 3)
    start = frame_gap_ps(scenario, index + 1)
    scenario.events.append(("fwdstop", 0, int(start), int(start + 1_000_000_000_000)))
    last = reference_stop(scenario, start + 40_000_000, 35_000_000)
    scenario.side_outage(SIDE_MASK[0], start, scenario.soi_ps(last), 0)
    # the left lanes never return, so they are dead in every frame after the stop
    for spec in scenario.images[scenario.first_index_after(start):]:
        spec.dead_required |= SIDE_MASK[0]
        spec.dead_allowed |= SIDE_MASK[0]
    scenario.safe_content()
    return scenario


def relock_ref_hold(variant):
    """The reference is held for 412 ns inside an image, too short for its monitor, so the
    grid must not move while the PLLs relock."""
    scenario = relock_scenario("relock_ref_hold", variant, 144, 3)
    index = scenario.first_index_after(SECOND_BANK_PS)
    scenario.fill_until(index + 1)
    # 103 reference edges, neither a multiple of 8 nor of 5
    reference_stop(scenario, scenario.soi_ps(index) + 600_000, 412_000)
    scenario.safe_content()
    return scenario


def relock_fwd_hold(variant):
    """The left forwarded clock is held for 430 ns in the idle words after an image, too short
    for its monitor; the left lanes lose word lock and retry. 40 us later the reference stops
    for 35 us."""
    scenario = relock_scenario("relock_fwd_hold", variant, 145, 0)
    index = scenario.first_index_after(SECOND_BANK_PS)
    scenario.fill_until(index + 7)
    start = frame_gap_ps(scenario, index)
    end = start + 430_000
    scenario.events.append(("fwdstop", 0, int(start), int(end)))
    # A retry gives up at its second hunt tick, within 427 ns at the testbench's dwell, so the left
    # lanes send idle words for three images and align at the next SOI after them.
    for spec in scenario.images[index + 1:index + 4]:
        for lane in range(SIDE_LANES):
            spec.modes[lane] = "idle"
    scenario.side_outage(SIDE_MASK[0], start, end, 0)
    scenario.mark(start, scenario.soi_ps(index + 6), dead=SIDE_MASK[0])
    reference_stop(scenario, start + 40_000_000, 35_000_000)
    scenario.safe_content()
    return scenario


def relock_left_reset(variant):
    """The left forwarded clock stops for 38.2 us between two frames, so the left side is reset and
    trains again, then the reference stops for 35 us."""
    scenario = relock_scenario("relock_left_reset", variant, 146, 2)
    # At this scenario's clock phases a stop of 30 us restarts the left divider on the edge-clock
    # edge of power-up, and one monitor window more on the other edge.
    index = scenario.first_index_after(SECOND_BANK_PS)
    back = left_clock_stop(scenario, index, 38_192_000)
    start = scenario.soi_ps(back + 2) + 600_000
    reference_stop(scenario, start, 35_000_000)
    scenario.divider_checks.append((0, int(scenario.soi_ps(index)), int(start)))
    scenario.safe_content()
    return scenario


def relock_board_reset(variant):
    """Every lane at a skew of 6 bits, and the board reset held twice for 4.6 us; every lane trains
    again after each, and the epoch must collect on the same core cycle. The power-up lock of the
    core PLL is put on reference edge 6 of the model's grid, where the lanes' position-0 SOIs
    reach the core within a half receive cycle of a core edge, and each board reset restarts both
    receive dividers on the other edge-clock edge than the run before it, so the SOIs cross that
    core edge one way and then back."""
    scenario = relock_scenario("relock_board_reset", variant, 147, 3)
    scenario.skew_bits = [6.0] * LANES
    scenario.drift_amplitude_ps = (60.0, 60.0)
    scenario.drift_period_ps = (60_000_000.0, 60_000_000.0)
    scenario.pll_locks.append(("core", 0, 6))
    index = scenario.first_index_after(SECOND_BANK_PS)
    before = scenario.soi_ps(index)
    for _ in range(2):
        scenario.fill_until(index + 1)
        start = scenario.soi_ps(index) + 400_000
        realign = board_restart(scenario, start, 4_600_000)
        scenario.fill_until(realign + 13)
        core_up_read(scenario, realign + 5)
        after = scenario.soi_ps(realign + 13)
        scenario.divider_checks += [(0, int(before), int(after)), (1, int(before), int(after))]
        before = after
        index = realign + 13
    scenario.safe_content()
    return scenario


def clocks_lost(scenario, index, forwarded_ps, reference_ps, lock_after_marks=False, frames=10):
    """The reference and both forwarded clocks stop together after the frame of image index; the
    reference returns after reference_ps and the forwarded clocks after forwarded_ps. Both sides
    are reset and their lanes train in turn, so the epoch realigns on the stored arrivals of the
    first lanes back, and the relock may restart the PLLs once more when those lanes mark the image
    grid. With lock_after_marks the reference must return late enough that the PLLs lock only
    after those marks. Returns the first release after that."""
    scenario.fill_until(index + 2)
    start = frame_gap_ps(scenario, index)
    end = start + reference_ps
    back = start + forwarded_ps
    scenario.events.append(("refstop", 0, int(start), int(end)))
    for side in (0, 1):
        scenario.events.append(("fwdstop", side, int(start), int(back)))
    reference_idle(scenario, start, end)
    side_start = back + MONITOR_RETURN_PS + CLOCK_START_PS
    joins = scenario.lane_joins((side_start, side_start))
    # the first lanes back align on the SOI of their first frame and mark the grid at the next
    # position-0 SOI
    marked = scenario.soi_ps(scenario.first_index_after(scenario.soi_ps(min(joins)) + 1, position=0))
    if lock_after_marks and end + MONITOR_RETURN_PS - 8_192_000 + PLL_RESET_PS + PLL_LOCK_PS < marked + IMAGE_PS:
        raise SystemExit(f"{scenario.name}: the PLLs can lock before the first lanes mark the image grid")
    realign = scenario.core_outage(start, end, max(marked - end, 0) + RELOCK_PS)
    first_release = realign + 5
    scenario.fill_until(first_release + frames)
    scenario.side_outage(ALL_LANES, start, back, 0)
    scenario.train_in_turn(start, joins)
    core_up_read(scenario, first_release)
    return first_release


def clock_loss_scenario(name, variant, seed, first_image):
    # a core reset keeps the live map bank, so the second bank is not written
    scenario = Scenario(name, variant, seed, first_image)
    scenario.plain_registers = True
    scenario.lane_skew(12)
    scenario.drift_amplitude_ps = (80.0, 80.0)
    return scenario


def relock_clocks_lost(variant):
    """The reference and both forwarded clocks stop together between two frames, as when the
    accelerator clock is lost upstream, and every lane trains again. The forwarded clocks return
    after 43.2 us and the reference after 115 us, so that the first lanes of each side have
    trained and mark the image grid before the PLLs lock, the order that the design's own dwell
    and hold-off give when the three return together. The latency after the relock must be that
    of the first run."""
    scenario = clock_loss_scenario("relock_clocks_lost", variant, 148, 1)
    # at this scenario's clock phases a forwarded clock stop of 35 us restarts both receive
    # dividers on the edge-clock edge of power-up, and one monitor window more on the other edge
    index = scenario.test_start + 2
    clocks_lost(scenario, index, 43_192_000, 115_000_000, lock_after_marks=True)
    for side in (0, 1):
        scenario.divider_checks.append((side, int(scenario.soi_ps(index)), int(scenario.soi_ps(len(scenario.images) - 1))))
    scenario.safe_content()
    return scenario


def relock_clocks_late(variant):
    """The reference and both forwarded clocks stop together for 35 us, and the forwarded clocks
    return 36.4 us after the core runs again, so the relock is made while no lane can give the image
    grid. Its first locks are put on the other half of the core period and one reference cycle
    off the transmit phase of power-up, and the latency must come back to that of the first run
    once the lanes return."""
    scenario = clock_loss_scenario("relock_clocks_late", variant, 149, 3)
    # at this scenario's clock phases the forwarded clocks returning 20 us after the core would
    # restart both receive dividers on the other edge, and two monitor windows later on the edge
    # of power-up, which keeps the lane marks in place
    forwarded_late(scenario, scenario.test_start + 2, (2, 4), (4, 1))
    scenario.safe_content()
    return scenario


def forwarded_late(scenario, index, phases, steps):
    """The three clocks stop after the frame of image index for 35 us, and the forwarded clocks
    return 36.4 us after the core runs again. The power-up locks of the core and transmit PLLs are
    put on the reference edges in phases, and the first locks after the reference returns that
    many steps in steps further on."""
    clocks_lost(scenario, index, 35_000_000 + CORE_UP_PS + 36_384_000, 35_000_000)
    back = frame_gap_ps(scenario, index) + 35_000_000
    (core_phase, tx_phase), (core_step, tx_step) = phases, steps
    scenario.pll_locks += [("core", 0, core_phase), ("tx", 0, tx_phase),
                           ("core", back, (core_phase + core_step) % 8), ("tx", back, (tx_phase + tx_step) % 5)]


def relock_unchecked_split(variant):
    """The reference and both forwarded clocks stop together for 35 us, and the forwarded clocks
    return 36.4 us after the core runs again, so the relock is made without a grid and its run is
    unchecked. Its first locks are put one reference cycle off the power-up phases of both PLLs.
    Right lane 16 is 3 ns ahead of left lane 0, the two first lanes back, and both reach the core in
    one core cycle on the power-up phase, while the core phase one step off splits them across a
    core edge. The latency after the correcting relock must be that of the first run."""
    scenario = clock_loss_scenario("relock_unchecked_split", variant, 152, 3)
    scenario.drift_amplitude_ps = (10.0, 10.0)
    lead = 4.0
    for lane in range(LANES):
        scenario.skew_bits[lane] += lead + 2.0
    scenario.skew_bits[0] = lead + 1.8
    scenario.skew_bits[16] = lead
    forwarded_late(scenario, scenario.test_start + 2, (3, 1), (1, 1))
    scenario.safe_content()
    return scenario


def fixed_images(scenario, count, regs, label):
    for _ in range(count):
        scenario.add(shower_image(scenario.rng), regs, f"{label} {scenario.test_count}")


def timed_reads(scenario, when, reads):
    for address, value in reads:
        scenario.timed_accesses.append((int(when), 0, address, value, 0xFFFFFFFF, DONE))


def other_gain_map():
    return [[stdmap.MapEntry(entry.valid, entry.column, entry.eta, 200 if entry.valid else 0) for entry in lane]
            for lane in stdmap.standard_map()]


def ref_loss_settings(variant):
    """A relock keeps every setting and the live map bank. Right lane 1 arrives 60 bits late, is
    left out of epoch_lanes and is covered by release_point and tx_word_offset; the cluster
    registers are away from their reset values and the idle bank holds other gains."""
    late = 17
    scenario = Scenario("ref_loss_settings", variant, 141, 8)
    scenario.second_bank = True
    scenario.idle_map = other_gain_map()
    scenario.lane_skew(1)
    scenario.skew_bits[late] += 60
    timing = [(TX_WORD_OFFSET, 47), (RELEASE_POINT, 20), (ARRIVAL_TOLERANCE, 5),
              (EPOCH_LANES, ALL_LANES & ~(1 << late))]
    scenario.settings = timing
    regs = Registers(seed_threshold=150, time_window=3, strip_limit=2, pair_threshold=600)
    cluster = [(SEED_THRESHOLD, regs.seed_threshold), (TIME_WINDOW, regs.time_window),
               (STRIP_LIMIT, regs.strip_limit), (PAIR_THRESHOLD, regs.pair_threshold)]
    idle_bank = [(MAP_BASE + 64 * lane + (3 * lane) % SLOTS, scenario.idle_map[lane][(3 * lane) % SLOTS].word)
                 for lane in range(0, LANES, 3)]

    # both parts read before the loss too, ending well before the core goes into reset
    index = scenario.first_index_after(SECOND_BANK_PS) + 14
    fixed_images(scenario, index + 1 - scenario.test_start, regs, "settings")
    timed_reads(scenario, scenario.soi_ps(index - 8) + 400_000, timing)
    timed_reads(scenario, scenario.soi_ps(index - 6) + 400_000, cluster + idle_bank)

    # every image keeps the written registers, so the outage is filled before core_outage would
    start = scenario.soi_ps(index) + 600_000
    end = start + 35_000_000
    scenario.events.append(("refstop", 0, int(start), int(end)))
    first_release = scenario.first_index_after(end + RELOCK_PS + 200_000, position=0) + 5
    fixed_images(scenario, first_release + 12 - len(scenario.images), regs, "settings")
    scenario.core_outage(start, end, RELOCK_PS)
    timed_reads(scenario, scenario.soi_ps(first_release + 3) + 400_000, timing)
    timed_reads(scenario, scenario.soi_ps(first_release + 6) + 400_000, cluster + idle_bank)
    for spec in scenario.images[first_release:]:
        spec.label += ", after the relock"
    scenario.safe_content()
    return scenario


def late_lane(variant):
    """Lanes 2 and 18, 42 and 48 bits late and in epoch_lanes, send nothing until the epoch has
    collected on the other lanes, so they fail their first training and join later, and the epoch
    moves onto the later of them. Until the image after the move they may be dead, and the frames
    may come earlier by the move; from then on every lane must be live, at the latency that an
    epoch_clear collection with every lane live gives afterwards."""
    late = {2: 42, 18: 48}
    mask = sum(1 << lane for lane in late)
    scenario = Scenario("late_lane", variant, 151, 2)
    scenario.plain_registers = True
    scenario.lane_skew(1)
    for lane, bits in late.items():
        scenario.skew_bits[lane] += bits

    # dark through the power-up training, then idle for two trainings of the lane
    join_ps = scenario.soi_ps(scenario.test_start)
    for spec in scenario.images[:scenario.test_start]:
        for lane in late:
            spec.modes[lane] = "dark"
    trained = scenario.train(mask, join_ps, join_ps, lanes=2)
    aligned = scenario.first_index_after(trained)
    moved = aligned + MOVE_IMAGES + 1
    scenario.fill_until(moved + 1)
    for spec in scenario.images[aligned:moved]:
        spec.dead_allowed |= mask
    for spec in scenario.images[scenario.test_start:moved]:
        spec.label += ", lanes 2 and 18 joining"
    scenario.latency_moves.append((0, moved - 1))

    # a whole pattern with every lane live, then a new collection
    scenario.fill_until(moved + 6)
    reference_collection(scenario, moved + 5)
    scenario.safe_content()
    return scenario


def reference_collection(scenario, index):
    """An epoch_clear in image index collects on every lane, which is then live from the first
    release after it; that release gives the reference latency of the run."""
    clear_ps = scenario.soi_ps(index) + 500_000
    scenario.timed_accesses.append((int(clear_ps), 1, CONTROL, EPOCH_CLEAR, 0, DONE))
    realign = scenario.core_outage(clear_ps, clear_ps, 3 * IMAGE_PS)
    scenario.fill_until(realign + 5 + 8)
    for spec in scenario.images[realign + 5:]:
        spec.dead_allowed = 0
        spec.label += ", after epoch_clear"
    scenario.latency_reference = realign + 5


def startup_in_turn(scenario, clock_ps, known_joins=None):
    """Every lane sends idle words until its own training has ended, the lanes of a side one after
    another from the end of the side's receive reset, at most a monitor return and an edge clock
    start after its forwarded clock runs (clock_ps, a time a side). No collection opens while either
    side is in its first training pass, so the generator stops unless the two passes overlap, which
    leaves no gap for a collection. The epoch then collects on the lanes that send frames, makes no
    move, and every frame has the latency of the later epoch_clear collection with every lane live.

    The first frame is bounded from the end of the later pass, T, which the testbench takes from
    the training engines. first_training falls within three core cycles of T, and the collection
    opens at the next position-0 SOI of a live lane that reaches the epoch control. That SOI leaves
    the pins less than five image periods after T plus those cycles, and not before T less the time
    from the pins to the epoch control. The images are released from the position-0 image five
    images after it. The slowest CRC word of the first frame's image, 35 words after its SOI, so
    comes between T + 5 images + 35 words - 300 ns and T + 3 core cycles + 10 images + 35 words
    plus the skew spread of the lanes and the drift swing. Frames may be missing only before the
    first frame, and every image from the first release that the upper bounds of training give
    must have its frame.

    known_joins gives the first frame of lanes whose training end is known exactly rather than
    bounded. Such a lane aligns before the pass ends, so it counts as live at the collection."""
    release = scenario.board_reset_release_ps
    pass_start = [max(release, start) + MONITOR_RETURN_PS + CLOCK_START_PS for start in clock_ps]
    pass_end = [max(release, start) + SIDE_LANES * SHORTEST_TRAINING_PS for start in clock_ps]
    for side in (0, 1):
        if pass_start[side] >= pass_end[1 - side]:
            raise SystemExit(f"{scenario.name}: side {side} may start its first training pass at "
                             f"{pass_start[side] / 1e6:.1f} us, after the other side's may end")

    for spec in scenario.images[:scenario.test_start]:
        spec.dead_allowed = 0
    joins = scenario.lane_joins(pass_start)
    known_joins = known_joins or {}
    for lane, join in known_joins.items():
        joins[lane] = join
    last_join = max(joins)

    # The join images are upper bounds, so the last lanes of a side can still send idle words when
    # the collection opens. Such a lane joins after it and must not move the epoch: it is no later
    # than a live lane of its own side, which its words cannot overtake in the crossing, or it is
    # a core cycle earlier than every live lane.
    skew = scenario.skew_bits
    live = [lane for lane in range(LANES)
            if lane in known_joins or scenario.soi_ps(joins[lane] + 3) <= max(pass_end)]
    latest_live = max(skew[lane] for lane in live)
    for lane in set(range(LANES)) - set(live):
        side_live = [skew[other] for other in live if other // SIDE_LANES == lane // SIDE_LANES]
        behind_side = side_live and skew[lane] <= max(side_live)
        if not behind_side and skew[lane] > latest_live - CORE_CYCLE_PS / BIT_PS:
            raise SystemExit(f"{scenario.name}: lane {lane} may join after the collection and move the epoch")
    first_release = scenario.first_index_after(scenario.soi_ps(last_join), position=0) + 5
    if first_release >= scenario.test_start:
        raise SystemExit(f"{scenario.name}: the first release may come after the warm-up")
    # an outage marks its missing frames among the test images only
    reference = max(first_release, last_join + 3, scenario.test_start) + 5
    scenario.fill_until(reference + 1)
    scenario.train_in_turn(0, joins)
    for index, spec in enumerate(scenario.images):
        spec.miss = MISS_BEFORE_FIRST if index < first_release else MISS_NEVER
    for spec in scenario.images[:last_join + 3]:
        spec.label += ", lanes training"

    spread_ps = (max(scenario.skew_bits) - min(scenario.skew_bits)) * BIT_PS + 2 * max(scenario.drift_amplitude_ps)
    scenario.training_wait = (5 * IMAGE_PS + 35 * WORD_PS - SOI_TO_EPOCH_PS,
                              TRAINING_SYNC_PS + 10 * IMAGE_PS + 35 * WORD_PS + spread_ps)
    # the first pattern start cuts a word on the output link before the first frame
    scenario.quiet_first_frame = True
    # a whole pattern with every lane live, then a new collection
    reference_collection(scenario, reference)


def startup_skew(variant):
    """Both forwarded clocks run from power-up, the registers keep their reset values, so every
    lane is in epoch_lanes, and every lane has the smallest skew of the generator except left lane
    2 (42 bits late) and right lane 18 (48 bits late). Both train early in their sides' passes, and
    a collection on the lanes trained before them would be moved twice by them. The collection
    must wait for both passes and take them, so no frame shows an epoch move, and every frame has
    the reference latency."""
    late = {2: 42, 18: 48}
    scenario = Scenario("startup_skew", variant, 227, 3, trained_together=False)
    scenario.plain_registers = True
    scenario.lane_skew(1)
    for lane, bits in late.items():
        scenario.skew_bits[lane] += bits
    startup_in_turn(scenario, (0, 0))
    scenario.safe_content()
    return scenario


def startup_training(variant):
    """The right forwarded clock starts 100 us after power-up, so the right side is held in reset
    and its lanes train about 100 us after the left ones. Its first training pass starts by
    124.9 us, before the left pass, 16 lane trainings of at least 45.4 us each, can end. The
    collection therefore waits for the right pass too, every lane of the set that sends frames is
    live at it, and no frame shows an epoch move."""
    late_clock_ps = 100_000_000
    # the map swap waits for the first release, which waits for the right side's training
    scenario = Scenario("startup_training", variant, 191, 4, hold_ps=late_clock_ps, trained_together=False)
    scenario.plain_registers = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (70.0, 90.0)
    scenario.events.append(("fwdstop", 1, 0, late_clock_ps))
    startup_in_turn(scenario, (0, late_clock_ps))
    scenario.safe_content()
    return scenario


# the first pass falls 577 receive cycles after the engine registers the last training: the wait of
# three image periods of 192 cycles and the register of first_pass
RACE_PASS_WAIT_PS = (3 * 192 + 1) * RX_CYCLE_PS
# End of the last training of a side in the startup_race layout at the testbench dwell. Both sides
# report their pass end at 775.237 us in startup_skew, whose clocks and skew fractions this layout
# shares. The right side is taken.
RACE_TRAINED_PS = 775_237_000 - RACE_PASS_WAIT_PS
RACE_SIDE = 1
# the first pass used to end two receive cycles after the last training, and first_training
# follows within three core cycles; an SOI that leaves the pins less than its word and the eight
# receive cycles to the buffer before that reaches the epoch control after the pass
RACE_LEAD_PS = WORD_PS + 8 * RX_CYCLE_PS - 2 * RX_CYCLE_PS - TRAINING_SYNC_PS


def race_trained_window(soi_ps):
    """Ends of the last training that a position-0 SOI at soi_ps races: after the SOI and at most
    RACE_LEAD_PS after it (low exclusive, high inclusive)."""
    return soi_ps, soi_ps + RACE_LEAD_PS


def startup_race(variant):
    """As startup_skew, but only the last lane of the right side is late (48 bits, so the latest
    lane of the set), and the grid puts a position-0 SOI just before that lane has finished its
    training. The lane sends idle words in that image and frames from the next one, as a lane in
    Hunt at the full dwell would, so it aligns only on the SOI of the image after.

    The pass ends 577 receive cycles (3.847 us) after the last train_done, at 775.237 us, so the
    training ends at 771.390 us. A lead of 23 words puts the position-0 SOI at 771.350 us, 40 ns
    before it, and the lane's first frame at 772.650 us, 1.260 us after it. The SOI is at the
    epoch control before the pass ends, and the next position-0 SOI, at 777.750 us, is the first
    after the pass and opens the collection with the lane aligned. Its first release is the
    position-0 image after that, whose slowest CRC word comes at about 785.40 us, 10.16 us after
    the pass end and inside the bounds of startup_in_turn.

    A pass that ended two receive cycles after the last training left a window from there to the
    lane's alignment, at most two image periods after the training. An SOI that leaves the pins
    less than RACE_LEAD_PS before the training end reaches the epoch control after first_training
    has fallen, so there it opens a collection without the lane, which then moves the epoch. The
    generator stops unless the SOI is within RACE_LEAD_PS before the training end and the lane's
    first frame after the training end and within two image periods of it. Both sides end their
    passes together here, and the figure of the training end holds at the testbench dwell only.
    The testbench fails the run when the right side's pass ends outside the window that keeps the
    training end within RACE_LEAD_PS after the SOI, or the left side's after that window."""
    if TRAINING_DWELL != TESTBENCH_DWELL:
        raise SystemExit(f"startup_race: the training end is known at a dwell of {TESTBENCH_DWELL} only")
    lane = RACE_SIDE * SIDE_LANES + SIDE_LANES - 1
    scenario = Scenario("startup_race", variant, 227, 3, trained_together=False)
    scenario.plain_registers = True
    scenario.lane_skew(1)
    scenario.skew_bits[lane] += 48

    # shift the grid until a position-0 SOI falls in the last RACE_LEAD_PS before the training end
    race = None
    for lead in range(1, link.word_grid(5) + 1):
        scenario.lead_words = lead
        race = scenario.first_index_after(RACE_TRAINED_PS - RACE_LEAD_PS, position=0)
        if scenario.soi_ps(race) < RACE_TRAINED_PS:
            break
    soi_ps = scenario.soi_ps(race)
    aligned_ps = scenario.soi_ps(race + 1)
    low, high = race_trained_window(soi_ps)
    if not (low < RACE_TRAINED_PS <= high and RACE_TRAINED_PS < aligned_ps <= RACE_TRAINED_PS + 2 * IMAGE_PS):
        raise SystemExit("startup_race: the position-0 SOI misses the window before the last training end")
    if not (high < aligned_ps and aligned_ps <= low + 2 * IMAGE_PS):
        raise SystemExit("startup_race: the lane's first frame is not within two images of every training end in the window")
    # the measured pass end must keep the training end in the window, or the SOI no longer races it
    scenario.race_pass_end = (RACE_SIDE, low + RACE_PASS_WAIT_PS, high + RACE_PASS_WAIT_PS)
    if max(scenario.skew_bits) != scenario.skew_bits[lane]:
        raise SystemExit(f"startup_race: lane {lane} is not the latest lane of the set")

    startup_in_turn(scenario, (0, 0), known_joins={lane: race + 1})
    scenario.safe_content()
    return scenario


def stored_lanes_lost(variant):
    """The epoch collects on lanes 0, 1, 16 and 17 alone. Lanes 2, 3, 18 and 19 align while the
    reference is missing, lanes 0, 1, 16 and 17 then fall silent for good, and the core must
    align on the live lanes, none of which has a stored arrival. The other lanes send idle
    words throughout."""
    stored = (0, 1, 16, 17)
    joining = (2, 3, 18, 19)
    scenario = Scenario("stored_lanes_lost", variant, 161, 5)
    scenario.plain_registers = True
    scenario.second_bank = True
    scenario.lane_skew(1)
    index = scenario.first_index_after(SECOND_BANK_PS) + 2
    scenario.fill_until(index + 1)
    start = scenario.soi_ps(index) + 600_000
    end = start + 30_000_000
    scenario.events.append(("refstop", 0, int(start), int(end)))
    realign = scenario.core_outage(start, end, RELOCK_PS)
    first_release = realign + 5
    scenario.fill_until(first_release + 12)

    silent = scenario.first_index_after(start + 10_000_000)
    for number, spec in enumerate(scenario.images):
        for lane in range(LANES):
            if lane not in stored + joining or (lane in joining and number <= index):
                spec.modes[lane] = "idle"
            elif lane in stored and number >= silent:
                spec.modes[lane] = "silent"
    for spec in scenario.images[silent:]:
        spec.label += ", lanes 0, 1, 16 and 17 silent"
    # epoch aligned, the joining lanes aligned and the silent ones not
    when = int(scenario.soi_ps(first_release + 2) + 400_000)
    scenario.timed_accesses.append((when, 0, CORE_STATUS, 1, 1, DONE))
    for lane in stored + joining:
        scenario.timed_accesses.append((when, 0, LANE_STATUS + lane, int(lane in joining), 1, DONE))
    scenario.safe_content()
    return scenario


def release_lowered(variant):
    """release_point lowered from 10 to 8 while images run: one image is not released and its
    lanes are dead for it, and possibly for the next, but every image has its frame."""
    scenario = Scenario("release_lowered", variant, 171, 1)
    scenario.plain_registers = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (60.0, 50.0)
    scenario.add_random(6)
    index = scenario.test_start + 4
    scenario.timed_accesses.append((int(scenario.soi_ps(index) + 500_000), 1, RELEASE_POINT, 8, 0, DONE))
    scenario.add_random(12)
    for spec in scenario.images[index:index + 4]:
        spec.dead_allowed = ALL_LANES
        spec.label += ", release point lowered"
    scenario.safe_content()
    return scenario


def saturated_image(rng, count=3):
    """Peaked 3x3 showers of saturated crystals, whose cluster sums exceed 65535."""
    crystals = []
    used = set()
    while len(crystals) < 9 * count:
        e0, p0 = rng.randrange(1, ETA_ROWS - 1), rng.randrange(PHI_COLUMNS)
        block = {(e0 + de, (p0 + dp) % PHI_COLUMNS) for de in range(-3, 4) for dp in range(-3, 4)}
        if block & used:
            continue
        used |= block
        for de in (-1, 0, 1):
            for dp in (-1, 0, 1):
                value = ENERGY_MAX - int((de, dp) != (0, 0))
                crystals.append((e0 + de, (p0 + dp) % PHI_COLUMNS, value, 3, 0, int(value == ENERGY_MAX)))
    return Image.from_crystals(crystals)


def pair_count(variant):
    """Variant N counts the clusters strictly above pair_threshold: saturated clusters at a
    threshold of 65535, then thresholds equal to a cluster's energy."""
    if variant != "N":
        raise SystemExit("pair_count: the pair count is a field of variant N only")
    scenario = Scenario("pair_count", variant, 181, 4)
    scenario.strict_pairs = True
    scenario.lane_skew(20)
    scenario.drift_amplitude_ps = (40.0, 70.0)
    top = Registers(seed_threshold=200, time_window=1, strip_limit=4, pair_threshold=65535)
    for _ in range(6):
        scenario.add(saturated_image(scenario.rng), top, "saturated clusters, threshold 65535")
    for _ in range(4):
        raw = shower_image(scenario.rng, showers=6)
        words = link.lane_slot_words(raw)
        clusters = image_result(gain.apply_map(words), variant, RESET_REGISTERS).clusters
        if not clusters:
            continue
        energy = clusters[len(clusters) // 2].out_energy
        regs = dataclasses.replace(RESET_REGISTERS, pair_threshold=energy)
        scenario.add(raw, regs, f"threshold {energy}, equal to a cluster")
    scenario.add_random(3, registers=False)
    return scenario


SCENARIOS = {
    "images": images,
    "lost_lane": lost_lane,
    "rx_resets": rx_resets,
    "fwd_clock_stop": fwd_clock_stop,
    "board_reset": board_reset,
    "board_reset_stored": board_reset_stored,
    "ref_loss": ref_loss,
    "registers": registers,
    "protocol": protocol,
    "protocol_sweep": protocol_sweep,
    "domain_resets": domain_resets,
    "random_long": random_long,
    "ref_loss_settings": ref_loss_settings,
    "late_lane": late_lane,
    "stored_lanes_lost": stored_lanes_lost,
    "release_lowered": release_lowered,
    "pair_count": pair_count,
    "relock_silent_anchor": relock_silent_anchor,
    "relock_anchor_lost": relock_anchor_lost,
    "relock_left_gone": relock_left_gone,
    "relock_ref_hold": relock_ref_hold,
    "relock_fwd_hold": relock_fwd_hold,
    "relock_left_reset": relock_left_reset,
    "relock_board_reset": relock_board_reset,
    "relock_clocks_lost": relock_clocks_lost,
    "relock_clocks_late": relock_clocks_late,
    "relock_unchecked_split": relock_unchecked_split,
    "startup_training": startup_training,
    "startup_skew": startup_skew,
    "startup_race": startup_race,
}


# build

def finish(scenario):
    """Add the tail, apply the register writes and work out every expectation."""
    tail_from = len(scenario.images)
    scenario.tests = tail_from - scenario.test_start
    # the output clock moves to the reference PLL at power-up, and the link cuts a word when it starts
    if not scenario.quiet_first_frame:
        scenario.quiet.append((0, int(scenario.soi_ps(scenario.test_start) + 2_000_000)))
    last_test_soi = scenario.soi_ps(tail_from - 1)
    scenario.end_ps = int(last_test_soi + 36 * WORD_PS + LATENCY_LIMIT_PS + 22 * WORD_PS + 1_500_000)
    last = scenario.images[-1]
    while scenario.soi_ps(len(scenario.images) - 1) < scenario.end_ps:
        spec = ImageSpec(Image(), None, "tail")
        spec.miss = MISS_ALLOWED
        spec.modes = dict(last.modes)
        spec.dead_allowed = last.dead_allowed
        scenario.images.append(spec)

    # registers change one image ahead, in the middle of the image before, away from both boundaries
    current = scenario.images[scenario.test_start].regs or RESET_REGISTERS
    for index, spec in enumerate(scenario.images):
        if spec.regs is None:
            spec.regs = current
            continue
        if spec.regs != current:
            when = int(scenario.soi_ps(index - 1) + 500_000)
            if any(kind == "reset" and start - EVENT_HOST_PS[0] <= when <= end + EVENT_HOST_PS[1]
                   for kind, _, start, end in scenario.events):
                spec.regs = current
                continue
            for address, field in ((SEED_THRESHOLD, "seed_threshold"), (TIME_WINDOW, "time_window"),
                                   (STRIP_LIMIT, "strip_limit"), (PAIR_THRESHOLD, "pair_threshold")):
                if getattr(spec.regs, field) != getattr(current, field):
                    scenario.timed_writes.append((when, address, getattr(spec.regs, field)))
            current = spec.regs

    # a frame with a code error fails its CRC (receive section, framing); a dead lane's CRC
    # result is not specified, so it may go either way
    for spec in scenario.images:
        for lane, _ in spec.code_errors:
            spec.crc_required |= 1 << lane
        for lane in spec.crc_errors:
            spec.crc_required |= 1 << lane

    for index, spec in enumerate(scenario.images):
        words = link.lane_slot_words(spec.raw)
        for lane, slot in spec.code_errors:
            words[lane][slot] = None
        for lane, mode in spec.modes.items():
            if mode in ("silent", "garbage", "idle", "dark"):
                spec.dead_required |= 1 << lane
        spec.dead_allowed |= spec.dead_required
        spec.crc_allowed |= spec.dead_allowed | spec.crc_required
        low = image_result(gain.apply_map(words, lane_dead=spec.dead_required & ~spec.cut), scenario.variant,
                           spec.regs)
        high = image_result(gain.apply_map(words, lane_dead=spec.dead_allowed), scenario.variant, spec.regs)
        if (low.records, low.count, low.found, low.pair_count) != (high.records, high.count, high.found,
                                                                  high.pair_count):
            raise SystemExit(f"{scenario.name}: image {index} ({spec.label}) depends on lanes whose state "
                             "is not known")
        if scenario.strict_pairs and scenario.variant == "N":
            pairs = sum(1 for cluster in low.clusters if cluster.out_energy > spec.regs.pair_threshold)
            low = dataclasses.replace(low, pair_count=min(pairs, COUNT_MAX))
        spec.result = low
        spec.slot_words = link.lane_slot_words(spec.raw)

        # a test case must give through the lanes exactly the result stored with it
        case = spec.case
        if case is not None and case["variant"] == scenario.variant:
            stored = case["expected"]
            if ([int(record, 16) for record in stored["records"]], stored["count"], stored["found"]) != (
                    low.records, low.count, low.found):
                raise SystemExit(f"{scenario.name}: case {case['name']} gives another result through the lanes")


def lane_codes(scenario):
    """Code groups of every lane from the stream start, and the code index of each CRC word."""
    codes = [[] for _ in range(LANES)]
    disparity = [-1] * LANES
    garbage = random.Random(scenario.rng.random())
    idle_codes = {}

    def idle(lane, count):
        for _ in range(count):
            key = disparity[lane]
            if key not in idle_codes:
                idle_codes[key] = link.encode_words([link.idle_word()], key)
            more, disparity[lane] = idle_codes[key]
            codes[lane] += more

    # a lane silent in the first image is silent from the stream start
    for lane in range(LANES):
        if scenario.images[0].modes.get(lane) == "silent":
            codes[lane] += [0] * (2 * scenario.lead_words)
        else:
            idle(lane, scenario.lead_words)

    crc_code = []
    for index, spec in enumerate(scenario.images):
        n = scenario.first_image + index
        period = link.word_grid(n + 1) - link.word_grid(n)
        crc_code.append(len(codes[0]) + 2 * (link.FRAME_WORDS - 1))
        for lane in range(LANES):
            mode = spec.modes.get(lane)
            if mode in ("silent", "dark"):
                codes[lane] += [0] * (2 * period)
                continue
            if mode == "garbage":
                codes[lane] += [garbage.getrandbits(10) for _ in range(2 * period)]
                continue
            if mode == "idle":
                idle(lane, period)
                continue
            words = link.lane_frame_words(spec.slot_words[lane], n % 32, n % 5)
            if lane in spec.crc_errors:
                words[-1] = link.data_word(link.word_value(words[-1]) ^ 0x8001)
            rd = disparity[lane]
            for position, word in enumerate(words):
                if 1 <= position <= SLOTS and (lane, position - 1) in spec.code_errors:
                    codes[lane].append(link.INVALID_CODE)
                    code, rd = link.encode_8b10b(word[1][0], word[1][1], rd)
                    codes[lane].append(code)
                    continue
                more, rd = link.encode_words([word], rd)
                codes[lane] += more
            disparity[lane] = rd
            idle(lane, period - link.FRAME_WORDS)
    return codes, crc_code


def decode_table():
    entries = []
    for rd in (-1, 1):
        for code in range(1024):
            byte, is_k, rd_after, error = link.decode_8b10b(code, rd)
            entries.append((int(error) << 10) | (int(is_k) << 9) | (int(rd_after > 0) << 8) | byte)
    return entries


def header_number(scenario, index, restart_index):
    n = scenario.first_image + index
    base = scenario.first_image + restart_index
    return ((base % 32) + (n - base)) & 0xFFFF


def write_playback(scenario, directory, corrupt):
    """Output stream of an ideal board, used to check the checker itself."""
    first = next(i for i in range(len(scenario.images)) if i >= 2 and scenario.position(i) == 0)
    # frame n starts on word ceil(38.4 n) + 10, about 600 ns after the slowest CRC word
    offset_ps = 600_000 + 22 * WORD_PS + max(scenario.skew_bits) * BIT_PS
    drop = scenario.test_start + 2 if corrupt else -1
    flip = scenario.test_start + 1 if corrupt else -1
    first_word = link.word_grid(scenario.first_image + first)
    word = first_word
    rd = [-1, -1]
    codes = ([], [])
    for index in range(first, len(scenario.images)):
        n = scenario.first_image + index
        while word < link.word_grid(n) + 10:
            for pair in (0, 1):
                more, rd[pair] = link.encode_words([link.idle_word()], rd[pair])
                codes[pair].extend(more)
            word += 1
        spec = scenario.images[index]
        if index == drop or scenario.soi_ps(index) > scenario.end_ps - 3 * IMAGE_PS:
            continue
        result = spec.result
        if index == flip:
            records = list(result.records)
            records[0] ^= 1 << 37
            result = type(result)(**{**result.__dict__, "records": records})
        pair_words = output_frame(result, {"image_number": header_number(scenario, index, first),
                                           "pattern_position": n % 5, "dead_lane_mask": spec.dead_required},
                                  {"crc_error_mask": spec.crc_required})
        for pair in (0, 1):
            more, rd[pair] = link.encode_words(pair_words[pair], rd[pair])
            codes[pair].extend(more)
        word += len(pair_words[0])
    with open(os.path.join(directory, "playback.mem"), "w") as out:
        for a, b in zip(*codes):
            out.write(f"{(a << 10) | b:05x}\n")
    return scenario.grid_origin_ps + first_word * WORD_PS + offset_ps, len(codes[0])


def write_scenario(scenario, directory, playback=False, corrupt=False):
    os.makedirs(directory, exist_ok=True)
    finish(scenario)
    codes, crc_code = lane_codes(scenario)
    length = len(codes[0])
    if any(len(lane) != length for lane in codes):
        raise SystemExit("lanes of unequal length")

    with open(os.path.join(directory, "lanes.mem"), "w") as out:
        for index in range(length):
            out.write(" ".join(f"{codes[lane][index]:03x}" for lane in range(LANES)) + "\n")
    with open(os.path.join(directory, "decode.mem"), "w") as out:
        out.write("\n".join(f"{entry:03x}" for entry in decode_table()) + "\n")

    first_test_soi = min(scenario.soi_ps(scenario.test_start) + skew * BIT_PS for skew in scenario.skew_bits)
    # a clock held from power-up is no disturbance of the setup
    first_event = min([event[2] for event in scenario.events if event[2] > 0] + [scenario.end_ps])
    lines = [
        f"variant {0 if scenario.variant == 'E' else 1}",
        f"training_dwell {TRAINING_DWELL}",
        f"codes {length}",
        f"stream_start_ps {scenario.stream_start_ps:.3f}",
        f"ref_phase_ps {scenario.ref_phase_ps}",
        f"osc_phase_ps {scenario.osc_phase_ps}",
        f"rgmii_phase_ps {scenario.rgmii_phase_ps}",
        f"rgmii {scenario.rgmii_ppm:.3f} {scenario.rgmii_wander[0]:.3f} {scenario.rgmii_wander[1]:.1f}",
        f"board_reset_release_ps {scenario.board_reset_release_ps}",
        f"end_ps {scenario.end_ps}",
        f"ready_deadline_ps {int(first_test_soi)}",
        f"loaded_deadline_ps {int(first_event)}",
        f"latency_limit_ps {LATENCY_LIMIT_PS}",
    ]
    swing = max(2.0 * amplitude for amplitude in scenario.drift_amplitude_ps)
    lines.append(f"latency_tolerance_ps {int(math.ceil(swing)) + 2}")
    for lane in range(LANES):
        lines.append(f"skew {lane} {scenario.skew_bits[lane]:.4f}")
    step = IMAGE_PS // 4
    lines.append(f"drift_step_ps {step}")
    for side in (0, 1):
        for point in range(scenario.end_ps // step + 2):
            lines.append(f"drift {side} {scenario.drift_ps(side, point * step):.3f}")

    for index, spec in enumerate(scenario.images):
        n = scenario.first_image + index
        # a lane that sends idle words while it trains still times the image from its place on
        # the grid, so the latency keeps the lane it is measured from
        sending = ALL_LANES
        for lane, mode in spec.modes.items():
            if mode not in ("idle", "dark"):
                sending &= ~(1 << lane)
        crc_required = spec.crc_required
        result = spec.result
        records = " ".join(f"{record:016x}" for record in result.records)
        pairs = result.pair_count if scenario.variant == "N" else 0
        lines.append(f"image {n} {crc_code[index]} {sending:08x} {spec.dead_required:08x} "
                     f"{spec.dead_allowed:08x} {crc_required:08x} {spec.crc_allowed:08x} {spec.miss} "
                     f"{int(spec.restart)} {result.count} {result.found} {pairs} {records}")

    # setup: thresholds, one map bank, swap, then the other bank behind the test images
    lines += [f"write {address:04x} {value:08x}" for address, value in scenario.settings]
    first_regs = scenario.images[scenario.test_start].regs
    for address, value in ((SEED_THRESHOLD, first_regs.seed_threshold), (TIME_WINDOW, first_regs.time_window),
                           (STRIP_LIMIT, first_regs.strip_limit), (PAIR_THRESHOLD, first_regs.pair_threshold)):
        lines.append(f"write {address:04x} {value:08x}")
    entries = stdmap.standard_map()
    bank = [(MAP_BASE + 64 * lane + slot, entries[lane][slot].word) for lane in range(LANES) for slot in range(SLOTS)]
    lines += [f"write {address:04x} {value:08x}" for address, value in bank]
    if scenario.replay:
        lines[-len(bank) - 4:-len(bank) - 4] = ["replay"]
    lines += scenario.checks_before_swap
    lines.append(f"write {CONTROL:04x} {MAP_SWAP:08x}")
    lines += scenario.checks_after_swap
    lines.append("swapwait")
    lines.append("ready")
    lines += scenario.checks_after_ready
    if scenario.second_bank:
        second = scenario.idle_map or entries
        lines += [f"write {MAP_BASE + 64 * lane + slot:04x} {second[lane][slot].word:08x}"
                  for lane in range(LANES) for slot in range(SLOTS)]
    lines.append("loaded")
    lines += scenario.checks_after_setup
    for when, address, value in sorted(scenario.timed_writes):
        lines.append(f"timed {when} {address:04x} {value:08x}")
    for when, command, address, data, mask, check in sorted(scenario.timed_accesses, key=lambda item: item[0]):
        lines.append(f"timedaccess {when} {command:02x} {address:04x} {data:08x} {mask:08x} {check}")
    lines += scenario.replay
    for kind, argument, start, end in scenario.events:
        lines.append(f"{kind} {argument} {start} {end}")
    for start, end in scenario.quiet:
        lines.append(f"quiet {start} {end}")
    for start, end, words in scenario.idle_checks:
        lines.append(f"idle {start} {end} {words}")
    for side, before, after in scenario.divider_checks:
        lines.append(f"divider {side} {before} {after}")
    for pll, after, phase in sorted(scenario.pll_locks):
        lines.append(f"pll_lock {pll} {int(after)} {phase}")
    if scenario.latency_reference is not None:
        lines.append(f"latency_reference {scenario.latency_reference}")
    for first, last in scenario.latency_moves:
        lines.append(f"latency_moves {first} {last}")
    if scenario.training_wait is not None:
        lines.append("training_wait {} {}".format(*(int(bound) for bound in scenario.training_wait)))
    if scenario.race_pass_end is not None:
        side, low, high = scenario.race_pass_end
        lines.append(f"race_pass_end {side} {round(low)} {round(high)}")
    if scenario.quiet_first_frame:
        lines.append("quiet_first_frame")

    if playback:
        start_ps, count = write_playback(scenario, directory, corrupt)
        lines.append(f"playback {start_ps:.3f} {count}")
    lines.append("end")
    with open(os.path.join(directory, "scenario.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(os.path.join(directory, "images.txt"), "w") as out:
        for index, spec in enumerate(scenario.images):
            n = scenario.first_image + index
            out.write(f"{n} position {n % 5} {spec.label}\n")
    return length


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Write the stimulus and expectations of one top-level scenario.")
    parser.add_argument("scenario", nargs="?", help="scenario name")
    parser.add_argument("--variant", choices=("E", "N"), default="E")
    parser.add_argument("--out", help="output folder (default build/tb/<variant>/<scenario>)")
    parser.add_argument("--cases", default=CASES, help="folder of the test cases (default tests/cases)")
    parser.add_argument("--list", action="store_true", help="print the scenario names")
    parser.add_argument("--playback", action="store_true", help="also write an ideal output stream")
    parser.add_argument("--corrupt", action="store_true", help="with --playback, flip one record bit and drop one frame")
    parser.add_argument("--training-dwell", type=int, default=TESTBENCH_DWELL,
                        help=f"receive cycles a tap of the delay training (default {TESTBENCH_DWELL}, design {DESIGN_DWELL})")
    args = parser.parse_args()
    set_training_dwell(args.training_dwell)
    if args.list:
        print(" ".join(SCENARIOS))
        return 0
    if args.scenario not in SCENARIOS:
        parser.error(f"unknown scenario {args.scenario!r}; known: {', '.join(SCENARIOS)}")
    CASES = args.cases
    scenario = SCENARIOS[args.scenario](args.variant)
    directory = args.out or os.path.join(ROOT, "build", "tb", scenario.variant, args.scenario)
    length = write_scenario(scenario, directory, args.playback, args.corrupt)
    print(f"{args.scenario}: {len(scenario.images)} images ({scenario.warmup} warm-up, "
          f"{scenario.tests} test), {length} code groups a lane, {scenario.end_ps / 1e6:.1f} us, in {directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
