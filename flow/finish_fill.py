# Fill the final layout

import argparse
import sys
import time

import klayout.db as db

start = time.time()


def report(message):
    print(f"finish_fill: {message} ({time.time() - start:.0f} s)", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("--top", default="xcorr_chip")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds_in)
if not layout.has_cell(args.top):
    sys.exit(f"finish_fill: error: {args.gds_in} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu
threads = args.threads
report(f"read {args.gds_in}")


def um(value):
    return round(value / dbu)


def drawn(number, datatype=0):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def outlines(masters=None):
    """Boxes of the top cell's instances, of the named masters only where given."""
    region = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if masters is None or any(name.startswith(master) for master in masters):
            region.insert(instance.bbox())
    return region.merged()


# Find the area inside the seal ring
# The kit's own fill scripts fill the seal ring's hole, and so does this one.
seal = drawn(39, 0).merged()
if seal.is_empty():
    sys.exit("finish_fill: error: no seal ring (EdgeSeal 39/0) in the top cell")
frame = seal.holes().merged().sized(um(-2.0))
report(f"seal ring hole {frame.bbox().to_dtype(dbu)}")

# Collect keep-outs
# Besides outlines, the kit's no-fill marks (datatype 23 and NoMetFiller)
# are honoured, as the kit's own fill scripts do.
pads = outlines(["sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"])
macros = outlines(["RM_IHPSG13"])
cells = outlines()
trans = drawn(26, 0)
no_metal_fill = drawn(160, 0)
report(f"{top.child_instances()} instances, pads and macros outlined")


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
    return cell


def place_fill(name, free, cell, pitch_x, pitch_y):
    """Fill free with cell on a raster of its pitch and return the filled count."""
    top.fill_region(free, cell.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), db.Point(0, 0))
    count = sum(parent.child_inst().cell_inst.size() for parent in cell.each_parent_inst())
    report(f"{name}: {count} fill cells")
    return count


def shapes_of(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return top.begin_shapes_rec(index)


def tiled(name, script, inputs, values):
    """Run script over the die in 400 um tiles and return what it outputs."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(2.0, 2.0)
    processor.frame = frame.bbox().to_dtype(dbu)
    for key, value in inputs.items():
        processor.input(key, value)
    for key, value in values.items():
        processor.var(key, value)
    result = db.Region()
    processor.output("out", result)
    processor.queue(script)
    processor.execute(name)
    return result


# Collect the core and the lanes that cut the gap fill
# The core is the extent of the standard cells and macros. Its tiles start on
# the lane pitch, so that every tile edge runs down a lane.
core = db.Region((cells - pads).bbox())
pitch = um(5.0)
lane = um(0.5)
lanes = db.Region()
die = frame.bbox()
for position in range(0, max(die.right, die.top) + pitch, pitch):
    lanes.insert(db.Box(position - lane // 2, die.bottom, position + lane // 2, die.top))
    lanes.insert(db.Box(die.left, position - lane // 2, die.right, position + lane // 2))
report(f"core {core.bbox().to_dtype(dbu)}")

# Fill Activ and GatPoly
# Keep the front-end fill 1.5 um clear of every cell outline and of the seal
# ring's own front-end shapes, since the kit's spacing rules to Activ,
# GatPoly, Cont, implants, NWell, TRANS and PWell:block all stay within that.
# GatPoly runs in 4.14 um columns over the Activ squares, 0.22 um past their
# sides (GFil.j) and 0.86 um from the next column (GFil.c). Columns join from
# cell to cell, since GatPoly has a floor of 15% and the cells bring little.
seal_front = db.Region()
for number, datatype in ((1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)):
    index = layout.find_layer(number, datatype)
    if index is not None:
        seal_front.insert(top.shapes(index))
front_free = frame - cells.sized(um(1.5)) - seal_front.sized(um(1.5)) - trans.sized(um(1.1)) \
    - drawn(1, 23) - drawn(5, 23)
front = fill_cell("xcorr_fill_activ", [((1, 22), (0.65, 0.65, 4.35, 4.35)), ((5, 22), (0.43, 0.0, 4.57, 5.0))])
place_fill("Activ and GatPoly", front_free, front, 5.0, 5.0)

# Fill Metal1 to Metal5
# Squares on a 3 um raster, 0.67 um or more from any drawn metal. Metal1 and
# Metal2 get 2.5 um squares, since rails and SRAM pins leave them least room,
# and the others 2 um squares, which keeps them under the 60% ceiling.
# Macros keep their own lower metals, and pads keep every layer.
metals = {"Metal1": (8, 2.5), "Metal2": (10, 2.5), "Metal3": (30, 2.0), "Metal4": (50, 2.0), "Metal5": (67, 2.0)}
for name, (number, size) in metals.items():
    keep = pads + drawn(number, 23) + no_metal_fill + trans.sized(um(1.0))
    if number != 67:
        keep += macros
    free = tiled(f"{name} free area", "_output(out, (frame & _tile) - (metal + pin).sized(clear) - keep)",
                 {"frame": frame, "metal": shapes_of(number, 0), "pin": shapes_of(number, 2), "keep": keep},
                 {"clear": um(0.42)}).merged()
    margin = (3.0 - size) / 2
    cell = fill_cell(f"xcorr_fill_{name.lower()}", [((number, 22), (margin, margin, margin + size, margin + size))])
    place_fill(name, free, cell, 3.0, 3.0)

    # Fill the gaps between routes on Metal2 to Metal5
    # The squares leave the routed core short of the 25% window floor, so the
    # core's remaining free area is filled as well. It is cut by 0.5 um lanes
    # on a 5 um pitch, which keeps every piece under the 5 um width limit
    # (MFil.a2), and opened by 1 um, which drops the parts narrower than the
    # 1 um floor (MFil.a1). Opening can leave two parts joined at a corner,
    # so a piece that still fails the width is dropped. Every piece keeps
    # 0.45 um from drawn metal and from the squares.
    if number == 8:
        continue
    pieces = tiled(f"{name} gaps", "var free = (frame & core & _tile) - (metal + pin).sized(clear) - keep"
                   " - squares.sized(clear) - lanes; var opened = free.sized(-half).sized(half);"
                   " _output(out, opened.not_interacting(opened.width_check(2 * half).polygons(1)))",
                   {"frame": frame, "core": core, "metal": shapes_of(number, 0), "pin": shapes_of(number, 2),
                    "keep": keep, "squares": shapes_of(number, 22), "lanes": lanes},
                   {"clear": um(0.45), "half": um(0.5)})

    # Drop pieces that end up closer than 0.42 um to each other (MFil.b)
    close = pieces.space_check(um(0.42)).polygons(1)
    count = pieces.count()
    pieces = pieces.not_interacting(close)
    gaps = layout.create_cell(f"xcorr_fill_{name.lower()}_gaps")
    gaps.shapes(layout.layer(number, 22)).insert(pieces)
    top.insert(db.CellInstArray(gaps.cell_index(), db.Trans()))
    report(f"{name}: {pieces.count()} gap pieces, {count - pieces.count()} dropped for spacing")

# Fill TopMetal1 and TopMetal2
# The kit's own pattern: 5 by 10 um with 3.05 um gaps, since an exact 3 um gap
# is flagged at random by the deck.
for name, number in {"TopMetal1": 126, "TopMetal2": 134}.items():
    blocked = (drawn(number, 0) + drawn(number, 2)).sized(um(3.0)) + pads + trans.sized(um(4.9)) \
        + drawn(number, 23) + no_metal_fill
    cell = fill_cell(f"xcorr_fill_{name.lower()}", [((number, 22), (0.0, 0.0, 5.0, 10.0))])
    place_fill(name, frame - blocked, cell, 8.05, 13.05)

# Write
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(args.gds_out, options)
report(f"wrote {args.gds_out}")
