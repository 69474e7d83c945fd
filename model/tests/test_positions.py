import random

import pytest

from l1calo.cluster import divide, reciprocal, reciprocal_table

from builders import clusters_by_seed, make_image, row_image
import specref


def test_reciprocal_end_values():
    assert reciprocal(512) == 512
    assert reciprocal(768) == 341
    assert reciprocal(1022) == 257
    # the formula gives 256 at 1023, one below the range stated with it
    assert reciprocal(1023) == 256


def test_reciprocal_table_matches_formula_everywhere():
    table = reciprocal_table()
    assert len(table) == 512
    for e_prime in range(512, 1024):
        expected = (2 ** 18 + e_prime // 2) // e_prime
        assert table[e_prime - 512] == expected == reciprocal(e_prime), e_prime


@pytest.mark.parametrize("numerator,energy,offset", [
    (0, 1, 0),
    (1, 1, 16),
    (-1, 1, -16),
    (-1, 3, -5),
    (2100, 3500, 10),
    (-2100, 3500, -10),
    (-1100, 2000, -9),
    (9500, 4500, 34),
    (1000, 6000, 3),
    (33, 1024, 1),
    (-5 * (2 ** 19 - 1), 2 ** 19 - 1, -80),
    (5 * (2 ** 19 - 1), 2 ** 19 - 1, 80),
])
def test_divide_hand_values(numerator, energy, offset):
    assert divide(numerator, energy) == offset


def test_divide_shifts_negative_numerator_toward_minus_infinity():
    # -33 >> 1 is -17, and (-17 * 512 + 8192) / 16384 rounds down to -1; truncation would give 0
    assert divide(-33, 1024) == -1
    assert divide(-32, 1024) == 0


def test_divide_matches_spec_steps_on_random_values():
    generator = random.Random(7)
    for _ in range(3000):
        energy = generator.randrange(1, 2 ** 19)
        numerator = generator.randint(-5 * energy, 5 * energy)
        assert divide(numerator, energy) == specref.divide(numerator, energy), (numerator, energy)


def test_divide_every_bit_length():
    for n in range(1, 20):
        for energy in (1 << (n - 1), (1 << n) - 1):
            for numerator in (-5 * energy, -energy, -1, 0, 1, energy // 3, 5 * energy):
                assert divide(numerator, energy) == specref.divide(numerator, energy)


def test_phi_position_wraps_to_small_value_across_seam():
    image = row_image(10, 35, [1000, 900, 800, 700, 600, 500])
    cluster = clusters_by_seed(image, "E", seed_threshold=950)[(10, 35)]
    assert (cluster.strips_low, cluster.strips_high) == (0, 4)
    assert cluster.energy == 4500
    assert cluster.phi_numerator == 9500
    assert cluster.phi_offset == 34
    assert cluster.phi_pos == 18


def test_phi_position_seed_column_0_negative_offset_is_near_575():
    image = make_image([(10, 0, 1000), (10, 35, 900)])
    cluster = clusters_by_seed(image, "N", seed_threshold=950)[(10, 0)]
    offset = specref.divide(-900, 1900)
    assert offset < 0
    assert cluster.phi_pos == 576 + offset


def test_eta_numerator_and_position():
    image = make_image([(12, 20, 1000), (13, 20, 600), (11, 21, 200), (11, 19, 100)])
    cluster = clusters_by_seed(image, "N", seed_threshold=950)[(12, 20)]
    assert cluster.eta_numerator == 600 - 300
    assert cluster.phi_numerator == 200 - 100
    assert cluster.eta_offset == specref.divide(300, 1900)
    assert cluster.eta_pos == 192 + specref.divide(300, 1900)
    assert cluster.phi_pos == 320 + specref.divide(100, 1900)


def test_eta_position_stays_inside_0_to_464_on_edge_rows():
    image = make_image([(0, 4, 1000), (1, 4, 999), (29, 20, 1000), (28, 20, 999), (0, 30, 500),
                        (29, 10, 500)])
    clusters = clusters_by_seed(image, "N", seed_threshold=400)
    assert clusters[(0, 4)].eta_pos == specref.divide(999, 1999)
    assert clusters[(29, 20)].eta_pos == 464 + specref.divide(-999, 1999)
    assert clusters[(0, 30)].eta_pos == 0
    assert clusters[(29, 10)].eta_pos == 464
