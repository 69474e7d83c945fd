import importlib.util
import os
import subprocess
import sys
from pathlib import Path

import pytest

# SHELL_SITES_SCRIPT points the tests at another copy of the script, to see them catch a broken one
SCRIPT = Path(os.environ.get("SHELL_SITES_SCRIPT", Path(__file__).resolve().parents[1] / "shell_sites.py"))


def load():
    spec = importlib.util.spec_from_file_location("shell_sites", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


sites = load()


def die(rams_per_row=52, multipliers=52):
    # the LFE5U-85F rows of block RAMs and multipliers, spaced as on the device
    rams = {row: [(4 + (x * 116) // (rams_per_row - 1), f"X{x}/Y{row}") for x in range(rams_per_row)]
            for row in (22, 46, 70, 82)}
    mults = [(4 + (x * 116) // (multipliers - 1), f"M{x}") for x in range(multipliers)]
    return rams, mults


def site_x(rams, mults, name):
    for row, row_sites in rams.items():
        for x, site in row_sites:
            if site == name:
                return row, x
    for x, site in mults:
        if site == name:
            return sites.MULTIPLIER_ROW, x
    raise AssertionError(f"no site {name}")


def test_every_cell_gets_its_own_site():
    rams, mults = die()
    placed = sites.plan(rams, mults, set(sites.expected_keys()))
    assert set(placed) == set(sites.expected_keys())
    assert len(set(placed.values())) == len(placed)


def test_store_copies_in_column_order_one_above_the_other():
    rams, mults = die()
    placed = sites.plan(rams, mults, set(sites.expected_keys()))
    processor = [site_x(rams, mults, placed[("processor", c)]) for c in range(36)]
    readout = [site_x(rams, mults, placed[("readout", c)]) for c in range(36)]
    assert all(row == sites.STORE_ROW for row, _ in processor)
    assert all(row == sites.READOUT_ROW for row, _ in readout)
    assert [x for _, x in processor] == sorted(x for _, x in processor)
    for (_, upper), (_, lower) in zip(processor, readout):
        assert abs(upper - lower) <= 5


def test_maps_and_multipliers_beside_their_columns():
    rams, mults = die()
    placed = sites.plan(rams, mults, set(sites.expected_keys()))
    for lane in range(32):
        _, map_x = site_x(rams, mults, placed[("map", lane)])
        first = sites.window_start(lane % 16) + 18 * (lane // 16)
        middle = min(first + 1, 18 * (lane // 16) + 17)
        _, column_x = site_x(rams, mults, placed[("processor", middle)])
        assert abs(map_x - column_x) <= 6, lane
        row, mult_x = site_x(rams, mults, placed[("multiplier", lane)])
        assert row == sites.MULTIPLIER_ROW
        assert abs(mult_x - map_x) <= 6, lane


def test_left_lanes_on_the_left_half():
    rams, mults = die()
    placed = sites.plan(rams, mults, set(sites.expected_keys()))
    for lane in range(32):
        _, x = site_x(rams, mults, placed[("map", lane)])
        assert (x < 63) == (lane < 16), lane


def test_missing_cell_is_an_error():
    rams, mults = die()
    keys = set(sites.expected_keys())
    keys.discard(("readout", 7))
    with pytest.raises(sites.SiteError, match="missing"):
        sites.plan(rams, mults, keys)


def test_unexpected_cell_is_an_error():
    rams, mults = die()
    keys = set(sites.expected_keys()) | {("map", 32)}
    with pytest.raises(sites.SiteError, match="unexpected"):
        sites.plan(rams, mults, keys)


def test_too_few_sites_is_an_error():
    rams, mults = die(rams_per_row=51)
    with pytest.raises(sites.SiteError, match="sites"):
        sites.plan(rams, mults, set(sites.expected_keys()))
    rams, mults = die(multipliers=31)
    with pytest.raises(sites.SiteError, match="multiplier sites"):
        sites.plan(rams, mults, set(sites.expected_keys()))


def test_cell_names_of_the_netlist():
    store = "u_shell.u_shell_core.g_column[12].u_column_store.u_readout_copy.memory.0.0"
    ram = "u_shell.u_shell_core.g_lane[20].u_channel_map.map_memory.0.0"
    mult = "u_shell.u_shell_core.g_lane[3].u_channel_map.product_TRELLIS_FF_Q_DI_MULT18X18D_P9"
    assert sites.cell_key(store, "DP16KD") == ("readout", 12)
    assert sites.cell_key(ram, "DP16KD") == ("map", 20)
    assert sites.cell_key(mult, "MULT18X18D") == ("multiplier", 3)
    assert sites.cell_key(mult, "TRELLIS_COMB") is None
    assert sites.cell_key("g_core_e.u_core.u_sort.memory.0.0", "DP16KD") is None


def test_script_prints_a_plan():
    result = subprocess.run([sys.executable, str(SCRIPT)], capture_output=True, text=True, check=True)
    assert len(result.stdout.splitlines()) == len(sites.expected_keys())
