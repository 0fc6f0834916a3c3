#!/usr/bin/env python3
"""Writes two small GDS files for scripts/layout_rules.py (run with a Python that has the klayout
module): OUT/clean.gds, in which every measured rule holds, and OUT/faults.gds, the same shapes with
one fault for each of V8.AUX.1, M2.S.2, M3.S.4, M3.S.5, M8.S.2, M9.S.3 and M8.L.1. Layer numbers are the
platform's stream layer map; sizes are in nm."""
import os
import sys

import klayout.db as db


def draw(path, faulty):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("lilyturf_fec")
    layers = {name: layout.layer(number, 0) for name, number in
              {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "V8": 85, "M9": 90}.items()}
    nm = lambda value: int(round(value * 4))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.Box(nm(x1), nm(y1), nm(x2), nm(y2)))

    # M1: two vertical lines side by side, 18 nm apart.
    box("M1", 0, 0, 18, 1000)
    box("M1", 36, 0, 54, 1000)

    # M2: a line whose tip faces the side of another line, 30 nm clean, 20 nm faulty (M2.S.2).
    box("M2", 0, 0, 1000, 18)
    gap = 20 if faulty else 30
    box("M2", 400, 18 + gap, 418, 500)

    # M3: two 18 nm lines tip to tip, 40 nm clean, 25 nm faulty (M3.S.4); a 30 nm wide line tip to
    # tip with an 18 nm line, 40 nm clean, 28 nm faulty (M3.S.5).
    box("M3", 2000, 0, 2018, 1000)
    gap = 25 if faulty else 40
    box("M3", 2000, 1000 + gap, 2018, 2000)
    box("M3", 3000, 0, 3030, 1000)
    gap = 28 if faulty else 40
    box("M3", 3006, 1000 + gap, 3024, 2000)

    # M8 and M9: a strap and a crossing strap with a V8 cut; the cut sits 10 nm past the M8 strap's
    # end when faulty (V8.AUX.1). A 60 nm M8 stub whose tip faces the side of a strap, 50 nm clean,
    # 30 nm faulty (M8.S.2). Two 60 nm M9 stubs tip to tip, 50 nm clean, 40 nm faulty (M9.S.3).
    box("M8", 0, 5000, 4000 if not faulty else 3990, 5400)
    box("M9", 3920, 4000, 4080, 7000)
    box("V8", 3960, 5180, 4000, 5220)
    gap = 30 if faulty else 50
    box("M8", 1000, 5400 + gap, 1060, 6500)
    box("M9", 6000, 0, 6060, 1000)
    gap = 40 if faulty else 50
    box("M9", 6000, 1000 + gap, 6060, 2000)
    # An M8 pad that sticks 14 nm out of a strap's end when faulty (M8.L.1), flush with it when clean.
    box("M8", 0, 8000, 2000, 8400)
    box("M8", 1812, 8180, 2014 if faulty else 2000, 8220)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    draw(os.path.join(out, "clean.gds"), False)
    draw(os.path.join(out, "faults.gds"), True)


if __name__ == "__main__":
    main()
