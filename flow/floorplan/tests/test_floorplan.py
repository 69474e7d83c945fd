import floorplan


def test_regions_lie_in_the_core():
    for name, rectangle in floorplan.regions().items():
        assert floorplan.clip(rectangle) == rectangle, name


def test_ring_is_folded():
    # column 0 sits above column 35 and column 17 above column 18
    assert floorplan.position_of(0) == (0, 0)
    assert floorplan.position_of(35) == (1, 0)
    assert floorplan.position_of(17) == (0, 17)
    assert floorplan.position_of(18) == (1, 17)
    for column in range(floorplan.COLUMNS):
        strip, position = floorplan.position_of(column)
        partner = floorplan.COLUMNS - 1 - column
        assert floorplan.position_of(partner) == (1 - strip, position)


def test_neighbouring_columns_touch():
    for column in range(floorplan.COLUMNS):
        a = floorplan.column_rectangle(column)
        b = floorplan.column_rectangle(column + 1)
        touching_across = a[2] + 1 == b[0] or b[2] + 1 == a[0]
        same_slab = a[0] == b[0] and a[2] == b[2]
        assert touching_across or same_slab, (column, a, b)


def test_columns_inside_their_builder():
    for column in range(floorplan.COLUMNS):
        outer = floorplan.builder_rectangle(column // 2)
        inner = floorplan.column_rectangle(column)
        assert outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def test_columns_do_not_overlap():
    cells = {}
    for column in range(floorplan.COLUMNS):
        left, top, right, bottom = floorplan.column_rectangle(column)
        for x in range(left, right + 1):
            for y in (top, bottom):
                assert (x, y) not in cells, (column, cells.get((x, y)))
                cells[(x, y)] = column


def test_core_leaves_the_lane_margins():
    left, _, right, bottom = floorplan.CORE
    assert left - floorplan.LOGIC_COLUMNS[0] >= 12
    assert floorplan.LOGIC_COLUMNS[1] - right >= 12
    assert bottom < 70


def test_capacity_against_the_budget():
    # the cluster processors (21,600 LUT4) and the sort and output link (3,900) of the specification's
    # budget fill the core at most to two thirds
    tiles = floorplan.logic_tiles(floorplan.CORE)
    assert (21600 + 3900) / (tiles * floorplan.LUTS_PER_TILE) < 0.67
    ebr, dsp = floorplan.hard_blocks(floorplan.CORE)
    assert dsp >= 72
    assert ebr >= 36


def test_store_sites_are_distinct_and_under_their_column():
    sites = floorplan.store_sites()
    assert len(set(sites.values())) == floorplan.COLUMNS
    for column, x in sites.items():
        left, _, right, _ = floorplan.column_rectangle(column)
        assert left - 4 <= x <= right + 4 and x in floorplan.EBR_COLUMNS
