import pytest

from l1calo.cluster import Registers, candidates, cluster_key, linked, surviving_seeds

from builders import clusters_by_seed, make_image, row_image

NEIGHBOR_STEPS = [(i, j) for i in (-1, 0, 1) for j in (-1, 0, 1) if (i, j) != (0, 0)]


# seed candidates

@pytest.mark.parametrize("step", NEIGHBOR_STEPS)
def test_candidate_vetoed_by_any_higher_neighbor(step):
    image = make_image([(10, 10, 500), (10 + step[0], 10 + step[1], 501)])
    assert (10, 10) not in candidates(image, Registers(seed_threshold=100))


@pytest.mark.parametrize("step", NEIGHBOR_STEPS)
def test_candidate_kept_when_neighbor_equal(step):
    image = make_image([(10, 10, 500), (10 + step[0], 10 + step[1], 500)])
    assert candidates(image, Registers(seed_threshold=100)) == {(10, 10), (10 + step[0], 10 + step[1])}


def test_candidate_threshold_is_inclusive():
    image = make_image([(5, 5, 300), (20, 20, 299)])
    assert candidates(image, Registers(seed_threshold=300)) == {(5, 5)}


def test_candidate_needs_energy_of_at_least_one_with_zero_threshold():
    image = make_image([(5, 5, 1), (5, 6, 0, 3)])
    assert candidates(make_image(), Registers(seed_threshold=0)) == set()
    assert candidates(image, Registers(seed_threshold=0)) == {(5, 5)}


def test_candidate_ignores_time_so_late_neighbor_vetoes():
    image = make_image([(10, 10, 500, 0), (10, 11, 600, 5)])
    registers = Registers(seed_threshold=100, time_window=0)
    assert candidates(image, registers) == {(10, 11)}


def test_candidate_neighbors_wrap_across_seam():
    image = make_image([(10, 0, 500), (11, 35, 600)])
    assert candidates(image, Registers(seed_threshold=100)) == {(11, 35)}


def test_candidate_on_edge_rows_treats_outside_rows_as_zero():
    image = make_image([(0, 4, 100), (29, 30, 100)])
    assert candidates(image, Registers(seed_threshold=100)) == {(0, 4), (29, 30)}


def test_plateau_of_three_is_one_cluster_at_highest_key():
    image = row_image(10, 5, [300, 300, 300])
    registers = Registers(seed_threshold=100)
    assert candidates(image, registers) == {(10, 5), (10, 6), (10, 7)}
    assert surviving_seeds(image, registers) == {(10, 7)}
    clusters = clusters_by_seed(image, "N", seed_threshold=100)
    assert set(clusters) == {(10, 7)}
    assert clusters[(10, 7)].energy == 600


# key order

def test_key_formula():
    image = make_image([(29, 35, 8191), (0, 0, 1), (13, 7, 250)])
    assert cluster_key(image, (29, 35)) == 8191 * 2048 + 29 * 64 + 35
    assert cluster_key(image, (0, 0)) == 2048
    assert cluster_key(image, (13, 7)) == 250 * 2048 + 13 * 64 + 7


def test_key_energy_beats_position():
    image = make_image([(10, 10, 501), (11, 11, 500)])
    assert surviving_seeds(image, Registers(seed_threshold=100)) == {(10, 10)}


def test_key_tie_goes_to_higher_eta():
    image = make_image([(10, 11, 500), (11, 10, 500)])
    assert surviving_seeds(image, Registers(seed_threshold=100)) == {(11, 10)}


def test_key_tie_in_row_goes_to_higher_phi():
    image = make_image([(10, 10, 500), (10, 11, 500)])
    assert surviving_seeds(image, Registers(seed_threshold=100)) == {(10, 11)}


def test_key_tie_across_seam_goes_to_column_35():
    image = make_image([(10, 35, 500), (10, 0, 500)])
    assert surviving_seeds(image, Registers(seed_threshold=100)) == {(10, 35)}


# crystals between two candidates, for every offset of distance two

BETWEEN = {
    (0, 2): [(0, 1)], (0, -2): [(0, -1)], (2, 0): [(1, 0)], (-2, 0): [(-1, 0)],
    (2, 2): [(1, 1)], (2, -2): [(1, -1)], (-2, 2): [(-1, 1)], (-2, -2): [(-1, -1)],
    (1, 2): [(0, 1), (1, 1)], (1, -2): [(0, -1), (1, -1)],
    (-1, 2): [(0, 1), (-1, 1)], (-1, -2): [(0, -1), (-1, -1)],
    (2, 1): [(1, 0), (1, 1)], (2, -1): [(1, 0), (1, -1)],
    (-2, 1): [(-1, 0), (-1, 1)], (-2, -1): [(-1, 0), (-1, -1)],
}

# a at column 10, or placed so that b and the crystals between lie across the seam
PLACEMENTS = {"middle": lambda k: 10, "seam": lambda k: 35 if k > 0 else 0}


def pair_image(offset, a_column, between_values):
    a = (10, a_column)
    b = (10 + offset[0], (a_column + offset[1]) % 36)
    crystals = [(a[0], a[1], 500), (b[0], b[1], 400)]
    for (i, j), value in zip(BETWEEN[offset], between_values):
        crystals.append((a[0] + i, (a[1] + j) % 36, value))
    return make_image(crystals), a, b


@pytest.mark.parametrize("placement", sorted(PLACEMENTS))
@pytest.mark.parametrize("offset", sorted(BETWEEN))
def test_between_crystals_tying_lower_candidate_link(offset, placement):
    image, a, b = pair_image(offset, PLACEMENTS[placement](offset[1]), [400, 400])
    registers = Registers(seed_threshold=100)
    assert candidates(image, registers) == {a, b}
    assert linked(image, a, b) and linked(image, b, a)
    assert surviving_seeds(image, registers) == {a}


@pytest.mark.parametrize("placement", sorted(PLACEMENTS))
@pytest.mark.parametrize("offset", sorted(BETWEEN))
def test_each_between_crystal_below_both_breaks_link(offset, placement):
    for lowered in range(len(BETWEEN[offset])):
        values = [399 if n == lowered else 400 for n in range(2)]
        image, a, b = pair_image(offset, PLACEMENTS[placement](offset[1]), values)
        registers = Registers(seed_threshold=100)
        assert candidates(image, registers) == {a, b}
        assert not linked(image, a, b), BETWEEN[offset][lowered]
        assert surviving_seeds(image, registers) == {a, b}


@pytest.mark.parametrize("placement", sorted(PLACEMENTS))
@pytest.mark.parametrize("offset", NEIGHBOR_STEPS)
def test_adjacent_candidates_always_link(offset, placement):
    a_column = PLACEMENTS[placement](offset[1])
    a = (10, a_column)
    b = (10 + offset[0], (a_column + offset[1]) % 36)
    image = make_image([(a[0], a[1], 400), (b[0], b[1], 400)])
    assert linked(image, a, b)
    assert len(surviving_seeds(image, Registers(seed_threshold=100))) == 1


@pytest.mark.parametrize("offset", [(0, 3), (3, 0), (3, 3), (1, 3), (0, -3), (0, 18), (0, 17)])
def test_candidates_three_or_more_apart_never_link(offset):
    a = (10, 34)
    b = (10 + offset[0], (34 + offset[1]) % 36)
    image = make_image([(a[0], a[1], 500), (b[0], b[1], 400)], fill=0)
    assert not linked(image, a, b)
    assert surviving_seeds(image, Registers(seed_threshold=100)) == {a, b}


# only direct links count

def test_chain_merges_c_into_b_even_when_b_merges():
    image = row_image(10, 10, [900, 500, 500, 400, 400])
    registers = Registers(seed_threshold=100)
    a, b, c = (10, 10), (10, 12), (10, 14)

    assert candidates(image, registers) == {a, b, c}
    assert linked(image, a, b) and linked(image, b, c) and not linked(image, a, c)
    assert surviving_seeds(image, registers) == {a}
    clusters = clusters_by_seed(image, "N", seed_threshold=100)
    assert set(clusters) == {a}
    assert clusters[a].energy == 1400


def test_chain_does_not_merge_c_into_a_through_lower_b():
    image = row_image(10, 10, [900, 300, 300, 300, 600])
    registers = Registers(seed_threshold=100)
    a, b, c = (10, 10), (10, 12), (10, 14)

    assert candidates(image, registers) == {a, b, c}
    assert linked(image, a, b) and linked(image, b, c)
    assert surviving_seeds(image, registers) == {a, c}
    clusters = clusters_by_seed(image, "N", seed_threshold=100)
    assert clusters[a].energy == 1200
    assert clusters[c].energy == 900
    assert all((10, 12) not in cluster.crystals for cluster in clusters.values())


def test_flat_block_across_seam_keeps_only_highest_key():
    image = make_image([(e, p, 700) for e in range(8, 12) for p in range(34, 38)])
    seeds = surviving_seeds(image, Registers(seed_threshold=100))
    assert seeds == {(11, 35)}
