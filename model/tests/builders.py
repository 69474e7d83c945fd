from l1calo.cluster import Registers, find_clusters, image_result
from l1calo.image import Image

import specref


def make_image(crystals=(), fill=0):
    """crystals: tuples (e, p, energy[, time[, dead[, sat]]]); every other crystal is fill."""
    cells = {}
    if fill:
        for e in range(30):
            for p in range(36):
                cells[(e, p)] = (e, p, fill)
    for crystal in crystals:
        cells[(crystal[0], crystal[1] % 36)] = (crystal[0], crystal[1] % 36) + tuple(crystal[2:])
    return Image.from_crystals(list(cells.values()))


def row_image(row, first_column, values, fill=0):
    return make_image([(row, first_column + i, v) for i, v in enumerate(values)], fill)


def grid_of(image):
    return specref.Grid(image.energy, image.time, image.dead, image.sat)


def clusters_by_seed(image, variant, **registers):
    clusters = find_clusters(image, variant, Registers(**registers))
    return {(c.seed_eta, c.seed_phi): c for c in clusters}


def seeds_in_order(image, variant, **registers):
    return [(c.seed_eta, c.seed_phi) for c in find_clusters(image, variant, Registers(**registers))]


def result_of(image, variant, **registers):
    return image_result(image, variant, Registers(**registers))


def lit_crystals(image, cluster):
    return sorted(x for x in cluster.crystals if image.energy[x[0]][x[1]] > 0)
