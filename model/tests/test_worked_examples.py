from l1calo.cluster import Registers, candidates, linked, surviving_seeds

from builders import clusters_by_seed, lit_crystals, make_image, row_image, seeds_in_order

DR1_E_ROW = [100, 2000, 800, 400, 200, 300, 600, 1000, 100]
DR1_N_ROW = [10, 100, 500, 50, 400, 100, 10]


def test_dr1_e_a_strips_and_shared_column_to_higher_seed():
    image = row_image(15, 9, DR1_E_ROW)
    clusters = clusters_by_seed(image, "E", seed_threshold=150, strip_limit=4)

    assert seeds_in_order(image, "E", seed_threshold=150, strip_limit=4) == [(15, 10), (15, 16)]
    low, high = clusters[(15, 10)], clusters[(15, 16)]
    assert (low.energy, low.strips_low, low.strips_high) == (3500, 1, 2)
    assert (high.energy, high.strips_low, high.strips_high) == (2000, 2, 1)
    assert lit_crystals(image, low) == [(15, 9), (15, 10), (15, 11), (15, 12), (15, 13)]
    assert lit_crystals(image, high) == [(15, 14), (15, 15), (15, 16), (15, 17)]

    # 2100 / 3500 and -1100 / 2000 through the reciprocal table
    assert (low.eta_pos, low.phi_pos) == (240, 170)
    assert (high.eta_pos, high.phi_pos) == (240, 247)


def test_dr1_e_b_shared_column_to_seed_16_and_no_low_strip():
    values = list(DR1_E_ROW)
    values[1] = 0
    image = row_image(15, 9, values)
    clusters = clusters_by_seed(image, "E", seed_threshold=150, strip_limit=4)

    assert seeds_in_order(image, "E", seed_threshold=150, strip_limit=4) == [(15, 16), (15, 11)]
    assert clusters[(15, 16)].energy == 2200
    assert clusters[(15, 11)].energy == 1200
    assert (clusters[(15, 11)].strips_low, clusters[(15, 11)].strips_high) == (0, 1)
    assert (15, 13) in clusters[(15, 16)].crystals
    assert (15, 9) not in clusters[(15, 11)].crystals


def test_dr1_n_a_unlinked_seeds_and_isolation():
    image = row_image(15, 8, DR1_N_ROW, fill=10)
    clusters = clusters_by_seed(image, "N", seed_threshold=300)

    assert set(clusters) == {(15, 10), (15, 12)}
    assert not linked(image, (15, 10), (15, 12))
    assert clusters[(15, 10)].energy == 710
    assert clusters[(15, 12)].energy == 540
    assert all((e, 11) in clusters[(15, 10)].crystals for e in (14, 15, 16))
    assert clusters[(15, 12)].isolation == 650
    # ring of seed 10: 14 crystals of 10, (15, 8) = 10 and (15, 12) = 400
    assert clusters[(15, 10)].isolation == 550
    assert clusters[(15, 10)].strips_low == clusters[(15, 10)].strips_high == 0


def test_dr1_n_b_higher_neighbor_removes_candidate():
    values = list(DR1_N_ROW)
    values[1] = 600
    image = row_image(15, 8, values, fill=10)
    clusters = clusters_by_seed(image, "N", seed_threshold=300)

    assert (15, 10) not in candidates(image, Registers(seed_threshold=300))
    assert set(clusters) == {(15, 9), (15, 12)}
    assert clusters[(15, 9)].energy == 1170
    assert clusters[(15, 12)].energy == 610


def test_dr8_plateau_tie_links_and_no_strip_on_equal():
    image = row_image(10, 5, [500, 450, 450])
    registers = Registers(seed_threshold=100, strip_limit=4)
    clusters = clusters_by_seed(image, "E", seed_threshold=100, strip_limit=4)

    assert candidates(image, registers) == {(10, 5), (10, 7)}
    assert linked(image, (10, 5), (10, 7))
    assert surviving_seeds(image, registers) == {(10, 5)}
    assert set(clusters) == {(10, 5)}
    cluster = clusters[(10, 5)]
    assert (cluster.energy, cluster.strips_low, cluster.strips_high) == (950, 0, 0)


def test_late_row_merge_chain_along_eta():
    image = make_image([(10 + i, 10, v) for i, v in enumerate([500, 100, 400, 400, 900])])
    registers = Registers(seed_threshold=300, strip_limit=4)
    clusters = clusters_by_seed(image, "E", seed_threshold=300, strip_limit=4)

    assert candidates(image, registers) == {(10, 10), (12, 10), (14, 10)}
    assert not linked(image, (10, 10), (12, 10))
    assert linked(image, (12, 10), (14, 10))
    assert surviving_seeds(image, registers) == {(10, 10), (14, 10)}
    assert seeds_in_order(image, "E", seed_threshold=300, strip_limit=4) == [(14, 10), (10, 10)]
    assert clusters[(14, 10)].energy == 1300
    assert clusters[(10, 10)].energy == 600
    assert all((12, 10) not in c.crystals for c in clusters.values())


def test_strip_swallows_seed_drops_seed_b():
    crystals = [(10, 10, 1000), (11, 13, 250)]
    crystals += [(e, 11, 200) for e in (9, 10, 11)] + [(e, 12, 100) for e in (9, 10, 11)]
    image = make_image(crystals)
    registers = Registers(seed_threshold=200, strip_limit=4)
    clusters = clusters_by_seed(image, "E", seed_threshold=200, strip_limit=4)

    assert surviving_seeds(image, registers) == {(10, 10), (11, 13)}
    assert set(clusters) == {(10, 10)}
    cluster = clusters[(10, 10)]
    assert (cluster.energy, cluster.strips_low, cluster.strips_high) == (2150, 0, 3)
    assert (11, 13) in cluster.crystals
