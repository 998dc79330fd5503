# ============================================================================
# density_fill.py : density fill of one level, in its GDS and DEF
# ============================================================================

import argparse
import re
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
LAYER_ORDER = [entry[0] for entry in METALS + TOP_METALS]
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
    print(f"density_fill: {message}", flush=True)


class Level:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            sys.exit(f"density_fill: no top cell {top_name} in {path}")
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


def block_option(text):
    name, _, top_layer = text.partition(":")
    if top_layer not in LAYER_ORDER:
        raise argparse.ArgumentTypeError(f"{text}: give CELL:LAYER with LAYER one of {LAYER_ORDER}")
    return name, LAYER_ORDER.index(top_layer)


def write_def(source, target, fills, dbu):
    """The routed DEF with the metal fill as its FILLS section."""
    with open(source) as routed:
        lines = routed.readlines()
    units = next((re.match(r"UNITS DISTANCE MICRONS (\d+)", line) for line in lines
                  if line.startswith("UNITS DISTANCE")), None)
    if units is None:
        sys.exit(f"density_fill: {source} has no UNITS DISTANCE line")
    scale = int(units.group(1)) * dbu
    if any(line.startswith("FILLS ") for line in lines):
        sys.exit(f"density_fill: {source} already has a FILLS section")
    at = next((index for index, line in enumerate(lines)
               if line.startswith(("SPECIALNETS ", "NETS "))), None)
    if at is None:
        sys.exit(f"density_fill: {source} has no NETS section")

    count = 0
    with open(target, "w") as filled:
        filled.writelines(lines[:at])
        body = []
        for name, region in fills:
            for polygon in region.each():
                if not polygon.is_box():
                    sys.exit(f"density_fill: a {name} fill shape is not a rectangle")
                box = polygon.bbox()
                body.append(f"    - LAYER {name} RECT ( {round(box.left * scale)} {round(box.bottom * scale)} ) "
                            f"( {round(box.right * scale)} {round(box.top * scale)} ) ;\n")
                count += 1
        filled.write(f"FILLS {count} ;\n")
        filled.writelines(body)
        filled.write("END FILLS\n")
        filled.writelines(lines[at:])
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--row-origin", type=float, required=True, help="y of the first row, um")
    parser.add_argument("--row-pitch", type=float, required=True, help="row height, um")
    parser.add_argument("--seal", help="seal ring GDS from the kit's script, for the chip")
    parser.add_argument("--device-fill", action="store_true", help="Activ and GatPoly fill too")
    parser.add_argument("--top-layer", default=LAYER_ORDER[-1], choices=LAYER_ORDER)
    parser.add_argument("--block", action="append", type=block_option, default=[],
                        help="CELL:LAYER, a block filled at its own level up to LAYER")
    parser.add_argument("--def-in", help="routed DEF of the level")
    parser.add_argument("--def-out", help="the same DEF with the metal fill")
    options = parser.parse_args()
    if bool(options.def_in) != bool(options.def_out):
        parser.error("--def-in and --def-out go together")

    started = time.time()
    level = Level(options.input, options.top)
    dbu = level.dbu
    top_index = LAYER_ORDER.index(options.top_layer)
    blocks = {}
    for name, block_top in options.block:
        cell = level.layout.cell(name)
        if cell is None:
            sys.exit(f"density_fill: no block cell {name} in {options.input}")
        blocks[cell.cell_index()] = block_top

    # ------------------------------------------------------------------------
    # Fill area
    # ------------------------------------------------------------------------
    # The chip fills inside its seal ring. A block fills its whole die and
    # keeps each layer's spacing from the die edge, so that the fill of the
    # level around it can do the same from the outside.
    if options.seal:
        seal_layout = db.Layout()
        seal_layout.read(options.seal)
        seal_top = seal_layout.top_cell()
        for index in seal_layout.layer_indexes():
            info = seal_layout.get_info(index)
            shapes = db.Region()
            shapes.insert(seal_top.begin_shapes_rec(index))
            if not shapes.is_empty():
                level.add(info.layer, info.datatype, shapes)
        seal = db.Region()
        seal.insert(level.top.begin_shapes_rec(level.layout.layer(*EDGE_SEAL)))
        seal.merge()
        if seal.is_empty():
            sys.exit("density_fill: the seal ring has no EdgeSeal shape")
        inside = seal.holes().sized(-level.units(SEAL_MARGIN))
        log(f"seal ring drawn, fill area {inside.area() * dbu * dbu / 1e6:.3f} mm2")
    else:
        inside = db.Region(level.top.bbox())
        log(f"die {level.top.dbbox()}, fill area {inside.area() * dbu * dbu / 1e6:.3f} mm2")

    def within(space):
        return inside if options.seal else inside.sized(-level.units(space))

    def block_keep_out(layer_name, space):
        found = db.Region()
        for cell_index, block_top in blocks.items():
            if LAYER_ORDER.index(layer_name) <= block_top:
                found += level.outlines([cell_index]).sized(level.units(space))
        return found

    # ------------------------------------------------------------------------
    # Activ and GatPoly, clear of every cell
    # ------------------------------------------------------------------------
    if options.device_fill:
        cells = db.Region()
        for instance in level.top.each_inst():
            cells.insert(instance.bbox())
        cells.merge()
        units = squares(inside - cells.sized(level.units(CELL_MARGIN)), POLY_BAR[0], UNIT_PITCH, dbu)
        inset = level.units((POLY_BAR[0] - ACTIV_SQUARE) / 2)
        side = level.units(ACTIV_SQUARE)
        bar = level.units(POLY_BAR[1])
        activ = db.Region()
        poly = db.Region()
        for polygon in units.each():
            b = polygon.bbox()
            activ.insert(db.Box(b.left + inset, b.bottom, b.left + inset + side, b.bottom + side))
            middle = b.bottom + side // 2
            poly.insert(db.Box(b.left, middle - bar // 2, b.right, middle + bar // 2))
        level.add(ACTIV, FILL_DATATYPE, activ)
        level.add(GATPOLY, FILL_DATATYPE, poly)
        log(f"Activ and GatPoly: {units.count()} units")

    # ------------------------------------------------------------------------
    # Metal1 to Metal5
    # ------------------------------------------------------------------------
    fills = []
    hard = level.outlines(level.hard)
    edge_cells = level.outlines(level.edge)
    margin = level.units(EDGE_MARGIN)
    edges = edge_cells.sized(margin) - edge_cells.sized(-margin)
    trans = level.shapes(*TRANS_LAYER).sized(level.units(1.0))
    no_fill = level.shapes(*NO_METAL_FILL)
    over_srams = level.outlines([index for index in level.hard
                                 if level.layout.cell(index).name.startswith("RM_IHPSG13_")])
    for name, layer, big, big_pitch, small, small_pitch, space in METALS:
        if LAYER_ORDER.index(name) > top_index:
            continue
        area = within(space)
        open_area = area - hard - edges - trans - no_fill
        over = layer == METAL_OVER_SRAMS
        keep_out = level.shapes(layer, [0, 2], skip_hard=not over).sized(level.units(space))
        keep_out += level.shapes(layer, [NOFILL_DATATYPE])
        keep_out += block_keep_out(name, space)
        if over:
            free = open_area + (over_srams.sized(-margin) & area) - keep_out
        else:
            free = open_area - keep_out
        if layer == METALS[0][1]:
            middle = options.row_origin + (options.row_pitch - big) / 2
            first = squares(free, big, big_pitch, dbu, options.row_pitch, middle)
        else:
            first = squares(free, big, big_pitch, dbu)
        second = squares(free - first.sized(level.units(space)), small, small_pitch, dbu)
        level.add(layer, FILL_DATATYPE, first + second)
        fills.append((name, first + second))
        log(f"{name}: {first.count()} large and {second.count()} small squares")

    # ------------------------------------------------------------------------
    # TopMetal1 and TopMetal2
    # ------------------------------------------------------------------------
    for name, layer, size, pitch, space in TOP_METALS:
        if LAYER_ORDER.index(name) > top_index:
            continue
        top_area = within(space) - level.shapes(*TRANS_LAYER).sized(level.units(4.9))
        keep_out = level.shapes(layer, [0, 2]).sized(level.units(space))
        keep_out += level.shapes(layer, [NOFILL_DATATYPE])
        keep_out += block_keep_out(name, space)
        found = squares(top_area - keep_out, size, pitch, dbu)
        level.add(layer, FILL_DATATYPE, found)
        fills.append((name, found))
        log(f"{name}: {found.count()} squares")

    # No time stamps, so that the same layout gives the same file
    options_out = db.SaveLayoutOptions()
    options_out.write_context_info = False
    options_out.gds2_write_timestamps = False
    level.layout.write(options.output, options_out)
    log(f"wrote {options.output} in {time.time() - started:.0f} s")

    if options.def_in:
        count = write_def(options.def_in, options.def_out, fills, dbu)
        log(f"wrote {options.def_out} with {count} fill shapes in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
