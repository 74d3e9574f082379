#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("make_cases: %s has no klayout module" % sys.executable)

SITE = 216
ROW = 1080
M1 = (19, 0)
M1_PIN = (19, 251)
V1 = (21, 0)
M2 = (20, 0)
M2_LABEL = (20, 2)
V2 = (25, 0)
M3 = (30, 0)
STRAY = (63, 0)
WIRE = 72

INVERTER = "INVx1_ASAP7_75t_R"
NAND = "NAND2xp5_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
TAP = "TAPCELL_ASAP7_75t_R"


def box_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(box)
    return cell


# a via's centre on the pin, so that its M1 pad stays on the pin's own M1
def via_point(layout, cell, pin):
    pin_layer = layout.layer(*M1_PIN)
    metal = db.Region(cell.begin_shapes_rec(layout.layer(*M1)))
    for text in cell.shapes(pin_layer).each(db.Shapes.STexts):
        if text.text_string != pin:
            continue
        anchor = text.text_pos
        shape = next(polygon for polygon in metal.each() if polygon.inside(anchor))
        area = shape.bbox()
        best = None
        for x in range(area.left, area.right + 1, 4):
            for y in range(area.bottom, area.top + 1, 4):
                pad = db.Region(db.Box(x - 36, y - 44, x + 36, y + 44))
                if not (pad - db.Region(shape)).is_empty():
                    continue
                distance = abs(x - anchor.x) + abs(y - anchor.y)
                if best is None or distance < best[0]:
                    best = (distance, db.Point(x, y))
        if best is None:
            sys.exit("make_cases: no room for a via on %s/%s" % (cell.name, pin))
        return best[1]
    sys.exit("make_cases: %s has no pin %s" % (cell.name, pin))


def build(library, variant):
    layout = db.Layout()
    layout.dbu = library.dbu
    cells = {}
    for name in (INVERTER, NAND, BUFFER, TAP):
        cells[name] = layout.create_cell(name)
        cells[name].copy_tree(library.cell(name))

    via12 = box_cell(layout, "VIA_VIA12", [(M1, db.Box(-36, -44, 36, 44)), (V1, db.Box(-36, -36, 36, 36)),
                                           (M2, db.Box(-56, -36, 56, 36))])
    via23 = box_cell(layout, "VIA_VIA23", [(M2, db.Box(-56, -36, 56, 36)), (V2, db.Box(-36, -36, 36, 36)),
                                           (M3, db.Box(-36, -56, 36, 56))])
    macro = layout.create_cell("fakeram_case")

    def place(parent, name, site, row):
        x = site * SITE
        trans = db.Trans(db.Trans.R0, x, row * ROW) if row % 2 == 0 else db.Trans(db.Trans.M0, x, (row + 1) * ROW)
        parent.insert(db.CellInstArray(cells[name].cell_index(), trans))
        return trans

    # two rows of a partition, the second flipped
    block = layout.create_cell("case_block")
    place(block, TAP, 0, 0)
    inverter_at = place(block, INVERTER, 2, 0)
    place(block, NAND, 6, 0)
    place(block, TAP, 0, 1)
    buffer_at = place(block, BUFFER, 2, 1)
    place(block, INVERTER, 9 if variant == "moved" else 8, 1)

    # the buffer's output to M3
    start = buffer_at * via_point(layout, cells[BUFFER], "Y")
    block.insert(db.CellInstArray(via12.cell_index(), db.Trans(start.x, start.y)))
    block.shapes(layout.layer(*M2)).insert(db.Box(start.x - 56, start.y - WIRE // 2,
                                                  start.x + 1200, start.y + WIRE // 2))
    block.insert(db.CellInstArray(via23.cell_index(), db.Trans(start.x + 1160, start.y)))
    block.shapes(layout.layer(*M3)).insert(db.Box(start.x + 1160 - WIRE // 2, start.y - 1600,
                                                  start.x + 1160 + WIRE // 2, start.y + 56))

    # the stepping's metal, a V1 via on the first inverter's output and an M2 wire from it
    if variant == "metal":
        point = inverter_at * via_point(layout, cells[INVERTER], "Y")
        block.insert(db.CellInstArray(via12.cell_index(), db.Trans(point.x, point.y)))
        block.shapes(layout.layer(*M2)).insert(db.Box(point.x - 56, point.y - WIRE // 2,
                                                      point.x + 1500, point.y + WIRE // 2))

    top = layout.create_cell("gds_case")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 4 * ROW)))
    place(top, TAP, 0, 2)
    place(top, INVERTER, 2, 2)
    if variant == "added":
        place(top, INVERTER, 10, 2)
    macro_site = 31 if variant == "macro_moved" else 30
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(macro_site * SITE, 0)))
    top.shapes(layout.layer(*M2)).insert(db.Box(0, 2 * ROW + 504, 20 * SITE, 2 * ROW + 576))
    top.shapes(layout.layer(*M2_LABEL)).insert(db.Text("case_out", db.Trans(20 * SITE - 100, 2 * ROW + 540)))
    if variant == "stray_layer":
        top.shapes(layout.layer(*STRAY)).insert(db.Box(0, 0, 10 * SITE, ROW))
    return layout


def main():
    parser = argparse.ArgumentParser(description="Write the layer comparison's A0 layout and its B1 variants.")
    parser.add_argument("--cells", required=True, help="the kit's cell GDS (RVT)")
    parser.add_argument("--out", required=True, help="folder for the GDS files")
    args = parser.parse_args()

    if not os.path.isfile(args.cells):
        sys.exit("make_cases: no cell library %s" % args.cells)
    library = db.Layout()
    library.read(args.cells)
    os.makedirs(args.out, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    for variant, name in (("base", "a0"), ("metal", "b1_metal"), ("moved", "b1_moved"),
                          ("added", "b1_added"), ("macro_moved", "b1_macro_moved"),
                          ("stray_layer", "b1_stray_layer")):
        path = os.path.join(args.out, name + ".gds")
        build(library, variant).write(path, options)
        print("make_cases: wrote %s" % path)


if __name__ == "__main__":
    main()
