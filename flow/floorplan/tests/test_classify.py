import json

import pytest

import classify


def lut(inputs, output):
    return {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
            "connections": {"A": inputs, "Z": [output]}}


def ff(data, output):
    return {"type": "TRELLIS_FF", "port_directions": {"DI": "input", "Q": "output"},
            "connections": {"DI": [data], "Q": [output]}}


def carry(cin, cout):
    return {"type": "CCU2C", "port_directions": {"CIN": "input", "COUT": "output"},
            "connections": {"CIN": [cin], "COUT": [cout]}}


def netlist(tmp_path, with_core=True, with_shell=True):
    top_cells = {}
    netnames = {}
    if with_core:
        top_cells.update({
            "u_core.g_builder[3].u_builder.sum_TRELLIS_FF_Q": ff(2, 3),
            "u_core.u_sort.best_LUT4_Z": lut([3], 4),
            # bit 20 of h1_row is column 1, bit 14 of last_energy is column 1 as well
            "u_core.h1_row_TRELLIS_FF_Q_7": ff(5, 20),
            "u_core.u_finder.cand_TRELLIS_FF_Q_2": ff(6, 21),
            "u_core.u_finder.down_less_LUT4_Z": lut([20], 6),
            "u_core.u_finder.chain_a": carry("0", 30),
            "u_core.u_finder.chain_b": carry(30, 31),
            "u_core.u_finder.chain_c": carry(31, 5),
        })
        netnames["u_core.h1_row"] = {"bits": list(range(100, 120)) + [20]}
        netnames["u_core.u_finder.last_energy"] = {"bits": list(range(200, 214)) + [20]}
        netnames["u_core.u_finder.cand"] = {"bits": list(range(300, 357)) + [21]}
    if with_shell:
        top_cells["u_shell"] = {"type": "l1calo_shell$top.u_shell", "port_directions": {}, "connections": {}}
    top_cells["u_clocks.count_TRELLIS_FF_Q"] = ff(7, 8)
    shell_cells = {
        "u_shell_core.g_column[5].u_column_store.u_processor_copy.memory.0.0": {"type": "DP16KD", "port_directions": {}, "connections": {}},
        "u_shell_core.g_column[5].u_column_store.u_readout_copy.memory.0.0": {"type": "DP16KD", "port_directions": {}, "connections": {}},
        "g_lane[0].u_rx_lane.word_TRELLIS_FF_Q": ff(2, 3),
        "u_shell_core.g_column[5].u_column_store.store_write_LUT4_Z": lut([1], 2),
    }
    modules = {
        "top": {"attributes": {"top": "1"}, "cells": top_cells, "netnames": netnames},
        "l1calo_shell$top.u_shell": {"attributes": {}, "cells": shell_cells, "netnames": {}},
        "LUT4": {"attributes": {"blackbox": "1"}, "cells": {}, "netnames": {}},
    }
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": modules}))
    return str(path)


def test_regions(tmp_path):
    result = classify.classify(netlist(tmp_path))
    assignment = result["assignment"]
    assert result["core_prefix"] == "u_core."
    assert result["shell_prefixes"] == ["u_shell."]
    assert assignment["u_core.g_builder[3].u_builder.sum_TRELLIS_FF_Q"] == ("builder3", "core")
    assert assignment["u_core.u_sort.best_LUT4_Z"] == ("core", "core")
    assert assignment["u_core.h1_row_TRELLIS_FF_Q_7"] == ("column1", "core")
    assert assignment["u_core.u_finder.cand_TRELLIS_FF_Q_2"] == ("column21", "core")
    # logic follows the register it loads
    assert assignment["u_core.u_finder.down_less_LUT4_Z"] == ("column21", "core")
    assert assignment["u_shell.u_shell_core.g_column[5].u_column_store.u_processor_copy.memory.0.0"] == ("store5", "shell")
    assert assignment["u_shell.u_shell_core.g_column[5].u_column_store.u_readout_copy.memory.0.0"] == ("outside", "shell")
    assert assignment["u_shell.u_shell_core.g_column[5].u_column_store.store_write_LUT4_Z"] == ("outside", "shell")
    assert assignment["u_shell.g_lane[0].u_rx_lane.word_TRELLIS_FF_Q"] == ("outside", "shell")
    assert assignment["u_clocks.count_TRELLIS_FF_Q"] == ("top", "top")


def test_carry_chain_stays_together(tmp_path):
    assignment = classify.classify(netlist(tmp_path))["assignment"]
    regions = {assignment[f"u_core.u_finder.chain_{name}"] for name in "abc"}
    assert len(regions) == 1


def test_missing_core_is_not_built(tmp_path):
    result = classify.classify(netlist(tmp_path, with_core=False))
    _, problems = classify.check(result, require_core=True)
    assert any("not built" in problem for problem in problems)


def test_unmatched_patterns_fail(tmp_path):
    # the small netlist has one builder and two columns, so the other 17 builders and 34 columns are missing
    result = classify.classify(netlist(tmp_path))
    _, problems = classify.check(result, require_core=True)
    assert any("builder 0" in problem for problem in problems)
    assert any("column 0" in problem for problem in problems)


def test_two_core_prefixes_are_refused(tmp_path):
    path = netlist(tmp_path)
    design = json.loads(open(path).read())
    design["modules"]["top"]["cells"]["u_other.g_builder[0].x"] = ff(1, 2)
    open(path, "w").write(json.dumps(design))
    with pytest.raises(classify.NetlistError):
        classify.classify(path)
