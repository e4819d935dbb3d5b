from dataclasses import dataclass


@dataclass(frozen=True)
class Variant:
    name: str
    code: int
    rows: int
    cols: int

    @property
    def out_rows(self):
        return self.rows // 2

    @property
    def out_cols(self):
        return self.cols // 2

    @property
    def packets_per_row(self):
        return self.out_cols // 32

    @property
    def cells(self):
        return self.rows * self.cols


VARIANTS = {
    "highway": Variant("highway", 0, 512, 256),
    "surround": Variant("surround", 1, 320, 320),
    "highway+": Variant("highway+", 2, 544, 256),
}

# millimetres of one vehicle unit, times four for exact arithmetic
VEHICLE_UNIT_QUARTER_MM = {"highway": 20, "surround": 25, "highway+": 20}


def variant(name):
    return VARIANTS[name]
