"""Writes the broken input of the strict antenna check: one inverter of the kit's library whose
input is a 400 um Metal1 strip with no diode on it, which the deck must report (about 130 um2 of
metal on 0.24 um2 of gate).

Usage: python3 long_gate_wire.py KIT_CELLS.gds OUT.gds
The kit's cell is read at run time and written only into OUT.gds; no kit file is kept here."""
import sys

import klayout.db as db


def main(kit_gds, out_gds):
    kit = db.Layout()
    kit.read(kit_gds)
    source = kit.cell("sg13g2_inv_1")
    if source is None:
        sys.exit(f"error: {kit_gds} has no cell sg13g2_inv_1")
    layout = db.Layout()
    layout.dbu = kit.dbu
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(source)
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    # the input pin A of sg13g2_inv_1 is the Metal1 box (0.31, 1.52; 0.625, 1.85) um; the strip runs left from it,
    # away from the output pin, so that no drain joins the net
    pin = db.Box(310, 1520, 625, 1850)
    labels = [shape for shape in source.shapes(kit.layer(8, 25)).each() if shape.is_text() and shape.text_string == "A"]
    if not labels or not pin.contains(db.Point(labels[0].text_pos.x, labels[0].text_pos.y)):
        sys.exit("error: the input pin A of sg13g2_inv_1 is not where this case expects it")
    top.shapes(layout.layer(8, 0)).insert(db.Box(pin.left - 400000, pin.bottom, pin.right, pin.top))
    layout.write(out_gds)
    print(f"antenna case: {out_gds}, top cell antenna_bad, a 400 um Metal1 strip on the input of sg13g2_inv_1")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
