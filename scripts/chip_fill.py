# ============================================================================
# chip_fill.py : chip seal ring and density fill on the final GDS
# ============================================================================

import argparse
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Fill rules of the kit, in um
# ----------------------------------------------------------------------------
# Each metal layer is filled in two passes: large squares first, then small
# ones in what is left. Sizes and pitches set the fill's own density, which
# keeps every layer inside the kit's global and 800 um window limits.
# Metal1 fill follows the rows: its large squares sit between the supply
# rails, one to a row, which the row origin and pitch on the command line
# place.
METALS = [
    # name       layer  big   pitch  small  pitch  space
    ("Metal1",       8, 2.0,  2.8,   1.0,   1.6,   0.45),
    ("Metal2",      10, 3.0,  4.0,   1.2,   1.8,   0.50),
    ("Metal3",      30, 3.0,  4.6,   1.2,   2.0,   0.80),
    ("Metal4",      50, 3.0,  4.6,   1.2,   2.0,   0.80),
    ("Metal5",      67, 3.0,  4.6,   1.2,   2.0,   0.80),
]
TOP_METALS = [
    # name       layer  size  pitch  space
    ("TopMetal1",  126, 6.0,  10.0,  3.0),
    ("TopMetal2",  134, 6.0,  10.0,  3.0),
]
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

# Active fill is a square of Activ crossed by a GatPoly bar, so that the bar
# ends 0.2 um past the square on both sides. Units stand 4.6 um apart, which
# leaves the bars 0.8 um apart and gives 55% of Activ where the chip is empty.
ACTIV = 1
GATPOLY = 5
ACTIV_SQUARE = 3.4
POLY_BAR = (3.8, 1.4)
UNIT_PITCH = 4.6
# Device fill keeps off every cell, and 1.5 um off its outline, which covers
# the spacings of the fill to Activ, GatPoly, Cont, the implants and NWell.
CELL_MARGIN = 1.5

# The kit's SRAMs get no fill on Metal1 to Metal4 over their area, the layers
# of their own layout, since their timing is characterized without it, and
# the bond pads get none, since their metal is solid. Their own metal reaches
# their outlines, so metal fill keeps a margin from these and from the I/O
# cells.
HARD_CELLS = ("RM_IHPSG13_", "bondpad_")
EDGE_CELLS = ("RM_IHPSG13_", "bondpad_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
EDGE_MARGIN = 1.0
# Metal5 is filled over the SRAMs too, whose own layout ends at Metal4.
METAL_OVER_SRAMS = 67

EDGE_SEAL = (39, 0)
TRANS_LAYER = (26, [0])
NO_METAL_FILL = (160, [0])
SEAL_MARGIN = 5.0
THREADS = 4


def log(message):
    print(f"chip_fill: {message}", flush=True)


class Chip:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            sys.exit(f"chip_fill: no top cell {top_name} in {path}")
        self.dbu = self.layout.dbu
        self.store = db.DeepShapeStore()
        self.store.threads = THREADS
        self.hard = [cell.cell_index() for cell in self.layout.each_cell()
                     if cell.name.startswith(HARD_CELLS)]
        self.edge = [cell.cell_index() for cell in self.layout.each_cell()
                     if cell.name.startswith(EDGE_CELLS)]

    def units(self, value):
        return int(round(value / self.dbu))

    def shapes(self, layer, datatypes, skip_hard=False):
        """A layer's shapes, kept in the cell hierarchy."""
        region = db.Region()
        for datatype in datatypes:
            index = self.layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = self.top.begin_shapes_rec(index)
            if skip_hard:
                shapes.unselect_cells(self.hard)
            region += db.Region(shapes, self.store)
        return region

    def outlines(self, cells):
        """Outlines of the given cells wherever they stand, inside blocks too."""
        region = db.Region()
        found = self.top.begin_instances_rec()
        found.targets = cells
        while not found.at_end():
            box = found.inst_cell().bbox().transformed(found.trans() * found.inst_trans())
            region.insert(box)
            found.next()
        return region.merged()

    def add(self, layer, datatype, region):
        self.top.shapes(self.layout.layer(layer, datatype)).insert(region)


def squares(area, size, pitch, dbu, row_pitch=None, origin_y=0.0):
    """Squares of one size on one grid from the origin, wholly inside the area."""
    layout = db.Layout()
    layout.dbu = dbu
    holder = layout.create_cell("holder")
    unit = layout.create_cell("unit")
    layer = layout.layer(1, 0)
    side = int(round(size / dbu))
    step = int(round(pitch / dbu))
    rise = int(round((row_pitch or pitch) / dbu))
    unit.shapes(layer).insert(db.Box(0, 0, side, side))
    holder.fill_region(area, unit.cell_index(), db.Box(0, 0, side, side),
                       db.Vector(step, 0), db.Vector(0, rise),
                       db.Point(0, int(round(origin_y / dbu))))
    found = db.Region()
    found.insert(holder.begin_shapes_rec(layer))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--seal", required=True, help="seal ring GDS from the kit's script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--row-origin", type=float, required=True, help="y of the first row, um")
    parser.add_argument("--row-pitch", type=float, required=True, help="row height, um")
    options = parser.parse_args()

    started = time.time()
    chip = Chip(options.input, options.top)
    dbu = chip.dbu

    # ------------------------------------------------------------------------
    # Seal ring, drawn into the top cell
    # ------------------------------------------------------------------------
    seal_layout = db.Layout()
    seal_layout.read(options.seal)
    seal_top = seal_layout.top_cell()
    for index in seal_layout.layer_indexes():
        info = seal_layout.get_info(index)
        shapes = db.Region()
        shapes.insert(seal_top.begin_shapes_rec(index))
        if not shapes.is_empty():
            chip.add(info.layer, info.datatype, shapes)
    seal = db.Region()
    seal.insert(chip.top.begin_shapes_rec(chip.layout.layer(*EDGE_SEAL)))
    seal.merge()
    if seal.is_empty():
        sys.exit("chip_fill: the seal ring has no EdgeSeal shape")
    inside = seal.holes().sized(-chip.units(SEAL_MARGIN))
    log(f"seal ring drawn, fill area {inside.area() * dbu * dbu / 1e6:.3f} mm2")

    # ------------------------------------------------------------------------
    # Activ and GatPoly, clear of every cell
    # ------------------------------------------------------------------------
    cells = db.Region()
    for instance in chip.top.each_inst():
        cells.insert(instance.bbox())
    cells.merge()
    units = squares(inside - cells.sized(chip.units(CELL_MARGIN)), POLY_BAR[0], UNIT_PITCH, dbu)
    inset = chip.units((POLY_BAR[0] - ACTIV_SQUARE) / 2)
    side = chip.units(ACTIV_SQUARE)
    bar = chip.units(POLY_BAR[1])
    activ = db.Region()
    poly = db.Region()
    for polygon in units.each():
        b = polygon.bbox()
        activ.insert(db.Box(b.left + inset, b.bottom, b.left + inset + side, b.bottom + side))
        middle = b.bottom + side // 2
        poly.insert(db.Box(b.left, middle - bar // 2, b.right, middle + bar // 2))
    chip.add(ACTIV, FILL_DATATYPE, activ)
    chip.add(GATPOLY, FILL_DATATYPE, poly)
    log(f"Activ and GatPoly: {units.count()} units")

    # ------------------------------------------------------------------------
    # Metal1 to Metal5
    # ------------------------------------------------------------------------
    hard = chip.outlines(chip.hard)
    edge_cells = chip.outlines(chip.edge)
    margin = chip.units(EDGE_MARGIN)
    edges = edge_cells.sized(margin) - edge_cells.sized(-margin)
    trans = chip.shapes(*TRANS_LAYER).sized(chip.units(1.0))
    no_fill = chip.shapes(*NO_METAL_FILL)
    open_area = inside - hard - edges - trans - no_fill
    over_srams = chip.outlines([index for index in chip.hard
                                if chip.layout.cell(index).name.startswith("RM_IHPSG13_")])
    for name, layer, big, big_pitch, small, small_pitch, space in METALS:
        over = layer == METAL_OVER_SRAMS
        keep_out = chip.shapes(layer, [0, 2], skip_hard=not over).sized(chip.units(space))
        keep_out += chip.shapes(layer, [NOFILL_DATATYPE])
        if over:
            free = open_area + (over_srams.sized(-margin) & inside) - keep_out
        else:
            free = open_area - keep_out
        if layer == METALS[0][1]:
            middle = options.row_origin + (options.row_pitch - big) / 2
            first = squares(free, big, big_pitch, dbu, options.row_pitch, middle)
        else:
            first = squares(free, big, big_pitch, dbu)
        second = squares(free - first.sized(chip.units(space)), small, small_pitch, dbu)
        chip.add(layer, FILL_DATATYPE, first + second)
        log(f"{name}: {first.count()} large and {second.count()} small squares")

    # ------------------------------------------------------------------------
    # TopMetal1 and TopMetal2
    # ------------------------------------------------------------------------
    top_area = inside - chip.shapes(*TRANS_LAYER).sized(chip.units(4.9))
    for name, layer, size, pitch, space in TOP_METALS:
        keep_out = chip.shapes(layer, [0, 2]).sized(chip.units(space))
        keep_out += chip.shapes(layer, [NOFILL_DATATYPE])
        found = squares(top_area - keep_out, size, pitch, dbu)
        chip.add(layer, FILL_DATATYPE, found)
        log(f"{name}: {found.count()} squares")

    options_out = db.SaveLayoutOptions()
    options_out.write_context_info = False
    chip.layout.write(options.output, options_out)
    log(f"wrote {options.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
