"""Small layouts for make antenna-strict-test, written into a scratch folder.

gate.gds: one gate, a 200 um2 Metal1 plate on its poly: ratio about 1,000, over the limit of 200.
diode.gds: the same with an antenna diode's diffusion (Activ, n-type) joined on Metal1: passes.
late.gds: the same with the diode joined only through Metal2, which the kit's deck would accept
and the strict reading judges at Metal1.
Each comes with a DEF that places one named cell over the gate.
"""
import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def layout(name, diode):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("T")

    def box(layer, x0, y0, x1, y1):
        top.shapes(ly.layer(*layer)).insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))

    box(ACTIV, 0, 0, 1, 1)
    box(GATPOLY, 0.4, -0.5, 0.6, 2)
    box(CONT, 0.42, 1.6, 0.58, 1.76)
    box(METAL1, 0, 1.5, 2, 100)
    if diode:
        # diffusion of the diode, its contact and its Metal1 island
        box(ACTIV, 10, 0, 12, 2)
        box(CONT, 10.92, 0.92, 11.08, 1.08)
        if diode == "metal1":
            box(METAL1, 2, 0.5, 11.5, 1.5)
        else:
            box(METAL1, 10.5, 0.5, 11.5, 1.5)
            box(VIA1, 10.9, 0.9, 11.1, 1.1)
            box(VIA1, 1.4, 50, 1.6, 50.2)
            box(METAL2, 1.3, 0.8, 11.2, 50.3)
    return ly


def main(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, diode in (("gate", None), ("diode", "metal1"), ("late", "metal2")):
        layout(name, diode).write(str(folder / f"{name}.gds"))
        (folder / f"{name}.def").write_text(
            "VERSION 5.8 ;\nDESIGN T ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 1 ;\n"
            "- u_gate sg13g2_inv_1 + PLACED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n")


if __name__ == "__main__":
    main(sys.argv[1])
