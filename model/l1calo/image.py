ETA_ROWS = 30
PHI_COLUMNS = 36
ENERGY_MAX = 8191
TIME_MAX = 7


def _plane():
    return [[0] * PHI_COLUMNS for _ in range(ETA_ROWS)]


class Image:
    def __init__(self):
        self.energy = _plane()
        self.time = _plane()
        self.dead = _plane()
        self.sat = _plane()

    def set(self, e, p, energy, time=0, dead=0, sat=0):
        if not (0 <= e < ETA_ROWS and 0 <= p < PHI_COLUMNS):
            raise ValueError(f"crystal ({e}, {p}) is outside the image")
        if not 0 <= energy <= ENERGY_MAX:
            raise ValueError(f"energy {energy} of ({e}, {p}) is outside 0 to {ENERGY_MAX}")
        if not 0 <= time <= TIME_MAX:
            raise ValueError(f"time {time} of ({e}, {p}) is outside 0 to {TIME_MAX}")
        self.energy[e][p] = int(energy)
        self.time[e][p] = int(time)
        self.dead[e][p] = 1 if dead else 0
        self.sat[e][p] = 1 if sat else 0

    @classmethod
    def from_crystals(cls, crystals):
        image = cls()
        for crystal in crystals:
            if not 3 <= len(crystal) <= 6:
                raise ValueError(f"crystal {crystal!r} needs 3 to 6 fields")
            image.set(*crystal)
        return image

    from_list = from_crystals

    def to_list(self):
        rows = []
        for e in range(ETA_ROWS):
            for p in range(PHI_COLUMNS):
                fields = [self.energy[e][p], self.time[e][p], self.dead[e][p], self.sat[e][p]]
                if any(fields):
                    rows.append([e, p] + fields)
        return rows

    def copy(self):
        image = Image()
        image.energy = [row[:] for row in self.energy]
        image.time = [row[:] for row in self.time]
        image.dead = [row[:] for row in self.dead]
        image.sat = [row[:] for row in self.sat]
        return image

    def __eq__(self, other):
        if not isinstance(other, Image):
            return NotImplemented
        return (self.energy == other.energy and self.time == other.time
                and self.dead == other.dead and self.sat == other.sat)

    def __repr__(self):
        return f"Image({self.to_list()!r})"
